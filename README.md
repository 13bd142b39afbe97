# Helena-CHN

Helena-CHN is the sixteen-channel polyphase acquisition front end of an orbiter relay receiver,
built for sky130hd at an 80 MHz core clock. It takes 10-bit complex baseband at 80 MS/s on the
west edge, splits it into sixteen 5 MHz channels with a critically sampled polyphase filter bank
and a streaming 16-point transform, and sends the channels east as 16-bit I and Q at one sample a
cycle. Beside the stream, a search engine captures 128 samples of every channel into four SRAM
macros, transforms them in place, accumulates the power spectrum in four more, and queues a hail
report when a channel's peak stands above its noise floor. Settings, coefficients and reports
travel on a byte-wide register ring.

![Routed layout](runs/route.png)

The picture shows the routed layout of release 1.2 (commit 8bc18f1, drawn by
`scripts/layout_picture.py` from its release run's final database after the run): snapshot macros along the
north edge, spectrum macros along the south edge, each row set back from the core edge behind a
strip of repeater rows, and the logic in the band between them, west to east along the data flow.
The core clock tree of the same layout is drawn level by level in
[runs/clock_tree.png](runs/clock_tree.png).

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the plan's review findings in
[doc/design_review.rst](doc/design_review.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0 is commit 2568f66, signed off.** Its record is [runs/release.rst](runs/release.rst).

**Release 1.1 is commit 4c6f21a, signed off.** It answers the integration review of release 1.0
(H1 to H4, L1 to L5 in the design review) with a new core clock tree, balanced again on the routed
extraction, transition limits on clock nets and SRAM inputs, lane and clock reports read with OCV,
and `make release`. Its run did not follow the rule that release 1.2 keeps. It began on a clean
clone with `build/` empty and ran `make route` on c8a8e87, and the clone then moved to 6c9002b,
which changes only the ECO stage, for `make signoff SIGNOFF_ARGS=--record` and `make release`,
163 min in all with `NUM_CORES=7` given on the command line. The check scripts were reworked
after the run (2bec3f3, 09eddfd, with 55 before-and-after runs giving the same output), so the
scripts in 4c6f21a are not the ones that ran. 4c6f21a is 6c9002b with the run's
`runs/signoff.csv`, on a side branch merged into `main` as cb4935c, and its README still showed
the candidate's skew. `signoff run` ended **SIGNOFF PASS** (28 checks) in `func` and `shift` at
ss, tt and ff, and every own check passed. `signoff run --release` on the same build, beside the
locked limits, ended SIGNOFF PASS (30 checks, lock and record included). The record is
[runs/release_1_1.rst](runs/release_1_1.rst).

**Release 1.2 is commit 8bc18f1, signed off.** It gates the SRAM port clocks to recover power and
answers the integration review of release 1.1 (Q1 to Q10 in the design review). A release is one
commit on `main` that holds everything its run used: `make signoff SIGNOFF_ARGS=--record` and `make
release` run on a clean clone of it in one piece, and the next commit (here 82e00ca) adds only the
record and the pictures. The release run of 8bc18f1 (92 min at the pinned 12 threads) ended
**SIGNOFF PASS** (28 checks) in `func` and `shift` at ss, tt and ff, every own check passed, and
`make release` passed with its manifest. `signoff run --release` on the same build, beside the
locked limits, ended **SIGNOFF PASS** (30 checks, lock and record included). Total power fell from
146.69 to 114.78 mW, the macros' share as the specification estimated. The first release run, of
cb04a97, failed on the clock report; the balance fix that followed is in 8bc18f1. The record is
[runs/release_1_2.rst](runs/release_1_2.rst).

After the release, `main` adds two flow changes that no release holds: the ECO stage upsizes a
clock leaf whose routed sink net is over the 0.18 ns sink limit (3a5c783), and the placement and
timing stages mirror cells in a session of their own, so that they repeat byte for byte
(9afabbd). On a copy of release 1.2's routed database the first took the worst sink net at ss
from 0.217 to 0.205 ns. A run of `main` at 269d845 with the release rule's two commands, on a
clean clone at 12 threads, ended **SIGNOFF PASS** (28 checks) with every own check and `make
release` passing; its figures are close to release 1.2's, with the sink net at 0.201 ns and the
core skew at 0.454 ns nominal at ss ([runs/main_after_1_2.rst](runs/main_after_1_2.rst)). It is
not a release, and the table below keeps release 1.2's figures.

RTL freeze: the RTL as of commit 60c5a0f was frozen for releases 1.0 and 1.1. Release 1.2
changes it only in the SRAM wrapper, which gates each port's clock with its chip select, and in
the top level's connection of `scan_en` to the wrappers (commit e712e14). The reason is power:
the SRAM view charges every clock edge whatever the chip select (specification, Macro port
clocks). The function at every port is unchanged, which the locked testbench shows.

## Targets and results

Each figure names its run. "Release 1.1" is the release 1.1 run (flow of commit 6c9002b).
"Release 1.2" is the release run of commit 8bc18f1 (gated SRAM port clocks, SRAM views for each
corner), from `make signoff SIGNOFF_ARGS=--record` and `make release` on one clean clone
([runs/release_1_2.rst](runs/release_1_2.rst)). All figures use sign-off's extracted
parasitics. Figures that involve a macro rest on views scaled from its typical one, and are
estimates.

| Target | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| East throughput | 1000 samples per 1000 cycles | 1000 | 1000 | bench `workload` |
| Sweep time | at most 12,288 cycles | 10,049 | 10,049 | same run |
| Channel search | at most 640 cycles | 497 | 497 | same run |
| Latency, FIFO read register to east pins | at most 48 cycles, constant across resets | 40, constant over 7 reset segments (51 cycles pin to pin, see the specification) | 40 | `make latency` |
| Coverage | 90% of lines and branches | 100% and 100% (one exclusion with its reason) | 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off |
| Gate simulation | every run on both netlists | 22 of 22 | 22 of 22 | sign-off |
| Cells | about 40,000 (plan corrected to about 64,000 at TAPS = 4) | 66,400 synthesized; cell area 615,303 um2 | 66,416; 614,936 um2 | sign-off |
| Outline | 1.6:1 core at 46% utilization; die at most 6,710,000 um2 | core 3,075.10 x 1,923.04 um (1.599:1) at 46.0%, die 3,267.38 x 2,053.60 um (1.591:1) = 6,709,892 um2 | the same | floorplan check and goals check |
| Setup, func, ss / tt / ff | no negative slack | +0.392 / +0.440 / +0.441 ns (east lanes) | +0.213 / +0.445 / +0.443 ns (SRAM half-cycle read at ss) | sign-off |
| Hold, func, ss / tt / ff | no negative slack | +0.359 / +0.164 / +0.073 ns | +0.376 / +0.178 / +0.078 ns | sign-off |
| Setup and hold, shift | no negative slack | setup +4.08 ns at ss; hold +0.144 / +0.089 / +0.034 ns at ss / tt / ff | setup +3.75 ns; hold +0.230 / +0.105 / +0.044 ns | sign-off |
| Core clock tree, skew | 0.7 ns, read nominally and with OCV | ss 0.406 / 0.617; tt 0.231 / 0.351; ff 0.157 / 0.238 ns | ss 0.417 / 0.634; tt 0.257 / 0.379; ff 0.175 / 0.257 ns | `make clock-report` |
| Core clock tree, insertion | 3.5 ns from the `clk` pin | ss 2.555 to 2.961; tt 1.435 to 1.667; ff 0.961 to 1.118 ns, late; port driver 0.238 ns at ss beside it, not counted | ss 2.605 to 3.021; tt 1.453 to 1.710; ff 0.971 to 1.145 ns; port driver 0.240 ns | same |
| Front-end clock tree | skew 0.5 ns, insertion 3.0 ns | ss 0.048 / 0.121 ns (nominal / OCV), 1.417 to 1.465 ns | ss 0.036 / 0.108 ns, 1.401 to 1.437 ns | same |
| Clock net transition | 0.40 ns in the tree, 0.22 ns to clock pins, at ss | 0.348 / 0.196 ns | 0.358 / 0.217 ns | same |
| Clock slew | 150 ps at register clock pins, tt | 123.4 ps | 126.1 ps | sign-off clocks check |
| SRAM input slew | 0.25 ns at every corner | ss 0.125 ns on data pins, 0.196 ns on `clk0` | ss 0.124 ns, 0.205 ns on `clk0` | `make macro-pins` |
| SRAM paths at ss | setup and hold slack at least 0.125 ns | read address +6.09, write +4.39, read data +0.90 ns (typical view with 10% derate) | read address +3.72, write +1.75, read data +0.21 ns (ss view, x 2.17) | same |
| West lane band | 1.0 ns at each corner | with OCV 0.215 / 0.121 / 0.080 ns, OCV-free 0.025 / 0.013 / 0.008 ns at ss / tt / ff | with OCV 0.210 / 0.119 / 0.079 ns, OCV-free 0.021 / 0.013 / 0.008 ns | `make lane-skew` |
| East window | data minus `east_clk` at the pins within -0.75 to +0.40 ns | with OCV -0.358 to +0.008 ns at ss, -0.213 to -0.040 at tt, -0.148 to -0.041 at ff | -0.356 to -0.013, -0.211 to -0.044, -0.149 to -0.043 ns | same |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 violations | 0 | sign-off |
| Port buffers | every port | 0 ports without a buffer | 0 | sign-off |
| IR drop | 3% per rail | 6.5 mV, 0.36% of 1.80 V and 0.41% of the ss corner's 1.60 V, at 146.69 mW, fed at both ends of every met5 strap | 5.98 mV, 0.33% of 1.80 V and 0.37% of 1.60 V, at 114.78 mW | sign-off |
| Power | reported | 146.69 mW, clock network 17.30 mW, macros 75.54 mW (release 1.0: 151.35 and 21.85 mW) | 114.78 mW, clock network 16.05 mW, macros 44.86 mW (4.81 mW in OpenSTA against the estimate of 4.81) | sign-off; `make power-report` gives the macros by port |
| Routing | no violation | 0 violations | 0 | sign-off |
| Antennas | no violation | 0 nets | 0 | sign-off |
| DRC / LVS | clean | DRC clean (macros' insides and density not checked); LVS clean (SRAM a black box) | the same | sign-off |
| Timing models | within 0.030 ns of flat timing, east lanes included | largest error 0.0016 ns; east lanes 0.234 to 0.237 ns pessimistic at ss (then held to 0.350 ns) | largest error 0.0018 ns; east lanes within 0.002 ns (printed in 0.001 ns steps) | `make model-check` in `make release` |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS (28 checks), every own check passed; `signoff run --release` SIGNOFF PASS (30 checks, lock and record included) | SIGNOFF PASS (28 checks), every own check passed; `signoff run --release` SIGNOFF PASS (30 checks, lock and record included) | release runs |

## Open items

Nothing is pending in sign-off. These stay open:

- The worst clock sink net of release 1.2 is 0.217 ns at ss against 0.22 ns. The sink net repair
  on `main` after the release (3a5c783) gave 0.205 ns on a copy of the release's routed
  database, with the kit's extraction. A run of `main` at 269d845 by the release rule's two
  commands ended SIGNOFF PASS with every own check and read 0.201 ns
  ([runs/main_after_1_2.rst](runs/main_after_1_2.rst)); no release has used the repair.
- The core tree's skew read nominally is 0.417 ns at ss in release 1.2 (0.406 ns in release
  1.1), within the 0.7 ns limit but above the aim of about 0.35 ns. Arrivals read on the balance
  trial's database show that the two ways the review named gain a few picoseconds each on this
  tree: a trim ahead of the earliest tap 4 ps, the latest gate's leaves split over two copies at
  most 6 ps. The aim needs about 23 early leaves delayed or about 114 late ones sped up in the
  tree stage, which was not tried (release 1.2 record, Other runs). The run of `main` at 269d845,
  whose placement differs from the release's, read 0.454 ns (0.666 ns with OCV) at ss; why its
  placement balances worse was not looked into.
- Two builds of release 1.2's commit agree in their figures but not byte for byte from
  placement on: `optimize_mirroring` visited nets of equal length in an order that followed
  memory addresses and turned one cell differently on equal input. On `main` after the release
  (9afabbd, in no release) the mirroring runs in a session of its own, and builds on two
  machines were equal byte for byte through `timing.odb`. From global routing on, two builds of
  269d845 gave equal DEF, netlist, SPEF and GDS layout, but databases that differ in the
  numbering of 30 pins' access points, so compare them by those files
  ([runs/determinism.rst](runs/determinism.rst)).
- The `func` timing models time the east lanes right against `east_clk` only; measured against
  `clk`, the lanes and `east_clk` are early by the leaf's delay (2.354 ns at ss), so paths between
  a chip's `east_clk` and `clk` logic must be timed with the block flat (integration notes).
- The ECO stage's clean-up rounds for routing violations that its last detailed route leaves were
  shown on one database copy only (32 violations to 0, see the release 1.1 record); the release
  runs of 1.1 and 1.2 ended without them and did not need them.
- A clock gap too short to empty or fill the FIFO (up to 6 missing `fe_clk` edges or 2 missing
  `clk` edges) shifts the port-to-port delay by that many cycles without a flag. The
  specification and the integration notes tell you to apply `fe_rst_n` after any clock
  interruption.
- A request executed just before a core reset can come back RESET. The interface defines RESET
  as an open outcome that only a coefficient write survives, and every request is safe to repeat
  (bench run `reload`).
- If `clk` stops for the whole of a `ring_rst_n` pulse, the bridge's core end is not reset and
  can execute the last request again. This was found by reasoning and not simulated; the
  integration notes require `clk` to run during that reset.
- The OPEN ring status cannot occur while `clk` runs at its rate; the specification gives the
  reason and why its logic stays. No bench run reaches it.
- Three mutants survive. Each was run as a shadow beside the design through every bench run, and
  none changes a port where the interface defines its value, so no test can catch them
  ([runs/mutants.rst](runs/mutants.rst)). They stay listed as misses of the bench.
- A port clock gate whose enable or test enable is stuck at 1 keeps that port's clock running and
  changes no port, so the locked bench passes on it (hand-written mutants, listed in
  [runs/mutants.rst](runs/mutants.rst)). Only power shows it. Sign-off's own sample drew no such
  mutant.
- Sign-off's exceptions check notes that the east multicycle is not proved there. The testbench
  asserts its premise at the east pins in every run, and the specification derives it.
- The SRAM has a typical view only. The flow derives a view for each corner by the kit's own
  scaling (specification, Macro rows), so every macro figure is an estimate from scaled typical
  data. Sign-off holds the SRAM inputs only to the constraints' design-wide 1.0 ns, since the
  timer takes no slew limit on a pin; the 0.25 ns limit is held by the flow's views and checked
  by `make macro-pins`.
- The cell count (66,400 synthesized) is 66% over the requirements' 40,000. The plan's correction
  to about 64,000 cells at TAPS = 4 with the delay-mapping recipe stands in the specification;
  the locked size limit is 80,000.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/helena_chn.toml --only lock,design,bench,coverage,mutants` in the background
while the flow runs through placement and scan stitching, then `signoff run --early` on the
placed database and the floorplan and scan check. The testbench in `tb/` is locked. A second
bench, `tests/sweep_counts/sweep_counts_tb.sv`, holds `SWEEP_CYCLES` and `SEARCH_CYCLES` to the
cycle for three sweeps and checks that they keep the last sweep's counts while the next one
runs. The configuration names it as an extra bench, so sign-off runs it in the coverage and
mutants checks and not at a release ([runs/mutants.rst](runs/mutants.rst), Sweep count mutant).

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis with the recipe in `flow/config.mk` |
| `make floorplan`, `scan`, `place`, `cts`, `timing`, `grt`, `antenna`, `route`, `eco`, `finish` | the project's own OpenROAD stages in `flow/`, each saving its database in `build/flow/` (`FLOW_DIR` moves them) |
| `make gds` | the GDS, streamed by KLayout from the final DEF (the default target) |
| `make release` | after `make signoff`, the whole hand-off from the signed-off database in `build/handoff/` (ODB, DEF, GDS, LEF, Liberty and SDC per mode and corner, netlist, SPEF per corner, reports, manifest), then the model check and a timing run of the delivered views against sign-off |
| `make model-check` | `scripts/model_check.sh`, each timing model against flat timing of the routed block on sign-off's parasitics |
| `make lane-skew` | `scripts/lane_skew.sh`, the west band and the east window at every corner against their budgets |
| `make signoff` | the whole design to GDS, then `signoff run` and every own check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-routed` | `scripts/check_floorplan.tcl` on the placed or the final database, with the utilization measured on the floorplan's database, and the layer settings and the database's routing layers held to met1 to met4 and its supply straps to met4 and met5 |
| `make scan-shift` | `scripts/scan_shift.sh`, a shift through all eight chains of the final netlist |
| `make clock-report` | `scripts/clock_report.sh`, each clock tree by level, skew nominal and with OCV, insertion and transitions at every corner on sign-off's parasitics |
| `make macro-pins` | `scripts/macro_pins.sh`, the worst slew at each group of SRAM inputs and the SRAM arcs that the paths tolerate |
| `make power-report` | `scripts/power_report.sh`, OpenSTA's power groups beside sign-off's power figures, and the SRAM clock power by port beside the specification's estimate and the timer's macro figure |
| `make tree-picture` | `runs/clock_tree.png`, the core clock tree over the floorplan |
| `make latency`, `make xcheck` | the latency report and the four-state check |
| `make model` | the model's self-checks and the bench's expected data in `tests/cases/` |
| `make ci` | the CI sequence above |

Each stage reruns only when one of its inputs changed by content. `build/` holds every product
and is never committed.

Tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy for the model, and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_2kbyte_1rw1r_32x512_8`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `helena_chn` |
| `tb/` | the self-checking testbench (eleven runs) and the scan shift bench |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tests/cases/` | bench inputs and expected data generated by the model |
| `tests/sweep_counts/` | the extra bench for the sweep cycle counts |
| `constraints/` | SDC for `func` and `shift`, and the flow's own |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, integration notes |
