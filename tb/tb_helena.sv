// Helena-CHN top-level testbench

`timescale 1ns/1ps

module tb_helena;

  // ring status codes and commands
  localparam logic [3:0] ST_PENDING = 4'd0;
  localparam logic [3:0] ST_OK      = 4'd1;
  localparam logic [3:0] ST_BUSY    = 4'd2;
  localparam logic [3:0] ST_RESET   = 4'd4;
  localparam logic [3:0] ST_ERROR   = 4'd5;
  localparam logic [3:0] CMD_NOP    = 4'd0;
  localparam logic [3:0] CMD_READ   = 4'd1;
  localparam logic [3:0] CMD_WRITE  = 4'd2;

  // register map
  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_CONTROL        = 16'h0001;
  localparam logic [15:0] A_STATUS         = 16'h0002;
  localparam logic [15:0] A_SWEEP_START    = 16'h0003;
  localparam logic [15:0] A_SWEEP_INTERVAL = 16'h0004;
  localparam logic [15:0] A_ACCUM          = 16'h0005;
  localparam logic [15:0] A_THRESHOLD      = 16'h0006;
  localparam logic [15:0] A_REPORT         = 16'h0007;
  localparam logic [15:0] A_SWEEP_COUNT    = 16'h0008;
  localparam logic [15:0] A_SWEEP_CYCLES   = 16'h0009;
  localparam logic [15:0] A_SEARCH_CYCLES  = 16'h000A;
  localparam logic [15:0] A_COEF           = 16'h0100;
  localparam logic [15:0] A_SPECTRUM       = 16'h8000;

  // register fields
  localparam logic [31:0] STREAM_EN       = 32'h1;
  localparam logic [31:0] IRQ_EN          = 32'h2;
  localparam logic [31:0] INTERVAL_EN     = 32'h4;
  localparam logic [31:0] FRAME_ERROR     = 32'h1;
  localparam logic [31:0] FIFO_EMPTY      = 32'h2;
  localparam logic [31:0] FIFO_FULL       = 32'h4;
  localparam logic [31:0] START_DROPPED   = 32'h8;
  localparam logic [31:0] REPORT_OVERFLOW = 32'h10;
  localparam logic [31:0] STICKY_BITS     = 32'h1F;
  localparam logic [31:0] ALIGNED         = 32'h100;
  localparam logic [31:0] SWEEP_BUSY      = 32'h200;

  // ports
  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [9:0]  fe_i = '0;
  logic [9:0]  fe_q = '0;
  logic        fe_frame = 1'b0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire         east_clk;
  wire  [15:0] east_i;
  wire  [15:0] east_q;
  wire  [3:0]  east_chan;
  wire         east_valid;
  wire         east_frame;
  wire  [7:0]  ring_out;
  wire         ring_out_valid;
  wire         irq;
  wire  [7:0]  scan_out;

  helena_chn dut (
    .fe_clk         (fe_clk),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_frame       (fe_frame),
    .east_clk       (east_clk),
    .east_i         (east_i),
    .east_q         (east_q),
    .east_chan      (east_chan),
    .east_valid     (east_valid),
    .east_frame     (east_frame),
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_rst_n       (fe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run bookkeeping
  string test_name = "workload";
  int    errors = 0;
  real   watchdog_ns = 0.0;
  int    taps = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("[%0.0f ns] ERROR %s", $realtime, message);
    else if (errors == 61)
      $display("[%0.0f ns] ERROR further errors not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endfunction

  // core clock, with a hold for the clock-fault run
  real clk_period = 12.5;
  int  clk_skip = 0;
  int  clk_count = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    forever begin
      #(clk_period / 2.0);
      if (clk == 1'b0 && clk_skip > 0)
        clk_skip--;
      else
        clk = ~clk;
    end
  end

  realtime clk_rise_time = 0.0;

  always @(posedge clk) begin
    clk_count++;
    clk_rise_time = $realtime;
  end

  // forwarded front-end clock: same rate as clk, phase set by the test
  real fe_phase = 0.3;
  real fe_step = 0.0;
  bit  fe_run = 1'b1;
  bit  fe_running = 1'b0;
  int  fe_skip = 0;

  initial begin : front_end_clock
    forever begin
      wait (fe_run);
      @(posedge clk);
      #(fe_phase * clk_period);
      fe_running = 1'b1;
      while (fe_run) begin
        if (fe_skip > 0) begin
          fe_skip--;
          #(clk_period + fe_step);
        end else begin
          fe_clk = 1'b1;
          #((clk_period + fe_step) / 2.0);
          fe_clk = 1'b0;
          #((clk_period + fe_step) / 2.0);
        end
      end
      fe_running = 1'b0;
    end
  end

  // ring clock, asynchronous to both
  // Make the period 0.1% long, so that its phase against clk moves through every value during a run.
  localparam real RING_PERIOD = 50.05;

  initial begin : ring_clock
    #7.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // East pins against east_clk
  // The constraints check each east lane against the east_clk edge that it leaves with (multicycle
  // setup 0, hold -1). That holds only while east_clk follows clk edge for edge and every lane
  // changes with an east_clk rising edge and then holds until the next one. The checks stay on
  // through core resets. The core reset clears east_valid and east_frame at once, which is a reset
  // path and not a launch, so a fall of those two at the instant rst_n falls is the one change
  // allowed away from an east_clk edge.
  realtime     east_rise_time = -1.0;
  realtime     reset_fall_time = -1.0;
  int          east_rises = 0;
  logic [37:0] east_lanes_last = '0;

  always @(posedge east_clk) begin
    east_rise_time = $realtime;
    east_rises++;
  end

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  always @(east_clk) begin
    if (clk_count > 4)
      east_clk_edge_with_clk : assert (east_clk === clk)
        else fail($sformatf("east_clk changed to %b while clk is %b", east_clk, clk));
  end

  always @(clk) begin
    #(clk_period / 4.0);
    if (clk_count > 4)
      east_clk_level_with_clk : assert (east_clk === clk)
        else fail($sformatf("east_clk %b a quarter period after clk went to %b", east_clk, clk));
  end

  always @(east_i or east_q or east_chan or east_valid or east_frame) begin
    logic [37:0] lanes;
    lanes = {east_i, east_q, east_chan, east_valid, east_frame};
    if (clk_count > 4 && $realtime != east_rise_time)
      east_lanes_at_east_clk_rise : assert ($realtime == reset_fall_time && !rst_n
                                            && lanes[37:2] == east_lanes_last[37:2]
                                            && (lanes[1:0] & ~east_lanes_last[1:0]) == 2'b00)
        else fail($sformatf("east lanes changed from %h to %h %0.3f ns after the last rising edge of east_clk%s",
                            east_lanes_last, lanes, $realtime - east_rise_time,
                            rst_n ? "" : " with rst_n low"));
    east_lanes_last = lanes;
  end

  always @(negedge clk) begin
    if (clk_count > 4)
      east_clk_one_rise_per_cycle : assert (east_rises == 1)
        else fail($sformatf("%0d rising edges of east_clk in one clk cycle%s", east_rises,
                            rst_n ? "" : " with rst_n low"));
    east_rises = 0;
  end

  // After a core reset east_valid stays low until a write of STREAM_EN is answered OK, which comes
  // at least 88 cycles before the first valid block can leave.
  bit stream_off_since_reset = 1'b1;

  always @(negedge rst_n) begin
    stream_off_since_reset = 1'b1;
    #0.5;
    if (clk_count > 4 && !rst_n)
      east_low_at_reset : assert (!east_valid && !east_frame)
        else fail($sformatf("east_valid %b, east_frame %b 0.5 ns after rst_n fell", east_valid, east_frame));
  end

  always @(posedge east_valid or posedge east_frame) begin
    if (clk_count > 4) begin
      east_low_in_reset : assert (rst_n)
        else fail($sformatf("east_valid %b, east_frame %b rose while rst_n is low", east_valid, east_frame));
      east_low_until_enable : assert (!stream_off_since_reset)
        else fail($sformatf("east_valid %b, east_frame %b rose after a core reset before STREAM_EN was written",
                            east_valid, east_frame));
    end
  end

  // irq in each clk cycle, to place its changes between a request and its answer
  localparam int IRQ_HISTORY = 4096;
  bit irq_history [IRQ_HISTORY];
  bit irq_last = 1'b0;
  int irq_changes = 0;
  int irq_change_cycle = 0;

  always @(negedge clk) begin
    irq_history[clk_count % IRQ_HISTORY] = irq;
    if (irq != irq_last) begin
      irq_changes++;
      irq_change_cycle = clk_count;
    end
    irq_last = irq;
  end

  function automatic bit irq_at(input int cycle);
    return irq_history[cycle % IRQ_HISTORY];
  endfunction

  // watchdog
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  `include "tb_helena_ring.svh"
  `include "tb_helena_stream.svh"
  `include "tb_helena_tests.svh"

  // run the test named by +test
  initial begin : main
    ring_init();
    stream_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    case (test_name)
      "workload":   test_workload();
      "tones":      test_tones();
      "phases":     test_phases();
      "clockfault": test_clockfault();
      "saturation": test_saturation();
      "sweeps":     test_sweeps();
      "reload":     test_reload();
      "ring":       test_ring();
      "resets":     test_resets();
      "core_reset": test_core_reset();
      "test_mode":  test_test_mode();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) @(posedge ring_clk);
    note($sformatf("test %s done at clk cycle %0d with %0d errors", test_name, clk_count, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
