r23: registers that store the complement
========================================

The kit's flip-flops (DFFHQNx1 and the scan SDFHx1) have only a QN output,
so synthesis, which keeps every register's value as the RTL names it, puts an
inverter behind each flop whose value is read in true polarity. Synthesis of
the 1.3 RTL had 6,216 inverters behind flip-flops (``make inverter-report``).
A trial of synthesis with registers free to hold their complement changed
nothing (6,103), and a second pass that rebuilt the mapped logic around the
flops gave 5,775 behind DFFHQNx1 and more cells in all, so the change is in
the RTL.

Most of the inverters stood between registers and a register, a port or an
SRAM input, in pipelines: the pass-through bus stages (816), the metric
terms (418), the scheduler's SRAM write data (332), the captured samples
(112), the record queue (64) and ``ring_out_data`` (17). These stages now
alternate in polarity, so that each QN drives the next stage, and the one
inversion that an odd chain needs sits at its input. Registers with a reset
value reset to its complement. The testbench passes unchanged, ``ID`` still
reads 0xB302, and synthesis is proved equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Inverters behind flops
     - All inverters
   * - 1.3 RTL
     - 51,403
     - 6,216
     - 11,115
   * - 2.0 RTL
     - 48,906
     - 2,573
     - 8,685

Four further trials were larger and were not kept: the long-term update's
sum and carry stages (about 280 cells more), the precompute's difference and
sum stages (45), the estimate output (91) and the lanes' grid stages (23).
The scheduler's write data now costs about 370 cells on the data side, where
synthesis builds an AO32 and an inverter, against the 332 inverters that it
removes.

The layout of the 2.0 RTL with the flow of r22 (layout e3 of r24) placed
54,850 cells with the spares (53,982 without), with 841 hold cells, setup
+42.2 ps at SS and hold +1.2 ps at FF by sign-off's ``slack`` check, and
22.143 mW at the workload. The removed inverters also took delay out of
short paths: the hold cells rose from 439 to 841.

Mutants at the last RTL commit: 29 of 30 caught, control 20 of 20. The
survivor is ``countdown_n[241]`` stuck at 0 in ``rtl/bmt_sched.sv``, bit 1 of
user 60's sweep countdown, whose choice between sweep and bisection the
locked testbench does not check. Coverage 97.8% of lines and 95.7% of
branches.
