// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_done,
  input  logic [3:0]  rsp_status,
  input  logic [31:0] rsp_rdata,
  input  logic        bridge_ready,
  input  logic        core_in_reset
);

  localparam int DEPTH = 17;
  localparam int PACKET_BYTES = 8;

  localparam logic [3:0] STATUS_PENDING = 4'd0;
  localparam logic [3:0] STATUS_OK      = 4'd1;
  localparam logic [3:0] STATUS_OPEN    = 4'd3;
  localparam logic [3:0] STATUS_RESET   = 4'd4;
  localparam logic [3:0] STATUS_ERROR   = 4'd5;

  localparam logic [3:0] COMMAND_NOP   = 4'd0;
  localparam logic [3:0] COMMAND_READ  = 4'd1;
  localparam logic [3:0] COMMAND_WRITE = 4'd2;

  // The answer is patched in when byte 7 of its packet reaches stage 9, which
  // puts byte 1 in stage 15, the last stage before ring_out.
  localparam logic [3:0] PATCH_POSITION = 4'd9;

  // delay line, one byte and one valid flag per stage
  logic [DEPTH-1:0][7:0] line_byte;
  logic [DEPTH-1:0]      line_valid;
  logic [DEPTH-1:0][7:0] next_byte;
  logic [DEPTH-1:0]      next_valid;
  logic [DEPTH-1:0]      clear;
  logic                  run_intact;

  // framing
  logic       in_valid_q;
  logic [3:0] run_length;
  logic       discard;
  logic       run_end;
  logic       overrun;
  logic       good_end;
  logic       drop_run;

  // decision
  logic [7:0] hop_byte;
  logic [3:0] packet_status;
  logic [3:0] command;
  logic       for_node;
  logic       unavailable;
  logic       issue;
  logic [3:0] local_status;

  // open request and its answer
  logic        open;
  logic        open_read;
  logic        patch_pending;
  logic [3:0]  position;
  logic [3:0]  answer_status;
  logic [31:0] answer_rdata;
  logic        patch;
  logic        fill_data;

  // find the end of each run of valid bytes
  assign run_end = !in_valid_q && (run_length != 4'd0);
  assign overrun = in_valid_q && (run_length == 4'(PACKET_BYTES + 1));
  assign good_end = run_end && (run_length == 4'(PACKET_BYTES)) && line_valid[1];
  assign drop_run = overrun || (run_end && (run_length != 4'(PACKET_BYTES)));

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      run_length <= 4'd0;
      discard <= 1'b1;
    end else begin
      in_valid_q <= ring_in_valid;
      discard <= ring_in_valid && discard;
      if (ring_in_valid) begin
        if (!in_valid_q) begin
          run_length <= 4'd1;
        end else if (run_length != 4'(PACKET_BYTES + 1)) begin
          run_length <= run_length + 4'd1;
        end
      end else if (!in_valid_q) begin
        run_length <= 4'd0;
      end
    end
  end

  // Clear a dropped run back to the idle byte before it. A byte that arrives
  // after the 8th of a run is cleared one stage later, by the next overrun or
  // by the end of the run.
  always_comb begin
    run_intact = 1'b1;
    clear = '0;
    for (int k = 1; k <= PACKET_BYTES; k++) begin
      run_intact = run_intact && line_valid[k];
      clear[k] = drop_run && run_intact;
    end
  end

  // decide on a complete packet, byte 0 in stage 8 and byte 7 in stage 1
  assign hop_byte = line_byte[8];
  assign packet_status = line_byte[7][7:4];
  assign command = line_byte[7][3:0];
  assign for_node = good_end && (hop_byte == 8'd0) && (packet_status == STATUS_PENDING);
  assign unavailable = core_in_reset || !bridge_ready;

  always_comb begin
    issue = 1'b0;
    local_status = STATUS_ERROR;
    if (unavailable) begin
      local_status = STATUS_RESET;
    end else if (open) begin
      local_status = STATUS_OPEN;
    end else if ((command == COMMAND_READ) || (command == COMMAND_WRITE)) begin
      issue = 1'b1;
    end else if (command == COMMAND_NOP) begin
      local_status = STATUS_OK;
    end
  end

  // drive the request from the line
  assign req = for_node && issue;
  assign req_write = (command == COMMAND_WRITE);
  assign req_addr = {line_byte[6], line_byte[5]};
  assign req_wdata = {line_byte[4], line_byte[3], line_byte[2], line_byte[1]};

  // track byte 7 of the open request through the line
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      patch_pending <= 1'b0;
    end else begin
      if (req) begin
        open <= 1'b1;
      end else if (rsp_done) begin
        open <= 1'b0;
      end
      if (req) begin
        patch_pending <= 1'b1;
      end else if (position == PATCH_POSITION) begin
        patch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (req) begin
      position <= 4'd2;
      open_read <= (command == COMMAND_READ);
    end else if (patch_pending) begin
      position <= position + 4'd1;
    end
  end

  // keep the answer until its packet reaches the patch stages
  always_ff @(posedge ring_clk) begin
    if (rsp_done) begin
      answer_status <= rsp_status;
      answer_rdata <= rsp_rdata;
    end
  end

  // A late answer is not patched at all, so a packet never leaves with read data
  // under a pending status.
  assign patch = patch_pending && (position == PATCH_POSITION) && !open;
  assign fill_data = patch && open_read && (answer_status == STATUS_OK);

  // shift, then patch hop count, status and read data in flight
  always_comb begin
    next_byte[0] = ring_in;
    next_valid[0] = ring_in_valid && !discard;
    for (int k = 1; k < DEPTH; k++) begin
      next_byte[k] = line_byte[k-1];
      next_valid[k] = line_valid[k-1] && !clear[k-1];
    end

    if (good_end && (hop_byte != 8'd0)) begin
      next_byte[9] = hop_byte - 8'd1;
    end

    if (for_node && !issue) begin
      next_byte[8] = {local_status, command};
    end

    if (patch) begin
      next_byte[DEPTH-1] = {answer_status, line_byte[DEPTH-2][3:0]};
    end

    if (fill_data) begin
      next_byte[10] = answer_rdata[7:0];
      next_byte[11] = answer_rdata[15:8];
      next_byte[12] = answer_rdata[23:16];
      next_byte[13] = answer_rdata[31:24];
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= next_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    line_byte <= next_byte;
  end

  assign ring_out = line_byte[DEPTH-1];
  assign ring_out_valid = line_valid[DEPTH-1];

  // check that the answer is in before byte 1 of its packet is launched
  always_ff @(posedge ring_clk) begin
    answer_before_status_byte : assert (!(patch_pending && (position == PATCH_POSITION) && open));
  end

endmodule
