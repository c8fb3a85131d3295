r36: the clock structure of release 3.1, chosen by trial layouts
================================================================

Each trial was a full layout of the 3.0 RTL and constraints (synthesis
reused, ``make synth place final gds PNR_THREADS=4`` in a copy of the tree,
one build folder each), with the routed repair of 829f928 and the settings
below given on make's command line, on commits 1fa3ed6 to 879bc67. The lost
skew comes from the clock report of 113a88a on the flow's own extraction at
SS (``6_final_slow.spef``), so its figures differ from sign-off's by a few
picoseconds. Power is sign-off's power check alone (``signoff run --only
power``) under the limits of 9eb1165. Equivalence, bench and scan simulation
were not run on the trials.

Plan
----

With L and C the nominal clock delays of a path's launch and capture side
below their last common cell, a path loses (L - C) + 0.05 (L + C) after CRPR.
On release 3.0 (r35) L and C are 145 to 178 ps, because the large gates hang
at the top of the core tree with three buffer levels below them. A copy of a
gate at its registers with one buffer level below costs about 55 ps a side,
or 5.5 ps of derate, if the copies of neighbouring stages in a region hang on
the same tree buffer. The tree builder's own balance leaves 10 to 20 ps
between gated trees, so a tighter bound on its skew is the second means. The
capture-gate delay step of 3.0 stays off.

Copies cost power because the tree above a copy runs in every cycle. Before
the choice the cost was estimated from trial A: 133 copies of six gates that
are open in 3% to 13% of the cycles raised the workload power by 0.70 mW,
about 5 uW a copy, and every gate copied would exceed the 0.85 mW of
headroom. Copies of 120 registers each were therefore chosen over copies of
20, and only gates of 100 registers or more were copied.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Copies
     - Path 1 lost (ps)
     - Worst of ten (ps)
     - Gated trees at SS (ps)
     - Power (mW)
   * - Z
     - no capture-gate delays
     - 0
     - 27.7
     - 32.0
     - -10.2 to +9.4
     - 24.168
   * - A
     - copies of the six gates of 3.0's worst paths, 20 registers in 30 um
     - 133
     - 27.9
     - 40.9
     - -15.5 to +8.7
     - 24.865
   * - B
     - copies of every gate of 100 registers or more, 120 in 60 um
     - 80
     - 26.5
     - 33.5
     - -17.3 to +11.4
     - -
   * - C
     - as B, 60 registers in 40 um
     - 172
     - 29.6
     - 29.8
     - -15.1 to +9.4
     - -
   * - D
     - tree skew bound of 10 ps, no copies
     - 0
     - 22.9
     - 38.6
     - -6.6 to +5.2
     - -
   * - E
     - B and the bound of D
     - 80
     - 20.3
     - 28.9
     - -11.3 to +7.4
     - 24.590
   * - F, H, I
     - D, Z and B with the tree builder's useful skew of 30 ps
     - 0, 0, 80
     - 22.9, 27.4, 26.5
     - 38.6, 32.3, 33.5
     - as D; -10.2 to +8.0; as B
     - -
   * - J
     - E with the router's tree repair on the routed layout
     - 80
     - 18.0
     - 40.2
     - -17.0 to +9.7
     - -
   * - K
     - E with gates of 60 registers or more copied
     - 95
     - 20.9
     - 30.6
     - -7.4 to +6.4
     - -
   * - L
     - K with 80 registers in 50 um
     - 138
     - 29.2
     - 33.8
     - one tree at -82.8
     - -
   * - M, N, P
     - E, K and D with the placement cap of r38
     - 80, 97, 0
     - 28.6, 24.7, 36.6
     - 31.5, 42.8, 37.1
     - -6.0 to +8.2; -15.8 to +8.8; -6.5 to +5.4
     - 25.181, -, 24.375
   * - R, S
     - copies by the tiles of a 30 um grid common to every gate, for gates
       of 100 and of 40 registers or more
     - 85, 127
     - 35.3, 32.0
     - 36.2, 37.2
     - -8.2 to +7.4; -9.9 to +8.9
     - -
   * - T
     - E, and the search's issue gate and the lanes' first gates copied
       into leaf gates of 20 registers
     - 100
     - 16.2
     - 37.6
     - -8.1 to +11.3
     - -
   * - U
     - T, and the covariance's h and cs and channel estimation's cs and v
       gates as leaf gates too
     - 148
     - 12.5
     - 29.0
     - -10.8 to +9.6
     - 25.338
   * - V, W
     - U with the tiles of R; U with the precompute's two gates as leaf
       gates too
     - 148, 217
     - 28.0, 29.0
     - 35.1, 31.3
     - -11.3 to +11.1; -13.1 to +9.0
     - -
   * - X, Y
     - E and D with leaves of up to 48 registers in 60 um
     - 80, 0
     - 23.5, 29.6
     - 33.4, 29.7
     - -9.3 to +9.6; -8.3 to +5.2
     - -
   * - Q1, Q2
     - copies of the twelve gates of E's 60 worst paths alone, 60 and 120
       registers a copy, with the four smallest as leaf gates
     - 86, 58
     - 19.6, 23.6
     - 36.0, 25.0
     - -8.9 to +9.1; -12.4 to +11.5
     - -

Useful skew changed nothing in F and I, and its CTS log gave the same tree
as without it. The leaf limits of X and Y changed little, because the
leaves' slew aim (32 ps) bounds them before their count does. The copies of
U came out at 11 uW each, not the 5 uW of the estimate, and took the block
over the bound. E's 60 worst paths run between the trees of twelve gates
alone (the precompute's two stage gates, the search's issue gate and the
lanes' first gates, the covariance's h and cs gates and others), which Q1 and
Q2 copied alone. The tree repair of J evened out the deliberate leads of the
port and SRAM branches along with the rest (hold at -39 ps before the routed
repair), so it was not kept. With the cap (M), the copies came out 0.47 mW
dearer in the clock network than in E, and the block went over the 25.0 mW
bound.

Choice
------

E is kept (commit 879bc67, its configuration the default from then on). Its
record run r39 gave sign-off's figures: 20.2 ps lost by the worst path at SS,
11.6 to 30.0 ps by the ten worst, gated trees within -10.9 and +8.0 ps of
their mean at SS and -5.5 and +7.5 ps at FF, and 24.590 mW. It loses the least skew of the trials that keep
every gated tree within the plan's bounds at both corners (-5.6 to +7.1 ps at
FF) and the power under 25.0 mW, and its routed netlist holds 441 hold cells,
against 1,067 to 1,203 without copies (D, P). Its ten worst paths still lose 13.0 to
28.9 ps. The copies leave a path between a copied and an uncopied gate, or
between copies on different tree buffers, with 80 to 170 ps unshared on
each side, and the lanes' and the search's gates of 15 to 82 registers are not
copied. Between layouts that differ only in placement (E and M) the lost skew
of the worst path moved by 8 ps, and over the 25 trials it ran from 12.5 to
36.6 ps, so a trial is one draw. No trial met 10 ps on the worst path or
15 ps on the ten worst.

A direct equivalence run of trial M's routed netlist against the RTL (``make
equivalence EQUIVALENCE_NETLIST=...6_final.v``) ended undecided (exit 2, 645
registers of the RTL unmatched) after 8 minutes, and so did the same run on
release 3.0's routed netlist (396 unmatched), which has no copies. Sign-off's
own equivalence check of the final netlist against the synthesized one,
which passed in r39, covers the copies of the released layout, and the
project's equivalence run covers the synthesized netlist against the RTL.
