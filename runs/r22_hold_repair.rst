r22: hold repair without padding
================================

Release 2.0 starts from a fresh synthesis of the 1.3 RTL (51,403 cells) laid
out with release 1.3's flow settings. The flow's report gave 59,216 placed
cells, 2,862 of them hold cells, setup +27.4 ps at SS and hold +9.3 ps at FF.

Of the 2,862 hold cells, 1,830 went in after the tree and 1,024 at global
route. The repair after the tree reached positive hold slack in its ninth
pass and went on adding cells for seven passes more, and the repair at global
route found no violation at all::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 1143 endpoints meet hold too narrowly for coupling and
    variation. They are padded for up to 0.6 % of the area ...
    [INFO RSZ-0032] Inserted 1024 hold buffers.

At any margin of zero or more the router's repair pads every end that meets
hold narrowly. On release 1.3's routed layout, with sign-off's FF
parasitics, 2,028 register pins stand behind hold cells, and 1,727 of them
would keep more than 5 ps of hold slack with their hold cells taken out (the
delay of each hold cell read from the path report).

The flow now repairs after the tree only the ends that miss a margin of 5 ps
(``CTS_HOLD_MARGIN``, with the repair's option that keeps nothing in hand at
ends that meet it), the global-route repair runs at a margin just under zero,
which leaves the padding out, and the routed ECO stage mends ends under 2 ps
(``ECO_HOLD_MARGIN``). The SRAM lead of the clock branch is now taken over
the earliest register on each SRAM's inputs, as the clock report takes it,
instead of over the mean register.

.. list-table::
   :header-rows: 1

   * - Layout (flow report)
     - Hold cells
     - Placed cells
     - Setup SS
     - Hold FF
   * - e0: 1.3 settings, 1.3 RTL
     - 2,862
     - 59,216
     - +27.4 ps
     - +9.3 ps
   * - e1: global-route margin -0.01 ps
     - 470
     - 56,822
     - +22.9 ps
     - +2.7 ps
   * - e2: and misses alone after the tree, SRAM lead over the earliest
       driver (commit a46adf5)
     - 439
     - 56,792
     - +22.1 ps
     - +3.1 ps

Sign-off was not run on these layouts, which carry release 1.3's RTL. The
routed ECO stage's margin of 2 ps came later (e18 of r24, commit e5735c0).
