Hand-off reports
================

Excerpts of the hand-off reports on the release 1.1 database, built by the release run's
``make signoff`` (flow of commit 6c9002b, see the release 1.1 record) and written by
``make release`` into ``build/handoff/reports``, 13 min in all on 7 threads, ending
``make release: passed in 791 s, manifest build/handoff/manifest.txt``. The lane-skew, clock,
model and delivered-timing reports read the parasitics that sign-off extracted in that run, and
the latency report simulates the RTL. The lane-skew and latency reports are equal to the
candidate's (commit fae5889), whose layout differs only by the ECO stage's tree balance.

Lane skew
---------

``make lane-skew`` (``scripts/lane_skew.sh``), west band at the capture flops and east window at
the pins, with OCV and OCV-free::

    ss_100C_1v60
      west band with OCV 0.215 ns, from -1.290 (fe_q[9]) to -1.074 ns (fe_i[9]), limit 1.0 ns
      west band OCV-free 0.025 ns, late data minus late clock, -1.251 to -1.226 ns
      east with OCV from -0.358 (east_i[0]) to +0.008 ns (east_frame), budget left 0.392 ns hold side, 0.392 ns setup side
      east OCV-free from -0.237 to -0.113 ns, early data minus early clock to late minus late
    tt_025C_1v80
      west band with OCV 0.121 ns, from -0.739 (fe_q[9]) to -0.619 ns (fe_i[9]), limit 1.0 ns
      west band OCV-free 0.013 ns, late data minus late clock, -0.718 to -0.705 ns
      east with OCV from -0.213 (east_i[0]) to -0.040 ns (east_frame), budget left 0.537 ns hold side, 0.440 ns setup side
      east OCV-free from -0.147 to -0.105 ns, early data minus early clock to late minus late
    ff_n40C_1v95
      west band with OCV 0.080 ns, from -0.505 (fe_q[9]) to -0.425 ns (fe_i[9]), limit 1.0 ns
      west band OCV-free 0.008 ns, late data minus late clock, -0.492 to -0.484 ns
      east with OCV from -0.148 (east_i[15]) to -0.041 ns (east_frame), budget left 0.602 ns hold side, 0.441 ns setup side
      east OCV-free from -0.104 to -0.085 ns, early data minus early clock to late minus late
    LANE SKEW PASS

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

Each model against true flat timing of the routed block, with the east lanes bounded apart::

    model check summary:
      func ss_100C_1v60: Compared 156 slacks in func at ss_100C_1v60, largest error +0.0016 ns, tolerance 0.030 ns
      func ss_100C_1v60: East lanes, apart from the largest error: model -0.237 to -0.234 ns from flat timing with the common path credit, allowed -0.350 to +0.030 ns
      func tt_025C_1v80: Compared 156 slacks in func at tt_025C_1v80, largest error +0.0010 ns, tolerance 0.030 ns
      func tt_025C_1v80: East lanes, apart from the largest error: model -0.134 to -0.133 ns from flat timing with the common path credit, allowed -0.350 to +0.030 ns
      func ff_n40C_1v95: Compared 156 slacks in func at ff_n40C_1v95, largest error +0.0010 ns, tolerance 0.030 ns
      func ff_n40C_1v95: East lanes, apart from the largest error: model -0.091 to -0.090 ns from flat timing with the common path credit, allowed -0.350 to +0.030 ns
      shift ss_100C_1v60: Compared 38 slacks in shift at ss_100C_1v60, largest error +0.0015 ns, tolerance 0.030 ns
      shift tt_025C_1v80: Compared 38 slacks in shift at tt_025C_1v80, largest error +0.0010 ns, tolerance 0.030 ns
      shift ff_n40C_1v95: Compared 38 slacks in shift at ff_n40C_1v95, largest error +0.0009 ns, tolerance 0.030 ns
    MODEL CHECK PASS

Delivered views
---------------

``make delivered-timing`` loads only the delivered netlist, SPEF and SDC of each mode and corner,
with the kit's Liberty and SRAM views, and compares the worst slacks with sign-off's. The
constraints that it writes differ from sign-off's in 0 of 1,494 lines (func) and 0 of 1,417
(shift) at every corner::

      func ss_100C_1v60: Worst setup slack 0.391546 ns, sign-off 0.391546 ns, difference +0.000000 ns
      func ss_100C_1v60: Worst hold slack 0.358889 ns, sign-off 0.358889 ns, difference -0.000000 ns
      func tt_025C_1v80: Worst setup slack 0.439697 ns, sign-off 0.439697 ns, difference -0.000000 ns
      func tt_025C_1v80: Worst hold slack 0.164332 ns, sign-off 0.164332 ns, difference +0.000000 ns
      func ff_n40C_1v95: Worst setup slack 0.441364 ns, sign-off 0.441364 ns, difference -0.000000 ns
      func ff_n40C_1v95: Worst hold slack 0.073474 ns, sign-off 0.073474 ns, difference +0.000000 ns
      shift ss_100C_1v60: Worst setup slack 4.082884 ns, sign-off 4.082884 ns, difference +0.000000 ns
      shift ss_100C_1v60: Worst hold slack 0.144467 ns, sign-off 0.144467 ns, difference -0.000000 ns
      shift tt_025C_1v80: Worst setup slack 7.975333 ns, sign-off 7.975332 ns, difference +0.000001 ns
      shift tt_025C_1v80: Worst hold slack 0.089137 ns, sign-off 0.089137 ns, difference +0.000000 ns
      shift ff_n40C_1v95: Worst setup slack 9.752692 ns, sign-off 9.752692 ns, difference +0.000000 ns
      shift ff_n40C_1v95: Worst hold slack 0.034290 ns, sign-off 0.034290 ns, difference -0.000000 ns
    DELIVERED TIMING PASS
