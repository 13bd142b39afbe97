`timescale 1ns / 1ps
// Scan shift testbench

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_WINDOW = 32;
  localparam real HALF_PERIOD = 20.0;
  localparam int NO_MATCH = -1;

  // ports
  logic        shift_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic        rst_n = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic [9:0]  fe_i = 10'd0;
  logic [9:0]  fe_q = 10'd0;
  logic        fe_frame = 1'b0;
  logic [7:0]  ring_in = 8'h00;
  logic        ring_in_valid = 1'b0;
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

  // The three shift clocks run in phase from one source.
  helena_chn dut (
    .clk            (shift_clock),
    .fe_clk         (shift_clock),
    .ring_clk       (shift_clock),
    .fe_i           (fe_i),
    .fe_q           (fe_q),
    .fe_frame       (fe_frame),
    .east_clk       (east_clk),
    .east_i         (east_i),
    .east_q         (east_q),
    .east_chan      (east_chan),
    .east_valid     (east_valid),
    .east_frame     (east_frame),
    .rst_n          (rst_n),
    .fe_rst_n       (fe_rst_n),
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

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  logic [7:0] observed [0:MAX_CYCLES-1];
  int expected [CHAINS];
  int cycles;
  int seed;

  // Return the smallest delay at which scan_out repeats scan_in, inverted or
  // not, over at least MIN_WINDOW bits up to the last cycle.
  function automatic int match_delay(input int chain, input logic invert);
    int delay;
    int n;
    logic same;
    for (delay = 0; delay + MIN_WINDOW <= cycles; delay++) begin
      same = 1'b1;
      for (n = delay; n < cycles && same; n++) begin
        if (observed[n][chain] !== (stimulus[n - delay][chain] ^ invert)) begin
          same = 1'b0;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return NO_MATCH;
  endfunction

  // Count the bits that differ at one delay
  function automatic int count_differences(input int chain, input int delay);
    int n;
    int differ;
    differ = 0;
    for (n = delay; n < cycles; n++) begin
      if (observed[n][chain] !== stimulus[n - delay][chain]) begin
        differ++;
      end
    end
    return differ;
  endfunction

  // Count the unknown bits from one cycle on
  function automatic int count_unknown(input int chain, input int first);
    int n;
    int unknown;
    unknown = 0;
    for (n = first; n < cycles; n++) begin
      if (observed[n][chain] !== 1'b0 && observed[n][chain] !== 1'b1) begin
        unknown++;
      end
    end
    return unknown;
  endfunction

  initial begin
    int chain;
    int n;
    int length;
    int longest;
    int measured;
    int inverted;
    int differ;
    int unknown;
    int failures;
    string failed;
    string key;

    // read the expected lengths
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length)) begin
        $display("SCAN SHIFT FAIL: no +length%0d given", chain);
        $finish;
      end
      expected[chain] = length;
      if (length > longest) begin
        longest = length;
      end
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = longest + 2 * MIN_WINDOW;
    end
    if (cycles < longest + MIN_WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles cannot test a chain of %0d flops (at most %0d cycles)",
               cycles, longest, MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // draw the patterns
    void'($urandom(seed));
    for (n = 0; n < cycles; n++) begin
      stimulus[n] = $urandom;
      observed[n] = 8'hxx;
    end

    // Shift. Each cycle samples scan_out and sets scan_in in the low phase,
    // 10 ns before the rising edge, so observed[n] holds the bit that left
    // the last flop at edge n - 1 and a chain of L flops gives
    // observed[n] = stimulus[n - L].
    $display("scan_shift_tb: shifting %0d cycles of 40 ns on all eight chains at once", cycles);
    for (n = 0; n < cycles; n++) begin
      #(HALF_PERIOD / 2);
      observed[n] = scan_out;
      scan_in = stimulus[n];
      #(HALF_PERIOD / 2);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
      if (n % 500 == 499) begin
        $display("scan_shift_tb: %0d cycles shifted", n + 1);
      end
    end

    // compare each chain
    failures = 0;
    failed = "";
    for (chain = 0; chain < CHAINS; chain++) begin
      measured = match_delay(chain, 1'b0);
      if (measured == expected[chain]) begin
        $display("scan_shift_tb: chain %0d expected %0d flops, measured %0d, %0d bits compared",
                 chain, expected[chain], measured, cycles - measured);
        continue;
      end
      failures++;
      failed = {failed, (failed == "") ? "" : ", ", $sformatf("chain %0d", chain)};
      if (measured != NO_MATCH) begin
        $display("scan_shift_tb: chain %0d expected %0d flops, measured %0d, %0d bits compared: MISMATCH",
                 chain, expected[chain], measured, cycles - measured);
        continue;
      end
      inverted = match_delay(chain, 1'b1);
      if (inverted != NO_MATCH) begin
        $display("scan_shift_tb: chain %0d expected %0d flops, measured %0d with the data inverted: MISMATCH",
                 chain, expected[chain], inverted);
        continue;
      end
      differ = count_differences(chain, expected[chain]);
      unknown = count_unknown(chain, expected[chain]);
      $display("scan_shift_tb: chain %0d expected %0d flops, no delay matches: at %0d, %0d of %0d bits differ, %0d unknown: MISMATCH",
               chain, expected[chain], expected[chain], differ, cycles - expected[chain], unknown);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %s", failed);
    end
    $finish(0);
  end

endmodule
