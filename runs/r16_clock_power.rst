r16: a clock tree for power, and the hold cells it leaves
=========================================================

r15 cut the hold cells by copying every clock gate down to its registers,
and raised the clock network's power with it. This record judges the tree
against both targets of release 1.1, hold cells and power at the workload,
and keeps the configuration that meets the power target. All trials ran on
the release 1.1 RTL (the precompute gating fix and the eight registers
removed), from synthesis to global route, with 4 threads, on commits between
b1f43bb and d1f56f2. The layouts F4 and d1f56f2 were routed, and sign-off's
groups slack, power, clocks and electrical ran on them. No trial ran the
bench, equivalence or scan simulation.

Changes kept
------------

- **No gate copies.** ``GATE_COPY_GATES`` names the gates to copy and is
  empty. Each gate keeps the tree below it, where the clock runs only while
  the gate is open, and gates of at most 20 registers within 30 um drive
  their registers directly, as ICGx4.
- **Leaf gates within a span.** A gate also keeps a tree when its registers
  spread over more than ``GATE_CLUSTER_SPAN`` (30 um). In F4, four gates of
  15 and 16 registers over 39 to 71 um drove them directly, and sign-off's
  clock slew at TT was 69 ps on 18 pins, against its limit of 60 ps.
- **Delay cells for hold.** The hold repair after the tree may use the HB1
  to HB4 delay cells (``HOLD_DELAY_CELLS``), which stay barred from every
  other step. In two pairs of trials they changed the hold cells by -5% (V1
  to C1) and +1% (S0 to S1). The layouts whose power was measured all used
  them; no layout without them was measured for power.
- **Bus leads.** The pass-through bus's first and middle stages now share the
  branch's lead of 34 ps at FF, and the last stage is delayed to about 5 ps
  (``PORT_CLOCK_LEADS = first 34 middle 34 last 5``), where the stagger of
  34, 17 and 0 ps put hold cells on both stage-to-stage hops. A lead loop
  now stops within half a delay step of its target.

Trials at global route
----------------------

Hold cells count every cell named ``hold*``, from both hold repairs. Cells
count every instance but taps, fill and decap, the five SRAMs included.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Other change
     - Hold cells
     - Cells
     - Setup SS (ps)
   * - V1 (r15)
     - every gate
     - -
     - 2,082
     - 57,600
     - +25.9 after routing
   * - C1
     - every gate
     - delay cells
     - 1,975
     - 57,493
     - +24.9
   * - K3
     - every gate
     - tree skew bound of 10 ps
     - 1,694
     - 57,748
     - +9.9
   * - K7
     - every gate
     - leads 34, 34, 17
     - 1,801
     - 57,277
     - +8.3
   * - S0
     - nine gates open in 45% of cycles
     - -
     - 2,948
     - 58,278
     - +17.6
   * - S1
     - as S0
     - delay cells
     - 2,966
     - 58,296
     - +18.0
   * - N2
     - none
     - delay cells
     - 3,100
     - 58,241
     - +12.3
   * - K1
     - none
     - as N2, tree skew bound of 10 ps
     - 3,275
     - 58,572
     - +11.3
   * - K4 (F4 routed)
     - none
     - as N2, leads 34, 34, 17
     - 2,640
     - 57,741
     - +21.4
   * - K8
     - none
     - as N2, leads 34, 30, 0
     - 2,761
     - 57,893
     - +12.6
   * - K9
     - none
     - as N2, leads 34, 34, 5
     - 2,663
     - 57,775
     - +21.6
   * - K10
     - none
     - as K9, no port buffers
     - 3,075
     - 57,517
     - +26.0

A bound of 10 ps on the tree builder's skew cost 10 to 15 ps of setup in
both trials, and a pass of the router's tree tuning on the built tree, tried
once, changed no cell.
Leaving the port buffers out (K10) saved 800 cells and cost 412 hold cells,
so it was not kept: it would also have changed every port's capacitance in
the Liberty views.

Routed layouts
--------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Power at the workload (TT)
     - Clock network
     - Setup func SS
     - Hold FF
     - Clocks group
   * - r10, release 1.0
     - 23.635 mW
     - 2.490 mW
     - +51.5 ps
     - +5.8 ps
     - pass
   * - V1, every gate copied
     - about 24.2 mW (instance table of a power check that was cut short, with
       try1's SRAM share added)
     - -
     - +25.9 ps (flow)
     - -
     - not run
   * - F4, no copies, leads 34, 34, 17
     - 22.140 mW
     - 2.555 mW
     - +28.3 ps
     - +7.3 ps
     - fail: slew 69 ps at TT on 18 pins
   * - d1f56f2, no copies, leaf span, leads 34, 34, 5
     - 22.349 mW
     - 2.674 mW
     - +30.0 ps
     - +7.2 ps
     - pass

The layout of d1f56f2 has 3,077 hold cells and 58,242 cells, and one gcell
edge one track over at global route. Its hold cells end mostly on register
data inputs (2,736) and 317 on scan inputs. By start point, 637 start at the
long-term update's ``carry_1`` registers, 522 at the bus's middle stage, 480
at the long-term update's ``total_2`` and ``sum_1`` and 433 at the
precompute unit's ``a_1`` and ``b_1`` registers. Between F4 and d1f56f2 the
``carry_1`` share doubled, with the trees below the long-term update's
three gates built differently; the count varies by several hundred between
layouts that differ only in small settings.

Finding
-------

The hold-cell target and the power target pull the tree opposite ways. The
hold cells that remain sit between the trees below different clock gates of
one unit, where the non-common clock path is the gate and three buffer
levels, about 100 ps at SS. Copying the gates down to their registers
removes that path and most of those cells (1,336 to 2,082), but every copy's
clock pin and the tree above it then run in every cycle, while most of these
gates are open in under 4% of the cycles at the workload (r11). That cost
about 1.1 mW over F4. Release 1.1 keeps the tree that meets the power target
and lists the hold-cell and cell-count targets as missed, in ``tb/pending``.
