Hand-off reports
================

Excerpts of the hand-off reports on the release 1.0 database, built by ``make signoff`` from a
clean checkout of commit 2568f66. The lane-skew, clock report and model check read the parasitics
that sign-off extracted in that run, and the latency report simulates the RTL. The lane budgets are
the specification's. The full outputs are rebuilt by ``make lane-skew``, ``make latency``,
``make clock-report`` and ``make model-check``.

Lane skew
---------

``make lane-skew`` (``scripts/lane_skew.sh``), west band at the capture flops and east window at
the pins::

    ss_100C_1v60   0.056 ns (fe_q[5] -0.791 to fe_i[6] -0.735), limit 1.0 -0.226 (east_i[11]) to -0.130 ns (east_chan[0]), window -0.75 to +0.40
    tt_025C_1v80   0.033 ns (fe_q[5] -0.503 to fe_i[6] -0.470), limit 1.0 -0.137 (east_i[11]) to -0.102 ns (east_chan[0]), window -0.75 to +0.40
    ff_n40C_1v95   0.019 ns (fe_q[5] -0.355 to fe_i[6] -0.336), limit 1.0 -0.100 (east_frame) to -0.081 ns (east_chan[0]), window -0.75 to +0.40
    LANE SKEW PASS

The east lanes at ss, from the clock report (data minus clock at the pins, late and early)::

    East port: east_clk pin at 4.382 ns late, 3.965 ns early
      lane         flop clock   data late - clock late   data early - clock early
      east_i[0]     3.117        -0.174                   -0.222
      east_i[1]     3.117        -0.177                   -0.223
      east_i[2]     3.117        -0.178                   -0.224
      east_i[3]     3.117        -0.155                   -0.211
    ...

Latency
-------

``make latency`` (``scripts/latency_report.sh``), cycles from the FIFO read register to the east
pins for every channel, across power-on, three core resets and three front-end resets::

    segment  reset     phase_ns  blocks  fifo->filter  filter->transform  transform->east  total  port_ns
    0        power-on  3.10      24      5             32                 3                40     634.4..634.4
    1        rst_n     9.00      26      5             32                 3                40     628.5..628.5
    2        fe_rst_n  6.40      24      5             32                 3                40     631.1..631.1
    3        rst_n     0.40      26      5             32                 3                40     637.1..637.1
    4        fe_rst_n  12.10     24      5             32                 3                40     625.4..625.4
    5        rst_n     4.70      26      5             32                 3                40     632.8..632.8
    6        fe_rst_n  11.20     24      5             32                 3                40     626.3..626.3

    latency: FIFO read register to filter output   5 cycles
    latency: filter output to transform output     32 cycles
    latency: transform output to east pins         3 cycles
    latency: total                                 40 cycles, bound 48
    LATENCY PASS 40

Timing models
-------------

``make handoff`` on the release build took 12 min 21 s and wrote the GDS, the abstract LEF, a
Liberty model for each of ``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
(each in a session of its own), the netlist, a SPEF for each corner and the stand-alone SDC of
both modes. ``make model-check`` (5 min 30 s) compared every model with flat timing of the routed
block within 0.030 ns::

    model check summary:
      func ss_100C_1v60: Compared 156 slacks in func at ss_100C_1v60, largest error +0.0015 ns, tolerance 0.030 ns
      func tt_025C_1v80: Compared 156 slacks in func at tt_025C_1v80, largest error +0.0010 ns, tolerance 0.030 ns
      func ff_n40C_1v95: Compared 156 slacks in func at ff_n40C_1v95, largest error +0.0010 ns, tolerance 0.030 ns
      shift ss_100C_1v60: Compared 38 slacks in shift at ss_100C_1v60, largest error +0.0015 ns, tolerance 0.030 ns
      shift tt_025C_1v80: Compared 38 slacks in shift at tt_025C_1v80, largest error +0.0010 ns, tolerance 0.030 ns
      shift ff_n40C_1v95: Compared 38 slacks in shift at ff_n40C_1v95, largest error +0.0009 ns, tolerance 0.030 ns
    MODEL CHECK PASS
