Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked concrete cases through it. Every fault of that reading was shown with
a failing case, and each led to a change in the plan. A second reading later added the
cases L1 to L3, and a review of the signed-off layout (run r08) the points C1
to C6. The last column names the test or run that covers each one.
Bench runs are named by their ``+test=`` argument, and model cases are in
``model/test_model.py``. The model cases pass in CI. Every bench run, the
four-state check and the sign-off checks named here passed in the whole
sign-off run r09 (``runs/``), where the SRAM clock led the registers by
54.5 ps or more at FF and hold was met at FF by 5.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gated register group whose enable stays low through reset gets no
       clock edge, so its synchronous reset never acts, and a valid bit or a
       queue pointer keeps its power-up value.
     - high
     - ``bmt_clock_gate`` opens while its domain's reset is asserted.
     - four-state reset check (``make fourstate``); gate-level runs from
       random starts in sign-off
   * - R2
     - With no write mask, a ring write of one field is a read-modify-write.
       A job of the same user between its read and write loses either the
       ring's field or the job's R entries.
     - high
     - The scheduler starts the pair only when no job of that user lies
       between its read and write. Shift and k are latched at the first flag.
     - ``conflict``
   * - R3
     - A short core reset leaves the ring's request high after the core
       restarts, and a stale acknowledge completes the next request with
       wrong data.
     - medium
     - Resets last at least 80 ns. The core takes a request only after seeing
       it low once since reset, and the node starts one only after seeing the
       acknowledge low.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R4
     - With k = 8 and a full-scale wideband user, R saturates entry by entry,
       is no longer positive semidefinite, and a negative metric would read
       as the strongest beam in an unsigned format.
     - medium
     - Lane sums are signed in 38 bits and a negative sum is clamped to 0.
     - ``metric``; ``test_metric_saturated_r_is_clamped``
   * - R5
     - Nothing in the update pipeline can wait, so a held ``beam_ready`` or a
       run shorter than 16 would overwrite work in flight.
     - medium
     - The record queue drops a record when full and counts it. Short,
       unframed and mixed-user runs start no job and are counted.
       Accumulators hold on cycles without valid.
     - ``framing`` (``beam_ready`` low for 127 and 2,000 cycles, runs of 1,
       8 and 15, missing flags, user change, valid gaps)
   * - O1
     - One valid bit for R and the track, written 16 cycles apart, lets a
       user's second job after reset discard the first job's R or start its
       tracker from an unwritten word.
     - medium
     - Separate R and track bits, each set at its own write and read at its
       own read.
     - ``conflict`` (first two jobs back to back, after the first reset and
       after a core reset)
   * - O2
     - A 32-bit R entry takes two 16-bit ring reads over 20 ns apart, and an
       update between them returns a value that R never held.
     - medium
     - A ring read copies the whole group into a snapshot, and later parts
       come from it.
     - ``conflict`` (snapshot chains of a user updated every 16 cycles);
       ``test_snapshot_keeps_parts_of_one_instant``
   * - O3
     - A ring read of a user before its first job returns power-up contents.
     - low
     - Reads of a group whose valid bit is clear return 0.
     - ``registers``
   * - O4
     - The bisection budget was understated, and one lane leaves one spare
       cycle between a sweep and a bisection of one user.
     - medium
     - Budget corrected. ``LANES`` = 1 is not built. At ``LANES`` = 2 a sweep
       issues in 8 cycles and a bisection in three dependent levels.
     - ``workload`` (sustained rate, same user back to back)
   * - O5
     - Truncating (Re +/- Im) x 181/256 before negation gives -floor(x) where
       floor(-x) is meant.
     - low
     - The term is floor(181 v / 256) of the signed value, with a remainder
       bit for the negated case.
     - ``metric``; ``test_metric_floor_of_negative_45_degree_term``
   * - B1
     - An SRAM clock set 40 ps early at SS is about 24 ps early at FF, so
       every SRAM input misses hold and needs buffers that do not fit against
       the pin wall.
     - high
     - SRAM clocks at least 45 ps early at FF, LVT registers on SRAM inputs,
       a 10 um soft-blocked strip before each pin wall.
     - hold at FF in sign-off; SRAM clock arrival report
   * - B2
     - Ungated SRAM clocks draw about 3.2 mW each from the Liberty's per-edge
       energy, nearly twice the plan's SRAM power.
     - medium
     - Each SRAM clock is gated on chip enable. The required SRAM power is
       added on top of Liberty power.
     - IR drop in sign-off
   * - B3
     - Broadcast and a whole 8 x 8 multiply in one stage take 650 to 700 ps
       at SS.
     - medium
     - The multiply is split into a registered carry-save pair and the final
       add.
     - placed timing at SS (``runs/``)
   * - B4
     - The scan swap adds about 620 um2, so a netlist-sized outline starts at
       57 to 58% utilization.
     - low
     - The outline is sized from the area with scan flip-flops.
     - ``scripts/check_floorplan.py`` in CI
   * - B5
     - Sizing ``LANES`` by cell count alone could pick 1, which uses all 16
       lane cycles on sweeps.
     - low
     - Accepted in part. ``LANES`` is the value nearest the size among those
       that hold the rate.
     - ``workload`` at the chosen ``LANES``
   * - L1
     - A ring write to a user without state sets the valid bit over
       uninitialized SRAM bits, which the next job folds into R.
     - medium
     - When the bit is clear, the write merges into zeros, writes every word
       that the bit covers and then sets it.
     - ``registers``; ``test_write_to_clear_*``
   * - L2
     - A reply from one node can meet a request being forwarded to the next,
       and the node has one output and no back-pressure.
     - medium
     - At most one request is outstanding on the whole ring until its reply
       returns, as the interface states.
     - ``registers``
   * - L3
     - A core reset just after the node has taken the read data can return
       disturbed data as a good reply.
     - medium
     - The node waits three ``ring_clk`` cycles after taking the answer and
       replies with an error if the core's reset appears.
     - ``reset_core``
   * - C1
     - The outline was frozen, but the floorplan generator still sized it
       from each netlist's cell area, so any later netlist change would move
       the footprint and every pin that the chip top places against.
     - high
     - The outline is a committed setting of the flow. The generator places
       the macros and pins on it, prints the starting utilization and stops
       when the netlist no longer fits.
     - ``scripts/check_floorplan.py`` in CI; bad inputs
       ``floorplan_wider_outline.sed`` and ``floorplan_upsized_flops.sed``;
       the die area goal in sign-off (r09)
   * - C2
     - Two mutants survived (the ring node's settle count and the ring-reset
       mask on the core's request), and the interface left the reply latency
       and the ring reset window open, so no test could tell them apart.
     - medium
     - The interface states the reply latency and both reset windows in
       ``ring_clk`` cycles. The model holds the rule, and the bench places a
       reset in every cycle of each window.
     - ``reset_core``, ``reset_ring``, ``registers``; mutants 30 of 30 (r09)
   * - C3
     - 24 flip-flops of the estimate and covariance reduction trees always
       held 0, and two bits of the tracker's gain products only repeated
       their sign.
     - low
     - The top column of each registered sum and carry pair takes one
       register bit, and the tracker's low products are 24 bits wide. These
       are changes after RTL freeze.
     - bench, equivalence and the register pairing in sign-off (r09)
   * - C4
     - The hand-off SDC sourced the sign-off install's helper for its port
       reference, so no timer outside this project could read it.
     - high
     - ``make views`` writes each mode's SDC with the reference pin resolved,
       one file a corner because the pins differ between SS and FF.
     - ``make handoff-sdc-check`` (equal slack with the committed SDC at
       every endpoint); ``make views-readback`` (r09)
   * - C5
     - The timing model had no view of the shift mode, in which the chip top
       times its scan paths into the block at 100 MHz.
     - medium
     - Liberty views of both modes at SS and FF, each written in a session of
       its own.
     - ``make views-readback``, which reads every model and counts the scan
       arcs (r09)
   * - C6
     - The top-level Makefile named the equivalence tool in a target and in
       variables.
     - low
     - The targets are ``equivalence`` and ``equivalence-layout``; the tool's
       names stay as aliases in ``tools/``.
     - CI (``equivalence-layout``)

Area and power of release 1.0
-----------------------------

A reading of release 1.0's run for area and power (report figures, the
timing reports of func at SS, r04 and the layout pictures) gave the points A1
to A7. Each row gives the figure of release 1.0 (r10) and of release 1.1
(r17), and the run that covers the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 25 15 20

   * - Id
     - Point
     - Change
     - r10 to r17
     - Covered by
   * - A1
     - The clock tree puts two delay buffers at the root for the SRAM lead,
       three levels to each clock gate and three below it; its depth costs
       clock power and, through the derates, hold cells at the input ports.
     - The SRAM gates and the port registers get branches of their own from
       the clock pin, so the core tree is delayed only as far as the SRAM
       lead needs. Gate copies were tried and not kept: they cost about
       1.1 mW at the workload. Small gates within 30 um drive their
       registers directly.
     - clock network 2.49 to 2.68 mW; SRAM lead over the earliest driving
       register at FF 52.0 to 55.3 ps, then 53.7 to 58.0 ps; port register
       skew 13.1 to 7.8 ps
     - r15, r16, r17 (clock report)
   * - A2
     - About 4,959 hold buffers, most on scan inputs, since the chains were
       stitched before the tree, and the rest mostly on register data inputs
       behind input ports.
     - Chains stitched again after the tree by clock branch, then by place;
       port registers clocked ahead of the mean and listed as a timing
       offset; delay cells for hold. The target of 1,500 is missed and
       listed in ``tb/pending``.
     - cells named ``hold*``, counted alike: 4,915 to 3,077, of them on
       scan inputs 2,668 to 317
     - r15, r16, r17; scan shift simulation on the restitched chains
       (``make scan-shift``)
   * - A3
     - Eight registers add nothing for ``LANES`` = 2.
     - Removed in the RTL.
     - registers 10,987 to 10,979
     - r12; bench, coverage, mutants and equivalence in r17
   * - A4
     - Sequential power (5.97 mW) is above the combinational (5.20 mW).
     - ``make power-report`` by unit and class, with each gate's open share;
       the precompute unit's registers are clocked only in the first cycle
       of each issue window.
     - registers 5.97 to 5.35 mW, combinational 5.20 to 4.34 mW (sign-off's
       groups)
     - r11, r17 (``make power-report``)
   * - A5
     - Leakage on LVT and SLVT cells only (0.74 mW).
     - RVT swaps after routing where slack allows, as a stage of its own;
       the views and the read-back name the RVT libraries.
     - leakage 0.743 to 0.707 mW at TT, of it 0.645 mW in the SRAMs
     - r13, r17
   * - A6
     - 11 gcell edges over capacity at global route, at the foot of the SRAM
       column.
     - A soft keep-out channel under the column's foot. One edge is left,
       listed in ``tb/pending``.
     - 11 to 1 edge
     - r14, r17
   * - A7
     - ``make views`` rewrote the committed ``runs/views.manifest``.
     - The manifest is written into ``build/views``;
       ``make views-manifest-check`` compares it with the committed one and
       ``make release-manifest`` copies it for a release.
     - -
     - ``make views-manifest-check``, shown failing on
       ``tests/cases/views_manifest_*``; r17

Readiness for metal-only changes, release 1.2
---------------------------------------------

A reading of release 1.1 before the block was made ready for changes in
metal alone gave the points E1 to E7, the last two found while the layout
with spares was built. Each row gives the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Point
     - Change
     - Covered by
   * - E1
     - The README and the release notes named tags that a clone of the
       repository does not hold.
     - Each release is named by its release commit and its build commit in
       the table of ``doc/release.rst``; nothing relies on a tag.
     - r19 (release run from a clean checkout of the build commit)
   * - E2
     - The hand-off views timed shift with 942 of 10,984 register clock pins
       clocked, since OpenSTA passes no edge through the kit's clock gate
       with SE held at 1. The reference pin moved to a leading bus register,
       and the views showed shift hold of -6.4 ps at FF and -3.1 ps at SS
       that sign-off does not see. The check compared the two SDCs only.
     - The hand-off sessions read the sequential libraries with that
       condition taken off, as sign-off does; the shift files name the
       functional files' pins. ``make handoff-sdc-check`` fails on any
       negative slack and on a port that no path times.
     - ``make handoff-sdc-check``, shown failing on
       ``tests/cases/handoff_timing_*`` and
       ``tests/cases/handoff_sdc_port_register.sed``; r19
   * - E3
     - No spare cells: a fault after tape-out needs all layers.
     - 62 groups of 14 RVT cells on a grid of at most 22 um, twice as dense
       over the register block, the scheduler and the record queue, placed
       FIXED on free sites after detailed placement by ``flow/spares.tcl``;
       out of the bus stages' regions, the pin-wall strips, the column's
       foot channel and the SRAM halos; off the scan chains.
     - ``make spare-check`` (every stage), shown failing on
       ``tests/cases/spare_moved.tcl``; structure and equivalence in r19
   * - E4
     - The revision in ``ID`` was a constant that synthesis folds into the
       read logic.
     - ``bmt_revision`` gives each bit a tie-high and a tie-low cell, kept
       by synthesis and by the layout's tie repair.
     - ``make revision-check`` (every stage), shown failing on
       ``tests/cases/revision_open_tie_removed.tcl``; bench and equivalence
       in r19
   * - E5
     - A metal-only change after a functional RTL change needs the base
       layers rebuilt, which a new synthesis of the changed RTL would not
       give.
     - Up to release 1.3 the layout was built from a committed netlist held
       to a fresh synthesis in CI. From release 2.0 on the main layout is
       placed from ``rtl/``, and an ECO's RTL change is a patch that make
       applies to a copy of the tree (:doc:`release`).
     - CI at 319899f, shown failing there on
       ``tests/cases/base_netlist_resized_flop.sed``; from 2.0 on
       ``make equivalence-eco`` on the ECO's patched copy
   * - E6
     - On the first layout with spares, sign-off's equivalence failed on 16
       registers of one covariance accumulator and the workload failed on
       the final netlist: the scan restitch had moved a buffer that fed
       both logic and a scan output.
     - The restitch's walk back from a scan output stops below any buffer
       with another load.
     - equivalence and gate simulation in r18 and r19
   * - E7
     - The bus stages took 511 hold buffers, since the middle stage ended
       behind the first and the last trailed the middle by 30 ps, while
       their setup had over 400 ps to spare.
     - The middle stage never trails the first, and the last leads by
       15 ps.
     - r18 (hold buffers on the bus stages 511 to 253)

The first metal-only change, release 1.3
----------------------------------------

The change request of release 1.3 was read against release 1.2 before it was
made. Each row gives the run that covers it. The patch and the bad inputs
that the rows name are kept at release 1.3's build commit 319899f.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Point
     - Change
     - Covered by
   * - E8
     - Clearing the four counters one at a time over the ring lets events
       fall between the writes.
     - Bit 15 of a ``STATUS`` write clears all four in one cycle; an event
       in that cycle is counted.
     - ``registers`` case with an event on every counter in the clearing
       cycle; r20, r21
   * - E9
     - The change must reach the layout in metal alone.
     - ``eco/patch.tcl`` (ten gates, two re-ties) proved by
       ``make equivalence-eco``; the ECO stage maps it onto spares by query
       and routes only the changed nets.
     - ``[frozen]`` with base layers, pins and outline kept; equiv and rtl
       against the changed RTL; r20, r21
   * - E10
     - The job counter's data path decodes its clear apart from its clock
       gate, so one cut per counter leaves it stale.
     - A second cut on its hold term.
     - ``make equivalence-eco``, shown failing on
       ``tests/cases/eco_patch_without_hold.sed``
   * - E11
     - The bench must show that only reads of ``ID``, and reads after a
       write of bit 15, change.
     - ``make case-diff`` classifies every changed row against release
       1.2's vectors.
     - CI; shown failing on ``tests/cases/case_diff_smoke_record.sed``
   * - E12
     - The revision ties must read 0x01 on every base stage and 0x02 after
       the change.
     - ``make revision-check`` checks each value.
     - shown failing on ``tests/cases/revision_bit_0_swapped.tcl``; r21

A new base, release 2.0
-----------------------

A reading of release 1.3 before release 2.0 found the points below. Each row
gives the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Point
     - Change
     - Covered by
   * - N1
     - The project's clock report failed in releases 1.2 and 1.3: two SRAMs
       led the earliest register on their inputs by 44.0 and 44.4 ps at FF,
       against 45 ps.
     - The flow takes the SRAM lead over the earliest register on each
       SRAM's inputs, as the report does.
     - clock report at FF, 51.8 ps and more; r24, r26, r27
   * - N2
     - ``tb/pending`` lacked the misses of release 1.2, and its rows used
       keys with a colon.
     - Every miss of 2.0 stands in ``tb/pending`` with its figure, under a
       key without a colon; the rows of 1.1 whose targets 2.0 meets are
       gone.
     - ``tb/pending``; r26
   * - N3
     - Release 1.3 was not made in the ECO form of the requirements.
     - ``doc/release.rst`` says how it was made; the ECO stage takes a patch
       in ``eco/NAME``, a patch netlist and a configuration of its own.
     - ``tests/cases/eco_revision`` built and signed off in part (lock,
       design, bench, frozen); r26
   * - N4
     - The worst setup path at SS lost 44.7 ps to the skew between two
       gated trees, half of it returned by CRPR, and the same coarse balance
       caused most hold cells.
     - A clock plan with a target for each branch; the capture gate of the
       worst setup path is delayed; hold is no longer padded.
     - clock report (plan, lost skew) and hold report; 12.1 ps lost against
       10 ps, listed in ``tb/pending``; r24, r27
   * - N5
     - ``make signoff`` stopped at the first own check that failed.
     - Every own check runs whatever another's verdict, and the run ends with
       a line for each and the overall result.
     - ``make checks`` with a spoiled spare (``tests/cases/spare_moved.tcl``)
       ran all twelve checks; r26, r27
   * - N6
     - 6,409 inverters stood behind the QN-only flip-flops.
     - Pipeline registers store the complement in alternate stages.
     - ``make inverter-report``: 2,573 behind flip-flops; r23

Release 2.1, an ECO on release 2.0
----------------------------------

A reading of release 2.0 before the change request STATUS.FULL found the
points below. Each row gives the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Point
     - Change
     - Covered by
   * - F1
     - The README had 413 lines and four release sections, where a short
       README is asked for.
     - The README keeps the design, one picture, the table of targets, what
       is open and the commit of its figures, in at most 150 lines. The
       release histories moved to ``doc/release.rst``.
     - README, 150 lines
   * - F2
     - A mutant survived the locked bench: ``countdown_n[241]`` stuck at 0
       in ``rtl/bmt_sched.sv``.
     - The case ``sweep_choice`` checks the choice between sweep and
       bisection for all 64 users at ``SWEEP_PERIOD`` 5, 9 and 0.
     - mutants 30 of 30 in the main and the ECO configuration; r28
   * - F3
     - No ECO had been signed off in full on a 2.0 layout, and the patch
       was proved only on the netlist of detailed placement.
     - The ECO ``eco/full`` has its own configuration,
       ``signoff/garwolin_bmt_full.toml``, whose ``equiv`` and ``rtl``
       checks prove its routed netlist against the patched synthesis and
       RTL, with ``frozen`` on the main layout's routed DEF.
     - ECO sign-off; r29, r30, r31
   * - F4
     - Hold at FF was +1.6 ps, so a patch could make it negative.
     - The ECO stage reports setup at SS and hold at FF, in func and in
       shift, of the new flip-flop, its scan hops and every rerouted net,
       and fails below the block's targets.
     - ``eco_slack`` report; r29, r30
   * - F5
     - The clock report fails at SS on the skew lost by the worst setup
       path (12.1 ps against 10 ps).
     - It stays listed in ``tb/pending``. The ECO joins the new flip-flop to
       an existing leaf net of the register block's tree and moves no
       clock cell. On the leaf of status[0] the loss grew to 12.3 ps (r29);
       on the leaf of status[1] it is 12.1 ps, release 2.0's value (r30).
     - clock report on the ECO's layout; r29, r30

A new base at 800 ps, release 3.0
----------------------------------

The plan of release 3.0, a new all-layer base closed at 800 ps with release
2.1's function, outline and pins, was read against release 2.1's layout and
vectors, which gave the points S1 to S5. A reading of release 2.1 after its
release gave S6 to S8. Each row gives the commit of its change, if any, and
what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Point
     - Change
     - Covered by
   * - S1
     - The constraints bounded every crossing and both reset inputs by one
       core period. At 800 ps that reason gives 800 ps, and the 1.125 GHz
       chip would need views of its own, although the handshakes depend on
       neither period.
     - The bound stays at 888.888 ps as a figure of the handshakes. Each side
       first uses held data two edges of its own clock after the first
       synchronizer stage can catch the request or acknowledge, 1,600 ps at
       1.25 GHz and 20 ns on the ring side. Each SDC gives this reason
       (c18beb4), and the specification derives it (crossing bound).
     - sign-off's timing at SS and FF in both modes, with the bound and its
       reason in the SDCs: ``slack``, ``crossings`` and ``exceptions`` pass
       in r33 and r34
   * - S2
     - The locked vectors pace the ring in ``clk`` cycles, and it was claimed
       that at 800 ps their ring requests would fall behind the workload's
       stream.
     - None needed. Sign-off's bench at 0.8 ns on release 2.1's patched RTL
       passed 11 of 11 runs, the workload among them. ``design.json`` gives
       ``clk`` 0.8 ns from c18beb4, so every bench run of 3.0 is at 800 ps.
     - every bench run of 3.0: 11 of 11 at 0.8 ns in r33 and r34, the
       workload at 1.0 subcarriers per cycle
   * - S3
     - Sign-off allows twelve bench runs and runs each at the period of
       ``design.json``, so the eleven runs at 800 ps leave no room to run the
       locked cases at the 1.125 GHz chip's 888.888 ps as well.
     - The runs at 888.888 ps are the project's own make target,
       ``bench-888``, which runs every locked case with ``clk`` at
       888.888 ps in CI and in ``make signoff`` (4314818).
     - ``make bench-888`` in CI and in ``make signoff``: 11 of 11 at
       888.888 ps in r33 and r34
   * - S4
     - The minimum reset was 80 ns, which was 90 ``clk`` cycles at 1.125 GHz
       but is 100 at 1.25 GHz, while the bench's reset cases apply 90. The
       locked four-state check runs ``clk`` at 888.888 ps.
     - The minimum is 90 ``clk`` cycles (72 ns at 1.25 GHz, 80 ns at
       1.125 GHz) and 8 ``ring_clk`` cycles, derived from what the
       synchronizers need (specification, minimum reset). The four-state
       check keeps 888.888 ps and its 80 ns reset.
     - ``reset_core``, ``reset_ring`` and ``reset_both`` at exactly 90 and 8
       cycles, at 800 ps in sign-off and at 888.888 ps in ``make
       bench-888``; the four-state reset check (``make fourstate``); all
       pass in r33 and r34
   * - S5
     - On release 2.1's layout 348 endpoints have less than 88.9 ps of setup
       slack at SS and so miss at 800 ps: metric lanes 109, metric
       precompute 70, beam search 60, tracker 34, covariance accumulators 29,
       channel estimation 21, long-term update 9, record queue 8, scheduler
       5, counters 3. The worst, -47.5 ps at 800 ps, runs from a gain
       register to the tracker's rate product, and the precompute terms come
       next. SLVT is 3.5% of the cells.
     - A new base synthesized, placed and repaired at 800 ps, with SLVT where
       a path needs it under the limit of 35%, and the accumulators closed by
       their adder structure without an exception (specification, timing
       budget and threshold voltage).
     - setup at SS in r33 and r34 (+44.1 ps), the loop report (+49.1 ps at
       SS, no exception), and the SLVT share of each unit from
       ``scripts/check_netlist.py`` (5.5% in all, the tracker's 15.8% the
       most of any unit above 100 cells)
   * - S6
     - ``flop -after`` and its helper ``eco_scan_next`` in
       ``flow/eco_procs.tcl`` were used by no patch, so no run ever tested
       them.
     - Removed in 640c76f. ``flop`` splices a new flip-flop into the nearest
       scan hop between two flops of its clock.
     - the scan shift simulation of the next ECO's layout (``make
       eco-scan-shift``)
   * - S7
     - In the patched vectors two ``STATUS`` reads, the last of ``workload``
       and one of ``metric``, follow stretches of random ``beam_ready`` and
       accept ``FULL`` as 0 or 1. ``FULL`` is checked set only in ``full``,
       ``framing`` and ``registers``, and checked clear in those and in
       ``smoke``, ``metric`` and ``reset_core``.
     - None, because the bench and its vectors are locked. It stays a listed
       weakness: a fault of ``FULL`` that shows only under random
       back-pressure can pass these two reads.
     - ``full`` (13 exact reads, 5 of them set), ``registers`` (11, 4 set)
       and ``framing`` (4, 2 set) in every bench run
   * - S8
     - ``eco/full/patch.tcl`` chose two spares, the ``FULL`` flip-flop's and
       a NAND2, by ``-near`` points in release 2.0's coordinates, which mean
       nothing on another layout.
     - ``-near`` was removed from ``gate`` and ``flop`` in 640c76f. The next
       ECO's patch finds its cells by query (``driver_of`` and register
       names) and its spares by the nets that they join, or for a flip-flop
       by the registers of its clock. ``eco/full`` stays at release 2.1's
       commits.
     - ``make eco`` and the ECO's own sign-off on the next ECO; release 2.1
       is rebuilt from 8d7c8ff

The clock tree of release 3.1
-----------------------------

Release 3.0 was rebuilt from a clean clone of its release table commit with
the locked files of its time and read against its record, which gave the
points V1 to V6. The plan of release 3.1 was read against the requirements,
the specification and the limits before it was built, which gave T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Point
     - Change
     - Covered by
   * - V1
     - The worst setup path's lost skew grew from 12.1 ps (2.1) to 31.2 ps.
     - The core tree of 879bc67: gates of 100 registers or more copied into
       regions, and the tree builder's skew bounded to 10 ps, with the
       capture-gate delay step off (specification, clock tree). The target
       is still missed and stays in ``tb/pending``.
     - the clock report's ten worst paths on the 3.1 layout (r39); the
       trials of r36
   * - V2
     - The first routed repair round's -48.1 ps had no cause on record.
     - The cause was the legalisation of widened cells among locked
       neighbours, and 829f928 mends it. One round now closes.
     - r37, and the stage's log of every 3.1 layout
   * - V3
     - ``clock_plan`` and ``grt_overflow`` had no attempt of their own in 3.0.
     - The tree bound holds every gated tree within the plan. The overflow
       was read from the congestion map, and the placement cap that follows
       from it was tried and not kept.
     - the clock report at FF (r39); r38
   * - V4
     - ``runs/signoff.csv`` kept the rows of ``garwolin_bmt-full``, release
       2.1's ECO configuration.
     - Removed in 2ac3f21; 2.1's commits keep them.
     - the record check of r39 and r40
   * - V5
     - The specification said that clock tree buffers are LVT, while its
       unit table gave the clock tree 5.9% SLVT.
     - The specification names the SLVT clock cells: leaf buffers that the
       tree builder picks from LVT and SLVT. Flip-flops and clock gates are
       LVT.
     - ``scripts/check_netlist.py`` on the 3.1 layout (r39)
   * - V6
     - ``runs/views.manifest`` said that it listed the views of 0c1da5a
       "with uncommitted changes", although r33 ran in a clean clone.
     - The manifest names the files that differ from its commit (2ac3f21),
       which in a record run is ``runs/signoff.csv`` alone.
     - ``runs/views.manifest`` of r39
   * - T1
     - The skew arithmetic was first given as 100 ps of unshared delay in
       all; it is (L - C) + 0.05 (L + C), so matched gate and leaf cells
       matter.
     - The clock report gives L, C and the derate share of each of the ten
       worst paths (113a88a), and the specification derives the structure
       from it.
     - the clock report's ten worst paths on the 3.1 layout (r39)
   * - T2
     - The power headroom under the new limits is about 0.85 mW, less than
       copies of every gate cost.
     - Copies only for gates of 100 registers or more, priced before the
       choice from trial A (r36).
     - the power report's clock network before (r35) and after (r39), and
       sign-off's power
   * - T3
     - The power report read the SRAM powers as the 1.125 GHz plan's.
     - 1fa3ed6: the 1.125 GHz figure scales them by 0.9, and the scaled line
       and drop bound are gone.
     - ``make power-report`` on the 3.1 layout (r39)
   * - T4
     - The capture-gate delay step leaves paths between delayed gates losing
       28 to 32 ps, and the clock report judged path 1 alone.
     - The step is off, and the clock report fails where any of the ten
       worst paths loses more than 15 ps.
     - the clock report's ten worst paths (r39)
   * - T5
     - A delayed gate matched by its exact name loses its delay on its
       copies.
     - No gate is delayed in 3.1. The clock report groups copies under
       their gate with the spread of their arrivals.
     - the clock report's per-tree arrivals (r39)
