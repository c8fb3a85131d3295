r07: first whole sign-off from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit b19179e with an empty build
folder. It synthesized, placed, built the clock tree, routed, ran the ECO
stage, streamed the GDS, wrote the views, ran the whole sign-off command in
both modes at SS, TT and FF, and then the project's own checks. It took 38
minutes on 4 sign-off jobs and at most 8 GB.

Every check that had something to judge passed but one::

    PASS  equiv        6 of 6 items passed, 359 s
    PASS  slack        36 of 36 items passed, 524 s
    PASS  clocks       16 of 16 items passed, 1128 s
    PASS  ir           2 of 2 items passed, 1627 s
    PASS  gatesim      18 of 18 items passed, 1654 s
    PASS  drc          3 of 3 items passed, 1776 s
    PASS  mutants      2 of 2 items passed, 1866 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for garwolin_bmt: run once with --record, and commit it
    SIGNOFF FAIL garwolin_bmt (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is the record of figures that later runs are held to. It had
never been written, so the next step is a whole run with ``--record`` and the
committed ``runs/signoff.csv``. No antenna rule exists in the kit, and no view
is committed for the ``rebuilt`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +41.7 / +210.1 / +278.9 ps
   * - Setup slack, shift, SS
     - +140.9 ps
   * - Hold slack, FF / TT / SS
     - +6.1 / +7.6 / +8.6 ps
   * - Mean clk arrival, SS / FF
     - 270.5 / 161.1 ps
   * - Clock skew, port register skew
     - 28.0 ps, 13.0 ps
   * - Clock pin slew at TT
     - 28.9 ps
   * - Placed cells, utilization
     - 59,927, 57.3%
   * - Power at the workload, TT
     - 23.5 mW (SRAMs 10.0 mW)
   * - Static IR drop
     - 0.29% (2.0 mV)
   * - DRC violations beyond a stock block's, router violations
     - 0, 0
   * - Line and branch coverage
     - 97.8%, 95.3%
   * - Mutants caught, all and control
     - 93.3%, 100%

The project's own checks all passed on the same layout: the four-state reset
check on the RTL and the final netlist, the netlist check (SLVT 1.4%, 846 of 59,927
cells; this record first said 3.6%, the placed figure of r02;
see :doc:`r08_signoff_final`; three
stages on all 272 pass-through bits, 16 chains), the scan shift through every
chain, and the reports below.

.. list-table::
   :header-rows: 1

   * - Report
     - SS
     - FF
   * - Accumulator loop, worst setup slack of 512 endpoints
     - +89.6 ps
     - +440.1 ps
   * - Accumulator loop, worst hold slack
     - +43.7 ps
     - +19.3 ps
   * - SRAM clock lead over the mean register arrival
     - 94.2 to 98.8 ps
     - 54.6 to 56.7 ps

The loop report found no timing exception on any accumulator endpoint. The
SRAM figures rest on the typical-only SRAM views and are estimates. The IR
drop is fed at the block's M8 pins, so the chip grid's own drop to those pins
comes on top of it.
