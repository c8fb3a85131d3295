r13: leakage recovery with RVT cells
====================================

Release 1.0 is built from LVT cells, with SLVT where synthesis and repair
needed speed. The kit also has RVT cells of the same footprints, which leak
about a tenth of their LVT twins and are slower. A new stage after the
routed ECO, ``flow/vt_recover.tcl``, swaps cells to their RVT twins where
slack allows. Since only the master changes, no wire moves and the stage
needs no routing, only a new GDS. It writes ``5_5_vt.odb``, which the final
stage now reads in place of ``5_4_eco.odb``.

The trial ran the stage on a copy of release 1.0's routed database (the
``5_4_eco.odb`` of r10), then the final stage and the GDS, on commit
a906a07 with 4 threads. The sign-off groups slack, electrical and power ran
on that layout and, for the figures before, on the r10 layout itself.

Method
------

The stage times the routed design at SS and FF on its own extraction. These
cells keep their flavour:

.. list-table::
   :header-rows: 1

   * - Cells kept
     - Count
     - Reason
   * - Clock tree buffers and inverters
     - 634
     - the tree's insertion delay and skew stay as built
   * - Clock gates
     - 143
     - they are part of the clock paths
   * - Registers that drive SRAM inputs, through buffers only
     - 850
     - the specification keeps them LVT for the SRAM input hold margin
   * - SRAMs, taps, decap and fill
     - all
     - no RVT twin, or no timing

Of the other 58,572 kit cells, those with at least 70 ps of setup slack
through any pin are ranked from the most slack down, and registers also
need 13 ps of hold slack. They are swapped in slices of 2,000. After each
slice, any path that fell under 60 ps of setup, at either corner, gets the
slice's cells on it back, and older swaps only where that is not enough.
Any path under 8 ps of hold gets back the swapped registers on the clock
nets of its launch and capture registers, since a lighter clock net is the
only way a swap can cost hold. The stage stops with an error where setup
ends worse than before and under its floor, where hold ends under the
flow's 5 ps margin, or where a drive limit gains a violation.

The stage's log::

    vt: 58572 candidates, kept: gate 143, sram_input 850, clock 634
    vt: 56234 of 58572 candidates have setup slack over 70.0 ps
    vt: 36749 cells swapped to RVT (tie 5, buffer 15923, logic 15963, register 4858), 19485 taken back
    vt: cell leakage at the slow corner 0.764 mW before, 0.454 mW after
    vt: setup 43.3 ps before, 46.0 ps after; hold 6.2 ps before, 6.1 ps after
    vt: slew, capacitance and fanout violations 0/0/0 before, 0/0/0 after

It took 24 s of wall time on 4 threads and 1.2 GB. Run twice on the same
database, it wrote the same DEF. Given a hold margin of 7 ps
(``HOLD_SLACK_MARGIN=7`` on make's command line), which the layout does not
meet, the stage stopped and wrote no database::

    Error: vt_recover.tcl, 276 vt: worst hold slack went from 6.193511 to 6.077026 ps

Swapped cells
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Swapped from LVT
     - Swapped from SLVT
   * - Logic
     - 29,270
     - 15,894
     - 69
   * - Buffers and inverters, clock tree included
     - 19,937
     - 15,682
     - 241
   * - Registers
     - 10,987
     - 4,854
     - 4
   * - Tie cells
     - 5
     - 5
     - 0

The final netlist has 36,749 RVT, 21,245 LVT and 2,205 SLVT cells. The SLVT
share fell from 4.2% to 3.7%.

Figures
-------

Power is sign-off's, at TT on the ``test=workload`` run. Timing is
sign-off's, with the locked uncertainty and derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 layout
     - With the stage
   * - Power at the workload
     - 23.635 mW
     - 23.216 mW
   * - Internal
     - 8.971 mW
     - 8.644 mW
   * - Switching
     - 5.422 mW
     - 5.368 mW
   * - Leakage
     - 0.743 mW
     - 0.704 mW
   * - Leakage of kit cells
     - 0.098 mW
     - 0.060 mW
   * - Leakage of SRAMs
     - 0.645 mW
     - 0.645 mW
   * - Sequential, combinational, clock
     - 5.971, 5.197, 2.490 mW
     - 5.823, 4.937, 2.480 mW
   * - Setup slack, func, SS
     - +51.5 ps
     - +54.1 ps
   * - Setup slack, func, FF
     - +278.5 ps
     - +269.9 ps
   * - Setup slack, shift, SS
     - +157.5 ps
     - +77.4 ps
   * - Hold slack, FF (both modes)
     - +5.8 ps
     - +5.7 ps
   * - Hold slack, SS (both modes)
     - +19.9 ps
     - +19.7 ps
   * - Electrical
     - 13 of 13 items pass
     - 13 of 13 items pass

The stage pays. Leakage falls by 0.038 mW, 39% of the kit cells' share,
and the whole block by 0.42 mW (1.8%), mostly in internal power, since an
RVT cell also draws less current through each transition and loads its
driver less. The SRAMs leak 0.645 mW, 87% of the leakage, which no swap
touches. At SS, where leakage is about eight times higher, the cells' share
falls from 0.764 to 0.454 mW by the stage's own count.

Two timing figures get worse. Setup in shift at SS fell to +77.4 ps on the
one-period bound from the ring node's address registers to the core's read
data, which the flow times at the core clock and the stage lowered toward
its 60 ps floor. Hold at FF fell by 0.12 ps, to +5.686 ps, on the same path
as in r10, from ``u_update.u_record.g_entry[2].value[44]`` to
``g_entry[1].value[46]``. Neither register was swapped. The swapped
registers have lighter clock pins (0.448 fF against 0.462 fF for an
SDFHx1), which moves the tree's delays by a fraction of a picosecond. It
stays above the 5 ps margin.

Checks
------

With the views of this layout (``make views-readback`` and
``handoff-sdc-check`` into a separate views folder), the read-back passes at
SS and FF with every instance linked to a timing view, and the hand-off SDC
check passes on all four views. The netlist check passes. The clock and
accumulator loop reports ran on sign-off's parasitics of each layout:

.. list-table::
   :header-rows: 1

   * - Report
     - r10 layout
     - With the stage
   * - SRAM clock lead at FF
     - 54.5 to 57.2 ps
     - 54.3 to 57.1 ps
   * - Accumulator loop setup, SS and FF
     - +109.9 and +458.1 ps
     - +93.0 and +457.0 ps
   * - Accumulator loop hold, SS and FF
     - +39.8 and +14.3 ps
     - +57.6 and +21.0 ps

The loop's setup slack went to the swap like any other path's, and stays
above the 60 ps floor. The GDS merge reads the RVT cell layouts and finds
no cell without a layout.

The kit's RVT fast library revises the XOR2 and XNOR2 cells with an extra
non-unate arc from A, which the slow library lacks. The timer warns
(STA-1122) and drops that arc at FF, and times the cells there on their
other arcs.

Not run here
------------

The flow from synthesis was not run with the new library lists. RVT cells
are barred from every repair before the stage, so the earlier stages should
choose the same cells, but that has not been shown. Sign-off ran only its
slack, electrical and power groups. Gate simulation, equivalence, DRC and
LVS of the swapped layout were not run. The swap changes only masters of the
same function, and the project's netlist models take the RVT cells. Swapping
the remaining SLVT cells to LVT was not tried.
