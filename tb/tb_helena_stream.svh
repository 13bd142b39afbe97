// Front-end driver, east checker and the spectrum bookkeeping

  localparam int CASE_SAMPLES = 1 << 16;
  localparam int HISTORY = 1024;
  localparam int CROSSING_MIN = 9;
  localparam int LATENCY_BOUND = 48;

  // case data from the model
  logic [23:0] in_mem   [2 * CASE_SAMPLES];
  logic [32:0] east_mem [2 * CASE_SAMPLES];
  logic [32:0] power_mem [2048];
  logic [16:0] coef_mem [256];
  string       case_name [2];
  int          case_blocks [2];
  int          coef_count = 0;

  // blocks as driven, by driven sequence number
  int          block_case [HISTORY];
  int          block_file [HISTORY];
  bit          block_next [HISTORY];
  bit          block_hard [HISTORY];
  int          capture_cycle [HISTORY * 16];

  // front-end driver state
  int          fe_seq = -1;
  int          fe_slot = 0;
  int          fe_case = -1;
  int          fe_file = 0;
  int          fe_prev_seq = -1;
  int          fe_prev_slot = 0;
  int          fe_fault = 0;
  bit          jump_request = 1'b0;
  int          jump_case = 0;
  int          jump_block = 0;
  int          fault_request = 0;
  bit          stream_break = 1'b0;

  // east checker state
  bit          check_on = 1'b0;
  logic [31:0] east_block_data [16];
  int          east_block_cycle [16];
  int          east_count = 0;
  bit          east_prev_valid = 1'b0;
  int          east_prev_chan = 15;
  bit          east_in_run = 1'b0;
  int          latency_last = -1;
  int          valid_samples = 0;
  int          blocks_checked = 0;
  int          blocks_unchecked = 0;
  int          first_valid_count = 0;
  int          first_valid_cycle = 0;
  int          first_valid_file = 0;
  int          first_valid_case = 0;
  int          last_file = 0;
  int          east_mismatches = 0;
  int          invalid_cycles = 0;

  // latency seen at the ports, per channel and over the run
  int          latency_min [16];
  int          latency_max [16];
  int          run_latency_min = 1 << 30;
  int          run_latency_max = -1;

  // second expectation while a coefficient is written with the stream running
  int          edit_slot = -1;
  bit          edit_switched = 1'b0;
  int          edit_old_blocks = 0;
  int          edit_new_blocks = 0;
  int          edit_last_old_cycle = 0;
  int          edit_first_new_cycle = 0;

  // power per channel, for the tone test
  real         channel_power [16];
  int          power_blocks = 0;

  // capture that a sweep started with the stream disabled will take
  bit          capture_armed = 1'b0;
  bit          capture_started = 1'b0;
  bit          capture_done = 1'b0;
  int          capture_blocks = 0;
  int          capture_file = 0;
  int          capture_case = 0;

  // expected spectrum, report queue and register copies
  logic [31:0] spectrum [2048];
  int          accum_sweeps = 0;
  int          accum_k = 1;
  int          accum_shift = 0;
  logic [31:0] report_queue [16];
  int          report_count = 0;
  logic [31:0] control_reg = 32'h0;
  logic [31:0] accum_reg = 32'h0;
  logic [31:0] threshold_reg = 32'h30;

  function automatic void stream_init();
    for (int i = 0; i < HISTORY; i++) begin
      block_case[i] = -1;
      block_file[i] = 0;
      block_next[i] = 1'b0;
      block_hard[i] = 1'b1;
    end
    for (int i = 0; i < HISTORY * 16; i++)
      capture_cycle[i] = 0;
    for (int c = 0; c < 16; c++) begin
      east_block_data[c] = '0;
      east_block_cycle[c] = 0;
      channel_power[c] = 0.0;
    end
    for (int i = 0; i < 2048; i++) begin
      spectrum[i] = '0;
      power_mem[i] = '0;
    end
    for (int i = 0; i < 16; i++)
      report_queue[i] = '0;
    for (int i = 0; i < 256; i++)
      coef_mem[i] = '0;
    case_blocks[0] = 0;
    case_blocks[1] = 0;
    case_name[0] = "";
    case_name[1] = "";
    latency_clear();
  endfunction

  // load a case's input and expected east stream into slot 0 or 1
  task automatic case_load(input int slot, input string name);
    string path;
    int lines;
    for (int i = slot * CASE_SAMPLES; i < (slot + 1) * CASE_SAMPLES; i++) begin
      in_mem[i] = 24'hFFFFFF;
      east_mem[i] = {1'b1, 32'h0};
    end
    path = $sformatf("tests/cases/%s_in.hex", name);
    $readmemh(path, in_mem, slot * CASE_SAMPLES);
    path = $sformatf("tests/cases/%s_east.hex", name);
    $readmemh(path, east_mem, slot * CASE_SAMPLES);
    lines = 0;
    while (lines < CASE_SAMPLES && in_mem[slot * CASE_SAMPLES + lines] != 24'hFFFFFF)
      lines++;
    for (int i = 0; i < lines; i++)
      if (east_mem[slot * CASE_SAMPLES + i][32])
        lines = i;
    if (lines < 16 * 16 || lines % 16 != 0)
      fail($sformatf("case %s: %0d usable lines in tests/cases (run model/gen_cases.py)", name, lines));
    case_name[slot] = name;
    case_blocks[slot] = lines / 16;
    note($sformatf("case %s: %0d blocks in slot %0d", name, lines / 16, slot));
  endtask

  task automatic coef_load(input string set);
    string path;
    for (int i = 0; i < 256; i++)
      coef_mem[i] = 17'h10000;
    path = $sformatf("tests/cases/coef_%s.hex", set);
    $readmemh(path, coef_mem);
    coef_count = 0;
    while (coef_count < 256 && !coef_mem[coef_count][16])
      coef_count++;
    if (coef_count == 0 || coef_count % 16 != 0)
      fail($sformatf("coefficient set %s: %0d values", set, coef_count));
  endtask

  // one front-end sample per fe_clk edge, changed after the edge and captured at the next
  always @(posedge fe_clk) begin
    logic [23:0] word;
    logic frame;
    int h;
    if (fe_prev_seq >= 0)
      capture_cycle[(fe_prev_seq % HISTORY) * 16 + fe_prev_slot] = clk_count;
    if (fe_slot == 0) begin
      fe_seq++;
      h = fe_seq % HISTORY;
      if (jump_request) begin
        fe_case = jump_case;
        fe_file = jump_block;
        block_next[h] = 1'b0;
        block_hard[h] = 1'b1;
        jump_request = 1'b0;
      end else begin
        fe_file++;
        block_next[h] = 1'b1;
        block_hard[h] = 1'b0;
        if (fe_case < 0 || fe_file >= case_blocks[fe_case]) begin
          fe_file = 0;
          block_next[h] = 1'b0;
        end
      end
      if (fe_case < 0)
        block_hard[h] = 1'b1;
      block_case[h] = fe_case;
      block_file[h] = fe_file;
      fe_fault = fault_request;
      fault_request = 0;
      if (fe_fault != 0)
        block_hard[h] = 1'b1;
    end
    h = fe_seq % HISTORY;
    if (stream_break || !fe_rst_n || !rst_n)
      block_hard[h] = 1'b1;
    if (fe_case >= 0)
      word = in_mem[fe_case * CASE_SAMPLES + fe_file * 16 + fe_slot];
    else
      word = {3'b000, fe_slot == 0, 20'h00000};
    frame = word[20];
    if (fe_fault == 1 && fe_slot == 7)
      frame = 1'b1;
    if (fe_fault == 2 && fe_slot == 0)
      frame = 1'b0;
    fe_frame <= frame;
    fe_i <= word[19:10];
    fe_q <= word[9:0];
    fe_prev_seq = fe_seq;
    fe_prev_slot = fe_slot;
    fe_slot = (fe_slot + 1) % 16;
  end

  // move the front end to a block of a case at the next block boundary
  task automatic stream_jump(input int slot, input int block);
    jump_case = slot;
    jump_block = block;
    jump_request = 1'b1;
    wait (!jump_request);
  endtask

  function automatic void latency_clear();
    for (int c = 0; c < 16; c++) begin
      latency_min[c] = 1 << 30;
      latency_max[c] = -1;
    end
  endfunction

  // any block since a realignment in the TAPS blocks that end with seq
  function automatic bit history_hard(input int seq);
    for (int i = 0; i < taps; i++)
      if (seq - i < 0 || block_hard[(seq - i) % HISTORY])
        return 1'b1;
    return 1'b0;
  endfunction

  // the model's file holds this block with the same history
  function automatic bit history_known(input int seq);
    int h;
    h = seq % HISTORY;
    if (block_case[h] < 0 || block_file[h] < taps - 1)
      return 1'b0;
    for (int i = 0; i < taps - 1; i++)
      if (!block_next[(seq - i) % HISTORY])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] expected_east(input int seq, input int chan);
    int h;
    h = seq % HISTORY;
    return east_mem[block_case[h] * CASE_SAMPLES + block_file[h] * 16 + chan][31:0];
  endfunction

  function automatic bit block_matches(input int seq);
    for (int c = 0; c < 16; c++)
      if (east_block_data[c] != expected_east(seq, c))
        return 1'b0;
    return 1'b1;
  endfunction

  // the same file block of the case in edit_slot, which has the same input and the edited coefficient
  function automatic bit block_matches_edit(input int seq);
    int h;
    h = seq % HISTORY;
    for (int c = 0; c < 16; c++)
      if (east_block_data[c] != east_mem[edit_slot * CASE_SAMPLES + block_file[h] * 16 + c][31:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // accept the old coefficients up to one block and the edited set from the next on
  function automatic void edit_block_check(input int seq);
    bit old_match;
    bit new_match;
    old_match = block_matches(seq);
    new_match = block_matches_edit(seq);
    if (old_match && new_match) begin
      fail($sformatf("file block %0d is the same with both coefficient sets, so it tells nothing",
                     block_file[seq % HISTORY]));
    end else if (old_match) begin
      if (edit_switched)
        fail($sformatf("east block at cycle %0d (file block %0d) uses the old coefficient after the new one",
                       east_block_cycle[0], block_file[seq % HISTORY]));
      edit_old_blocks++;
      edit_last_old_cycle = east_block_cycle[0];
    end else if (new_match) begin
      if (!edit_switched)
        edit_first_new_cycle = east_block_cycle[0];
      edit_switched = 1'b1;
      edit_new_blocks++;
    end else begin
      east_mismatches++;
      if (east_mismatches <= 20)
        fail($sformatf("east block at cycle %0d (file block %0d) matches neither coefficient set: channel 0 %h, expected %h or %h",
                       east_block_cycle[0], block_file[seq % HISTORY], east_block_data[0], expected_east(seq, 0),
                       east_mem[edit_slot * CASE_SAMPLES + block_file[seq % HISTORY] * 16][31:0]));
    end
  endfunction

  // find the driven block behind a finished east block and check it
  function automatic void east_block_done();
    int chosen;
    int match_count;
    int p2p;
    chosen = -1;
    if (latency_last >= 0) begin
      for (int seq = fe_prev_seq; seq >= 0 && seq > fe_prev_seq - 24; seq--) begin
        p2p = east_block_cycle[0] - capture_cycle[(seq % HISTORY) * 16];
        if (p2p >= latency_last - 1 && p2p <= latency_last + 1)
          chosen = seq;
      end
      if (chosen < 0)
        fail($sformatf("east block at cycle %0d: latency moved by more than one cycle from %0d",
                       east_block_cycle[0], latency_last));
    end
    if (chosen < 0) begin
      match_count = 0;
      for (int seq = fe_prev_seq; seq >= 0 && seq > fe_prev_seq - 24; seq--) begin
        p2p = east_block_cycle[0] - capture_cycle[(seq % HISTORY) * 16];
        if (p2p >= CROSSING_MIN && p2p <= 320 && !history_hard(seq) && history_known(seq)
            && block_matches(seq)) begin
          if (match_count == 0)
            chosen = seq;
          match_count++;
        end
      end
      if (match_count == 0) begin
        fail($sformatf("east block at cycle %0d matches no driven block (channel 0 %h)",
                       east_block_cycle[0], east_block_data[0]));
        for (int seq = fe_prev_seq; seq >= 0 && seq > fe_prev_seq - 8; seq--)
          if (history_known(seq))
            note($sformatf("  driven block %0d (file %0d) %0d cycles earlier: channel 0 %h",
                           seq, block_file[seq % HISTORY],
                           east_block_cycle[0] - capture_cycle[(seq % HISTORY) * 16],
                           expected_east(seq, 0)));
        east_in_run = 1'b1;
        return;
      end
      if (match_count > 1)
        note($sformatf("east block at cycle %0d matches %0d driven blocks, the latest is taken",
                       east_block_cycle[0], match_count));
    end

    // check the block
    if (history_hard(chosen)) begin
      fail($sformatf("east block at cycle %0d valid within TAPS blocks of a realignment (file block %0d)",
                     east_block_cycle[0], block_file[chosen % HISTORY]));
    end else if (history_known(chosen) && edit_slot >= 0) begin
      blocks_checked++;
      edit_block_check(chosen);
    end else if (history_known(chosen)) begin
      blocks_checked++;
      for (int c = 0; c < 16; c++) begin
        if (east_block_data[c] != expected_east(chosen, c)) begin
          east_mismatches++;
          if (east_mismatches <= 20)
            fail($sformatf("case %s block %0d channel %0d: expected %h, east %h",
                           case_name[block_case[chosen % HISTORY]], block_file[chosen % HISTORY], c,
                           expected_east(chosen, c), east_block_data[c]));
        end
      end
    end else begin
      blocks_unchecked++;
    end

    // latency per channel
    for (int c = 0; c < 16; c++) begin
      p2p = east_block_cycle[c] - capture_cycle[(chosen % HISTORY) * 16 + c];
      if (p2p < latency_min[c])
        latency_min[c] = p2p;
      if (p2p > latency_max[c])
        latency_max[c] = p2p;
      if (p2p < run_latency_min)
        run_latency_min = p2p;
      if (p2p > run_latency_max)
        run_latency_max = p2p;
    end
    latency_last = east_block_cycle[0] - capture_cycle[(chosen % HISTORY) * 16];

    // first block after a realignment
    if (!east_in_run) begin
      first_valid_count++;
      first_valid_cycle = east_block_cycle[0];
      first_valid_file = block_file[chosen % HISTORY];
      first_valid_case = block_case[chosen % HISTORY];
    end
    last_file = block_file[chosen % HISTORY];

    // capture of a sweep armed with the stream disabled
    if (capture_armed) begin
      if (!east_in_run || !capture_started) begin
        capture_started = 1'b1;
        capture_blocks = 0;
        capture_file = block_file[chosen % HISTORY];
        capture_case = block_case[chosen % HISTORY];
      end
      if (!history_known(chosen))
        fail($sformatf("capture from file block %0d runs past the end of case %s", capture_file,
                       case_name[capture_case]));
      capture_blocks++;
      if (capture_blocks == 128) begin
        capture_armed = 1'b0;
        capture_done = 1'b1;
      end
    end
    east_in_run = 1'b1;

    for (int c = 0; c < 16; c++) begin
      real re;
      real im;
      re = $itor($signed(east_block_data[c][31:16]));
      im = $itor($signed(east_block_data[c][15:0]));
      channel_power[c] += re * re + im * im;
    end
    power_blocks++;
  endfunction

  // sample the east lanes in the middle of each cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      if (check_on && east_valid)
        fail("east_valid high while rst_n is low");
      east_prev_valid = 1'b0;
      east_in_run = 1'b0;
      east_count = 0;
    end else if (check_on) begin
      if (east_valid) begin
        if (!east_prev_valid && east_chan != 4'd0)
          fail($sformatf("valid block starts with channel %0d", east_chan));
        if (east_prev_valid && east_chan != 4'((east_prev_chan + 1) % 16))
          fail($sformatf("channel %0d follows channel %0d", east_chan, east_prev_chan));
        if (east_frame != (east_chan == 4'd0))
          fail($sformatf("east_frame %0d with channel %0d", east_frame, east_chan));
        if (east_chan == 4'd0)
          east_count = 0;
        east_block_data[east_chan] = {east_i, east_q};
        east_block_cycle[east_chan] = clk_count;
        east_count++;
        valid_samples++;
        if (east_chan == 4'd15 && east_count == 16)
          east_block_done();
        east_prev_chan = east_chan;
      end else begin
        invalid_cycles++;
        if (east_prev_valid && east_prev_chan != 15)
          fail($sformatf("east_valid fell after channel %0d", east_prev_chan));
        if (east_prev_valid)
          east_in_run = 1'b0;
      end
      east_prev_valid = east_valid;
    end
  end

  // wait for the next first valid block, or fail after max_cycles
  task automatic wait_first_valid(input int count_before, input int max_cycles, output bit seen);
    int start;
    start = clk_count;
    seen = 1'b0;
    while (clk_count - start < max_cycles) begin
      @(posedge clk);
      if (first_valid_count != count_before) begin
        seen = 1'b1;
        break;
      end
    end
    if (!seen)
      fail($sformatf("no valid east block within %0d cycles", max_cycles));
  endtask

  task automatic wait_blocks(input int n);
    repeat (16 * n) @(posedge clk);
  endtask

  // register writes that keep the bench copies
  task automatic set_control(input logic [31:0] value);
    reg_write(A_CONTROL, value);
    control_reg = value & 32'h7;
  endtask

  task automatic set_accum(input int k, input int shift);
    logic [31:0] value;
    value = {20'h0, 4'(shift), 8'(k - 1)};
    reg_write(A_ACCUM, value);
    accum_reg = value;
  endtask

  task automatic set_threshold(input logic [7:0] value);
    reg_write(A_THRESHOLD, {24'h0, value});
    threshold_reg = {24'h0, value};
  endtask

  // write all coefficients back to back at the minimum gap
  task automatic coef_write_all();
    int ids [256];
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    for (int n = 0; n < coef_count; n++)
      ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_COEF + 16'(n),
                            {{16{coef_mem[n][15]}}, coef_mem[n][15:0]}), 8, 1, 0, ids[n]);
    for (int n = 0; n < coef_count; n++) begin
      ring_result(ids[n], status, data, lost);
      if (lost || status != ST_OK)
        fail($sformatf("coefficient %0d: status %0d", n, status));
    end
  endtask

  // Set STREAM_EN and wait for the first valid block. The write lands at the register file 13 or 14
  // cycles after the node takes its last byte (ring edge E + 2, then clk edge 5), and the stream
  // aligns to the next slot 0 that reaches the FIFO read register, 0 to 15 cycles later. Channel 0
  // of the TAPS-th aligned block then leaves 16 x (TAPS - 1) + 40 cycles after that block's slot 0.
  task automatic stream_enable(output bit seen);
    int request_cycle;
    int answer_cycle;
    int mark;
    int delay;
    int low;
    int high;
    mark = first_valid_count;
    reg_write_timed(A_CONTROL, control_reg | STREAM_EN, request_cycle, answer_cycle);
    control_reg = (control_reg | STREAM_EN) & 32'h7;
    wait_first_valid(mark, 1200, seen);
    if (!seen)
      return;
    delay = first_valid_cycle - request_cycle;
    low = 13 + 16 * (taps - 1) + 40;
    high = 14 + 15 + 16 * (taps - 1) + 40;
    note($sformatf("first valid channel 0 %0d cycles after the node took the STREAM_EN write", delay));
    if (delay < low || delay > high)
      fail($sformatf("first valid channel 0 %0d cycles after the STREAM_EN write reached the node, expected %0d to %0d",
                     delay, low, high));
  endtask

  // enable the stream from a block of a case and wait for valid output
  task automatic stream_start(input int slot, input int block);
    bit seen;
    if (control_reg[0]) begin
      set_control(control_reg & ~STREAM_EN);
      stream_break = 1'b1;
    end
    stream_jump(slot, block);
    stream_break = 1'b0;
    check_on = 1'b1;
    stream_enable(seen);
    if (seen)
      note($sformatf("stream valid from file block %0d of %s, latency %0d cycles", first_valid_file,
                     case_name[first_valid_case], latency_last));
  endtask

  // start a sweep with the stream disabled, so that the capture begins with a block seen here
  task automatic sweep_start_aligned(input int slot, input int block, output int start,
                                     output int request_cycle);
    int id;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    bit seen;
    if (control_reg[0]) begin
      set_control(control_reg & ~STREAM_EN);
      stream_break = 1'b1;
    end
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_SWEEP_START, 32'h1), 8, 1, 0, id);
    ring_result(id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("SWEEP_START: status %0d", status));
    request_cycle = ring_request_cycle(id);
    capture_done = 1'b0;
    capture_started = 1'b0;
    capture_armed = 1'b1;
    stream_jump(slot, block);
    stream_break = 1'b0;
    check_on = 1'b1;
    stream_enable(seen);
    start = capture_file;
    note($sformatf("sweep capture begins at file block %0d of %s", start, case_name[slot]));
  endtask

  // reports taken from the queue while a sweep ran
  logic [31:0] popped [32];
  int          popped_count = 0;
  bit          pop_reports = 1'b0;

  // poll STATUS at the minimum packet gap until SWEEP_BUSY falls, and REPORT between if asked
  task automatic sweep_wait(input int max_cycles, output int done_low, output int done_high);
    int ids [4];
    int head;
    int tail;
    int begin_cycle;
    int last_busy;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    bit finished;
    begin_cycle = clk_count;
    last_busy = clk_count;
    head = 0;
    tail = 0;
    finished = 1'b0;
    done_low = 0;
    done_high = 0;
    while (!finished) begin
      while (tail - head < 3) begin
        logic [15:0] address;
        address = (pop_reports && tail % 2 == 1) ? A_REPORT : A_STATUS;
        ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, address, 32'h0), 8, 1, 0, ids[tail % 4]);
        tail++;
      end
      ring_result(ids[head % 4], status, data, lost);
      if (lost || status != ST_OK) begin
        fail($sformatf("poll of %h: status %0d", sent[ids[head % 4]][47:32], status));
      end else if (sent[ids[head % 4]][47:32] == A_REPORT) begin
        if (data != 32'h0 && popped_count < 32) begin
          popped[popped_count] = data;
          popped_count++;
        end
      end else begin
        if (!pop_reports && !irq_follows_count(data[20:16], ids[head % 4]))
          fail($sformatf("irq %0d at the answer to a STATUS read with REPORT_COUNT %0d and IRQ_EN %0d",
                         irq_at(ring_answer_cycle(ids[head % 4])), data[20:16], control_reg[1]));
        if (data & SWEEP_BUSY) begin
          last_busy = ring_request_cycle(ids[head % 4]);
        end else begin
          done_low = last_busy;
          done_high = ring_answer_cycle(ids[head % 4]);
          finished = 1'b1;
        end
      end
      head++;
      if (!finished && clk_count - begin_cycle > max_cycles) begin
        fail($sformatf("sweep not done after %0d cycles", max_cycles));
        finished = 1'b1;
      end
    end
    while (head < tail) begin
      ring_result(ids[head % 4], status, data, lost);
      if (!lost && status == ST_OK && sent[ids[head % 4]][47:32] == A_REPORT && data != 32'h0
          && popped_count < 32) begin
        popped[popped_count] = data;
        popped_count++;
      end
      head++;
    end
  endtask

  // powers of a capture from the model
  task automatic power_load(input int slot, input int start, output bit ok);
    string path;
    for (int i = 0; i < 2048; i++)
      power_mem[i] = {1'b1, 32'h0};
    path = $sformatf("tests/cases/%s_power_s%0d.hex", case_name[slot], start);
    $readmemh(path, power_mem);
    ok = 1'b1;
    for (int i = 0; i < 2048; i++)
      if (power_mem[i][32])
        ok = 1'b0;
  endtask

  function automatic logic [31:0] accumulate(input logic [31:0] sum, input logic [31:0] power,
                                             input bit first, input int shift);
    logic [32:0] total;
    if (first)
      return power >> shift;
    total = {1'b0, sum} + {1'b0, power >> shift};
    return total[32] ? 32'hFFFFFFFF : total[31:0];
  endfunction

  // queue the reports of the last sweep of an accumulation
  function automatic void model_reports();
    for (int c = 0; c < 16; c++) begin
      logic [38:0] total;
      logic [31:0] peak;
      int bin;
      logic [63:0] left;
      logic [63:0] right;
      total = '0;
      peak = '0;
      bin = 0;
      for (int k = 0; k < 128; k++) begin
        total += 39'(spectrum[128 * c + k]);
        if (spectrum[128 * c + k] > peak) begin
          peak = spectrum[128 * c + k];
          bin = k;
        end
      end
      left = 64'd2032 * 64'(peak);
      right = 64'(threshold_reg[7:0]) * 64'(total - 39'(peak));
      if (left > right) begin
        if (report_count < 16) begin
          report_queue[report_count] = {1'b1, 4'(c), 7'(bin), peak[31:12]};
          report_count++;
        end
      end
    end
  endfunction

  // apply one finished sweep, whose powers are in power_mem, to the expected spectrum
  // K and the shift are latched when the first sweep of an accumulation starts
  function automatic void model_sweep_begin();
    if (accum_sweeps == 0) begin
      accum_k = int'(accum_reg[7:0]) + 1;
      accum_shift = int'(accum_reg[11:8]);
    end
  endfunction

  function automatic void model_sweep();
    bit first;
    first = accum_sweeps == 0;
    for (int i = 0; i < 2048; i++)
      spectrum[i] = accumulate(spectrum[i], power_mem[i][31:0], first, accum_shift);
    accum_sweeps++;
    if (accum_sweeps == accum_k) begin
      model_reports();
      accum_sweeps = 0;
    end
  endfunction

  task automatic model_sweep_from(input int slot, input int start);
    bit ok;
    power_load(slot, start, ok);
    if (!ok)
      fail($sformatf("no powers for a capture from block %0d of %s: add it to search_starts", start,
                     case_name[slot]));
    model_sweep();
  endtask

  task automatic spectrum_expect(input int chan, input int bin);
    logic [31:0] data;
    reg_read(A_SPECTRUM + 16'(128 * chan + bin), data);
    if (data != spectrum[128 * chan + bin])
      fail($sformatf("SPECTRUM[%0d][%0d]: expected %h, read %h", chan, bin, spectrum[128 * chan + bin],
                     data));
  endtask

  // read the queue empty and compare it, after any reports popped during the sweep, with the model
  task automatic reports_expect();
    logic [31:0] data;
    int remaining;
    int changes_before;
    int request_cycle;
    int answer_cycle;
    if (popped_count > report_count)
      fail($sformatf("%0d reports popped during the sweep, %0d expected", popped_count, report_count));
    for (int i = 0; i < popped_count && i < report_count; i++)
      if (popped[i] != report_queue[i])
        fail($sformatf("report %0d popped during the sweep: expected %h, read %h", i, report_queue[i],
                       popped[i]));
    reg_expect(A_STATUS, {11'h0, 5'(report_count - popped_count), 16'h0}, 32'h001F0000, "REPORT_COUNT");
    remaining = report_count - popped_count;
    check_irq(control_reg[1] && remaining > 0, $sformatf("with %0d reports queued", remaining));
    changes_before = irq_changes;
    for (int i = popped_count; i < report_count; i++) begin
      reg_read_timed(A_REPORT, data, request_cycle, answer_cycle);
      if (data != report_queue[i])
        fail($sformatf("report %0d: expected %h, read %h", i, report_queue[i], data));
      remaining--;
      if (remaining > 0) begin
        check_irq(control_reg[1], $sformatf("after a REPORT read with %0d reports left", remaining));
        if (irq_changes != changes_before)
          fail($sformatf("irq changed %0d times while the queue drained to %0d reports", irq_changes - changes_before,
                         remaining));
      end else if (control_reg[1]) begin
        check_irq_change(changes_before, request_cycle, answer_cycle, 1'b0, "after the last REPORT read");
      end else begin
        check_irq(1'b0, "after the last REPORT read with IRQ_EN clear");
      end
    end
    reg_expect(A_REPORT, 32'h0, 32'hFFFFFFFF, "REPORT when empty");
    note($sformatf("%0d reports checked, %0d of them popped while the sweep ran", report_count,
                   popped_count));
    report_count = 0;
    popped_count = 0;
  endtask

  // the port-to-port figures of the run so far
  function automatic void latency_report(input string label);
    int low;
    int high;
    low = 1 << 30;
    high = -1;
    for (int c = 0; c < 16; c++) begin
      if (latency_min[c] < low)
        low = latency_min[c];
      if (latency_max[c] > high)
        high = latency_max[c];
    end
    note($sformatf("%s: port-to-port latency %0d to %0d cycles over 16 channels", label, low, high));
  endfunction
