r11: power at the workload by unit and class
============================================

Release 1.0 draws 23.6 mW at the workload at TT (r10), and its sequential power
is larger than its combinational power. This run breaks that power down and
removes the largest share that the RTL wastes.

Breakdown of release 1.0
------------------------

Sign-off's power check was run on the release layout as copied from r10
(``signoff run ... --only power -D layout=...``). It gave 23.635 mW on
``test=workload``, mode func, TT, with 100% of the pins annotated.
``make power-report POWER_DIR=build/signoff/power_ref`` then split it. The
report reads the run's instance table, netlist and activity, and its classes
with their leakage equal sign-off's own groups (clock 2.490, sequential 5.971,
combinational 5.197, macro 9.977 mW). The SRAM class holds the fixed 8.5 mW
that the specification assumes for the five macros.

::

    unit                 clock network  registers  combinational   SRAM  leakage  total
    u_dlbus                      0.466      2.380          1.312  0.000    0.004  4.162
    u_cov                        0.473      1.395          1.660  0.000    0.016  3.544
    u_chan_est                   0.180      0.600          1.231  0.000    0.008  2.019
    u_update.u_pre               0.273      0.623          0.119  0.000    0.015  1.031
    clock tree                   0.451      0.000          0.000  0.000    0.000  0.451
    registers behind a clock gate: 10028 of 10987 (91.3%), drawing 3.354 of 5.933 mW of register power

The 959 registers without a gate are the 816 stages of the pass-through bus,
which must take a word in every cycle, and 143 control bits. The stream gates
of capture, estimation and covariance are open in 45.0% of the cycles, the
share in which the workload's stream is valid. The lanes' gates are open in
14.2%, and the long-term update's and most of the scheduler's in 3.7% to
3.8%, once per job.

The precompute unit stands out. Its two stage gates are open in 25.8% of the
cycles, while its 1,634 registers change in about 1.1% of them::

    group                               bits     mW  clocked  data changes  gate
    u_update.u_pre.terms                 826  0.316    25.8%          1.1%  u_update.u_pre.u_gate_2.u_icg
    u_update.u_pre.g_pair.difference_1   198  0.077    25.8%          1.1%  u_update.u_pre.u_gate_1.u_icg

The scheduler holds the unit's valid for the whole issue window of a job, nine
cycles, so that the terms stay valid for the lanes. The unit reloaded the same
terms from the same R in every cycle of it.

Fix
---

The R write data, which is the unit's input, is loaded before the window opens
and the ring is held off it until the window's last issue. Each stage gate of
the unit now opens only in the first cycle of a window, and the stages keep
their results for the rest of it (commit e5cae69, which gives these figures).
The valid pipeline, and so the terms' validity at the lanes, is unchanged.

Both gates are now open in 3.7% of the cycles, like the long-term update's.
Synthesis gives 51,284 cells and 10,979 registers.

Layout and power after the change
---------------------------------

Each commit was laid out by the release flow in the working tree (``make
final PNR_THREADS=4``, a build folder each), and sign-off's power and slack
checks ran on the routed layout. The layout of the register change alone
(a63cf1a, r12) shows how far placement alone moves the units, so the gain of
the fix is read against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10 layout)
     - a63cf1a
     - e5cae69
   * - Power at the workload, TT
     - 23.635 mW
     - 23.658 mW
     - 23.096 mW
   * - Clock network, registers, combinational
     - 2.487, 5.933, 5.140 mW
     - 2.511, 5.899, 5.190 mW
     - 2.291, 5.431, 5.316 mW
   * - SRAM, leakage
     - 9.333, 0.743 mW
     - 9.332, 0.726 mW
     - 9.332, 0.727 mW
   * - ``u_update.u_pre``
     - 1.031 mW
     - 1.037 mW
     - 0.313 mW
   * - ``u_dlbus``
     - 4.162 mW
     - 4.281 mW
     - 4.375 mW
   * - Precompute gates open
     - 25.8%
     - 25.8%
     - 3.7%
   * - Register power behind a gate
     - 3.354 of 5.933 mW
     - 3.359 of 5.899 mW
     - 2.883 of 5.431 mW
   * - Registers, cells at synthesis
     - 10,987, 51,485
     - 10,979, 51,077
     - 10,979, 51,284
   * - Placed cells, hold buffers
     - 60,199, 4,915
     - 59,058, 4,386
     - 59,225, 4,438
   * - Setup slack func SS, hold FF
     - +51.5, +5.8 ps
     - +31.0, +5.4 ps
     - +33.5, +3.4 ps

The fix takes 0.724 mW out of the precompute unit, of which 0.239 mW is its
clock network and 0.472 mW its registers, and 0.562 mW out of the whole
block. The other units move by placement, within 0.1 mW each: the
pass-through bus drew 0.09 mW more in the second layout, almost all in its
hold buffers, and the shared clock tree 0.08 mW less. Against release 1.0 the block
draws 0.539 mW less. This is short of the 22.4 mW that release 1.1 aims at,
so the clock tree and hold buffer changes of the flow must give at least
0.7 mW more.

Setup slack in func at SS falls from +51.5 ps to +31.0 and +33.5 ps, above
the +25 ps that release 1.1 keeps, on a different path in each layout. In the
layout of a63cf1a the worst path is the precompute unit's scaling multiplier
from ``difference_1`` to ``terms``, which the register change does not touch. In that of
e5cae69 it is the lane path from the grid register through the phase adder
and term select to ``sum_1`` (r02), with the same logic as before. There its
launch clock arrives 28 ps after the capture clock, and a hold buffer sits on
the grid register's output, which also feeds the lane's ``grid_1`` directly.
The worst hold at FF is a scan connection in both. These figures follow the
placement and the clock tree, which the flow changes for release 1.1, and not
the RTL changes.

What is left
------------

- The remaining register power is in units whose data is needed in every
  clocked cycle: the pass-through bus (2.36 mW, 50% of its bits change in
  each cycle under the workload's random words) and the stream units at the
  share of cycles in which the stream is valid.
- The 73 clock gates of ``u_regs`` are fed by buffers that run at the full
  clock rate, 21 of them (0.17 mW) in the layout of a63cf1a and 63 (0.25 mW)
  in that of e5cae69, for 1,126 registers that are clocked in 1% of the
  cycles or less. The scheduler's 22 gates take 10 to 20 such buffers, 0.08
  to 0.09 mW. Fewer gates there would need a hold multiplexer for each
  register, and the count of buffers follows the tree more than the RTL, so
  this was left to the flow's new tree.
- The shared part of the clock tree, 0.36 to 0.45 mW, and the hold buffers,
  0.86 to 1.0 mW, belong to the flow.
- Gate-level simulation and the whole sign-off were not run on either
  commit. The layouts were not checked for routing, DRC or LVS.
