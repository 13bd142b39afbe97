// Ring driver, monitor and register access

  // A byte driven at bench edge n is sampled by the node at n + 1, leaves 16 cycles later at
  // n + 17 and is seen by the bench at n + 18.
  localparam int RING_DELAY = 18;
  localparam int QUEUE_SIZE = 256;
  localparam int IDS = 1024;
  localparam int SLOTS = 64;

  // requests waiting to be driven
  logic [71:0] queue_bytes [QUEUE_SIZE];
  int          queue_len   [QUEUE_SIZE];
  int          queue_gap   [QUEUE_SIZE];
  int          queue_at    [QUEUE_SIZE];
  int          queue_id    [QUEUE_SIZE];
  int          queue_head = 0;
  int          queue_tail = 0;

  // one entry per packet sent
  logic [63:0] sent      [IDS];
  logic [63:0] seen      [IDS];
  bit          done      [IDS];
  bit          dropped   [IDS];
  bit          present   [IDS];
  int          start_rc  [IDS];
  int          next_id = 0;

  // expected ring_out, by the bench edge at which it is sampled
  bit          slot_valid  [SLOTS];
  bit          slot_opt    [SLOTS];
  logic [7:0]  slot_byte   [SLOTS];
  logic [7:0]  slot_mask   [SLOTS];
  int          slot_id     [SLOTS];
  int          slot_index  [SLOTS];

  int          rc = 0;
  int          rc_clk [256];
  realtime     rc_time = 0.0;
  int          rc_release = -1000;

  // driver state and the run of valid bytes being built
  bit          drive_busy = 1'b0;
  int          drive_item = 0;
  int          drive_byte = 0;
  int          idle_run = 99;
  int          run_len = 0;
  int          run_rc0 = 0;
  int          run_ids [4];
  int          run_items = 0;
  bit          run_reset = 1'b0;
  int          ring_out_bytes = 0;

  function automatic void ring_init();
    for (int i = 0; i < IDS; i++) begin
      sent[i] = '0;
      seen[i] = '0;
      done[i] = 1'b1;
      dropped[i] = 1'b0;
      present[i] = 1'b1;
      start_rc[i] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = 1'b0;
      slot_opt[s] = 1'b0;
      slot_byte[s] = '0;
      slot_mask[s] = '0;
      slot_id[s] = 0;
      slot_index[s] = 0;
    end
    for (int i = 0; i < QUEUE_SIZE; i++) begin
      queue_bytes[i] = '0;
      queue_len[i] = 0;
      queue_gap[i] = 0;
      queue_at[i] = 0;
      queue_id[i] = 0;
    end
    for (int i = 0; i < 256; i++)
      rc_clk[i] = 0;
    for (int i = 0; i < 4; i++)
      run_ids[i] = 0;
  endfunction

  function automatic logic [63:0] make_packet(input logic [7:0] hop, input logic [3:0] status,
                                              input logic [3:0] command, input logic [15:0] address,
                                              input logic [31:0] data);
    return {hop, status, command, address, data};
  endfunction

  // set the expected output of a finished run
  function automatic void ring_finish_run();
    int delay_since_release;
    bit optional;
    if (run_len == 8 && run_items == 1 && !run_reset) begin
      int id;
      logic [63:0] packet;
      id = run_ids[0];
      packet = sent[id];
      delay_since_release = run_rc0 + 1 - rc_release;
      optional = delay_since_release >= 0 && delay_since_release <= 4;
      for (int j = 0; j < 8; j++) begin
        int s;
        s = (run_rc0 + RING_DELAY + j) % SLOTS;
        slot_valid[s] = 1'b1;
        slot_opt[s] = optional;
        slot_byte[s] = packet[63 - 8 * j -: 8];
        slot_mask[s] = 8'hFF;
        slot_id[s] = id;
        slot_index[s] = j;
      end
      if (packet[63:56] != 8'd0) begin
        slot_byte[(run_rc0 + RING_DELAY) % SLOTS] = packet[63:56] - 8'd1;
      end else if (packet[55:52] == ST_PENDING) begin
        slot_mask[(run_rc0 + RING_DELAY + 1) % SLOTS] = 8'h0F;
        if (packet[51:48] == CMD_READ)
          for (int j = 4; j < 8; j++)
            slot_mask[(run_rc0 + RING_DELAY + j) % SLOTS] = 8'h00;
      end
    end else begin
      for (int i = 0; i < run_items; i++) begin
        done[run_ids[i]] = 1'b1;
        dropped[run_ids[i]] = 1'b1;
        present[run_ids[i]] = 1'b0;
      end
    end
    run_len = 0;
    run_items = 0;
    run_reset = 1'b0;
  endfunction

  // compare ring_out with what the node must send
  function automatic void ring_sample();
    int s;
    s = rc % SLOTS;
    if (ring_out_valid)
      ring_out_bytes++;
    if (slot_valid[s]) begin
      int id;
      int j;
      bit here;
      id = slot_id[s];
      j = slot_index[s];
      here = 1'b1;
      if (slot_opt[s]) begin
        if (j == 0)
          present[id] = ring_out_valid;
        here = present[id];
      end
      if (here) begin
        if (!ring_out_valid) begin
          fail($sformatf("ring byte %0d of packet %0d (%h) missing at ring_out", j, id, sent[id]));
        end else begin
          if ((ring_out & slot_mask[s]) != (slot_byte[s] & slot_mask[s]))
            fail($sformatf("ring byte %0d of packet %0d: expected %h, seen %h (sent %h)", j, id,
                           slot_byte[s], ring_out, sent[id]));
          seen[id][63 - 8 * j -: 8] = ring_out;
          if (j == 1 && ring_out[7:4] == ST_OK && sent[id][63:48] == {8'd0, ST_PENDING, CMD_WRITE}
              && sent[id][47:32] == A_CONTROL && sent[id][0])
            stream_off_since_reset = 1'b0;
        end
      end else if (ring_out_valid) begin
        fail($sformatf("packet %0d was dropped at byte 0 but byte %0d left the node", id, j));
      end
      if (j == 7) begin
        done[id] = 1'b1;
        dropped[id] = !here;
      end
      slot_valid[s] = 1'b0;
    end else if (ring_out_valid) begin
      fail($sformatf("unexpected byte %h at ring_out", ring_out));
    end
  endfunction

  // drive the next byte or an idle cycle
  function automatic void ring_drive();
    logic [7:0] value;
    bit valid;
    value = 8'h00;
    valid = 1'b0;
    if (!drive_busy && queue_head != queue_tail) begin
      int q;
      q = queue_head % QUEUE_SIZE;
      if (rc >= queue_at[q] && idle_run >= queue_gap[q]) begin
        drive_busy = 1'b1;
        drive_item = q;
        drive_byte = 0;
      end
    end
    if (drive_busy) begin
      int q;
      q = drive_item;
      value = queue_bytes[q][71 - 8 * drive_byte -: 8];
      valid = 1'b1;
      if (drive_byte == 0) begin
        if (run_len == 0)
          run_rc0 = rc;
        if (run_items < 4)
          run_ids[run_items] = queue_id[q];
        run_items++;
        start_rc[queue_id[q]] = rc;
      end
      if (run_len < 32)
        run_len++;
      drive_byte++;
      if (drive_byte == queue_len[q]) begin
        drive_busy = 1'b0;
        queue_head++;
      end
    end
    if (valid && !ring_rst_n)
      run_reset = 1'b1;
    if (!valid && run_len > 0)
      ring_finish_run();
    if (valid)
      idle_run = 0;
    else
      idle_run++;
    ring_in <= value;
    ring_in_valid <= valid;
  endfunction

  always @(posedge ring_clk) begin
    rc = rc + 1;
    rc_clk[rc % 256] = clk_count;
    rc_time = $realtime;
    ring_sample();
    ring_drive();
  end

  // a ring reset drops every packet in flight
  always @(negedge ring_rst_n) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s]) begin
        done[slot_id[s]] = 1'b1;
        dropped[slot_id[s]] = 1'b1;
        slot_valid[s] = 1'b0;
      end
    end
    if (run_len > 0)
      run_reset = 1'b1;
  end

  always @(posedge ring_rst_n)
    rc_release = rc + 1;

  // queue a run of len bytes (9 adds a stray byte) after gap idle cycles, not before ring cycle at
  task automatic ring_push(input logic [63:0] packet, input int len, input int gap, input int at,
                           output int id);
    int q;
    while (queue_tail - queue_head >= QUEUE_SIZE - 1)
      @(posedge ring_clk);
    id = next_id % IDS;
    next_id++;
    sent[id] = packet;
    seen[id] = packet;
    done[id] = 1'b0;
    dropped[id] = 1'b0;
    present[id] = 1'b1;
    start_rc[id] = -1;
    q = queue_tail % QUEUE_SIZE;
    queue_bytes[q] = {packet, 8'hA5};
    queue_len[q] = len;
    queue_gap[q] = gap;
    queue_at[q] = at;
    queue_id[q] = id;
    queue_tail++;
  endtask

  // wait for a packet to come back and check the fields that the node may not change
  task automatic ring_result(input int id, output logic [3:0] status, output logic [31:0] data,
                             output bit lost);
    // poll, because a wait on one element watches the whole array
    while (!done[id]) begin
      @(posedge ring_clk);
      #1.0;
    end
    lost = dropped[id];
    status = seen[id][55:52];
    data = seen[id][31:0];
    if (!lost && sent[id][63:56] == 8'd0 && sent[id][55:52] == ST_PENDING) begin
      if (status == ST_PENDING)
        fail($sformatf("packet %h left the node with status PENDING", sent[id]));
      if (sent[id][51:48] == CMD_READ && status != ST_OK && data != sent[id][31:0])
        fail($sformatf("read %h with status %0d changed its data bytes to %h", sent[id], status, data));
    end
  endtask

  // clk cycle at which the node took the 8th byte, and at which byte 1 left
  function automatic int ring_request_cycle(input int id);
    return rc_clk[(start_rc[id] + 8) % 256];
  endfunction

  function automatic int ring_answer_cycle(input int id);
    return rc_clk[(start_rc[id] + RING_DELAY) % 256];
  endfunction

  task automatic reg_access(input logic [3:0] command, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [3:0] status,
                            output logic [31:0] rdata);
    int id;
    bit lost;
    ring_push(make_packet(8'd0, ST_PENDING, command, address, wdata), 8, 1, 0, id);
    ring_result(id, status, rdata, lost);
    if (lost) begin
      fail($sformatf("packet for address %h dropped by the node", address));
      status = 4'hF;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] rdata;
    reg_access(CMD_WRITE, address, data, status, rdata);
    if (status != ST_OK)
      fail($sformatf("write of %h to %h: status %0d", data, address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] status;
    reg_access(CMD_READ, address, 32'h0, status, data);
    if (status != ST_OK)
      fail($sformatf("read of %h: status %0d", address, status));
  endtask

  // accesses that also return the clk cycles of the request and of the answer
  task automatic reg_write_timed(input logic [15:0] address, input logic [31:0] data,
                                 output int request_cycle, output int answer_cycle);
    int id;
    logic [3:0] status;
    logic [31:0] rdata;
    bit lost;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_WRITE, address, data), 8, 1, 0, id);
    ring_result(id, status, rdata, lost);
    if (lost || status != ST_OK)
      fail($sformatf("write of %h to %h: status %0d%s", data, address, status, lost ? ", dropped" : ""));
    request_cycle = ring_request_cycle(id);
    answer_cycle = ring_answer_cycle(id);
  endtask

  task automatic reg_read_timed(input logic [15:0] address, output logic [31:0] data,
                                output int request_cycle, output int answer_cycle);
    int id;
    logic [3:0] status;
    bit lost;
    ring_push(make_packet(8'd0, ST_PENDING, CMD_READ, address, 32'h0), 8, 1, 0, id);
    ring_result(id, status, data, lost);
    if (lost || status != ST_OK)
      fail($sformatf("read of %h: status %0d%s", address, status, lost ? ", dropped" : ""));
    request_cycle = ring_request_cycle(id);
    answer_cycle = ring_answer_cycle(id);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: expected %h, read %h (mask %h)", name, expected & mask, data & mask, mask));
  endtask

  task automatic reg_expect_status(input logic [3:0] command, input logic [15:0] address,
                                   input logic [31:0] wdata, input logic [3:0] expected,
                                   input string name);
    logic [3:0] status;
    logic [31:0] rdata;
    reg_access(command, address, wdata, status, rdata);
    if (status != expected)
      fail($sformatf("%s: expected status %0d, seen %0d", name, expected, status));
    if (command != CMD_READ && rdata != wdata)
      fail($sformatf("%s: data bytes changed from %h to %h", name, wdata, rdata));
  endtask

  // time of a later ring edge, counted as rc counts it
  function automatic realtime ring_edge_time(input int n);
    return rc_time + $itor(n - rc) * RING_PERIOD;
  endfunction

  // Count clk rising edges in (t1, t2] and find the last one before t, in whole picoseconds, for a clk
  // that runs without a hold from its last rising edge on.
  function automatic longint clk_edges_to(input realtime t);
    longint period_ps;
    longint since_ps;
    period_ps = longint'(clk_period * 1000.0);
    since_ps = longint'(t * 1000.0) - longint'(clk_rise_time * 1000.0);
    return since_ps / period_ps;
  endfunction

  function automatic int clk_edges_between(input realtime t1, input realtime t2);
    return int'(clk_edges_to(t2) - clk_edges_to(t1));
  endfunction

  function automatic realtime clk_rise_before(input realtime t);
    longint period_ps;
    longint since_ps;
    period_ps = longint'(clk_period * 1000.0);
    since_ps = longint'(t * 1000.0) - longint'(clk_rise_time * 1000.0) - 1;
    return clk_rise_time + $itor((since_ps / period_ps) * period_ps) / 1000.0;
  endfunction

  // wait until the ring is quiet
  task automatic ring_drain();
    wait (queue_head == queue_tail && !drive_busy);
    repeat (RING_DELAY + 12) @(posedge ring_clk);
  endtask
