Runs
====

One row for each run that decided something. Timing is at ss_100C_1v60 in ``func`` with the
flow's parasitic estimate unless the row says otherwise; hold is at ff_n40C_1v95 where it was
measured. Figures that involve a macro rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - Synthesis recipes and TAPS (`synthesis_size.rst`)
     - 116bf89
     - synthesis
     - +4.19 to -8.51 (no wires)
     -
     - not run
     - not run
     - not run
     - 437,000 to 513,000 um2 of cells
   * - Placement trial (`placement_trial.rst`)
     - 5b9502b
     - placed
     - -0.84 (east lanes, ideal clock); +1.32 on ``clk``
     - -27.84
     - not measured
     - not routed
     - not routed
     - 2,878,261 um2 with macros, 49%
   * - Trial clock tree (`placement_trial.rst`)
     - 5b9502b
     - trial tree
     - -2.52 (east lanes)
     - -89.82
     - -0.34 (ss, not repaired)
     - not routed
     - not routed
     - as placed
   * - Designed tree, gates on the taps (`first_pass.rst`)
     - cb86dcc
     - clock tree
     - -5.84 (scan enable, flow bound); ``clk`` skew 2.98
     - -2,349.99
     - not repaired
     - not routed
     - not routed
     - as placed
   * - Designed tree, large gates from the root, timing repair (`first_pass.rst`)
     - cb86dcc
     - repaired at two corners
     - +0.16
     - 0.00
     - +0.09 (ff), 232 hold buffers
     - not routed
     - not routed
     - 2,915,699 um2 with macros, 49%
   * - Global routing (`first_pass.rst`)
     - cb86dcc
     - global route
     - -0.15 (scan enable, flow bound); east lanes not valid with two corners
     - -122.56
     - +0.06 on ``clk``
     - 354 gcells, all at the south macro row's pin edge
     - not routed
     - as repaired
   * - Routed, full sign-off (`first_pass.rst`)
     - fc0dde2
     - routed, GDS, ``signoff run``
     - +0.094 (func, ss, sign-off parasitics)
     - 0.00
     - +0.087 (func, ff); shift removal -0.90 (ss)
     - 354 gcells at global route
     - 1 router short; kit DRC clean
     - 587,137 um2 of cells, die 6.71 mm2
   * - Closure, ``make signoff`` from a clean checkout (`closure.rst`)
     - dc4a5d7
     - routed, ECO, GDS, ``signoff run`` twice
     - +0.409 (func, ss, sign-off parasitics); shift +4.09
     - 0.00
     - +0.054 (func and shift, ff); shift removal +0.080 (ff)
     - 0 gcells
     - 0 router violations; kit DRC and LVS clean; 45 antenna nets
     - 616,440 um2 of cells, die 6.71 mm2
   * - Release 1.0, ``make signoff`` from a clean checkout (`release.rst`)
     - 2568f66
     - routed, ECO with antenna rounds, GDS, ``signoff run``
     - +0.409 (func, ss, sign-off parasitics); shift +4.09
     - 0.00
     - +0.053 (func and shift, ff); shift removal +0.080 (ff)
     - 0 gcells
     - 0 router violations; kit DRC and LVS clean; 0 antenna nets
     - 616,688 um2 of cells, die 6.71 mm2
   * - Release target on the release 1.0 build (`release_target.rst`)
     - 580d602
     - hand-off built and checked, 14 min 39 s
     - +0.409 (func, ss, delivered netlist, SPEF and SDC, equal to sign-off)
     - not measured
     - +0.053 (func and shift, ff, equal to sign-off)
     - not rerun
     - not rerun
     - not rerun
   * - Core tree trials on the release 1.0 placement (`release_1_1.rst`)
     - 2f6e41c to 02e344c
     - tree stage, placement parasitics
     - -2.24 before repair; +0.145 after the timing stage
     - -76.96 before repair
     - +0.101 after the timing stage
     - not routed
     - not routed
     - skew 0.65 to 0.27 ns, insertion up to 4.07 ns
   * - Validation run from the release 1.0 scan database (`release_1_1.rst`)
     - 02e344c to fae5889
     - ``signoff run`` (record only failed)
     - +0.394
     - -
     - +0.068
     - 0
     - 32 after the ECO stage; sign-off's DRC clean
     - 615,630 um2 of cells
   * - Release 1.1 candidate, ``make signoff`` from a clean checkout (`release_1_1.rst`)
     - fae5889
     - SIGNOFF PASS; clock report failed (skew with OCV 0.710 ns at ss)
     - +0.392 (sign-off, east lanes)
     - 0
     - +0.034 (shift, ff)
     - 0
     - 0
     - 615,499 um2 of cells
   * - ECO stage's tree balance on a copy of the candidate's routed database (`release_1_1.rst`)
     - 6c9002b
     - ECO stage and clock report (kit's max-rule extraction)
     - -
     - -
     - +0.07 (ECO stage's own reading)
     - 0
     - 0 after the ECO stage
     - clk skew 0.407 nominal, 0.617 with OCV
   * - Release 1.1, ``make signoff`` from a clean clone, moved to 6c9002b before the ECO stage, and
       ``make release`` (`release_1_1.rst`)
     - 6c9002b (record 4c6f21a)
     - SIGNOFF PASS; every own check passed; ``make release`` passed with its manifest;
       ``signoff run --release`` SIGNOFF PASS (30 checks)
     - +0.392 (sign-off, east lanes)
     - 0
     - +0.034 (shift, ff)
     - 0
     - 0
     - 615,303 um2 of cells; clk skew 0.406 nominal, 0.617 with OCV
   * - Routing stages run twice again on release 1.1's timing database (`determinism.rst`)
     - c5e731a (stage scripts as 6c9002b)
     - global route, antenna repair and detailed route, twice side by side, with every database
       equal to release 1.1's byte for byte
     - as release 1.1 (logs equal)
     - as release 1.1
     - as release 1.1
     - 0
     - 0
     - as release 1.1
   * - Gated SRAM port clocks, trial to the timing stage (`release_1_2.rst`)
     - e712e14
     - timing repair, 4 threads
     - +0.19 (flow, estimate); port gate enables +1.71 setup
     - 0.00
     - +0.10 (flow); port gate enables +1.82
     - not routed
     - not routed
     - 342 gates, 520 leaves; clk skew 0.29 at placement
   * - Release run of cb04a97, failed (`release_1_2.rst`)
     - cb04a97
     - SIGNOFF PASS; ``make signoff`` failed on the clock report; ``make release`` stopped at its
       clock report
     - +0.213 (sign-off, SRAM half-cycle read)
     - 0
     - +0.044 (shift, ff)
     - 0
     - 0
     - 614,940 um2 of cells; 114.80 mW; clk skew 0.526 nominal, 0.732 with OCV (over 0.7)
   * - ECO balance trials on the failed run's routed database (`release_1_2.rst`)
     - 2a9ef90, 40e79b4
     - ECO stage alone, 6 threads; 40e79b4 also finished; clock and lane reports on the kit's
       extraction
     - not read
     - not read
     - not read
     - 0
     - 0 (ECO stage)
     - clk skew 0.416 nominal, 0.633 with OCV at ss (0.377 tt, 0.255 ff); sink net 0.233 ns, then
       0.217 ns with 40e79b4
   * - Release 1.2, release run of 8bc18f1 (`release_1_2.rst`)
     - 8bc18f1
     - SIGNOFF PASS and every own check; ``make release`` passed with its manifest; ``signoff run
       --release`` SIGNOFF PASS (30 checks, lock and record included)
     - +0.213 (sign-off, SRAM half-cycle read)
     - 0
     - +0.044 (shift, ff)
     - 0
     - 0
     - 614,936 um2 of cells; 114.78 mW; clk skew 0.417 nominal, 0.634 with OCV; sink net 0.217 ns
   * - Sink net repair on release 1.2's routed database (`release_1_2.rst`)
     - 3a5c783
     - ECO stage alone (3 threads), finished; clock report on the kit's extraction
     - not read
     - not read
     - not read
     - 0
     - 0 (ECO stage)
     - clk skew 0.416 nominal, 0.633 with OCV at ss; worst sink net 0.205 ns (0.217 in the release)
   * - Run of ``main`` after release 1.2, release rule's commands, not a release
       (`main_after_1_2.rst`)
     - 269d845
     - SIGNOFF PASS and every own check; ``make release`` passed with its manifest
     - +0.180 (sign-off, SRAM half-cycle read)
     - 0
     - +0.044 (shift, ff)
     - 0
     - 0
     - 614,832 um2 of cells; 114.75 mW; clk skew 0.454 nominal, 0.666 with OCV; sink net 0.201 ns
   * - Global routing to finishing again from that run's ``timing.odb`` (`determinism.rst`)
     - 269d845
     - finished, GDS
     - not read
     - not read
     - not read
     - as the first build (equal ``route.guide``)
     - not run (no sign-off)
     - equal DEF, netlist, SPEF and GDS layout; databases differ in 30 pins' access point numbers
   * - Skew aim, arrivals on the 40e79b4 trial's ECO database (`release_1_2.rst`)
     - 40e79b4
     - scratch session, no change
     - not read
     - not read
     - not read
     - not routed again
     - not routed again
     - trim ahead of the earliest tap gains 4 ps, split of the latest gate at most 6 ps

CI on a clean clone of 1fee187 (``.ci/run`` with an empty HOME, 8 threads) failed in 22 min 2 s:
the floorplan check found five port clock gates in the macro rows after placement. CI on a clean
clone of cb04a97, with the gates moved into the band (12 threads), passed in 20 min 47 s beside
the release run's first stages, and on cd4a317 (the balance fix and the records) in 14 min 8 s.
CI on a clean clone of 430f94b (release 1.2's written record), on a newly laid machine with its
packages installed by ``.ci/run``, passed in 13 min 29 s with nothing beside it. CI on a clean
clone of 3c0781d (the record of the run of ``main`` after release 1.2), on the next newly laid
machine, passed in 27 min 20 s with nothing beside it: over the 20 min aim, since this machine ran
the same stages about twice as slowly (placement 22 min here against 9 min in the release run;
``runs/main_after_1_2.rst``).

CI on a clean clone of 5b9502b (``.ci/run`` with an empty HOME, 8 threads) passed in 25 min 24 s:
design, bench and mutants (26 of 30, 18 of 20), synthesis to placement, ``signoff run --early``
(constrained, sdc, exceptions and placement pass) and the floorplan check.

CI on a clean clone of f705807 (``.ci/run`` with an empty HOME, 8 threads) passed in 24 min 29 s:
design, bench, coverage (100% of lines and branches) and mutants (29 of 30, 18 of 20), synthesis
to placement with scan stitching, ``signoff run --early`` and the floorplan and scan check (7,514
of 7,514 scan flops on the chains).

RTL freeze: after the first full pass, the RTL as of commit 60c5a0f, unchanged through that pass,
is frozen. No report of the pass called for an RTL change. A later change needs a reason from a
report, a review or a failing test.

CI on a clean clone of bbc5171 (``.ci/run`` with an empty HOME, 8 threads) passed in 21 min 39 s,
with the sign-off function checks running beside the flow: design, bench, coverage and mutants
(29 of 30, 18 of 20), synthesis to placement with the closure's floorplan, port buffers and scan
stitching, ``signoff run --early`` and the floorplan and scan check.

CI on a clean clone of 2568f66 (``.ci/run`` with an empty HOME, 8 threads) passed in 19 min 40 s,
beside the release run's first stages.
