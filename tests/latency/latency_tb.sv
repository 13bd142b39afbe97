`timescale 1ns / 1ps
// Channel latency testbench

module latency_tb;

  localparam real CLK_HALF = 6.25;
  localparam real FE_HALF = 6.25;
  localparam real RING_HALF = 25.0;
  localparam int MAX_BLOCKS = 4096;
  localparam int SEGMENTS = 7;
  localparam int UNSEEN = -1;

  // Segment 0 starts from power-on, the others from one reset each, with a
  // new fe_clk phase set while that reset is held.
  localparam int KIND_POWER = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_FRONT = 2;

  int   segment_kind [SEGMENTS] = '{KIND_POWER, KIND_CORE, KIND_FRONT, KIND_CORE, KIND_FRONT, KIND_CORE, KIND_FRONT};
  real  segment_phase [SEGMENTS] = '{3.1, 9.0, 6.4, 0.4, 12.1, 4.7, 11.2};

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Probes inside the design. The FIFO read register is rd_data of
  // u_fifo, which is loaded in the same edge that raises rd_valid.
  wire [20:0] probe_fifo_word = dut.u_fifo.rd_data;
  wire        probe_fifo_valid = dut.u_fifo.rd_valid;
  wire [17:0] probe_filter_i = dut.fil_i;
  wire        probe_filter_valid = dut.fil_valid;
  wire        probe_filter_first = dut.fil_first;
  wire [21:0] probe_transform_i = dut.fft_i;
  wire        probe_transform_valid = dut.fft_valid;
  wire [3:0]  probe_transform_chan = dut.fft_chan;

  // clocks
  real fe_stretch = 0.0;
  real fe_stretch_now = 0.0;
  real clk_edge_time = 0.0;
  real fe_phase = 0.0;
  int  cycle = 0;

  always #(CLK_HALF) clk = ~clk;

  always begin
    #(RING_HALF) ring_clk = 1'b1;
    #(RING_HALF) ring_clk = 1'b0;
  end

  // A stretched low phase moves the fe_clk phase by fe_stretch.
  initial begin
    #(segment_phase[0] + CLK_HALF);
    forever begin
      fe_clk = 1'b1;
      #(FE_HALF);
      fe_clk = 1'b0;
      fe_stretch_now = fe_stretch;
      fe_stretch = 0.0;
      #(FE_HALF + fe_stretch_now);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
  end

  always @(posedge fe_clk) begin
    fe_phase = $realtime - clk_edge_time;
  end

  // Slot 0 of block b carries i = b mod 512 - 256 and q = ~i; the other
  // slots carry i = slot and q = b mod 256, so every word read from the
  // FIFO names its own block and slot.
  function automatic logic [20:0] sample_word(input int index);
    int block;
    int slot;
    logic [9:0] word_i;
    logic [9:0] word_q;
    block = index / 16;
    slot = index % 16;
    if (slot == 0) begin
      word_i = 10'((block % 512) - 256);
      word_q = ~word_i;
    end else begin
      word_i = 10'(slot);
      word_q = 10'(block % 256);
    end
    return {slot == 0, word_i, word_q};
  endfunction

  // Latest block up to limit whose number is residue modulo modulus.
  function automatic int nearest_block(input int residue, input int modulus, input int limit);
    int block;
    block = limit - ((limit - residue) % modulus + modulus) % modulus;
    return block;
  endfunction

  // front-end lanes
  int  fe_index = 0;
  real pin_time [MAX_BLOCKS][16];

  always @(posedge fe_clk) begin
    if (fe_index > 0 && fe_index <= MAX_BLOCKS * 16) begin
      pin_time[(fe_index - 1) / 16][(fe_index - 1) % 16] = $realtime;
    end
    #6.0;
    {fe_frame, fe_i, fe_q} = sample_word(fe_index);
    fe_index = fe_index + 1;
  end

  // ring packets
  logic [7:0] response [8];
  int         response_count = 0;
  int         response_bytes = 0;
  int         response_runts = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (response_bytes < 8) begin
        response[response_bytes] = ring_out;
      end
      response_bytes = response_bytes + 1;
    end else begin
      if (response_bytes == 8) begin
        response_count = response_count + 1;
      end else if (response_bytes != 0) begin
        response_runts = response_runts + 1;
      end
      response_bytes = 0;
    end
  end

  task automatic ring_packet(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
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
    if (response_count == responses_seen) begin
      status = 4'hf;
      read_data = 32'h0;
    end else begin
      status = response[1][7:4];
      read_data = {response[4], response[5], response[6], response[7]};
    end
  endtask

  int failures = 0;

  // Retry while the core or the bridge is still in reset or busy.
  task automatic ring_access(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [3:0] status;
    int         tries;
    tries = 0;
    status = 4'h0;
    while (tries < 10 && status != 4'h1) begin
      ring_packet(command, address, data, status, read_data);
      tries = tries + 1;
      if (status != 4'h1) begin
        repeat (8) @(posedge ring_clk);
      end
    end
    if (status != 4'h1) begin
      $display("latency: ring access to 0x%04h failed, last status %0d", address, status);
      failures = failures + 1;
    end
  endtask

  // measurement records
  int fifo_cycle [MAX_BLOCKS][16];
  int fifo_segment [MAX_BLOCKS][16];
  int filter_cycle [MAX_BLOCKS][16];
  int transform_cycle [MAX_BLOCKS][16];
  int segment = 0;
  int unknown_fifo_words = 0;
  int unknown_east_samples = 0;
  int unmatched_east_samples = 0;

  int segment_samples [SEGMENTS];
  int segment_blocks [SEGMENTS];
  int segment_total_min [SEGMENTS];
  int segment_total_max [SEGMENTS];
  int segment_fifo_filter_min [SEGMENTS];
  int segment_fifo_filter_max [SEGMENTS];
  int segment_filter_transform_min [SEGMENTS];
  int segment_filter_transform_max [SEGMENTS];
  int segment_transform_east_min [SEGMENTS];
  int segment_transform_east_max [SEGMENTS];
  real segment_port_min [SEGMENTS];
  real segment_port_max [SEGMENTS];
  real measured_phase [SEGMENTS];

  initial begin
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      for (int s = 0; s < 16; s++) begin
        fifo_cycle[b][s] = UNSEEN;
        fifo_segment[b][s] = UNSEEN;
        filter_cycle[b][s] = UNSEEN;
        transform_cycle[b][s] = UNSEEN;
      end
    end
    for (int g = 0; g < SEGMENTS; g++) begin
      segment_samples[g] = 0;
      segment_blocks[g] = 0;
      segment_total_min[g] = 1 << 30;
      segment_total_max[g] = -1;
      segment_fifo_filter_min[g] = 1 << 30;
      segment_fifo_filter_max[g] = -1;
      segment_filter_transform_min[g] = 1 << 30;
      segment_filter_transform_max[g] = -1;
      segment_transform_east_min[g] = 1 << 30;
      segment_transform_east_max[g] = -1;
      segment_port_min[g] = 1.0e9;
      segment_port_max[g] = -1.0;
    end
  end

  // FIFO read register
  always @(negedge clk) begin
    logic [20:0] word;
    int          word_i;
    int          word_q;
    int          block;
    int          slot;
    word = probe_fifo_word;
    if (probe_fifo_valid === 1'b1 && ^word !== 1'bx) begin
      word_i = $signed(word[19:10]);
      word_q = word[9:0];
      if (word[20]) begin
        block = nearest_block(word_i + 256, 512, fe_index / 16);
        slot = 0;
        if (word[9:0] != ~word[19:10]) begin
          slot = UNSEEN;
        end
      end else begin
        block = nearest_block(word_q, 256, fe_index / 16);
        slot = word_i;
        if (slot < 1 || slot > 15) begin
          slot = UNSEEN;
        end
      end
      if (slot == UNSEEN || block < 0 || block >= MAX_BLOCKS) begin
        unknown_fifo_words = unknown_fifo_words + 1;
      end else if (fifo_segment[block][slot] != segment) begin
        fifo_cycle[block][slot] = cycle;
        fifo_segment[block][slot] = segment;
      end
    end
  end

  // filter output, slot order
  int filter_block = UNSEEN;
  int filter_slot = 16;

  always @(negedge clk) begin
    int value;
    if (probe_filter_valid === 1'b1) begin
      if (probe_filter_first === 1'b1) begin
        filter_slot = 0;
        filter_block = UNSEEN;
        if (^probe_filter_i !== 1'bx) begin
          value = $signed(probe_filter_i);
          if (value % 64 == 0) begin
            filter_block = nearest_block(value / 64 + 256, 512, fe_index / 16);
          end
        end
      end else begin
        filter_slot = filter_slot + 1;
      end
      if (filter_block >= 0 && filter_block < MAX_BLOCKS && filter_slot < 16) begin
        if (filter_cycle[filter_block][filter_slot] < fifo_cycle[filter_block][filter_slot]) begin
          filter_cycle[filter_block][filter_slot] = cycle;
        end
      end
    end
  end

  // transform output, channel order
  always @(negedge clk) begin
    int value;
    int block;
    if (probe_transform_valid === 1'b1 && ^probe_transform_i !== 1'bx && ^probe_transform_chan !== 1'bx) begin
      value = $signed(probe_transform_i);
      if (value % 64 == 0) begin
        block = nearest_block(value / 64 + 256, 512, fe_index / 16);
        if (block >= 0 && block < MAX_BLOCKS) begin
          if (transform_cycle[block][probe_transform_chan] < fifo_cycle[block][probe_transform_chan]) begin
            transform_cycle[block][probe_transform_chan] = cycle;
          end
        end
      end
    end
  end

  // east pins
  // A block counts in the segment in which it was read from the FIFO.
  always @(negedge clk) begin
    int  value;
    int  block;
    int  chan;
    int  home;
    int  total;
    real port;
    if (east_valid === 1'b1) begin
      if (^east_i === 1'bx || ^east_q === 1'bx || ^east_chan === 1'bx) begin
        unknown_east_samples = unknown_east_samples + 1;
      end else begin
        value = $signed(east_i);
        chan = east_chan;
        block = nearest_block(value + 256, 512, fe_index / 16);
        home = (block >= 0 && block < MAX_BLOCKS) ? fifo_segment[block][chan] : UNSEEN;
        if (value < -256 || value > 255 || east_q != ~east_i || block < 0 || block >= MAX_BLOCKS) begin
          unknown_east_samples = unknown_east_samples + 1;
        end else if (home == UNSEEN) begin
          unmatched_east_samples = unmatched_east_samples + 1;
        end else begin
          total = cycle - fifo_cycle[block][chan];
          port = clk_edge_time - pin_time[block][chan];
          segment_samples[home] = segment_samples[home] + 1;
          if (chan == 15) begin
            segment_blocks[home] = segment_blocks[home] + 1;
          end
          if (total < segment_total_min[home]) segment_total_min[home] = total;
          if (total > segment_total_max[home]) segment_total_max[home] = total;
          if (port < segment_port_min[home]) segment_port_min[home] = port;
          if (port > segment_port_max[home]) segment_port_max[home] = port;
          if (filter_cycle[block][chan] >= fifo_cycle[block][chan]
              && transform_cycle[block][chan] >= filter_cycle[block][chan]) begin
            note_stages(home, fifo_cycle[block][chan], filter_cycle[block][chan], transform_cycle[block][chan], cycle);
          end
        end
      end
    end
  end

  task automatic note_stages(input int home, input int at_fifo, input int at_filter, input int at_transform, input int at_east);
    int step;
    step = at_filter - at_fifo;
    if (step < segment_fifo_filter_min[home]) segment_fifo_filter_min[home] = step;
    if (step > segment_fifo_filter_max[home]) segment_fifo_filter_max[home] = step;
    step = at_transform - at_filter;
    if (step < segment_filter_transform_min[home]) segment_filter_transform_min[home] = step;
    if (step > segment_filter_transform_max[home]) segment_filter_transform_max[home] = step;
    step = at_east - at_transform;
    if (step < segment_transform_east_min[home]) segment_transform_east_min[home] = step;
    if (step > segment_transform_east_max[home]) segment_transform_east_max[home] = step;
  endtask

  function automatic string kind_name(input int kind);
    if (kind == KIND_POWER) begin
      return "power-on";
    end else if (kind == KIND_CORE) begin
      return "rst_n";
    end
    return "fe_rst_n";
  endfunction

  // Print "a" for a constant stage, "a..b" for one that moves.
  function automatic string span(input int low, input int high);
    if (high < 0) begin
      return "not seen";
    end else if (low == high) begin
      return $sformatf("%0d", low);
    end
    return $sformatf("%0d..%0d", low, high);
  endfunction

  // Move the fe_clk phase to target, measured from the clk rising edge.
  task automatic set_fe_phase(input real target);
    real shift;
    shift = target - fe_phase;
    while (shift < 0.0) begin
      shift = shift + 2.0 * FE_HALF;
    end
    fe_stretch = shift;
    repeat (3) @(posedge fe_clk);
  endtask

  task automatic wait_for_blocks(input int wanted, input int limit_cycles);
    int start;
    start = cycle;
    while (segment_blocks[segment] < wanted && cycle - start < limit_cycles) begin
      @(posedge clk);
    end
  endtask

  // main sequence
  int          bound = 48;
  int          blocks = 24;
  int          taps;
  logic [31:0] read_data;

  initial begin
    if (!$value$plusargs("bound=%d", bound)) begin
      bound = 48;
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 24;
    end

    // Start the resets unknown and pull them low before the first clock edge,
    // so that the falling edge reaches every asynchronous reset.
    #1.0;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // hold every reset, then release
    repeat (8) @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b1;
    #17.0;
    fe_rst_n = 1'b1;
    #5.9;
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // read the tap count
    ring_access(4'h1, 16'h0000, 32'h0, read_data);
    taps = read_data[7:0];
    $display("latency: ID 0x%08h, TAPS %0d", read_data, taps);
    if (read_data[31:8] != 24'h484301 || taps < 1 || taps > 8) begin
      $display("latency: unexpected ID");
      failures = failures + 1;
      taps = 6;
    end

    // load h[15] alone, so slot 0 passes with a gain of 64 and no other slot or block adds to it
    $display("latency: loading %0d coefficients", 16 * taps);
    for (int n = 0; n < 16 * taps; n++) begin
      ring_access(4'h2, 16'h0100 + 16'(n), (n == 15) ? 32'h0000_2000 : 32'h0, read_data);
    end
    ring_access(4'h2, 16'h0001, 32'h1, read_data);

    for (int g = 0; g < SEGMENTS; g++) begin
      // reset one domain in mid-stream and move the fe_clk phase meanwhile
      if (g > 0) begin
        @(posedge clk);
        #4.1;
        if (segment_kind[g] == KIND_CORE) begin
          rst_n = 1'b0;
        end else begin
          fe_rst_n = 1'b0;
        end
        set_fe_phase(segment_phase[g]);
        repeat (6) @(posedge clk);
        #2.7;
        rst_n = 1'b1;
        fe_rst_n = 1'b1;
        segment = g;

        // enable the stream again, since a core reset clears CONTROL
        if (segment_kind[g] == KIND_CORE) begin
          repeat (12) @(posedge ring_clk);
          ring_access(4'h2, 16'h0001, 32'h1, read_data);
        end
      end

      // measure
      measured_phase[g] = fe_phase;
      $display("latency: segment %0d after %s, fe_clk phase %0.2f ns", g,
               kind_name(segment_kind[g]),
               measured_phase[g]);
      wait_for_blocks(blocks, (blocks + 2 * taps + 40) * 16);
      $display("latency: segment %0d measured %0d blocks, %0d samples", g, segment_blocks[g], segment_samples[g]);
    end

    report();
    $finish;
  end

  task automatic widen(inout int range [2], input int low, input int high);
    if (high >= 0) begin
      if (low < range[0]) range[0] = low;
      if (high > range[1]) range[1] = high;
    end
  endtask

  task automatic report();
    int overall [4][2];
    for (int k = 0; k < 4; k++) begin
      overall[k][0] = 1 << 30;
      overall[k][1] = -1;
    end
    $display("");
    $display("%-8s %-9s %-9s %-7s %-13s %-18s %-16s %-6s %s", "segment", "reset", "phase_ns", "blocks",
             "fifo->filter", "filter->transform", "transform->east", "total", "port_ns");
    for (int g = 0; g < SEGMENTS; g++) begin
      $display("%-8d %-9s %-9.2f %-7d %-13s %-18s %-16s %-6s %0.1f..%0.1f", g,
               kind_name(segment_kind[g]), measured_phase[g], segment_blocks[g],
               span(segment_fifo_filter_min[g], segment_fifo_filter_max[g]),
               span(segment_filter_transform_min[g], segment_filter_transform_max[g]),
               span(segment_transform_east_min[g], segment_transform_east_max[g]),
               span(segment_total_min[g], segment_total_max[g]),
               segment_port_min[g], segment_port_max[g]);
      if (segment_blocks[g] < blocks) begin
        $display("latency: MISS segment %0d gave %0d valid blocks of %0d", g, segment_blocks[g], blocks);
        failures = failures + 1;
      end
      if (segment_total_max[g] >= 0 && segment_total_min[g] != segment_total_max[g]) begin
        $display("latency: MISS segment %0d latency varies, %0d to %0d cycles", g, segment_total_min[g], segment_total_max[g]);
        failures = failures + 1;
      end
      if (segment_total_max[g] > bound) begin
        $display("latency: MISS segment %0d latency %0d cycles exceeds %0d", g, segment_total_max[g], bound);
        failures = failures + 1;
      end
      widen(overall[0], segment_fifo_filter_min[g], segment_fifo_filter_max[g]);
      widen(overall[1], segment_filter_transform_min[g], segment_filter_transform_max[g]);
      widen(overall[2], segment_transform_east_min[g], segment_transform_east_max[g]);
      widen(overall[3], segment_total_min[g], segment_total_max[g]);
    end

    // stage summary over every channel, block and segment
    $display("");
    $display("latency: FIFO read register to filter output   %s cycles", span(overall[0][0], overall[0][1]));
    $display("latency: filter output to transform output     %s cycles", span(overall[1][0], overall[1][1]));
    $display("latency: transform output to east pins         %s cycles", span(overall[2][0], overall[2][1]));
    $display("latency: total                                 %s cycles, bound %0d", span(overall[3][0], overall[3][1]), bound);
    if (overall[3][1] - overall[3][0] > 1) begin
      $display("latency: MISS latency moves by %0d cycles across resets", overall[3][1] - overall[3][0]);
      failures = failures + 1;
    end
    if (unknown_east_samples > 0) begin
      $display("latency: MISS %0d valid east samples match no block", unknown_east_samples);
      failures = failures + 1;
    end
    if (unmatched_east_samples > 0) begin
      $display("latency: MISS %0d valid east samples from a block never read from the FIFO", unmatched_east_samples);
      failures = failures + 1;
    end
    if (unknown_fifo_words > 0) begin
      $display("latency: MISS %0d FIFO words match no sample sent", unknown_fifo_words);
      failures = failures + 1;
    end
    if (response_runts > 0) begin
      $display("latency: MISS %0d ring responses were not 8 bytes long", response_runts);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("LATENCY PASS %0d", overall[3][1]);
    end else begin
      $display("LATENCY FAIL %0d misses", failures);
    end
  endtask

  // watchdog
  initial begin
    #5_000_000;
    $display("latency: MISS watchdog expired");
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
