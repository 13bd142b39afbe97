// Test runs, one per +test name

  // sweeps of the saturation run
  localparam int SATURATION_K = 12;

  // The node samples byte 7 at edge E = first + 8 and has recorded the answer by E + 8. A core reset
  // after edge first + 14 = E + 6 reaches the ring end through two flops only after E + 8, so the
  // packet must keep its OK.
  localparam int LATE_RESET_PHASE = 14;

  // pipelined reads
  logic [15:0] burst_address [256];
  logic [31:0] burst_data [256];
  logic [3:0]  burst_status [256];

  task automatic ring_read_burst(input int n);
    int ids [256];
    bit lost;
    for (int i = 0; i < n; i++)
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, burst_address[i], 32'h0), 8, 1, 0, ids[i]);
    for (int i = 0; i < n; i++) begin
      ring_result(ids[i], burst_status[i], burst_data[i], lost);
      if (lost || burst_status[i] != ST_OK)
        fail($sformatf("read of %h: status %0d", burst_address[i], burst_status[i]));
    end
  endtask

  // wait until the ring engine has passed edge n
  task automatic ring_wait_until(input int n);
    while (rc < n) begin
      @(posedge ring_clk);
      #1.0;
    end
  endtask

  // queue a packet and return the edge at which its first byte is driven
  task automatic ring_push_start(input logic [63:0] packet, input int at, output int id,
                                 output int first);
    ring_push(packet, 8, 1, at, id);
    while (start_rc[id] < 0) begin
      @(posedge ring_clk);
      #1.0;
    end
    first = start_rc[id];
  endtask

  task automatic check_irq(input bit expected, input string when);
    if (irq !== expected)
      fail($sformatf("irq %0d %s, expected %0d", irq, when, expected));
  endtask

  // irq must change once, after the request reached the node and at most one cycle after the answer
  task automatic check_irq_change(input int changes_before, input int request_cycle, input int answer_cycle,
                                  input bit expected, input string when);
    check_irq(expected, when);
    if (irq_changes != changes_before + 1)
      fail($sformatf("irq changed %0d times %s, expected once", irq_changes - changes_before, when));
    else if (irq_change_cycle <= request_cycle || irq_change_cycle > answer_cycle + 1)
      fail($sformatf("irq changed at cycle %0d %s, outside the request at %0d and the answer at %0d plus one",
                     irq_change_cycle, when, request_cycle, answer_cycle));
  endtask

  // REPORT_COUNT only grows while no REPORT is read, so irq is high from the read on when it is not 0,
  // and was low when the request reached the node when it is 0
  function automatic bit irq_follows_count(input logic [4:0] count, input int id);
    if (!control_reg[1])
      return !irq_at(ring_answer_cycle(id));
    if (count != 5'd0)
      return irq_at(ring_answer_cycle(id));
    return !irq_at(ring_request_cycle(id));
  endfunction

  task automatic bring_up(input real limit_ns);
    watchdog_ns = limit_ns;
    coef_load("proto");
    taps = coef_count / 16;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    ring_rst_n = 1'b0;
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
    reg_expect(A_ID, 32'h48430100 | 32'(taps), 32'hFFFFFFFF, "ID (TAPS of the cases)");
  endtask

  task automatic expect_sticky_clear(input string when);
    reg_expect(A_STATUS, 32'h0, STICKY_BITS, $sformatf("sticky STATUS bits %s", when));
  endtask

  //--------------------------------------------------------------------------------------------
  // Sustained workload: coefficients over the ring, two sweeps of one accumulation, reports
  task automatic test_workload();
    int first_start;
    int second_start;
    int request_cycle;
    int done_low;
    int done_high;
    int window_cycles;
    int window_samples;
    int cycle0;
    int samples0;
    int realigns;
    int id;
    int start_low;
    int start_high;
    int block_at_start;
    int candidates;
    int sweep_cycles;
    int search_cycles;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    bit ok;

    bring_up(0.7e6);
    case_load(0, "workload");
    note("load coefficients over the ring");
    coef_write_all();
    set_threshold(8'h50);
    set_accum(2, 1);
    set_control(IRQ_EN);

    note("first sweep of two, started with the stream disabled");
    model_sweep_begin();
    sweep_start_aligned(0, 0, first_start, request_cycle);
    reg_expect(A_STATUS, ALIGNED | SWEEP_BUSY, ALIGNED | SWEEP_BUSY | STICKY_BITS, "STATUS during capture");
    cycle0 = clk_count;
    samples0 = valid_samples;
    realigns = first_valid_count;
    wait (capture_done);
    note("spectrum read during the search");
    reg_expect_status(CMD_READ, A_SPECTRUM + 16'd300, 32'h5AC3E1F7, ST_BUSY, "SPECTRUM read during a sweep");
    sweep_wait(14000, done_low, done_high);
    window_cycles = clk_count - cycle0;
    window_samples = valid_samples - samples0;
    if (first_valid_count != realigns)
      fail("stream realigned during the sweep");
    $display("FIGURE east_samples_per_kcycle %0d", (window_samples * 1000) / window_cycles);
    note($sformatf("%0d valid east samples in %0d cycles", window_samples, window_cycles));
    model_sweep_from(0, first_start);
    reg_expect(A_SWEEP_COUNT, 32'd1, 32'hFF, "SWEEP_COUNT after the first sweep");
    reg_expect(A_STATUS, 32'h0, 32'h001F0000 | SWEEP_BUSY, "no report after the first sweep");
    check_irq(1'b0, "after the first sweep");

    note("second sweep, started while the stream runs");
    stream_start(0, 0);
    while (last_file < 20)
      @(posedge clk);
    block_at_start = 20;
    model_sweep_begin();
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_SWEEP_START, 32'h0), 8, 1, 0, id);
    ring_result(id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("SWEEP_START: status %0d", status));
    start_low = ring_request_cycle(id);
    start_high = ring_answer_cycle(id);
    pop_reports = 1'b1;
    sweep_wait(14000, done_low, done_high);
    pop_reports = 1'b0;
    note($sformatf("%0d reports popped while the last sweep ran", popped_count));
    reg_read(A_SWEEP_CYCLES, data);
    sweep_cycles = int'(data[15:0]);
    reg_read(A_SEARCH_CYCLES, data);
    search_cycles = int'(data[15:0]);
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    $display("FIGURE search_cycles %0d", search_cycles);
    note($sformatf("sweep seen between %0d and %0d cycles, SWEEP_CYCLES %0d, SEARCH_CYCLES %0d",
                   done_low - start_high, done_high - start_low, sweep_cycles, search_cycles));
    if (sweep_cycles < done_low - start_high - 2 || sweep_cycles > done_high - start_low + 2)
      fail($sformatf("SWEEP_CYCLES %0d outside the %0d to %0d cycles seen on the ring", sweep_cycles,
                     done_low - start_high, done_high - start_low));
    if (sweep_cycles > 12288)
      fail($sformatf("sweep took %0d cycles, over 12,288", sweep_cycles));
    if (search_cycles > 640)
      fail($sformatf("channel search took %0d cycles, over 640", search_cycles));
    if (search_cycles < 7 * 64 || sweep_cycles < 2048 + 16 * 7 * 64)
      fail("SWEEP_CYCLES or SEARCH_CYCLES below one butterfly a cycle");

    note("find the capture of the second sweep from the spectrum");
    // The starts tried are listed in tests/cases/cases.json, since a missing file stops the run.
    capture_identify(0, block_at_start + 1, block_at_start + 7, second_start);
    if (second_start >= 0) begin
      note($sformatf("second capture began at file block %0d", second_start));
      model_sweep_from(0, second_start);
      for (int c = 0; c < 16; c++) begin
        spectrum_expect(c, (c * 23 + 11) % 128);
        spectrum_expect(c, (c * 71 + 100) % 128);
      end
    end
    reg_expect(A_SWEEP_COUNT, 32'd0, 32'hFF, "SWEEP_COUNT after the accumulation");
    check_irq(report_count > popped_count, "after the sweep");
    reports_expect();
    repeat (4) @(posedge clk);
    check_irq(1'b0, "after the queue was read empty");
    expect_sticky_clear("at the end");
    latency_report("workload");
    $display("FIGURE port_latency_cycles %0d", run_latency_max);
    note($sformatf("%0d east blocks checked bit for bit, %0d without a model block", blocks_checked,
                   blocks_unchecked));
  endtask

  // pick the capture start among low..high whose powers give the spectrum read back
  task automatic capture_identify(input int slot, input int low, input int high, output int found);
    int n;
    int match_count;
    bit ok;
    bit agree;
    n = 0;
    for (int c = 0; c < 16; c++) begin
      int peak_bin;
      logic [31:0] peak;
      peak = '0;
      peak_bin = 0;
      for (int k = 0; k < 128; k++)
        if (spectrum[128 * c + k] > peak) begin
          peak = spectrum[128 * c + k];
          peak_bin = k;
        end
      burst_address[n] = A_SPECTRUM + 16'(128 * c + peak_bin);
      burst_address[n + 1] = A_SPECTRUM + 16'(128 * c + (9 * c + 4) % 128);
      burst_address[n + 2] = A_SPECTRUM + 16'(128 * c + (45 * c + 77) % 128);
      n += 3;
    end
    ring_read_burst(n);
    found = -1;
    match_count = 0;
    for (int b = low; b <= high; b++) begin
      power_load(slot, b, ok);
      if (!ok)
        continue;
      agree = 1'b1;
      for (int i = 0; i < n; i++) begin
        int index;
        index = int'(burst_address[i] - A_SPECTRUM);
        if (accumulate(spectrum[index], power_mem[index][31:0], accum_sweeps == 0, accum_shift)
            != burst_data[i])
          agree = 1'b0;
      end
      if (agree) begin
        if (match_count == 0)
          found = b;
        match_count++;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("%0d capture starts in blocks %0d to %0d agree with the spectrum read back",
                     match_count, low, high));
      found = -1;
    end
  endtask

  //--------------------------------------------------------------------------------------------
  // Tones at channel centres and offsets, each in its own channel
  task automatic test_tones();
    int tone_chan [7] = '{0, 3, 5, 7, 9, 12, 14};
    real tone_amp [7] = '{50.0, 40.0, 60.0, 45.0, 55.0, 35.0, 65.0};
    bit has_tone [16];
    real level [16];
    real weakest;

    bring_up(0.15e6);
    case_load(0, "tones");
    coef_write_all();
    stream_start(0, 0);
    wait_blocks(2);
    for (int c = 0; c < 16; c++) begin
      channel_power[c] = 0.0;
      has_tone[c] = 1'b0;
    end
    power_blocks = 0;
    wait_blocks(64);
    for (int c = 0; c < 16; c++)
      level[c] = $sqrt(channel_power[c] / $itor(power_blocks));
    weakest = 1.0e9;
    for (int t = 0; t < 7; t++) begin
      real gain_db;
      has_tone[tone_chan[t]] = 1'b1;
      gain_db = 20.0 * $log10(level[tone_chan[t]] / (32.0 * tone_amp[t]));
      note($sformatf("channel %0d: tone of %0.0f at %0.1f dB from the passband gain", tone_chan[t],
                     tone_amp[t], gain_db));
      if (gain_db < -3.0 || gain_db > 1.0)
        fail($sformatf("tone in channel %0d leaves at %0.1f dB from the passband gain", tone_chan[t],
                       gain_db));
      if (level[tone_chan[t]] < weakest)
        weakest = level[tone_chan[t]];
    end
    for (int t = 0; t < 7; t++) begin
      for (int side = -1; side <= 1; side += 2) begin
        int c;
        real margin_db;
        c = (tone_chan[t] + side + 16) % 16;
        margin_db = 20.0 * $log10(level[tone_chan[t]] / (level[c] + 1.0e-3));
        if (!has_tone[c] && margin_db < 10.0)
          fail($sformatf("tone of channel %0d only %0.1f dB above channel %0d", tone_chan[t], margin_db, c));
      end
    end
    for (int c = 0; c < 16; c++) begin
      if (!has_tone[c]) begin
        real rejection_db;
        bit beside_tone;
        beside_tone = has_tone[(c + 1) % 16] || has_tone[(c + 15) % 16];
        rejection_db = 20.0 * $log10(weakest / (level[c] + 1.0e-3));
        note($sformatf("channel %0d: no tone, %0.1f dB below the weakest tone", c, rejection_db));
        if (!beside_tone && rejection_db < 30.0)
          fail($sformatf("channel %0d, next to no tone, only %0.1f dB below the weakest tone", c,
                         rejection_db));
      end
    end
    reg_expect(A_STATUS, ALIGNED, ALIGNED | STICKY_BITS, "STATUS while streaming");
    latency_report("tones");
    note($sformatf("%0d east blocks checked bit for bit", blocks_checked));
  endtask

  //--------------------------------------------------------------------------------------------
  // Front-end clock phases, fixed and slowly moving
  task automatic restart_front_end(input real phase);
    int mark;
    bit seen;
    stream_break = 1'b1;
    fe_rst_n = 1'b0;
    fe_run = 1'b0;
    wait (!fe_running);
    fe_phase = phase;
    fe_run = 1'b1;
    wait (fe_running);
    repeat (3) @(posedge fe_clk);
    #2.0;
    mark = first_valid_count;
    fe_rst_n = 1'b1;
    stream_break = 1'b0;
    wait_first_valid(mark, 1500, seen);
  endtask

  task automatic test_phases();
    real phases [3] = '{0.05, 0.5, 0.95};
    int low;
    int high;
    int mark;

    bring_up(0.3e6);
    case_load(0, "stream");
    coef_write_all();
    stream_start(0, 0);
    wait_blocks(8);
    for (int p = 0; p < 3; p++) begin
      note($sformatf("fe_clk %0.2f of a period after clk", phases[p]));
      restart_front_end(phases[p]);
      latency_clear();
      wait_blocks(24);
      latency_report($sformatf("phase %0.2f", phases[p]));
      low = latency_min[0];
      high = latency_max[0];
      for (int c = 0; c < 16; c++)
        if (latency_min[c] != low || latency_max[c] != high)
          fail($sformatf("phase %0.2f: channel %0d latency %0d to %0d, channel 0 %0d to %0d",
                         phases[p], c, latency_min[c], latency_max[c], low, high));
      if (high != low)
        fail($sformatf("phase %0.2f: latency moves from %0d to %0d at a fixed phase", phases[p], low,
                       high));
      expect_sticky_clear($sformatf("at phase %0.2f", phases[p]));
    end

    note("fe_clk phase moving by 0.8 of a period and back");
    restart_front_end(0.6);
    latency_clear();
    mark = first_valid_count;
    fe_step = 0.006;
    repeat (1667) @(posedge fe_clk);
    fe_step = -0.006;
    repeat (1667) @(posedge fe_clk);
    fe_step = 0.0;
    wait_blocks(8);
    latency_report("moving phase");
    if (first_valid_count != mark)
      fail("stream realigned while the phase moved");
    for (int c = 0; c < 16; c++)
      if (latency_max[c] - latency_min[c] > 1)
        fail($sformatf("moving phase: channel %0d latency %0d to %0d", c, latency_min[c],
                       latency_max[c]));
    expect_sticky_clear("after the moving phase");

    note($sformatf("port-to-port latency over the run %0d to %0d cycles", run_latency_min,
                   run_latency_max));
    $display("FIGURE port_latency_cycles %0d", run_latency_max);
    if (run_latency_max - run_latency_min > 1)
      fail("port-to-port latency differs by more than one cycle across FIFO starts");
    if (run_latency_max - CROSSING_MIN > LATENCY_BOUND)
      fail($sformatf("latency from the FIFO read register at least %0d cycles, over %0d",
                     run_latency_max - CROSSING_MIN, LATENCY_BOUND));
  endtask

  //--------------------------------------------------------------------------------------------
  // Clock faults: clk misses edges, then fe_clk misses edges
  task automatic test_clockfault();
    int mark;
    int latency_before;
    logic [31:0] data;
    bit seen;

    bring_up(0.2e6);
    case_load(0, "stream");
    coef_write_all();
    stream_start(0, 0);
    wait_blocks(24);
    latency_before = latency_last;
    expect_sticky_clear("before the faults");

    note("clk misses 10 rising edges while fe_clk runs");
    stream_break = 1'b1;
    mark = first_valid_count;
    @(negedge clk);
    clk_skip = 20;
    wait (clk_skip == 0);
    @(posedge clk);
    stream_break = 1'b0;
    wait_first_valid(mark, 1500, seen);
    reg_read(A_STATUS, data);
    note($sformatf("STATUS %h after the clk fault", data));
    if ((data & (FIFO_FULL | FIFO_EMPTY)) == 0)
      fail("neither FIFO_FULL nor FIFO_EMPTY after clk missed 10 edges");
    if ((data & STICKY_BITS) != FIFO_FULL)
      fail($sformatf("sticky STATUS bits %h after clk missed 10 edges, expected FIFO_FULL alone (%h)",
                     data & STICKY_BITS, FIFO_FULL));
    wait_blocks(16);
    if (latency_last < latency_before - 1 || latency_last > latency_before + 1)
      fail($sformatf("latency %0d after the clk fault, %0d before", latency_last, latency_before));
    reg_write(A_STATUS, STICKY_BITS);
    expect_sticky_clear("after the write of ones");

    note("fe_clk misses 10 rising edges while clk runs");
    stream_break = 1'b1;
    mark = first_valid_count;
    @(negedge fe_clk);
    fe_skip = 10;
    wait (fe_skip == 0);
    @(posedge fe_clk);
    #1.0;
    stream_break = 1'b0;
    wait_first_valid(mark, 1500, seen);
    reg_read(A_STATUS, data);
    note($sformatf("STATUS %h after the fe_clk fault", data));
    if ((data & (FIFO_FULL | FIFO_EMPTY)) == 0)
      fail("neither FIFO_FULL nor FIFO_EMPTY after fe_clk missed 10 edges");
    if ((data & STICKY_BITS) != FIFO_EMPTY)
      fail($sformatf("sticky STATUS bits %h after fe_clk missed 10 edges, expected FIFO_EMPTY alone (%h)",
                     data & STICKY_BITS, FIFO_EMPTY));
    wait_blocks(16);
    if (latency_last < latency_before - 1 || latency_last > latency_before + 1)
      fail($sformatf("latency %0d after the fe_clk fault, %0d before", latency_last, latency_before));
    reg_write(A_STATUS, STICKY_BITS);
    wait_blocks(32);
    expect_sticky_clear("32 blocks after the faults");

    // Stop fe_clk as clk resumes, so that the write side stays in its restart while the core runs.
    // The full event is then cleared once and must not come back until fe_clk runs again.
    note("clk misses 10 rising edges, then fe_clk stops as clk resumes");
    stream_break = 1'b1;
    mark = first_valid_count;
    @(negedge clk);
    clk_skip = 20;
    wait (clk_skip == 0);
    fe_skip = 640;
    reg_read(A_STATUS, data);
    note($sformatf("STATUS %h with fe_clk stopped", data));
    if ((data & STICKY_BITS) != FIFO_FULL)
      fail($sformatf("sticky STATUS bits %h with fe_clk stopped after a clk fault, expected FIFO_FULL alone",
                     data & STICKY_BITS));
    reg_write(A_STATUS, FIFO_FULL);
    repeat (40) @(posedge clk);
    reg_read(A_STATUS, data);
    if ((data & STICKY_BITS) != 32'h0)
      fail($sformatf("sticky STATUS bits %h after FIFO_FULL was cleared with fe_clk stopped", data & STICKY_BITS));
    if (fe_skip == 0)
      fail("fe_clk ran again before the check of FIFO_FULL");
    wait (fe_skip == 0);
    @(posedge fe_clk);
    #1.0;
    stream_break = 1'b0;
    wait_first_valid(mark, 1500, seen);
    reg_read(A_STATUS, data);
    note($sformatf("STATUS %h once fe_clk runs again", data));
    if ((data & STICKY_BITS) != 32'h0)
      fail($sformatf("sticky STATUS bits %h after fe_clk ran again, expected none", data & STICKY_BITS));
    wait_blocks(16);
    if (latency_last < latency_before - 1 || latency_last > latency_before + 1)
      fail($sformatf("latency %0d after the double fault, %0d before", latency_last, latency_before));
    latency_report("clock faults");
  endtask

  //--------------------------------------------------------------------------------------------
  // Clipped full-scale channel against the model, then a full-scale tone accumulated to saturation
  task automatic test_saturation();
    int start;
    int request_cycle;
    int done_low;
    int done_high;
    bit saturated;

    bring_up(2.6e6);
    case_load(0, "clipped");
    case_load(1, "fullscale");
    coef_load("hot");
    coef_write_all();
    set_accum(1, 0);
    set_control(IRQ_EN);

    note("clipped channel 0, one sweep");
    model_sweep_begin();
    sweep_start_aligned(0, 0, start, request_cycle);
    sweep_wait(14000, done_low, done_high);
    model_sweep_from(0, start);
    for (int k = 0; k < 128; k++)
      burst_address[k] = A_SPECTRUM + 16'(k);
    for (int k = 0; k < 16; k++) begin
      burst_address[128 + k] = A_SPECTRUM + 16'(128 + 8 * k);
      burst_address[144 + k] = A_SPECTRUM + 16'(128 * 15 + 8 * k + 3);
    end
    ring_read_burst(160);
    for (int i = 0; i < 160; i++)
      if (burst_data[i] != spectrum[int'(burst_address[i] - A_SPECTRUM)])
        fail($sformatf("SPECTRUM word %0d of the clipped channel: expected %h, read %h",
                       int'(burst_address[i] - A_SPECTRUM), spectrum[int'(burst_address[i] - A_SPECTRUM)],
                       burst_data[i]));
    reports_expect();

    note($sformatf("full-scale tone in channel 0, K = %0d", SATURATION_K));
    set_accum(SATURATION_K, 0);
    for (int s = 1; s <= SATURATION_K; s++) begin
      model_sweep_begin();
      sweep_start_aligned(1, 0, start, request_cycle);
      sweep_wait(14000, done_low, done_high);
      model_sweep_from(1, start);
      reg_expect(A_SWEEP_COUNT, 32'(s % SATURATION_K), 32'hFF, $sformatf("SWEEP_COUNT after sweep %0d", s));
      spectrum_expect(0, 0);
      note($sformatf("sweep %0d: channel 0 bin 0 holds %h", s, spectrum[0]));
    end
    saturated = 1'b0;
    for (int i = 0; i < 2048; i++)
      if (spectrum[i] == 32'hFFFFFFFF)
        saturated = 1'b1;
    if (!saturated)
      fail("no bin reaches 2^32 - 1, so the run does not test saturation");
    for (int k = 0; k < 16; k++) begin
      burst_address[k] = A_SPECTRUM + 16'(k);
      burst_address[16 + k] = A_SPECTRUM + 16'(128 + k);
    end
    ring_read_burst(32);
    for (int i = 0; i < 32; i++)
      if (burst_data[i] != spectrum[int'(burst_address[i] - A_SPECTRUM)])
        fail($sformatf("SPECTRUM word %0d after %0d sweeps: expected %h, read %h",
                       int'(burst_address[i] - A_SPECTRUM), SATURATION_K,
                       spectrum[int'(burst_address[i] - A_SPECTRUM)], burst_data[i]));
    check_irq(report_count > 0, "with reports queued");
    reports_expect();
    expect_sticky_clear("at the end");
  endtask

  //--------------------------------------------------------------------------------------------
  // K changed during an accumulation, starts while busy, interval starts, queue overflow, irq
  task automatic test_sweeps();
    int first_start;
    int second_start;
    int request_cycle;
    int done_low;
    int done_high;
    int id;
    int write_low;
    int write_high;
    int idle_request;
    int busy_answer;
    int changes;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    bit busy;

    bring_up(0.9e6);
    case_load(0, "sweeps");
    coef_write_all();
    set_threshold(8'h00);
    set_accum(2, 2);
    set_control(IRQ_EN);

    note("sweep 1 of 2, with a start during it and K changed to 1");
    model_sweep_begin();
    sweep_start_aligned(0, 0, first_start, request_cycle);
    reg_write(A_SWEEP_START, 32'h0);
    set_accum(1, 0);
    sweep_wait(14000, done_low, done_high);
    model_sweep_from(0, first_start);
    reg_expect(A_STATUS, START_DROPPED, STICKY_BITS | SWEEP_BUSY | 32'h001F0000,
               "STATUS after sweep 1 with a dropped start");
    reg_expect(A_SWEEP_COUNT, 32'd1, 32'hFF, "SWEEP_COUNT after sweep 1");
    check_irq(1'b0, "after sweep 1");
    reg_write(A_STATUS, START_DROPPED);
    expect_sticky_clear("after clearing START_DROPPED");

    note("sweep 2 closes the accumulation with K and the shift latched at sweep 1");
    model_sweep_begin();
    sweep_start_aligned(0, 200, second_start, request_cycle);
    sweep_wait(14000, done_low, done_high);
    model_sweep_from(0, second_start);
    if (report_count != 16)
      fail($sformatf("case sweeps gives %0d reports with THRESHOLD 0, the test needs 16", report_count));
    reg_expect(A_SWEEP_COUNT, 32'd0, 32'hFF, "SWEEP_COUNT after sweep 2");
    reg_expect(A_STATUS, 32'h00100000, STICKY_BITS | SWEEP_BUSY | 32'h001F0000, "STATUS after sweep 2");
    check_irq(1'b1, "with 16 reports queued");
    for (int c = 0; c < 16; c++) begin
      spectrum_expect(c, int'(report_queue[c][26:20]));
      spectrum_expect(c, (c * 37 + 5) % 128);
    end

    note("interval start after 2000 cycles, later interval starts dropped");
    reg_write(A_SWEEP_INTERVAL, 32'd1999);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_CONTROL, control_reg | INTERVAL_EN), 8, 1, 0, id);
    ring_result(id, status, data, lost);
    control_reg = control_reg | INTERVAL_EN;
    write_low = ring_request_cycle(id);
    write_high = ring_answer_cycle(id);
    busy = 1'b0;
    idle_request = write_low;
    busy_answer = 0;
    while (!busy && clk_count < write_high + 3000) begin
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_STATUS, 32'h0), 8, 1, 0, id);
      ring_result(id, status, data, lost);
      if (data & SWEEP_BUSY) begin
        busy = 1'b1;
        busy_answer = ring_answer_cycle(id);
      end else begin
        idle_request = ring_request_cycle(id);
      end
    end
    if (!busy)
      fail("no interval start within 3000 cycles");
    else if (busy_answer < write_low + 1999 || idle_request > write_high + 2001)
      fail($sformatf("interval start between %0d and %0d cycles after INTERVAL_EN, expected 2000",
                     idle_request - write_high, busy_answer - write_low));
    accum_sweeps = 0;
    accum_k = 1;
    repeat (2400) @(posedge clk);
    reg_expect(A_STATUS, START_DROPPED | SWEEP_BUSY, START_DROPPED | SWEEP_BUSY,
               "interval start during the sweep");
    reg_write(A_SWEEP_START, 32'h0);
    set_control(control_reg & ~INTERVAL_EN);
    sweep_wait(14000, done_low, done_high);
    reg_expect(A_STATUS, REPORT_OVERFLOW | START_DROPPED | 32'h00100000,
               STICKY_BITS | SWEEP_BUSY | 32'h001F0000, "STATUS after reports found the queue full");
    reg_expect(A_SWEEP_COUNT, 32'd0, 32'hFF, "SWEEP_COUNT after the interval sweep");

    note("irq follows IRQ_EN");
    check_irq(1'b1, "with a full queue");
    changes = irq_changes;
    reg_write_timed(A_CONTROL, control_reg & ~IRQ_EN, write_low, write_high);
    control_reg = control_reg & ~IRQ_EN;
    repeat (4) @(posedge clk);
    check_irq(1'b0, "with IRQ_EN clear");
    check_irq_change(changes, write_low, write_high, 1'b0, "after IRQ_EN was cleared");
    changes = irq_changes;
    reg_write_timed(A_CONTROL, control_reg | IRQ_EN, write_low, write_high);
    control_reg = control_reg | IRQ_EN;
    repeat (4) @(posedge clk);
    check_irq(1'b1, "with IRQ_EN set again");
    check_irq_change(changes, write_low, write_high, 1'b1, "after IRQ_EN was set again");
    reports_expect();
    repeat (4) @(posedge clk);
    check_irq(1'b0, "after the queue was read empty");
    reg_write(A_STATUS, REPORT_OVERFLOW | START_DROPPED);
    expect_sticky_clear("after clearing the overflow");

    note("no interval start with INTERVAL_EN clear, at the shortest intervals");
    for (int interval = 0; interval < 3; interval++) begin
      reg_write(A_SWEEP_INTERVAL, 32'(interval));
      repeat (100) @(posedge clk);
      reg_expect(A_STATUS, ALIGNED, SWEEP_BUSY | STICKY_BITS | ALIGNED,
                 $sformatf("STATUS with SWEEP_INTERVAL %0d and INTERVAL_EN clear", interval));
    end
    reg_expect(A_SWEEP_COUNT, 32'd0, 32'hFF, "SWEEP_COUNT with INTERVAL_EN clear");

    note("INTERVAL_EN set for SWEEP_INTERVAL + 1 cycles, then for SWEEP_INTERVAL + 2");
    interval_window(0);
    interval_window(1);
  endtask

  // Set INTERVAL_EN and clear it with the next packet, so that it is set for exactly the clk cycles
  // between the two request edges, and make SWEEP_INTERVAL 1 + spare less than that count.
  // The start comes SWEEP_INTERVAL + 1 cycles after the first cycle with INTERVAL_EN set and needs
  // INTERVAL_EN in its own cycle, so it falls just after the clear with spare 0 and just before it
  // with spare 1. Both writes take the same path into the core, so their landing cycles differ by
  // the count.
  task automatic interval_window(input int spare);
    int first;
    int cycles;
    int seen_cycles;
    int interval;
    int interval_id;
    int set_id;
    int clear_id;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;
    bit expect_start;

    ring_drain();
    first = rc + 24;
    cycles = clk_edges_between(ring_edge_time(first + 10), ring_edge_time(first + 19));
    interval = cycles - 1 - spare;
    expect_start = spare > 0;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_SWEEP_INTERVAL, 32'(interval)), 8, 1, 0, interval_id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_CONTROL, control_reg | INTERVAL_EN), 8, 1, first,
              set_id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_CONTROL, control_reg & ~INTERVAL_EN), 8, 1, first + 9,
              clear_id);
    ring_result(interval_id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("SWEEP_INTERVAL write: status %0d", status));
    ring_result(set_id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("INTERVAL_EN set: status %0d", status));
    ring_result(clear_id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("INTERVAL_EN clear: status %0d", status));

    // check the plan against the edges seen
    seen_cycles = rc_clk[(first + 19) % 256] - rc_clk[(first + 10) % 256];
    if (start_rc[set_id] != first || start_rc[clear_id] != first + 9 || seen_cycles != cycles)
      fail($sformatf("INTERVAL_EN packets at edges %0d and %0d, %0d cycles apart; planned %0d, %0d and %0d",
                     start_rc[set_id], start_rc[clear_id], seen_cycles, first, first + 9, cycles));

    repeat (2 * cycles) @(posedge clk);
    reg_read(A_STATUS, data);
    note($sformatf("INTERVAL_EN set for %0d cycles, SWEEP_INTERVAL %0d: STATUS %h", cycles, interval, data));
    if (expect_start && (data & (SWEEP_BUSY | STICKY_BITS)) != SWEEP_BUSY)
      fail($sformatf("no interval start with INTERVAL_EN set for SWEEP_INTERVAL + 2 cycles (STATUS %h)", data));
    if (!expect_start && (data & (SWEEP_BUSY | STICKY_BITS)) != 32'h0)
      fail($sformatf("interval start with INTERVAL_EN set for only SWEEP_INTERVAL + 1 cycles (STATUS %h)", data));
  endtask

  //--------------------------------------------------------------------------------------------
  // Write a register with a core reset asserted 3 ns after the given clk edge, counted from the
  // request toggle at ring edge E + 2. The toggle passes three flops, so the register file takes
  // the request at the 5th clk edge and the write lands at the 6th. The acknowledge passes three
  // ring flops and the core end's ready flag two, so the packet keeps OK only when the reset comes
  // after the second ring edge that follows the landing.
  task automatic write_across_core_reset(input logic [15:0] address, input logic [31:0] value,
                                         input int core_edge, output logic [3:0] status,
                                         output bit landed, output bit answered, output bit near_edge);
    int id;
    int at;
    int first;
    int answer_edge;
    realtime request_time;
    realtime first_core_edge;
    realtime land_time;
    realtime answer_time;
    realtime reset_time;
    logic [31:0] data;
    bit lost;

    // keep the request toggle 1 ns or more away from a clk edge
    ring_drain();
    at = rc + 2;
    while (ring_edge_time(at + 10) - clk_rise_before(ring_edge_time(at + 10)) < 1.0
           || ring_edge_time(at + 10) - clk_rise_before(ring_edge_time(at + 10)) > clk_period - 1.0)
      at++;
    ring_push_start(make_packet(8'd0, ST_PENDING, CMD_WRITE, address, value), at, id, first);
    if (first != at)
      fail($sformatf("write of %h began at ring edge %0d, planned %0d", address, first, at));

    // place the landing and the last ring edge that still lets the answer through
    request_time = ring_edge_time(first + 10);
    first_core_edge = clk_rise_before(request_time) + clk_period;
    land_time = first_core_edge + 5.0 * clk_period;
    answer_edge = first + 10;
    while (ring_edge_time(answer_edge) <= land_time)
      answer_edge++;
    answer_time = ring_edge_time(answer_edge + 1);
    reset_time = first_core_edge + $itor(core_edge - 1) * clk_period + 3.0;
    landed = reset_time > land_time;
    answered = reset_time > answer_time;
    near_edge = (reset_time > answer_time - 1.0 && reset_time < answer_time + 1.0)
                || ring_edge_time(answer_edge) - land_time < 1.0;

    // reset the core for 4 cycles
    #(reset_time - $realtime);
    stream_break = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    control_reg = 32'h0;
    accum_reg = 32'h0;
    threshold_reg = 32'h30;
    accum_sweeps = 0;
    report_count = 0;

    ring_result(id, status, data, lost);
    if (lost)
      fail($sformatf("write of %h dropped across a core reset", address));
    if (data != value)
      fail($sformatf("write of %h across a core reset changed its data bytes to %h", address, data));
    repeat (10) @(posedge ring_clk);
  endtask

  //--------------------------------------------------------------------------------------------
  // Frame errors and a coefficient reload
  task automatic test_reload();
    int mark;
    bit seen;
    logic [16:0] hot_set [256];
    int edit_index;
    int edits;
    int request_cycle;
    int answer_cycle;
    int invalid0;
    int checked0;
    int not_done;
    int in_window;
    int answered_ok;
    logic [3:0] status;
    bit landed;
    bit answered;
    bit near_edge;
    bit written;
    string outcome;

    bring_up(0.5e6);
    case_load(0, "stream");
    case_load(1, "clipped");
    coef_write_all();
    stream_start(0, 0);
    wait_blocks(16);
    reg_expect(A_STATUS, ALIGNED, ALIGNED | STICKY_BITS, "STATUS while streaming");

    note("fe_frame at slot 7");
    mark = first_valid_count;
    fault_request = 1;
    wait_first_valid(mark, 1500, seen);
    reg_expect(A_STATUS, FRAME_ERROR | ALIGNED, ALIGNED | STICKY_BITS, "STATUS after an early frame");
    reg_write(A_STATUS, FRAME_ERROR);
    expect_sticky_clear("after clearing FRAME_ERROR");
    wait_blocks(16);

    note("fe_frame missing on slot 0");
    mark = first_valid_count;
    fault_request = 2;
    wait_first_valid(mark, 1500, seen);
    reg_expect(A_STATUS, FRAME_ERROR | ALIGNED, ALIGNED | STICKY_BITS, "STATUS after a missing frame");
    reg_write(A_STATUS, FRAME_ERROR);
    wait_blocks(16);

    note("reload: clear STREAM_EN, write the hot set, set STREAM_EN");
    set_control(control_reg & ~STREAM_EN);
    stream_break = 1'b1;
    reg_expect(A_STATUS, 32'h0, ALIGNED | STICKY_BITS, "STATUS with the stream disabled");
    coef_load("hot");
    coef_write_all();
    stream_jump(1, 0);
    stream_break = 1'b0;
    stream_enable(seen);
    wait_blocks(48);
    expect_sticky_clear("after the reload");

    note("one coefficient written while the stream runs");
    case_load(0, "clipped_edit");
    for (int i = 0; i < 16 * case_blocks[1]; i++)
      if (in_mem[i] != in_mem[CASE_SAMPLES + i])
        fail($sformatf("case clipped_edit differs from clipped in input word %0d", i));
    for (int i = 0; i < 256; i++)
      hot_set[i] = coef_mem[i];
    coef_load("hot_edit");
    edits = 0;
    edit_index = 0;
    for (int i = 0; i < coef_count; i++)
      if (coef_mem[i] != hot_set[i]) begin
        edits++;
        edit_index = i;
      end
    if (edits != 1)
      fail($sformatf("coefficient set hot_edit differs from hot in %0d values, the test needs one", edits));
    while (last_file < 8 || last_file > case_blocks[1] - 40)
      @(posedge clk);
    mark = first_valid_count;
    invalid0 = invalid_cycles;
    edit_switched = 1'b0;
    edit_old_blocks = 0;
    edit_new_blocks = 0;
    edit_slot = 0;
    reg_write_timed(A_COEF + 16'(edit_index), {{16{coef_mem[edit_index][15]}}, coef_mem[edit_index][15:0]},
                    request_cycle, answer_cycle);
    wait_blocks(24);
    note($sformatf("COEF[%0d] written between cycles %0d and %0d: %0d blocks with the old value up to cycle %0d, %0d with the new from cycle %0d",
                   edit_index, request_cycle, answer_cycle, edit_old_blocks, edit_last_old_cycle, edit_new_blocks,
                   edit_first_new_cycle));
    if (!edit_switched || edit_new_blocks < 16)
      fail($sformatf("%0d east blocks with the new coefficient after the write", edit_new_blocks));
    if (edit_old_blocks == 0)
      fail("no east block with the old coefficient before the write");
    if (edit_switched && edit_first_new_cycle <= request_cycle)
      fail($sformatf("new coefficient at the east port at cycle %0d, before the write reached the node at %0d",
                     edit_first_new_cycle, request_cycle));
    if (edit_old_blocks > 0 && edit_last_old_cycle > answer_cycle + LATENCY_BOUND)
      fail($sformatf("old coefficient at the east port at cycle %0d, over %0d cycles after the write was answered at %0d",
                     edit_last_old_cycle, LATENCY_BOUND, answer_cycle));
    if (first_valid_count != mark || invalid_cycles != invalid0)
      fail($sformatf("east_valid low in %0d cycles after a coefficient write", invalid_cycles - invalid0));
    expect_sticky_clear("after the coefficient write");

    note("overload pattern through step 3 of the channel transform");
    set_control(control_reg & ~STREAM_EN);
    stream_break = 1'b1;
    reg_write(A_COEF + 16'(edit_index), {{16{hot_set[edit_index][15]}}, hot_set[edit_index][15:0]});
    edit_slot = -1;
    case_load(0, "overload");
    checked0 = blocks_checked;
    stream_start(0, 0);
    while (last_file < case_blocks[0] - 1)
      @(posedge clk);
    if (blocks_checked - checked0 != case_blocks[0] - first_valid_file)
      fail($sformatf("%0d blocks of case overload checked, %0d expected from file block %0d on",
                     blocks_checked - checked0, case_blocks[0] - first_valid_file, first_valid_file));
    expect_sticky_clear("after the overload pattern");

    // COEF is write-only, so the east stream shows which value the reset left in the filter.
    note("COEF write with a core reset 3 ns after each clk edge of its round trip");
    set_control(control_reg & ~STREAM_EN);
    stream_break = 1'b1;
    case_load(0, "clipped");
    case_load(1, "clipped_edit");
    edit_slot = 1;
    outcome = "";
    not_done = 0;
    in_window = 0;
    answered_ok = 0;
    for (int j = 2; j <= 13; j++) begin
      reg_write(A_COEF + 16'(edit_index), {{16{hot_set[edit_index][15]}}, hot_set[edit_index][15:0]});
      write_across_core_reset(A_COEF + 16'(edit_index), {{16{coef_mem[edit_index][15]}}, coef_mem[edit_index][15:0]},
                              j, status, landed, answered, near_edge);
      edit_switched = 1'b0;
      edit_old_blocks = 0;
      edit_new_blocks = 0;
      stream_start(0, 8);
      wait_blocks(2);
      written = edit_new_blocks > 0;
      if (edit_old_blocks + edit_new_blocks == 0)
        fail($sformatf("no east block checked after a core reset at clk edge %0d of a COEF write", j));
      if (status != ST_OK && status != ST_RESET)
        fail($sformatf("COEF write with a core reset at clk edge %0d: status %0d", j, status));
      if (status == ST_OK && !written)
        fail($sformatf("COEF write answered OK across a core reset at clk edge %0d, but the filter kept the old value", j));
      if (written != landed)
        fail($sformatf("COEF write with a core reset at clk edge %0d: %s, the specification says %s", j,
                       written ? "written" : "not written", landed ? "written" : "not written"));
      if (!near_edge && (status == ST_OK) != answered)
        fail($sformatf("COEF write with a core reset at clk edge %0d: status %0d, the specification says %0d", j,
                       status, answered ? ST_OK : ST_RESET));
      if (written && status == ST_RESET)
        in_window++;
      else if (status == ST_RESET)
        not_done++;
      else
        answered_ok++;
      outcome = {outcome, written ? (status == ST_OK ? "W" : "R") : "-"};
      set_control(control_reg & ~STREAM_EN);
      stream_break = 1'b1;
    end
    note($sformatf("clk edges 2 to 13: not written, RESET (-); written, RESET (R); written, OK (W): %s", outcome));
    if (not_done == 0 || in_window == 0 || answered_ok == 0)
      fail("the core resets did not reach all three outcomes of a COEF write");

    note("THRESHOLD write with a core reset in the same window, read back");
    write_across_core_reset(A_THRESHOLD, 32'h77, 8, status, landed, answered, near_edge);
    if (!landed || answered || near_edge)
      fail("the core reset at clk edge 8 is not inside the window");
    if (status != ST_RESET)
      fail($sformatf("THRESHOLD write with a core reset in the window: status %0d, expected RESET", status));
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD written in the window, after the core reset");
    edit_slot = -1;
    latency_report("reload");
    note($sformatf("%0d east blocks checked bit for bit", blocks_checked));
  endtask

  //--------------------------------------------------------------------------------------------
  // Ring protocol and register map
  task automatic test_ring();
    int ids [64];
    logic [3:0] expect_status [64];
    logic [31:0] expect_data [64];
    bit check_data [64];
    int n;
    int id;
    int first;
    int bytes_before;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;

    bring_up(0.3e6);

    note("reset values");
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
    reg_expect(A_SWEEP_INTERVAL, 32'h00004000, 32'hFFFFFFFF, "SWEEP_INTERVAL");
    reg_expect(A_ACCUM, 32'h0, 32'hFFFFFFFF, "ACCUM");
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD");
    reg_expect(A_REPORT, 32'h0, 32'hFFFFFFFF, "REPORT");
    reg_expect(A_SWEEP_COUNT, 32'h0, 32'hFFFFFFFF, "SWEEP_COUNT");
    reg_expect(A_SWEEP_CYCLES, 32'h0, 32'hFFFFFFFF, "SWEEP_CYCLES");
    reg_expect(A_SEARCH_CYCLES, 32'h0, 32'hFFFFFFFF, "SEARCH_CYCLES");

    note("field widths");
    reg_write(A_CONTROL, 32'hFFFFFFFA);
    reg_expect(A_CONTROL, 32'h2, 32'hFFFFFFFF, "CONTROL unused bits");
    reg_write(A_CONTROL, 32'h0);
    reg_write(A_SWEEP_INTERVAL, 32'hA5C3E1F7);
    reg_expect(A_SWEEP_INTERVAL, 32'h00C3E1F7, 32'hFFFFFFFF, "SWEEP_INTERVAL unused bits");
    reg_write(A_ACCUM, 32'hFFFFF7A5);
    reg_expect(A_ACCUM, 32'h000007A5, 32'hFFFFFFFF, "ACCUM unused bits");
    reg_write(A_ACCUM, 32'h0);
    reg_write(A_THRESHOLD, 32'h123456C7);
    reg_expect(A_THRESHOLD, 32'hC7, 32'hFFFFFFFF, "THRESHOLD unused bits");

    note("write-only, read-only and unmapped addresses, invalid commands");
    reg_expect(A_SWEEP_START, 32'h0, 32'hFFFFFFFF, "read of SWEEP_START");
    reg_expect(A_COEF, 32'h0, 32'hFFFFFFFF, "read of COEF[0]");
    reg_expect(A_COEF + 16'(16 * taps - 1), 32'h0, 32'hFFFFFFFF, "read of the last COEF");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after reading SWEEP_START");
    reg_expect_status(CMD_WRITE, A_ID, 32'h11111111, ST_ERROR, "write of ID");
    reg_expect_status(CMD_WRITE, A_REPORT, 32'h22222222, ST_ERROR, "write of REPORT");
    reg_expect_status(CMD_WRITE, A_SWEEP_COUNT, 32'h33333333, ST_ERROR, "write of SWEEP_COUNT");
    reg_expect_status(CMD_WRITE, A_SWEEP_CYCLES, 32'h44444444, ST_ERROR, "write of SWEEP_CYCLES");
    reg_expect_status(CMD_WRITE, A_SEARCH_CYCLES, 32'h55555555, ST_ERROR, "write of SEARCH_CYCLES");
    reg_expect_status(CMD_WRITE, A_SPECTRUM, 32'h66666666, ST_ERROR, "write of SPECTRUM[0][0]");
    reg_expect_status(CMD_WRITE, A_SPECTRUM + 16'd2047, 32'h77777777, ST_ERROR, "write of SPECTRUM[15][127]");
    reg_expect_status(CMD_READ, 16'h000B, 32'h0, ST_ERROR, "read of 000B");
    reg_expect_status(CMD_READ, 16'h00FF, 32'h0, ST_ERROR, "read of 00FF");
    reg_expect_status(CMD_READ, A_COEF + 16'(16 * taps), 32'h0, ST_ERROR, "read past the last COEF");
    reg_expect_status(CMD_WRITE, A_COEF + 16'(16 * taps), 32'h1, ST_ERROR, "write past the last COEF");
    reg_expect_status(CMD_READ, 16'h7FFF, 32'h0, ST_ERROR, "read of 7FFF");
    reg_expect_status(CMD_READ, A_SPECTRUM + 16'd2048, 32'h0, ST_ERROR, "read past the spectrum");
    reg_expect_status(CMD_WRITE, 16'hFFFF, 32'h12345678, ST_ERROR, "write of FFFF");
    for (int command = 3; command < 16; command++)
      reg_expect_status(4'(command), A_THRESHOLD, 32'h000000E0 + 32'(command), ST_ERROR,
                        $sformatf("command %0d", command));
    reg_expect_status(CMD_NOP, A_THRESHOLD, 32'h000000AB, ST_OK, "no operation");
    reg_expect(A_THRESHOLD, 32'hC7, 32'hFFFFFFFF, "THRESHOLD after rejected writes");
    reg_expect(A_ID, 32'h48430100 | 32'(taps), 32'hFFFFFFFF, "ID after a rejected write");

    note("packets for other nodes and packets already executed");
    foreach (ids[i])
      ids[i] = 0;
    n = 0;
    for (int hop = 1; hop < 256; hop = hop * 3 + 1) begin
      ring_push(make_packet(8'(hop), ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h00000010 + 32'(hop)), 8, 1, 0,
                ids[n]);
      n++;
    end
    ring_push(make_packet(8'd255, ST_PENDING, CMD_READ, A_ID, 32'hCAFEF00D), 8, 1, 0, ids[n]);
    n++;
    for (int status_code = 1; status_code < 16; status_code++) begin
      ring_push(make_packet(8'd0, 4'(status_code), CMD_WRITE, A_THRESHOLD, 32'h00000070 + 32'(status_code)),
                8, 1, 0, ids[n]);
      n++;
    end
    ring_push(make_packet(8'd0, ST_OK, CMD_READ, A_ID, 32'hDEADBEEF), 8, 1, 0, ids[n]);
    n++;
    for (int i = 0; i < n; i++) begin
      ring_result(ids[i], status, data, lost);
      if (lost)
        fail($sformatf("packet %h dropped", sent[ids[i]]));
    end
    reg_expect(A_THRESHOLD, 32'hC7, 32'hFFFFFFFF, "THRESHOLD after packets not for this node");

    note("back-to-back packets at the minimum gap");
    n = 0;
    for (int i = 0; i < 12; i++) begin
      ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'(8'h20 + 8'(i))), 8, 1, 0, ids[n]);
      expect_status[n] = ST_OK;
      check_data[n] = 1'b0;
      n++;
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_THRESHOLD, 32'h0), 8, 1, 0, ids[n]);
      expect_status[n] = ST_OK;
      expect_data[n] = 32'(8'h20 + 8'(i));
      check_data[n] = 1'b1;
      n++;
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_ID, 32'h0), 8, 1, 0, ids[n]);
      expect_status[n] = ST_OK;
      expect_data[n] = 32'h48430100 | 32'(taps);
      check_data[n] = 1'b1;
      n++;
      if (i % 3 == 0) begin
        ring_push(make_packet(8'd2, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'hEE), 8, 1, 0, ids[n]);
        expect_status[n] = ST_PENDING;
        check_data[n] = 1'b0;
        n++;
      end
    end
    for (int i = 0; i < n; i++) begin
      ring_result(ids[i], status, data, lost);
      if (lost || status != expect_status[i] || (check_data[i] && data != expect_data[i]))
        fail($sformatf("burst packet %0d (%h): status %0d data %h, expected %0d %h", i, sent[ids[i]],
                       status, data, expect_status[i], expect_data[i]));
    end

    note("runs of 1, 7, 9, 15 and 16 valid bytes are dropped");
    reg_write(A_THRESHOLD, 32'h11);
    bytes_before = ring_out_bytes;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h21), 1, 2, 0, id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h27), 7, 2, 0, id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h29), 9, 2, 0, id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h2F), 7, 2, 0, id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h2F), 8, 0, 0, id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h40), 8, 2, 0, id);
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h41), 8, 0, 0, id);
    ring_drain();
    if (ring_out_bytes != bytes_before)
      fail($sformatf("%0d bytes left ring_out for runs that are dropped", ring_out_bytes - bytes_before));
    reg_expect(A_THRESHOLD, 32'h11, 32'hFFFFFFFF, "THRESHOLD after runs that are not 8 bytes");
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h97), 7, 2, 0, id);
    reg_write(A_THRESHOLD, 32'h77);
    reg_expect(A_THRESHOLD, 32'h77, 32'hFFFFFFFF, "THRESHOLD after a 7-byte run and a good packet");
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h98), 9, 2, 0, id);
    reg_write(A_THRESHOLD, 32'h99);
    reg_expect(A_THRESHOLD, 32'h99, 32'hFFFFFFFF, "THRESHOLD after a 9-byte run and a good packet");

    note("ring reset in the middle of a packet");
    ring_push_start(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h66), rc + 2, id, first);
    ring_wait_until(first + 3);
    #12.0;
    ring_rst_n = 1'b0;
    ring_wait_until(first + 5);
    #12.0;
    ring_rst_n = 1'b1;
    ring_wait_until(first + 20);
    reg_write(A_THRESHOLD, 32'h5B);
    reg_expect(A_THRESHOLD, 32'h5B, 32'hFFFFFFFF, "THRESHOLD after a ring reset and a good packet");

    note("a pending packet is executed exactly once");
    reg_write(A_SWEEP_START, 32'h0);
    reg_expect(A_STATUS, SWEEP_BUSY, 32'hFFFFFFFF, "STATUS with a sweep waiting for the stream");
    ring_push(make_packet(8'd0, ST_OK, CMD_WRITE, A_SWEEP_START, 32'h0), 8, 1, 0, id);
    ring_push(make_packet(8'd2, ST_PENDING, CMD_WRITE, A_SWEEP_START, 32'h0), 8, 1, 0, id);
    ring_drain();
    reg_expect(A_STATUS, SWEEP_BUSY, 32'hFFFFFFFF, "STATUS after SWEEP_START packets already executed");
    reg_expect_status(CMD_READ, A_SPECTRUM + 16'd77, 32'h31415926, ST_BUSY, "SPECTRUM read during a sweep");
    reg_write(A_SWEEP_START, 32'h0);
    reg_expect(A_STATUS, SWEEP_BUSY | START_DROPPED, 32'hFFFFFFFF, "STATUS after a second start");
    reg_write(A_STATUS, 32'h0);
    reg_expect(A_STATUS, SWEEP_BUSY | START_DROPPED, 32'hFFFFFFFF, "STATUS after writing zeros");
    reg_write(A_STATUS, START_DROPPED);
    reg_expect(A_STATUS, SWEEP_BUSY, 32'hFFFFFFFF, "STATUS after clearing START_DROPPED");

    note("core reset: packets for this node get RESET, others pass");
    @(posedge ring_clk);
    #13.0;
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    reg_expect_status(CMD_READ, A_ID, 32'h01020304, ST_RESET, "read of ID in core reset");
    reg_expect_status(CMD_WRITE, A_THRESHOLD, 32'h55, ST_RESET, "write in core reset");
    ring_push(make_packet(8'd3, ST_PENDING, CMD_WRITE, A_THRESHOLD, 32'h56), 8, 1, 0, id);
    ring_result(id, status, data, lost);
    if (lost)
      fail("packet for another node dropped during a core reset");
    @(posedge ring_clk);
    #13.0;
    rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a core reset ended the sweep");
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD after a core reset");
    reg_expect(A_SWEEP_INTERVAL, 32'h00004000, 32'hFFFFFFFF, "SWEEP_INTERVAL after a core reset");
    note($sformatf("%0d ring bytes seen at ring_out", ring_out_bytes));
  endtask

  //--------------------------------------------------------------------------------------------
  // Each reset alone, at every phase of a ring transfer, with an access right after it
  task automatic test_resets();
    int id;
    int follow_id;
    int first;
    int realigns;
    int release_rc;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] now_value;
    logic [3:0] status;
    logic [31:0] data;
    logic [3:0] follow_status;
    logic [31:0] follow_data;
    bit lost;
    bit follow_lost;
    bit seen;
    int mark;
    string outcome;

    bring_up(0.6e6);
    case_load(0, "stream");
    coef_write_all();
    set_threshold(8'h5A);
    set_accum(4, 3);
    reg_write(A_SWEEP_INTERVAL, 32'h00A5C3);
    set_control(IRQ_EN);
    stream_start(0, 0);
    wait_blocks(8);

    note("ring reset at each phase of a write, stream running");
    realigns = first_valid_count;
    previous = 32'h00A5C3;
    outcome = "";
    for (int k = 0; k <= 24; k++) begin
      value = {8'hE1, 8'h5A + 8'(k), 8'h3C + 8'(k), 8'hC3 - 8'(k)};
      ring_push_start(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_SWEEP_INTERVAL, value), rc + 2, id, first);
      ring_wait_until(first + k);
      #12.0;
      ring_rst_n = 1'b0;
      ring_wait_until(first + k + 2);
      #12.0;
      ring_rst_n = 1'b1;
      release_rc = rc + 1;

      // begin the read in the first cycle after the reset, or on odd phases in the fifth, where it must be taken
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_SWEEP_INTERVAL, 32'h0), 8, 1,
                release_rc + 4 * (k % 2), follow_id);
      ring_result(id, status, data, lost);
      ring_result(follow_id, follow_status, follow_data, follow_lost);
      reg_read(A_SWEEP_INTERVAL, now_value);
      if (k < 8 && now_value != previous)
        fail($sformatf("ring reset before byte 8 (phase %0d): SWEEP_INTERVAL %h, was %h", k, now_value,
                       previous));
      if (now_value != previous && now_value != {8'h00, value[23:0]})
        fail($sformatf("ring reset at phase %0d: SWEEP_INTERVAL %h, neither %h nor %h", k, now_value,
                       previous, {8'h00, value[23:0]}));
      if (!follow_lost && (follow_status != ST_OK || follow_data != now_value))
        fail($sformatf("read in the first cycle after a ring reset (phase %0d): status %0d data %h", k,
                       follow_status, follow_data));
      outcome = {outcome, now_value != previous ? "W" : "-", follow_lost ? "d" : "r", " "};
      previous = now_value;
    end
    note($sformatf("phases 0 to 24, write taken (W) and first read dropped (d) or done (r): %s", outcome));
    if (first_valid_count != realigns)
      fail("stream realigned during ring resets");
    reg_expect(A_CONTROL, IRQ_EN | STREAM_EN, 32'hFFFFFFFF, "CONTROL after ring resets");
    reg_expect(A_THRESHOLD, 32'h5A, 32'hFFFFFFFF, "THRESHOLD after ring resets");
    reg_expect(A_ACCUM, 32'h303, 32'hFFFFFFFF, "ACCUM after ring resets");
    reg_expect(A_STATUS, ALIGNED, 32'hFFFFFFFF, "STATUS after ring resets: no sweep, no sticky bit");
    reg_expect(A_SWEEP_COUNT, 32'h0, 32'hFFFFFFFF, "SWEEP_COUNT after ring resets");

    note("front-end reset at each phase of a write, with a frame in the first sample after it");
    for (int k = 0; k <= 24; k++) begin
      value = 32'h40 + 32'(k);
      ring_push_start(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, value), rc + 2, id, first);
      ring_wait_until(first + k);
      #12.0;
      stream_break = 1'b1;
      fe_rst_n = 1'b0;
      ring_wait_until(first + k + 2);
      #12.0;
      release_rc = rc + 1;
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_THRESHOLD, 32'h0), 8, 1, release_rc, follow_id);
      @(posedge fe_clk);
      #1.0;
      while (fe_slot != 1) begin
        @(posedge fe_clk);
        #1.0;
      end
      mark = first_valid_count;
      fe_rst_n = 1'b1;
      stream_break = 1'b0;
      ring_result(id, status, data, lost);
      if (lost || status != ST_OK)
        fail($sformatf("write during a front-end reset (phase %0d): status %0d", k, status));
      ring_result(follow_id, follow_status, follow_data, follow_lost);
      if (follow_lost || follow_status != ST_OK || follow_data != value)
        fail($sformatf("read after a front-end reset (phase %0d): status %0d data %h", k, follow_status,
                       follow_data));
      wait_first_valid(mark, 1500, seen);
    end
    reg_expect(A_STATUS, ALIGNED, 32'hFFFFFFFF, "STATUS after front-end resets: no sticky bit");
    reg_expect(A_ACCUM, 32'h303, 32'hFFFFFFFF, "ACCUM after front-end resets");
    latency_report("front-end resets");
    if (run_latency_max - run_latency_min > 1)
      fail($sformatf("port-to-port latency %0d to %0d across front-end resets", run_latency_min,
                     run_latency_max));

    note("core reset at each phase of a ring transfer");
    outcome = "";
    for (int k = 0; k <= 24; k++) begin
      bit is_write;
      is_write = k % 2 == 0;
      value = 32'h80 + 32'(k);
      if (is_write)
        ring_push_start(make_packet(8'd0, ST_PENDING, CMD_WRITE, A_THRESHOLD, value), rc + 2, id, first);
      else
        ring_push_start(make_packet(8'd0, ST_PENDING, CMD_READ, A_ID, 32'h0BADBEEF), rc + 2, id, first);
      ring_wait_until(first + k);
      #12.0;
      stream_break = 1'b1;
      rst_n = 1'b0;
      ring_wait_until(first + k + 2);
      #12.0;
      rst_n = 1'b1;
      release_rc = rc + 1;
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_THRESHOLD, 32'h0), 8, 1, release_rc, follow_id);
      ring_result(id, status, data, lost);
      ring_result(follow_id, follow_status, follow_data, follow_lost);
      ring_wait_until(release_rc + 9);
      reg_read(A_THRESHOLD, now_value);
      if (lost || follow_lost)
        fail($sformatf("packet dropped across a core reset (phase %0d)", k));
      if (status != ST_OK && status != ST_RESET)
        fail($sformatf("packet during a core reset (phase %0d): status %0d", k, status));
      if (k >= LATE_RESET_PHASE && status != ST_OK)
        fail($sformatf("packet answered before a core reset at phase %0d left with status %0d", k, status));
      if (!is_write && status == ST_OK && data != (32'h48430100 | 32'(taps)))
        fail($sformatf("read of ID during a core reset (phase %0d) returned %h with status OK", k, data));
      if (now_value != 32'h30 && !(is_write && status == ST_OK && now_value == value))
        fail($sformatf("THRESHOLD %h after a core reset at phase %0d (write status %0d)", now_value, k,
                       status));
      if (follow_status != ST_RESET && !(follow_status == ST_OK && follow_data == now_value))
        fail($sformatf("read in the first cycle after a core reset (phase %0d): status %0d data %h", k,
                       follow_status, follow_data));
      outcome = {outcome, $sformatf("%0d%0d ", status, follow_status)};
    end
    note($sformatf("phases 0 to 24, status of the packet in flight and of the first read: %s", outcome));

    note("core reset at each phase of a read, late in the ring cycle");
    outcome = "";
    for (int k = 0; k <= 24; k++) begin
      ring_push_start(make_packet(8'd0, ST_PENDING, CMD_READ, A_ID, 32'h0BADBEEF), rc + 2, id, first);
      ring_wait_until(first + k);
      #37.0;
      rst_n = 1'b0;
      ring_wait_until(first + k + 2);
      #12.0;
      rst_n = 1'b1;
      ring_result(id, status, data, lost);
      if (lost)
        fail($sformatf("read dropped across a core reset (late phase %0d)", k));
      else if (status != ST_OK && status != ST_RESET)
        fail($sformatf("read during a core reset (late phase %0d): status %0d", k, status));
      else if (status == ST_OK && data != (32'h48430100 | 32'(taps)))
        fail($sformatf("read of ID during a core reset (late phase %0d) returned %h with status OK", k, data));
      else if (k >= LATE_RESET_PHASE && status != ST_OK)
        fail($sformatf("read answered before a core reset at late phase %0d left with status %0d", k, status));
      outcome = {outcome, $sformatf("%0d ", status)};
      ring_wait_until(rc + 9);
    end
    note($sformatf("late phases 0 to 24, status of the read in flight: %s", outcome));
    control_reg = 32'h0;
    accum_reg = 32'h0;
    threshold_reg = 32'h30;
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after core resets");
    reg_expect(A_ACCUM, 32'h0, 32'hFFFFFFFF, "ACCUM after core resets");
    reg_expect(A_SWEEP_INTERVAL, 32'h4000, 32'hFFFFFFFF, "SWEEP_INTERVAL after core resets");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after core resets");
    stream_break = 1'b0;

    note("stream after the core resets, with the coefficients kept");
    stream_start(0, 0);
    wait_blocks(24);
    latency_report("after core resets");
    if (run_latency_max - run_latency_min > 1)
      fail($sformatf("port-to-port latency %0d to %0d across resets", run_latency_min, run_latency_max));

    // Start each pulse just after a clock edge and end it 2 ns later, before the next edge of the clock
    // that it resets, so that only the asynchronous assertion acts.
    // Make the request count since the last core reset odd, so that the pulse finds the request toggle
    // high and the core end must wait for it to fall. The last request is a write, which must not be
    // taken again.
    note("core reset pulse of 2 ns between clock edges, stream running");
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD before the short core reset");
    set_threshold(8'h5C);
    @(posedge clk);
    #(fe_phase * clk_period + 1.0);
    stream_break = 1'b1;
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
    control_reg = 32'h0;
    threshold_reg = 32'h30;
    repeat (12) @(posedge ring_clk);
    stream_break = 1'b0;
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD after a short core reset");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a short core reset");
    stream_start(0, 0);
    wait_blocks(24);
    expect_sticky_clear("after a short core reset");

    note("front-end reset pulse of 2 ns between clock edges");
    mark = first_valid_count;
    @(posedge clk);
    #(fe_phase * clk_period + 1.0);
    stream_break = 1'b1;
    fe_rst_n = 1'b0;
    #2.0;
    fe_rst_n = 1'b1;
    @(posedge fe_clk);
    #1.0;
    stream_break = 1'b0;
    wait_first_valid(mark, 1500, seen);
    wait_blocks(24);
    reg_expect(A_STATUS, ALIGNED, 32'hFFFFFFFF, "STATUS after a short front-end reset: no sticky bit");

    note("ring reset pulse of 2 ns between clock edges");
    ring_drain();
    @(posedge ring_clk);
    #(fe_phase * clk_period + 1.0);
    ring_rst_n = 1'b0;
    #2.0;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD after a short ring reset");
    reg_expect(A_CONTROL, STREAM_EN, 32'hFFFFFFFF, "CONTROL after a short ring reset");
    latency_report("after short resets");
    if (run_latency_max - run_latency_min > 1)
      fail($sformatf("port-to-port latency %0d to %0d across short resets", run_latency_min, run_latency_max));
    note($sformatf("%0d east blocks checked bit for bit", blocks_checked));
  endtask

  //--------------------------------------------------------------------------------------------
  // Core and front-end resets against sweeps, reports and the accumulation
  task automatic test_core_reset();
    int start;
    int request_cycle;
    int done_low;
    int done_high;
    int mark;
    bit seen;

    bring_up(1.0e6);
    case_load(0, "stream");
    coef_write_all();
    set_threshold(8'h00);
    set_accum(1, 0);
    set_control(IRQ_EN);

    note("sweep A fills the report queue");
    model_sweep_begin();
    sweep_start_aligned(0, 0, start, request_cycle);
    sweep_wait(14000, done_low, done_high);
    model_sweep_from(0, start);
    reg_expect(A_STATUS, {11'h0, 5'(report_count), 16'h0}, 32'h001F0000, "REPORT_COUNT after sweep A");
    check_irq(report_count > 0, "after sweep A");

    note("front-end reset during the capture of sweep B restarts it");
    set_accum(2, 0);
    model_sweep_begin();
    sweep_start_aligned(0, 0, start, request_cycle);
    wait_blocks(40);
    stream_break = 1'b1;
    fe_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    jump_case = 0;
    jump_block = 0;
    jump_request = 1'b1;
    while (jump_request || fe_slot != 1) begin
      @(posedge fe_clk);
      #1.0;
    end
    mark = first_valid_count;
    fe_rst_n = 1'b1;
    stream_break = 1'b0;
    wait_first_valid(mark, 1500, seen);
    note($sformatf("capture restarted at file block %0d", capture_file));
    sweep_wait(14000, done_low, done_high);
    model_sweep_from(0, capture_file);
    reg_expect(A_SWEEP_COUNT, 32'd1, 32'hFF, "SWEEP_COUNT after sweep B");
    reg_expect(A_STATUS, {11'h0, 5'(report_count), 16'h0} | ALIGNED, 32'h001F0000 | STICKY_BITS | ALIGNED,
               "STATUS after a front-end reset: queue kept, no sticky bit");
    for (int c = 0; c < 16; c++)
      spectrum_expect(c, (c * 29 + 7) % 128);

    note("core reset during the search of sweep C");
    model_sweep_begin();
    sweep_start_aligned(0, 0, start, request_cycle);
    repeat (2048 + 2000) @(posedge clk);
    reg_expect(A_STATUS, SWEEP_BUSY, SWEEP_BUSY, "sweep C searching");
    @(posedge ring_clk);
    #13.0;
    stream_break = 1'b1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    accum_sweeps = 0;
    report_count = 0;
    control_reg = 32'h0;
    accum_reg = 32'h0;
    threshold_reg = 32'h30;
    repeat (12) @(posedge ring_clk);
    stream_break = 1'b0;
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a core reset: sweep ended, queue empty");
    reg_expect(A_REPORT, 32'h0, 32'hFFFFFFFF, "REPORT after a core reset");
    reg_expect(A_SWEEP_COUNT, 32'h0, 32'hFFFFFFFF, "SWEEP_COUNT after a core reset");
    reg_expect(A_SWEEP_CYCLES, 32'h0, 32'hFFFFFFFF, "SWEEP_CYCLES after a core reset");
    reg_expect(A_SEARCH_CYCLES, 32'h0, 32'hFFFFFFFF, "SEARCH_CYCLES after a core reset");
    reg_expect(A_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after a core reset");
    check_irq(1'b0, "after a core reset");
    if (east_valid)
      fail("east_valid high after a core reset cleared STREAM_EN");

    note("first sweep after the core reset writes without reading");
    set_threshold(8'h00);
    set_accum(2, 0);
    set_control(IRQ_EN);
    model_sweep_begin();
    sweep_start_aligned(0, 0, start, request_cycle);
    sweep_wait(14000, done_low, done_high);
    model_sweep_from(0, start);
    reg_expect(A_SWEEP_COUNT, 32'd1, 32'hFF, "SWEEP_COUNT after the first sweep after reset");
    reg_expect(A_STATUS, 32'h0, 32'h001F0000, "no reports after the first sweep of two");
    for (int c = 0; c < 16; c++) begin
      spectrum_expect(c, (c * 29 + 7) % 128);
      spectrum_expect(c, (c * 53 + 90) % 128);
    end
    latency_report("core reset");
    note($sformatf("%0d east blocks checked bit for bit", blocks_checked));
  endtask

  //--------------------------------------------------------------------------------------------
  // test_mode alone bypasses the reset synchronizers; scan_en stays low, so every clock gate works
  // as in functional mode

  // Release rst_n so that the j-th clk edge after the release is the last one before ring edge
  // E - 1, where E samples byte 7 of a read of ID, and tell whether the read was executed. The ring
  // end decides at E + 1 on the core end's ready flag through two flops, so it sees the flag as it
  // was at E - 1.
  task automatic release_trial(input int j, output bit executed);
    int id;
    int first;
    realtime decide_time;
    realtime release_time;
    logic [3:0] status;
    logic [31:0] data;
    bit lost;

    ring_drain();
    first = rc + 16;
    decide_time = ring_edge_time(first + 7);
    release_time = clk_rise_before(decide_time) - $itor(j) * clk_period + clk_period / 2.0;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_ID, 32'h0BADBEEF), 8, 1, first, id);
    rst_n = 1'b0;
    #(release_time - $realtime);
    rst_n = 1'b1;
    ring_result(id, status, data, lost);
    if (start_rc[id] != first)
      fail($sformatf("read of ID began at ring edge %0d, planned %0d", start_rc[id], first));
    if (lost)
      fail($sformatf("read of ID dropped after a core reset released %0d cycles ahead", j));
    if (status != ST_OK && status != ST_RESET)
      fail($sformatf("read of ID after a core reset released %0d cycles ahead: status %0d", j, status));
    if (status == ST_OK && data != (32'h48430100 | 32'(taps)))
      fail($sformatf("read of ID after a core reset released %0d cycles ahead returned %h", j, data));
    executed = !lost && status == ST_OK;
  endtask

  // fewest clk edges between the release and ring edge E - 1 that let the read run
  task automatic release_boundary(input bit mode, output int boundary);
    bit executed;
    string outcome;
    test_mode = mode;
    boundary = -1;
    outcome = "";
    for (int j = 4; j <= 36; j++) begin
      release_trial(j, executed);
      outcome = {outcome, executed ? "x" : "-"};
      if (executed && boundary < 0)
        boundary = j;
      if (!executed && boundary >= 0)
        fail($sformatf("test_mode %0d: read refused with %0d cycles after the release, done with %0d", mode,
                       j, boundary));
      if (boundary >= 0 && j >= boundary + 2)
        break;
    end
    test_mode = 1'b0;
    note($sformatf("test_mode %0d, release 4 cycles ahead and on, read done (x) or RESET (-): %s", mode,
                   outcome));
    if (boundary < 0)
      fail($sformatf("test_mode %0d: no read done with up to 36 cycles after the release", mode));
  endtask

  task automatic test_test_mode();
    int boundary_func;
    int boundary_test;
    int id;
    int follow_id;
    int first;
    int stray;
    int mark;
    realtime pulse_time;
    logic [31:0] spectrum_word;
    logic [31:0] data;
    logic [3:0] status;
    bit lost;

    bring_up(0.5e6);
    case_load(0, "stream");

    // The core end holds the ring end through the reset synchronizer's two flops and then for at
    // least 8 cycles. With the synchronizer bypassed, the same read runs two cycles sooner.
    note("core reset released ahead of a read of ID, without and with test_mode");
    release_boundary(1'b0, boundary_func);
    release_boundary(1'b1, boundary_test);
    note($sformatf("fewest cycles from the release: %0d without test_mode, %0d with it", boundary_func,
                   boundary_test));
    if (boundary_func < 10)
      fail($sformatf("read done %0d cycles after the release, within the synchronizer and 8 held cycles",
                     boundary_func));
    if (boundary_func > 32)
      fail($sformatf("read refused %0d cycles after the release, over 8 ring cycles", boundary_func - 1));
    if (boundary_test < 8)
      fail($sformatf("read done %0d cycles after a bypassed release, within the 8 held cycles",
                     boundary_test));
    if (boundary_func - boundary_test != 2)
      fail($sformatf("test_mode moves the first cycle that lets the read run by %0d cycles, expected 2",
                     boundary_func - boundary_test));

    note("stream, then a core reset pulse of 2 ns between clock edges with test_mode high");
    coef_write_all();
    set_threshold(8'h5A);
    stream_start(0, 0);
    wait_blocks(8);
    test_mode = 1'b1;
    @(posedge clk);
    #(fe_phase * clk_period + 1.0);
    stream_break = 1'b1;
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
    control_reg = 32'h0;
    threshold_reg = 32'h30;

    // STREAM_EN is clear after the reset, so the east port stays quiet
    stray = 0;
    repeat (200) begin
      @(negedge clk);
      if (east_valid)
        stray++;
    end
    if (stray != 0)
      fail($sformatf("east_valid high in %0d cycles after a short core reset cleared STREAM_EN", stray));
    stream_break = 1'b0;
    reg_expect(A_THRESHOLD, 32'h30, 32'hFFFFFFFF, "THRESHOLD after a short core reset in test_mode");
    reg_expect(A_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after a short core reset in test_mode");
    stream_start(0, 0);
    wait_blocks(16);
    expect_sticky_clear("after a short core reset in test_mode");

    note("ring reset released with test_mode high, read in the first cycle after it");
    set_threshold(8'h5A);
    ring_drain();
    @(posedge ring_clk);
    #12.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #12.0;
    ring_rst_n = 1'b1;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_THRESHOLD, 32'h0), 8, 1, rc + 1, follow_id);
    ring_result(follow_id, status, data, lost);
    if (lost || status != ST_OK || data != 32'h5A)
      fail($sformatf("read in the first cycle after a bypassed ring reset: status %0d data %h%s", status, data,
                     lost ? ", dropped" : ""));

    // Each pulse is longer than a clk period, so the core end sees it, and is placed at a later
    // core cycle of the read each time, so that some pulses come while the register file holds it.
    note("ring reset pulse of 15 ns during a spectrum read, test_mode high");
    reg_read(A_SPECTRUM + 16'd300, spectrum_word);
    for (int m = 0; m < 8; m++) begin
      ring_drain();
      ring_push_start(make_packet(8'd0, ST_PENDING, CMD_READ, A_SPECTRUM + 16'd300, 32'h0), rc + 2, id, first);
      pulse_time = ring_edge_time(first + 10) + 12.0 + 12.5 * $itor(m);
      #(pulse_time - $realtime);
      ring_rst_n = 1'b0;
      #15.0;
      ring_rst_n = 1'b1;
      ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, A_THRESHOLD, 32'h0), 8, 1, rc + 1, follow_id);
      ring_result(id, status, data, lost);
      if (!lost)
        fail($sformatf("spectrum read in flight kept across a ring reset pulse (step %0d)", m));
      ring_result(follow_id, status, data, lost);
      if (lost || status != ST_OK || data != 32'h5A)
        fail($sformatf("read after a ring reset pulse during a spectrum read (step %0d): status %0d data %h%s", m,
                       status, data, lost ? ", dropped" : ""));
      reg_read(A_SPECTRUM + 16'd300, data);
      if (data != spectrum_word)
        fail($sformatf("spectrum read after a ring reset pulse (step %0d): %h, before %h", m, data,
                       spectrum_word));
    end
    test_mode = 1'b0;

    mark = first_valid_count;
    wait_blocks(8);
    if (first_valid_count != mark)
      fail("stream realigned during the ring resets");
    reg_expect(A_STATUS, ALIGNED, 32'hFFFFFFFF, "STATUS at the end");
    reg_expect(A_CONTROL, STREAM_EN, 32'hFFFFFFFF, "CONTROL at the end");
    note($sformatf("%0d east blocks checked bit for bit", blocks_checked));
  endtask
