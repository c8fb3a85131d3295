Releases
========

Each release is named by two commits. Its views are built from the build
commit, and the release commit adds only the release run's records and
documents to it, so a checkout of either builds the same views.

.. list-table::
   :header-rows: 1

   * - Release
     - Release commit
     - Built from
     - Release run
   * - 1.0
     - a46324a
     - 3a8c537
     - r10
   * - 1.1
     - 7977880
     - 8da1367
     - r17
   * - 1.2
     - 4da2fd9
     - c272f1d
     - r19
   * - 1.3
     - d165167
     - 319899f
     - r21
   * - 2.0
     - fbd84a0
     - f2e5919
     - r27
   * - 2.1
     - aee347e
     - 8d7c8ff
     - r31
   * - 3.0
     - 9ada806
     - 4955321
     - r34
   * - 3.1
     - 6cb0ed5
     - cad5e89
     - r40

A release is rebuilt from a clean checkout of its build commit with
``make signoff SIGNOFF_FLAGS=--release``, and ``make views-manifest-check``
then compares its views with the ``runs/views.manifest`` of that commit.
The repository carries no tags, and nothing in the build depends on one.

The hand-off views are built by ``make views`` into ``build/views`` and are
not committed, because the GDS is 88 MB and each SPEF about 73 MB. Sign-off's
``rebuilt`` check, which compares committed views with rebuilt ones, is
therefore not applicable. These targets compare a build with a release:

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make views-manifest-check``
     - compares the size and SHA-256 of every view in ``build/views``, taken
       again from the files, with ``runs/views.manifest``, all but the line
       that names the commit
   * - ``make lef-pin-check``
     - compares the outline and every pin's direction, use, layer and shapes
       in the LEF of ``build/views`` with ``runs/pins_1.0.txt``, which
       ``scripts/lef_pins.py`` wrote from the LEF of release 1.0
   * - ``make release-manifest``
     - copies the manifest of ``build/views`` to ``runs/views.manifest``, and
       is run only when a release is recorded
   * - ``make case-diff``
     - lists every changed row of the testbench vectors against those of
       ``CASE_DIFF_BASE`` (release 2.1's 8d7c8ff with its ``rtl.patch`` by
       default), classified

How release 1.3 was made
------------------------

Release 1.3 was made in metal alone on release 1.2's layout, but not in the
form that a change asked for as an ECO now takes. Its RTL change went into
``rtl/`` in place, and the bench and its vectors were changed in ``tb/`` and
``tests/cases`` in place as well. Because the RTL no longer gave release
1.2's netlist, release 1.2's layout was rebuilt from a committed copy of its
synthesized netlist, ``eco/base/garwolin_bmt.v``, which ``make
base-netlist-check`` held to a synthesis of the RTL of ``BASE_COMMIT``
(c272f1d, release 1.2's build commit) in a copy of that commit's tree. The
patch, ``eco/patch.tcl``, named its cuts by the numbered cells of that
netlist, which ``eco/find_nets.py`` had found by simulation. The ECO variant
was then built from the rebuilt layout's routed database, and
``signoff/garwolin_bmt.toml`` itself became the ECO's configuration, with a
``[frozen]`` table whose start was the rebuilt layout and with the ECO
variant's DEF and GDS as the signed-off files.

This differs from the ECO form in three ways. The frozen design's RTL and
scripts did not stay as they were, so make could rebuild its database only
through the committed netlist and the copy of the base commit. The RTL and
test change was not a patch in ``eco/`` that make applies to a copy, and the
main configuration served the ECO, so the block had no configuration of its
own that signs off a layout without ``[frozen]``. All of this stays in the
history at 319899f, from which release 1.3 is rebuilt. The files that this
section names under ``eco/`` are in the tree of that commit and no longer in
the current one.

ECOs from release 2.0 on
------------------------

Release 2.0 is placed from a synthesis of ``rtl/``, and
``signoff/garwolin_bmt.toml`` signs off the main layout without
``[frozen]``. A change asked for as an ECO on a later layout leaves ``rtl/``,
``tb/``, ``tests/cases`` and the flow's scripts as they are, so that ``make``
rebuilds the main layout unchanged, and is made in a folder of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/NAME/patch.tcl``
     - the edits on the routed database, in the commands of
       ``flow/eco_procs.tcl``: ``signal`` and ``move`` name a cut by its
       driver pin, ``driver_of`` finds that pin from a named register or
       gate, ``gate`` takes the nearest unused spare of a function, and
       ``tie`` re-joins a revision bit
   * - ``eco/NAME/rtl.patch``
     - optional, the change to the RTL, the model and the vectors, for
       ``patch -p1``
   * - ``signoff/garwolin_bmt_NAME.toml``
     - the ECO's own sign-off configuration: it includes the locked limits
       and ``signoff/garwolin_bmt.common.toml``, names the patched copy's
       design file and synthesis, and holds a ``[frozen]`` table whose start
       is the main layout's ``6_final.def``, keeping ``base_layers``,
       ``pins`` and ``outline``

A patch never names a numbered cell of synthesis (``_012345_``), because a
new synthesis of the same RTL renumbers them, and ``flow/eco_procs.tcl``
refuses such a name unless ``driver_of`` found it. The equivalence checker
proves the netlist of detailed placement in minutes but gives no answer on
the netlists after the clock tree, whose copies of the port clock gates it
cannot pair. The patch is therefore proved on that netlist, where a cut
named by a register pin or by ``driver_of`` gives the same function as on
the routed database, and sign-off's ``equiv`` and ``rtl`` checks prove the
routed netlist of the ECO against the patched synthesis and RTL.

Sign-off runs the testbench from the project's root, where it reads
``tests/cases/NAME``. The ECO's design file, which make writes into
``build/eco/NAME``, therefore names each run by a path into the copy's
vectors, so that the bench checks the patched vectors while the locked files
stay in place and unchanged.

A re-tied revision bit, or any other constant that a patch changes, can
open timing paths that the constant held false on the main layout, so
setup and hold of the ECO must be read from its own sign-off run and not
taken from the main layout's.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make eco ECO=NAME``
     - copies the main layout's final database into the variant
       ``eco_NAME``, maps the patch onto spares, routes the changed nets and
       writes the variant's final DEF, netlist, parasitics and GDS
   * - ``make equivalence-eco ECO=NAME``
     - applies ``rtl.patch`` to a copy of the tracked tree in
       ``build/eco/NAME/tree``, synthesizes the copy, applies the patch to
       the main layout's netlist of detailed placement with a new cell for
       each gate (``build/eco/NAME/garwolin_bmt.v``) and proves that netlist
       against the patched RTL
   * - ``make eco-signoff ECO=NAME``
     - the equivalence above, the sign-off command with the ECO's
       configuration (``ECO_SIGNOFF_FLAGS`` passes on to it), the ECO's
       report (``eco_report.txt``: spares, nets, layers and the frozen
       figures) and the revision and spare checks of the variant, with a
       line for each step

``make signoff`` signs off the main layout and then runs ``make
eco-signoff`` for every folder ``eco/NAME`` that holds a ``patch.tcl``. It
builds no ECO while ``eco/`` holds none. ``tests/cases/eco_revision`` is a
small ECO kept as a test of the machinery, which re-joins revision bit 0 to
its tie-high cell, and it is run with ``ECO=revision
ECO_DIR=tests/cases/eco_revision
ECO_CONFIG=tests/cases/eco_revision/garwolin_bmt_revision.toml``.

Release 3.1
-----------

Release 3.1 is a new all-layer base with release 3.0's function (``ID``
0xB303), RTL, constraints, outline, pins and period, whose core clock tree
is built from the data flow (:doc:`specification`, clock tree). Every clock
gate of 100 registers or more is copied after placement into regions of at
most 120 registers within 60 um, 80 copies of 17 gates placed at their
registers, and the tree builder holds the tree's skew to 10 ps. The
capture-gate delay step of 3.0 is off. The routed repair now closes in one
round (829f928, r37). The limits state the block at 1.25 GHz, with the SRAM
powers of 2.78 and 0.56 mW, so sign-off's power and static drop are the
1.25 GHz chip's.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.0 (r33; r35 under the new limits)
     - Release 3.1 (r39)
   * - Setup at SS, func and shift (at least +10 ps)
     - +44.1 and +78.9 ps
     - +41.4 and +77.5 ps
   * - Hold at FF, both modes (at least 0)
     - +1.0 ps
     - +3.7 ps
   * - Power at the workload, SRAMs at 1.25 GHz (at most 25.0 mW)
     - 24.155 mW, 21.814 mW at 1.125 GHz
     - 24.590 mW, 22.205 mW at 1.125 GHz
   * - Clock network power
     - 2.923 mW
     - 3.480 mW
   * - Static IR drop, worst rail (at most 2%)
     - 0.315%
     - 0.315%
   * - SLVT share (at most 35%)
     - 5.5%
     - 5.2%
   * - Placed cells without spares, hold cells
     - 54,221, 1,159
     - 53,563, 441
   * - Port register skew at SS (at most 40 ps)
     - 26.8 ps
     - 11.2 ps
   * - Gated trees against their mean at FF (within 10 ps)
     - -10.2 to +5.7 ps, missed
     - -5.5 to +7.5 ps
   * - Skew lost by the worst setup path at SS (at most 10 ps)
     - 31.2 ps, missed
     - 20.2 ps, missed
   * - Skew lost by each of the ten worst (at most 15 ps)
     - up to 31.2 ps, two over
     - up to 30.0 ps, seven over, missed
   * - Global route overflow (none)
     - 8 edges, missed
     - 7 edges, missed
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The record run r39 (``make signoff SIGNOFF_FLAGS=--record``, clean checkout
of 2ac3f21) gave SIGNOFF PASS. The build commit cad5e89 adds its records,
the views' manifest and the DEF digest in ``runs/base_layout.md5``. The
release run r40 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of cad5e89 beside the lock, and gave SIGNOFF PASS with ``lock`` and
``record`` passing, the same DEF as r39 and the views of the committed
manifest. The project's checks passed but the clock report, on the listed
miss.

The chip top takes every view again: GDS, netlist, both SPEFs, the four
Liberty models and the hand-off SDCs are new. The LEF does not change: its
digest equals release 3.0's in the views' manifest, and ``make
lef-pin-check`` holds its pins to release 1.0's. The Liberty models keep
their 802 pins. Their capacitance follows the new layout's port wiring: 722
pins change, 64 by more than 0.5 fF and 27 by more than 1 fF, the most
``ring_clk``, from 2.3 to 10.8 fF, where the ring tree's root buffer is now a
BUFx8 in place of a BUFx12f (its wire not examined). The port
arcs change with the new tree, whose port registers stand closer to the
mean register (11.2 ps of port skew against 26.8 ps).

Known limitations: the worst setup path at SS loses 20.2 ps to skew after
CRPR and seven of the ten worst more than 15 ps, because the gates that
stay uncopied or whose copies part in the upper tree leave 110 to 170 ps
unshared a side (r36, r39); copies of every gate on such paths would take
the power over 25.0 mW. Global route ends with 7 edges over; the placement
cap that cleared the lanes' spot was not kept (r38). Both misses stand in
``tb/pending``. The direct equivalence run of a routed netlist against the
RTL ends undecided, on 3.0's netlist as on 3.1's trials, so the copies rest
on sign-off's equivalence of the final netlist with the synthesized one. The
routed repair sets no dont-use list of its own, so 24 of its hold cells on
the 3.1 layout are HB1xp67_ASAP7_75t_R, a cell that ``DONT_USE_CELLS`` bars,
ahead of the leakage recovery that brings RVT in by plan (r39). Hold and
sign-off pass with them, and the flow is not changed in this release.

Release 3.0
-----------

Release 3.0 is a new all-layer base of the block, closed at 800 ps
(1.25 GHz) at SS, 0.63 V, 100 C with hold met at FF, for the variant of the
radio-unit chip that clocks its core at 1.25 GHz. It keeps release 2.1's
function (``STATUS.FULL``, revision 0x03, ``ID`` 0xB303), outline, pins and
100 MHz shift clock. A block closed at 800 ps also meets the 1.125 GHz chip's
888.888 ps, so the views serve both chips. The crossing bound stays at the
handshakes' 888.888 ps on both.

Release 2.1's change is folded into ``rtl/``, the model and the vectors
(640c76f), so ``eco/full`` and its configuration left the tree; release 2.1
is rebuilt from its own commits. The constraints give ``clk`` 800 ps and the
core scan ports 320 ps (c18beb4). The RTL needed no retiming: placed timing at
SS was +6.8 ps at the first 800 ps layout (r32), and the RTL is frozen at
640c76f. The flow repairs the routed design towards 40 ps of setup, repeats
that repair while hold stays under 1 ps, and delays six capture gates at the
tree (r33). ``make bench-888`` runs every locked case again at 888.888 ps in
CI and in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.1 (r30, 888.888 ps)
     - Release 3.0 (r33, 800 ps)
   * - Setup at SS, func and shift (at least +10 ps)
     - +41.4 and +44.5 ps
     - +44.1 and +78.9 ps
   * - Hold at FF, both modes (at least 0)
     - +1.6 ps
     - +1.0 ps
   * - Power at the workload (at most 25.0 mW at 1.25 GHz)
     - 22.158 mW
     - 23.195 mW, 21.800 mW at 1.125 GHz
   * - Static IR drop, worst rail (at most 2%)
     - 0.29%
     - 0.293%, at most 0.323% with the SRAM power scaled
   * - SLVT share (at most 35%)
     - 3.5%
     - 5.5%
   * - Placed cells without spares, hold cells
     - 54,125, 1,003
     - 54,221, 1,159
   * - Port register skew at SS (at most 40 ps at 800 ps)
     - 34.7 ps
     - 26.8 ps
   * - Scan
     - 16 chains, 708 to 744 and 76
     - 16 chains, 704 to 747 and 76
   * - Skew lost by the worst setup path at SS (at most 10 ps)
     - 12.1 ps, missed
     - 31.2 ps, missed
   * - Global route overflow (none)
     - 8 edges, missed
     - 8 edges, missed
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The record run r33 (``make signoff SIGNOFF_FLAGS=--record``, clean checkout of
0c1da5a) gave SIGNOFF PASS. The build commit 4955321 adds its records, the
DEF digest in ``runs/base_layout.md5`` for the next ECO, and the clock
report's wider path search. The release run r34 is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of 4955321, and gave SIGNOFF
PASS with ``lock`` and ``record`` passing, the same DEF as r33 and the views
of the committed manifest. The project's checks passed but the clock report,
on the two listed misses.

The chip top takes every view again: GDS, netlist, both SPEFs, the four
Liberty models and the hand-off SDCs are new. The LEF does not change: its
digest equals release 2.1's in the views' manifest, and ``make
lef-pin-check`` holds its pins to release 1.0's. The hand-off SDCs give
``clk`` 800 ps. A 1.125 GHz top times the same views at its own period, with
88.9 ps more on every path of ``clk``.

Known limitations: the skew lost by the worst setup path (31.2 ps) is worse
than release 2.1's, because the gated trees branch near the root and CRPR
credits only their shared top; global route still ends with 8 edges over;
one core gated tree stands 10.2 ps before the core mean at FF, against the
clock plan's 10 ps; the first round of the routed repair left setup at
-48.1 ps on the flow's extraction before the next round repaired it, for a
cause not found. All three misses stand in ``tb/pending``. The patched
vectors' ``STATUS`` reads in random-ready stretches still accept ``FULL`` as
0 or 1, as in 2.1.

Release 2.1
-----------

Release 2.1 adds ``STATUS.FULL`` (bit 4) and reads ``ID`` as 0xB303. It is
made as an ECO in metal alone on release 2.0's routed layout, in the form
above: ``eco/full/rtl.patch`` changes the RTL, the model, the generator and
the vectors in the copy, ``eco/full/patch.tcl`` takes eight spare cells and
the revision's tie-high cell, and ``signoff/garwolin_bmt_full.toml`` signs
off the patched layout against release 2.0's routed DEF with ``[frozen]``
(base layers, pins and outline) and the goals of no cell added, removed or
moved. ``rtl/``, ``macros/``, ``constraints/`` and ``tb/`` are release
2.0's, and ``make signoff`` rebuilds release 2.0's layout, which
``make base-layout-check`` holds to its DEF digest. The views of 2.1 come
from the ECO's layout (``RELEASE_ECO = full``).

The bench gained the case ``sweep_choice`` (r28), so every mutant is caught
in both configurations. The ECO was first signed off with its flip-flop on
the leaf of status[0] (r29), which raised the skew lost by the worst setup
path to 12.3 ps; on the leaf of status[1] it is release 2.0's 12.1 ps
(r30). The record run r30 and the release run r31 of ``make signoff``
gave SIGNOFF PASS for both configurations.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0 (r26)
     - Release 2.1 (r30, r31)
   * - Setup at SS, func and shift (at least +25 ps)
     - +41.4 and +82.9 ps
     - +41.4 and +44.5 ps
   * - Hold at FF, both modes (at least 0)
     - +1.6 ps
     - +1.6 ps; the ECO's own items at least +3.1 ps
   * - Power at the workload (at most 22.2 mW)
     - 22.156 mW
     - 22.158 mW
   * - Spare cells used (at most 20)
     - none
     - 8
   * - Cells added, removed, moved
     - 
     - 0, 0, 0
   * - Scan
     - 16 chains, 708 to 744 and 76
     - 16 chains, 708 to 744 and 76, the FULL flop in chain 4
   * - Skew lost by the worst setup path at SS (at most 10 ps)
     - 12.1 ps, missed
     - 12.1 ps, missed
   * - Mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20 in both configurations

.. figure:: ../runs/eco_full.png
   :width: 320

   The ECO's eight spare cells (green) and the 25 nets that it rerouted
   (yellow), around the status registers, on the layout of r30 (made by
   ``make eco-picture ECO=full``).

Setup in shift falls by 38.4 ps, on the new read path from the ring node's
address register through two RVT spare gates to ``rdata[4]``.

The chip top takes again the GDS (metal and via layers only), the routed
netlist, both SPEFs, the four Liberty models and the two FF hand-off SDCs,
whose reference register for the port budgets (the one nearest the mean
clock arrival) changed. The LEF does not change: its digest equals release
2.0's in the views' manifest, and ``make lef-pin-check`` holds its pins to
release 1.0's.

Known limitations: the three targets that release 2.0 missed stay missed
and listed in ``tb/pending`` (power against 22.0 mW, lost skew, global
route overflow); 493 compare points of sign-off's ``rtl`` check rest on
random cycles rather than proof; the ``-near`` points of
``eco/full/patch.tcl`` are coordinates of release 2.0's placement; the
patched vectors' STATUS reads in random-ready stretches accept FULL as 0 or
1, so only the cases ``full``, ``framing`` and ``registers`` check it
exactly.

Release 2.0
-----------

Release 2.0 is a new base of the block, of the same function, register
interface, ports, modes, constraints, outline and pins as release 1.3. It is
built by ``make signoff`` from ``rtl/`` and the flow's scripts in a clean
checkout, with a new synthesis, placement, clock tree and routing, and
``signoff/garwolin_bmt.toml`` signs off its layout without ``[frozen]``.
``ID`` still reads 0xB302, since the revision names the register interface,
which 2.0 does not change. The testbench and its vectors are release 1.3's,
and the lock holds them. The release run r27 of the sign-off command with
``--release``, in a clean checkout of f2e5919, gave SIGNOFF PASS, 29 checks
passing, and the project's own checks passed but for the clock report, which
fails at SS on the skew below. The release commit adds this note and the
run's records to f2e5919.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Record
   * - Pipeline registers store the complement in alternate stages, so that
       each QN-only flip-flop drives the next stage, a port or an SRAM input
       directly
     - inverters behind flip-flops 6,216 to 2,573; synthesis 51,403 to
       48,906 cells
     - r23
   * - Hold is repaired where it misses and never padded
     - hold cells 2,793 to 1,003
     - r22, r24
   * - The clock tree follows a plan with a target for each branch. The
       SRAM lead is taken over the earliest register on each SRAM's inputs,
       and the capture gate of the worst setup path is delayed while that
       path is launched later than captured
     - SRAM lead at FF 44.0 to 51.8 ps; skew lost by the worst setup path
       28.8 to 12.1 ps
     - r22, r24
   * - The spare cells and revision ties are placed again on the new layout
       and checked as before
     - 910 spares in 65 groups, every row site within 14.5 um of a group
       (release 1.3: 868 in 62 groups, 14.8 um)
     - r26
   * - ``make signoff`` builds from ``rtl/`` and runs every own check whatever
       another's verdict, ending with a line for each
     - 
     - r26
   * - The ECO stage takes a patch, a patch netlist and a configuration of
       the ECO's own (above)
     - 
     - r26

Targets
~~~~~~~

Release 2.0's figures are those of the record run r26, which built the
layout of the release run r27 byte for byte. Release 1.3's are those of r21.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 2.0
     - Verdict
   * - SIGNOFF PASS at the release bars and every own check passing
     - SIGNOFF PASS
     - SIGNOFF PASS, the clock report fails at SS on the skew below
     - missed in the clock report
   * - Setup at SS, at least +25 ps in func and in shift
     - +37.0 and +45.7 ps
     - +41.4 and +82.9 ps
     - met
   * - Hold at FF
     - +6.9 ps
     - +1.6 ps
     - met
   * - Skew that the worst func setup path at SS loses after CRPR, at most
       10 ps
     - 28.8 ps
     - 12.1 ps
     - missed
   * - SRAM lead at FF over the earliest register on each SRAM's inputs, at
       least 45 ps
     - 44.0 ps
     - 51.8 ps
     - met
   * - Hold cells, at most 1,500
     - 2,793
     - 1,003
     - met
   * - Placed cells without the spares, at most 56,000
     - 58,217
     - 54,117
     - met
   * - Power at the workload at TT, spares included, at most 22.0 mW
     - 22.503 mW
     - 22.156 mW
     - missed
   * - Global route with no overflow, detailed routing clean
     - 3 gcell edges one track over, detailed routing clean
     - 8 gcell edges one track over, detailed routing clean
     - missed
   * - Outline and pins equal to release 1.0's, ports, modes, constraints
       and locked limits unchanged, 16 scan chains of at most 800
     - equal, 16 chains
     - ``make lef-pin-check`` passes, 16 chains of 708 to 744 flops and 76
     - met

Each miss stands in ``tb/pending`` with its figure and cause, and the
attempts behind it are in r24 and r25. No other figure is worse than
release 1.3's without its reason in a run record: hold at FF fell from
+6.9 ps to +1.6 ps, since hold is no longer padded (r22), and the port
register skew rose from 16.5 to 34.7 ps at SS on the registers of a capture
gate that lags by plan (r26).

What the chip top takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layer of the GDS and every view changes: the LEF's obstructions, the
routed netlist, both SPEFs, the Liberty models of both modes at SS and FF,
and the hand-off SDCs. The outline and every pin are release 1.0's, as
``make lef-pin-check`` shows, and the supply pins and the power grid keep
their plan. The revision is unchanged because the function is, so software
cannot tell release 2.0 from release 1.3 by ``ID``; the views' manifest
(``runs/views.manifest``) tells them apart.

Known limitations
~~~~~~~~~~~~~~~~~

- Three targets are missed. Power at the workload is 22.156 mW against
  22.0 mW after five attempts (r25). The worst setup path at SS loses
  12.1 ps to skew against 10 ps after four (r24). Eight gcell edges are one
  track over at global route, against none, after two (r24). They stand in
  ``tb/pending``, and the project's clock report fails at SS on the skew.
- In r26 and r27 make stopped the clock report after its SS half failed, so
  its FF half ran only afterwards, alone, and passed. ``make signoff`` and
  ``make checks`` have since been changed to run every part of each step.
- Hold at FF is met by 1.6 ps in sign-off. The routed repair aims at 2 ps on
  the flow's own extraction, and sign-off's differs from it by a fraction of
  a picosecond.
- One mutant survives the locked testbench: ``countdown_n[241]`` stuck at 0
  in ``rtl/bmt_sched.sv`` (r23). It is a bit of user 60's sweep countdown,
  whose choice between sweep and bisection no run checks.
- The leakage recovery once stopped on its setup guard on a trial layout,
  after a path without a swapped cell had lost 2 to 8 ps. The cause was not
  found (r24).
- The placed count of 55,027 is above the estimate of about 52,000.
  ``LANES`` = 2 is the smallest value built (r01), and the extra cells are
  the clock tree, the 1,003 hold cells, the 910 spares and the 2,573
  inverters left behind the QN-only scan flops.
- The counting edges that the interface gives for each event were read from
  the RTL when release 1.3's bench was extended, not planned ahead of it.
- Release 1.0's limitations on the extraction, the SRAM views and the timing
  models still hold.

Release 1.3
-----------

Release 1.3 is the first change to the block in metal alone. A write to
``STATUS`` with bit 15 set clears ``DROP_COUNT``, ``SHORT_COUNT``,
``FRAMING_COUNT`` and ``JOB_COUNT`` in the same core cycle, so that software
reads them as one interval, and ``ID`` reads 0xB302. Ten spare gates of
release 1.2 carry the change, and revision bits 0 and 1 are joined to their
other tie cells. Its views are built from commit 319899f by ``make
signoff``, which rebuilds release 1.2's layout from the committed netlist
and runs the ECO stage on it, and the release run r21 of the sign-off
command with ``--release`` gave SIGNOFF PASS, with ``frozen`` passing. The
release commit adds this note and the run's records and documents to
319899f.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Record
   * - Each counter's clear is joined with a ``STATUS`` write of bit 15 by
       five OAI21 and five inverter spares
     - 10 of 868 spares used; 28 signal nets changed, on M1 to M7
     - r20
   * - Revision 0x02 by re-joining bits 0 and 1
     - ``ID`` 0xB301 to 0xB302
     - r20
   * - Sign-off's ``[frozen]`` against release 1.2's routed database, keeping
       base layers, pins and outline
     - cells added, removed, resized and moved 0; 26 nets rerouted
     - r20, r21
   * - The testbench, model and interface take the change; the
       ``registers`` case tests it
     - 140 earlier rows changed, all reads of ``ID``; 1,178 rows added
     - r20

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack at SS, func and shift
     - +37.0 ps, +99.6 ps
     - +37.0 ps, +45.7 ps
   * - Hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - Power at the workload, TT
     - 22.503 mW
     - 22.503 mW

Setup in shift at SS falls on a ring crossing through revision bit 1. The
bench reaches 97.8% of lines and 95.7% of branches, and every mutant is
caught (r20).

What the chip top takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layers and views that change are the metal and via layers M1 to M7 and
V1 to V6 in the GDS, the routed netlist, both SPEFs, the Liberty models of
both modes at SS and FF, and the hand-off SDCs. The base layers (every cell,
fill and decap, with its master and place), the LEF's pins and outline, the
M8 supply pins and the power grid are release 1.2's, as sign-off's
``[frozen]`` and ``make lef-pin-check`` show. A top that has merged release
1.2 replaces the block's metal and via layers and its timing views.

Known limitations
~~~~~~~~~~~~~~~~~

- Release 1.2's limitations stand: power at the workload 22.503 mW against
  22.4 mW, and the SRAM lead at FF 44.0 ps against 45 ps, which metal alone
  cannot change.
- The counting edges that the interface now gives for each event were read
  from the RTL when the bench was extended, not planned ahead of it.

Release 1.2
-----------

Release 1.2 makes the block ready for changes in metal alone, on release
1.1's outline, pins, ports, modes and constraints, and with the same
function. Its views are built from commit c272f1d by ``make signoff``, and
the release run r19 of the sign-off command with ``--release`` gave
SIGNOFF PASS. The release commit adds this note and the run's
records and documents to c272f1d.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Figure, release 1.1 to 1.2
     - Record
   * - 62 groups of 14 RVT spare cells (two inverters, NAND2, NOR2, AOI21,
       OAI21, XOR2, XNOR2, a buffer, two scan flip-flops, a clock gate and
       their own tie cells) on a grid of at most 22 um, twice as dense over
       the register block, the scheduler and the record queue
     - 868 spare cells, 1.5% of the placed cells, every row site within
       14.8 um of a group; their leakage 0.12 uW at TT
     - r18
   * - The revision in ``ID`` (0x01) is driven by tie cells that a metal
       change can re-join
     - ``ID`` reads 0xB301 as before
     - r18
   * - The layout is built from the committed netlist
       ``eco/base/garwolin_bmt.v`` (in c272f1d), held to a fresh synthesis in
       CI, so that its base layers can be rebuilt after a change to the RTL
     - -
     - r18
   * - The bus's middle stage never trails the first, and its last stage
       leads by 15 ps
     - hold cells on the bus 511 to 253, in all 3,077 to 2,793
     - r18
   * - The hand-off views time shift with the clock gates passing the
       clock, and their check fails on negative slack
     - shift hold of the views at FF -6.4 to +7.3 ps
     - r18, r19

The testbench (``tb/``) and the bench vectors are those of release 1.1.
``tests/cases`` gains only inputs for the project's new checks.

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack at SS, func and shift
     - +30.0 ps, +104.8 ps
     - +37.0 ps (target at least +25 ps, met), +99.6 ps
   * - Hold slack at FF
     - +7.2 ps
     - +6.9 ps
   * - Hold cells
     - 3,077
     - 2,793 (target at most 3,077, met)
   * - Placed cells, with and without spares
     - 58,237
     - 59,085 and 58,217
   * - Power at the workload, TT
     - 22.349 mW
     - 22.503 mW (target 22.4 mW, missed after three attempts, r18)

What the chip top takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All views: the placement, the tree and the routing are new. The LEF's pins
and outline are release 1.0's (``make lef-pin-check``). The shift SDCs name
the functional files' reference pins, and a top that times shift in OpenSTA
reads the sequential libraries as :doc:`integration` says.

Known limitations
~~~~~~~~~~~~~~~~~

- Power at the workload is 22.503 mW, 0.10 mW over the target of 22.4 mW.
- The SRAM clocks lead the earliest register on their inputs by 44.0 ps at
  FF against the plan's 45 ps; sign-off's hold at FF passes at +6.9 ps.
- ``tb/sim.f``, a source list that no make target reads, does not name
  ``rtl/bmt_revision.sv``, since ``tb/`` was held equal to release 1.1's.
- The release 1.1 items of ``tb/pending`` stand unchanged: the hold cells
  (2,793) and placed cells (58,217 without spares) still miss release 1.1's
  targets of 1,500 and 56,000, and global routing leaves 3 edges one track
  over, against none.

Release 1.1
-----------

Release 1.1 recovers area and power on release 1.0's outline, pins, ports,
modes, constraints and locked limits. Its views are built from commit
8da1367 by ``make signoff``, and the release run r17 of the sign-off command
with ``--release`` gave SIGNOFF PASS. Its release commit 7977880 adds this
note and the run's records and documents to 8da1367, and changes nothing
that the build reads.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Figure, release 1.0 to 1.1
     - Record
   * - The precompute unit's registers are clocked only in the first cycle of
       each issue window, and eight registers that added nothing for
       ``LANES`` = 2 are gone from the RTL
     - registers 10,987 to 10,979; register power 5.97 to 5.35 mW
     - r11, r12
   * - The SRAM clock gates and the port registers (capture and bus stages,
       1,103 registers) have clock branches of their own from the clock pin;
       the first and middle bus stages lead the mean register by about 34 ps
       at FF and the last by about 5 ps
     - port register skew at SS 13.1 to 7.8 ps; SRAM lead at FF 52.0 to
       55.3 ps to 53.7 to 58.0 ps
     - r15, r16
   * - Clock gates of at most 20 registers within 30 um drive them directly;
       the scan chains are stitched again after the tree, by clock branch;
       hold repair may use the kit's delay cells
     - cells named ``hold*`` 4,915 to 3,077, of them on scan inputs 2,668 to
       317
     - r15, r16
   * - A stage after routing swaps cells to RVT where setup slack allows
     - 57.1% of the cells RVT; power at the workload 23.6 to 22.3 mW
     - r13, r17
   * - A channel under the SRAM column's foot
     - global-route overflow 11 to 1 edge
     - r14
   * - ``make views`` writes its manifest into ``build/views``;
       ``make views-manifest-check`` and ``make lef-pin-check`` compare a
       build with the committed manifest and with release 1.0's pins
     - -
     - r17

Main figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, func and shift
     - +51.5 ps, +157.5 ps
     - +30.0 ps (target at least +25 ps, met), +104.8 ps
   * - Hold slack at FF
     - +5.8 ps
     - +7.2 ps
   * - Mean clock insertion of ``clk``, SS and FF
     - 265.0 ps, 158.5 ps
     - 266.3 ps, 160.8 ps
   * - Placed cells, registers
     - 60,199, 10,987
     - 58,237, 10,979
   * - Power at the workload, TT
     - 23.636 mW
     - 22.349 mW (target at most 22.4 mW, met)
   * - Static IR drop, worst rail
     - 0.29%
     - 0.29%

The worst setup path loses 44.7 ps to the skew between the trees below two
clock gates of the precompute unit.

What the chip top takes again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Liberty** of both modes at SS and FF: the arcs changed with the new
  clock tree and the RVT cells. The models name the kit's RVT libraries as
  well as LVT and SLVT.
- **SDC**: the hand-off SDC files, whose port reference pin follows the new
  tree. The committed constraints did not change.
- **Insertion delay and port register skew**: the top balances against the
  new figures of :doc:`integration` (mean 266.3 ps at SS, 160.8 ps at FF).
  The capture and bus registers behind the input ports are clocked ahead of
  the mean, and the bus's last stage near it, as listed there.
- **Power**: 22.3 mW at the workload, of it 2.7 mW in the clock network.
- **GDS, netlist and SPEF**: new, for the new layout.
- **LEF**: the outline and every pin's layer and shapes are equal to release
  1.0's (``make lef-pin-check``).

What stays open
~~~~~~~~~~~~~~~

Three targets of release 1.1 are missed, and ``tb/pending`` lists them with
their figures. The attempts behind each are in r16 and r17.

- 3,077 hold cells against at most 1,500. The trees below the clock gates
  are balanced against each other only coarsely; copying the gates down to
  their registers brought the count to 1,336 to 2,082 but the power to about
  24.2 mW.
- 58,237 placed cells against at most 56,000: 6,409 inverters stand behind
  the QN-only scan flops, since synthesis keeps each register's polarity
  for sign-off's register pairing, besides the hold cells.
- One gcell edge one track over at global route, against none. Detailed
  routing closes with no violation.

The known limitations of release 1.0 below still hold.

Release 1.0
-----------

Release 1.0 hands garwolin_bmt to the radio-unit top as a signed-off ASAP7
hard macro at 1.125 GHz. Its views are built from commit 3a8c537 by
``make signoff``, and the release run r10 of the sign-off command with
``--release`` passed with nothing open. Its release commit a46324a adds
this note, the run's records and documents to 3a8c537, and changes nothing
that the build reads.

Contents
~~~~~~~~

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
checksum for every view, so a build of the release's build commit can be
checked against the manifest.

Main figures
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

- The kit has one set of RC rules, so the SS and FF parasitics are one
  extraction.
- The SRAM views of the kit are typical-only. SRAM timing and power rest on
  them with a derate, and every figure that involves an SRAM is an estimate.
- The timing models leave out the crossing bounds between ``clk`` and
  ``ring_clk``. ``scan_en`` is a constant in both modes and has no arc.
- The reply timing of the ring counts every synchronizer at its second edge,
  as RTL simulation does. In silicon a change can pass one edge later.

Open points
~~~~~~~~~~~

These points fail no check and are left open. The placed count of 60,199
cells is above the estimate of about 52,000 because of the clock tree and
hold buffers. Eleven global-route edges end one track over their adjusted
capacity, while detailed routing is clean. Eight registers add nothing for
``LANES`` = 2, and the ECO stage has had nothing to change on the production
layout.
