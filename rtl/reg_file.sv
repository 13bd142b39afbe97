// Register file

module reg_file #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rsp,
  output logic [3:0]  rsp_status,
  output logic [31:0] rsp_rdata,
  output logic        stream_enable,
  output logic        coef_we,
  output logic [6:0]  coef_addr,
  output logic [15:0] coef_data,
  input  logic        ev_frame_error,
  input  logic        ev_fifo_empty,
  input  logic        ev_fifo_full,
  input  logic        stream_aligned,
  output logic        sweep_cmd,
  output logic [23:0] sweep_interval,
  output logic        interval_enable,
  output logic [7:0]  acc_k_minus1,
  output logic [3:0]  power_shift,
  output logic [7:0]  threshold,
  input  logic        sweep_busy,
  input  logic        ev_start_dropped,
  input  logic [15:0] last_sweep_cycles,
  input  logic [15:0] last_search_cycles,
  input  logic [7:0]  sweep_count,
  output logic        report_pop,
  input  logic [31:0] report_data,
  input  logic [4:0]  report_count,
  input  logic        ev_report_overflow,
  input  logic        irq_pending,
  output logic        spec_rd_req,
  output logic [10:0] spec_rd_addr,
  input  logic        spec_rd_done,
  input  logic [31:0] spec_rd_data,
  output logic        irq
);

  localparam int COEF_COUNT = 16 * TAPS;

  localparam logic [3:0] STATUS_OK    = 4'd1;
  localparam logic [3:0] STATUS_BUSY  = 4'd2;
  localparam logic [3:0] STATUS_ERROR = 4'd5;

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS         = 16'h0002;
  localparam logic [15:0] ADDR_SWEEP_START    = 16'h0003;
  localparam logic [15:0] ADDR_SWEEP_INTERVAL = 16'h0004;
  localparam logic [15:0] ADDR_ACCUM          = 16'h0005;
  localparam logic [15:0] ADDR_THRESHOLD      = 16'h0006;
  localparam logic [15:0] ADDR_REPORT         = 16'h0007;
  localparam logic [15:0] ADDR_SWEEP_COUNT    = 16'h0008;
  localparam logic [15:0] ADDR_SWEEP_CYCLES   = 16'h0009;
  localparam logic [15:0] ADDR_SEARCH_CYCLES  = 16'h000a;

  localparam logic [31:0] ID_VALUE = {24'h484301, 8'(TAPS)};

  // settings
  logic        irq_enable;
  logic [4:0]  sticky;
  logic [4:0]  sticky_clear;
  logic [4:0]  events;

  // decode
  logic        read;
  logic        write;
  logic        select_coef;
  logic        select_spectrum;
  logic        start_spectrum;
  logic        answer_now;
  logic [3:0]  status;
  logic [31:0] read_data;

  assign read = req && !req_write;
  assign write = req && req_write;
  assign select_coef = (req_addr[15:7] == 9'h002) && (req_addr[6:0] < 7'(COEF_COUNT));
  assign select_spectrum = (req_addr[15:11] == 5'b10000);

  // decode the status and read data
  always_comb begin
    status = STATUS_OK;
    read_data = 32'd0;
    if (select_spectrum) begin
      if (req_write) begin
        status = STATUS_ERROR;
      end else if (sweep_busy) begin
        status = STATUS_BUSY;
      end
    end else if (select_coef) begin
      status = STATUS_OK;
    end else begin
      case (req_addr)
        ADDR_ID: begin
          read_data = ID_VALUE;
          status = req_write ? STATUS_ERROR : STATUS_OK;
        end
        ADDR_CONTROL: begin
          read_data = {29'd0, interval_enable, irq_enable, stream_enable};
        end
        ADDR_STATUS: begin
          read_data = {11'd0, report_count, 6'd0, sweep_busy, stream_aligned, 3'd0, sticky};
        end
        ADDR_SWEEP_START: begin
          read_data = 32'd0;
        end
        ADDR_SWEEP_INTERVAL: begin
          read_data = {8'd0, sweep_interval};
        end
        ADDR_ACCUM: begin
          read_data = {20'd0, power_shift, acc_k_minus1};
        end
        ADDR_THRESHOLD: begin
          read_data = {24'd0, threshold};
        end
        ADDR_REPORT: begin
          read_data = report_data;
          status = req_write ? STATUS_ERROR : STATUS_OK;
        end
        ADDR_SWEEP_COUNT: begin
          read_data = {24'd0, sweep_count};
          status = req_write ? STATUS_ERROR : STATUS_OK;
        end
        ADDR_SWEEP_CYCLES: begin
          read_data = {16'd0, last_sweep_cycles};
          status = req_write ? STATUS_ERROR : STATUS_OK;
        end
        ADDR_SEARCH_CYCLES: begin
          read_data = {16'd0, last_search_cycles};
          status = req_write ? STATUS_ERROR : STATUS_OK;
        end
        default: begin
          status = STATUS_ERROR;
        end
      endcase
    end
  end

  // A spectrum read waits for the macro, every other request answers next cycle.
  assign start_spectrum = read && select_spectrum && !sweep_busy;
  assign answer_now = req && !start_spectrum;

  // write the settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= 1'b0;
      irq_enable <= 1'b0;
      interval_enable <= 1'b0;
      sweep_interval <= 24'h004000;
      acc_k_minus1 <= 8'd0;
      power_shift <= 4'd0;
      threshold <= 8'h30;
    end else if (write) begin
      case (req_addr)
        ADDR_CONTROL: begin
          stream_enable <= req_wdata[0];
          irq_enable <= req_wdata[1];
          interval_enable <= req_wdata[2];
        end
        ADDR_SWEEP_INTERVAL: begin
          sweep_interval <= req_wdata[23:0];
        end
        ADDR_ACCUM: begin
          acc_k_minus1 <= req_wdata[7:0];
          power_shift <= req_wdata[11:8];
        end
        ADDR_THRESHOLD: begin
          threshold <= req_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // keep sticky events, an event in the clearing cycle wins
  assign events = {ev_report_overflow, ev_start_dropped, ev_fifo_full, ev_fifo_empty, ev_frame_error};
  assign sticky_clear = (write && (req_addr == ADDR_STATUS)) ? req_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | events;
    end
  end

  // Pop in the read cycle itself, so the queue sees the read and a report
  // queued in the same cycle together, as the interface orders them.
  assign report_pop = read && (req_addr == ADDR_REPORT);

  // one-cycle command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cmd <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      sweep_cmd <= write && (req_addr == ADDR_SWEEP_START);
      coef_we <= write && select_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (write && select_coef) begin
      coef_addr <= req_addr[6:0];
      coef_data <= req_wdata[15:0];
    end
  end

  // hold a spectrum read until the spectrum unit is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_rd_req <= 1'b0;
    end else if (start_spectrum) begin
      spec_rd_req <= 1'b1;
    end else if (spec_rd_done) begin
      spec_rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_spectrum) begin
      spec_rd_addr <= req_addr[10:0];
    end
  end

  // send the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp <= 1'b0;
    end else begin
      rsp <= answer_now || (spec_rd_req && spec_rd_done);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_now) begin
      rsp_status <= status;
      rsp_rdata <= read_data;
    end else if (spec_rd_req && spec_rd_done) begin
      rsp_status <= STATUS_OK;
      rsp_rdata <= spec_rd_data;
    end
  end

  // register the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && irq_pending;
    end
  end

endmodule
