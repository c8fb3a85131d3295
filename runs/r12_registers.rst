r12: registers that repeat others at LANES = 2
==============================================

Release 1.0 left eight registers that add nothing at ``LANES`` = 2, found in
r09 by a synthesis run that may drop registers. A sweep starts each step on an
even beam and the count of wide beams is even, so lane 1 issues exactly when
lane 0 does, one beam higher. Its issue bit and its three valid flip-flops
then equal lane 0's, and bits 6 to 4 of its grid equal lane 0's in every branch
of the issue logic. The sweep's next beam steps by ``LANES`` from ``LANES``, so
its bit 0 is always 0.

The RTL now states both facts in the package, as ``LANES_PAIRED`` and
``BEAM_ZERO_BITS``, and leaves the registers out (commit a63cf1a). Each odd
lane of a pair takes its issue bit, valid pipeline and top grid bits from the
even lane below it, and only the upper bits of the next beam are registered.
At ``LANES`` = 3 nothing is shared. At ``LANES`` = 4 lanes 2 and 3 pair as
well, and the two low bits of the next beam are left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - a63cf1a
   * - Registers at synthesis
     - 10,987
     - 10,979
   * - Cells at synthesis
     - 51,485
     - 51,077
   * - Cell area at synthesis, with macros
     - 12,343.0 um2
     - 12,319.2 um2
   * - Placed cells, hold buffers (release flow)
     - 60,199, 4,915
     - 59,058, 4,386
   * - Power at the workload, TT
     - 23.635 mW
     - 23.658 mW

The synthesis counts come from the synthesis log (FLOW-040) of each commit.
A comparison of the two netlists' register names shows exactly the eight
registers gone: ``u_update.u_search.next_beam[0]``, ``issue[1]``, ``grid[11]``
to ``grid[13]``, and ``valid_1``, ``valid_2`` and ``out_valid`` of
``g_lane[1].u_lane``. The drop of 408 synthesis cells is more than eight
registers explain and comes from synthesis settling differently, as in r09.

The placed figures come from a layout of this commit by the release flow
(``make final PNR_THREADS=4``) in a build folder of its own, and the power
from sign-off's power check on it. The power moves by +0.023 mW, within the
spread that placement alone gives the units (the pass-through bus +0.12 mW,
the registers unit -0.06 mW), so the eight registers save no power that can
be measured.

The equivalence of the synthesized netlist with the RTL, the bench, coverage
(97.8% of lines, 95.3% of branches, as in release 1.0) and mutants (30 of 30,
20 of 20 in control) pass on this commit. The bench also passes with
``LANES`` set to 3 and to 4, in a copy of the project outside the repository.
``LANES`` = 1 did not build before and still does not. Gate-level simulation
and the whole sign-off were not run on this commit.

Lane 1's ``grid_1``, ``grid_2`` and ``out_grid`` bits 6 to 4 follow the shared
grid bits through clocks that open together, so they repeat lane 0's as well.
Synthesis did not report them, since they sit behind separate clock gates, and
they stay.
