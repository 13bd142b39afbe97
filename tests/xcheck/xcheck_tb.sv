`timescale 1ns / 1ps
// Four-state output check

module xcheck_tb;

  localparam real CLK_HALF = 6.25;
  localparam real FE_HALF = 6.25;
  localparam real RING_HALF = 25.0;
  localparam real FE_PHASE = 4.3;

  // ports
  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        fe_rst_n;
  logic        ring_rst_n;
  logic [9:0]  fe_i = 10'd0;
  logic [9:0]  fe_q = 10'd0;
  logic        fe_frame = 1'b0;
  logic [7:0]  ring_in = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic        east_clk;
  logic [15:0] east_i;
  logic [15:0] east_q;
  logic [3:0]  east_chan;
  logic        east_valid;
  logic        east_frame;
  logic [7:0]  ring_out;
  logic        ring_out_valid;
  logic        irq;
  logic [7:0]  scan_out;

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

  // quiet macro models
  defparam dut.u_snap_0.u_macro.VERBOSE = 0;
  defparam dut.u_snap_1.u_macro.VERBOSE = 0;
  defparam dut.u_snap_2.u_macro.VERBOSE = 0;
  defparam dut.u_snap_3.u_macro.VERBOSE = 0;
  defparam dut.u_spec_0.u_macro.VERBOSE = 0;
  defparam dut.u_spec_1.u_macro.VERBOSE = 0;
  defparam dut.u_spec_2.u_macro.VERBOSE = 0;
  defparam dut.u_spec_3.u_macro.VERBOSE = 0;

  // Read data between reads
  // The macro model makes dout1 unknown 1 ns after every edge of its clock and
  // loads it after the falling edge of a read. The port clocks are gated, so
  // the model sees no edge between reads and keeps the last data. Make dout1
  // unknown 1 ns after every clk edge, as a free clock does, so that a read of
  // a macro outside the cycle after its read shows at the outputs.
  always @(posedge clk) begin
    #1.0;
    dut.u_snap_0.u_macro.dout1 = 'x;
    dut.u_snap_1.u_macro.dout1 = 'x;
    dut.u_snap_2.u_macro.dout1 = 'x;
    dut.u_snap_3.u_macro.dout1 = 'x;
    dut.u_spec_0.u_macro.dout1 = 'x;
    dut.u_spec_1.u_macro.dout1 = 'x;
    dut.u_spec_2.u_macro.dout1 = 'x;
    dut.u_spec_3.u_macro.dout1 = 'x;
  end

  // clocks
  always #(CLK_HALF) clk = ~clk;

  always begin
    #(RING_HALF) ring_clk = 1'b1;
    #(RING_HALF) ring_clk = 1'b0;
  end

  initial begin
    #(FE_PHASE + CLK_HALF);
    forever begin
      fe_clk = 1'b1;
      #(FE_HALF);
      fe_clk = 1'b0;
      #(FE_HALF);
    end
  end

  // Drive noise-like samples with fe_frame on every 16th, from time 0 on.
  logic [15:0] lfsr = 16'hace1;
  int          fe_index = 0;

  always @(posedge fe_clk) begin
    #6.0;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    fe_i = lfsr[9:0];
    fe_q = lfsr[15:6];
    fe_frame = (fe_index % 16) == 0;
    fe_index = fe_index + 1;
  end

  // ring responses
  logic [7:0] response [8];
  int         response_count = 0;
  int         response_bytes = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (response_bytes < 8) begin
        response[response_bytes] = ring_out;
      end
      response_bytes = response_bytes + 1;
    end else begin
      if (response_bytes == 8) begin
        response_count = response_count + 1;
      end
      response_bytes = 0;
    end
  end

  int ring_quiet = 0;

  task automatic ring_access(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [3:0] status, output logic [31:0] read_data);
    logic [7:0] bytes [8];
    int         responses_seen;
    int         waited;
    bytes = '{8'h00, {4'h0, command}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    responses_seen = response_count;
    for (int n = 0; n < 8; n++) begin
      @(posedge ring_clk);
      #10.0;
      ring_in = bytes[n];
      ring_in_valid = 1'b1;
    end
    @(posedge ring_clk);
    #10.0;
    ring_in_valid = 1'b0;
    ring_in = 8'h00;
    waited = 0;
    while (response_count == responses_seen && waited < 64) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    status = (response_count == responses_seen) ? 4'hf : response[1][7:4];
    read_data = {response[4], response[5], response[6], response[7]};
    if (ring_quiet == 0) begin
      $display("xcheck: %0d ns ring %s 0x%04h status %0d data 0x%08h", $time,
               (command == 4'h1) ? "read " : "write", address, status, read_data);
    end
  endtask

  // four-state monitors
  logic checking = 1'b0;
  int   control_unknown = 0;
  int   ring_data_unknown = 0;
  int   east_data_unknown_valid = 0;
  int   east_data_unknown_idle = 0;
  int   ring_data_unknown_idle = 0;
  int   settling_unknown = 0;
  int   clk_checks = 0;
  int   ring_checks = 0;
  int   east_valid_high = 0;
  int   irq_high = 0;
  int   ring_valid_high = 0;

  string control_name [6] = '{"east_valid", "east_frame", "east_chan", "irq", "scan_out", "ring_out_valid"};
  int    control_count [6] = '{0, 0, 0, 0, 0, 0};

  task automatic note_unknown(input int which, input string value);
    control_unknown = control_unknown + 1;
    control_count[which] = control_count[which] + 1;
    if (control_unknown <= 20) begin
      $display("xcheck: MISS %0d ns %s = %s", $time, control_name[which], value);
    end
  endtask

  // Unknown outputs before the checks start are only listed.
  logic [5:0] settling_seen = 6'b0;

  task automatic note_settling(input int which, input logic value);
    if ($isunknown(value)) begin
      settling_unknown = settling_unknown + 1;
      settling_seen[which] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_checks = clk_checks + 1;
      east_valid_high = east_valid_high + (east_valid === 1'b1);
      irq_high = irq_high + (irq === 1'b1);
      if ($isunknown(east_valid)) note_unknown(0, $sformatf("%b", east_valid));
      if ($isunknown(east_frame)) note_unknown(1, $sformatf("%b", east_frame));
      if ($isunknown(east_chan)) note_unknown(2, $sformatf("%b", east_chan));
      if ($isunknown(irq)) note_unknown(3, $sformatf("%b", irq));
      if ($isunknown(scan_out)) note_unknown(4, $sformatf("%b", scan_out));
      if ($isunknown({east_i, east_q})) begin
        if (east_valid === 1'b1) begin
          east_data_unknown_valid = east_data_unknown_valid + 1;
        end else begin
          east_data_unknown_idle = east_data_unknown_idle + 1;
        end
      end
    end else begin
      note_settling(0, east_valid);
      note_settling(1, east_frame);
      note_settling(2, ^east_chan);
      note_settling(3, irq);
      note_settling(4, ^scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks = ring_checks + 1;
      ring_valid_high = ring_valid_high + (ring_out_valid === 1'b1);
      if ($isunknown(ring_out_valid)) note_unknown(5, $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out)) begin
        if (ring_out_valid === 1'b1) begin
          ring_data_unknown = ring_data_unknown + 1;
          if (ring_data_unknown <= 20) begin
            $display("xcheck: MISS %0d ns ring_out = %b while ring_out_valid is high", $time, ring_out);
          end
        end else begin
          ring_data_unknown_idle = ring_data_unknown_idle + 1;
        end
      end
    end else begin
      note_settling(5, ring_out_valid);
    end
  end

  // Hold one reset for 3 ring cycles with the checks left on, because the
  // other domains keep running and every reset acts asynchronously.
  task automatic pulse_reset(input int which);
    #7.3;
    case (which)
      0: rst_n = 1'b0;
      1: fe_rst_n = 1'b0;
      default: ring_rst_n = 1'b0;
    endcase
    repeat (3) @(posedge ring_clk);
    #11.1;
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // main sequence
  int          cycles = 4000;
  int          coefficients = -1;
  int          taps = 6;
  int          polls;
  logic [3:0]  status;
  logic [31:0] read_data;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    if (!$value$plusargs("coefficients=%d", coefficients)) begin
      coefficients = -1;
    end

    // Start the resets unknown and pull them low before the first clock edge,
    // so that the falling edge reaches every asynchronous reset.
    #1.0;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xcheck: resets low with all inputs driven");

    // hold every reset for a few cycles of every clock
    repeat (6) @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b1;
    #9.1;
    fe_rst_n = 1'b1;
    #5.2;
    rst_n = 1'b1;
    $display("xcheck: %0d ns resets released", $time);

    // start checks a few cycles after reset
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    $display("xcheck: %0d ns checks on", $time);

    // load settings, one tap of coefficients by default
    ring_access(4'h1, 16'h0000, 32'h0, status, read_data);
    if (status == 4'h1 && read_data[7:0] >= 8'd1 && read_data[7:0] <= 8'd8) begin
      taps = read_data[7:0];
    end
    if (coefficients < 0 || coefficients > 16 * taps) begin
      coefficients = 16 * taps;
    end
    $display("xcheck: %0d ns writing %0d coefficients", $time, coefficients);
    for (int n = 0; n < coefficients; n++) begin
      ring_access(4'h2, 16'h0100 + 16'(n), (n == 15) ? 32'h0000_2000 : 32'h0, status, read_data);
    end
    ring_access(4'h2, 16'h0006, 32'h0000_0001, status, read_data);
    ring_access(4'h2, 16'h0001, 32'h0000_0003, status, read_data);

    // run one sweep to its end, with a spectrum read while it runs
    ring_access(4'h2, 16'h0003, 32'h0000_0001, status, read_data);
    ring_access(4'h1, 16'h8000, 32'h0, status, read_data);
    polls = 0;
    read_data = 32'h0000_0200;
    $display("xcheck: %0d ns polling SWEEP_BUSY", $time);
    ring_quiet = 1;
    while (read_data[9] && polls < 200) begin
      repeat (100) @(posedge ring_clk);
      ring_access(4'h1, 16'h0002, 32'h0, status, read_data);
      polls = polls + 1;
    end
    ring_quiet = 0;
    if (read_data[9]) begin
      $display("xcheck: %0d ns sweep still running, STATUS 0x%08h", $time, read_data);
    end else begin
      $display("xcheck: %0d ns sweep done, STATUS 0x%08h", $time, read_data);
    end
    ring_access(4'h1, 16'h0007, 32'h0, status, read_data);
    ring_access(4'h1, 16'h8081, 32'h0, status, read_data);
    ring_access(4'h1, 16'h0009, 32'h0, status, read_data);

    // run traffic, with each reset alone once
    $display("xcheck: %0d ns running %0d more cycles of traffic", $time, cycles);
    repeat (cycles / 4) @(posedge clk);
    $display("xcheck: %0d ns rst_n alone", $time);
    pulse_reset(0);
    ring_access(4'h2, 16'h0001, 32'h0000_0003, status, read_data);
    repeat (cycles / 4) @(posedge clk);
    $display("xcheck: %0d ns fe_rst_n alone", $time);
    pulse_reset(1);
    repeat (cycles / 4) @(posedge clk);
    $display("xcheck: %0d ns ring_rst_n alone", $time);
    pulse_reset(2);
    ring_access(4'h2, 16'h0003, 32'h0000_0001, status, read_data);
    ring_access(4'h1, 16'h0002, 32'h0, status, read_data);
    repeat (cycles / 4) @(posedge clk);

    // verdict
    $display("");
    $display("%-46s %8s  %s", "output", "unknown", "verdict");
    for (int n = 0; n < 6; n++) begin
      $display("%-46s %8d  %s", control_name[n], control_count[n], "failed on any");
    end
    $display("%-46s %8d  %s", "ring_out with ring_out_valid high", ring_data_unknown, "failed on any");
    $display("%-46s %8d  %s", "east_i, east_q with east_valid high", east_data_unknown_valid, "reported");
    $display("%-46s %8d  %s", "east_i, east_q with east_valid low", east_data_unknown_idle, "reported");
    $display("%-46s %8d  %s", "ring_out with ring_out_valid low", ring_data_unknown_idle, "reported");
    $display("%-46s %8d  %s", "control outputs before the checks start", settling_unknown, "reported");
    for (int n = 0; n < 6; n++) begin
      if (settling_seen[n]) begin
        $display("xcheck: %s was unknown before the checks started", control_name[n]);
      end
    end
    $display("xcheck: %0d clk samples, %0d ring_clk samples checked", clk_checks, ring_checks);
    $display("xcheck: east_valid high in %0d, irq high in %0d, ring_out_valid high in %0d of them",
             east_valid_high, irq_high, ring_valid_high);
    if (clk_checks < cycles || ring_checks < cycles / 8 || east_valid_high == 0 || irq_high == 0) begin
      $display("xcheck: MISS too few samples checked, or no stream or report seen");
      control_unknown = control_unknown + 1;
    end
    if (control_unknown == 0 && ring_data_unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20_000_000;
    $display("xcheck: MISS watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
