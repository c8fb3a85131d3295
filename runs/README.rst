Runs
====

One row for each layout or sign-off run that decided something. Timing is at
SS for setup and FF for hold, with the locked uncertainty and 5% derate. Area
is the standard-cell area without macros. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 synthesis, ``LANES`` 2, 3, 4
     - 37d4891
     - synthesis
     - 51,389 / 52,742 / 54,347
     - +1 (estimate)
     - 0
     - not timed
     - -
     - -
     - 7,638 (``LANES`` 2)
     - :doc:`r01_lanes`
   * - r02 placement
     - 37d4891
     - detailed placement
     - 54,550 and 2,672 taps
     - +24.2
     - 0
     - -10.4 (ideal clocks)
     - not routed
     - not routed
     - 8,917
     - :doc:`r02_place`
   * - r03 clock tree
     - b19179e
     - clock tree, repair
     - 58,913
     - +33.4
     - 0
     - +5.8
     - -
     - -
     - -
     - :doc:`r03_clock_tree`
   * - r04 hold repair
     - b19179e
     - clock tree to global route
     - 59,932
     - +12.5 (global route)
     - 0
     - +6.5
     - 1 edge
     - -
     - -
     - :doc:`r04_hold`
   * - r05 route
     - b19179e
     - detailed route, fill, ECO, GDS
     - 59,932
     - +34.2
     - 0
     - +6.0
     - 1 edge at global route
     - 0
     - 9,212
     - :doc:`r05_route`
   * - r06 sign-off groups
     - b19179e
     - sign-off slack, electrical, clocks, layout
     - 59,932
     - +41.7
     - 0
     - +6.1
     - -
     - 0 router violations
     - 9,212
     - :doc:`r06_signoff`
   * - r07 whole sign-off
     - b19179e
     - GDS, sign-off, own checks
     - 59,927
     - +41.7
     - 0
     - +6.1
     - -
     - 0
     - 9,212
     - :doc:`r07_signoff_full`
   * - r08 whole sign-off
     - e238e23
     - GDS, sign-off, own checks; SIGNOFF PASS
     - 59,927
     - +41.7
     - 0
     - +6.1
     - -
     - 0
     - 9,212
     - :doc:`r08_signoff_final`
   * - r09 whole sign-off after the review
     - dd58155
     - GDS, views, sign-off, own checks; SIGNOFF PASS
     - 60,199
     - +51.5
     - 0
     - +5.8
     - 11 edges at global route
     - 0
     - 9,207
     - :doc:`r09_signoff_review`
   * - r10 release run
     - 3a8c537
     - GDS, views, sign-off with ``--release``, own checks; SIGNOFF PASS
     - 60,199
     - +51.5
     - 0
     - +5.8
     - 11 edges at global route
     - 0
     - 9,207
     - :doc:`r10_release`
   * - r11 power by unit and class, precompute gating
     - e5cae69
     - final layout, sign-off power and slack
     - 59,225
     - +33.5
     - 0
     - +3.4
     - -
     - not run
     - -
     - :doc:`r11_power`
   * - r12 eight registers removed
     - a63cf1a
     - final layout, sign-off power and slack
     - 59,058
     - +31.0
     - 0
     - +5.4
     - -
     - not run
     - -
     - :doc:`r12_registers`
   * - r13 leakage recovery on the r10 layout
     - 5eb1884
     - final layout, sign-off slack, electrical and power
     - 60,199
     - +54.1
     - 0
     - +5.7
     - 11 edges at global route
     - not run
     - -
     - :doc:`r13_leakage`
   * - r14 channel under the SRAM column
     - 2ed43f8
     - global route (detailed route as a check)
     - 60,388
     - +36.0 (global route)
     - 0
     - +7.1
     - 1 edge at global route
     - 0
     - -
     - :doc:`r14_congestion`
   * - r15 clock tree, port branch, scan restitch (trials)
     - 65347cb
     - global route, one trial to final
     - 56,726 to 58,468
     - +22.5 to +36.6 (global route)
     - 0
     - not judged
     - 1 to 7 edges at global route
     - not run
     - -
     - :doc:`r15_clock_tree`
   * - r16 clock tree for power, hold delay cells, bus leads (trials)
     - d1f56f2
     - global route; F4 and d1f56f2 to final with sign-off's slack, power,
       clocks and electrical
     - 57,277 to 58,572
     - +8.3 to +26.0 (global route); +28.3 and +30.0 (sign-off)
     - 0
     - +7.3 and +7.2 (sign-off)
     - 1 to 2 edges at global route
     - not run
     - -
     - :doc:`r16_clock_power`
   * - r17 release 1.1: record run and release run
     - a694d14 (record), 8da1367 (release)
     - GDS, views, whole sign-off with ``--record`` and with ``--release``,
       own checks; SIGNOFF PASS
     - 58,237
     - +30.0
     - 0
     - +7.2
     - 1 edge at global route
     - 0
     - 9,026
     - :doc:`r17_release`
   * - r18 spare cells, revision ties and bus leads (trials and record run)
     - 7a492c1 to 5ee620f
     - trials to final with sign-off's equivalence, slack, power and clocks;
       5ee620f to GDS with the whole sign-off and ``--record``; SIGNOFF PASS,
       own clock report failed on the SRAM lead
     - 59,085
     - +37.0
     - 0
     - +6.9
     - 3 edges at global route
     - 0
     - 9,141
     - :doc:`r18_spares`
   * - r19 release 1.2: release run
     - c272f1d
     - GDS, views, whole sign-off with ``--release``, own checks; SIGNOFF
       PASS, own clock report failed on the SRAM lead
     - 59,085
     - +37.0
     - 0
     - +6.9
     - 3 edges at global route
     - 0
     - 9,141
     - :doc:`r19_release`
   * - r20 release 1.3: metal-only ECO, record run
     - e4db1dd (record), 319899f (build)
     - release 1.2's layout rebuilt from the committed netlist, the ECO
       stage, GDS, views, whole sign-off with ``--record``; SIGNOFF PASS with
       ``frozen``, own clock report failed on the SRAM lead
     - 59,085
     - +37.0
     - 0
     - +6.9
     - release 1.2's
     - 0
     - 9,141
     - :doc:`r20_eco`
   * - r21 release 1.3: release run
     - 319899f
     - release 1.2's layout, the ECO stage, GDS, views, whole sign-off with
       ``--release``, own checks; SIGNOFF PASS with ``frozen``, own clock
       report failed on the SRAM lead
     - 59,085
     - +37.0
     - 0
     - +6.9
     - release 1.2's
     - 0
     - 9,141
     - :doc:`r21_release`
   * - r22 release 2.0: hold repair without padding
     - a46adf5
     - flow to the routed layout on the 1.3 RTL, three layouts; sign-off not
       run
     - 59,216 to 56,792
     - +27.4 to +22.1 (flow)
     - 0
     - +9.3 to +3.1 (flow)
     - not counted
     - 0
     - not counted
     - :doc:`r22_hold_repair`
   * - r23 release 2.0: registers that store the complement
     - 3a590e2 (RTL)
     - synthesis; bench, mutants, coverage, equivalence; one layout (e3)
       with sign-off's slack and power checks
     - 54,850 (e3)
     - +42.2
     - 0
     - +1.2
     - not counted
     - 0
     - not counted
     - :doc:`r23_complement_registers`
   * - r24 release 2.0: clock structure
     - 53653b0
     - 22 layouts, seven stopped early; sign-off's slack and power checks on
       eight, clock and hold reports on the kept one (e18)
     - 55,032 (e18)
     - +41.4 (e18)
     - 0
     - +1.6 (e18)
     - 8 edges at global route (e18)
     - 0
     - 8,973
     - :doc:`r24_clock_structure`
   * - r25 release 2.0: power
     - 53653b0
     - the layouts of r24 with sign-off's power check
     - 55,032 (e18)
     - +41.4 (e18)
     - 0
     - +1.6 (e18)
     - 8 edges at global route (e18)
     - 0
     - 8,973
     - :doc:`r25_power`
   * - r26 release 2.0: record run
     - c79bb1a
     - synthesis, layout, GDS, views, whole sign-off with ``--record``, own
       checks; SIGNOFF PASS, own clock report failed on the skew lost, view
       manifest failed against release 1.3's
     - 55,027
     - +41.4
     - 0
     - +1.6
     - 8 edges at global route
     - 0
     - 8,973
     - :doc:`r26_record`
   * - r27 release 2.0: release run
     - f2e5919
     - synthesis, layout, GDS, views, whole sign-off with ``--release``, own
       checks; SIGNOFF PASS, own clock report failed on the skew lost
     - 55,027
     - +41.4
     - 0
     - +1.6
     - 8 edges at global route
     - 0
     - 8,973
     - :doc:`r27_release`
   * - r28 the ``sweep_choice`` case, mutants and coverage
     - 4f18e0d
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r28_sweep_choice`
   * - r29 the STATUS.FULL ECO on release 2.0's layout, its sign-off
     - 20a19fd
     - ECO routed, SIGNOFF PASS with ``--record``
     - 55,027
     - +41.1
     - 0
     - +1.6
     - not read
     - 0
     - 8,973
     - :doc:`r29_eco_full`
   * - r30 the FULL flip-flop on the leaf of status[1], the 2.1 record run
     - 3faa944
     - main and ECO routed, SIGNOFF PASS for both with ``--record``
     - 55,027
     - +41.4
     - 0
     - +1.6
     - not read
     - 0
     - 8,973
     - :doc:`r30_record`
   * - r31 release 2.1, release run
     - 8d7c8ff
     - main and ECO routed, SIGNOFF PASS for both with ``--release``
     - 55,027
     - +41.4
     - 0
     - +1.6
     - not read
     - 0
     - 8,973
     - :doc:`r31_release`
   * - r32 first layout at 800 ps, trial sign-off
     - c18beb4
     - routed, SIGNOFF FAIL on clock slew and record
     - 55,202
     - +22.6
     - 0
     - +2.1
     - 1 edge
     - 0
     - 9,004
     - :doc:`r32_trial_800`
   * - r33 release 3.0, record run
     - 0c1da5a
     - routed, SIGNOFF PASS with ``--record``
     - 55,089
     - +44.1
     - 0
     - +1.0
     - 8 edges
     - 0
     - 9,002
     - :doc:`r33_record`
   * - r34 release 3.0, release run
     - 4955321
     - routed, SIGNOFF PASS with ``--release``
     - 55,089
     - +44.1
     - 0
     - +1.0
     - 8 edges
     - 0
     - 9,002
     - :doc:`r34_release`
   * - r35 release 3.0's clock tree, baseline under the 1.25 GHz limits
     - 113a88a
     - routed (3.0's layout), sign-off's power, ir, slack and clocks
     - 55,089
     - +44.1
     - 0
     - +1.0
     - 8 edges
     - 0
     - 9,002
     - :doc:`r35_clock_baseline`
   * - r36 trial layouts of the 3.1 clock structure (25)
     - 1fa3ed6 to 45a6eec
     - routed, flow's extraction; sign-off's power on six
     - -
     - +31.9 to +39.5 (flow)
     - 0
     - +1.2 to +4.3 (flow)
     - 3 to 7 edges
     - 0
     - -
     - :doc:`r36_clock_plan`
   * - r37 the routed repair's first round, on 3.0's layout
     - 829f928
     - routed repair
     - 55,089
     - -48.1 to +36.2 (flow)
     - -
     - -0.4 to +3.8 (flow)
     - -
     - 0
     - -
     - :doc:`r37_eco_repair`
   * - r38 global route overflow, from the congestion map
     - 879bc67
     - global route
     - -
     - -
     - -
     - -
     - 8, then 3 with the cap
     - -
     - -
     - :doc:`r38_congestion`
   * - r39 release 3.1, record run
     - 2ac3f21
     - routed, SIGNOFF PASS with ``--record``
     - 54,431
     - +41.4
     - 0
     - +3.7
     - 7 edges
     - 0
     - 8,989
     - :doc:`r39_record`
   * - r40 release 3.1, release run
     - cad5e89
     - routed, SIGNOFF PASS with ``--release``
     - 54,431
     - +41.4
     - 0
     - +3.7
     - 7 edges
     - 0
     - 8,989
     - :doc:`r40_release`
