Release 1.0
===========

Release 1.0 hands garwolin_bmt to the radio-unit top as a signed-off ASAP7
hard macro at 1.125 GHz. Its views are built from commit 3a8c537 by
``make signoff``, and the release run r10 of the sign-off command with
``--release`` passed with nothing open. The tag ``v1.0`` marks the commit
that adds this note, the run's records and documents to 3a8c537, and changes
nothing that the build reads.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - GDS, LEF, routed netlist, SPEF at SS and FF
     - ``build/views`` after ``make views``
   * - Liberty of the functional and shift modes at SS and FF
     - ``build/views``
   * - Self-contained SDC of each mode and corner
     - ``build/views``
   * - Accumulator loop report at SS and FF
     - ``build/views``
   * - Sizes and SHA-256 of every view of the release build
     - ``runs/views.manifest``
   * - Integration notes
     - :doc:`integration`
   * - Ports, registers, ring protocol and timing rules
     - :doc:`interface`

The views are not committed, since the GDS is 88 MB and each SPEF 74 MB. The
release build and a build of the same layout in a working tree gave the same
checksum for every view, so a build of the tagged commit can be checked
against the manifest.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func and shift
     - +51.5 ps, +157.5 ps
   * - Hold slack at FF
     - +5.8 ps
   * - Port register skew at SS
     - 13.1 ps
   * - Clock insertion delay of ``clk``, SS and FF
     - 265.0 ps, 158.5 ps
   * - Placed cells, registers
     - 60,199, 10,987
   * - Outline
     - 132.678 x 185.760 um, 57.3% routed utilization
   * - Power at the workload, TT
     - 23.6 mW
   * - Static IR drop, worst rail
     - 0.29%
   * - Line and branch coverage, mutants caught
     - 97.8%, 95.3%, 30 of 30
   * - Sustained rate
     - 1.0 subcarriers per cycle

Known limitations
-----------------

- The kit has one set of RC rules, so the SS and FF parasitics are one
  extraction.
- The SRAM views of the kit are typical-only. SRAM timing and power rest on
  them with a derate, and every figure that involves an SRAM is an estimate.
- The timing models leave out the crossing bounds between ``clk`` and
  ``ring_clk``. ``scan_en`` is a constant in both modes and has no arc.
- The reply timing of the ring counts every synchronizer at its second edge,
  as RTL simulation does. In silicon a change can pass one edge later.

Open points
-----------

The README lists the open points, which fail no check. In short: the placed
count of 60,199 cells is above the estimate of about 52,000 because of the
clock tree and hold buffers, eleven global-route edges end one track over
their adjusted capacity while detailed routing is clean, eight registers add
nothing for ``LANES`` = 2, and the ECO stage has had nothing to change on the
production layout.
