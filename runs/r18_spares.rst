r18: spare cells and revision ties
==================================

Release 1.2 makes the block ready for changes in metal alone. The RTL gains
``bmt_revision``, which drives each revision bit of ``ID`` from a tie cell of
its own beside an unused one of the other value, and synthesis keeps all
sixteen cells (51,279 to 51,454 cells at synthesis, since the netlist around
the read logic changed). The layout is built from the committed copy of that
netlist, ``eco/base/garwolin_bmt.v``, and ``flow/spares.tcl`` places 62
groups of 14 RVT spare cells on free sites at the end of detailed placement.
Every layout below was built at 8 threads, and two builds of 5ee620f in
different folders gave the same DEF.

Trials
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
   * - Revision ties, no spares (41f358f)
     - flow report: setup +34.5 ps at SS, hold +6.0 ps at FF, 58,287 cells,
       2,922 hold cells
   * - Spares (7a492c1)
     - sign-off's equivalence failed on 16 registers,
       ``u_cov.g_entry[8].acc[16]`` to ``[31]``, and the workload failed on
       the final netlist, so power could not be measured
   * - Scan restitch fixed (2241565)
     - sign-off: setup +39.3 ps, hold +7.3 ps, 22.613 mW; 59,084 cells,
       2,842 hold cells
   * - Bus leads, middle stage never behind the first, last 5 ps
     - flow: 3,061 hold cells; not kept
   * - Bus leads, middle never behind the first, last 25 ps
     - 22.494 mW; 2,982 hold cells, 274 of them at the bus outputs in the
       flow's repair; not kept
   * - Bus leads, middle never behind the first, last 15 ps (5ee620f)
     - 22.503 mW; 2,793 hold cells; kept
   * - SRAM lead target 58 ps in the flow
     - the leakage recovery stopped on its own guard (setup 25.8 to 21.1 ps
       in the flow); with the registers on the clock nets of setup paths
       taken back as well, 25.8 to 23.2 ps; not kept

The equivalence failure came from the scan restitch after the tree. Timing
repair at placement had put one buffer on the output of
``u_cov.g_entry[8].term[16]`` that fed both the adder and the buffers to a
scan output. The restitch walked back from ``scan_out`` through that buffer
and moved its input to the new last flop of the chain,
``u_cov.g_entry[13].carry[12]``::

    3_place  rebuffer1533 A  _007907_  u_cov.g_entry[8].term[16]$_DFF_P_/QN
    4_cts    rebuffer1533 A  _008437_  u_cov.g_entry[13].carry[12]$_DFF_P_/QN

The walk now stops below any buffer whose output has another load, and
equivalence, the gate-level bench and the workload pass again.

Power at the workload rose from release 1.1's 22.349 mW to 22.613 mW. The
spares themselves leak 0.12 uW. By ``make power-report``, the clock network
drew 2.871 mW against 2.674 mW and the hold cells 0.339 mW against 0.236 mW,
and 511 of the hold cells (1.1: 290) stood on the pass-through bus, whose
middle stage ended 2.7 ps behind the first. The bus has over 400 ps of setup
between its stages, so its leads were set for hold instead: the middle stage
never behind the first, and the last stage 15 ps ahead of the mean, where
hold at the outputs keeps about 40 ps. That took the bus's hold cells from
511 to 253 and the power to 22.503 mW, 0.10 mW over the target of 22.4 mW.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on 5ee620f in the working tree gave
SIGNOFF PASS with 28 checks passed, and wrote ``runs/signoff.csv``
(committed in c272f1d)::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        36 of 36 items passed, 539 s
    PASS  clocks       16 of 16 items passed, 1035 s
    PASS  power        4 of 4 items passed, 1182 s
    PASS  gatesim      18 of 18 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  mutants      2 of 2 items passed, 1862 s
    SIGNOFF PASS garwolin_bmt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's clock report failed at FF, on the SRAM lead that the plan
sets at 45 ps::

    u_update.u_ram_r0.u_mem is clocked 44.0 ps ahead of the earliest register on its inputs, less than 45 ps
    u_update.u_ram_r1.u_mem is clocked 44.4 ps ahead of the earliest register on its inputs, less than 45 ps
    CLOCK REPORT FAIL at FF (2 found)

The flow had estimated 53.7 ps after the tree. Sign-off's hold at FF, which
times the SRAM inputs with their derated typical views, passes at +6.9 ps.
A lead target of 58 ps in the flow added a delay buffer at the core root,
and the leakage recovery then lost setup past its guard, so the layout was
kept and the lead is listed as missed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.1)
     - r18 (release 1.2)
   * - Setup slack, func, SS / TT / FF
     - +30.0 / +183.0 / +258.1 ps
     - +37.0 / +197.4 / +268.2 ps
   * - Setup slack, shift, SS
     - +104.8 ps
     - +99.6 ps
   * - Hold slack, FF / SS
     - +7.2 / +22.7 ps
     - +6.9 / +23.7 ps
   * - Power at the workload, TT
     - 22.349 mW
     - 22.503 mW (target 22.4 mW, missed)
   * - of it clock network / sequential / combinational / leakage
     - 2.679 / 5.349 / 4.344 / 0.707 mW
     - 2.801 / 5.375 / 4.351 / 0.704 mW
   * - Placed cells, with and without spares
     - 58,237
     - 59,085 and 58,217
   * - Hold cells
     - 3,077
     - 2,793 (target at most 3,077)
   * - Cell area, utilization
     - 9,026 um2, 56.6%
     - 9,141 um2, 57.1%
   * - Wire length
     - 463,432 um
     - 465,607 um
   * - Global-route overflow
     - 1 edge
     - 3 edges, one track each; detailed routing clean
   * - Mean insertion of ``clk``, SS / FF
     - 266.3 / 160.8 ps
     - 248.1 / 149.5 ps
   * - Port register skew
     - 7.8 ps
     - 16.5 ps
   * - SRAM lead at FF
     - 53.7 to 58.0 ps
     - 44.0 ps and up (45 ps required, missed)
   * - SLVT share
     - 3.6%
     - 3.1% (1,824 of 59,085)
   * - Static IR drop
     - 0.29%
     - 0.29%

The figures that are worse than release 1.1's have these causes. Power and
the SRAM lead are above. The port register skew counts the bus's last stage,
which now leads by 15 ps instead of 5. The shift setup, the hold at FF, the
overflow and the wire length moved with the new placement, which follows the
changed netlist and the 868 spare cells on free sites.
