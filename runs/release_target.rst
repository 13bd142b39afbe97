Release target on the release 1.0 build
=======================================

``make release`` ran in a checkout of 580d602 with no local change, on a copy of the release 1.0
build: the routed database of 2568f66 and the output of its sign-off run (SIGNOFF PASS), with
sign-off's parasitics. The view sessions ran three at a time on one thread each, and the reports
and checks one after another on two threads. It ended::

    release manifest: commit 580d602bf96546c3b7c39bbd08f98faad85c9ac7, tree clean, sign-off PASS
    release manifest: 31 files in build/handoff/manifest.txt
    RELEASE MANIFEST PASS
    make release: passed in 879 s, manifest build/handoff/manifest.txt

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Sign-off inputs, copies of the database, GDS and SPEF
     - 2 s
   * - DEF, netlist, abstract, six SDC and six models (13 sessions)
     - 4 min 11 s
   * - ``make lane-skew``
     - 2 min 29 s
   * - ``make clock-report``
     - 2 min 42 s
   * - ``make latency``
     - 21 s
   * - ``make model-check``
     - 3 min 45 s
   * - ``make delivered-timing``
     - 1 min 6 s
   * - Inputs again, manifest
     - 3 s
   * - Total
     - 14 min 39 s

An earlier passing run of 7f416c1, which differs only in how make is called for the views and
reports, took 16 min 41 s on the same build and gave the same figures. The lane-skew report runs
the three clock-report sessions again for its own figures, so about 2.5 min of the total is
repeated work.

Constraints
-----------

Sign-off calls ``at_mean_arrival`` in a session of its own for each corner, so each corner has its
own reference registers. The release 1.0 hand-off chose one register for each clock with all
three corners loaded.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.0 hand-off
     - ss (sign-off)
     - tt (sign-off)
     - ff (sign-off)
   * - ``clk``
     - ``u_spec/power[49]$_DFF_P_``
     - ``u_filter/g_coef[35].value[10]$_DFF_P_``
     - ``u_spec/power[44]$_DFF_P_``
     - ``u_ifft/outer_buffer[4][8]$_DFF_P_``
   * - ``fe_clk``
     - ``u_fifo/memory[8][15]$_DFFE_PP_``
     - ``u_fifo/u_rd_gray/q[4]$_DFF_PN0_``
     - ``u_fifo/memory[8][15]$_DFFE_PP_``
     - ``u_fifo/memory[4][13]$_DFFE_PP_``
   * - ``ring_clk``
     - ``u_ring/answer_rdata[21]$_DFFE_PP_``
     - ``u_ring/answer_rdata[21]$_DFFE_PP_``
     - ``u_ring/line_byte[126]$_DFF_P_``
     - ``u_ring/line_byte[126]$_DFF_P_``

Each pin is the register's ``CLK``. Timed with the delivered netlist and SPEF at ss in
``func``, the release 1.0 SDC (with the clocks propagated) gave sign-off's worst slacks exactly,
yet 30 lines of its constraints, as the timer writes them back, differed from sign-off's at that
corner. The release now renders each mode at each corner in a session loaded as sign-off loads
it. The rendered SDC name the pins above for ss, tt and ff, in both modes.

Delivered timing
----------------

``make delivered-timing`` loaded only the delivered netlist, SPEF and SDC with the kit's Liberty
views, and compared them with ``report.json`` of the sign-off run, with a tolerance of 0.001 ns.
Every slack equalled sign-off's to the sixth decimal, and no line of the constraints differed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
     - Constraint lines compared
   * - ``func``
     - ss_100C_1v60
     - 0.408804
     - 0.356746
     - 1489
   * - ``func``
     - tt_025C_1v80
     - 0.436963
     - 0.130933
     - 1489
   * - ``func``
     - ff_n40C_1v95
     - 0.438430
     - 0.053175
     - 1489
   * - ``shift``
     - ss_100C_1v60
     - 4.091565
     - 0.170006
     - 1412
   * - ``shift``
     - tt_025C_1v80
     - 8.000644
     - 0.126705
     - 1412
   * - ``shift``
     - ff_n40C_1v95
     - 9.773684
     - 0.053175
     - 1412

From the report::

    func ss_100C_1v60: Constraints: 1489 lines written, 0 differ from build/signoff/helena_chn/timing/func/ss_100C_1v60/effective.sdc
    func ss_100C_1v60: Worst setup slack 0.408804 ns, sign-off 0.408804 ns, difference +0.000000 ns
    ...
    shift ff_n40C_1v95: Worst hold slack 0.053175 ns, sign-off 0.053175 ns, difference +0.000000 ns
    DELIVERED TIMING PASS

Models
------

Every model's text edits matched the counts expected from the written model: 155 derated check
values, 2 combinational ``east_clk`` arcs and 4 dropped tables in ``func``, and 162 derated
values, 8 reset checks retyped, 2 arcs and 4 tables in ``shift``. The ``shift`` model at ss came
out byte for byte as in the release 1.0 hand-off. ``make model-check`` passed as before, with a
largest error of 0.0015 ns against 0.030 ns.

Failed runs and checks not made
-------------------------------

The first run, before the commit, passed every step and then stopped at the last inputs check,
which looked the delivered copy of the database up under its own name in sign-off's record
(``no checksum``). The check now compares each copy with the record of its source.

The model check reads one SDC for each mode, so the release gives it the slow corner's SDC under
the mode's name. It strips the port delays, which hold the only lines that differ by corner, so
its figures do not depend on that choice. The run did not include ``make signoff``: it used the
output of the release 1.0 sign-off run.
