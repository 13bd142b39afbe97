Release 1.0
===========

Release 1.0 is the design at commit 2568f66. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean
checkout of that commit, with ``build/`` empty, on 8 threads, and ended::

    SIGNOFF PASS helena_chn: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: passed

The clone had no locked-limits folder beside it, so its lock check had nothing to compare. The
run's record is ``runs/signoff.csv`` (commit 1daf11d). ``signoff run --release`` on the same
build, from a checkout of 1daf11d with the locked limits beside it, is recorded below.

Run
---

The whole run took 170 min: synthesis to GDS 116 min, ``signoff run`` 45 min and the own checks
(latency, four-state check, scan shift, clock report, lane skew, routed floorplan check) 10 min.
It differs from the closure run only in the ECO stage, which now moves the loads of macro read
pins near their capacitance limit and repairs antennas in rounds (see the closure record). Every
stage before it rebuilt the closure run's databases, and the ECO stage printed::

    ECO before: 1 slew and capacitance violations
    ECO: u_snap_2/u_macro/dout1[3] drives 22.76 fF against 27.56 fF; moving its loads to the pin
    ECO: u_spec_0/u_macro/dout1[19] drives 22.81 fF against 27.56 fF; moving its loads to the pin
    ECO: u_spec_1/u_macro/dout1[11] drives 29.12 fF against 27.56 fF; moving its loads to the pin
    ECO: 6 load cell(s) of macro outputs moved to their pins
    ECO: repair detailed route took 4.8 min in 1 attempt(s)
    ECO: 45 net(s) break an antenna rule before antenna round 1
    ECO: 4 net(s) break an antenna rule before antenna round 2
    ECO: 2 net(s) break an antenna rule before antenna round 3
    ECO: 1 net(s) break an antenna rule before antenna round 4
    ECO: 0 net(s) break an antenna rule before antenna round 5
    ECO after: 0 slew and capacitance violations
    ECO after: 0 routing violations

The stage took 32 min, of which 23 min were the four antenna rounds (99 diodes).

Results
-------

Sign-off's figures, with its own parasitics, against the closure run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure (dc4a5d7)
     - Release (2568f66)
   * - Verdict
     - SIGNOFF OPEN (antenna, electrical)
     - SIGNOFF PASS
   * - Setup, func, ss / tt / ff
     - +0.409 / +0.437 / +0.438 ns
     - +0.409 / +0.437 / +0.438 ns
   * - Hold, func, ss / tt / ff
     - +0.354 / +0.132 / +0.054 ns
     - +0.357 / +0.131 / +0.053 ns
   * - Removal, shift, ss / tt / ff
     - +0.170 / +0.127 / +0.080 ns
     - +0.170 / +0.127 / +0.080 ns
   * - Setup, shift, ss
     - +4.091 ns
     - +4.092 ns
   * - Core tree at ss, from the pin
     - 2.486 to 2.965 ns, skew 0.480 ns
     - 2.485 to 2.966 ns, skew 0.481 ns
   * - Clock slew at tt
     - 123.6 ps
     - 123.6 ps
   * - Capacitance violations
     - 1 pin (29.02 fF, limit 27.56)
     - 0
   * - Antenna nets
     - 45
     - 0
   * - Routing, DRC, LVS
     - clean
     - clean
   * - IR drop, VSS
     - 0.46%
     - 0.46% (8.3 mV) at 151.35 mW
   * - Placed cells, cell area
     - 76,246, 616,440 um2
     - 76,345, 616,688 um2

The own checks passed: latency 40 cycles in every reset segment (bound 48), the four-state
check, the shift of all eight chains (391, 261 and 1,143 or 1,144 flops), the clock report
(``fe_clk`` skew 0.049 ns at ss, ``ring_clk`` 0.221 ns), the lane skew (west band 0.056, 0.033
and 0.019 ns at ss, tt and ff; east window -0.226 to -0.130 ns at ss and -0.100 to -0.081 ns at
ff) and the floorplan check on the routed database.

Hand-off
--------

``make handoff`` on the release build took 12 min 21 s and wrote the GDS, the abstract LEF, six
Liberty models (``func`` and ``shift`` at ss, tt and ff, each in a session of its own), the
netlist, a SPEF for each corner and the stand-alone SDC of both modes. ``make model-check`` then
ended MODEL CHECK PASS: the largest error against flat timing was 0.0015 ns at ss, 0.0010 ns at tt
and 0.0010 ns (``func``) and 0.0009 ns (``shift``) at ff, against a tolerance of 0.030 ns. The
excerpts are in the hand-off reports record.

Release bars
------------

``signoff run signoff/helena_chn.toml --release`` ran on the same build from a checkout of
1daf11d (which adds only the renewed record to 2568f66) with the locked limits beside it, on 6
threads, in 41 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS helena_chn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and the run's figures lay within 2% of the record.

What was not checked
--------------------

Sign-off's DRC leaves out the SRAM's insides and density, and its LVS takes the SRAM as a black
box. Every figure that involves the SRAM rests on its typical-only view. Sign-off does not prove
the east multicycle path, and notes it. The testbench asserts its premise at the east pins in
every run.
