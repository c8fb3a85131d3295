r15: clock tree, port branch and scan order for release 1.1
===========================================================

Release 1.0 carries 4,915 hold buffers and a clock insertion of 265 ps at SS.
The clock tree stage was rebuilt around three changes, each judged at global
route. This record covers trial layouts only. No whole sign-off was run on
them, and the release 1.1 targets are not met yet.

Cause
-----

The hold buffers of release 1.0, classified by the pin they end on and the
start of their path, were 2,668 on scan inputs, 2,153 on register data inputs
and 138 on other logic. 1,461 of them sit behind input ports. Three causes
stand behind them.

- The chains are stitched after global placement, before the tree, so that
  neighbours in a chain sit under different leaves and miss hold by the skew
  between them.
- The tree builds three buffer levels below each clock gate and reaches the
  pass-through bus and capture registers at the die's west and south edges
  25 to 29 ps after the register that the port budgets count from, at FF.
  With the 5% derates on the whole insertion, a path from an input port then
  needs about 34 ps of hold at FF, which hold buffers give at 9 to 10 ps
  each.
- Once the port registers are clocked early, the hold need moves to the
  next direct stage. The bus has three direct stages, so the need moves
  along the bus and reaches its outputs.

Changes
-------

- The scan chains are stitched again after the tree, by the cell that drives
  each flop's clock pin and then by place (``flow/scan_restitch.tcl``). The 15
  core chains keep 713 to 745 flops and the ring chain its 76.
- The registers behind the input ports and every stage that follows them
  through buffers alone (1,103 registers: the capture and bus registers)
  leave the core tree for a branch of their own from the clk pin. The first
  stages lead the mean register by about 34 ps at FF. The bus's middle and
  last stages are delayed at their leaves of the same branch, so that the
  checks between bus stages keep the branch's common path.
- Register clock gates are copied so that each copy drives at most 20
  registers that stand together, and the copies drive their registers
  directly as ICGx4. The leads are set on global-route parasitics, since the
  estimate of placement misjudged the core tree by about 15 ps against the
  delay chains of the port branch.

Trials
------

All on the release 1.0 netlist unless named, at global route. Cells count every
instance but taps, fill and decap, the five SRAMs included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells
     - Cells
     - Setup SS (ps)
   * - release 1.0 (r10 layout)
     - 4,915
     - 60,204
     - +36.8
   * - gate copies and scan restitch
     - 1,618 after the tree
     - -
     - -
   * - one port branch, first stage only
     - 2,564
     - -
     - -
   * - three port branches from the pin
     - 1,608 to 2,312
     - -
     - +22.5 to +36.6
   * - one port branch, later stages delayed at their leaves (C)
     - 1,336
     - 56,726
     - +26.1
   * - as C, copies of 32 registers
     - 1,747
     - 56,853
     - +33.6
   * - as C, no gate copies, precompute fix in the RTL
     - 3,431
     - 58,468
     - +22.9
   * - as C, copies at the tree stage spanning at most 30 um, RTL fix (V1)
     - 2,082
     - 57,600
     - +25.9 after routing

The trials vary by several hundred hold buffers between runs that differ only
in where the lead loops stop, because each delay buffer moves a branch by
about 10 ps against a window of about 15 ps.

Findings
--------

- Power. The first full layout with the gate copies after global placement
  (try1, release RTL, leakage stage included) gave 23.966 mW at the workload,
  against 23.635 mW for release 1.0. The clock network rose from 2.49 to
  3.69 mW and the combinational power fell from 5.14 to 4.43 mW. The copies
  move the clock fanout above the gates, where the clock runs every cycle,
  and many gates are open in only 3.7% of the cycles.
- Equivalence. With the copies in the placed netlist, the equivalence check
  found no partner for 10,303 registers and gave no answer, also with cloned
  gates allowed. Sign-off's own ``equiv`` check passed on the same layout's
  final netlist. The copies are therefore made at the tree stage now, so
  that CI's check of the placed netlist keeps one gate per enable.
- Setup. The copies and the port branch leave the worst setup path with up
  to 44 ps of adverse skew between two gate copies (V1, long-term update
  sum to total, +25.9 ps after routing), against +43.3 ps for release 1.0 at
  the same stage.
- SRAM lead. The SRAM clocks still reach their lead of 50 ps at FF through
  buffers at the root of the core tree (two to four). The port branch and
  the SRAM branch start ahead of them. Delaying only the 850 registers that
  drive SRAM inputs was not tried, because on the release 1.0 layout 472 of
  them have under 40 ps of hold slack at their data inputs at FF, and the
  35 ps of delay needed would move the hold buffers to those inputs.

Open
----

The trade between hold buffers and clock power is not settled. The best
trial (C) meets the hold-buffer target at global route but misses the power
target, and the layout without copies misses the hold-buffer target by more
than 1,900. No layout of this record was routed and signed off whole, and
the scan shift simulation, four-state simulation and equivalence were not run
on any of them.

Release 1.1 kept the port branch and the scan restitch of this record, and
took the gate copies out again, for the power target (r16).
