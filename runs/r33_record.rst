r33: release 3.0, closure at 800 ps and the record run
=======================================================

Three changes follow the trial layout r32, and then ``make signoff
SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 0c1da5a with an empty
build folder, at 8 threads for the layout and ``-j 4`` for sign-off.

- 2f4142f: the repair on the routed design aims for 40 ps of setup
  (``ECO_SETUP_MARGIN``), a new or widened cell that finds no free site frees
  only its neighbours within 5 um, the leakage recovery takes back a swap
  that breaks a slew limit, and a port register leaf of more than 32 pins is
  delayed by a BUFx6f in place of a BUFx4.
- 0c1da5a: the routed repair runs again, up to three rounds, while hold
  stands under +1 ps or setup under zero (``ECO_HOLD_FLOOR``,
  ``ECO_ROUNDS``), and six clock gates take one delay buffer each at the tree
  (``CLOCK_SKEW_GATES``).

The clock slew of r32
---------------------

r32 failed ``clocks`` on 49 pins of the bus's middle stage, 61.36 ps against
60 ps at TT, below the one BUFx4 that delayed that stage's leaf. A BUFx6f
drives it now, and ``clocks`` passes in this run.

Hold after one routed repair
----------------------------

A first build of 2f4142f, signed off only in part before the machine stopped,
ended its single routed repair at +0.1 ps of hold on the flow's extraction,
and sign-off's ``slack`` failed on hold at FF: -0.49 ps on two bits of the
bus, ``u_dlbus.stage1_n[203]`` to ``stage2[203]``. The placement of the new
cells had moved their neighbours, whose nets were rerouted after the repair
had seen them. A second round repairs what the first one's routing moved.
In this run the rounds ended as follows, on the flow's extraction::

    eco: round 1, setup -48.1 ps, hold -0.3 ps
    eco: round 2, setup 24.4 ps, hold -0.3 ps
    eco: round 3, setup 35.3 ps, hold 2.0 ps

The first round's -48.1 ps of setup after rerouting was also seen in two
experiment builds of the previous layout (-70 to -78 ps). Its cause was not
found; the next round repairs it, and the loop now also runs on while setup
is negative.

Skew lost by the worst setup path
---------------------------------

The target is at most 10 ps after CRPR, and release 2.1 lost 12.1 ps. On r32
the worst path lost 28.6 ps (channel estimation's cs gate to its v gate).
The paths that lose most run between two gated subtrees whose capture gate is
clocked 40 to 55 ps before the launch gate, and the 5% derate on their
unshared levels alone is about 10 ps. The attempts, each a build of the
whole flow read by the project's clock report on the flow's own extraction
(the experiment builds' folders were not kept; their figures come from their
logs as read at the time):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Lost by path 1
     - Outcome
   * - routed repair to 40 ps of setup, first form of the local unlock
     - 11.1 ps
     - hold -1.4 ps; not kept
   * - capture gates delayed on the routed design, ahead of the repair
     - not read
     - setup -71 ps after rerouting; removed
   * - the tree's capture-gate pass run again after setup repair
     - 27.8 and 22.4 ps
     - not kept
   * - nine gates copied
     - not read
     - setup -78 ps after the routed repair; not kept
   * - 2f4142f with the repair rounds
     - 30.5 ps (pre's first stage from the scheduler's write data gate)
     - the base of the next two
   * - five capture gates delayed at the tree
     - 10.5 ps; paths 2, 3, 5, 7 and 9 lose 28 to 32 ps within 2.4 ps of
       path 1's slack (pre's first stage to its second)
     - not kept: sign-off's extraction reorders paths within a few ps
   * - six capture gates, the precompute's second stage added (0c1da5a)
     - 13.6 ps; none of the ten worst loses more
     - kept

On sign-off's extraction of this run the order changed: the precompute's
first stage to its second leads again, and path 1 loses 31.2 ps, worse than
release 2.1's 12.1 ps. Delaying the second stage's gate did not bring its
tree level with the first's (launch 310.9 ps, capture 259.6 ps, CRPR 20.1
ps); it only moved those paths behind others on the flow's extraction. The
project's clock report on sign-off's parasitics at SS::

    path        slack ps  launch ps capture ps    skew ps    CRPR ps    lost ps
    1               44.1      310.9      259.6       51.3       20.1       31.2  u_update.u_pre.terms_n[162]
    2               44.4      292.9      259.7       33.2       20.1       13.1  u_update.g_lane[0].u_lane.sum_1[25]
    3               44.4      292.0      259.7       32.4       16.3       16.0  u_update.u_pre.g_pair[1].difference_1[31]

The target stays missed and listed in ``tb/pending`` (``setup_skew``). What
is left is structural: the gated trees branch near the root, so CRPR credits
only the shared top, and the derate on the unshared levels costs about 15 ps
on path 1 before any arrival difference (its clock paths are read in r34). Closing it needs gated trees that share their
upper levels, which no attempt here built.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (1 h 2 min in all) gave::

    SIGNOFF PASS garwolin_bmt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=48935 cell_area_um2=9001.6 wire_length_um=4.5632e+05 power_mw=23.195 period_ns=0.8
             setup_slack_ns=0.044104 hold_slack_ns=0.000975

The clone stood where the lock's folder is not found, so ``lock`` was not
applicable in this run; the release run r34 compares it. ``record`` wrote the
17 figures of ``garwolin_bmt`` to ``runs/signoff.csv``. The rows of
``garwolin_bmt-full`` there are release 2.1's ECO configuration, which no
longer runs on this tree.

.. list-table::
   :header-rows: 1

   * - Item
     - r32 (trial)
     - r33
   * - Setup at SS, func and shift
     - +22.6 and +82.6 ps
     - +44.1 and +78.9 ps
   * - Hold at FF, both modes
     - +2.1 ps
     - +1.0 ps (``u_dlbus.stage2[150]`` to ``stage3_n[150]``)
   * - Clock slew at TT (at most 60 ps)
     - 61.36 ps, failed
     - 43.6 ps
   * - Port register skew at SS (at most 40 ps)
     - 31.1 ps
     - 26.8 ps
   * - Power at the workload, TT
     - 23.145 mW
     - 23.195 mW; 21.800 mW in the 1.125 GHz chip
   * - Static drop, VDD and VSS
     - 0.293% (worst rail)
     - 0.235% and 0.293%; at most 0.259% and 0.323% with the SRAM power
       scaled to 1.25 GHz
   * - Placed cells, of them spares; hold cells
     - 55,202, 868; 1,232
     - 55,089, 868; 1,159
   * - SLVT
     - 4.8%
     - 5.5% (3,030 cells)
   * - Accumulator loop, setup at SS and FF, hold at FF
     - +39.9 ps, not read, +13.7 ps
     - +49.1, +382.2 and +11.6 ps
   * - Global route overflow
     - 1 edge
     - 8 edges (2.1: 8)

Bench 11 of 11 at 800 ps in sign-off and 11 of 11 at 888.888 ps in ``make
bench-888``; coverage 97.798% of lines and 95.652% of branches; mutants 30 of
30 and 20 of 20 in control logic; the SRAM clock lead at FF 52.3 ps at least.
The per-unit SLVT share and leakage stand in the specification (threshold
voltage).

The project's checks
--------------------

All passed but two. ``views-manifest-check`` compared the views with release
2.1's manifest and failed, as it must before a record; ``make
release-manifest`` then wrote ``runs/views.manifest`` from this run, and the
check passed against it. ``clock-report`` failed at SS on the lost skew above
and at FF on two points:

- ``no setup path from a register of clk to a register is timed``: the
  report searched only the ten worst paths from the registers of ``clk``,
  and at FF at 800 ps those end at output ports or under the crossing bound.
  The search now reaches 2,000 paths and lists the ten worst between
  registers; run again on this run's files, the point is gone.
- one core gated tree, ``u_update.g_lane[1].u_lane.u_gate_2`` with 43
  registers, stands 10.2 ps before the core mean at FF, against the plan's
  10 ps. Its cause was not taken apart, and no attempt was made; it is listed
  in ``tb/pending`` (``clock_plan``).

The DEF's MD5, 426b48a7..., is the base for the next ECO in
``runs/base_layout.md5``.

Not run: a layout with gated trees that share their upper levels; a
placement attempt against the global route overflow.
