Design review
=============

The plan of Helena-CHN was reviewed against the requirements before design work, and the cases
below were found by working them through the plan. Each row gives the failing case, its severity,
the fix that the plan and the specification now carry, and the bench run, check or flow run that
covers it. Findings R1 to R10 come from the first review, S1 to S4 from a second reading of the
plan. The status of each covering test is in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With h[16k + p] paired to the sample of arrival slot p, every 16-tap block of the prototype
       is reversed in time. A tone at +2 MHz peaks in channel 15, and channel c sits at -5c MHz.
     - serious
     - Slot s is branch 15 - s, tap l of slot s uses h[16l + 15 - s], and the inverse transform
       runs with I and Q swapped at its input and output.
     - bench run ``tones``, model check of channel placement and adjacent-channel rejection
   * - R2
     - An 8-word FIFO that starts reading at half full shows 8 of 8 on the write side two cycles
       after reading starts, at every phase, so the stream realigns and never becomes valid.
     - serious
     - 16 words, reading starts when 6 are seen.
     - bench run ``phases``: several ``fe_clk`` phases and a moving phase, no FIFO flag,
       constant latency
   * - R3
     - A -12 dBFS hail adds 2^26 a sweep, so 256 sweeps wrap a 32-bit sum to 0, and a full-scale
       bin wraps after 4 sweeps.
     - serious
     - Saturating 32-bit sums with a programmable power shift (see S2), a 39-bit floor sum, and a
       first sweep that writes without reading.
     - bench run ``saturation`` (K = 12, the sum holds at 2^32 - 1) with the RTL assertion that no sum wraps; model check
   * - R4
     - A read executed by the node upstream arrives with hop count 0 and is executed again,
       overwriting its data; writes repeat in every node downstream.
     - serious
     - Execute only with hop count 0 and status PENDING, and set the status on execution.
     - bench run ``ring``
   * - R5
     - A node that leaves reset in the middle of back-to-back packets reads an address byte as
       the hop count and writes a random register.
     - serious
     - Packets framed by ``ring_in_valid`` with an idle cycle between them, runs that are not 8
       bytes dropped, and the node waits for valid low after reset.
     - bench run ``ring``: reset mid-packet, runs of 7 and 9 bytes
   * - R6
     - A ring reset 10 ns after a write request lets the core write data 0, and a core reset
       during a read returns 0 with status OK. The FIFO reader sees a write pointer jump to 0.
     - serious
     - Both ends of every crossing are cleared when either domain is in reset.
     - bench runs ``resets`` and ``core_reset``: each reset alone, mid-traffic and at each phase
       of a ring transfer, with an access in the first cycle after it ends
   * - R7
     - With x[n] = (30000, 30000) and x[n + 64] = -x[n], the first search stage gives 42,426
       after the twiddle, which wraps in 16 bits.
     - serious
     - The first stage scales by one quarter, the rest by one half, bound derived in the
       specification.
     - bench run ``saturation`` (clipped channel, all 128 bins against the model); model check of the stage bound
   * - R8
     - With the status in byte 1 and a node delay sized to the read round trip, byte 1 leaves
       before a read answer or a write completes.
     - moderate
     - Every packet is held 16 ring cycles, and a request that meets an open one gets OPEN.
     - bench run ``ring``: back-to-back packets, spectrum read during a sweep; RTL assertion
       that the answer is in before byte 1 leaves
   * - R9
     - With port 1 facing the outer channels, gated read-data flops sit at the far corners, and
       core insertion delay comes to 4.3 to 4.7 ns at ss.
     - serious
     - Port 1 faces the middle band, and the core trunk uses large buffers about 1 mm apart
       with the clock gates below its taps.
     - trial clock tree on the first placement, then the clock report at every corner
   * - R10
     - Scan chains kept inside one clock domain are unbalanced: the RTL has 392 flops on
       ``fe_clk`` and 261 on ``ring_clk`` against about 1,154 in each core chain, so a pattern
       shifts 22% longer than with balanced chains.
     - moderate
     - None. Chains that stay in one domain need no lockup latch and no path between clocks,
       and no requirement is affected.
     - scan shift simulation through all eight chains
   * - S1
     - After an odd number of requests, a ring reset that falls just before a ``clk`` edge
       clears the core's request synchronizer and acknowledge at different moments, so the live
       core can see a false request and act on stale address and data. A front-end reset can
       likewise move the sample valid at the delay line's clock gate at any moment.
     - serious
     - Each end learns of the other domain's reset through a synchronizer and then blocks and
       clears its crossing state synchronously. Toggles and Gray pointers cross through one
       more flop than that blocking signal.
     - bench run ``resets`` (settings intact after a ring reset alone); crossing check of the
       netlist; the structure is not visible in zero-delay simulation
   * - S2
     - With the power shift set from K, K = 256 needs a shift of 5, which leaves only noise
       powers of 32 or more. A noise-only channel then shows a peak near 4 times its floor,
       and a threshold of 2 reports a hail on noise alone.
     - serious
     - The power shift is a setting of its own, 0 after reset, and the sums saturate.
     - model check of noise-only channels at K = 256 (10, 20 and 40 LSB rms); bench runs
       ``workload`` and ``saturation``
   * - S3
     - After a clock fault fills the FIFO, realignment alone leaves the fill near the top, so
       the port-to-port delay stays about 5 cycles longer and the write side has no margin.
     - serious
     - On an empty FIFO the read side restarts. On a full one the write side holds until the
       read side has discarded its words through the crossing's hold flag. Either way reading
       starts again at 6 words, so the fill returns to its value after a reset.
     - bench run ``clockfault``: ``clk`` misses 10 edges (FIFO_FULL alone), then ``fe_clk``
       (FIFO_EMPTY alone), latency afterwards equal within one cycle
   * - S4
     - A change of K during an accumulation either mixes two scales in one sum or holds the old
       K, and the host, model and RTL can disagree.
     - moderate
     - K and the power shift are latched at the first sweep of an accumulation, and a write
       applies from the next one.
     - bench run ``sweeps``: K and the power shift changed during an accumulation

Closure and hand-off plan
-------------------------

The plan for closing the first pass's misses and for the hand-off was reviewed once against the
requirements, the plan and the landed project, before the closure runs. Findings C1 to C5 are the
result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core trunk of clock buffers at most 400 um apart, with a clock gate below each tap and
       one leaf level, sums at ss to 4.10 ns (4.31 ns with the 5% derate) from the ``clk`` pin to
       a gated delay-line flop 1,430 um west of the centre, and to 3.60 ns for an ungated flop on
       the same tap. Met3 and met4 add about 12 ps of RC a millimetre, so short stages only add
       buffer delay. The first root drove about 0.75 pF from one point.
     - serious
     - Trunk stages sized by load and output slew, clock gates cloned per tap region on the last
       trunk level with one leaf level below each clone, a stage-by-stage budget at ss to the
       latest gated sink, and insertion measured from the ``clk`` pin.
     - clock report on the routed design with sign-off's parasitics at ss, tt and ff; sign-off's
       clock slew at tt
   * - C2
     - Every met5 strap is a block pin, so sign-off fed each strap along its whole length and
       read 0.04% of drop. The chip can join the straps only at their ends, and 83 mA a rail
       over straps of about 55 ohm gives about 0.6% fed from both ends and 2.3% from one.
     - serious
     - Sign-off's sources sit at both ends of every met5 strap, at the west and east core edges
       (``scripts/ir_sources.tcl`` writes them), and that drop is the block's share of the 3%,
       stated in the integration notes.
     - sign-off's ir check with those sources
   * - C3
     - A ring request that the core executes just before a core reset comes back RESET although
       it took effect. Settled after the closure runs, an RTL change would force a second
       closure.
     - serious
     - Settled before the closure runs, in the specification and the model, with the RTL
       unchanged unless the specification needs it.
     - bench run ``reload``: a coefficient write with a core reset after each of ``clk``
       edges 2 to 13, status and the filter's coefficient checked, and a threshold write in
       the window read back; model check of the request across a core reset
   * - C4
     - A timing model written from the functional constraints alone has no recovery or removal
       arcs for the three resets, which ``test_mode`` sends straight to the flops in shift, so
       the chip's shift timing misses them.
     - serious
     - A model for each mode at each corner, and the model check extended to the reset and scan
       ports in shift.
     - model check against flat timing of the routed block in both modes at ss, tt and ff
   * - C5
     - The floorplan stage sized the core from the synthesized cell area on every run. The first
       pass's die is 108 um2 under the locked die-area goal, so about 20 more flops round the
       core one site wider and break it.
     - serious
     - Die and core fixed at the first pass's coordinates from RTL freeze on, and the starting
       utilization held within a window by the floorplan check.
     - floorplan check, and the die-area goal in sign-off

Clock tree and floorplan of the closure
---------------------------------------

The designed core tree and the new floorplan (fixed outline, repeater rows, guided placement, port
buffers) change the plan, so they were reviewed once more, by a review that took no part in them
and had only the requirements, the specification and the new scripts. It ran the new tree and
the timing stage on the new floorplan's placement, with placement parasitics. Findings T1 to T5
are the result. The review was given the scripts while the port buffers were still being added,
and its placement had none.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The placement plan has no place for the ring node, which starts in the middle of the band
       and spreads over 430 x 850 um. The tree builder hangs ``u_ring/ring_out[7]`` on a
       level-2 buffer whose net carries 0.18 pF, and its clock pin sees 193 ps of slew at tt
       against 150 ps. Ring skew doubles to 0.41 ns at ss.
     - moderate
     - The ring node, the bridge and the register file are seeded below the centre gap of the
       north row.
     - sign-off's clock slew at tt on the closure run
   * - T2
     - The core entries stand 490 um below the ``clk`` pin, so the port net gives 0.59 ns of
       driver delay (0.32 ns planned) and 0.75 ns of slew at the entries, uncounted by the
       clock report; counted, insertion is 3.37 ns, and 3.51 ns with R and C raised 11%. The
       tree builder moves ``ring_clk_entry`` 954 um from its pin.
     - moderate
     - The core entries sit in the strip above the north row next to the pin, and the front-end
       and ring entries are put back at their pins after the tree builder.
     - clock report on the routed design, with the port driver's delay printed beside the
       insertion
   * - T3
     - The specification still describes the first pass's floorplan (rows flush with the core
       edge, tops 0.8 um above the grid, no rows beside the macros) and its root-and-tap tree.
     - moderate
     - The Floorplan, Macro rows and Clocks sections describe the closure's floorplan and tree.
     - this review's reading of the updated sections was not repeated
   * - T4
     - The clock-tree stage leaves the enable net of the spectrum gate's copies at 0.42 pF on a
       ``nand3_1`` (limit 0.063 pF, 9.5 ns of slew), so the stage's own report shows -3.31 ns at
       a copy's GATE pin. Timing repair then fixes it (+4.70 ns), but the script's comment
       claimed the enable buffers kept the slew in bounds.
     - minor
     - The comment now leaves the enable's driver to the timing stage's repair.
     - timing stage report of the closure run
   * - T5
     - 40 of 65 trunk nets exceed the 0.25 pF trunk load (largest 0.54 pF, output slew up to
       0.83 ns at ss). The gap check counts macro nets only, and the north centre gap also
       carries 23 port nets and ``clk``: 77 nets against half of 145 tracks.
     - minor
     - Release 1.0 left it open. Release 1.1 replaces the trunk with an H-tree whose nets have
       fixed lengths (H2 below). The gap check still covers macro nets only, as its report says.
     - global routing overflow of the closure run (0 expected)

Integration review of release 1.0
---------------------------------

Release 1.0 was read as a chip team reads a hand-off: its constraints, flow, run records,
pictures and integration notes. Findings H1 to H4 and L1 to L5 are the result. Release 1.1
changes no function, so each fix is in the constraints, the flow, the reports or the documents,
and the bench only gains checks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The lane report read the east window with late data against the late clock and early
       against early, and gave -0.226 to -0.130 ns at ss. Sign-off, with the 5% derate and the
       common-path credit, leaves +0.409 ns of setup slack, so the latest lane is at about
       -0.01 ns. A lane with 0.45 ns of chip routing skew passes the kinder reading and misses
       the window by sign-off's method. The model check turned the common-path credit off for
       the east lanes, so the model's pessimism never showed.
     - serious
     - The lane report reads the east window and the west band as sign-off does (setup side late
       data against early clock, hold side early data against late clock, with the common-path
       credit), gives the budget left at the pins for every lane and the OCV-free spread beside
       it, and stops if its budget differs from the timer's slack. The model check compares with
       true flat timing and bounds the east lanes' pessimism on a line of its own. The README and
       the integration notes carry the OCV figures and say how to time the east bus at the top.
     - ``make lane-skew`` and ``make model-check`` on the release 1.1 candidate (both passed), the
       lane report seen failing with one lane's port buffer swapped for a delay cell
   * - H2
     - The 61 trunk ``clkbuf_16`` stood side by side below the north centre gap, each with its own
       net out to a region: 40 of 65 trunk nets exceeded the planned 0.25 pF (up to 0.54 pF,
       0.83 ns of slew at ss), 499 of 507 leaves carried delay pads of up to 1.2 ns, and nearly
       all of the 2.5 to 3.0 ns of insertion was unshared, so with the derate the skew read with
       OCV was 0.74 ns at ss against 0.7 ns. No limit held a clock net's transition below the
       design-wide 1.0 ns.
     - serious
     - An inverter H-tree over the band with a clock gate and a leaf on every branch (an
       always-enabled gate copy where a branch has none), cells sized by delay before any trim
       cell, a clock-path transition limit of 0.40 ns in both modes' constraints, and a clock
       report per level with skew read both ways (see the specification's Clocks section). The ECO
       stage balances the tree again on the routed extraction, since routing widened the spread.
     - ``make clock-report`` on the release 1.1 candidate (fae5889) read 0.499 ns nominal and
       0.710 ns with OCV at ss, still 0.010 ns over. After the ECO stage's balance, release 1.1
       (6c9002b) reads 0.406 ns and 0.617 ns. The tree trials, the before-and-after table in the
       release 1.1 run record, and the tree picture
   * - H3
     - The SRAM view limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns and its other inputs to
       0.5 ns, the flow's copy drops the first and sign-off held those pins to 1.0 ns. The port-1
       inputs facing the band had no buffer beside the pin, and no record gave the slew at any
       macro pin. An ``addr1`` net at 0.8 ns of slew at ss would pass while the real address
       latch needs more setup.
     - serious
     - Every macro input is buffered beside its pin, port 1 included. Both modes' constraints and
       sign-off's macro-pin entry hold macro inputs to the limit derived in the specification,
       and a macro-pin report gives the worst slew by pin group at every corner and the SRAM
       arcs that the read and write paths tolerate.
     - ``make macro-pins`` on the release 1.1 candidate: 0.125 ns on data pins and 0.196 ns on
       ``clk0`` at ss
   * - H4
     - ``make signoff`` neither built nor checked the views. The hand-off folder held no routed
       database and no lane-skew or latency report, its SDC was rebuilt with three corners loaded
       and so was not the text that sign-off timed, and the Liberty derate edits were not counted.
     - serious
     - ``make release`` builds the whole hand-off from the signed-off database with a manifest of
       checksums, runs the model check and a timing run on the delivered netlist, SPEF and SDC
       alone against sign-off's worst slacks, and counts every text edit of a model.
     - ``make release`` on the release 1.1 build, which passed with its manifest (on the
       candidate's build it stopped at the clock report). Each new check was seen failing once
   * - L1
     - The README gave skew and insertion one way only.
     - minor
     - The README gives skew nominal and with OCV and insertion with the port driver beside it.
     - README table, from the release 1.1 clock report
   * - L2
     - The core reset clears ``east_valid`` and ``east_frame`` asynchronously at any phase of
       ``east_clk``, the bench's east assertion was off during reset, and the notes did not tell
       the receiver.
     - minor
     - The interface and integration notes say what the east receiver sees during and after
       ``rst_n``, and the bench checks it through reset.
     - bench runs ``resets`` and ``core_reset``
   * - L3
     - The timing and ECO stages make the east lanes false paths, and the matched delay is chosen
       once at the tree stage on placement estimates at ss.
     - minor
     - The lane budgets are checked at every corner on an extraction of the routed database and
       of the ECO database, and a miss stops the flow.
     - the route and ECO lane reports of the release 1.1 candidate (both passed), seen failing with
       one lane moved
   * - L4
     - The specification said the die keeps the core's 1.6:1 (it is 1.591:1), the IR percentage
       was of 1.80 V and not of the ss corner's 1.60 V, the placement picture was the trial
       floorplan's, the record's 51-cycle pin-to-pin latency was explained nowhere beside the
       40-cycle latency, and 21 delay cells on the west lanes answered a shift-mode hold check on
       inputs that ``scan_en`` deselects.
     - minor
     - The documents are corrected, the placement picture is made again from the release 1.1
       placement, and the west-lane hold check in shift mode is settled as described in the
       specification's West lanes section.
     - reading of the corrected sections; the release 1.1 run for the west-lane cells
   * - L5
     - The ECO stage's report parsing and router retries, and the hand-off's Liberty edits, were
       hard to follow.
     - minor
     - The Liberty edits are short table-driven substitutions, each counted. The ECO stage keeps
       its structure, reads the router's report in one procedure, and takes the tree balance from
       a file of its own.
     - ``make release``; the ECO stage's log in the release 1.1 run

Core tree of release 1.1
------------------------

The plan for the new core tree was reviewed once before the first tree run, by a review that took
no part in it and read the plan, the release 1.0 tree's records and databases, and the kit's
tables. It began on the six-stage plan and finished on the seven-stage one. Findings P1 to P8
are the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Seven ``clkbuf_16`` stages sum to 3.33 ns at ss with routed wire capacitance, 3.50 ns with
       the 5% derate, before router detours, against 3.5 ns. The first tree run gave 3.41 to
       4.07 ns.
     - serious
     - Entry, H1, H2 and H3 are ``clkinv_16`` (0.30 ns against 0.53 ns at 0.2 pF), so the
       strongest branch sums to about 2.56 ns at ss.
     - tree trials in the release 1.1 run record; clock report on the release 1.1 candidate
   * - P2
     - A single trim cell is a step of about 0.27 ns at ss that scales 1.81 : 1 : 0.54 between
       ss, tt and ff, so trimming alone leaves about 0.27 ns of spread and drifts between corners.
     - serious
     - Branches are balanced first by sizing H3, taps, gates and leaves by delay, from the top
       down, and a trim cell goes only ahead of a gate that is still more than one cell early.
     - clock report at ss, tt and ff on the release 1.1 candidate: the spread grew from 0.31 ns
       at the tree stage to 0.50 ns routed, so the balance on placement estimates was not enough.
       The ECO stage's balance on the routed extraction took it to 0.41 ns in release 1.1
   * - P3
     - The 0.40 ns clock-path limit in the constraints does not hold the register clock pins to
       150 ps at tt, leaves reached 0.181 ns at ss, and clock gate inputs are not register pins.
     - moderate
     - Leaves are sized to at most 0.18 ns at ss, the clock report checks 0.22 ns on every net to a
       flop or macro clock pin, and the specification says that the 150 ps applies to flop and
       macro pins.
     - clock report; sign-off's clock slew at tt
   * - P4
     - A ``clk0`` gate at the band edge driving 377 um out to its leaf beside the pin sees
       0.076 pF, 0.61 ns and 0.37 ns of slew at ss, so those branches come late.
     - moderate
     - The gate and the leaf stand at the band edge and the leaf drives the wire to the pin.
     - tree stage log; tree picture
   * - P5
     - The east group straddles the two regions of column 7, the lightest, and would arrive about
       0.2 to 0.3 ns early.
     - moderate
     - The east leaf stands behind an always-enabled gate on its region's tap, is sized and
       trimmed with the other branches, and the matched delay is chosen after the trims.
     - lane report on the release 1.1 candidate
   * - P6
     - Always-enabled copies pass the clock in OpenSTA and get no gating check, and enable setup
       at the gates is 5.5 ns or more at ss. A buffer ahead of a gate with one copy serves nothing,
       and a copy's latch is unknown until the clock's first low phase.
     - minor
     - Enable buffers are put only where a gate has two or more copies. The scan shift
       simulation starts its clock low.
     - scan shift simulation on the release 1.1 netlist
   * - P7
     - The plan used placement wire capacitance (0.215 and 0.148 fF/um), while the release 1.0
       clock nets extract at 0.174 fF/um on met3 and 0.182 fF/um on met4.
     - minor
     - The stage budget uses the extracted figures.
     - specification's Clocks section
   * - P8
     - The plan gave no cell counts or power estimate, and the line on empty regions never
       applies, since each region holds a macro clock pin.
     - minor
     - The run record gives the tree's cells per level, clock power and total power before and
       after.
     - release 1.1 run record

Integration review of release 1.1
---------------------------------

Release 1.1 was read again as a chip team reads a hand-off, with its run, its records and its
views. Findings Q1 to Q10 are the result. Their fixes are in the flow, the checks and the
documents, and release 1.2 carries them with the SRAM port clocks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Release 1.1 can't be rebuilt from what names it. The tags are not kept, the named commit
       4c6f21a sits on a side branch and its README still shows the candidate's skew miss, the
       run took ``make route`` from c8a8e87 and the rest from 6c9002b, the check scripts were
       reworked after the run (2bec3f3, 09eddfd), and the manifest passed with three modified
       paths. The databases from global routing on differ byte-wise from a run of the same inputs.
     - serious
     - A release is one commit on ``main`` that holds everything its run used. ``make signoff
       SIGNOFF_ARGS=--record`` and ``make release`` run on a clean clone of it in one piece at the
       pinned thread count, and the next commit adds only the record and the pictures. The README
       names each release by its commit and says which commits ran which stages of release 1.1.
       The manifest fails on a modified or untracked path other than ``runs/signoff.csv``, which
       it names with its checksum, and on a checkout other than the commit given
       (``RELEASE_COMMIT``). The cause of the differing databases is in ``runs/determinism.rst``.
     - the manifest's kept cases (``tests/cases/manifest_clone.sh``); the repeat runs in
       ``runs/determinism.rst``; the release run of cb04a97 followed the rule and failed on the
       clock report, and the release run of 8bc18f1 followed it and passed, with 82e00ca adding
       only the record's ``runs/signoff.csv`` and the pictures (``runs/release_1_2.rst``)
   * - Q2
     - The SRAM pin waiver said that no kit cell drives 0.04 ns at ss, but ``clkinv_16`` into 8 fF
       gives 0.025 to 0.033 ns there at an input slew up to 0.10 ns.
     - minor
     - The reason now says that 0.04 ns is the largest input-slew index of the view's tables, so
       every macro figure at the design's slews (0.125 ns on data pins and 0.196 ns on ``clk0``
       at ss in release 1.1) is the view's extrapolation, and that meeting it would need a strong
       inverter beside each of the 176 limited pins (22 a macro). The 0.25 ns limit and the
       tolerance report stay the basis, and the specification says the same.
     - ``signoff validate``; sign-off's timing check and ``make macro-pins`` in the release runs of
       cb04a97 and 8bc18f1
   * - Q3
     - ``check_floorplan.tcl`` compared the constant 0.46 with its own window, read the
       utilization that the floorplan stage wrote from synthesized area, and compared layer
       settings with themselves. The manifest recorded modified paths and passed.
     - moderate
     - The check measures utilization from the databases' standard-cell and macro areas against
       the core area, at the floorplan and after placement, and checks that the placed core and
       macros are those of the floorplan. It holds the flow's signal and clock layer settings
       and the routing layers that the database records to met1 to met4, fails when the
       database records none, and finds every supply strap on met4 or met5 and every other
       supply wire a met1 rail. The layers stay in this check rather than only in sign-off's
       routing check, because that check runs in ``make signoff`` and not in CI. The manifest
       fails as in Q1.
     - ``make ci`` (check-floorplan); the kept cases ``tests/cases/floorplan_cut_core.tcl``,
       ``tests/cases/floorplan_layers.sh`` and ``tests/cases/manifest_clone.sh``, each seen
       failing (own checks record)
   * - Q4
     - The SRAM was timed at ss and ff from its typical view with a 10% delay derate and its
       checks at typical, while the kit's logic scales about 1.8 : 1 : 0.5 between ss, tt and ff.
     - serious
     - ``flow/sram_views.py`` derives a view for each corner: delays and transitions x 2.17 at ss
       and x 0.43 at ff (the harsher decile of the kit's own cell delay ratios), each check scaled
       the same way unless that eases it. The flow, sign-off (``[[macro]]`` views by role), the
       reports and the hand-off read them, and the 10% derate is gone. On release 1.1's layout
       the half-cycle read keeps +0.348 ns at ss and input hold +0.308 ns at ff.
     - release run of 8bc18f1: sign-off timing at ss, tt and ff, ``make macro-pins`` (read data
       +0.21 ns at ss, input hold +0.289 ns at ff), model check and delivered timing in ``make
       release``; the same figures in the release run of cb04a97
   * - Q5
     - The east timing model was 0.234 to 0.237 ns pessimistic at ss, 60% of the east budget,
       because the model's lane arcs and ``east_clk`` arc both count the clock path that the lanes
       and the forwarded clock share inside the block, which flat timing credits.
     - moderate
     - In the ``func`` models the east lanes and ``east_clk`` start at the east leaf: the leaf's
       delay from ``clk`` comes off all their arcs, so the chip's derate meets the same paths as
       in flat timing. The model check holds the east lanes to 0.030 ns like every port. The
       ``func`` east arcs are then right against ``east_clk`` only, which the integration notes
       state.
     - model check on release 1.1's database (``runs/east_model.rst``), alone on the release run
       of cb04a97 and in ``make release`` of 8bc18f1 (east lanes within 0.002 ns at every corner);
       kept case ``tests/cases/model_east_valid_late.awk``
   * - Q6
     - The README gave IR drop as 0.36% of 1.80 V only, 0.41% against the ss corner's 1.60 V.
     - minor
     - Both are given.
     - drop check in the release runs of cb04a97 and 8bc18f1 (0.33% and 0.37%)
   * - Q7
     - The stage keys left out the Makefile's recipes, and ``NUM_CORES`` was 8 while the records
       said 7 threads.
     - minor
     - Each stage's key holds its recipe text too. ``NUM_CORES`` is fixed in the Makefile and a
       value from the command line or the environment stops make. ``route`` and ``finish`` read
       no SDC, which the Makefile says.
     - dry runs on a scratch build (own checks record); the release runs of cb04a97 and 8bc18f1
       at the pinned 12 threads
   * - Q8
     - The hand-off read the kit's SRAM view in its SDC step and the flow's copy in its model
       step, and one comment was garbled.
     - minor
     - Both steps, and the model check, read the flow's view of their corner through one
       procedure, which stops on a missing view.
     - ``make release`` in the release run of 8bc18f1 (hand-off views, model check, delivered
       timing and manifest passed)
   * - Q9
     - The record did not say where ``signoff run --release`` ran, although sign-off empties its
       folder and ``make release`` used the same build.
     - minor
     - The release 1.2 record names the checkout, the build and the output folder of every run.
     - ``runs/release_1_2.rst``
   * - Q10
     - ``flow/balance.tcl`` opened with a 26-line summary, the Makefile's SRAM view edits were
       dense, and the 0.06 um2 antenna gate area was not derived.
     - minor
     - The summary is gone and short comments stand at the steps. The view edits are in
       ``flow/sram_views.py`` with counted edits. The specification derives the gate area: the
       smallest of any kit input is 0.126 um2, and the kit's SRAM layout has 0.600 um2 behind
       each data, address and select input and 0.222 um2 behind each clock, so 0.06 um2 only
       overstates the antenna ratio.
     - antenna check in the release runs of cb04a97 and 8bc18f1

SRAM port clocks of release 1.2
-------------------------------

The plan to gate each SRAM port's clock with its chip select was reviewed once before the RTL
changed, by a review that took no part in it. It read the plan in the specification's Clocks
section, the planned change to ``sram_512x32`` and ``helena_chn``, the modules that drive the chip
selects and take the read data, the tree stage, the kit's models of the SRAM and of
``sdlclkp_4``, the SRAM view, the four-state and scan shift checks, and the release 1.1 database,
activity and reports. The four-state check on the planned RTL gave the same log as on the
release 1.1 RTL (XCHECK PASS, equal ring read data and unknown counts). Small Icarus and
Verilator simulations of the kit's gate and SRAM models, with the driving flops on a gated and on
the free clock, showed one gated edge per access, writes landing on the gated falling edge,
correct read data in the next cycle and no race. The benches in ``tb/`` hold no reference inside
the design. The estimate was recomputed from the view (13.81 pJ an edge) and from the chip select
duties in the release 1.1 activity (snapshot 23.85% on each port, spectrum 3.41% on writes and
1.75% to 1.79% on reads) and agrees, at 4.67 mW gated against 35.35 mW. Findings G1 to G4 are the
result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - In the release 1.1 tree, 4 of the 16 macro clock pins share their always-enabled gate with
       flop leaves (``clk1`` of ``u_snap_1`` and ``u_spec_1``, ``clk0`` of ``u_snap_2`` and
       ``u_spec_2``), and the leaf of ``u_spec_1`` ``clk1`` also drives 7 flops. There the port
       gate can't take the open gate's place. The open gate stays for its flop leaves, the tap
       gains a gate input and the 7 flops move to another leaf, so these branches change,
       although the plan says that the other branches stay as they are. The OCV skew of release
       1.1 was 0.617 ns against 0.7 ns.
     - moderate
     - The plan says that an open gate serving only a macro pin is replaced (12 of 16 in release
       1.1, with their tie cells), and that an open gate shared with flop leaves stays while the
       port gate is added on the same tap. The tree is balanced again, and the record gives
       gates, leaves and skew both ways against release 1.1.
     - tree stage log and clock report of the release runs of cb04a97 and 8bc18f1: 84 gates with
       146 copies, 112 always enabled (144 in release 1.1), 520 leaves; skew both ways in
       ``runs/release_1_2.rst``
   * - G2
     - The four-state check's new forcing can't be seen to work. Two bad inputs were tried on the
       planned RTL (the engine taking ``snap_rdata`` a cycle late, a ring read returning the
       other bank's spectrum macro). Both also fail without the forcing, because the ports they
       misread had not been read before in the check's sequence and still held unknown data
       from power-up. A Verilog ``force`` would also hold ``dout1`` unknown over the read data
       that the model loads 3 ns after the falling edge, and fail every read.
     - moderate
     - Set ``dout1`` unknown by a procedural assignment 1 ns after each rising ``clk`` edge, as
       the model does, never by ``force``. Keep in ``tests/cases/`` a bad input that misreads a
       port read earlier in the sequence (a second, accumulating sweep if needed), and show it
       passing without the forcing and failing with it.
     - four-state check; kept case ``tests/cases/xcheck_late_read`` (a spectrum ring read
       answered one cycle late) passes without the forcing and fails with it
   * - G3
     - The plan puts the port gate's clock one stage and 0.4 ns ahead of the enable's launching
       flops. The gate's clock is taken at the tap, ahead of both the gate and the leaf stage,
       which is 0.47 + 0.38 = 0.85 ns at ss by the stage table, and ``sdlclkp_1`` needs up to
       0.45 ns of setup at ss. The enables also come from
       the snapshot writer (``wr_en`` and ``wr_macro`` through the ``searching`` mux) and from the
       register file (the ring read request and address), not only from engine and spectrum
       registers. From the release 1.1 ``csb0`` slack of +4.39 ns at ss about +3 ns remains, so
       the conclusion holds but the figures don't.
     - minor
     - Correct the figures and the list of enable sources in the specification. The run record
       gives the worst setup and hold slack at the 16 ``GATE`` pins at ss and ff.
     - ``make macro-pins`` in the release runs of cb04a97 and 8bc18f1: enables +2.040 ns of setup
       at ss and +0.625 ns of hold at ff
   * - G4
     - The plan is silent on mutants. Sign-off mutates clock gate pins (release 1.1 mutant 11,
       ``SCE`` stuck at 1, survived) and ``w_en`` in the wrapper (mutant 8, caught). The 16 port
       gates add 32 such pins. ``GATE`` or ``SCE`` stuck at 1 keeps a port clock running and
       changes no port, so it survives unless sign-off sets it aside as an idle RAM pin. The
       release 1.1 margins are 29 of 30 against 26, and 18 of 20 against 14.
     - minor
     - The plan names that survivor and its reason for ``runs/mutants.rst``, and notes that
       ``GATE`` stuck at 0 stops the port and is caught by the workload run.
     - sign-off mutants on the gated RTL (29 of 30, 18 of 20, no mutant drawn on a port gate);
       the bench on hand-written port gate mutants, listed in ``runs/mutants.rst``
