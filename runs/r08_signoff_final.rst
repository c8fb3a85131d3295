r08: whole sign-off from a clean checkout, signed off
=====================================================

``make signoff`` ran in a fresh clone of commit e238e23 with an empty build
folder, on 4 sign-off jobs and 8 layout threads. It synthesized, placed,
built the clock tree, routed, ran the ECO stage, streamed the GDS, wrote the
views, ran the whole sign-off command in both modes at SS, TT and FF, held the
figures to ``runs/signoff.csv``, and then ran the project's own checks. The
flow took about 2 minutes and the sign-off run 28 minutes.

The sign-off command's summary::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  clocks       16 of 16 items passed, 789 s
    PASS  coverage     3 of 3 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1203 s
    PASS  gatesim      18 of 18 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 1603 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that were not applicable have nothing to judge here: the
configuration freezes no earlier layout, the kit has no antenna rules, no
rebuilt view or hardened block is listed, and no fault list is given.

The project's own checks on the same layout::

    FOURSTATE PASS                       (RTL and final netlist)
    vt: 846 SLVT of 59927 cells, 1.4% (at most 35%)
    pass-through: 272 of 272 bits with exactly 3 flops and only buffers between
    chains: 11013 flops, lengths 729 (x13) 730 (x2) 76 (at most 800 each)
    NETLIST CHECK PASS
    SCAN SHIFT PASS                      (all 16 chains)
    worst setup slack 89.6 ps, worst hold slack 43.7 ps   (accumulator loop, SS)
    worst setup slack 440.1 ps, worst hold slack 19.3 ps  (accumulator loop, FF)
    ACC LOOP PASS: no exception and no missing endpoint   (SS and FF)
    CLOCK REPORT PASS at SS
    CLOCK REPORT PASS at FF, every SRAM clock at least 45 ps ahead (54.6 to 56.7 ps)

Every figure equals that of r07 and of the recorded run. The final netlist
of this run is byte for byte the one that a rebuild of b19179e (the layout of
r07) gives, so the flow repeats exactly.

The r07 record and the README first gave the routed SLVT share as 3.6%, the
figure of the placed design in r02. The netlist check prints 1.4% (846 of
59,927 cells) on both this run and the rebuild of b19179e; 1.4% is the routed
figure.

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
   * - Port register skew, clk, SS
     - 13.0 ps
   * - Clock pin slew at TT
     - 28.9 ps
   * - Placed cells, synthesis cells
     - 59,927, 51,384
   * - Power at the workload, TT
     - 23.5 mW
   * - Static IR drop, VDD / VSS
     - 0.23% / 0.29% (2.03 mV)
   * - Router violations, opens, shorts
     - 0, 0, 0
   * - Line and branch coverage
     - 97.8%, 95.3%
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 100% (20 of 20)
   * - Subcarriers per cycle
     - 1.0

A repeat of ``make signoff`` in a fresh clone of b0bab48, whose changes since
e238e23 are records and the README only, again gave SIGNOFF PASS with the
same figures, and every own check passed. ``.ci/run`` in a fresh clone of the
same commit, with an empty HOME, ended with "12 passed, 0 failed".
