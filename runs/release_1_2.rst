Release 1.2
===========

Release 1.2 gates each SRAM port's clock with its chip select to recover power, and carries the
answers to the integration review of release 1.1 (Q1 to Q10 in the design review): SRAM views for
each corner, an east timing model within 0.030 ns, a manifest and a floorplan check that can fail
on what they guard, stage keys that cover the recipes, and a release rule.

**Release 1.2 is commit 8bc18f1, signed off.** Its release run ended SIGNOFF PASS with every own
check passing, and ``make release`` passed with its manifest. The next commit, 82e00ca, adds only
the run's ``runs/signoff.csv`` and the two pictures. This written record came after it and after
3a5c783, a flow change made after the release (Other runs). The first release
run, of cb04a97, failed on the clock report. It is kept below, with the balance fix that followed
it.

Release run of 8bc18f1
----------------------

The run was one script (``/var/cache/rel14-run.sh``, not in the repository) on a clean clone of
8bc18f1 in ``/var/cache/helena-rel14``, with ``build/`` a link to the empty folder
``/var/cache/helena-rel14-build``, at the Makefile's pinned 12 threads. It ran these two
commands in turn::

    make signoff SIGNOFF_ARGS=--record
    make release RELEASE_COMMIT=8bc18f1c10e29b049e42327c03079bef5d4cb3f3

Its verdict lines, in order (the lane, clock and macro reports print one line a corner and one
in all, and the model check one a mode and corner)::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    LATENCY PASS 40
    XCHECK PASS
    SCAN SHIFT PASS
    CLOCK REPORT PASS
    LANE SKEW PASS
    MACRO PINS PASS
    Floorplan check passed
    make signoff: passed
    MODEL CHECK PASS
    DELIVERED TIMING PASS
    RELEASE INPUTS PASS
    RELEASE MANIFEST PASS
    make release: passed in 425 s, manifest build/handoff/manifest.txt

Afterwards ``git status`` in the clone showed ``runs/signoff.csv`` alone modified, and the
manifest named it with its checksum (sha256 1f6c4aca...). The pictures (``make route-picture
tree-picture``) and ``make power-report`` were run in the clone after ``make release``.

The run began at 21:42 and ended at 23:14 (92 min). From the logs' times: synthesis and views 1
min, floorplan and scan 1 min, placement 9 min, tree 3 min, timing repair 2 min, global routing
15 min, antenna 1 min, detailed routing 13 min, the ECO stage 10 min, finishing and GDS 2 min,
``signoff run`` about 24 min (its DRC check 1,417 s), the own checks about 6 min and ``make
release`` 7 min. A 3-thread trial of the ECO stage on a copy of this run's ``route.odb`` ran beside
it from 22:27 to 22:51 (Other runs), and three one-thread scratch sessions of a few minutes each
before it; nothing else ran.

``signoff run signoff/helena_chn.toml --release`` ran on the same build from a clone of 82e00ca
in ``/work/rel-so``, whose ``build/`` was a link to ``/var/cache/helena-rel14-build``, so that
the locked limits beside the checkout were compared; its output folder was
``build/signoff-release``. It ran from 23:15 to 23:34 and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS helena_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures line as the release run's sign-off.

The ECO stage's balance resized the same 16 cells as the trial of 40e79b4 on the failed run's
database, and ended at the same spread (0.681 ns, late arrivals 2.722 to 3.143 ns at ss). Its
repairs added no buffer, one antenna round added 92 diodes on 50 nets, and it ended with no slew,
capacitance, routing or antenna violation.

**Repeatability.** The two release runs share every input up to the ECO stage. Their
``synth.v``, ``synth.odb``, ``floorplan.odb``, ``scan.odb``, ``cts.odb`` and ``route.guide`` are
equal byte for byte, and so are the logs' global-route wire length (4,255,437 um), detailed-route
wire length (3,254,963 um), vias (509,663) and antenna diodes (164). ``place.odb`` and
``timing.odb`` differ in one cell, ``u_filter/_19767_`` (``nand2_1``), which stands at the same
place in orientation R0 in one run and MY in the other. Both stages end with
``optimize_mirroring``, and the tree stage's legalization between them sets the orientation back,
so the flip is made by ``optimize_mirroring`` on equal input. The routed databases differ from
that cell on (``runs/determinism.rst``).

Before and after
----------------

Release 1.1 (flow of commit 6c9002b) against release 1.2 (commit 8bc18f1). Sign-off's figures
and the own reports, all on sign-off's extracted parasitics. Power is at tt on the workload's
activity (sign-off, and ``make power-report`` for OpenSTA's groups).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Estimate
   * - Sign-off ``power_mw``
     - 146.69 mW
     - 114.78 mW
     -
   * - Sign-off ``clock_power_mw``
     - 17.30 mW
     - 16.05 mW
     -
   * - Sign-off ``macro_power_mw`` (with the requirements' 5 mW a macro)
     - 75.54 mW
     - 44.86 mW
     -
   * - OpenSTA total
     - 105.667 mW
     - 73.721 mW
     -
   * - OpenSTA macros, internal and leakage
     - 35.491 mW
     - 4.814 mW
     - 4.81 mW
   * - Snapshot write ports (4), access share
     - 8.837 mW, 23.8%
     - 2.107 mW, 23.8%
     - 2.11 mW
   * - Snapshot read ports (4)
     - 8.837 mW, 23.8%
     - 2.107 mW, 23.8%
     - 2.11 mW
   * - Spectrum write ports (4)
     - 8.837 mW, 3.4%
     - 0.301 mW, 3.4%
     - 0.30 mW
   * - Spectrum read ports (4)
     - 8.837 mW, 1.7 to 1.8%
     - 0.156 mW, 1.7 to 1.8%
     - 0.16 mW
   * - OpenSTA sequential, combinational, clock
     - 23.890, 28.983, 17.303 mW
     - 23.875, 28.982, 16.050 mW
     -
   * - Setup, func, ss / tt / ff
     - +0.392 / +0.440 / +0.441 ns
     - +0.213 / +0.445 / +0.443 ns
     -
   * - Hold, func, ss / tt / ff
     - +0.359 / +0.164 / +0.073 ns
     - +0.376 / +0.178 / +0.078 ns
     -
   * - Setup and hold, shift
     - setup +4.083 ns at ss; hold +0.144 / +0.089 / +0.034 ns
     - setup +3.749 ns at ss; hold +0.230 / +0.105 / +0.044 ns
     -
   * - Core tree skew nominal / with OCV, ss
     - 0.406 / 0.617 ns
     - 0.417 / 0.634 ns
     -
   * - Core tree skew nominal / with OCV, tt
     - 0.231 / 0.351 ns
     - 0.257 / 0.379 ns
     -
   * - Core tree skew nominal / with OCV, ff
     - 0.157 / 0.238 ns
     - 0.175 / 0.257 ns
     -
   * - Core tree insertion, ss / tt / ff
     - 2.555-2.961 / 1.435-1.667 / 0.961-1.118 ns
     - 2.605-3.021 / 1.453-1.710 / 0.971-1.145 ns
     -
   * - Worst sink / tree net transition, ss
     - 0.196 / 0.348 ns
     - 0.217 ns (``clk_leaf_313_out``) / 0.358 ns (``clk_tap_33_out``)
     -
   * - Clock slew at register pins, tt (sign-off)
     - 123.4 ps
     - 126.1 ps
     -
   * - ``fe_clk`` skew nominal / with OCV, insertion, ss
     - 0.048 / 0.121 ns, 1.417-1.465 ns
     - 0.036 / 0.108 ns, 1.401-1.437 ns
     -
   * - East window with OCV, ss / tt / ff
     - -0.358 to +0.008 / -0.213 to -0.040 / -0.148 to -0.041 ns
     - -0.356 to -0.013 / -0.211 to -0.044 / -0.149 to -0.043 ns
     -
   * - West band with OCV (OCV-free), ss
     - 0.215 (0.025) ns
     - 0.210 (0.021) ns
     -
   * - Timing models, largest error, every port
     - 0.0016 ns
     - 0.0018 ns (shift at ss); func 0.0015 / 0.0011 / 0.0010 ns at ss / tt / ff
     -
   * - Timing models, east lanes
     - 0.234 to 0.237 ns pessimistic at ss (held to 0.350 ns)
     - within 0.002 ns at every corner (the report prints 0.001 ns steps), held to 0.030 ns
     -
   * - SRAM paths at ss, worst slack (largest arc tolerated)
     - read address +6.09 (6.19), write +4.39 (4.50), read data +0.90 ns (1.40), typical view
       with 10% derate
     - read address +3.72 (3.95), write +1.75 (1.98), read data +0.21 ns (1.14), ss view
       (x 2.17)
     -
   * - SRAM input hold, ff (typical checks kept)
     - +0.340 ns
     - +0.289 ns
     -
   * - Port gate enables, worst setup at ss / hold at ff
     - no port gate
     - +2.040 / +0.625 ns
     -
   * - Worst SRAM input slew, ss
     - 0.125 ns on data pins, 0.196 ns on ``clk0``
     - 0.124 ns on data pins, 0.205 ns on ``clk0``
     -
   * - Cell area, IR drop
     - 615,303 um2; 6.5 mV (0.36% of 1.80 V, 0.41% of 1.60 V)
     - 614,936 um2; 5.98 mV (0.33% of 1.80 V, 0.37% of 1.60 V)
     -
   * - Delivered timing against sign-off
     - equal within 0.000001 ns
     - equal within 0.000001 ns, 0 constraint lines differing
     -

Each port's figure is its clock pin's simulated toggle rate times the view's 13.808 pJ an edge,
and it agrees with OpenSTA's internal power of each macro to 0.00%. The measured macro power is
the specification's estimate to 0.01 mW: the gates save 30.68 mW of macro power and 1.25 mW of
clock network, where the leaf and the wire out to each macro pin now stop with the gate. The
tree's 1,223 cells take 16.05 mW: 793 buffers 12.26 mW, 23 inverters 1.06 mW, 342 gates 2.19
mW and 65 delay cells 0.36 mW.

The worst setup is now the half-cycle read from ``dout1`` at ss, which the ss view of the SRAM
charges 2.17 times the typical clock-to-output. The path tolerates an arc of 1.137 ns where the
ss view gives 0.923 ns, so the macro's clock-to-output at ss may be 1.23 times the derived view,
2.67 times the typical one, before the read fails. The views scale delays and checks by 2.17 at
ss, 1.00 at tt and 0.43 at ff (specification, Macro rows). The write and read-address slack fell by 2.6 and 2.4 ns at ss: the views scale
the macro's setup checks too, and the chip select of each port now also reaches its gate at the
band edge, as the specification expects. Hold at ff keeps the typical checks, where the scaling
would ease them.

The nominal skew at ss rose from 0.406 to 0.417 ns, against the aim of about 0.35 ns (Still open).

Release run of cb04a97 (failed)
-------------------------------

The run was one script on a clean clone of cb04a97 in ``/var/cache/helena-rel13``, with
``build/`` a link to the empty folder ``/var/cache/helena-rel13-build``, at the Makefile's pinned
12 threads: ``make signoff SIGNOFF_ARGS=--record``, then ``make release RELEASE_COMMIT=cb04a97``.
It ended::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    CLOCK REPORT FAIL: ss_100C_1v60: clk skew with OCV 0.732 ns over 0.7 ns; clk: 1 sink net(s) over 0.22 ns of transition, worst 0.233 ns on clk_leaf_518_out
    make signoff: failed: clock-report
    make release: FAILED after 220 s, at the first error above

Every other own check passed: latency (40 cycles), four-state check, scan shift, lane skew, macro
pins and the routed floorplan check. ``make release`` stopped at its own clock report, before the
model check, the delivered timing and the manifest. Those three were then run alone on the same
build for their figures (below). ``signoff run --release`` was not run.

The stages took, from the start at 18:54: synthesis and views 2 min, floorplan and scan 1 min,
placement 15 min, tree 4 min, timing repair 3 min, global routing 27 min, antenna 2 min, detailed
routing 20 min, the ECO stage 11 min, finishing and GDS 4 min, ``signoff run`` 32 min and the own
checks 10 min. A CI check of the same commit ran beside the first 20 minutes, and helpers' runs
beside most of it.

Power of the candidate
----------------------

Sign-off's figures (tt, the workload's activity) and OpenSTA's groups on the same kind of activity
(``make power-report``, sign-off's tt parasitics), release 1.1 against the candidate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (6c9002b)
     - Candidate (cb04a97)
     - Estimate
   * - Sign-off ``power_mw``
     - 146.69 mW
     - 114.80 mW
     -
   * - Sign-off ``clock_power_mw``
     - 17.30 mW
     - 16.06 mW
     -
   * - Sign-off ``macro_power_mw`` (with the requirements' 5 mW a macro)
     - 75.54 mW
     - 44.86 mW
     -
   * - OpenSTA total
     - 105.667 mW
     - 73.735 mW
     -
   * - OpenSTA macros, internal and leakage
     - 35.491 mW
     - 4.814 mW
     - 4.81 mW
   * - Snapshot write ports (4), access share
     - 8.837 mW, 23.8%
     - 2.107 mW, 23.8%
     - 2.11 mW
   * - Snapshot read ports (4)
     - 8.837 mW, 23.8%
     - 2.107 mW, 23.8%
     - 2.11 mW
   * - Spectrum write ports (4)
     - 8.837 mW, 3.4%
     - 0.301 mW, 3.4%
     - 0.30 mW
   * - Spectrum read ports (4)
     - 8.837 mW, 1.7 to 1.8%
     - 0.156 mW, 1.7 to 1.8%
     - 0.16 mW
   * - OpenSTA sequential, combinational
     - 23.890, 28.983 mW
     - 23.875, 28.982 mW
     -

Each port's figure is its clock pin's simulated toggle rate times the view's 13.808 pJ an edge,
and it agrees with OpenSTA's internal power of each macro to 0.00%. The measured macro power is
the estimate of the specification to 0.01 mW, so the saving is 30.68 mW of macro power and 1.24
mW of clock network, where the leaf and the wire out to each macro pin now stop with the gate.

Clock tree of the candidate
---------------------------

The tree stage built 1 entry, 2 H1, 4 H2 and 16 H3 inverters, 52 taps, 342 gates (146 copies of
84 gates, 112 always enabled), 520 leaves and 200 trim cells, against 57 taps, 365 gates (153
copies of 68 gates, 144 always enabled), 563 leaves and 189 trims in release 1.1. The sixteen port
gates each drive one leaf at the band edge. The always-enabled copies fell by 32, not by the 12
that served a macro pin alone: placement moved with the new cells, and the regions' flop leaves
grouped differently (review finding G1 expected the change to stay on the macro branches). At
placement the stage read 2.78 to 3.09 ns of insertion and 0.30 ns of skew at ss (release 1.1:
2.78 to 3.10 ns, 0.31 ns).

The clock report on sign-off's parasitics (delays late, insertion from the ``clk`` pin):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Candidate
   * - Skew nominal / with OCV, ss
     - 0.406 / 0.617 ns
     - 0.526 / **0.732** ns
   * - Skew nominal / with OCV, tt
     - 0.231 / 0.351 ns
     - 0.296 / 0.414 ns
   * - Skew nominal / with OCV, ff
     - 0.157 / 0.238 ns
     - 0.187 / 0.268 ns
   * - Insertion, ss / tt / ff
     - 2.555-2.961 / 1.435-1.667 / 0.961-1.118 ns
     - 2.496-3.021 / 1.414-1.710 / 0.958-1.145 ns
   * - Worst sink net transition, ss
     - 0.196 ns
     - **0.233 ns** (``clk_leaf_518_out``)
   * - Worst tree net transition, ss
     - 0.348 ns
     - 0.353 ns
   * - Clock slew at register pins, tt (sign-off)
     - 123.4 ps
     - 143.6 ps
   * - Delay cells in the ``clk`` tree
     - 191
     - 202
   * - ``fe_clk`` skew nominal / with OCV, insertion, ss
     - 0.048 / 0.121 ns, 1.417-1.465 ns
     - 0.036 / 0.108 ns, 1.401-1.437 ns

Balance
-------

The earliest ``clk`` sinks were the 38 east flops, 2.600 ns late at ss on the ECO stage's
extraction, and the latest a flop of ``u_search`` at 3.170 ns. The balance resized 12 cells and
ended at a spread of 0.791 ns (release 1.1: 38 cells, 0.742 to 0.656 ns). Two faults of
``flow/balance.tcl`` were found by reading that run and by a scratch session on its routed
database:

- The east leaf and the gate above it were both fixed. The gate was already ``sdlclkp_1``, and
  the tap above it, ``clk_tap_33``, would have brought the east branch to 2.722 ns and the spread to
  0.730 ns from ``clkbuf_16`` to ``clkbuf_8``, but its net's 0.328 ns passed the tree stage's own
  0.32 ns (80% of the 0.40 ns limit on tree nets), so the step was refused.
- The slew test took the worse of a cell's input and output nets against the tree's 0.32 ns for
  every cell, so ``clk_leaf_518`` went from ``clkbuf_16`` to ``clkbuf_8`` with 0.224 ns on its
  sink net on the stage's extraction, and 0.233 ns at sign-off against the 0.22 ns sink limit.

The fix (04ddc76, 2a9ef90, 40e79b4) keeps only the east leaf fixed, holds a cell's output net to the
sink limit (0.18 ns) where it drives a register or macro clock pin and to 90% of 0.40 ns
elsewhere, and its input net to the latter. Each version was run as the ECO stage alone on a
copy of the candidate's ``route.odb`` (6 threads, 13 min), and its result read by the clock
report with the kit's max-rule extraction at ss:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Cells resized
     - Spread on the stage's extraction
     - Clock report at ss
   * - Candidate (cb04a97)
     - 12
     - 0.791 ns
     - 0.525 / 0.731 ns, ``clk_leaf_518_out`` 0.233 ns (fail)
   * - 2a9ef90 (east gate free, tree nets to 0.36 ns)
     - 17
     - 0.681 ns
     - 0.416 / 0.633 ns, ``clk_leaf_518_out`` 0.233 ns (fail)
   * - 40e79b4 (output net held to its own limit)
     - 16
     - 0.681 ns
     - 0.416 / 0.633 ns, worst sink net 0.217 ns (``clk_leaf_313_out``), pass

Other runs
----------

- **Trial to the timing stage, e712e14** (the gated RTL, 4 threads): the tree stage built the
  port gates as planned, and the 16 enables had at least +1.71 ns of setup and +1.82 ns of hold at
  ss on placement parasitics.
- **CI of 1fee187, failed** (8 threads, 22 min 2 s): the floorplan check found five port gates of
  far-edge ``clk0`` pins in the macro rows after placement. Placement now moves the sixteen port
  gates to the band edge nearest their pin before legalization (cb04a97, whose message names the
  CI run after a later commit, 1258ea4, by mistake). CI of cb04a97 passed in 20 min 47 s on 12
  threads.
- **Function checks of the gated RTL** (e712e14): bench 16 of 16, coverage 100%, mutants 29 of
  30 and 18 of 20 with the same survivors as release 1.1, and the four-state check with the same
  counts. The port gate mutants are in ``runs/mutants.rst``.
- **East model and SRAM views on release 1.1's database**: ``runs/east_model.rst``, and the
  tolerance report in the specification's Macro rows section.
- **Repeat runs of the routing stages**: ``runs/determinism.rst``.
- **Sink net repair, after the release (3a5c783)**: the ECO stage of that commit on a copy of
  the release run's ``route.odb`` (3 threads, 23 min), then finishing (3 threads) and the clock
  report with the kit's extraction at every corner. The new step upsized ``clk_leaf_313`` from
  ``clkbuf_4`` to ``clkbuf_8`` (its sink net 0.198 to 0.126 ns on the stage's extraction), and
  the walk made the same 16 resizes to the same 0.681 ns spread. The clock report passed: skew
  0.416 / 0.633, 0.255 / 0.377 and 0.173 / 0.255 ns at ss, tt and ff, and the worst sink net at
  ss 0.205 ns (``clk_leaf_206_out``, already ``clkbuf_16``) where release 1.2 has 0.217 ns. The
  step is on ``main`` after the release and in no release.
- **Skew aim, arrivals read in a scratch session** on the 40e79b4 balance trial's ECO database
  (kit extraction at both corners, flow constraints, 1 thread). Late arrivals at ss ran from
  2.720 ns (the 38 east flops) to 3.143 ns, in 0.05 ns bins from 2.70 ns: 120, 180, 572, 747,
  1198, 1483, 972, 1117 and 489 sinks. The next leaf after the east leaf, ``clk_leaf_174``, is at
  2.724 ns, so a trim ahead of the earliest tap would gain 4 ps. The latest gate,
  ``u_search/u_engine_gate/u_icg_clone_45``, drives ``clk_leaf_298`` and ``clk_leaf_300``; the
  latest sink under any other gate is at 3.137 ns, so splitting its leaves would gain at most 6 ps. A
  nominal skew of 0.35 ns needs 292 sinks on 23 leaves moved later or 1,328 sinks on 114 leaves
  moved earlier. Neither way was run as a routed change.

Timing and hand-off figures of the candidate
--------------------------------------------

Sign-off's figures and the own reports on the candidate's layout with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Candidate
   * - Setup, func, ss / tt / ff
     - +0.392 / +0.440 / +0.441 ns
     - +0.213 / +0.445 / +0.443 ns
   * - Hold, func, ss / tt / ff
     - +0.359 / +0.164 / +0.073 ns
     - +0.374 / +0.178 / +0.078 ns
   * - Setup and hold, shift
     - setup +4.083 ns at ss, hold +0.144 / +0.089 / +0.034 ns
     - setup +3.749 ns at ss, hold +0.230 / +0.105 / +0.044 ns
   * - SRAM paths at ss, worst slack (largest arc tolerated)
     - read address +6.09 ns (6.19), write +4.39 ns (4.50), read data +0.90 ns (1.40), from the
       typical view with 10% derate
     - read address +3.60 ns (3.82), write +1.75 ns (1.98), read data +0.21 ns (1.14), from the
       ss view (x 2.17)
   * - SRAM input hold, ff
     - +0.340 ns
     - +0.289 ns
   * - Port gate enables, worst setup / hold
     - no port gate
     - +2.040 ns at ss / +0.625 ns at ff
   * - Worst SRAM input slew, ss
     - 0.125 ns on data pins, 0.196 ns on ``clk0``
     - 0.124 ns on data pins, 0.205 ns on ``clk0``
   * - East window with OCV, ss / tt / ff
     - -0.358 to +0.008 / -0.213 to -0.040 / -0.148 to -0.041 ns
     - -0.357 to -0.014 / -0.212 to -0.045 / -0.149 to -0.043 ns
   * - West band with OCV (OCV-free), ss
     - 0.215 (0.025) ns
     - 0.211 (0.021) ns
   * - Timing models, largest error (east lanes)
     - 0.0016 ns (east lanes 0.234 to 0.237 ns pessimistic at ss)
     - 0.0019 ns (east lanes within 0.0015 ns), model check alone on the build
   * - Delivered timing against sign-off
     - equal within 0.000001 ns
     - equal within 0.000001 ns, 0 constraint lines differing (run alone on the build)
   * - Cell area, IR drop
     - 615,303 um2, 6.5 mV (0.36% of 1.80 V, 0.41% of 1.60 V)
     - 614,940 um2, 5.98 mV (0.33% of 1.80 V, 0.37% of 1.60 V)

The worst setup is now the half-cycle read from ``dout1`` at ss, which the ss view of the SRAM
charges 2.17 times the typical clock-to-output. The write and read-address slack fell by 2.6 and
2.5 ns at ss: the chip select of each port now also reaches its gate at the band edge, as the
specification expects.

The third version ended 0.067 ns under the 0.7 ns limit with OCV at ss and 3 ps under the sink
limit, on the ECO database with the kit's extraction. Its database was then finished (fill, 3
threads) and read by the clock report and the lane report at every corner with the kit's
extraction, not sign-off's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew nominal / with OCV
     - Insertion
     - Worst sink / tree net
     - East window with OCV
   * - ss
     - 0.416 / 0.633 ns
     - 2.603-3.019 ns
     - 0.217 / 0.358 ns
     - -0.357 to -0.014 ns
   * - tt
     - 0.255 / 0.377 ns
     - 1.451-1.706 ns
     - 0.130 / 0.225 ns
     - -0.212 to -0.045 ns
   * - ff
     - 0.173 / 0.255 ns
     - 0.969-1.142 ns
     - 0.094 / 0.164 ns
     - -0.149 to -0.043 ns

Both reports passed. The east window is the candidate's to the picosecond, since the tap moved the
lanes and ``east_clk`` alike. Sign-off, the own checks and the hand-off were not run on it; the
release run of 8bc18f1 ran them all on its own build (above). Each trial is the ECO stage
of the fixed commit on the candidate's routed database, not a run by the release rule.

The pictures in ``runs/`` (``route.png``, ``clock_tree.png``) are drawn from the release run's
final database by ``make route-picture tree-picture``, after ``make release``, in the same clone
(commit 82e00ca).

Still open
----------

- The nominal skew at ss is 0.417 ns against the aim of about 0.35 ns (release 1.1: 0.406 ns).
  The two ways that the review named gain a few picoseconds each on this tree (Other runs); the
  aim needs the tree stage to delay about 23 early leaves or speed up about 114 late ones, which
  was not tried.
- The worst sink net at ss is 0.217 ns against 0.22 ns. The sink net repair on ``main`` after
  the release gave 0.205 ns on the release's routed database, with the kit's extraction; it
  has not been through a release run.
- ``optimize_mirroring`` turns one cell differently between runs of equal input, so two builds
  of one commit agree in their figures but not byte for byte from placement on
  (``runs/determinism.rst``). The change on ``main`` after the release (9afabbd) and a run of
  it are recorded there and in ``runs/main_after_1_2.rst``.
- The ``func`` east arcs of the timing models are right against ``east_clk`` only, which the
  integration notes state.
