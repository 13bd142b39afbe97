// Sweep cycle counts

`timescale 1ns/1ps

module sweep_counts_tb;

  // ring codes and registers
  localparam logic [3:0]  ST_PENDING       = 4'd0;
  localparam logic [3:0]  ST_OK            = 4'd1;
  localparam logic [3:0]  CMD_READ         = 4'd1;
  localparam logic [3:0]  CMD_WRITE        = 4'd2;
  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_CONTROL        = 16'h0001;
  localparam logic [15:0] A_STATUS         = 16'h0002;
  localparam logic [15:0] A_SWEEP_START    = 16'h0003;
  localparam logic [15:0] A_SWEEP_INTERVAL = 16'h0004;
  localparam logic [15:0] A_SWEEP_CYCLES   = 16'h0009;
  localparam logic [15:0] A_SEARCH_CYCLES  = 16'h000A;
  localparam logic [15:0] A_COEF           = 16'h0100;
  localparam logic [31:0] STREAM_EN        = 32'h1;
  localparam logic [31:0] INTERVAL_EN      = 32'h4;
  localparam logic [31:0] SWEEP_BUSY       = 32'h200;

  // specification, Schedule
  localparam int SWEEP_LEAST  = 10035;
  localparam int SEARCH_COUNT = 497;
  localparam int CAPTURE_SPAN = 2048;

  localparam real RING_PERIOD = 50.05;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_clk = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic [9:0]  fe_i = '0;
  logic [9:0]  fe_q = '0;
  logic        fe_frame = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        irq;
  logic        east_clk;
  logic [15:0] east_i;
  logic [15:0] east_q;
  logic [3:0]  east_chan;
  logic        east_valid;
  logic        east_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  helena_chn dut (.*);

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0.0f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endfunction

  // clocks: fe_clk at the core rate with its own phase, ring_clk 0.1% slow so its phase drifts
  real     clk_period = 12.5;
  int      clk_count = 0;
  realtime clk_rise_time = 0.0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    clk_count++;
    clk_rise_time = $realtime;
  end

  initial begin : front_end_clock
    #(0.3 * clk_period);
    forever #(clk_period / 2.0) fe_clk = ~fe_clk;
  end

  initial begin : ring_clock
    #7.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // front end: a frame mark on slot 0 of every block, changed after the edge
  int fe_slot = 0;

  always @(posedge fe_clk) begin
    fe_frame <= fe_slot == 0;
    fe_i <= 10'(fe_slot * 37);
    fe_q <= 10'(500 - fe_slot * 29);
    fe_slot = (fe_slot + 1) % 16;
  end

  // the locked ring driver and monitor, which clears this flag on a STREAM_EN write
  bit stream_off_since_reset = 1'b1;

  `include "tb_helena_ring.svh"

  // Find where the capture of the tracked sweep begins. The start lands at clk count
  // sweep_land, and the capture takes the first valid channel 0 at the east pins from
  // sweep_land + 3 on. It begins again at the next one if east_valid falls within its 2,048 words.
  int sweep_land = -1;
  int capture_first = -1;

  always @(negedge clk) begin
    if (east_valid && east_chan == 4'd0 && sweep_land >= 0 && capture_first < 0
        && clk_count >= sweep_land + 3)
      capture_first = clk_count;
    if (!east_valid && capture_first >= 0 && clk_count < capture_first + CAPTURE_SPAN)
      capture_first = -1;
  end

  function automatic bit clear_of_clk(input realtime t);
    realtime since;
    since = t - clk_rise_before(t);
    return since >= 0.1 && since <= clk_period - 0.1;
  endfunction

  // The node takes byte 7 of a packet that starts at ring edge n at edge n + 8, and the bridge
  // flips its request toggle at n + 10. The toggle passes three synchronizer flops and the
  // request flop, so the register file takes the write at the 5th clk rising edge after it. Start
  // the packet where that toggle is 0.1 ns or more from a clk edge, so that no two edges share an
  // instant, and track the sweep start that lands delay cycles after the write.
  task automatic start_landing(input logic [15:0] address, input logic [31:0] value,
                               input int delay);
    int at;
    int id;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    wait (queue_head == queue_tail && !drive_busy);
    at = rc + 1;
    while (!clear_of_clk(ring_edge_time(at + 10)))
      at++;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, address, value), 8, 1, at, id);
    while (rc < at + 10) begin
      @(posedge ring_clk);
      #1.0;
    end
    if (start_rc[id] != at)
      fail($sformatf("write of %h began at ring edge %0d, planned %0d", address, start_rc[id], at));
    sweep_land = rc_clk[(at + 10) % 256] + 5 + delay;
    capture_first = -1;
    ring_result(id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("write of %h to %h: status %0d", value, address, status));
  endtask

  // poll STATUS until SWEEP_BUSY falls
  task automatic sweep_wait();
    logic [31:0] data;
    int begin_cycle;
    begin_cycle = clk_count;
    do begin
      reg_read(A_STATUS, data);
      if (clk_count - begin_cycle > 14000) begin
        fail("sweep still busy after 14,000 cycles");
        return;
      end
    end while ((data & SWEEP_BUSY) != 0);
  endtask

  // read both counts and hold them to the tracked sweep
  task automatic counts_expect(input string when, output int sweep_cycles, output int search_cycles);
    int expected;
    logic [31:0] data;
    reg_read(A_SWEEP_CYCLES, data);
    sweep_cycles = int'(data);
    reg_read(A_SEARCH_CYCLES, data);
    search_cycles = int'(data);
    if (capture_first < 0) begin
      fail($sformatf("%s: no capture found after the start at cycle %0d", when, sweep_land));
      return;
    end
    expected = SWEEP_LEAST + capture_first - (sweep_land + 3);
    note($sformatf("%s: start at cycle %0d, capture from cycle %0d, SWEEP_CYCLES %0d, SEARCH_CYCLES %0d",
                   when, sweep_land, capture_first, sweep_cycles, search_cycles));
    if (sweep_cycles != expected)
      fail($sformatf("SWEEP_CYCLES %s: read %0d, expected %0d", when, sweep_cycles, expected));
    if (search_cycles != SEARCH_COUNT)
      fail($sformatf("SEARCH_CYCLES %s: read %0d, expected %0d", when, search_cycles, SEARCH_COUNT));
  endtask

  task automatic counts_held(input string when, input int sweep_cycles, input int search_cycles);
    reg_expect(A_SWEEP_CYCLES, 32'(sweep_cycles), 32'hFFFFFFFF, $sformatf("SWEEP_CYCLES %s", when));
    reg_expect(A_SEARCH_CYCLES, 32'(search_cycles), 32'hFFFFFFFF, $sformatf("SEARCH_CYCLES %s", when));
  endtask

  // load every coefficient with a single centre tap
  task automatic coef_write_all(input int count);
    int ids [256];
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    for (int n = 0; n < count; n++)
      ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_COEF + 16'(n),
                            (n == count / 2) ? 32'h4000 : 32'h0), 8, 1, 0, ids[n]);
    for (int n = 0; n < count; n++) begin
      ring_result(ids[n], status, data, lost);
      if (lost || status != ST_OK)
        fail($sformatf("coefficient %0d: status %0d", n, status));
    end
  endtask

  task automatic wait_east_valid();
    int begin_cycle;
    begin_cycle = clk_count;
    while (!east_valid) begin
      @(posedge clk);
      if (clk_count - begin_cycle > 1200) begin
        fail("no valid east sample within 1,200 cycles of STREAM_EN");
        return;
      end
    end
  endtask

  initial begin : watchdog
    #1.0e6;
    fail("watchdog: still running after 1 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    logic [31:0] data;
    int sweep_cycles [3];
    int search_cycles [3];

    ring_init();

    note("reset every domain");
    repeat (10) @(posedge clk);
    #3.1;
    rst_n = 1'b1;
    @(posedge fe_clk);
    #2.2;
    fe_rst_n = 1'b1;
    @(posedge ring_clk);
    #13.0;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    counts_held("after reset", 0, 0);

    note("load the coefficients");
    reg_read(A_ID, data);
    coef_write_all(16 * int'(data[7:0]));

    note("sweep 1, started before the stream, waits for its first valid block");
    start_landing(A_SWEEP_START, 32'h0, 0);
    reg_write(A_CONTROL, STREAM_EN);
    wait_east_valid();
    sweep_wait();
    counts_expect("after sweep 1", sweep_cycles[0], search_cycles[0]);

    note("sweep 2, started with the stream running; the counts of sweep 1 hold until it is done");
    start_landing(A_SWEEP_START, 32'h0, 0);
    counts_held("during the capture of sweep 2", sweep_cycles[0], search_cycles[0]);
    while (clk_count < sweep_land + 2600)
      @(posedge clk);
    counts_held("during the search of sweep 2", sweep_cycles[0], search_cycles[0]);
    sweep_wait();
    counts_expect("after sweep 2", sweep_cycles[1], search_cycles[1]);

    note("sweep 3, an interval start 2,000 cycles after INTERVAL_EN lands");
    reg_write(A_SWEEP_INTERVAL, 32'd1999);
    start_landing(A_CONTROL, STREAM_EN | INTERVAL_EN, 2000);
    while (clk_count < sweep_land + 3)
      @(posedge clk);
    counts_held("during the capture of sweep 3", sweep_cycles[1], search_cycles[1]);
    reg_write(A_CONTROL, STREAM_EN);
    while (clk_count < sweep_land + 2600)
      @(posedge clk);
    counts_held("during the search of sweep 3", sweep_cycles[1], search_cycles[1]);
    sweep_wait();
    counts_expect("after sweep 3", sweep_cycles[2], search_cycles[2]);

    repeat (4) @(posedge ring_clk);
    note($sformatf("done at clk cycle %0d with %0d errors", clk_count, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
