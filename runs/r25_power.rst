r25: power at the workload
==========================

Release 1.3 drew 22.503 mW at the workload against the target of 22.0 mW.
Sign-off's ``power`` check counts the SRAMs at the allowance of the
specification plus their Liberty energy, 9.325 mW on every layout below, so
the rest of the block has about 12.8 mW.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Power
   * - release 1.3
     - 
     - 22.503 mW
   * - e3
     - 2.0 RTL (r23) and the hold repair of r22
     - 22.143 mW
   * - e6
     - flip-flops barred from sizes above x1, so that the bus stages stay
       SDFHx1
     - 22.291 mW: the bus registers drew 0.15 mW less and the buffers that
       then drive the stage-to-stage wires 0.21 mW more
   * - e11
     - LVT buffers alone in the trees, in place of the SLVT buffers that the
       tree builder took for the port branch
     - 22.290 mW, 1,181 hold cells
   * - e15
     - tree cells swapped to RVT, which draw a fifth less internal power
     - stopped at 1,947 hold cells after the tree
   * - e23
     - SLVT tree cells swapped to LVT, and the leakage recovery's setup
       floor lowered from 60 to 45 ps
     - 22.178 mW, 1,283 hold cells
   * - e18 (kept)
     - the skew step of r24
     - 22.156 mW

By ``make power-report`` on e18, the clock network draws 2.547 mW, the
registers 5.767 mW, combinational cells 3.811 mW and leakage 0.706 mW, most of
it the SRAMs'. The pass-through bus alone takes 3.8 mW: 816 registers that
the workload toggles in every cycle, each driving a third of the die's width,
and the 0.75 mW of the port branch that clocks them. Registers behind a clock
gate are 91.3% of the registers and draw 2.887 mW.

The target stays missed by 0.156 mW and is listed in ``tb/pending``.
