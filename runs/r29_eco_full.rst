r29: the STATUS.FULL ECO on release 2.0's layout
================================================

``make eco ECO=full`` builds the ECO ``eco/full`` on the main layout's
routed database, which is release 2.0's (``make base-layout-check``: DEF MD5
ade6c375...). ``eco/full/rtl.patch`` changes the RTL, the model, the
generator and the vectors in the copy ``build/eco/full/tree``, and
``eco/full/patch.tcl`` makes the same function in metal from spare cells.
The run was made at commit 20a19fd with ``PNR_THREADS=6``. A second build
of the same commit in another clone gave the same DEF (MD5 ad520c49...).

The patch
---------

FULL is set at the edge at which the record queue's count becomes eight.
The count never passes eight, so that is the edge at which count[3]'s D is
1 while its QN is 1, and the RTL states the event in the same form. The
status bits' own gate gives the inverse of a STATUS write and the core's
run signal, and ``u_ring_node.wdata[4]``'s QN gives the clear. The read
path joins rdata[4]'s D where the other status bits are selected, by the
select net that the four status bits share.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Place (um)
   * - FULL flip-flop, clock ``clknet_leaf_60_clk`` (status[0] and [2]'s
       leaf)
     - ``spare_20_flop_0`` SDFHx1
     - 37.665, 143.775
   * - FULL (INV of its QN)
     - ``spare_20_inv_0``
     - 37.260, 144.045
   * - fill_n = NAND2(count[3] D, count[3] QN)
     - ``spare_16_nand2``
     - 28.080, 154.575
   * - keep_n = OAI21(wdata[4] QN, not STATUS write, FULL)
     - ``spare_27_oai21``
     - 46.872, 134.865
   * - core reset (INV of the run signal)
     - ``spare_27_inv_1``
     - 46.440, 134.595
   * - next = AOI21(fill_n, keep_n, core reset)
     - ``spare_20_aoi21``
     - 38.718, 144.315
   * - read data bit 4: INV of the old D, then OAI21 with the status select
     - ``spare_19_inv_0``, ``spare_19_oai21``
     - 38.286, 124.335 and 38.826, 123.525

Eight spare cells are used, against at most 20, and revision bit 0 is
joined to its tie-high cell, so ``ID`` reads 0xB303. The flip-flop is
spliced into chain 4 (708 to 709 flip-flops) between ``u_cov.g_entry[3].term_n[4]`` and
``term_n[6]``, with the scan enable of its neighbours. The chains are 708
to 744 flip-flops and the ring chain 76. A first placement of the FULL
flip-flop beside the status registers gave +14.7 ps of setup at global
route on its D, because the fill NAND then sat at the far end of a long
wire from the queue count; the flip-flop and the NAND now stand between
the two, which gave +45.5 ps.

The metal stage took 7 s and routed the touched nets with no router
violation. Its slack report (``eco_slack.rpt``) judges the new flip-flop,
its scan hops and every rerouted net::

    kind    item                                 setup SS func  setup SS shift  hold FF func  hold FF shift
    flop    spare_20_flop_0/D                             47.2           334.5          53.5           53.5
    hop     spare_20_flop_0/SI                           712.5          9823.7           6.2            6.2
    net     _055776_                                      30.5            30.5          42.9           42.9
    ECO SLACK PASS

Sign-off of the ECO
-------------------

``signoff run signoff/garwolin_bmt_full.toml -j 4``, on the ECO's layout,
the patched synthesis (48,743 cells) and the patched RTL, took 33 minutes::

    PASS  frozen       3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF FAIL garwolin_bmt-full (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``frozen`` finds no change to the base layers, pins or outline, and
``cells_added``, ``cells_removed`` and ``cells_moved`` are 0. ``equiv``
proves all 10,985 registers' next states of the routed netlist equal to
the patched synthesis, the spare flip-flop among them, and ``rtl`` proves
10,492 against the patched RTL, with no difference in 64 random runs of
20,000 cycles. ``record`` fails because ``runs/signoff.csv`` has no rows
of this configuration yet. They come from the configuration's run with
``--record``, which ran next on the same layout (``signoff run
signoff/garwolin_bmt_full.toml -j 4 --record``, 36 minutes beside a CI run)
and wrote the configuration's rows into ``runs/signoff.csv``::

    SIGNOFF PASS garwolin_bmt-full: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r26)
     - ECO (r29)
   * - Setup at SS, func
     - +41.4 ps
     - +41.1 ps
   * - Setup at SS, shift
     - +82.9 ps
     - +44.4 ps
   * - Hold at FF, func and shift
     - +1.6 ps
     - +1.6 ps
   * - Power at the workload, TT
     - 22.156 mW
     - 22.16 mW (22.158)
   * - IR drop, VDD and VSS
     - 0.29%
     - 0.23% and 0.29%
   * - Router and deck violations
     - 0
     - 0
   * - Bench, coverage, mutants
     - 29 of 30 mutants
     - 15 runs pass, 97.8% and 95.7%, 30 of 30 and 20 of 20

Setup in shift falls from +82.9 to +44.4 ps, on the new read path from
``u_ring_node.addr[3]`` through the status select and two RVT spare gates
to ``u_regs.rdata[4]``, which is still above the +25 ps target. The worst
func path is the main layout's, 0.3 ps slower from the added loads on
its nets.

Project checks
--------------

``make checks`` on the ECO's layout, its views (``make views``) and the
ECO sign-off's parasitics::

    base-layout-check            PASS
    fourstate                    PASS
    fourstate-netlist            PASS
    netlist-check                FAIL
    scan-shift                   PASS
    loop-report                  PASS
    clock-report                 FAIL
    hold-report                  PASS
    inverter-report              PASS
    handoff-sdc-check            PASS
    views-readback               PASS
    lef-pin-check                PASS
    views-manifest-check         PASS
    revision-check               PASS
    spare-check                  PASS
    checks                       FAIL
    13 passed, 2 failed

The netlist check took every flop named ``spare_*`` for an unused spare, so
it failed where chain 4 runs through the FULL flip-flop::

    chain 4 runs into the spare flop spare_20_flop_0

It now counts a spare whose data input is off the spare ties as a working
flop, which must stand on a chain, and passes on the ECO's netlist (10,980
flops, chain 4 of 709). ``tests/cases/netlist_spare_unchained.sed`` takes
the FULL flop off its chain and fails it. The views' manifest was renewed
from these views before the check, so ``views-manifest-check`` passing
shows only that ``make views`` repeats. ``revision-check`` and
``spare-check`` judge the main layout's stages here, and the ECO's steps
(``eco-revision-check``, ``eco-spare-check``) judge the ECO's::

    REVISION TIES PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.odb, revision 0x03, 0 faults
    SPARES PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.odb, 65 groups, 910 cells, 8 used, 0 faults

Clock report and skew
---------------------

The project's clock report on the ECO's layout, with the ECO sign-off's
parasitics, fails at SS as on release 2.0, and the lost skew grows by
0.2 ps::

    setup path 1 loses 12.3 ps to skew after CRPR, more than 10 ps
    CLOCK REPORT FAIL at SS (1 found)

The path is release 2.0's, from the tree of ``u_regs.u_gain_rate_gate`` to
that of ``u_update.u_tracker.u_product_gate``, and the ECO moves no clock
cell. Its flip-flop's clock pin loads ``clknet_leaf_60_clk``, which hangs
below ``clknet_leaf_10_clk`` as does the launch gate's leaf 40. A trial
ECO with the flip-flop on ``clknet_leaf_57_clk`` (the leaf of status[1]
and [3]) was timed against the flow's own extraction of each layout:

.. list-table::
   :header-rows: 1

   * - Layout, flow's extraction
     - Skew lost by path 1 at SS
     - FULL D setup at SS
     - Hold of the FULL scan hop at FF
   * - Release 2.0
     - 12.2 ps
     - 
     - 
   * - ECO, leaf 60 (this run)
     - 12.4 ps
     - +47.2 ps
     - +6.2 ps
   * - ECO trial, leaf 57
     - 12.2 ps
     - +56.2 ps
     - +3.1 ps

Leaf 57 keeps the lost skew at release 2.0's value on the same extraction,
but it was found after this run's sign-off, and the layout that this record
signs off keeps leaf 60. The change is one pattern in ``eco/full/patch.tcl``
and needs a new sign-off of the ECO. The miss stands in ``tb/pending``.

The main configuration was run with ``--only
lock,design,bench,gatesim,mutants,coverage``, for the new case: every
check passed, gatesim with the new case on both netlists, mutants 30 of
30 and 20 of 20. Its other checks were not run again, since its layout is
release 2.0's, which r27 signed off.

``make equivalence-eco ECO=full`` proves the patch, made with new cells
on the netlist of detailed placement, equal to the patched RTL (EQUIVALENT,
exit 0).

Not run: ``make signoff`` as one run (neither ``--record`` nor
``--release``), and the main configuration's layout checks. CI
(``.ci/run`` in a clean clone with an empty HOME, ``PNR_THREADS=4``) passed
15 of 15 steps at dc428fc and at 6bc1c7d.
