Release 1.1 candidate
=====================

Release 1.1 answers the integration review of release 1.0 (H1 to H4 and L1 to L5 in the design
review) without a change of function: a new core clock tree, a transition limit on clock nets and
SRAM inputs, every SRAM input buffered beside its pin, lane and clock reports read with OCV, and a
release target that builds and checks the hand-off. The candidate is commit fae5889.
``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of that commit, with ``build/``
empty, on 7 threads, in 163 min, and ended::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    CLOCK REPORT FAIL: ss_100C_1v60: clk skew with OCV 0.710 ns over 0.7 ns
    make signoff: failed: clock-report

Every other own check passed (latency, four-state check, scan shift, lane skew, macro pins,
routed floorplan check). ``signoff run signoff/helena_chn.toml --release`` on the same build, from
a checkout of 13e56b4 (fae5889 with the renewed record) with the locked limits beside it, 6 threads,
43 min, ended ``SIGNOFF PASS helena_chn: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` (lock and record included). The core tree meets its skew limit read nominally but misses the skew
read with OCV at ss by 0.010 ns, so release 1.1 is not tagged. ``runs/signoff.csv`` is the run's
record (commit 13e56b4).

Run
---

The stages took, from the start at 09:03: synthesis and views 1 min, floorplan and scan 2 min,
placement 12 min, tree 4 min, timing repair 3 min, global routing 25 min, antenna 3 min,
detailed routing 35 min, the lane check on the routed database 1 min, the ECO stage 33 min and
finishing 2 min, then ``signoff run`` 35 min and the own checks 9 min. Detailed routing ended with
0 violations, and the ECO stage printed::

    ECO before: 2 slew and capacitance violations
    ECO: u_snap_2/u_macro/dout1[8] drives 34.34 fF against 27.56 fF; moving its loads to the pin
    ECO: u_spec_1/u_macro/dout1[12] drives 30.01 fF against 27.56 fF; moving its loads to the pin
    ECO: 7 load cell(s) of macro outputs moved to their pins
    ECO: repair detailed route took 6.2 min in 1 attempt(s)
    ECO: 53 net(s) break an antenna rule before antenna round 1
    ECO: 2 net(s) break an antenna rule before antenna round 2
    ECO: 1 net(s) break an antenna rule before antenna round 3
    ECO: 0 net(s) break an antenna rule before antenna round 4
    ECO after: 0 slew and capacitance violations
    ECO after: 0 routing violations

The timing stage added 61 hold buffers where release 1.0 added 199, and no delay cell on the
west lanes (21 in release 1.0), since the shift-mode hold check at their capture pins guards
nothing (see the specification's West lanes section). Sign-off reads +0.034 ns of shift hold at ff
there, the block's worst hold slack.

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

On the routed database the tree spreads further than on placement estimates. The clock report on
the candidate's layout with sign-off's parasitics gives at ss (delays late, with the derate):

.. code-block:: text

    level cells  load pF      slew ns      delay ns      types
    1         1  0.248        0.272        0.338         clkinv_16 x1
    2         2  0.218-0.251  0.245-0.271  0.305-0.313   clkinv_16 x2
    3         4  0.221-0.331  0.245-0.342  0.301-0.386   clkinv_16 x4
    4        16  0.045-0.262  0.106-0.293  0.203-0.368   clkinv_16 x9, clkinv_8 x6, clkinv_4 x1
    5        57  0.020-0.155  0.122-0.309  0.332-0.510   clkbuf_16 x30, clkbuf_8 x23, clkbuf_4 x4
    6       365  0.004-0.049  0.055-0.328  0.232-0.570   clkbuf_2 x134, sdlclkp_2 x86, clkdlybuf4s15_2 x55, sdlclkp_4 x51, sdlclkp_1 x39
    7       528  0.002-0.099  0.043-0.288  0.265-0.462   clkbuf_16 x331, sdlclkp_1 x155, sdlclkp_2 x30, clkbuf_8 x5, sdlclkp_4 x4, clkbuf_4 x3
    8       224  0.002-0.107  0.043-0.186  0.244-0.405   clkbuf_16 x223, clkbuf_8 x1
    insertion   2.555 to 3.054 ns late from the pin
    skew        0.499 ns nominal, latest late minus earliest late
    skew        0.710 ns with OCV, latest late minus earliest early less 0.055 ns of common path at clk_entry/Y
    MISS  clk skew with OCV 0.710 ns over 0.7 ns

Levels 6 to 8 mix gates, trim cells and leaves, because a trim cell adds a level to its branch.
The latest sink is a coefficient flop of ``u_filter`` and the earliest a flop of ``u_ifft``, in
the two halves, so they share only the entry. The spread grew from 0.31 ns at the tree stage to
0.50 ns routed, and the gate groups show no bias by cell: on the routed database with the flow's
own extraction the latest leaf behind each gate averaged 3.062 ns for ``sdlclkp_1``, 3.066 ns for
``sdlclkp_2`` and 3.040 ns for ``sdlclkp_4``, each group spreading over 0.45 ns. The sizing is
done on placement estimates, and the routes add a spread that it cannot see.

A second sizing of the gates and leaves on global-route parasitics was tried in the global-route
stage on the validation run's database: it left the leaves spread from 2.889 to 3.254 ns, about
as before, so it was not routed and not landed.

Two scratch sessions on the candidate's routed database with sign-off's ss parasitics tried
resizing in place, without legalization or new routes, so only the pins' capacitance changed.
Measured as the latest late arrival at a register clock pin minus the earliest early one (0.765 ns
before, 0.710 ns once the clock report takes off the 0.055 ns of common path):

- Downsizing the earliest leaves, where their own sinks stayed under the latest, made it worse,
  0.841 ns after 108 leaves. A smaller leaf lightens its gate, which then speeds the leaf's
  siblings.
- Upsizing the cells on the latest branch, one at a time from the leaf upwards, brought it to
  0.665 ns in 40 changes, nearly all copies of the coefficient gates going from ``sdlclkp_1`` or
  ``sdlclkp_2`` to the next size. The latest sink moved from ``u_filter`` to ``u_search``.

So the late outliers are weak gate copies that the tree stage chose on placement estimates, and a
scripted step on the routed database that upsizes the latest branches, legalizes the wider cells
and routes their nets again is expected to bring the skew read with OCV to about 0.61 ns.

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

Sign-off's figures and the own reports, release 1.0 against the candidate, each on its own
layout with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (2568f66)
     - Candidate (fae5889)
   * - Verdict of ``signoff run``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``make signoff``
     - passed
     - failed: clock report (skew with OCV at ss)
   * - Setup, func, ss / tt / ff
     - +0.409 / +0.437 / +0.438 ns
     - +0.392 / +0.440 / +0.441 ns
   * - Hold, func, ss / tt / ff
     - +0.357 / +0.131 / +0.053 ns
     - +0.324 / +0.156 / +0.073 ns
   * - Setup and hold, shift
     - setup +4.092 ns at ss, hold +0.053 ns at ff
     - setup +4.083 ns at ss, hold +0.144 / +0.089 / +0.034 ns at ss / tt / ff
   * - ``clk`` insertion from the pin, ss / tt / ff
     - 2.485-2.966 / 1.389-1.667 / 0.904-1.093 ns
     - 2.555-3.054 / 1.435-1.708 / 0.961-1.140 ns
   * - ``clk`` skew nominal, ss / tt / ff
     - 0.481 / 0.278 / 0.189 ns
     - 0.499 / 0.273 / 0.178 ns
   * - ``clk`` skew with OCV, ss / tt / ff
     - 0.744 / 0.427 / 0.287 ns
     - 0.710 / 0.393 / 0.259 ns
   * - Port driver ahead of the ``clk`` pin, ss
     - 0.278 ns
     - 0.238 ns
   * - Worst clock net transition at ss, nets inside the tree / nets to clock pins
     - 0.769 ns (30 nets over 0.40 ns) / 0.188 ns
     - 0.348 ns / 0.196 ns
   * - Clock slew at register pins, tt (sign-off)
     - 123.6 ps
     - 123.4 ps
   * - ``clk`` tree cells
     - 6 entries, 61 trunk, 76 taps, 169 gates, 507 leaves, 499 pads
     - 1 entry, 2 H1, 4 H2, 16 H3, 57 taps, 365 gates, 563 leaves, 189 trims
   * - Delay cells in the ``clk`` tree (clock report)
     - 653
     - 191 (134 ``clkbuf_2`` and 55 ``clkdlybuf4s15_2`` trims, 2 in the east matched delay)
   * - Clock network power, sign-off (tt, workload activity)
     - 21.85 mW
     - 17.29 mW
   * - Total power, sign-off
     - 151.35 mW
     - 146.67 mW
   * - Worst SRAM input slew, ss / tt / ff
     - 0.529 / 0.360 / 0.257 ns (``addr1``, no buffer beside the pin)
     - 0.125 / 0.078 / 0.058 ns on data pins, 0.196 / 0.122 ns on ``clk0`` at ss / tt
   * - East window with OCV, ss / tt / ff
     - -0.347 to -0.009 / -0.202 to -0.037 / -0.142 to -0.038 ns
     - -0.358 to +0.008 / -0.213 to -0.040 / -0.148 to -0.041 ns
   * - West band with OCV (OCV-free), ss
     - 0.380 (0.056) ns
     - 0.215 (0.025) ns
   * - Hold buffers from the timing stage, west-lane delay cells
     - 199, 21
     - 61, 0
   * - Cell area
     - 616,688 um2
     - 615,499 um2
   * - IR drop (sign-off, 1.80 V)
     - 0.46% (8.3 mV)
     - 0.36% (6.5 mV)

OpenSTA's power groups on the same activity (``make power-report``, tt, sign-off's parasitics and
the workload's switching activity) agree with sign-off's clock figure to 0.001 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Candidate (mW)
   * - Clock network
     - 21.849
     - 17.287
   * - Registers
     - 23.893
     - 23.890
   * - Combinational
     - 29.095
     - 28.982
   * - Macros (Liberty only, without sign-off's 5 mW a macro)
     - 35.491
     - 35.491
   * - Total
     - 110.326
     - 105.650

Release target
--------------

``make release`` on the candidate's build (6 threads) wrote every view in 4 min and stopped at its
clock report, after 396 s, as the target fails at its first failing step. Its later steps were
then run one by one on the same build in 370 s: ``LATENCY PASS 40``; the model check passed,
largest error 0.0016 ns against 0.030 ns, with the east lanes 0.234 to 0.237 ns pessimistic at
ss, 0.133 to 0.134 ns at tt and 0.090 to 0.091 ns at ff against their bound of 0.350 ns; and the
delivered netlist, SPEF and SDC reproduced sign-off's worst setup and hold slack in both modes at
every corner to the sixth decimal, with 0 of 1,494 (func) and 0 of 1,417 (shift) constraint lines
differing from what sign-off timed. The manifest was not written. Excerpts are in
``runs/handoff_reports.rst``.

Still open
----------

- The ``clk`` skew read with OCV is 0.710 ns at ss against 0.7 ns, and 0.499 ns nominal against the
  aim of about half the budget. Upsizing the latest branches on the routed database is the next
  step (see above).
- The ECO stage's clean-up step for violations that the last detailed route leaves (commit
  f88ea3e) was shown on a copy of the validation run's database only, not in a full run.
- No manifest was written for the candidate's hand-off, since ``make release`` stopped at the
  clock report.
- Release 1.1 is not tagged, and the README names release 1.0 as the signed-off release.
