Closure pass
============

The closure pass took the first pass's misses one class at a time: the outline, global routing
and the SRAM write inputs, placement, the core clock tree, the east port and the port buffers,
shift-mode repair, antennas, slew after routing and the IR-drop feeds. Each change was tried on
its own database in a folder of its own, from the first pass's databases, and then all of them
ran together from a clean checkout in one ``make signoff``. Figures are at ss_100C_1v60 with the
flow's placement estimate unless a line says otherwise. Every figure that involves a macro rests
on its typical-only view and is an estimate.

Outline
-------

The floorplan stage had sized the core from the synthesized cell area, so a netlist about 20
flops larger would have rounded the core one site wider and broken the locked die-area goal,
which the first pass met by 108 um2. The die (3,267.38 x 2,053.60 um) and the core (3,075.10 x
1,923.04 um at 96.14, 65.28) are now set in ``flow/settings.tcl``, and the floorplan check holds
the starting utilization within 44 to 48%. The closure floorplan starts at 46.0%.

Global-route overflow
---------------------

The first pass's global route kept 354 gcells over capacity along the top edge of the south macro
row and none along the north row's. Usage against capacity per layer, across ``u_spec_1`` and
``u_snap_1`` on the first pass's ``grt.odb``:

.. list-table::
   :header-rows: 1

   * - Gcell row
     - met1
     - met2
     - met3
     - met4
   * - South, 483.0 um (pin edge)
     - 1850 / 1960
     - 1535 / 1470, 55 over
     - 800 / 980
     - 764 / 735, 28 over
   * - South, 489.9 um (band above)
     - 1831 / 1960
     - 942 / 1470
     - 870 / 1078
     - 314 / 735
   * - North, 1566.3 um (pin edge)
     - 1699 / 1960
     - 1470 / 1470
     - 818 / 1078
     - 735 / 735
   * - North, 1559.4 um (band below)
     - 1818 / 2058
     - 791 / 1470
     - 623 / 980
     - 286 / 735

Global routing closes both vertical layers on the upper side of any gcell that a macro's top
edge passes through. In the south row that edge carries the read pins, 0.8 um inside the gcell
from 483.0 to 489.9 um, so the only way up from the pins into the band was closed. In the north
row the read pins are on the bottom edge, and the band side stayed open. Re-routing the first
pass's placement with only the macros moved showed it:

.. list-table::
   :header-rows: 1

   * - South row top edge
     - Overflow (gcells)
   * - As built, 483.80 um
     - 247 (met2 218, met4 18)
   * - On the gcell boundary, 483.0 um
     - 11 (met3, in the band)
   * - Both rows and the west edges on the grid
     - 8
   * - 0.1 um below a boundary
     - 655

Moving the gcell grid origin changed nothing. The same cause made the short of ``snap_wdata[92]``:
the north row's far edge, with the ``din0`` pins, was also 0.8 um into a gcell, and the first
pass's guide took that wire on met2 straight through ``u_snap_2``. With the edges on the grid the
net goes round through the gap. Every macro edge now lies on the 6.9 um grid (the macro is 99
gcells wide), and each row is set back from the core edge by 12 cell rows and the 2 um halo.

Repeater rows and SRAM write inputs
-----------------------------------

The strips between the macro rows and the core edge, the gaps and the row ends now hold cell
rows behind soft blockages, so global placement leaves them empty and repair can use them.
Placement puts a ``buf_2`` beside each of the 400 macro inputs on a far or side edge: the driver
of a ``din0`` pin is then a median 6 um from it (at most 70 um), against 588 um before. At global
route, before repair, the worst ``din0`` slew fell from 1.587 ns (36 of 256 pins over 1.0 ns) to
0.833 ns (none over). The floorplan check counts the macro nets that cross each gap against its
met2 and met4 tracks after the global-route adjustment and allows half; the inner gaps carry 53
nets on 145 to 150 tracks.

Placement along the data flow
-----------------------------

Regions for the modules stopped global placement twice (GPL-0304, diverged). Instead each module
starts spread over its share of the band in data-flow order, with the port flops held at their
pins, and global placement runs without its initial placement. On the same floorplan:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cell wire length
     - Global-route length
     - Flops, 10 to 90% in x
     - East flop to its farthest source (median)
   * - Unguided
     - 2,788,402 um
     - 4,402,807 um
     - 540 to 2,310 um
     - 1,225 um
   * - Guided
     - 2,650,394 um
     - 4,232,915 um
     - 521 to 2,257 um
     - 805 um

Core clock tree
---------------

The new tree (see the specification's Clocks section) has entries on the port net, a trunk of
``clkbuf_16`` each with its own net, taps per region, a copy of each clock gate per region, one
leaf level, and a step that pads early leaves. The budget at ss, derated, for the latest gated
path before balancing, against what the first trial measured on the first pass's placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Measured (ns)
   * - Entry
     - 0.55
     - 0.64 (0.74 ns of slew from the port)
   * - Trunk
     - 0.60
     - 0.74 (a far tap, 0.36 pF)
   * - Tap
     - 0.50
     - 0.55
   * - Clock gate copy
     - 0.48
     - 0.48
   * - Leaf
     - 0.40
     - 0.40
   * - Total
     - 2.53
     - 2.81, and 2.95 after balancing

The earliest ungated leaf came in at about 1.75 ns before padding. On the first pass's placement
the tree stage then printed::

    Clock clk       6878 pins, insertion 2.69 to 2.95 ns, skew 0.26 ns, port driver 0.58 ns ahead
    Clock fe_clk     391 pins, insertion 1.44 to 1.52 ns, skew 0.08 ns, port driver 0.35 ns ahead

against 3.40 to 5.37 ns and 1.97 ns for the first pass's tree at the same stage. The worst
register clock slew at tt was 129 ps. Parallel drivers on one trunk net gave a lighter trunk,
but the timing stage then stopped in OpenSTA (an assertion in ``GraphDelayCalc::parasiticLoad``
on a net with several drivers and two corners loaded), so every tree net has one driver.

The independent review of the tree and the floorplan (T1 to T5 in the design review) ran the tree
on the new placement and found the ring node spread over the band, with one ring flop at 193 ps
of clock slew at tt, and the clock entries far from their pins (0.59 ns in the core port's driver,
``ring_clk_entry`` 954 um into the band). The ring node, bridge and register file are now seeded
under the centre gap, and every entry sits at its pin.

East port
---------

``east_valid`` and ``east_frame`` left about 0.34 ns after the earliest lane at ss. The cause was
drive and load, not the reset:

.. list-table::
   :header-rows: 1

   * - Lane
     - Cell
     - Load on Q
     - Clock to Q at ss
   * - ``east_valid``
     - ``sdfrtp_4``
     - 0.111 pF (pin, 100 um to it, and a scan wire of 0.4 mm)
     - 1.349 ns
   * - ``east_i[0]``
     - ``sdfxtp_1``
     - 0.041 pF
     - 1.177 ns
   * - ``east_q[12]``
     - ``sdfxtp_4``
     - a repair buffer
     - 1.005 ns

At equal drive and load the reset flop is only 25 to 30 ps slower. Every signal port now has a
``buf_4`` at its pin, each east flop has the smallest drive and drives exactly that buffer and a
``buf_2`` that takes the scan chain off its output. Flop clock pin to port pin over the 38 lanes
(placement estimate, first pass's tree):

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, late
     - After, late
     - After, early
   * - ss
     - 1.009 to 1.353 ns
     - 1.084 to 1.136 ns
     - 0.918 to 0.963 ns
   * - ff
     - 0.328 to 0.429 ns
     - 0.359 to 0.372 ns
     - 0.312 to 0.320 ns

No single delay cell centred the narrower spread, so the matched delay may now be a pair of cells.
With the trial's pair of ``clkdlybuf4s15_1``, data minus clock at the pins was -0.362 to -0.022 ns
at ss and -0.150 to -0.045 ns at ff (window -0.75 to +0.40 ns), against -0.379 to +0.258 and
-0.182 to +0.012 ns before.

Shift-mode repair
-----------------

The timing stage now loads the shift constraints as a second mode before any repair. Without them
``repair_design`` took the shift clock nets for data and added 151 buffers where 30 were needed.
After the functional setup repair, the 21 west lanes get equal delay pads sized from their shift
hold (``dlygate4sd2_1``, chosen over ``buf_1`` at +0.023 ns and ``dlygate4sd1_1`` at +0.094 ns),
and hold repair then runs over both modes with the lane nets held. ``repair_timing -hold`` covers
removal checks too, including those from a port. On the first pass's tree and placement:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Shift hold and removal, ss
     - -1.008 ns
     - +0.26 ns
   * - Shift hold and removal, ff
     - -0.339 ns
     - +0.09 ns
   * - Func setup, ss / hold, ff
     - +0.16 / +0.09 ns
     - +0.16 / +0.09 ns
   * - West band, ss / ff
     - 0.041 / 0.018 ns
     - 0.066 / 0.033 ns

Antennas
--------

The antenna stage runs after global routing, with ``repair_antennas`` (five rounds, 30% margin),
legalization and an incremental global route, and writes the guides for detailed routing. On
the unguided placement without the macro input buffers it found 781 nets, placed 3,492 diodes and
419 layer jumpers, and left 12 nets, all of them side-edge address pins with long met4 wires.
Those diodes left 294 pins over the slew limit (worst 1.44 ns), with the global-route repair's
slew margin at 20%; the margin is now 50%.

ECO after routing
-----------------

The ECO stage extracts the routed design, repairs slew, capacitance and hold, legalizes only new
and resized cells, and routes the nets whose pins changed or moved, and the nets of any short.
Three tool problems shaped it. Extraction in the router's session re-encodes the wires, and the
router then reported DRT-1010 on nets that the ECO never touched (522,295 violations after its
first pass once), so extraction runs in a session of its own. ``global_route -end_incremental``
marked only 60 of 403 touched nets, so the stage keeps the routing stage's guides and copies a
feeding net's guides onto each new net. The router can stop on a pin without an access point on
an untouched net (DRT-1231), so the stage destroys that net's wires and routes again, up to four
times. A trial on the first pass's routed database found 141 slew and 4 capacitance violations
at the 20% margin, resized 106 cells, added 12 buffers and rerouted 403 nets; its route was
stopped after the third pass, at 1,286 violations, so the trial gave no after figures.

IR-drop feeds
-------------

The first pass's 0.04% came from sign-off feeding every met5 strap along its whole length, since
every strap is a block pin. ``scripts/ir_sources.tcl`` now lists both ends of every met5 strap,
at the west and east core edges, as sign-off's sources (282 points). On the first pass's layout
(``signoff run --only ir``) the drop is 0.39% on each rail, 7.0 mV at the clock root in the middle
of the band, against 0.04% before.

The closure run
---------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of dc4a5d7 with ``build/`` empty,
on 8 threads. Stage times: synthesis 1 min, floorplan and scan 1, placement 15, clock trees 3,
repair 4, global routing 22 (most of it ``repair_design`` with a 50% slew margin, 5,901 pins),
antennas 3, detailed routing 31, ECO 4, finishing and GDS 3, ``signoff run`` 38 (DRC alone 38
of it, beside the rest), own checks 7; 132 min in all.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 100 ports buffered with ``buf_4``, 400 macro inputs buffered beside their pins, 70,245
       cells, 49% with macros; WNS -0.64 ns with ideal clocks
   * - Clock trees
     - 6 entries, 61 trunk, 76 tap, 169 gates (101 copies), 507 leaves, 499 leaves padded;
       ``clk`` 2.72 to 2.97 ns, skew 0.26 ns, port driver 0.28 ns (placement estimate, ss); east
       delay ``clkdlybuf4s15_1`` twice, data minus clock -0.334 to +0.003 ns
   * - Repair
     - shift hold -0.517 / -0.160 ns (ss / ff) before, +0.194 / +0.084 ns after; func setup +0.23,
       hold +0.08 ns; 199 hold buffers; west-lane pads ``dlygate4sd1_1`` on all 21 lanes
   * - Global routing
     - 0 gcells over capacity (354 in the first pass); 469 buffers added and 5,715 cells resized
       for slew
   * - Antennas
     - 3,695 diodes and 514 jumpers in five rounds, 2 nets left
   * - Detailed routing
     - 0 violations after 31 min; 45 antenna nets
   * - ECO
     - one capacitance violation seen (``u_spec_1/u_macro/dout1[11]``) that ``repair_design``
       did not buffer; nothing to reroute

The run's ``signoff run`` ended SIGNOFF FAIL: seven rows of the first pass's pending list no
longer failed, and sign-off fails a stale row. The clock report and the lane-skew report stopped
at every corner with ``fe_i[0] reaches 2 endpoints, one capture flop expected``: the antenna
stage had put a diode on that lane, and its pin counts as an endpoint. The report now skips diode
pins. With the pending list renewed, a second full ``signoff run --record`` on the same build
took 39 min and ended::

    SIGNOFF OPEN helena_chn (not signed off): 26 passed; open: antenna, electrical

with every timing, clock, routing, LVS, DRC, IR and function check passing, and the clock and
lane-skew reports passed at every corner. Before and after, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (fc0dde2)
     - Closure (dc4a5d7)
   * - Setup, func, ss
     - +0.094 ns
     - +0.409 ns
   * - Hold, func, ff
     - +0.087 ns
     - +0.054 ns
   * - Removal, shift, ss
     - -0.900 ns
     - +0.170 ns
   * - Hold, shift, ff
     - -0.024 ns
     - +0.054 ns
   * - Core insertion, ss
     - 3.28 to 5.30 ns (driver included)
     - 2.49 to 2.97 ns from the pin
   * - Core skew, ss / tt / ff
     - 2.02 / 1.08 / 0.69 ns
     - 0.48 / 0.28 / 0.19 ns
   * - Clock slew at tt
     - 191 ps on 44 pins
     - 123.6 ps
   * - Slew violations
     - 28 pins
     - 0
   * - Capacitance violations
     - 0
     - 1 pin (29.02 fF, limit 27.56)
   * - Ports without a buffer
     - 64
     - 0
   * - Routing violations
     - 1 short
     - 0
   * - Antenna nets
     - 466
     - 45
   * - LVS
     - 465 faults on the short
     - clean
   * - IR drop
     - 0.04% (every strap an ideal source)
     - 0.46% (fed at the strap ends)
   * - Cell area
     - 587,137 um2
     - 616,440 um2
   * - Wire length
     - 3,420,840 um
     - 3,306,452 um

The core tree's skew grew from 0.26 ns at the tree stage to 0.48 ns with sign-off's parasitics at
ss, and the latest sink from 2.97 to 2.97 ns while the earliest fell from 2.72 to 2.49 ns, so
routing made some leaves earlier than the balancing step measured. The antenna misses come from
detailed routing's wiring after the global-route repair, and the capacitance miss from a load
buffer legalized 75 um from its macro pin next to a diode; both stay pending with their next
step.

CI (``.ci/run`` on a clean clone of bbc5171, empty HOME) passed in 21 min 39 s, with the function
checks now running beside the flow (24 to 26 min before).

Antenna round on the routed database (trial)
--------------------------------------------

After the closure run, two antenna rounds were tried by hand on a copy of its ECO database, each
``repair_antennas -iterations 1 -ratio_margin 10``, legalization with at most 100 um of
displacement and ``detailed_route`` on 12 threads. Neither was part of the flow, and neither
result was signed off::

    round 1: [INFO GRT-0012] Found 59 antenna violations.
             [INFO GRT-0015] Inserted 91 diodes.
             detailed route 0 violations, 4 min 12 s in all; [INFO ANT-0002] Found 3 net violations.
    round 2: [INFO GRT-0015] Inserted 4 diodes.
             detailed route 0 violations, 3 min 39 s in all; [INFO ANT-0002] Found 1 net violations.

Unlike the first pass's round on the routed design (2,690 diodes, 3,535 router violations left
after 20 minutes), a round from 45 nets converged quickly. The ECO stage is the place for these
rounds, together with the capacitance fix at ``u_spec_1/u_macro/dout1[11]``; their slack, slew and
DRC after the new diodes were not checked.

ECO stage: macro read pins and antenna rounds
---------------------------------------------

Both fixes went into the ECO stage (``flow/eco.tcl``, commit 2568f66) and were first run on a copy
of the closure run's routed database, on 6 threads, before any full run.

Macro read pins. The stage sums each macro output net's capacitance on its own extraction and,
for every net within 80% of the SRAM view's ``max_capacitance`` (27.56 fF), moves the net's loads
over the pin; legalization then moves only those cells, and their nets get guides over the span
they moved. The closure run's ``dout1[11]`` of ``u_spec_1`` was routed from its met4 pin up 21 um,
65 um along met3 and down again to a buffer beside another read pin's; sign-off's parasitics gave
it 29.02 fF, while the other 255 read pins in use stay at or under 21.9 fF::

    ECO: u_snap_2/u_macro/dout1[3] drives 22.76 fF against 27.56 fF; moving its loads to the pin
    ECO: u_spec_0/u_macro/dout1[19] drives 22.81 fF against 27.56 fF; moving its loads to the pin
    ECO: u_spec_1/u_macro/dout1[11] drives 29.12 fF against 27.56 fF; moving its loads to the pin
    ECO: 6 load cell(s) of macro outputs moved to their pins
    ECO: 9 nets to reroute
    ECO: repair detailed route took 5.48 min in 1 attempt(s)

Antenna rounds. After the repair route, each round runs ``check_antennas``, then
``repair_antennas -iterations 1 -ratio_margin 10`` with every other cell locked, legalizes the
diodes and routes in detail; the loop ends when no net breaks a rule or after six rounds. Each
round took 7 to 8 minutes, mostly the router's fixed start::

    ECO: 45 net(s) break an antenna rule before antenna round 1    (91 diodes)
    ECO: 4 net(s) break an antenna rule before antenna round 2     (5 diodes)
    ECO: 2 net(s) break an antenna rule before antenna round 3     (2 diodes)
    ECO: 1 net(s) break an antenna rule before antenna round 4     (1 diode)
    ECO: 0 net(s) break an antenna rule before antenna round 5
    ECO after: 0 slew and capacitance violations
    ECO after: 0 routing violations

The last net of each round was a new one, made by the previous round's rerouting, at most a few
percent over its ratio (410.9 against 400 on met1 at a flop's scan input in round 4). On this
stage's final database, ``signoff run --only placement,routing,antenna,parasitics,slack,clocks,electrical,lvs``
passed every item but the two pending rows, which no longer failed (the pending list was then
removed); setup at ss +0.409 ns and hold at ff +0.053 ns, as in the closure run.

