Placement trial at TAPS = 4
===========================

The first placement of the whole design on the designed floorplan, with scan flops in place and a
trial clock tree built by ``clock_tree_synthesis`` on the placed design. Flow scripts and RTL of
commit 5b9502b, ``make cts-trial`` on 8 threads. Timing is OpenROAD's estimate at
ss_100C_1v60 in ``func`` with the flow's SDC, 5% derates (10% on the SRAMs), 0.4 ns setup and
0.05 ns hold uncertainty. Every path through a macro rests on its typical-only view, so those
figures are estimates.

Floorplan
---------

::

    Cells 442294 um2, 8 macros 2276308 um2
    Die 3267.38 x 2053.60 um, core 3075.10 x 1923.04 um at (96.14, 65.28)
    Macro gap 68.08 um, north row top at 1988.00 um, south row top at 483.80 um
    [INFO IFP-0104] Effective utilization:                0.460

The core is 1.599:1 at 46.0% utilization of the synthesized cells and macros. The snapshot row is
placed in MX along the north edge and the spectrum row in R0 along the south edge, with 68 um
gaps, and the rows beside the macros are removed so that no cell sits in a gap or outer channel.

Placement
---------

::

    [INFO RSZ-0039] Resized 2720 instances.
    [INFO RSZ-0038] Inserted 3414 buffers in 1997 nets.
    Design area 2878261 um^2 49% utilization.
    worst slack max -0.84
    tns max -27.84

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst setup slack (ns)
     - Worst path
   * - ``clk``
     - +1.32
     - search engine twiddle product, ``u_search/qd_high[16]``
   * - ``fe_clk``
     - about +4.9
     - west lanes into the capture flops
   * - ``east_clk``
     - -0.84
     - east flop to ``east_q`` and the other 37 east lanes
   * - ``ring_clk``
     - about +23
     - ``ring_out``

Every register-to-register path meets 12.5 ns with at least 1.32 ns to spare. The only misses are
the 38 east lanes: before the tree is built, ``east_clk`` is ideal at the port while the data
carries the east flops' 1.3 ns clock-to-output, so the 0.8 ns window cannot be met until the east
leaf and the matched delay to the ``east_clk`` pin exist. Two spectrum macros' ``csb0`` pins
remain over the 1.0 ns slew limit after repair (1.48 and 1.20 ns).

Trial clock tree
----------------

::

    Clock clk      registers  6862 pins, insertion 4.93 to 5.88 ns, skew 0.95 ns
    Clock clk      macros       16 pins, insertion 5.44 to 7.14 ns, skew 1.70 ns
    Clock fe_clk   registers   391 pins, insertion 1.79 to 1.84 ns, skew 0.06 ns
    Clock ring_clk registers   261 pins, insertion 2.35 to 2.57 ns, skew 0.22 ns
    worst slack max -2.52
    worst slack min -0.34

The tool's own tree for ``clk`` misses the plan's 3.5 ns of insertion by 2.4 ns and 0.7 ns of
skew by 0.25 ns at the registers, and the macro clock pins spread over 1.7 ns. This confirms the
finding R9 of the review: a tree grown from the ``clk`` pin without the designed trunk of large
buffers is too slow across a 3 mm band. The ``fe_clk`` tree already meets its 3.0 ns and 0.5 ns.
After the tree the east lanes miss by 2.52 ns, since ``east_clk`` leaves 1.5 ns earlier than the
east flops' clock and has no matched delay, and hold misses by 0.34 ns at the snapshot macros'
read address, which the trial does not repair.

Next
----

- Build the designed core trunk (root in the middle band, large buffers about 1 mm apart, clock
  gates below the taps, macro clock pins on its branches) and measure it with the project's own
  clock report at every corner.
- Put the 38 east flops on one leaf and drive ``east_clk`` from it through a matched delay.
- Keep the east flops against the east edge: global placement pulled the stream's cells towards
  the middle, leaving the east 300 um of the band empty.
