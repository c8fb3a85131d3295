r20: release 1.3, the first metal-only ECO
==========================================

Release 1.3 carries out a change request on release 1.2's base layers. A
write to ``STATUS`` with bit 15 set clears the four counters in the same core
cycle, and ``ID`` reads 0xB302. The RTL change is b7d80ab. The flow
synthesizes the changed RTL for sign-off's ``files.synth``, builds release
1.2's layout from the committed netlist ``eco/base/garwolin_bmt.v``, and runs
the ECO stage on its routed database as the layout variant ``eco``.

Bench
-----

The testbench gains an aligned register write, so that a write can take
effect in a chosen stream cycle, and the ``registers`` case a clear of all
counters with an event on every counter in the same cycle and STATUS bits in
the same write, a write with bit 15 clear, writes of bit 15 to other
registers, and reads of ``ID``. ``tb/`` changed only by additions (80 lines
of the testbench, two tie-cell models and three lines of ``tb/sim.f``).
``make case-diff`` against release 1.2's c272f1d::

    registers.cmd: 1100 rows added after row 5227, the previous release's last
    registers.rec: 44 rows added after row 268, the previous release's last: 44 record
    registers.cand: 34 rows added after row 592, the previous release's last: 34 candidate;
      5 reads ID; 25 reads STATUS or a counter after a write with bit 15
    against c272f1d: 140 reads ID, 0 reads STATUS or a counter after a write with bit 15,
      0 anything else, 1178 added
    CASE DIFF PASS

Every changed row of the earlier cases is a read of ``ID`` whose candidate
went from b301 to b302 (smoke 1, registers 4, reset_core 63, reset_ring 40,
reset_both 32). Rows after a write with bit 15 appear only among the added
rows, since no earlier case writes that bit. Coverage is 97.8% of lines and
95.7% of branches (release 1.2: 95.3%), and every mutant is caught. Without
the RTL change, the ID reads and the clear of all counters fail.

Patch
-----

``eco/find_nets.py`` simulated the base netlist from random register states
and found the nets of the status write, of ``wdata[15]`` and of each
counter's clear. The job counter's data path decodes its clear apart from its
clock gate, in a term that is low on a clear or a reset, so it needed a
second cut. ``eco/patch.tcl`` gives ten gates (five OAI21, five INV) and the
re-tie of revision bits 0 and 1, by driver pins of the base netlist, and
``make equivalence-eco`` proves the patched netlist equal to the changed RTL.

ECO stage
---------

The stage maps each gate onto the nearest unused spare of its function,
moves each cut driver onto a net of its own so that the old net keeps its
loads, re-ties the revision bits, and routes the changed nets. Its report
(``eco_report.txt``), in part::

    Spares used: 10
      drop_clear    OAI21  spare_26_oai21 (OAI21x1_ASAP7_75t_R) at (46.980, 135.135) um
      short_clear   OAI21  spare_18_oai21 (OAI21x1_ASAP7_75t_R) at (37.422, 123.255) um
      framing_clear OAI21  spare_15_oai21 (OAI21x1_ASAP7_75t_R) at (29.646, 134.055) um
      job_clear     OAI21  spare_19_oai21 (OAI21x1_ASAP7_75t_R) at (39.204, 144.315) um
      job_hold_n    OAI21  spare_25_oai21 (OAI21x1_ASAP7_75t_R) at (46.332, 113.265) um
      and five INVx2 in groups 19, 26 and 29
    Revision bits
      tie u_regs.u_revision.g_bit[0]: from g_bit[0].u_high to g_bit[0].u_low
      tie u_regs.u_revision.g_bit[1]: from g_bit[1].u_low to g_bit[1].u_high
    Wires: 28 of 66212 signal nets changed, 0 of 2 special nets
      M1 26, M2 26, M3 26, M4 20, M5 14, M6 8, M7 3 nets, and their vias
    Sign-off [frozen]: pass
      cells_added    0
      cells_removed  0
      cells_resized  0
      cells_moved    0
      nets_rerouted  26
      pass  base_layers: 0 changes
      pass  pins: 0 changes
      pass  outline: 0 changes

One changed net, ``clknet_0__011939_``, is a clock net that the router
rerouted beside the new wires. No timing fix was needed, so no spare buffer
was used.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` on e4db1dd, which builds the same
layout and bench as the build commit 319899f, gave SIGNOFF PASS with 29
checks passed, ``frozen`` among them::

    PASS  frozen       3 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  slack        36 of 36 items passed, 365 s
    PASS  bench        13 of 13 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 1083 s
    PASS  gatesim      18 of 18 items passed, 1594 s
    SIGNOFF PASS garwolin_bmt: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``rtl`` notes that 486 of 34,165 compare points rest on random cycles. The
base DEF of the build equals release 1.2's (MD5 2141735...).

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.2)
     - r20 (release 1.3)
   * - Setup slack, func, SS / TT / FF
     - +37.0 / +197.4 / +268.2 ps
     - +37.0 / +197.6 / +268.0 ps
   * - Setup slack, shift, SS
     - +99.6 ps
     - +45.7 ps
   * - Hold slack, FF / SS
     - +6.9 / +23.7 ps
     - +6.9 / +23.7 ps
   * - Power at the workload, TT
     - 22.503 mW
     - 22.503 mW
   * - Placed cells, cell area
     - 59,085, 9,141 um2
     - 59,085, 9,141 um2
   * - Wire length
     - 465,607 um
     - 466,056 um

The shift setup at SS falls to +45.7 ps on the path from the ring node's
``addr[2]`` to ``u_regs.rdata[1]``, a crossing bounded by 888.888 ps in both
modes, through the read of revision bit 1, whose tie moved. It stays above
the target of +25 ps. The own clock report fails at FF on the SRAM lead of
release 1.2 (44.0 ps against 45), which a metal-only change cannot move.
