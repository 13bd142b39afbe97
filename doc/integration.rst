Helena-CHN integration notes
============================

Helena-CHN is delivered as one flat hard block, ``helena_chn``, on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It sits between the RF front end to the west and
the demodulator bank to the east, and it joins the register ring on its north edge. The die is
3,267.38 x 2,053.60 um. Its registers and the behaviour at its ports are given in the interface
document, its timing and floorplan in the specification. These notes give what you need to place
and time it in a chip.

Views
-----

Run every target from the top of the repository. After ``make signoff``, ``make release`` builds
the hand-off in ``build/handoff/`` from the database and parasitics that sign-off read. It first
checks that the routed database, the GDS and the constraints of both modes still have the
checksums that sign-off recorded in its report, and stops if any has changed since. It then
empties the folder, writes the views, runs the reports and checks below, and writes the manifest
last. Its final line is ``make release: passed`` or ``make release: FAILED``, and it fails when
any step fails. A folder without ``manifest.txt`` is not a hand-off. None of the views is kept in
the repository.

The manifest is written only from the commit that the release names (``RELEASE_COMMIT=REV`` on
the make command line, by default ``HEAD``), checked out with nothing modified or untracked except
``runs/signoff.csv``, which the sign-off run renews. On any other checkout the release fails.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Notes
   * - Routed database
     - ``helena_chn.odb``, ``helena_chn.def``
     - the database that sign-off read, and its DEF
   * - GDS
     - ``helena_chn.gds``
     - streamed by KLayout from the final DEF
   * - Abstract
     - ``helena_chn.lef``
     - pins, and obstructions over the die on every layer that the block uses, except met5
       beside the core (see Power)
   * - Netlist
     - ``helena_chn.v``
     - after layout, with scan chains and clock trees, and with the fill and tap cells, which
       have no timing view
   * - Parasitics
     - ``helena_chn_CORNER.spef``
     - sign-off's own extraction, CORNER ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``
   * - Constraints
     - ``helena_chn_MODE_CORNER.sdc``
     - the constraints that sign-off read in mode MODE (``func`` or ``shift``) at the corner,
       standing alone (see Modes and constraints)
   * - Timing models
     - ``helena_chn_MODE_CORNER.lib``
     - one for each mode and corner
   * - Constraints of the models
     - ``helena_chn_MODE_CORNER.model.sdc``
     - the same constraints without drivers, port delays and ``east_clk``
   * - Reports
     - ``reports/``
     - the output of each report and check below
   * - Manifest
     - ``manifest.txt``
     - the commit, the SHA-256 checksum of ``runs/signoff.csv`` and whether the run renewed it,
       sign-off's verdict and a SHA-256 checksum of every other file

In a copy of the folder, ``grep -v '^#' manifest.txt | sha256sum -c`` checks every file. The
reports and checks also have targets of their own, which write to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - File in ``reports/``
     - Target
     - Content
   * - ``lane_skew.txt``
     - ``make lane-skew``
     - west lane band and east window at each corner, with OCV and OCV-free, on sign-off's
       parasitics
   * - ``clock_report.txt``
     - ``make clock-report``
     - levels, insertion, skew and clock net transitions of each tree at each corner
   * - ``latency.txt``
     - ``make latency``
     - channel latency after power-on and after each reset
   * - ``model_check.txt``
     - ``make model-check``
     - every timing model against flat timing of the routed database
   * - ``delivered_timing.txt``
     - ``make delivered-timing``
     - the delivered netlist, parasitics and constraints timed alone, against sign-off
   * - ``macro_pins.txt``
     - ``make macro-pins``
     - worst slew at each group of SRAM inputs, and the slack on the SRAM's own arcs, at each
       corner on sign-off's parasitics

``make delivered-timing`` reads only ``helena_chn.v``, the corner's SPEF and the mode's SDC for
that corner, with the kit's Liberty view of the corner and the kit's SRAM view, in an OpenSTA
session for each mode and corner. It sets on-chip variation analysis and turns the recovery,
removal and clock-gating checks on, as sign-off does. It fails on a missing file, on a mode and
corner for which sign-off's ``report.json`` holds no worst slack, and when the worst setup or
hold slack differs from sign-off's by more than 0.001 ns. It also writes the constraints back
from the timer and fails when a single line differs from those that sign-off timed at that
corner. Sign-off's figures carry six decimals, and on the release 1.0 build (database of
2568f66) the delivered views reproduce every one of them exactly, so the tolerance only absorbs
rounding.

The models are written by OpenROAD's ``write_timing_model`` and then edited as text. Each input
check takes the slack that the block's derates cost its worst path, the reset checks of the shift
models become recovery and removal checks, and the two ``east_clk`` arcs become combinational.
Every kind of edit is counted against the checks, reset checks and arcs that the model holds,
and the release stops on a difference, so that a check written as a table instead of a single
value cannot keep its nominal figure unnoticed.

Sign-off, the constraints, the timing models and the model check read the flow's SRAM Liberty
view of their corner, ``build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_CORNER.lib`` (see SRAM
views), and the delivered timing reads the hand-off's copy of it. The SRAM LEF copy adds an
antenna gate area to every input. ``make views`` writes both.

Pins
----

Signal pins are on the die edge, in one group at the middle of each side. The west and east pins
are on met3, the north and south pins on met4. Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Position
   * - West
     - ``fe_clk``, ``fe_i[9:0]``, ``fe_q[9:0]``, ``fe_frame``
     - y = 998.6 to 1,055.7 um, ``fe_clk`` at 1,028.5 um
   * - East
     - ``east_clk``, ``east_i[15:0]``, ``east_q[15:0]``, ``east_chan[3:0]``, ``east_valid``,
       ``east_frame``
     - y = 975.5 to 1,078.8 um, ``east_clk`` at 1,027.1 um
   * - North
     - ``ring_in[7:0]``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``clk``,
       ``fe_rst_n``, ``irq``, ``ring_out_valid``, ``ring_out[7:0]``, from west to east
     - x = 1,602.2 to 1,665.7 um
   * - South
     - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``scan_out[7:0]``, from west to east
     - x = 1,610.5 to 1,657.4 um

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``fe_clk``
     - 1
     - in
     -
     - forwarded clock from the RF front end
   * - ``fe_i``, ``fe_q``, ``fe_frame``
     - 10, 10, 1
     - in
     - ``fe_clk``
     - complex samples, frame marker on slot 0 of every block of 16
   * - ``east_clk``
     - 1
     - out
     -
     - forwarded clock, rising with every change of the east lanes
   * - ``east_i``, ``east_q``, ``east_chan``, ``east_valid``, ``east_frame``
     - 16, 16, 4, 1, 1
     - out
     - ``east_clk``
     - channel samples, channel index and framing
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``, ``fe_rst_n``, ``ring_rst_n``
     - 1 each
     - in
     - async
     - core, front-end and ring resets, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock
   * - ``ring_in``, ``ring_in_valid``
     - 8, 1
     - in
     - ``ring_clk``
     - ring bytes from the node upstream
   * - ``ring_out``, ``ring_out_valid``
     - 8, 1
     - out
     - ``ring_clk``
     - ring bytes to the node downstream
   * - ``irq``
     - 1
     - out
     - ``clk``
     - report interrupt, a level
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static
     - 0 in functional mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - shift clocks
     - scan chains 0 to 7
   * - ``VDD``, ``VSS``
     -
     - inout
     -
     - supply, met5 straps (see Power)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Relation
   * - ``clk``
     - 80 MHz
     - 25 MHz from the tester
     - main clock
   * - ``fe_clk``
     - 80 MHz
     - 25 MHz from the tester
     - same reference as ``clk``, any phase, so asynchronous to it
   * - ``east_clk``
     - 80 MHz
     - follows ``clk``
     - generated from ``clk`` inside the block, edge-aligned with the east lanes
   * - ``ring_clk``
     - 20 MHz
     - 25 MHz from the tester
     - asynchronous to ``clk``

Source jitter and the chip's own uncertainty must fit the block's 0.4 ns of setup and 0.05 ns of
hold uncertainty. The block bounds its own crossings between ``fe_clk``, ``clk`` and
``ring_clk``, so the chip needs no path between them through the block. A missed edge on
``clk`` or ``fe_clk`` moves the stream's delay (see Known weaknesses). In shift mode the chains
never cross domains, so the three tester clocks need no phase relation.

Resets
------

The three resets are active low. You may assert each one at any time, alone or with the others,
in any order. Each asserts at once and is released through a synchronizer in its own domain, so
that domain's clock must run for the release to take effect. Keep ``clk`` running while
``ring_rst_n`` is low: with ``clk`` stopped for the whole pulse, the bridge's core end is not
reset and can execute the last request again (found by analysis, not simulated).

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Returns every core register to its reset value, empties the report queue and ends any
       sweep. Both ends of the crossing FIFO and of the register bridge restart, and
       ``east_valid`` is low until ``STREAM_EN`` is set again and the stream has realigned.
       Coefficients, snapshot and spectrum
       memories keep their contents. Ring packets for this node get status RESET meanwhile.
   * - ``fe_rst_n``
     - Resets the FIFO's write side, and the read side restarts with it. The stream realigns once
       the reset ends. Settings, sweeps and reports are not touched.
   * - ``ring_rst_n``
     - Resets the ring node and both ends of the bridge. A packet in flight is dropped. Core
       settings are unchanged.

In functional mode the constraints bound the wire from each reset pin to its synchronizer
(12.5 ns for ``rst_n`` and ``fe_rst_n``, 50 ns for ``ring_rst_n``) and check no hold on it. In
shift mode ``test_mode`` bypasses the synchronizers, so the resets reach the flops directly and
are timed as inputs of their chain's clock, with recovery and removal checks.

East receiver during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``east_clk`` keeps running through every reset for as long as ``clk`` runs. ``rst_n`` clears
``east_valid`` and ``east_frame`` asynchronously, a few nanoseconds after its fall at the pin, at
any phase of ``east_clk``. This is the one change at the east port that does not come with a
rising edge of ``east_clk``, and it is always a fall. Your receiver can see a runt on either lane
in that cycle, and a block that ends before channel 15. Reset your receiving logic with the same
``rst_n``, or sample ``east_valid`` through a synchronizer stage, and drop a block that ends
early. ``east_i``, ``east_q`` and ``east_chan`` are not reset and carry nothing until the first
valid block.

``rst_n`` clears ``STREAM_EN``, so the stream stays off after the reset until your software sets
it again, and the first valid block follows that write by a fixed number of cycles. The interface
document gives the delay of the fall, that count and the rest of the rule under East port across a
core reset.

Modes and constraints
---------------------

The block has two modes, and each has its own SDC. Time each mode as a mode of its own at the
chip, never both in one session.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Clocks
     - SDC
   * - ``func``
     - 0, 0
     - ``clk`` and ``fe_clk`` 12.5 ns, ``ring_clk`` 50 ns
     - ``helena_chn_func_CORNER.sdc``
   * - ``shift``
     - 1, 1
     - all three 40 ns
     - ``helena_chn_shift_CORNER.sdc``

The port budgets that the block is signed off against are below. Ring, interrupt and scan budgets
count from the mean clock arrival at the block's registers, and west and east budgets from the
forwarded clocks at the pins. Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every port
is loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``fe_i``, ``fe_q``, ``fe_frame``
     - rising ``fe_clk`` at its pin
     - input delay 5.0 ns (min) to 6.5 ns (max), captured on the next rising edge
   * - east lanes
     - rising ``east_clk`` at its pin, the edge that the data leave with
     - output delay +0.8 ns (min) and -0.8 ns (max), so every lane changes within 0.8 ns of
       the edge
   * - ``ring_in``, ``ring_in_valid``
     - ``ring_clk``, mean arrival
     - input delay 0 to 20 ns
   * - ``ring_out``, ``ring_out_valid``
     - ``ring_clk``, mean arrival
     - output delay 0 to 25 ns
   * - ``irq``
     - ``clk``, mean arrival
     - output delay 0 to 5.0 ns
   * - scan ports in functional mode
     - clock of the chain, mean arrival
     - 0 to 6.25 ns
   * - every port in shift mode
     - clock of its chain, mean arrival
     - 0 to 20 ns

The repository's constraints take the mean arrival from the sign-off tool's ``at_mean_arrival``,
which picks the register pin nearest the clock's mean arrival. Sign-off times each corner in a
session of its own, so the pin can differ by corner. The hand-off therefore has one SDC for each
mode and corner, and each stands alone: it is the mode's constraints with every call replaced by
the pin that the call chose at that corner, and with the clocks propagated, as sign-off times
them. Its header gives those pins and their mean arrivals. Read the SDC of the corner that you
time.

At chip level you time the block with its timing model, so the block's SDC is not read there.
Define ``clk``, ``fe_clk`` and ``ring_clk`` on your own ports and carry them to the block's pins,
and define ``east_clk`` at the block's ``east_clk`` pin as a clock generated from your ``clk``
with a division of 1 (``create_generated_clock -source``). Set ``scan_en`` and ``test_mode`` by
case analysis for the mode. Your own constraints then time the paths between your logic and the
block. To time the chip flat instead, read ``helena_chn.v`` and the SPEF of the corner into the
block's instance, and read the block's SDC of that corner with ``current_instance`` set to that
instance, less its clock definitions, which you make at the chip's ports.

Timing models
-------------

There is a model for each mode at each corner, and each was written in an OpenROAD session of its
own with that corner alone loaded. The arcs count from the block's pins. Apart from the east arcs
of the ``func`` models (see below), they contain the block's clock insertion, so your tree is
balanced to the block's clock pins. Port drivers are left out, so that your own drivers count
once. The shift models carry recovery and removal arcs for the three resets.

Derate the model as you derate your own cells, with a cell derate of 5% early and late. The
model's clock-to-output arcs are written without derate and take yours. Its input checks are
written with the block's own 5% derate on the paths inside the block, so your derate does not
change them. The SRAM's corner views are inside the model.

The 38 east flops and the ``east_clk`` path hang on one leaf buffer of the core tree, so the
path from the ``clk`` pin to that leaf is common to every lane and to ``east_clk``. Flat timing
gives the derate on that path back as common-path credit. A model cannot carry that credit,
because your derate takes a lane arc late and the ``east_clk`` arc early, or the reverse. In the
``func`` models every east arc, both of ``east_clk``'s included, therefore starts at the leaf. It
is the arc from ``clk`` less the leaf's rise delay, which the library's ``comment`` gives.

.. list-table:: Rise delay from ``clk`` to the east leaf, release 1.1 database (commit 6c9002b)
   :header-rows: 1

   * - Corner
     - ss
     - tt
     - ff
   * - Left out of the ``func`` east arcs
     - 2.354 ns
     - 1.335 ns
     - 0.905 ns

Data against ``east_clk`` then comes out as in flat timing. On the release 1.1 database the lanes
lie within 0.0015 ns of it at every corner. The fall of ``east_clk`` loses the same rise delay, so
that it keeps its place against the lanes. A receiver on that edge is credited with the spread of
the rise at the leaf, where flat timing takes the smaller spread of the fall, so the model is up
to 0.011 ns optimistic at ss there. That figure comes from one comparison outside the model check.

Time the east lanes against ``east_clk`` only. Measured against ``clk``, both ``east_clk`` and the
lanes arrive early by the leaf's delay in the ``func`` models, so you must time any path between
your ``east_clk`` and ``clk`` logic with the block flat (see Modes and constraints). The ``shift``
constraints time the lanes against ``clk``, so the ``shift`` models keep the whole path in their
east arcs.

The block bounds the raw resets' wires inside itself: in functional mode from each reset pin to
its synchronizer (12.5 ns for ``rst_n`` and ``fe_rst_n``, 50 ns for ``ring_rst_n``), and in shift
mode from ``ring_rst_n`` to the bridge's synchronizer in ``clk`` (32.5 ns). The models do not
carry these bounds, and their arcs for those paths are not meaningful. Treat the resets as
asynchronous inputs in functional mode, and rely on the recovery and removal arcs of each reset
against its own clock in shift mode.

``make model-check`` times every model against flat timing of the routed database with sign-off's
parasitics, with the same clocks and zero port delays on both sides, and with the common path
credit on the flat side as sign-off takes it. In ``func`` it compares the setup and hold slack of
the west lanes against ``fe_clk``, the east lanes against ``east_clk``, the ring ports and
``irq``. In ``shift`` it compares the scan ports, the east lanes against ``clk`` and the recovery
and removal of each reset at the flops of its own clock. Every slack of the model must lie within
0.030 ns of the flat one. The east lanes' range is also printed on a line of its own.

A model's output arc takes your load as if it sat at the block's driver. Every port therefore has
a ``buf_4`` at its pin, so the driver and the pin are a few microns apart. On the release 1.1
database every model lies within 0.0018 ns of flat timing in both modes at every corner, the east
lanes included. Before the port buffers, ``scan_out[7]`` was driven from about 490 um inside the
block and its model was 0.10 ns optimistic at ss.

Lane budgets
------------

``make lane-skew`` times the lanes of the routed database at ss, tt and ff, each corner in a
session of its own with sign-off's parasitics for that corner, the constraints' 5% derate and the
credit for common clock paths, as sign-off times them. It fails when a lane leaves its budget.

Each east lane is read at the pins against ``east_clk`` on two sides. The setup side is late
data against the early ``east_clk`` edge, and the hold side early data against the late edge.
Each takes the credit for the clock path that the lane's flop shares with ``east_clk``, about
0.30 ns at ss. Both sides must lie between -0.75 and +0.40 ns, and the budget that a lane has
left on each side equals its setup or hold slack in sign-off. The report also gives the OCV-free
spread (late data against late clock, early against early), labelled as such. It is narrower,
and the window is never judged on it.

The west band is read at the 21 capture flops with zero input delay. With OCV it runs from the
earliest early data minus late ``fe_clk`` at any flop to the latest late data minus early
``fe_clk``. The lanes start from the ideal ``fe_clk`` edge at the pins, so they share no clock
path with the flops and take no credit. The band must stay within 1.0 ns, and the OCV-free band
(late data minus late clock) is given beside it.

.. list-table:: Lane budgets on the release 1.1 database (commit 6c9002b), sign-off's parasitics
   :header-rows: 1

   * - Corner
     - East with OCV (ns)
     - Budget left, hold and setup side (ns)
     - East OCV-free (ns)
     - West band with OCV (ns)
     - West band OCV-free (ns)
   * - ss
     - -0.358 to +0.008
     - 0.392 (``east_i[0]``), 0.392 (``east_frame``)
     - -0.237 to -0.113
     - 0.215
     - 0.025
   * - tt
     - -0.213 to -0.040
     - 0.537, 0.440
     - -0.147 to -0.105
     - 0.121
     - 0.013
   * - ff
     - -0.148 to -0.041
     - 0.602, 0.441
     - -0.104 to -0.085
     - 0.080
     - 0.008

The flow runs the same report after detailed routing and after the ECO stage, on the stage's own
extraction with the kit's OpenRCX rules for each corner, and stops before the next stage on a
miss. The timing and ECO stages leave the east lanes out of repair, so this is where a routing
change on a lane would show.

To time the east bus in your chip, define ``east_clk`` at the block's pin as a clock generated
from your ``clk`` (see Modes and constraints), carry it and the 38 lanes to the demodulator bank,
and time the lanes at the receiving flops against it with the ``func`` model and your own
derate. The model gives the block's part as the lane budgets above do. At ss every lane leaves
the block between -0.358 and +0.008 ns of ``east_clk`` with OCV, and your routing adds its own
skew between each lane and ``east_clk``. For example, 0.45 ns of routing skew on the latest lane
at ss puts it 0.06 ns outside the window by sign-off's method, although the OCV-free figure
(-0.113 ns) would leave 0.06 ns.

Clock trees
-----------

``make clock-report`` walks each clock tree from its pin through buffers and clock gates to the
register and macro clock pins, on the routed database with sign-off's parasitics at ss, tt and
ff. For every level it gives the cell types and count, and the range of load, output slew and
delay. It gives the insertion delay from the block's pin, with the delay of the constraints'
``buf_4`` port driver beside it, which belongs to your clock source and is not counted. Skew is
read two ways. The nominal skew is the latest late arrival minus the earliest late arrival. The
skew with OCV is the latest late arrival minus the earliest early arrival, with the 5% derate and
less the credit for the path that the two sinks share, as sign-off takes it. The report counts
the delay cells in each tree (``clkdlybuf4s*``, ``dlygate*``, ``dlymetal*`` and the ``clk_pad_*``
cells) and checks the transition at the loads of every clock net against the specification's
limits, the sink limit on nets that reach a clock pin and the trunk limit on the others.

The ``clk`` tree must stay within 0.7 ns of skew in both readings and 3.5 ns of insertion, and
the ``fe_clk`` tree within 0.5 ns and 3.0 ns. The ``ring_clk`` tree has no skew or insertion
limit and is reported only. Every tree is held to the transition limits.

.. list-table:: Clock trees on the release 1.1 database (commit 6c9002b), sign-off's parasitics
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion from the pin (ns)
     - Port driver (ns)
     - Skew nominal (ns)
     - Skew with OCV (ns)
   * - ``clk``
     - ss
     - 2.555 to 2.961
     - 0.238
     - 0.406
     - 0.617
   * - ``clk``
     - tt
     - 1.435 to 1.667
     - 0.144
     - 0.231
     - 0.351
   * - ``clk``
     - ff
     - 0.961 to 1.118
     - 0.104
     - 0.157
     - 0.238
   * - ``fe_clk``
     - ss
     - 1.417 to 1.465
     - 0.145
     - 0.048
     - 0.121
   * - ``ring_clk``
     - ss
     - 1.723 to 1.951
     - 0.138
     - 0.229
     - 0.304

The ``clk`` tree holds 191 delay cells (189 trim cells and the east matched delay). The ECO stage
resized 38 of its cells on the routed extraction, which took its skew at ss from 0.499 ns nominal
and 0.710 ns with OCV (the release 1.1 candidate, commit fae5889) to the figures above. Its nets
inside the tree reach 0.348 ns of transition at ss and its nets to clock pins 0.196 ns. Release 1.0's tree held 653
delay cells and read 0.481 ns nominal and 0.744 ns with OCV at ss, with trunk nets up to 0.769 ns
of transition.

Latency
-------

``make latency`` simulates the RTL and measures, for every channel and block, the cycles from the
FIFO read register to the east pins after power-on and after three core and three front-end
resets. The count is 40 cycles in every segment, against a bound of 48. The delay from the west
pins to the east pins adds the capture and the crossing to it: the RTL simulation measured 625.4
to 637.1 ns from the ``fe_clk`` edge that captures a sample to the ``clk`` edge that puts its
channel on the east pins, constant between starts of the FIFO and moving by up to one cycle from
one start to the next.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Their pins are the block's met5 straps, which
run horizontally across the whole core, 1.6 um wide, with 70 ``VDD`` and 71 ``VSS`` straps
interleaved at 13.6 um, each net at a 27.2 um pitch, from y = 78.08 um (``VSS``) to 1,982.08 um.
Below them lie met4 straps over the standard cells, met1 rails along every row, and each macro's
own met4 ring, all joined to the met5 straps.

Your grid must join every met5 strap at both of its ends, at x = 96.14 um on the west side and
x = 3,171.24 um on the east side, which are the core's edges, 96.14 um inside the die. Bring your
met5 up to each strap end through the band between the core and the die edge. The abstract
obstructs met5 over the core's width only, so that band is open, and every other layer over the
whole die.

The static IR drop is held to 3% of each rail, with 5 mW for each macro. Drops add across the
levels of a hierarchy, so the 3% is shared between your grid and the block. The block's own share
is its drop with the supply fed only at both ends of every met5 strap, at the west and east core
edges. Sign-off's static analysis of the release 1.0 layout ran at the typical corner's 1.80 V with
151.35 mW on the workload and found 7.9 mV on VDD and 8.3 mV on VSS, worst near the clock trunk
below the north row's centre gap. That is 0.44% and 0.46% of 1.80 V, or 0.49% and 0.52% of the
slow corner's 1.60 V. On release 1.1 (146.69 mW) the worst rail dropped 6.5 mV,
0.36% of 1.80 V or 0.41% of 1.60 V. That leaves about 2.5% of each rail for your grid up to the strap ends. If
your grid can reach only one end of each strap, the block's share grows to roughly four times as
much, and you must then feed both ends.

Scan
----

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 0 is on ``fe_clk``, chain 1 on
``ring_clk`` and chains 2 to 7 on ``clk``. For shift, hold ``scan_en`` and ``test_mode`` at 1 and
clock all three domains at 25 MHz. The chains hold 391, 261 and 1,143 or 1,144 flops (chains 2 to
7). Their order follows placement and is written to ``build/flow/scan_chains.txt`` with each
chain's length and end flops, so the pattern for a chain must be that long plus the tester's own
stages.

Neighbours
----------

The RF front end must send one sample per ``fe_clk`` cycle without a gap, with ``fe_frame`` high
on slot 0 of every block of 16. The 21 lanes and ``fe_clk`` must keep the west budget at the
block's pins, so any skew between lanes in the chip's routing comes out of that window.

The node upstream on the ring must send packets of exactly 8 bytes on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high, with at least one idle cycle between packets. The node
downstream receives every byte 16 ``ring_clk`` cycles after it entered. The ring budgets are the
bounds that the block is signed off against, not what it achieves, and two nodes built to them
alone do not close against each other (25 ns out against 20 ns in), so time the ring with the
models.

The demodulator bank receives ``east_clk`` and the 38 east lanes. The lanes change at each rising
edge of ``east_clk``, so sample them away from it, for example on the falling edge.

SRAM views
----------

The kit has a typical Liberty view of the SRAM macro only (``TT_1p8V_25C``). The block derives a
view for each corner from it, with the delays and transitions scaled by 2.17 at ss and 0.43 at ff
and each check scaled the same way unless that eases it (specification, Macro rows). The hand-off
holds the three views (``sky130_sram_2kbyte_1rw1r_32x512_8_CORNER.lib``), and the models and
figures of the block use them. Every figure that involves a macro is therefore an estimate from
scaled typical data. Read the same views at the chip, or views of your own that are no kinder.

Every SRAM input is driven by a buffer beside its pin and held to 0.25 ns of slew, within which
the specification bounds the error of the view's flat tables to 0.125 ns of setup or hold (Macro
input slew). The table gives how far the macro's own arcs may grow at ss before a path fails: the
worst setup slack, and that slack added to the arc that the path uses, taken at the path where the
sum is least. A slow-corner view of the macro with slower arcs than these would fail the block.

.. list-table:: SRAM paths at ss, release 1.1 layout (commit 6c9002b), sign-off's parasitics, ``scripts/macro_pins.sh``
   :header-rows: 1

   * - Paths
     - Worst slack
     - Arc in the path
     - Largest arc tolerated
   * - Read address, ``addr1`` and ``csb1`` to the rising edge of ``clk1``
     - +6.09 ns
     - setup 0.103 ns
     - setup 6.19 ns
   * - Write inputs, ``addr0``, ``din0`` and ``csb0`` to the rising edge of ``clk0``
     - +4.39 ns
     - setup 0.103 ns
     - setup 4.50 ns
   * - Read data, falling edge of ``clk1`` to ``dout1``, half a cycle to the read-data flops
     - +0.90 ns
     - clock-to-output 0.52 ns (the view's 0.46 ns, derated)
     - clock-to-output 1.40 ns

``web0`` and ``wmask0`` are tied, so no path reaches them. The hold slack at the SRAM inputs is at
least +0.340 ns at ff (``addr1[3]``), against the 0.125 ns that a slow edge may take. The worst
input slew at ss is 0.125 ns on the data pins and 0.196 ns on ``clk0``. In release 1.0
``addr1[0]`` and ``addr1[1]`` had no buffer beside the pin and reached 0.53 ns of slew at ss.

Known weaknesses
----------------

Releases 1.0 and 1.1 are signed off in both modes at every corner, with nothing pending, and
release 1.1 passes every own check. These items still matter to you:

* A gap in ``clk`` or ``fe_clk`` too short to empty or fill the FIFO (up to 6 missing ``fe_clk``
  edges or 2 missing ``clk`` edges) shifts the west-to-east delay by that many cycles without any
  flag. Ranging needs a constant delay, so after any event that can drop clock edges (a clock
  switch, a synthesizer relock) you must pulse ``fe_rst_n``, which restarts the FIFO at its start
  level, and measure the delay again, since it can move by one cycle from one start to the next.
* A request that the core executes just before a core reset, whose acknowledge has not yet
  reached the ring end, comes back with status RESET although it took effect. For a coefficient
  write, which survives the reset, status and outcome then disagree. Treat RESET as an unknown
  outcome: once the core is out of reset, read the target back or repeat the write, and write
  every setting again, since the core reset returns the registers to their reset values.
* The OPEN status cannot be provoked from the ports, because the node's 16-cycle delay always
  leaves the previous answer in time, so no test has seen it. The host should never receive it.
  If it does, the request was not executed and can be sent again.
* A ring reset with ``clk`` stopped throughout can repeat the last request (see Resets).
* Every timing figure that involves the SRAM rests on its typical-only view (see SRAM views).
