Helena-CHN integration notes
============================

Helena-CHN is delivered as one flat hard block, ``helena_chn``, on sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It sits between the RF front end to the west and
the demodulator bank to the east, and it joins the register ring on its north edge. Its ports,
registers and resets are given in the interface document, its timing and floorplan in the
specification. These notes give what you need to place it in a chip.

Views
-----

Every view is built from the repository by the make target in the table. Run every target from
the top of the repository. ``make handoff`` collects the views in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - Routed database
     - ``build/flow/final.odb``
     - ``make finish``
   * - GDS
     - ``build/flow/final.gds``
     - ``make gds``
   * - LEF abstract
     - ``build/handoff/helena_chn.lef``
     - ``make handoff``
   * - Liberty timing model of ``helena_chn``, one for each corner
     - ``build/handoff/helena_chn_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - ``make handoff``, one OpenROAD session a corner
   * - Netlist after layout, with scan and clock tree
     - ``build/flow/final.v``
     - ``make finish``
   * - SPEF
     - ``build/flow/final.spef``
     - ``make finish``
   * - Synthesized netlist, before scan
     - ``build/flow/synth.v``
     - ``make synth``
   * - Scan chain list
     - ``build/flow/scan_chains.txt``
     - ``make place``
   * - SDC, functional mode
     - ``constraints/helena_chn.func.sdc``
     - kept in the repository
   * - SDC, scan shift mode
     - ``constraints/helena_chn.shift.sdc``
     - kept in the repository
   * - Lane-skew and clock report
     - printed, with its files in ``build/checks/clock``
     - ``make clock-report``
   * - Latency report
     - printed, with its files in ``build/checks/latency``
     - ``make latency``

The timing models leave out the port drivers, so that your own drivers count once. The SPEF of
``make finish`` comes from OpenROAD's extractor with the platform's rules. Sign-off extracts its
own, with the kit's rules for each corner, in ``build/signoff/helena_chn/``.

Both SDC files source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which takes as
reference the register clock pin whose arrival is nearest the clock's mean arrival. Your timing
run needs that file, or the same reference pin set by hand. ``constraints/helena_chn.flow.sdc``
serves placement inside the block only.

The flow reads modified copies of the SRAM views (``make views``): the Liberty without the
0.04 ns input slew limit, and the LEF with an antenna gate area on every input. Use the kit's own
views at chip level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - What the block needs
   * - ``clk``
     - 80 MHz
     - Source jitter and the chip's own uncertainty must fit the 0.4 ns setup and 0.05 ns hold
       uncertainty of the block's constraints.
   * - ``fe_clk``
     - 80 MHz
     - Forwarded by the RF front end from the same reference as ``clk``. Any phase is accepted,
       and a slowly moving one too. A missed edge on either clock empties or fills the FIFO,
       and the stream realigns.
   * - ``ring_clk``
     - 20 MHz
     - Asynchronous to ``clk``.
   * - ``east_clk``
     - 80 MHz
     - Output, generated from ``clk`` inside the block and forwarded with the east lanes.
   * - ``clk``, ``fe_clk``, ``ring_clk`` in shift
     - 25 MHz
     - Driven by the tester. The chains never cross domains, so the three need no phase relation.

``rst_n``, ``fe_rst_n`` and ``ring_rst_n`` are active low. You may assert each one at any time,
alone or with the others, in any order. The block releases each through a synchronizer in its own
domain, so that domain's clock must run for the release to take effect. The constraints bound the
wire from each reset pin to its synchronizer (12.5 ns for ``rst_n`` and ``fe_rst_n``, 50 ns for
``ring_rst_n``) and check no hold on it. In shift mode the synchronizers are bypassed, and the
tester's resets are timed as inputs.

Port budgets
------------

The constraints set these budgets in functional mode. Ring and interrupt budgets count from the
mean clock arrival at the block's registers, and west and east budgets from the forwarded clocks
at the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``fe_i``, ``fe_q``, ``fe_frame``
     - rising ``fe_clk`` at its pin
     - input delay 5.0 ns (min) to 6.5 ns (max), captured on the next rising edge
   * - ``east_i``, ``east_q``, ``east_chan``, ``east_valid``, ``east_frame``
     - rising ``east_clk`` at its pin, the edge that the data leave with
     - output delay +0.8 ns (min) and -0.8 ns (max), so every lane changes within 0.8 ns of the
       edge
   * - ``ring_in``, ``ring_in_valid``
     - ``ring_clk``, mean arrival
     - input delay 0 to 20 ns
   * - ``ring_out``, ``ring_out_valid``
     - ``ring_clk``, mean arrival
     - output delay 0 to 25 ns
   * - ``irq``
     - ``clk``, mean arrival
     - output delay 0 to 5.0 ns
   * - Every port in shift mode
     - clock of its chain, mean arrival
     - 0 to 20 ns, half the shift period
   * - Every input
     -
     - driven by ``sky130_fd_sc_hd__buf_4``
   * - Every port
     -
     - 20 fF load

``scan_en`` and ``test_mode`` are static in each mode (0 in functional mode, 1 in shift).

The ring budgets are the bounds that the block is signed off against, not what it achieves, and
two nodes built to them alone do not close against each other (25 ns out against 20 ns in). Time
the ring at chip level with the Liberty model that ``make handoff`` writes.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on met5 (the grid is described in
the specification). It is held to a static IR drop of 3% of each rail, from its met5 pins, with
5 mW for each macro. Drops add across levels of a hierarchy, so the chip's limit has to be shared
between its own grid and this block. If the chip gives the block less than 3%, tighten the
block's limit to that share. Sign-off's static analysis of the first pass, fed at every met5 pin
as an ideal source, gives 0.04% on ``VDD`` and 0.05% on ``VSS`` at the workload's power; the drop
of the chip's own grid up to those pins comes on top.

Scan
----

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, all on the south edge. Chain 0 is on
``fe_clk``, chain 1 on ``ring_clk`` and chains 2 to 7 on ``clk``. For shift, hold ``scan_en`` and
``test_mode`` at 1 and clock all three domains at 25 MHz. The chains hold 391, 261 and 1,143 or
1,144 flops (chains 2 to 7). Their order follows placement and is written to
``build/flow/scan_chains.txt`` with each chain's length and end flops; the pattern for a chain must
be that long plus the tester's own stages.

Neighbours
----------

The RF front end must send one sample per ``fe_clk`` cycle without a gap, 10-bit two's complement
I and Q on ``fe_i`` and ``fe_q``, with ``fe_frame`` high on slot 0 of every block of 16. The 21
lanes and ``fe_clk`` must keep the west budget at the block's pins, so any skew between lanes in
the chip's routing comes out of that window. Inside the block the lanes are held to a band of
1.0 ns up to the capture flops.

The node upstream on the ring must send packets of exactly 8 bytes on consecutive ``ring_clk``
cycles with ``ring_in_valid`` high, with at least one idle cycle between packets. The node
downstream receives every byte 16 ``ring_clk`` cycles after it entered, with the same framing and
with hop count, status and read data updated as the interface describes. ``irq`` is a level on
``clk``, high while reports are queued and ``IRQ_EN`` is set.

The demodulator bank receives ``east_clk`` and the 38 east lanes. The lanes change around each
rising edge of ``east_clk``, so sample them away from it, for example on the falling edge. The
delay from the west pins to the east pins is the 40-cycle latency plus the capture and the
crossing. In RTL simulation the latency check measured 625.4 to 637.1 ns, from the ``fe_clk`` edge
that captures a sample to the ``clk`` edge that puts its channel on the east pins, across seven
starts of the FIFO. The delay is constant between starts and can move by one cycle from one start
to the next.

Status
------

The block has been taken once to GDS and through the full sign-off, and it is not signed off.
Functional timing closes at the three corners on sign-off's own parasitics. What stays open is
listed, with its figure, in the pending list of the sign-off configuration and in the README.
The items that matter at chip level are:

* the core clock tree: insertion up to 5.3 ns and skew 2.0 ns at ss, against 3.5 ns and 0.7 ns,
  so a chip-level path into or out of a core register sees up to 2 ns of extra skew;
* antenna violations on 466 nets and one short through ``u_snap_2``, so the GDS is not clean;
* shift-mode removal at the reset synchronizers and hold at the west lanes, a few hundred
  picoseconds short at the fast corner.

Every timing figure that involves a macro rests on the macro's typical-only Liberty view and is an
estimate.
