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

The picture shows the routed layout of release 1.0 (commit 2568f66, drawn by
`scripts/layout_picture.py` from `make signoff` on a clean checkout): snapshot macros along the
north edge, spectrum macros along the south edge, each row set back from the core edge behind a
strip of repeater rows, and the logic in the band between them, west to east along the data flow.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the plan's review findings in
[doc/design_review.rst](doc/design_review.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0 is commit 2568f66, signed off: SIGNOFF PASS** in `func` and `shift` at ss, tt and
ff, with every own check passing. Later commits add only run records and documents.

`make signoff SIGNOFF_ARGS=--record` ran in one piece on a clean checkout of 2568f66, with
`build/` empty, in 170 min on 8 threads (synthesis to GDS 116 min, `signoff run` 45 min, own
checks 10 min), and ended `SIGNOFF PASS helena_chn: 28 passed`. `runs/signoff.csv` is its record.
`signoff run --release` on the same build, from a checkout of 1daf11d (2568f66 with the renewed
record) beside the locked limits, also ended SIGNOFF PASS (30 checks). `make handoff` (12 min 21 s)
and `make model-check` (MODEL CHECK PASS, largest error 0.0015 ns) ran on that build. All are
recorded in [runs/release.rst](runs/release.rst) and
[runs/handoff_reports.rst](runs/handoff_reports.rst).
The closure pass that led there is in [runs/closure.rst](runs/closure.rst), the first pass in
[runs/first_pass.rst](runs/first_pass.rst).

RTL freeze: the RTL as of commit 60c5a0f, unchanged since, is frozen. The closure settled the ring
request executed just before a core reset in the specification without an RTL change.

## Targets and results

Each figure names the commit and the run that produced it. "Release run" is `make signoff` on a
clean checkout of 2568f66 (parasitics extracted by sign-off). Figures that rest on the SRAM's
typical-only timing view are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| East throughput | 1000 samples per 1000 cycles | 1000 | bench `workload`, release run |
| Sweep time | at most 12,288 cycles | 10,049 | same run |
| Channel search | at most 640 cycles | 497 | same run |
| Latency, FIFO read register to east pins | at most 48 cycles, constant across resets | 40, constant over 7 reset segments | `make latency` in the release run |
| Coverage | 90% of lines and branches | 100% and 100% (one exclusion with its reason) | release run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | release run |
| Gate simulation | every run on both netlists | 22 of 22 | release run |
| Cells | about 40,000 (plan corrected to about 64,000 at TAPS = 4) | 64,439 logic cells, buffers and ties aside (66,400 synthesized); 76,345 placed | release run, size check |
| Outline | 1.6:1 at 46% utilization; die at most 6,710,000 um2 | core 3,075.10 x 1,923.04 um (1.599:1) at 46.0%, die 3,267.38 x 2,053.60 um = 6,709,892 um2 | floorplan stage and goals check, release run |
| Setup, func, ss / tt / ff | no negative slack | +0.409 / +0.437 / +0.438 ns (east lanes) | release run |
| Hold, func, ss / tt / ff | no negative slack | +0.357 / +0.131 / +0.053 ns | release run |
| Setup and hold, shift | no negative slack | setup +4.09 ns at ss; hold +0.053 ns at ff; removal +0.170 / +0.127 / +0.080 ns | release run |
| Core clock tree | skew 0.7 ns, insertion 3.5 ns from the `clk` pin | ss 0.481 ns, 2.485 to 2.966 ns; tt 0.278 ns, 1.389 to 1.667 ns; ff 0.189 ns, 0.904 to 1.093 ns (port driver 0.28 ns at ss, not counted) | `make clock-report` with sign-off's parasitics, release run |
| Front-end clock tree | skew 0.5 ns, insertion 3.0 ns | ss 0.049 ns, 1.421 to 1.470 ns; tt 0.028 ns; ff 0.019 ns | same |
| Clock slew | 150 ps at register clock pins, tt | 123.6 ps | release run, clocks check |
| West lane band | 1.0 ns at each corner | 0.056 / 0.033 / 0.019 ns at ss / tt / ff | `make lane-skew`, release run |
| East window | within 0.8 ns of `east_clk` at both corners (data minus clock -0.75 to +0.40 ns) | -0.226 to -0.130 ns at ss, -0.100 to -0.081 ns at ff | same |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 violations | release run |
| Port buffers | every port | 0 ports without a buffer | release run |
| IR drop | 3% per rail | 0.46% (8.3 mV) at 151.35 mW, fed at both ends of every met5 strap | release run |
| Routing | no violation | 0 violations, 0 shorts, 0 opens | release run |
| Antennas | no violation | 0 nets | release run |
| DRC / LVS | clean | DRC clean (macros' insides and density not checked); LVS clean (SRAM a black box) | release run |
| Timing models | within 0.030 ns of flat timing | largest error 0.0015 ns (func and shift at ss), 0.0010 ns at tt, 0.0010 / 0.0009 ns at ff | `make model-check` on the release run's database |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks, lock not applicable in the clone); `signoff run --release` SIGNOFF PASS (30 checks, lock and record included) | release run; `--release` on its build |

## Open items

Nothing is pending in sign-off. These weaknesses stay, and the integration notes cover those that
concern you:

- A clock gap too short to empty or fill the FIFO (up to 6 missing `fe_clk` edges or 3 missing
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
- Sign-off's exceptions check notes that the east multicycle is not proved there. The testbench
  asserts its premise at the east pins in every run, and the specification derives it.
- The core tree's entries, trunk and taps are sized from estimated loads, and 40 of the trunk
  nets exceed the planned trunk load; the tree still meets its limits with the margins in the
  table.
- The cell count (66,400 synthesized) is 66% over the requirements' 40,000. The plan's correction
  to about 64,000 cells at TAPS = 4 with the delay-mapping recipe stands in the specification;
  the locked size limit is 80,000.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/helena_chn.toml --only lock,design,bench,coverage,mutants` in the background
while the flow runs through placement and scan stitching, then `signoff run --early` on the
placed database and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis with the recipe in `flow/config.mk` |
| `make floorplan`, `scan`, `place`, `cts`, `timing`, `grt`, `antenna`, `route`, `eco`, `finish` | the project's own OpenROAD stages in `flow/`, each saving its database in `build/flow/` (`FLOW_DIR` moves them) |
| `make gds` | the GDS, streamed by KLayout from the final DEF (the default target) |
| `make handoff` | abstract LEF, a Liberty model per mode and corner, netlist, SPEF per corner, GDS and stand-alone SDC of both modes in `build/handoff/` |
| `make model-check` | `scripts/model_check.sh`, each timing model against flat timing of the routed block on sign-off's parasitics |
| `make lane-skew` | `scripts/lane_skew.sh`, the west band and the east window at every corner against their budgets |
| `make signoff` | the whole design to GDS, then `signoff run` and every own check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-routed` | `scripts/check_floorplan.tcl` on the placed or the final database |
| `make scan-shift` | `scripts/scan_shift.sh`, a shift through all eight chains of the final netlist |
| `make clock-report` | `scripts/clock_report.sh`, clock trees and lanes at every corner on sign-off's parasitics |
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
| `constraints/` | SDC for `func` and `shift`, and the flow's own |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, integration notes |
