First full pass
===============

The first pass took the TAPS = 4 netlist from synthesis through scan stitching, the designed
clock trees, timing repair at two corners, routing, fill and GDS, and then ran the full sign-off.
Figures from the flow are at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with the flow's
placement estimate of the parasitics unless a line says otherwise. Every figure that involves a
macro rests on its typical-only view and is an estimate.

Scan stitching
--------------

The first stitching run chained 6,280 flops. The scan shift simulation of the placed netlist
printed::

    scan_shift: 6280 flops listed in all, 7514 scan flops in the netlist

The stitching script recognized scan flops by the pattern ``sky130_fd_sc_hd__sdf*``, which misses
the 1,234 enable flops (``sedfxtp``) of the spectrum unit, the FIFO, the bridge, the register
file and the ring node. Its own completeness count used the same pattern, so it agreed with
itself. The pattern now matches both kinds, the floorplan check counts the flops on the chains
against every scan flop, and the scan shift script fails when the two differ. Both checks failed
on the old database and chain list before the fix.

.. list-table::
   :header-rows: 1

   * - Chain
     - Before
     - After
   * - 0 (``fe_clk``)
     - 55
     - 391
   * - 1 (``ring_clk``)
     - 175
     - 261
   * - 2 to 7 (``clk``)
     - 1,008 or 1,009
     - 1,143 or 1,144

After the fix the scan shift simulation of the placed netlist measured every chain at its listed
length and printed ``SCAN SHIFT PASS``.

Clock trees
-----------

The first designed tree had an entry buffer, a root, two branch buffers and four taps, with every
clock gate a sink of its tap. The clock-tree stage printed::

    Clock clk       6878 pins, insertion 3.57 to 6.55 ns, skew 2.98 ns
    Clock fe_clk     391 pins, insertion 1.65 to 1.72 ns, skew 0.07 ns

The trunk alone took 2.6 ns to the taps, 0.6 ns of it in the branch level. The three large
gates (delay line 980 sinks, search engine 686, spectrum 890) sat deep in their taps' trees and
added their own trees of up to 2.3 ns behind them. The second tree drops the branch level and
feeds each gate of more than 100 sinks from the root through a buffer of its own:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - Root output (ns)
   * - Root, branches, taps; gates on the taps
     - 3.57 to 6.55
     - 2.98
     - 1.61
   * - Root, taps; large gates fed from the root
     - 3.40 to 5.37
     - 1.97
     - 1.82

Two runs with the tree builder's buffers limited to ``clkbuf_8`` and ``clkbuf_16``, one with
larger sink clusters, gave the same ``clk`` figures. The trees below the taps and gates take 1.2
to 2.3 ns at ss, and that, not the trunk, sets both the skew and the insertion delay. Both core
limits stay missed; cloning the large gates per tap region and balancing the subtrees are the
next steps.

East window
-----------

The clock-tree script tries seven delay cells between ``u_east/u_east_clk_buf`` and the
``east_clk`` pin at ss::

    East delay none                             setup slack -0.534 ns, hold slack  1.117 ns
    East delay sky130_fd_sc_hd__clkdlybuf4s25_1 setup slack  0.135 ns, hold slack  0.377 ns
    East delay sky130_fd_sc_hd__dlygate4sd3_1   setup slack  0.681 ns, hold slack -0.226 ns

and keeps ``clkdlybuf4s25_1``. The lanes with a reset flop (``east_valid``, ``east_frame``) leave
0.5 ns later than the others, which costs most of the window.

The first timing repair after the tree padded every east lane with hold buffers and left them
14.40 ns short of setup::

    east_valid (output)                     2.44   16.83  -14.40 (VIOLATED)

With the slow and fast corners in one session, the generated ``east_clk`` takes a latency that
mixes them, so hold at the fast corner compared fast data with a slow strobe. The repair stage
now leaves the east lanes out, and sign-off judges them one corner at a time. After that the
repair stage ended at +0.16 ns setup and +0.09 ns hold with 232 hold buffers.

Global routing
--------------

Global routing on met1 to met4 leaves 473 gcells over capacity, every one of them along the top
edge of the south macro row, where the read-port pins of ``u_spec_0`` to ``u_spec_3`` sit::

    met1            854055        197516           23.13%             2 /  0 / 90
    met2            800969        151225           18.88%             0 /  4 / 325
    Total          2784815        487499           17.51%             4 /  6 / 473

Each is a gcell of capacity 0 just inside the macro's top edge, used by one to three wires.
Lower layer adjustments (473 to 281), a grid origin 6.5 um higher (473), the macros raised by
0.94 um so that each pin lies in one gcell (377), and a met4 obstruction over the macro interiors
(473) did not clear them. The pass therefore allows the overflow at global routing and leaves it
to detailed routing.

Repair on the global routes
---------------------------

The write inputs of the macros run through the 68 um gaps, and the global routes showed slew up
to 1.49 ns on ``din0`` pins against the 1.0 ns limit. ``repair_design`` on the global-route
parasitics, with an incremental reroute of the changed nets, found 534 slew and 35 capacitance
violations, resized 494 instances and added 113 buffers. The global routes after it keep 354
gcells over capacity.

Antennas
--------

Antenna repair on the global routes placed 2,483 diodes and sent 13,421 nets back through the
global router, which was still in its maze routing against the persistent overflow after 30
minutes, and the run was stopped. Repaired after detailed routing instead, 466 nets needed 2,690
diodes, and the detailed router then went from 23,857 violations to 3,535 in 20 minutes, against
34,822 to 16 in the same time on the first route; that run was stopped too. The routing stage now
writes its database after one detailed route and reports the antenna count, which stays open.

Detailed routing
----------------

One detailed route on 14 threads took 24 minutes and ended with one violation::

    violation type: Short
        srcs: net:snap_wdata\[92\] inst:u_snap_2/u_macro
        bbox = (1924.3400, 1572.0800) - (1924.4800, 1987.3800) on Layer met2

A write-data wire runs straight through the snapshot macro on met2, inside its obstruction, to a
port 0 pin on the far edge. Sign-off's LVS sees the same wire as 465 touch points at the macro's
edge.

Sign-off
--------

The full run on fc0dde2's layout (``signoff run signoff/helena_chn.toml -j 12 --record``) took
32 min 15 s and ended SIGNOFF FAIL, before the pending list existed:

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - Function
     - design, bench, coverage, mutants, gatesim
     - pass: 16 of 16 bench items, 100% lines and branches, 29 of 30 and 18 of 20 mutants, 22 of
       22 gate-level items
   * - Logic
     - size, equiv, rtl, structure, crossings
     - pass: 64,439 cells, netlists equal, 13 crossings
   * - Timing
     - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - Timing
     - slack
     - func passes at every corner; shift fails (setup -13.27 ns on the bypassed ring reset,
       fixed by a constraint and 3.78 ns after it; removal -0.90 ns and hold -0.024 ns pending)
   * - Timing
     - clocks, electrical
     - fail: 44 clock pins at 191 ps of slew at tt (limit 150 ps); 28 pins over 1.0 ns of slew,
       worst 1.28 ns; 64 ports without a buffer
   * - Layout
     - placement, macros, grid, power, ir
     - pass: 149.6 mW on the workload, IR drop 0.04% on VDD and 0.05% on VSS
   * - Layout
     - routing, antenna
     - fail: one short; 466 antenna nets
   * - Decks
     - drc, lvs
     - DRC passes (macros black-boxed, density not checked); LVS fails on the short alone

Timing at each corner, functional mode, from the run after the shift-mode constraint fix:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
     - East window setup / hold (ns)
   * - ss_100C_1v60
     - +0.094 (east lanes), +0.27 on registers
     - +0.345
     - +0.094 / +0.443
   * - tt_025C_1v80
     - +0.325
     - +0.174
     - +0.325 / at least +0.526
   * - ff_n40C_1v95
     - +0.371
     - +0.087
     - +0.371 / at least +0.322

TNS is 0 in ``func`` at every corner.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh`` on ``final.v``
     - SCAN SHIFT PASS, every chain at its listed length (391, 261, 1,143 to 1,144)
   * - ``scripts/clock_report.sh`` with sign-off's parasitics
     - CLOCK REPORT FAIL on the core tree (below); front-end tree and west band pass
   * - ``scripts/check_floorplan.tcl`` on ``final.odb``
     - pass, after a fix: its first run failed one scan enable that a hold delay cell feeds, which
       the check did not follow
   * - ``scripts/latency_report.sh``
     - LATENCY PASS, 40 cycles
   * - ``scripts/xcheck.sh``
     - XCHECK PASS

.. list-table:: Clock trees on the final database
   :header-rows: 1

   * - Corner
     - ``clk`` insertion (ns)
     - ``clk`` skew (ns)
     - ``fe_clk`` insertion (ns)
     - ``fe_clk`` skew (ns)
     - West band (ns)
   * - ss_100C_1v60
     - 3.28 to 5.30
     - 2.02
     - 1.71 to 1.80
     - 0.09
     - 0.041
   * - tt_025C_1v80
     - 1.84 to 2.93
     - 1.08
     - 0.97 to 1.02
     - 0.05
     - 0.026
   * - ff_n40C_1v95
     - 1.20 to 1.89
     - 0.69
     - 0.65 to 0.68
     - 0.04
     - 0.018

The insertion figures include the 0.32 ns (ss) that the SDC's ``buf_4`` port driver adds ahead of
the pin.

A second full run on the same layout, with the shift-mode constraint fix and the pending list
(``signoff run signoff/helena_chn.toml -j 8 --record``, 32 min), ended SIGNOFF OPEN: the
checks antenna, electrical, slack, clocks, routing and lvs fail only on pending items, and every
other check passes. Its figures are in ``runs/signoff.csv``.
