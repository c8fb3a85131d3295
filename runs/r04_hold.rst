r04: hold repair and its margin
===============================

With the SRAM clocks early (r03), no SRAM input misses hold. What is left
after the tree falls into two groups, counted here at FF and SS before any
hold repair, against a margin of 5 ps.

.. list-table:: Ends below 5 ps of hold slack after the tree, before repair
   :header-rows: 1

   * - Path
     - Ends
     - Worst (ps)
     - Delay missing in all (ps)
   * - Input port to the first register
     - 393
     - -42
     - 15,964
   * - ``scan_in`` to the first scan input of a chain
     - 16
     - -47
     - 639
   * - Register to register, data
     - 30
     - -5
     - 145
   * - Register to the next scan input of a chain
     - 1,187
     - -12
     - 4,198
   * - Register to SRAM input
     - 0
     - -
     - -

The port paths miss by 40 ps on average, at SS more than at FF. Their minimum
input delay of 0 counts from the mean register arrival, and the 5% early and
late derates on 270 ps of tree alone take 27 ps of that at SS. The scan paths
are direct flop-to-flop connections, which miss where a chain crosses from
one leaf of the tree to another.

The repair also pads ends that meet the margin narrowly, so the margin sets
most of the buffer count.

.. list-table:: Hold buffers by margin, same placement
   :header-rows: 1

   * - Margin (ps)
     - After the tree
     - Added at global route
   * - 10
     - 5,291
     - 1,326
   * - 5
     - 3,973
     - 1,058
   * - just under 0
     - 2,661
     - 637

The flow keeps 5 ps at the tree and at global route. Flat timing at the top
reads hold inside a block some 4 to 6 ps worse than the block alone, and the
margin holds that. The final layout has 4,959 hold buffers: 2,934 end on scan
inputs, 1,979 on register data inputs, most of them behind input ports, 108
on other logic and none on SRAM inputs.

The first ECO on the routed design used the same margin. No end failed, yet
the repair padded 3,243 narrow ends with 1,399 buffers and resized 1,546
cells, and legalization moved 854 cells by up to 34 um because decap holds
the free sites nearest the busy areas. The router closed that with no
violations. The same ECO, tried again on the final layout, left setup at
-17.3 ps after routing, from +34.2 ps before it. The ECO now repairs hold
only below 0 and stops with an error when it leaves a check failing worse
than it found it. On the final layout it found nothing to do.

.. list-table:: Final layout
   :header-rows: 1

   * - Corner
     - Hold WNS (ps)
     - Failing ends
   * - FF
     - +6.0
     - 0
   * - SS
     - +9.6
     - 0

Not tried: the kit's delay cells (HB*), which the platform bars. Freeing them
for the tree stage cut the buffers there from 3,973 to 3,373, too little to
take on cells that the platform keeps out.
