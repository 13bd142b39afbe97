# Helena-CHN

Helena-CHN is the sixteen-channel polyphase acquisition front end of an orbiter relay receiver,
built for sky130hd at an 80 MHz core clock. It takes 10-bit complex baseband at 80 MS/s on the
west edge, splits it into sixteen 5 MHz channels with a critically sampled polyphase filter bank
and a streaming 16-point transform, and sends the channels east as 16-bit I and Q at one sample a
cycle. Beside the stream, a search engine captures 128 samples of every channel into four SRAM
macros, transforms them in place, accumulates the power spectrum in four more, and queues a hail
report when a channel's peak stands above its noise floor. Settings, coefficients and reports
travel on a byte-wide register ring.

![Placed layout](runs/place.png)

The picture shows cell and macro outlines of the placed trial layout (commit 5b9502b, drawn by
`scripts/layout_picture.py`): snapshot macros along the north edge, spectrum macros along the
south edge, the logic in the band between them, and the columns of well taps.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the plan's review findings in
[doc/design_review.rst](doc/design_review.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst).

## Status

The block is at the placed-trial stage and is **not signed off**. The RTL, the reference model
and the testbench are complete at full size (TAPS = 4), the bench passes every run, and the flow
runs synthesis, floorplan, scan flop replacement, placement and a trial clock tree. Scan
stitching, the designed clock trunk, routing, GDS and the full sign-off run are the next work.

## Targets and results

Each figure names the commit and the run that produced it. Figures that rest on the SRAM's
typical-only timing view are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| East throughput | 1000 samples per 1000 cycles | 1000 | bench `workload` in `make ci`, clean clone of 5b9502b |
| Sweep time | at most 12,288 cycles | 10,049 | same run |
| Channel search | at most 640 cycles | 497 | same run |
| Latency, FIFO read register to east pins | at most 48 cycles, constant across resets | 40, constant over 7 reset segments | `scripts/latency_report.sh`, RTL of 60c5a0f |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | `signoff run --only mutants` in `make ci`, 5b9502b |
| Cells | about 40,000 | 64,450 at TAPS = 4 (24,450 over) | `signoff run --only size` on the first synthesis, [runs/synthesis_size.rst](runs/synthesis_size.rst) |
| Outline | 1.6:1 at 46% utilization | core 3,075.10 x 1,923.04 um (1.599:1) at 46.0%, die 3,267.38 x 2,053.60 um | `make floorplan`, 5b9502b, [runs/placement_trial.rst](runs/placement_trial.rst) |
| Placed setup slack, ss, func | no worse than -0.6 ns | +1.32 ns on every register path; -0.84 ns on the east lanes, whose matched delay is not built yet | `make place`, 5b9502b |
| Core clock tree | skew 0.7 ns, insertion 3.5 ns | trial tree: 0.95 ns, 4.93 to 5.88 ns (macros 5.44 to 7.14 ns) | `make cts-trial`, 5b9502b |
| Front-end clock tree | skew 0.5 ns, insertion 3.0 ns | trial tree: 0.06 ns, 1.79 to 1.84 ns | same run |
| West lane band | 1.0 ns at each corner | not measured yet | |
| East window | within 0.8 ns of `east_clk` at both corners | not measured yet | |
| IR drop | 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS | not run yet | |

## Open items

- The cell count is 61% over the planned 40,000 with the synthesis recipe that closes timing
  ([runs/synthesis_size.rst](runs/synthesis_size.rst)).
- Scan chains are not stitched; `scan_out` is tied low in the RTL and listed under `[[inserted]]`.
- The core clock trunk of the plan, the matched `east_clk` delay and the single east leaf are not
  built yet. The trial tree is the tool's own, and it misses the core insertion target by 2.4 ns,
  as finding R9 of the review predicted for a tree without the trunk. After it the east lanes miss
  their window by 2.52 ns and the snapshot macros' read address misses hold by 0.34 ns
  (unrepaired).
- Global placement leaves the east 300 um of the band empty, so the east flops are not yet against
  the east edge, and two spectrum macros' `csb0` pins stay over the 1.0 ns slew limit.
- A clock gap too short to empty or fill the FIFO (up to 6 missing `fe_clk` edges or 3 missing
  `clk` edges) shifts the port-to-port delay by that many cycles without a flag. The
  specification allows it, but ranging downstream needs a constant delay; a restart when the read
  side's fill drifts from its start level would close it.
- Routing, GDS, the full `signoff run` in both modes, coverage, gate simulation, the scan shift
  simulation, the clock and lane reports, and `make signoff` are not done.
- Six mutants survive, listed here as misses of the bench: of the 30 over all modules, a reset
  on a register reloaded every cycle (`east_tx`), the delay-line clock gate's test pin, the core
  reset synchronizer's test-mode bypass, and an interval-start qualifier that differs only in the
  cycle in which `INTERVAL_EN` is cleared; of the 20 in control logic, the ring node's answer
  register loaded every cycle and the search engine's drain flag in its idle branch. No test from
  the ports has been found that tells any of them from the design.
- The OPEN ring status cannot be provoked from the ports, since the 16-cycle node delay always
  leaves the previous answer in time.
- The size limit plans 80,000 cells, twice the 40,000 that the requirements give. The size check
  passes either way, and the table above holds the count to the requirements' figure.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/helena_chn.toml --only lock,design,bench,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan check.

| Target | What it does |
|---|---|
| `make synth` | ORFS synthesis with the recipe in `flow/config.mk` |
| `make floorplan`, `scan`, `place`, `cts-trial` | the project's own OpenROAD stages in `flow/`, each saving `build/flow/STAGE.odb` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | `scripts/check_floorplan.tcl` on the placed database |
| `make model` | the model's self-checks and the bench's expected data in `tests/cases/` |
| `make latency`, `make xcheck` | the latency report and the four-state check |
| `make picture` | `runs/place.png` from the placed database |
| `make ci` | the CI sequence above |

Each stage reruns only when one of its inputs changed by content. `build/` holds every product
and is never committed.

Tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, Python 3
with NumPy for the model, and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_2kbyte_1rw1r_32x512_8`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `helena_chn` |
| `tb/` | the self-checking testbench, ten runs |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tests/cases/` | bench inputs and expected data generated by the model |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `doc/` | specification, interface, review table, integration notes |
