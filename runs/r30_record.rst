r30: release 2.1, the FULL flip-flop's clock and the record run
===============================================================

Two changes follow r29. The FULL flip-flop of ``eco/full/patch.tcl`` takes
its clock from ``clknet_leaf_57_clk``, the leaf of ``u_regs.status[1]`` and
``[3]``, instead of ``clknet_leaf_60_clk``, the leaf of ``status[0]`` and
``[2]``. The metal stage's scan chain trace and ``eco_scan_next`` share one
step proc in ``flow/eco_procs.tcl``. Then ``make signoff
SIGNOFF_FLAGS=--record`` ran on commit 3faa944.

The FULL flip-flop's clock
--------------------------

In r29 the ECO raised the skew lost by the worst func setup path at SS from
release 2.0's 12.1 ps to 12.3 ps. Leaf 60 hangs below ``clknet_leaf_10_clk``
with leaf 40, which clocks the launch gate of that path
(``u_regs.u_gain_rate_gate``), so the flip-flop's pin load delays the launch
clock and adds to the skew. Leaf 57 is the status registers' other leaf.
Only the ``flop`` line's register pattern changes; the spares, their places
and the scan hop (chain 4, between ``u_cov.g_entry[3].term_n[4]`` and
``term_n[6]``) are those of r29.

``make eco ECO=full`` at ``PNR_THREADS=4`` gave the DEF MD5 3b08eebc...,
and a second build with the shared step proc (``make eco ECO=trial``, the
same patch) gave the same bytes, as did the record run. The ECO stage's
slack report, on the flow's extraction::

    kind    item                                           setup SS func  setup SS shift    hold FF func   hold FF shift
    flop    spare_20_flop_0/D                                       56.2           336.2            49.7            49.7
    flop    spare_20_flop_0/QN                                     586.9          9698.0            28.5            28.5
    hop     spare_20_flop_0/SI                                     719.7          9830.8             3.1             3.1
    hop     u_cov.g_entry[3].term_n[6]$_DFF_P_/SI                  667.3          9778.4            28.5            28.5
    net     _055776_                                                30.6            30.6            43.1            43.1
    clock   clknet_leaf_57_clk                                      56.2           336.2             3.1             3.1
    ECO SLACK PASS

The scan hop into the flip-flop keeps +3.1 ps of hold at FF, against +6.2 ps
on leaf 60: its launch and capture clocks now share less of the tree. Setup
of the FULL D rises from +47.2 to +56.2 ps.

``signoff run signoff/garwolin_bmt_full.toml --only slack,electrical`` and
the project's clock report on its SS parasitics, before the record run:

.. list-table::
   :header-rows: 1

   * - Layout, sign-off's extraction
     - Skew lost by path 1 at SS
     - Setup at SS, func and shift
     - Hold at FF
   * - Release 2.0 (r26)
     - 12.1 ps
     - +41.4 and +82.9 ps
     - +1.6 ps
   * - ECO, leaf 60 (r29)
     - 12.3 ps
     - +41.1 and +44.4 ps
     - +1.6 ps
   * - ECO, leaf 57 (this run)
     - 12.1 ps
     - +41.4 and +44.5 ps
     - +1.6 ps

The ECO no longer makes the lost skew worse, and the target of 10 ps stays
missed as on release 2.0. The attempts behind the miss are the four of r24
on release 2.0's tree, and two on the ECO: leaf 60 (r29) and leaf 57 (this
run). The ECO may move no clock cell, so a third ECO attempt has nothing
left to choose but the leaf, and the status registers have only these two.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 3faa944, at 8
threads for the layout and ``-j 4`` for sign-off, took 1 h 30 min. The build
folder was a copy of one that had built release 2.0's layout from the same
files, whose stages ``make -t synth place final gds`` marked as made;
``base-layout-check`` then held the main layout's DEF to release 2.0's
digest (ade6c375...). The ECO, its synthesis, both sign-off runs, the views
and the checks were made in the run::

    SIGNOFF PASS garwolin_bmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS garwolin_bmt-full: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO configuration's figures: ``frozen`` 3 of 3, ``goals`` 6 of 6 with
cells added, removed, resized and moved all 0 and 25 nets rerouted,
``equiv`` and ``rtl`` passed (493 of 34,168 compare points of ``rtl`` rest
on 20,000 random cycles rather than proof, as the check notes), setup at SS
+41.4 ps (func) and +44.5 ps (shift), hold at FF +1.6 ps, power at the
workload 22.158 mW, IR drop at most 0.29% (2.04 mV), no router or deck violation,
bench 15 of 15, coverage 97.8% of lines and 95.7% of branches, mutants 100%
and 100% of control mutants. Sign-off wrote the figures of both
configurations to ``runs/signoff.csv``; the main configuration's are
unchanged, and the ECO's move from r29 by +0.26 ps of setup, +0.0002 mW
and +7 um of wire.

The ECO's steps and the project's checks, one line each as ``make signoff``
ends::

    equivalence-eco              PASS
    eco-signoff-run              PASS
    eco-report                   PASS
    eco-revision-check           PASS
    eco-spare-check              PASS
    eco-scan-shift               PASS
    6 passed, 0 failed

    signoff-run                  PASS
    eco-signoff-full             PASS
    views                        PASS
    base-layout-check            PASS
    fourstate                    PASS
    fourstate-netlist            PASS
    netlist-check                PASS
    scan-shift                   PASS
    loop-report                  PASS
    clock-report                 FAIL
    hold-report                  PASS
    inverter-report              PASS
    handoff-sdc-check            PASS
    views-readback               PASS
    lef-pin-check                PASS
    views-manifest-check         FAIL
    revision-check               PASS
    spare-check                  PASS
    signoff                      FAIL
    16 passed, 2 failed

The clock report failed at SS on the listed miss and passed at FF, with
every SRAM clock at least 45 ps ahead of the registers on its inputs::

    setup path 1 loses 12.1 ps to skew after CRPR, more than 10 ps
    CLOCK REPORT FAIL at SS (1 found)
    CLOCK REPORT PASS at FF, every SRAM clock at least 45 ps ahead of the registers on its inputs

The manifest check failed because the committed manifest was r29's, of the
leaf-60 ECO: the GDS, the netlist, both SPEFs, the four Liberty models, the
two FF hand-off SDCs (their reference register for the port budgets, the
one nearest the mean clock arrival) and the two loop reports differ, and
the LEF does not.
``make release-manifest`` then copied this run's manifest, which commit
8d7c8ff carries with ``runs/signoff.csv``. Other lines of the run::

    REVISION TIES PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.odb, revision 0x03, 0 faults
    SPARES PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.odb, 65 groups, 910 cells, 8 used, 0 faults
    NETLIST CHECK PASS: build/pnr/results/asap7/garwolin_bmt/eco_full/6_final.v
    chain  4: 709 flops on clk, inverting, 726 bits checked
    SCAN SHIFT PASS
    HOLD REPORT PASS at FF: 1003 hold cells, as many as the netlist's hold* instances
    HANDOFF SDC PASS: 4 views time alike with the hand-off and the committed SDC, with every port timed and no negative slack

The scan chains are 708 to 744 flip-flops and the ring chain 76.

``runs/eco_full.png``, drawn afterwards by ``make eco-picture ECO=full``
from the same ECO DEF (MD5 3b08eebc...), shows the eight spares and the 25
rerouted nets around the status registers.

Not run here: the main configuration's own layout checks (its layout is
release 2.0's, which r26 and r27 checked). CI (``.ci/run`` in a clean clone
of 3faa944 with an empty HOME, ``PNR_THREADS=4``) passed 15 of 15 steps.
