Release 1.1
===========

Release 1.1 answers the integration review of release 1.0 (H1 to H4 and L1 to L5 in the design
review) without a change of function: a new core clock tree, balanced again on the routed
extraction, a transition limit on clock nets and SRAM inputs, every SRAM input buffered beside its
pin, lane and clock reports read with OCV, and a release target that builds and checks the
hand-off. Release 1.1 is tag release-1.1, commit 4c6f21a: the flow of commit 6c9002b with the
run's sign-off record.

The release run began on a clean clone of c8a8e87 with ``build/`` empty, on 7 threads, and ran
``make route``. Before the ECO stage the clone was moved to 6c9002b, whose only flow change is the
ECO stage's tree balance, so no earlier stage's inputs changed, and
``make signoff SIGNOFF_ARGS=--record`` went on from the ECO stage. The whole run took 163 min and
ended::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: passed

Every own check passed: latency, four-state check, scan shift, clock report, lane skew, macro pins
and the routed floorplan check. ``make release`` on the same clone and build then passed with its
manifest, and ``signoff run signoff/helena_chn.toml --release`` on the build, from a checkout of
4c6f21a beside the locked limits, in 42 min on 7 threads, ended ``SIGNOFF PASS helena_chn: 30
passed; not applicable: frozen, rebuilt, levels, faults`` (lock and record included).
``runs/signoff.csv`` is the run's record.

Run
---

The stages took, from the start at 12:58: synthesis and views 2 min, floorplan and scan 1 min,
placement 13 min, tree 3 min, timing repair 2 min, global routing 23 min, antenna 2 min, detailed
routing 32 min, the lane check on the routed database 1 min, the ECO stage 30 min, its lane check
2 min and finishing 2 min, then ``signoff run`` 40 min and the own checks 10 min. The stages up to
detailed routing printed the same logs as the candidate's run of fae5889 below, apart from run
times. Their databases up to timing repair are equal byte for byte. From global routing on they
differ from the candidate's (36 bytes longer, and shifted from about the middle of the file),
although the stages' logs, including wire length, vias and violations, agree.

Correction, made with release 1.2: the comparison above can't be reproduced. The candidate's build
was gone by then, and the build on hand that the comparison was taken for is the validation run's,
whose timing stage ran an older script and whose databases differ from release 1.1's from
``timing.odb`` on, with different logs. Two repeat runs of global routing, antenna repair and
detailed routing on release 1.1's ``timing.odb`` gave databases equal byte for byte to each other
and to release 1.1's (``runs/determinism.rst``). The stages are repeatable, and the sentences
above on equal and differing databases are withdrawn.

Detailed routing ended with 0 violations, and the ECO stage printed::

    ECO before: 2 slew and capacitance violations
    Balance: 6878 clk sinks, late arrivals at ss 2.680 to 3.167 ns, spread 0.742 ns
    Balance: 38 cell(s) resized, late arrivals at ss 2.680 to 3.081 ns, spread 0.656 ns; {clkbuf_16 to clkbuf_8} 21
      {clkbuf_8 to clkbuf_16} 3 {sdlclkp_2 to sdlclkp_4} 9 {clkbuf_8 to clkbuf_4} 1 {sdlclkp_1 to sdlclkp_2} 2
      {clkdlybuf4s15_2 to clkbuf_2} 2
    ECO: 7 load cell(s) of macro outputs moved to their pins
    ECO: 1 cells added, 34 resized
    ECO: repair detailed route took 5.8 min in 1 attempt(s)
    ECO: 53 net(s) break an antenna rule before antenna round 1
    ECO: 2 net(s) break an antenna rule before antenna round 2
    ECO: 1 net(s) break an antenna rule before antenna round 3
    ECO: 0 net(s) break an antenna rule before antenna round 4
    ECO after: 0 slew and capacitance violations
    ECO after: 0 routing violations

The timing stage added 61 hold buffers where release 1.0 added 199, and no delay cell on the
west lanes (21 in release 1.0), since the shift-mode hold check at their capture pins guards
nothing (see the specification's West lanes section). Sign-off reads +0.034 ns of shift hold at ff
there, the block's worst hold slack. The ECO stage's clean-up rounds for routing violations were
not needed, so they ran in no full run.

Core clock tree
---------------

The new tree was developed on the release 1.0 placement in the tree stage alone, each trial a run
of ``flow/cts.tcl`` of about 2.5 to 5 min on 6 threads, with the stage's own figures at ss on
placement parasitics (insertion from the ``clk`` pin, the port driver's 0.26 ns aside):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Insertion
     - Skew
     - Trim or pad cells
   * - Release 1.0
     - entries, 61 trunk buffers side by side, taps, gate copies, leaves, pads
     - 2.72 to 2.97 ns
     - 0.26 ns
     - 499 leaves padded, up to 1.2 ns
   * - 1
     - seven ``clkbuf_16`` stages (the first plan), trims at 0.1 ns
     - 3.41 to 4.07 ns
     - 0.65 ns
     - 361
   * - 2
     - entry and H1 to H3 as ``clkinv_16``, trims only
     - 2.73 to 3.17 ns
     - 0.44 ns
     - 310
   * - 3 to 7
     - sized by delay: H3 and taps, then trims, then gates and leaves, never past the latest
       branch
     - 2.84 to 3.11 ns
     - 0.27 ns
     - 140
   * - 9 (landed)
     - as 7, with the tree's own nets built to 0.32 ns of slew
     - 2.78 to 3.10 ns
     - 0.31 ns
     - 189

Trial 1 showed the review's first finding in full: seven buffer stages at 0.45 to 0.6 ns each.
Inverters for the four long stages took 0.6 ns off the insertion. Trims alone then padded most
gates towards one late branch, since a trim cell is a step of about 0.28 ns, and sizing the
branches by delay from the top down halved the number of trims and narrowed the spread. Splitting
a region's taps among several H3 inverters (trial 4) loaded the dense quarter's H2 net and made the
spread worse, so each region keeps one H3 inverter. Trial 8 crashed in its report after a gate had
been resized, and trial 9 is the same tree with that fixed.

On the routed database the tree spreads further than on placement estimates. The release 1.1
candidate (commit fae5889, the same flow without the ECO stage's balance) read 0.499 ns nominal
and 0.710 ns with OCV at ss, 0.010 ns over the limit. Its latest sink was a coefficient flop of
``u_filter`` and its earliest a flop of ``u_ifft``, in the two halves, so they share only the
entry. The spread grew from 0.31 ns at the tree stage to 0.50 ns routed, and the gate groups
showed no bias by cell: on the routed database with the flow's own extraction the latest leaf
behind each gate averaged 3.062 ns for ``sdlclkp_1``, 3.066 ns for ``sdlclkp_2`` and 3.040 ns for
``sdlclkp_4``, each group spreading over 0.45 ns. The sizing is done on placement estimates, and
the routes add a spread that it cannot see.

A second sizing of the gates and leaves on global-route parasitics was tried in the global-route
stage on the validation run's database: it left the leaves spread from 2.889 to 3.254 ns, about
as before, so it was not routed and not landed.

Two scratch sessions on the candidate's routed database with sign-off's ss parasitics then tried
resizing in place. Downsizing the earliest leaves made the spread worse (0.765 to 0.841 ns, the
latest late arrival less the earliest early one), since a smaller leaf lightens its gate, which
then speeds the leaf's siblings. Upsizing the cells on the latest branch, one at a time from the
leaf upwards, brought it to 0.665 ns in 40 changes.

That walk is now a step of the ECO stage (``flow/balance.tcl``), on the stage's extraction of the
routed wires, before its repair. It tries both neighbours of each cell in its kind, since on a
light leaf net a ``clkbuf_8`` is faster than a ``clkbuf_16``, and turns to the earliest branch
where nothing on the latest one helps. Tried first on a copy of the candidate's routed database
(32 min on 7 threads), it resized 38 cells and printed the same lines as the release run above,
and the clock report on an extraction of its ECO database read 0.407 ns nominal and 0.617 ns with
OCV at ss. The release run's ECO stage repeated it. The walk ended because no cell on the latest
branch (``u_spec``'s spectrum gate copy with three ``clkbuf_16`` leaves behind its ``clkbuf_16``
tap, all at their largest) or on the earliest one (an always-enabled copy on a tap of twelve gates
in ``u_ifft``) made the spread smaller. A trim cell put ahead of the earliest branches was tried in
a scratch session on that database and dropped: connecting a new cell removes the extracted parasitics of the net
it joins, so each trial read that net as an ideal wire.

The clock report on the release 1.1 layout with sign-off's parasitics gives at ss (delays late,
with the derate):

.. code-block:: text

    level cells  load pF      slew ns      delay ns      types
    1         1  0.248        0.272        0.338         clkinv_16 x1
    2         2  0.218-0.251  0.245-0.271  0.305-0.313   clkinv_16 x2
    3         4  0.221-0.331  0.245-0.342  0.301-0.386   clkinv_16 x4
    4        16  0.045-0.267  0.106-0.298  0.203-0.372   clkinv_16 x9, clkinv_8 x6, clkinv_4 x1
    5        57  0.020-0.155  0.122-0.287  0.332-0.494   clkbuf_16 x32, clkbuf_8 x21, clkbuf_4 x4
    6       365  0.004-0.049  0.055-0.311  0.223-0.569   clkbuf_2 x136, sdlclkp_2 x81, sdlclkp_4 x56, clkdlybuf4s15_2 x53, sdlclkp_1 x39
    7       528  0.002-0.099  0.043-0.288  0.261-0.462   clkbuf_16 x330, sdlclkp_1 x153, sdlclkp_2 x28, sdlclkp_4 x8, clkbuf_8 x6, clkbuf_4 x3
    8       224  0.002-0.107  0.043-0.186  0.214-0.405   clkbuf_16 x204, clkbuf_8 x19, clkbuf_4 x1
    insertion   2.555 to 2.961 ns late from the pin
    skew        0.406 ns nominal, latest late minus earliest late
    skew        0.617 ns with OCV, latest late minus earliest early less 0.055 ns of common path at clk_entry/Y
    transition  sink  nets worst 0.196 ns on clk_leaf_180_out, limit 0.22 ns, 0 over
    transition  trunk nets worst 0.348 ns on clk_h2_1_out, limit 0.40 ns, 0 over

Levels 6 to 8 mix gates, trim cells and leaves, because a trim cell adds a level to its branch.
The latest sink is now a flop of ``u_search`` and the earliest is still the ``u_ifft`` flop. The
nominal skew of 0.41 ns is above the aim of about half the budget (0.35 ns), and the reading with
OCV leaves 0.083 ns to the limit.

Validation run
--------------

A second build ran the same stages from the release 1.0 placement's scan database ahead of the
candidate, with the new placement script, to catch a failure early. Its ECO stage ended with 32
routing violations (spacing and shorts beside the ``fe_clk`` and ``ring_clk`` root nets, which
carry the tree builder's wider rule), stuck through the router's iterations. Destroying the wires
of the 24 nets in those violations and routing again cleared them in 13 min on 4 threads, on a
copy of that database. The candidate's own ECO stage ended with 0 violations and did not need it.
The validation run's sign-off failed only on its record (power against release 1.0's record),
with +0.394 ns of setup and +0.068 ns of hold.

Results
-------

Sign-off's figures and the own reports, each on its own layout with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2568f66)
     - Candidate (fae5889)
     - Release 1.1 (6c9002b)
   * - Verdict of ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``make signoff``
     - passed
     - failed: clock report (skew with OCV at ss)
     - passed
   * - Setup, func, ss / tt / ff
     - +0.409 / +0.437 / +0.438 ns
     - +0.392 / +0.440 / +0.441 ns
     - +0.392 / +0.440 / +0.441 ns
   * - Hold, func, ss / tt / ff
     - +0.357 / +0.131 / +0.053 ns
     - +0.324 / +0.156 / +0.073 ns
     - +0.359 / +0.164 / +0.073 ns
   * - Setup and hold, shift
     - setup +4.092 ns at ss, hold +0.053 ns at ff
     - setup +4.083 ns at ss, hold +0.144 / +0.089 / +0.034 ns at ss / tt / ff
     - setup +4.083 ns at ss, hold +0.144 / +0.089 / +0.034 ns at ss / tt / ff
   * - ``clk`` insertion from the pin, ss / tt / ff
     - 2.485-2.966 / 1.389-1.667 / 0.904-1.093 ns
     - 2.555-3.054 / 1.435-1.708 / 0.961-1.140 ns
     - 2.555-2.961 / 1.435-1.667 / 0.961-1.118 ns
   * - ``clk`` skew nominal, ss / tt / ff
     - 0.481 / 0.278 / 0.189 ns
     - 0.499 / 0.273 / 0.178 ns
     - 0.406 / 0.231 / 0.157 ns
   * - ``clk`` skew with OCV, ss / tt / ff
     - 0.744 / 0.427 / 0.287 ns
     - 0.710 / 0.393 / 0.259 ns
     - 0.617 / 0.351 / 0.238 ns
   * - Port driver ahead of the ``clk`` pin, ss
     - 0.278 ns
     - 0.238 ns
     - 0.238 ns
   * - ``fe_clk`` skew nominal and with OCV, insertion, ss
     - not read with OCV
     - 0.048 / 0.121 ns, 1.417-1.465 ns
     - 0.048 / 0.121 ns, 1.417-1.465 ns
   * - Worst clock net transition at ss, nets inside the tree / nets to clock pins
     - 0.769 ns (30 nets over 0.40 ns) / 0.188 ns
     - 0.348 ns / 0.196 ns
     - 0.348 ns / 0.196 ns
   * - Clock slew at register pins, tt (sign-off)
     - 123.6 ps
     - 123.4 ps
     - 123.4 ps
   * - ``clk`` tree cells
     - 6 entries, 61 trunk, 76 taps, 169 gates, 507 leaves, 499 pads
     - 1 entry, 2 H1, 4 H2, 16 H3, 57 taps, 365 gates, 563 leaves, 189 trims
     - as the candidate, 38 of them resized by the ECO stage
   * - Delay cells in the ``clk`` tree (clock report)
     - 653
     - 191 (134 ``clkbuf_2`` and 55 ``clkdlybuf4s15_2`` trims, 2 in the east matched delay)
     - 191 (136 ``clkbuf_2`` and 53 ``clkdlybuf4s15_2`` trims, 2 in the east matched delay)
   * - Clock network power, sign-off (tt, workload activity)
     - 21.85 mW
     - 17.29 mW
     - 17.30 mW
   * - Total power, sign-off
     - 151.35 mW
     - 146.67 mW
     - 146.69 mW
   * - Worst SRAM input slew, ss / tt / ff
     - 0.529 / 0.360 / 0.257 ns (``addr1``, no buffer beside the pin)
     - 0.125 / 0.078 / 0.058 ns on data pins, 0.196 / 0.122 ns on ``clk0`` at ss / tt
     - 0.125 / 0.078 / 0.058 ns on data pins, 0.196 / 0.122 / 0.087 ns on ``clk0``
   * - SRAM paths at ss, worst slack (largest arc tolerated)
     - not reported
     - read address +5.96 ns (setup 6.06), write +4.40 ns (4.50), read data +0.90 ns
       (clock-to-output 1.40)
     - read address +6.09 ns (setup 6.19), write +4.39 ns (4.50), read data +0.90 ns
       (clock-to-output 1.40)
   * - East window with OCV, ss / tt / ff
     - -0.347 to -0.009 / -0.202 to -0.037 / -0.142 to -0.038 ns
     - -0.358 to +0.008 / -0.213 to -0.040 / -0.148 to -0.041 ns
     - -0.358 to +0.008 / -0.213 to -0.040 / -0.148 to -0.041 ns
   * - West band with OCV (OCV-free), ss
     - 0.380 (0.056) ns
     - 0.215 (0.025) ns
     - 0.215 (0.025) ns
   * - Hold buffers from the timing stage, west-lane delay cells
     - 199, 21
     - 61, 0
     - 61, 0
   * - Cell area
     - 616,688 um2
     - 615,499 um2
     - 615,303 um2
   * - IR drop (sign-off, 1.80 V)
     - 0.46% (8.3 mV)
     - 0.36% (6.5 mV)
     - 0.36% (6.5 mV)

The candidate and release 1.1 share every stage up to detailed routing, so the lanes, the
front-end tree and the figures set before the ECO stage are equal. The balance moved the
``clk`` skew and insertion, the macro read-address slack through the clock arrival at the macros,
and hold at ss and tt.

OpenSTA's power groups on the same activity (``make power-report``, tt, sign-off's parasitics and
the workload's switching activity) agree with sign-off's clock figure to 0.001 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Candidate (mW)
     - Release 1.1 (mW)
   * - Clock network
     - 21.849
     - 17.287
     - 17.303
   * - Registers
     - 23.893
     - 23.890
     - 23.890
   * - Combinational
     - 29.095
     - 28.982
     - 28.983
   * - Macros (Liberty only, without sign-off's 5 mW a macro)
     - 35.491
     - 35.491
     - 35.491
   * - Total
     - 110.326
     - 105.650
     - 105.667

Release target
--------------

``make release`` on the release clone and build (7 threads) passed in 13 min and wrote its
manifest. It built every view, then ran the lane-skew, clock and latency reports (``LATENCY PASS
40``), the model check and the delivered-timing run. The model check's largest error was 0.0016 ns
against 0.030 ns, with the east lanes 0.234 to 0.237 ns pessimistic at ss, 0.133 to 0.134 ns at tt
and 0.090 to 0.091 ns at ff against their bound of 0.350 ns. The delivered netlist, SPEF and SDC
reproduced sign-off's worst setup and hold slack in both modes at every corner within 0.000001 ns,
with 0 of 1,494 (func) and 0 of 1,417 (shift) constraint lines differing from what sign-off timed.
The manifest lists 31 files and names three paths of the clone that differed from its commit: the
renewed record and the two pictures, which had been drawn from the build just before. Excerpts are
in ``runs/handoff_reports.rst``.

On the candidate's build the same target stopped at its clock report, as it fails at its first
failing step, and its later steps passed when run one by one.

Candidate run
-------------

The candidate, commit fae5889, ran ``make signoff SIGNOFF_ARGS=--record`` in one piece on a clean
checkout with ``build/`` empty, on 7 threads, in 163 min, and ended::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    CLOCK REPORT FAIL: ss_100C_1v60: clk skew with OCV 0.710 ns over 0.7 ns
    make signoff: failed: clock-report

Every other own check passed, and ``signoff run --release`` on its build, from a checkout of
13e56b4 with its record, ended SIGNOFF PASS (30 checks). Its ECO stage printed the lines above
without the balance.

Still open
----------

- The ``clk`` skew read nominally is 0.406 ns at ss, above the aim of about half the 0.7 ns
  budget, although both readings are within the limit. The balance ended on branches whose cells
  are all at their largest, and the earliest branches would need a trim cell, which the ECO
  stage does not add.
- The ECO stage's clean-up rounds for routing violations (commit f88ea3e) were shown on a copy of
  the validation run's database only. The release run did not need them.
