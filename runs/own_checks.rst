Own checks seen failing
=======================

Each of the project's own checks was run once on a bad input, in a scratch copy under ``build/``,
and failed as it should. The earlier bad inputs were not kept. Those of the utilization test, of
the release manifest, of the power report, of the four-state check's read data between reads and
of the model check's east lanes are kept in ``tests/cases/``, as scripts, patches, or sed and awk
edits, so that you can run them again (see Kept cases below), and so is the layer test.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - Flow gate: constraint that matches nothing
     - ``u_fifo/u_wr_gray/*`` renamed ``u_wr_grey/*`` in the SDC
     - floorplan stage stopped on STA-0349 and STA-0473
   * - Flow gate: unconstrained endpoint
     - output delays of ``irq`` removed
     - ``check_setup`` reported ``irq`` unconstrained, stage stopped
   * - Flow gate: illegal macro
     - ``u_snap_1`` moved down 1 um, and separately 100 um west
     - "top edge off the 6.9 um grid", and "u_snap_0 overlaps u_snap_1"
   * - Flow gate: unconnected supply
     - VPWR of ``u_east_clk_buf`` disconnected, and separately every met4 to met5 via on VDD deleted
     - placement stopped on the loose pin, and on PSM-0069
   * - ``scripts/check_floorplan.tcl``
     - ``u_snap_2`` turned to R0 in a copy of ``place.odb``
     - orientation and grid failures, exit 1
   * - ``scripts/latency_report.sh``
     - ``--bound 39``; an ``east_tx`` copy with nine extra stages; one that adds two stages after
       every second core reset
     - "latency 40 cycles exceeds 39", total 49, "latency moves by 2 cycles across resets"
   * - ``scripts/xcheck.sh``
     - a ``ring_node`` copy with the reset taken off ``line_valid``
     - ``ring_out_valid`` unknown for 7 ring cycles, exit 1
   * - ``model/check_model.py``
     - 15 single edits of a copy of the model (R1 coefficient order, no stage-0 quarter scaling,
       wrapping sums, half-up search rounding, and others)
     - each failed its check, exit 1

   * - ``scripts/check_floorplan.tcl``, chains
     - the placed database in which the first stitching script had left the 1,234 enable flops
       (``sedfxtp``) off the chains
     - "6280 of 7514 scan flops on the chains", exit 1
   * - ``scripts/scan_shift.sh``
     - a copy of the placed netlist with one scan input moved past a flop, another with one scan
       input tied low, a chain list whose lengths do not match the netlist, a missing netlist, a
       malformed chain list, and time limits of 3 and 12 s
     - chain 4 measured 1008 against 1009; chain 2 matched at no delay; "the chains list ... the
       netlist has ... scan flops"; and each input fault named, all with exit 1
   * - ``scripts/clock_report.sh``
     - the placed database, which has no clock tree; the first clock-tree database, whose core
       tree misses its limits; a missing database, SPEF or corner view; a SPEF without the clock
       nets
     - "no clock tree under clk, fe_clk, ring_clk"; the misses by corner; the missing file
       named; "1053 of 1054 clock net drivers have no parasitics", all with exit 1
   * - ``scripts/power_report.sh``, macro ports
     - Release 1.1's database and sign-off folder, with each case's copy of a file beside links
       to the rest. ``tests/cases/power_halved_clock.sed`` edits the activity file so that it
       sets ``u_snap_0/u_macro/clk0`` to half rate after it has annotated the pins, and the timer
       keeps 1.6e8 toggles/s as it would on a gated clock that it does not see.
       ``power_missing_select.sed`` deletes the entry of ``u_spec_3/u_macro/csb1``, and
       ``power_view_no_rise_energy.sed`` was applied in place to the tt SRAM view in
       ``build/flow/views/`` for one run, then undone. A sign-off folder without
       ``activity/activity.tcl`` was also tried. Each was run as ``sed -f CASE.sed FILE >
       COPY``, then ``scripts/power_report.sh --signoff COPY_FOLDER --threads 3 final.odb``.
     - "u_snap_0/u_macro: 3.314 mW from the view's clock edges against the timer's 4.419 mW
       internal power, the timer clocks clk0 at 1.6000e+08 against 8.0000e+07 toggles/s" and
       "macro clock edges 34.245 mW against the timer's 35.349 mW internal power, more than 2%
       apart", beside the clock pin check's miss on the same pin; "no activity for
       u_spec_3/u_macro/csb1"; "no scalar internal rise_power on clk0 in the SRAM view"; the
       missing file named; all with exit 1. An activity file whose macro clock entry is halved
       where it stands passes, because the timer is then given the same rate and both figures
       fall to 34.245 mW.
   * - ``scripts/check_floorplan.tcl``, outline and gaps
     - ``u_snap_1`` moved 40 um west in a copy of the closure floorplan's placed database
     - three failures: its edges off the 6.9 um grid, "north gap at 848.70 um 29.00 um wide, 60
       um at least", and "53 macro nets on 62 of 56 met2 and 28 met4 tracks after adjustment,
       50% at most"; on the first pass's ``place.odb`` it fails 16 items
   * - ``scripts/lane_skew.sh``
     - the east matched delay swapped from ``clkdlybuf4s25_1`` to ``clkbuf_2`` in a copy of the
       first pass's final database
     - ``LANE SKEW FAIL: ss_100C_1v60: east east_valid +0.663 ns after +0.40 ns`` (a first try
       with ``dlygate4sd3_1`` passed at -0.748 ns, inside the window)
   * - ``scripts/model_check.sh``
     - the ff model passed off as the ss one
     - ``MODEL CHECK FAIL: func ss_100C_1v60: 156 miss(es), first: fe_i[0]: model -0.384 ns from
       flat``
   * - ``scripts/model_check.sh``, east lanes
     - release 1.1's six models, whose ``func`` east arcs still held the clock path shared with
       ``east_clk``; and the new ``func`` ss model with 0.05 ns added to the rise of
       ``east_valid`` by ``tests/cases/model_east_valid_late.awk`` (see Kept cases)
     - ``MODEL CHECK FAIL: func ss_100C_1v60: 76 miss(es), first: east_i[0]: model -0.235 ns
       from flat``, with 76 misses at tt and at ff too; and ``east_valid: model +0.047 ns from
       flat`` (hold), exit 1 in both
   * - East multicycle assertions in the testbench
     - a copy of ``east_tx`` with ``east_clk`` inverted, and one with ``east_valid`` and
       ``east_frame`` on the falling edge
     - ``ERROR east_clk changed to 0 while clk is 1`` and ``ERROR east lanes changed 6.250 ns
       after the last rising edge of east_clk``, BENCH FAIL in both

   * - ``scripts/check_floorplan.tcl``, utilization
     - release 1.1's ``floorplan.odb`` with 50 rows (136 um) cut off the north edge of the core,
       checked with release 1.1's ``place.odb``
     - "at the floorplan 49.47% within 44 to 48%" and "core and macro places in
       build/flow/place.odb as in build/cases/floorplan_cut_core.odb" failed, exit 1
   * - ``scripts/check_floorplan.tcl``, routing layers
     - a copy of ``flow/settings.tcl`` with ``signal_layers`` met1-met5 and ``clock_layers``
       met3-met5, and a copy of ``place.odb`` with its highest signal and clock routing layer
       raised to met5 and a 1.6 um met3 strap added to VSS (``tests/cases/floorplan_layers.sh``);
       also ``floorplan.odb``, which records no layer range
     - "signal setting layers met1 to met5 within met1 to met4" and the clock line, then
       "database layers met1 to met5 within met1 to met4", the clock line and "found 1 STRIPE on
       met3" failed, exit 1 in both; on ``floorplan.odb`` "database layers not recorded" for
       signals and clocks, among its other misses
   * - ``scripts/release_manifest.sh``
     - a clone with ``flow/settings.tcl`` modified, one with an untracked file, and one checked
       against ``--commit HEAD~1``
     - "1 path(s) modified or untracked in the checkout" in the first two, "the checkout is at
       835179c..., not at HEAD~1" in the third, each with exit 1
   * - ``scripts/xcheck.sh``, ``dout1`` between reads
     - a ``spec_acc`` copy that answers a ring read of the spectrum one cycle late, from its
       read-data flops loaded again two edges after the read
     - ``ring_out`` unknown for 4 ring cycles while ``ring_out_valid`` is high, XCHECK FAIL, exit
       1; XCHECK PASS on a copy of the bench without the unknown ``dout1``
   * - ``scripts/macro_pins.sh``, port clock gate enables
     - its own first pattern for the gates, ``u_snap_*/u_*_gate``, which also matched
       ``u_snap_writer/u_writer_gate``, on the trial timing-stage database of the gated RTL
     - "stopped: 17 port clock gate enables found, 16 expected", MACRO PINS FAIL, exit 1. The
       negative-slack branch was not seen failing.

The supply gate also caught a real fault on its first runs: ``repair_design`` had used
``probe_p_8`` cells, which carry met5 shapes, and the flow now excludes them.

Kept cases
----------

The utilization case needs a floorplan and a placed database in ``build/flow/``. It was run on
release 1.1's databases, linked from its build, and ``tests/cases/floorplan_cut_core.tcl`` writes the
cut copy to ``build/cases/``::

    openroad -no_init -no_splash -threads 1 -exit tests/cases/floorplan_cut_core.tcl
    CHECK_DATABASE=build/flow/place.odb CHECK_FLOORPLAN=build/cases/floorplan_cut_core.odb \
      openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

It printed::

    Utilization
      FAIL  at the floorplan 49.47% within 44 to 48%: cells 442294 um2 and macros 2276308 um2 in a core of 5495327 um2
      note  left out at the floorplan: 47833 tapvpwrvgnd_1
      FAIL  core and macro places in build/flow/place.odb as in build/cases/floorplan_cut_core.odb
      note  in build/flow/place.odb 47.73%, -1.74 points from the floorplan: cells 546146 um2 and macros 2276308 um2
    ...
    Floorplan check FAILED: 2 item(s)

On the same databases uncut, the commands of ``make check-floorplan`` and ``make check-routed``
(on 4 threads) pass. The floorplan holds 442,294 um2 of cells and 2,276,308 um2 of macros in
5,913,540 um2 of core, which is 45.97%. The figure is 47.73% after placement and 48.90% in the
final database, and only the floorplan's figure is held to the window. The 47,833 tap cells and
the fill are left out of every figure.

``tests/cases/floorplan_layers.sh`` needs ``floorplan.odb`` and ``place.odb`` in ``build/flow/``.
It runs the check from a scratch folder in ``build/cases/`` that holds a copy of the settings with
both layer ranges widened to met5, and on a copy of ``place.odb`` that
``tests/cases/floorplan_layers.tcl`` writes with the database's signal and clock layers raised to
met5 and a met3 strap on VSS. It expects a pass on the built settings and database, and exactly
the named failures on each copy. On commit 6b4295a, with the databases of ``make place`` at
291f6fc, it took 67 s and printed these lines (the routing-layer lines of the first case, the failures
of the other two, with the long lines cut)::

    == settings and database as built, PASS expected
      pass  signal setting layers met1 to met4 within met1 to met4
      pass  clock setting layers met3 to met4 within met1 to met4
      pass  database layers met1 to met4 within met1 to met4
      pass  database clock layers met3 to met4 within met1 to met4
      pass  supply top layer met5, the grid's top layer met5 expected
      pass  632 supply straps on met4
      pass  141 supply straps on met5
      pass  supply wires only as straps on met4 and met5, met1 rails and 97420 via-stack patches ...
    Floorplan check passed
    == signal layers met1-met5 and clock layers met3-met5 in the settings, FAIL expected
      FAIL  signal setting layers met1 to met5 within met1 to met4
      FAIL  clock setting layers met3 to met5 within met1 to met4
    Floorplan check FAILED: 2 item(s)
    == database layers up to met5 and a met3 strap, FAIL expected
      FAIL  database layers met1 to met5 within met1 to met4
      FAIL  database clock layers met3 to met5 within met1 to met4
      FAIL  supply wires only as straps on met4 and met5, met1 rails and 97420 via-stack patches
            of 2 um at most, found 1 STRIPE on met3
    Floorplan check FAILED: 3 item(s)
    layer cases: every case gave its expected verdict

The via-stack patches are the met2 and met3 shapes that pdngen puts in each stack from a met1
rail to a met4 strap (1.54 x 0.37 um and 1.58 x 0.33 um). The check on the floorplan's own
database, which has no placement and no recorded layer range, failed 12 items, two of them the
layer ranges. ``make check-routed`` at 483fb88, on the final database of ``make finish`` run from
that placement with the same flow files, passed with the same routing-layer lines and counts
(632 and 141 straps, 97,420 patches) in 42 s. No sign-off run was made on that database.

``tests/cases/manifest_clone.sh`` clones the checked-out commit into ``build/cases/``, gives the
clone a stand-in sign-off report and a one-file hand-off folder, and runs the manifest on each
case. On commit 835179c it printed::

    == runs/signoff.csv renewed, PASS expected
    release manifest: runs/signoff.csv renewed by this run, sha256 e58f38589dcdebabc25756e4c7eda17bf1f5f220992daac9e1ec8bfd40aa1f69
    RELEASE MANIFEST PASS
    == flow/settings.tcl modified, FAIL expected
    RELEASE MANIFEST FAIL: 1 path(s) modified or untracked in the checkout, first:  M flow/settings.tcl
    == untracked notes.txt, FAIL expected
    RELEASE MANIFEST FAIL: 1 path(s) modified or untracked in the checkout, first: ?? notes.txt
    == commit HEAD~1 named, FAIL expected
    RELEASE MANIFEST FAIL: the checkout is at 835179ce9852a99699c586f83ff122fd493a3ee5, not at HEAD~1 (fcc09730c09081fc9de5f7875d8b31ffa208918d)
    manifest cases: every case gave its expected verdict

The four-state case needs no build. ``tests/cases/xcheck_late_read/run.sh`` makes the late-read
copy of ``rtl/spec_acc.sv`` from the patch beside it and a copy of ``tests/xcheck/xcheck_tb.sv``
without the block that sets ``dout1`` unknown after every ``clk`` edge, both under
``build/cases/xcheck_late_read/``. It then runs ``scripts/xcheck.sh --swap --bench`` on each bench.
The bad read is the ring read of ``SPECTRUM`` at 0x8081 after the sweep, which is served by
``u_spec_0``. The copy takes the word at the second edge after the read. The port's gated clock
stops after the read, so without the assignment the model still holds the word at that edge. On
commit 4fff3f3 it printed::

    == held, PASS expected
    xcheck: 223325 ns ring read  0x8081 status 1 data 0x000000a4
    ring_out with ring_out_valid high                     0  failed on any
    XCHECK PASS
    == unknown, FAIL expected
    xcheck: MISS 223100 ns ring_out = xxxxxxxx while ring_out_valid is high
    xcheck: 223325 ns ring read  0x8081 status 1 data 0xxxxxxxxx
    ring_out with ring_out_valid high                     4  failed on any
    XCHECK FAIL
    late read: every case gave its expected verdict

The unchanged RTL on the bench with the unknown ``dout1`` gives XCHECK PASS and reads 0x000000a4
at 0x8081, the same word as the held run. Each run of the check takes about 15 s.

``tests/cases/model_east_valid_late.awk`` adds 0.05 ns to ``east_valid``'s rise table in a copy
of a ``func`` model and stops unless it made exactly that edit. On commit 16ef51a, which became
05a92fb when the branch moved onto main with the same flow and check scripts, with release 1.1's
database and sign-off parasitics in ``build/``, the six models from their ``build/handoff/``
targets and the folder from ``make release-model-views``, it was run as::

    mkdir -p build/cases/model_east
    cp -P build/checks/release/views/* build/cases/model_east/
    rm build/cases/model_east/helena_chn_func_ss_100C_1v60.lib
    awk -f tests/cases/model_east_valid_late.awk build/handoff/helena_chn_func_ss_100C_1v60.lib \
      > build/cases/model_east/helena_chn_func_ss_100C_1v60.lib
    scripts/model_check.sh --views build/cases/model_east --mode func --corner ss_100C_1v60 \
      --build build/cases/model_east_check

It printed::

      east_valid     east_clk data      -0.394    -0.393   +0.001      -0.356    -0.309   +0.047
    MODEL CHECK FAIL: 1 miss(es), first: east_valid: model +0.047 ns from flat
    MODEL CHECK FAIL: func ss_100C_1v60: 1 miss(es), first: east_valid: model +0.047 ns from flat

The setup side did not move (+0.001 ns, as on the unedited model), because ``east_valid``'s latest
edge is its fall, which the edit leaves alone.
