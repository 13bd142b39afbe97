// Power spectrum accumulator and report queue

module spec_acc (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // settings
  input  logic [7:0]       acc_k_minus1,
  input  logic [3:0]       power_shift,
  input  logic [7:0]       threshold,

  // search engine
  input  logic             sweep_begin,
  input  logic             pw_valid,
  input  logic [3:0]       pw_chan,
  input  logic [5:0]       pw_bin,
  input  logic [15:0]      pw_lo_i,
  input  logic [15:0]      pw_lo_q,
  input  logic [15:0]      pw_hi_i,
  input  logic [15:0]      pw_hi_q,
  input  logic             chan_end,
  output logic             chan_ready,
  input  logic             sweep_end,
  output logic [7:0]       sweep_count,

  // reports
  input  logic             report_pop,
  output logic [31:0]      report_data,
  output logic [4:0]       report_count,
  output logic             ev_report_overflow,
  output logic             irq_pending,

  // ring read of the spectrum
  input  logic             spec_rd_req,
  input  logic [10:0]      spec_rd_addr,
  output logic             spec_rd_done,
  output logic [31:0]      spec_rd_data,

  // spectrum macros
  output logic [3:0]       spec_we,
  output logic [3:0][8:0]  spec_waddr,
  output logic [3:0][31:0] spec_wdata,
  output logic [3:0]       spec_re,
  output logic [3:0][8:0]  spec_raddr,
  input  logic [3:0][31:0] spec_rdata
);

  // square of an unsigned byte, each cross product taken once
  function automatic logic [15:0] square_byte(input logic [7:0] value);
    logic [15:0] sum;
    sum = '0;
    for (int b = 0; b < 8; b++) begin
      if (value[b]) begin
        sum = sum + ((16'(value) >> (b + 1)) << (2 * b + 2)) + (16'd1 << (2 * b));
      end
    end
    square_byte = sum;
  endfunction

  // square of a signed byte v = m - 128 s, as m^2 + s (2^14 - 2^8 m)
  function automatic logic [14:0] square_signed_byte(input logic [7:0] value);
    square_signed_byte = 15'(square_byte({1'b0, value[6:0]})
                             + (value[7] ? 16'd16384 - {1'b0, value[6:0], 8'd0} : 16'd0));
  endfunction

  // accumulation state
  logic       sweep_active;
  logic [7:0] k_minus1_held;
  logic [3:0] shift_held;
  logic       first_sweep;
  logic       last_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_count  <= '0;
    end else if (sweep_begin) begin
      sweep_active <= 1'b1;
    end else if (sweep_end) begin
      sweep_active <= 1'b0;
      sweep_count  <= last_sweep ? 8'd0 : sweep_count + 8'd1;
    end
  end

  // Latch K and the shift on the first sweep of an accumulation only.
  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      first_sweep <= sweep_count == 8'd0;
      if (sweep_count == 8'd0) begin
        k_minus1_held <= acc_k_minus1;
        shift_held    <= power_shift;
        last_sweep    <= acc_k_minus1 == 8'd0;
      end else begin
        last_sweep    <= sweep_count == k_minus1_held;
      end
    end
  end

  // ring read, taken only while no sweep runs
  logic       ring_start;
  logic       ring_take;
  logic [1:0] ring_macro;
  logic [8:0] ring_addr;
  logic       ring_access;
  logic [1:0] ring_access_macro;
  logic [1:0] ring_done_macro;

  // The request is held until done, so a new one starts only with no read in flight.
  assign ring_start = spec_rd_req & ~(ring_access | spec_rd_done);
  assign ring_take  = ring_start & ~sweep_active;
  assign ring_macro = {spec_rd_addr[10], spec_rd_addr[6]};
  assign ring_addr  = {spec_rd_addr[9:7], spec_rd_addr[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_access  <= 1'b0;
      spec_rd_done <= 1'b0;
    end else begin
      ring_access  <= ring_start;
      spec_rd_done <= ring_access;
    end
  end

  always_ff @(posedge clk) begin
    ring_access_macro <= ring_macro;
    ring_done_macro   <= ring_access_macro;
  end

  // spectrum clock gate
  logic       spectrum_clk;
  logic       spectrum_enable;
  logic       square_valid;
  logic       power_valid;
  logic       shift_valid;
  logic       write_en;
  logic       stat_done;
  logic [3:0] compare_step;
  logic       result_valid;

  assign spectrum_enable = pw_valid | square_valid | power_valid | shift_valid | write_en
                         | stat_done | (compare_step != 4'd0) | result_valid | ring_access;

  clock_gate u_spectrum_gate (
    .clk     (clk),
    .enable  (spectrum_enable),
    .scan_en (scan_en),
    .gclk    (spectrum_clk)
  );

  // pipeline valids
  logic square_last;
  logic power_last;
  logic shift_last;
  logic write_last;

  always_ff @(posedge spectrum_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_valid  <= 1'b0;
      shift_valid  <= 1'b0;
      write_en     <= 1'b0;
      square_last  <= 1'b0;
      power_last   <= 1'b0;
      shift_last   <= 1'b0;
      write_last   <= 1'b0;
      stat_done    <= 1'b0;
    end else begin
      square_valid <= pw_valid;
      power_valid  <= square_valid;
      shift_valid  <= power_valid;
      write_en     <= shift_valid;
      square_last  <= chan_end;
      power_last   <= square_last;
      shift_last   <= power_last;
      write_last   <= shift_last;
      stat_done    <= write_en & write_last;
    end
  end

  // squares, first half: byte products, with x = 256 xh + xl
  logic [3:0]         square_chan;
  logic [5:0]         square_bin;
  logic               read_en;
  logic               read_half;
  logic [8:0]         read_addr;
  logic [3:0][15:0]   square_in;
  logic [3:0][14:0]   square_high;
  logic [3:0][15:0]   square_cross;
  logic [3:0][15:0]   square_low;

  assign square_in = {pw_hi_q, pw_hi_i, pw_lo_q, pw_lo_i};

  always_ff @(posedge spectrum_clk) begin
    square_chan <= pw_chan;
    square_bin  <= pw_bin;
    read_half   <= pw_chan[3];
    read_addr   <= {pw_chan[2:0], pw_bin};
  end

  for (genvar n = 0; n < 4; n++) begin : g_square
    always_ff @(posedge spectrum_clk) begin
      square_high[n]  <= square_signed_byte(square_in[n][15:8]);
      square_cross[n] <= 16'($signed(square_in[n][15:8]) * $signed({1'b0, square_in[n][7:0]}));
      square_low[n]   <= square_byte(square_in[n][7:0]);
    end
  end

  // The first sweep of an accumulation writes without reading.
  always_ff @(posedge spectrum_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= pw_valid & ~first_sweep;
    end
  end

  // squares, second half: power I^2 + Q^2 = sum of xh^2 2^16 + xh xl 2^9 + xl^2
  logic [1:0][31:0] power_sum;
  logic [3:0]       power_chan;
  logic [5:0]       power_bin;
  logic [1:0][31:0] power;

  for (genvar b = 0; b < 2; b++) begin : g_power
    assign power_sum[b] = {1'b0, square_high[2 * b], 16'd0} + 32'($signed({square_cross[2 * b], 9'd0}))
                        + 32'(square_low[2 * b])
                        + {1'b0, square_high[2 * b + 1], 16'd0} + 32'($signed({square_cross[2 * b + 1], 9'd0}))
                        + 32'(square_low[2 * b + 1]);
  end

  always_ff @(posedge spectrum_clk) begin
    power_chan <= square_chan;
    power_bin  <= square_bin;
    power      <= power_sum;
  end

  // power shift
  logic [3:0]       shift_chan;
  logic [5:0]       shift_bin;
  logic [1:0][31:0] shifted;

  always_ff @(posedge spectrum_clk) begin
    shift_chan <= power_chan;
    shift_bin  <= power_bin;
    shifted[0] <= power[0] >> shift_held;
    shifted[1] <= power[1] >> shift_held;
  end

  // register read data at the macro pins
  logic [3:0][31:0] read_data;

  always_ff @(posedge spectrum_clk) begin
    read_data <= spec_rdata;
  end

  // saturating accumulation, bin b from bank 0 and bin b + 64 from bank 1
  logic [1:0][31:0] old_sum;
  logic [1:0][32:0] new_total;
  logic [1:0][31:0] new_sum;

  for (genvar b = 0; b < 2; b++) begin : g_accumulate
    assign old_sum[b]   = shift_chan[3] ? read_data[2 + b] : read_data[b];
    assign new_total[b] = {1'b0, old_sum[b]} + {1'b0, shifted[b]};
    assign new_sum[b]   = first_sweep ? shifted[b]
                        : (new_total[b][32] ? 32'hffff_ffff : new_total[b][31:0]);
  end

  logic             write_half;
  logic [8:0]       write_addr;
  logic [1:0][31:0] write_sum;

  always_ff @(posedge spectrum_clk) begin
    write_half <= shift_chan[3];
    write_addr <= {shift_chan[2:0], shift_bin};
    write_sum  <= new_sum;
  end

  // macro ports, bank by bin bit 6 and macro by channel bit 3
  logic [3:0] address_clash;
  logic [3:0] foreign_read;

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign spec_we[m]       = write_en & (write_half == m[1]);
    assign spec_waddr[m]    = write_addr;
    assign spec_wdata[m]    = write_sum[m % 2];
    assign spec_re[m]       = (ring_take & (ring_macro == 2'(m))) | (read_en & (read_half == m[1]));
    assign spec_raddr[m]    = ring_take ? ring_addr : read_addr;
    assign address_clash[m] = spec_we[m] & spec_re[m] & (spec_waddr[m] == spec_raddr[m]);
    assign foreign_read[m]  = spec_re[m] & ~(read_en & (read_half == m[1]) & (spec_raddr[m] == read_addr));
  end

  // The read data flops hold until the next spectrum clock, which stays off outside sweeps.
  assign spec_rd_data = ring_done_macro[1]
                      ? (ring_done_macro[0] ? read_data[3] : read_data[2])
                      : (ring_done_macro[0] ? read_data[1] : read_data[0]);

  // channel total, and the peak of each bank
  // Bins arrive in increasing order, so a strict compare keeps the lowest bin of equal sums.
  logic [38:0]      total;
  logic [1:0][31:0] bank_peak;
  logic [1:0][5:0]  bank_peak_bin;
  logic [3:0]       stat_chan;

  always_ff @(posedge spectrum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (stat_done) begin
      total <= '0;
    end else if (write_en) begin
      total <= total + 39'(write_sum[0]) + 39'(write_sum[1]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_peak
    always_ff @(posedge spectrum_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_peak[b]     <= '0;
        bank_peak_bin[b] <= '0;
      end else if (stat_done) begin
        bank_peak[b]     <= '0;
        bank_peak_bin[b] <= '0;
      end else if (write_en && write_sum[b] > bank_peak[b]) begin
        bank_peak[b]     <= write_sum[b];
        bank_peak_bin[b] <= write_addr[5:0];
      end
    end
  end

  always_ff @(posedge spectrum_clk) begin
    if (write_en) begin
      stat_chan <= {write_half, write_addr[8:6]};
    end
  end

  // channel peak, bank 0 on equal sums
  logic        peak_low_bank;
  logic [31:0] peak;
  logic [6:0]  peak_bin;
  logic [3:0]  peak_chan;
  logic [38:0] total_held;

  assign peak_low_bank = bank_peak[0] >= bank_peak[1];

  always_ff @(posedge spectrum_clk) begin
    if (stat_done) begin
      peak       <= peak_low_bank ? bank_peak[0] : bank_peak[1];
      peak_bin   <= {~peak_low_bank, peak_low_bank ? bank_peak_bin[0] : bank_peak_bin[1]};
      peak_chan  <= stat_chan;
      total_held <= total;
    end
  end

  // compare 2032 x peak > THRESHOLD x (total - peak), the product taken one threshold bit a cycle
  logic [38:0] floor_sum;
  logic [42:0] peak_scaled;
  logic [7:0]  threshold_held;
  logic [46:0] floor_product;
  logic        hit;

  always_ff @(posedge spectrum_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_step <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= compare_step == 4'd1;
      if (stat_done) begin
        compare_step <= 4'd10;
      end else if (compare_step != 4'd0) begin
        compare_step <= compare_step - 4'd1;
      end
    end
  end

  always_ff @(posedge spectrum_clk) begin
    if (compare_step == 4'd10) begin
      floor_sum      <= total_held - 39'(peak);
      peak_scaled    <= {peak, 11'd0} - {7'd0, peak, 4'd0};
      threshold_held <= threshold;
      floor_product  <= '0;
    end else if (compare_step > 4'd1) begin
      floor_product <= (floor_product << 1)
                     + (threshold_held[3'(compare_step - 4'd2)] ? 47'(floor_sum) : 47'd0);
    end
    if (compare_step == 4'd1) begin
      hit <= 47'(peak_scaled) > floor_product;
    end
  end

  assign chan_ready = result_valid;

  // report queue
  logic [30:0] queue [16];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic        push;
  logic        pop;
  logic        keep;

  assign push = result_valid & hit & last_sweep;
  assign pop  = report_pop & (report_count != 5'd0);
  assign keep = push & (report_count != 5'd16 || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head               <= '0;
      tail               <= '0;
      report_count       <= '0;
      ev_report_overflow <= 1'b0;
    end else begin
      ev_report_overflow <= push & ~keep;
      if (pop) begin
        head <= head + 4'd1;
      end
      if (keep) begin
        tail <= tail + 4'd1;
      end
      report_count <= report_count + 5'(keep) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      queue[tail] <= {peak_chan, peak_bin, peak[31:12]};
    end
  end

  assign report_data = (report_count == 5'd0) ? 32'd0 : {1'b1, queue[head]};
  assign irq_pending = report_count != 5'd0;

  // invariants, checked out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      no_wrap: assert (!shift_valid || first_sweep
                       || (new_sum[0] >= old_sum[0] && new_sum[1] >= old_sum[1]));
      whole_sweep: assert (!pw_valid || sweep_active);
      first_without_read: assert (!(sweep_active && first_sweep && read_en));
      bins_in_order: assert (!pw_valid || (square_valid ? pw_bin == square_bin + 6'd1 : pw_bin == 6'd0));
      one_reader: assert (!(ring_take && read_en));
      no_read_write_clash: assert (address_clash == 4'd0);
      no_ring_in_sweep: assert (!sweep_active || foreign_read == 4'd0);
    end
  end

endmodule
