// Register bridge between ring_clk and clk

module reg_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_req,
  input  logic        ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic        ring_rsp_done,
  output logic [3:0]  ring_rsp_status,
  output logic [31:0] ring_rsp_rdata,
  output logic        bridge_ready,
  output logic        core_in_reset,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_req,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp,
  input  logic [3:0]  core_rsp_status,
  input  logic [31:0] core_rsp_rdata
);

  localparam logic [3:0] STATUS_RESET = 4'd4;

  // The ring end must see the core end held across at least two ring_clk edges,
  // so the core end stays held for 8 clk cycles after its reset ends.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  // ring end
  logic        request_toggle;
  logic        pending;
  logic        ring_ready;
  logic        core_held;
  logic        ack_synced;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // core end
  logic        core_ready;
  logic        core_not_ready;
  logic [2:0]  settle;
  logic        ring_held;
  logic        ring_in_reset;
  logic        request_synced;
  logic        request_seen;
  logic        accept;
  logic        busy;
  logic        orphan;
  logic        answer;
  logic        ack_toggle;
  logic [3:0]  answer_status;
  logic [31:0] answer_rdata;

  // learn the core end state and its acknowledge in ring_clk
  assign core_not_ready = !core_ready;

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_core_held (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_not_ready),
    .q     (core_held)
  );

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  // toggle a request, abandon it while the core end is held
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= !core_held;
      if (core_held) begin
        request_toggle <= 1'b0;
        pending <= 1'b0;
      end else if (ring_req) begin
        request_toggle <= !request_toggle;
        pending <= 1'b1;
      end else if (ring_rsp_done) begin
        pending <= 1'b0;
      end
    end
  end

  // hold the request until it is acknowledged
  always_ff @(posedge ring_clk) begin
    if (ring_req) begin
      hold_write <= ring_req_write;
      hold_addr <= ring_req_addr;
      hold_wdata <= ring_req_wdata;
    end
  end

  assign ring_rsp_done = pending && (core_held || (ack_synced == request_toggle));
  assign ring_rsp_status = core_held ? STATUS_RESET : answer_status;
  assign ring_rsp_rdata = answer_rdata;
  assign bridge_ready = ring_ready;
  assign core_in_reset = core_held;

  // learn the ring end reset and its request in clk
  assign ring_in_reset = !ring_rst_n;

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_ring_held (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_in_reset),
    .q     (ring_held)
  );

  sync_2ff #(
    .WIDTH       (1),
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // Leave reset only once the ring end has dropped its request toggle, so a
  // toggle level left over from before the reset is never taken as a request.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 3'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 3'd1;
      end else if (!request_synced) begin
        core_ready <= 1'b1;
      end
    end
  end

  // take one request at a time
  assign accept = core_ready && !ring_held && !busy && (request_synced != request_seen);
  assign answer = busy && core_rsp && !orphan;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
      busy <= 1'b0;
      orphan <= 1'b0;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      core_req <= accept;

      if (accept) begin
        busy <= 1'b1;
      end else if (core_rsp) begin
        busy <= 1'b0;
      end

      // A request that reached the register file before a ring reset is finished
      // there, and its answer is dropped.
      if (core_rsp) begin
        orphan <= 1'b0;
      end else if (ring_held && busy) begin
        orphan <= 1'b1;
      end

      if (ring_held) begin
        request_seen <= 1'b0;
        ack_toggle <= 1'b0;
      end else if (accept) begin
        request_seen <= request_synced;
      end else if (answer) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

  // hold the answer until the next request
  always_ff @(posedge clk) begin
    if (answer && !ring_held) begin
      answer_status <= core_rsp_status;
      answer_rdata <= core_rsp_rdata;
    end
  end

  assign core_req_write = hold_write;
  assign core_req_addr = hold_addr;
  assign core_req_wdata = hold_wdata;

  // check that the ring node never asks while a request is open or the core is held
  always_ff @(posedge ring_clk) begin
    request_when_free : assert (!ring_req || (!pending && !core_held));
  end

endmodule
