Synthesis recipe and TAPS
=========================

The first syntheses of the whole RTL decided the synthesis recipe and the filter's tap count.
Every run used ORFS synthesis with SYNTH_HIERARCHICAL = 1 at the slow corner's Liberty, on the RTL
of commit 116bf89 (TAPS = 6) or on a copy of it with only the TAPS default changed. Cell counts are
signoff's ``size`` figures (logic cells, buffers and ties aside) where signoff was run, else the
Yosys statistics of the netlist. Slack is OpenSTA at ss with the functional SDC, ideal clocks and
no wires, so it only ranks the recipes.

.. list-table::
   :header-rows: 1

   * - Recipe
     - TAPS
     - Cells
     - Cell area (um2)
     - Worst clk slack (ns)
   * - ABC_AREA = 1, empty ADDER_MAP_FILE, SYNTH_ARGS = -noabc
     - 6
     - 74,349 (signoff)
     - 513,000
     - +4.47
   * - same
     - 5
     - about 70,200 (synth_cells 72,180)
     - 480,000
     - +4.24
   * - same
     - 4
     - 64,450 (signoff)
     - 442,000
     - +4.19
   * - stock ABC script and stock adder map
     - 6
     - 38,841 (Yosys)
     - 441,000
     - -8.51
   * - ABC_AREA = 1 with the stock adder map
     - 6
     - 43,984 (Yosys)
     - 437,000
     - -7.86
   * - stock ABC script, empty ADDER_MAP_FILE, -noabc
     - 6
     - 49,597 (Yosys)
     - 468,000
     - +0.08

The stock adder map builds ripple-carry adders from the kit's full adders, and the search
engine's butterfly adds and roundings then take 19 to 20 ns at ss. The stock ABC script without
the adder map meets 12.5 ns only by 0.08 ns before any wire is placed. Only the delay-mapping
recipe leaves the margin that placement and the clock tree will take, so the flow uses it. It
maps arithmetic into many small cells, so its count is 1.7 to 1.9 times that of the stock recipe
for 16% more cell area.

With that recipe TAPS = 4 comes nearest to the planned 40,000 cells, and the filter's share falls
from 33,801 to 22,305 cells. The design is then 64,450 cells, 24,450 (61%) over the plan. The
planned figure matches the stock recipe at TAPS = 6, which does not close timing. No function was
added or removed to move the count. The prototype at TAPS = 4 still rejects the adjacent channel
by 62 dB in the model's check, against 90 dB at TAPS = 6.
