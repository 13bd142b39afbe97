// Search transform engine

module search_fft (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // sweep control
  input  logic             sweep_cmd,
  input  logic [23:0]      interval,
  input  logic             interval_enable,
  output logic             sweep_busy,
  output logic             ev_start_dropped,
  output logic [15:0]      last_sweep_cycles,
  output logic [15:0]      last_search_cycles,

  // snapshot capture
  output logic             capture_start,
  input  logic             capture_done,
  input  logic             cap_we,
  input  logic [1:0]       cap_macro,
  input  logic [8:0]       cap_addr,
  input  logic [31:0]      cap_data,

  // snapshot macros
  output logic [3:0]       snap_we,
  output logic [3:0][8:0]  snap_waddr,
  output logic [3:0][31:0] snap_wdata,
  output logic [3:0]       snap_re,
  output logic [3:0][8:0]  snap_raddr,
  input  logic [3:0][31:0] snap_rdata,

  // spectrum unit
  output logic             pw_valid,
  output logic [3:0]       pw_chan,
  output logic [5:0]       pw_bin,
  output logic [15:0]      pw_lo_i,
  output logic [15:0]      pw_lo_q,
  output logic [15:0]      pw_hi_i,
  output logic [15:0]      pw_hi_q,
  output logic             chan_end,
  input  logic             chan_ready,
  output logic             sweep_end
);

  // Idle cycles between the last read of a stage and the first read of the
  // next, so that the last write of a stage lands before any read of the next.
  localparam int DRAIN = 5;

  typedef struct packed {
    logic       parity;
    logic [5:0] addr_a;
    logic [5:0] addr_b;
  } location_t;

  typedef struct packed {
    location_t  location;
    logic [5:0] twiddle_index;
    logic       quarter;
    logic       last_stage;
    logic       last_butterfly;
  } butterfly_t;

  // radix-4 Booth digit {negative, double, single} from coefficient bits 2j + 1 to 2j - 1
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: booth_digit = 3'b001;
      3'b011:         booth_digit = 3'b010;
      3'b100:         booth_digit = 3'b110;
      3'b101, 3'b110: booth_digit = 3'b101;
      default:        booth_digit = 3'b000;
    endcase
  endfunction

  // sum of four Booth partial products, digit j at bits 3j + 2 to 3j, weighted from 4^0
  function automatic logic signed [23:0] booth_half(input logic signed [15:0] value,
                                                    input logic [11:0] digits,
                                                    input logic negate);
    logic signed [17:0] row;
    logic               negative;
    booth_half = '0;
    for (int j = 0; j < 4; j++) begin
      negative = digits[3 * j + 2] ^ negate;
      row = digits[3 * j + 1] ? 18'(value) <<< 1 : (digits[3 * j] ? 18'(value) : 18'd0);
      row = negative ? ~row : row;
      booth_half = booth_half + (24'(row) <<< (2 * j)) + (24'(negative) << (2 * j));
    end
  endfunction

  // round half to even after a right shift by one or two
  function automatic logic [15:0] round_even(input logic [16:0] value, input logic quarter);
    if (quarter) begin
      round_even = {value[16], value[16:2]} + {15'd0, value[1] & (value[0] | value[2])};
    end else begin
      round_even = value[16:1] + {15'd0, value[0] & value[1]};
    end
  endfunction

  // twiddle W^k = c + jd, c = round(16384 cos(2 pi k / 128)), d = -round(16384 sin(2 pi k / 128))
  function automatic logic [31:0] twiddle(input logic [5:0] index);
    case (index)
      6'd0:  twiddle = {16'sd16384, 16'sd0};
      6'd1:  twiddle = {16'sd16364, -16'sd804};
      6'd2:  twiddle = {16'sd16305, -16'sd1606};
      6'd3:  twiddle = {16'sd16207, -16'sd2404};
      6'd4:  twiddle = {16'sd16069, -16'sd3196};
      6'd5:  twiddle = {16'sd15893, -16'sd3981};
      6'd6:  twiddle = {16'sd15679, -16'sd4756};
      6'd7:  twiddle = {16'sd15426, -16'sd5520};
      6'd8:  twiddle = {16'sd15137, -16'sd6270};
      6'd9:  twiddle = {16'sd14811, -16'sd7005};
      6'd10: twiddle = {16'sd14449, -16'sd7723};
      6'd11: twiddle = {16'sd14053, -16'sd8423};
      6'd12: twiddle = {16'sd13623, -16'sd9102};
      6'd13: twiddle = {16'sd13160, -16'sd9760};
      6'd14: twiddle = {16'sd12665, -16'sd10394};
      6'd15: twiddle = {16'sd12140, -16'sd11003};
      6'd16: twiddle = {16'sd11585, -16'sd11585};
      6'd17: twiddle = {16'sd11003, -16'sd12140};
      6'd18: twiddle = {16'sd10394, -16'sd12665};
      6'd19: twiddle = {16'sd9760, -16'sd13160};
      6'd20: twiddle = {16'sd9102, -16'sd13623};
      6'd21: twiddle = {16'sd8423, -16'sd14053};
      6'd22: twiddle = {16'sd7723, -16'sd14449};
      6'd23: twiddle = {16'sd7005, -16'sd14811};
      6'd24: twiddle = {16'sd6270, -16'sd15137};
      6'd25: twiddle = {16'sd5520, -16'sd15426};
      6'd26: twiddle = {16'sd4756, -16'sd15679};
      6'd27: twiddle = {16'sd3981, -16'sd15893};
      6'd28: twiddle = {16'sd3196, -16'sd16069};
      6'd29: twiddle = {16'sd2404, -16'sd16207};
      6'd30: twiddle = {16'sd1606, -16'sd16305};
      6'd31: twiddle = {16'sd804, -16'sd16364};
      6'd32: twiddle = {16'sd0, -16'sd16384};
      6'd33: twiddle = {-16'sd804, -16'sd16364};
      6'd34: twiddle = {-16'sd1606, -16'sd16305};
      6'd35: twiddle = {-16'sd2404, -16'sd16207};
      6'd36: twiddle = {-16'sd3196, -16'sd16069};
      6'd37: twiddle = {-16'sd3981, -16'sd15893};
      6'd38: twiddle = {-16'sd4756, -16'sd15679};
      6'd39: twiddle = {-16'sd5520, -16'sd15426};
      6'd40: twiddle = {-16'sd6270, -16'sd15137};
      6'd41: twiddle = {-16'sd7005, -16'sd14811};
      6'd42: twiddle = {-16'sd7723, -16'sd14449};
      6'd43: twiddle = {-16'sd8423, -16'sd14053};
      6'd44: twiddle = {-16'sd9102, -16'sd13623};
      6'd45: twiddle = {-16'sd9760, -16'sd13160};
      6'd46: twiddle = {-16'sd10394, -16'sd12665};
      6'd47: twiddle = {-16'sd11003, -16'sd12140};
      6'd48: twiddle = {-16'sd11585, -16'sd11585};
      6'd49: twiddle = {-16'sd12140, -16'sd11003};
      6'd50: twiddle = {-16'sd12665, -16'sd10394};
      6'd51: twiddle = {-16'sd13160, -16'sd9760};
      6'd52: twiddle = {-16'sd13623, -16'sd9102};
      6'd53: twiddle = {-16'sd14053, -16'sd8423};
      6'd54: twiddle = {-16'sd14449, -16'sd7723};
      6'd55: twiddle = {-16'sd14811, -16'sd7005};
      6'd56: twiddle = {-16'sd15137, -16'sd6270};
      6'd57: twiddle = {-16'sd15426, -16'sd5520};
      6'd58: twiddle = {-16'sd15679, -16'sd4756};
      6'd59: twiddle = {-16'sd15893, -16'sd3981};
      6'd60: twiddle = {-16'sd16069, -16'sd3196};
      6'd61: twiddle = {-16'sd16207, -16'sd2404};
      6'd62: twiddle = {-16'sd16305, -16'sd1606};
      6'd63: twiddle = {-16'sd16364, -16'sd804};
      default: twiddle = {16'sd0, 16'sd0};
    endcase
  endfunction

  // interval timer
  logic [23:0] interval_count;
  logic        interval_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      interval_tick  <= 1'b0;
    end else if (!interval_enable) begin
      interval_count <= '0;
      interval_tick  <= 1'b0;
    end else begin
      interval_tick <= interval_count >= interval;
      if (interval_count >= interval) begin
        interval_count <= '0;
      end else begin
        interval_count <= interval_count + 24'd1;
      end
    end
  end

  // sweep sequencer
  logic       sweep_start;
  logic       start_accept;
  logic       searching;
  logic       chan_go;
  logic [3:0] channel;

  assign sweep_start  = sweep_cmd | (interval_tick & interval_enable);
  assign start_accept = sweep_start & ~sweep_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy       <= 1'b0;
      searching        <= 1'b0;
      capture_start    <= 1'b0;
      chan_go          <= 1'b0;
      sweep_end        <= 1'b0;
      ev_start_dropped <= 1'b0;
      channel          <= '0;
    end else begin
      ev_start_dropped <= sweep_start & sweep_busy;
      capture_start    <= start_accept;
      chan_go          <= 1'b0;
      sweep_end        <= 1'b0;

      if (start_accept) begin
        sweep_busy <= 1'b1;
      end else if (sweep_end) begin
        sweep_busy <= 1'b0;
      end

      if (capture_done && !searching) begin
        searching <= 1'b1;
        channel   <= '0;
        chan_go   <= 1'b1;
      end else if (chan_ready && searching) begin
        if (channel == 4'd15) begin
          searching <= 1'b0;
          sweep_end <= 1'b1;
        end else begin
          channel <= channel + 4'd1;
          chan_go <= 1'b1;
        end
      end
    end
  end

  // sweep and search cycle counts
  logic [15:0] sweep_cycles;
  logic [9:0]  search_cycles;
  logic [9:0]  search_longest;
  logic [9:0]  search_final;

  assign search_final = (search_cycles > search_longest) ? search_cycles : search_longest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycles       <= '0;
      search_cycles      <= '0;
      search_longest     <= '0;
      last_sweep_cycles  <= '0;
      last_search_cycles <= '0;
    end else begin
      if (start_accept) begin
        sweep_cycles <= 16'd1;
      end else if (sweep_busy && sweep_cycles != 16'hffff) begin
        sweep_cycles <= sweep_cycles + 16'd1;
      end

      // Start at zero on chan_go so that the count is 1 in the cycle of the first read.
      if (chan_go) begin
        search_cycles <= '0;
      end else if (searching && search_cycles != 10'h3ff) begin
        search_cycles <= search_cycles + 10'd1;
      end

      if (start_accept) begin
        search_longest <= '0;
      end else if (chan_ready && searching) begin
        search_longest <= search_final;
      end

      if (sweep_end) begin
        last_sweep_cycles  <= sweep_cycles;
        last_search_cycles <= {6'd0, search_longest};
      end
    end
  end

  // engine clock gate
  logic engine_clk;
  logic engine_enable;

  logic       running;
  logic       draining;
  logic       read_valid;
  logic       access_valid;
  logic       add_valid;
  logic       mul_valid;
  logic       sum_valid;
  logic       write_en;

  assign engine_enable = chan_go | running | read_valid | access_valid | add_valid
                       | mul_valid | sum_valid | write_en;

  clock_gate u_engine_gate (
    .clk     (clk),
    .enable  (engine_enable),
    .scan_en (scan_en),
    .gclk    (engine_clk)
  );

  // butterfly address generator
  logic [2:0] stage;
  logic [5:0] butterfly;
  logic [2:0] drain_count;
  logic       issue;

  assign issue = running & ~draining;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      draining <= 1'b0;
    end else if (chan_go) begin
      running  <= 1'b1;
      draining <= 1'b0;
    end else if (draining) begin
      if (drain_count == 3'd0) begin
        draining <= 1'b0;
      end
    end else if (running && butterfly == 6'd63) begin
      if (stage == 3'd6) begin
        running <= 1'b0;
      end else begin
        draining <= 1'b1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (chan_go) begin
      stage     <= '0;
      butterfly <= '0;
    end else if (issue) begin
      butterfly <= butterfly + 6'd1;
      if (butterfly == 6'd63) begin
        stage       <= stage + 3'd1;
        drain_count <= 3'(DRAIN - 1);
      end
    end else if (draining) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // butterfly indices i and i + span, and twiddle exponent k
  logic [6:0] span;
  logic [5:0] low_mask;
  logic [6:0] index_a;
  logic [5:0] addr_b;
  logic [5:0] twiddle_index;
  logic       parity;

  assign span          = 7'd64 >> stage;
  assign low_mask      = 6'(span - 7'd1);
  assign addr_b        = index_a[6:1] | span[6:1];
  assign twiddle_index = (butterfly & low_mask) << stage;
  assign parity        = ^index_a;

  // Stage 6 runs its butterflies in bit-reversed order, so the bins leave in increasing order.
  assign index_a = (stage == 3'd6)
                 ? {butterfly[0], butterfly[1], butterfly[2], butterfly[3], butterfly[4], butterfly[5], 1'b0}
                 : {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};

  // read issue
  logic [1:0][8:0] read_addr;
  logic            read_first;
  butterfly_t      read_tag;
  butterfly_t      access_tag;
  butterfly_t      add_tag;
  location_t       mul_location;
  logic            mul_last_stage;
  logic            mul_last_butterfly;
  location_t       sum_location;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      access_valid <= 1'b0;
      add_valid    <= 1'b0;
      mul_valid    <= 1'b0;
      sum_valid    <= 1'b0;
      write_en     <= 1'b0;
    end else begin
      read_valid   <= issue;
      access_valid <= read_valid;
      add_valid    <= access_valid;
      mul_valid    <= add_valid;
      sum_valid    <= mul_valid & ~mul_last_stage;
      write_en     <= sum_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    read_addr[0]             <= {channel[2:0], parity ? addr_b : index_a[6:1]};
    read_addr[1]             <= {channel[2:0], parity ? index_a[6:1] : addr_b};
    read_first               <= butterfly == 6'd0;
    read_tag.location.parity <= parity;
    read_tag.location.addr_a <= index_a[6:1];
    read_tag.location.addr_b <= addr_b;
    read_tag.twiddle_index   <= twiddle_index;
    read_tag.quarter         <= stage == 3'd0;
    read_tag.last_stage      <= stage == 3'd6;
    read_tag.last_butterfly  <= stage == 3'd6 && butterfly == 6'd63;
  end

  // Bank b of the channel's half is macro 2 c[3] + b.
  for (genvar m = 0; m < 4; m++) begin : g_read_port
    assign snap_re[m]    = read_valid & (channel[3] == m[1]);
    assign snap_raddr[m] = read_addr[m % 2];
  end

  // register read data at the macro pins
  logic [3:0][31:0] read_data;

  always_ff @(posedge engine_clk) begin
    access_tag <= read_tag;
    add_tag    <= access_tag;
    read_data  <= snap_rdata;
  end

  // butterfly sum and difference
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] diff_i;
  logic [15:0] diff_q;

  assign operand_a = read_data[{channel[3], add_tag.location.parity}];
  assign operand_b = read_data[{channel[3], ~add_tag.location.parity}];

  assign sum_i  = round_even({operand_a[31], operand_a[31:16]} + {operand_b[31], operand_b[31:16]},
                             add_tag.quarter);
  assign sum_q  = round_even({operand_a[15], operand_a[15:0]} + {operand_b[15], operand_b[15:0]},
                             add_tag.quarter);
  assign diff_i = round_even({operand_a[31], operand_a[31:16]} - {operand_b[31], operand_b[31:16]},
                             add_tag.quarter);
  assign diff_q = round_even({operand_a[15], operand_a[15:0]} - {operand_b[15], operand_b[15:0]},
                             add_tag.quarter);

  logic [15:0]     mul_sum_i;
  logic [15:0]     mul_sum_q;
  logic [15:0]     mul_diff_i;
  logic [15:0]     mul_diff_q;
  logic [15:0]     twiddle_c;
  logic [15:0]     twiddle_d;
  logic [23:0]     digits_c;
  logic [23:0]     digits_d;
  logic [23:0]     recoded_c;
  logic [23:0]     recoded_d;

  assign {twiddle_c, twiddle_d} = twiddle(add_tag.twiddle_index);

  // recode the twiddle into Booth digits, bit -1 taken as 0
  for (genvar j = 0; j < 8; j++) begin : g_booth
    if (j == 0) begin : g_first
      assign recoded_c[2:0] = booth_digit({twiddle_c[1:0], 1'b0});
      assign recoded_d[2:0] = booth_digit({twiddle_d[1:0], 1'b0});
    end else begin : g_next
      assign recoded_c[3 * j +: 3] = booth_digit(twiddle_c[2 * j - 1 +: 3]);
      assign recoded_d[3 * j +: 3] = booth_digit(twiddle_d[2 * j - 1 +: 3]);
    end
  end

  always_ff @(posedge engine_clk) begin
    mul_location       <= add_tag.location;
    mul_last_stage     <= add_tag.last_stage;
    mul_last_butterfly <= add_tag.last_butterfly;
    mul_sum_i          <= sum_i;
    mul_sum_q          <= sum_q;
    mul_diff_i         <= diff_i;
    mul_diff_q         <= diff_q;
    digits_c           <= recoded_c;
    digits_d           <= recoded_d;
  end

  // Stage 6 has k = 0, so its outputs go to the power unit as they leave the adder.
  // Index i (even) holds bin rev7(i) = rev6(i[6:1]) and index i + 1 the bin 64 above.
  assign pw_bin = {mul_location.addr_a[0], mul_location.addr_a[1], mul_location.addr_a[2],
                   mul_location.addr_a[3], mul_location.addr_a[4], mul_location.addr_a[5]};

  assign pw_valid = mul_valid & mul_last_stage;
  assign pw_chan  = channel;
  assign pw_lo_i  = mul_sum_i;
  assign pw_lo_q  = mul_sum_q;
  assign pw_hi_i  = mul_diff_i;
  assign pw_hi_q  = mul_diff_q;
  assign chan_end = mul_valid & mul_last_butterfly;

  // twiddle multiply, first half: Booth partial products in two halves
  // The real part takes Q d negated, which flips the sign of every Booth digit of d.
  logic [15:0]        sum_out_i;
  logic [15:0]        sum_out_q;
  logic signed [23:0] ic_high;
  logic signed [23:0] ic_low;
  logic signed [23:0] qd_high;
  logic signed [23:0] qd_low;
  logic signed [23:0] id_high;
  logic signed [23:0] id_low;
  logic signed [23:0] qc_high;
  logic signed [23:0] qc_low;

  always_ff @(posedge engine_clk) begin
    sum_location <= mul_location;
    sum_out_i    <= mul_sum_i;
    sum_out_q    <= mul_sum_q;
    ic_high      <= booth_half(mul_diff_i, digits_c[23:12], 1'b0);
    ic_low       <= booth_half(mul_diff_i, digits_c[11:0], 1'b0);
    qd_high      <= booth_half(mul_diff_q, digits_d[23:12], 1'b1);
    qd_low       <= booth_half(mul_diff_q, digits_d[11:0], 1'b1);
    id_high      <= booth_half(mul_diff_i, digits_d[23:12], 1'b0);
    id_low       <= booth_half(mul_diff_i, digits_d[11:0], 1'b0);
    qc_high      <= booth_half(mul_diff_q, digits_c[23:12], 1'b0);
    qc_low       <= booth_half(mul_diff_q, digits_c[11:0], 1'b0);
  end

  // twiddle multiply, second half: sum and round by 2^14
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  assign product_i = 18'(((32'(ic_high) <<< 8) + 32'(ic_low) + (32'(qd_high) <<< 8) + 32'(qd_low)
                          + 32'sd8192) >>> 14);
  assign product_q = 18'(((32'(id_high) <<< 8) + 32'(id_low) + (32'(qc_high) <<< 8) + 32'(qc_low)
                          + 32'sd8192) >>> 14);

  // write back, A to index i and B to index i + span
  logic [1:0][8:0]  write_addr;
  logic [1:0][31:0] write_data;

  always_ff @(posedge engine_clk) begin
    write_addr[0] <= {channel[2:0], sum_location.parity ? sum_location.addr_b : sum_location.addr_a};
    write_addr[1] <= {channel[2:0], sum_location.parity ? sum_location.addr_a : sum_location.addr_b};
    write_data[0] <= sum_location.parity ? {product_i[15:0], product_q[15:0]} : {sum_out_i, sum_out_q};
    write_data[1] <= sum_location.parity ? {sum_out_i, sum_out_q} : {product_i[15:0], product_q[15:0]};
  end

  // Port 0 belongs to the capture until the search starts.
  logic [3:0] address_clash;

  for (genvar m = 0; m < 4; m++) begin : g_write_port
    assign snap_we[m]       = searching ? write_en & (channel[3] == m[1]) : cap_we & (cap_macro == 2'(m));
    assign snap_waddr[m]    = searching ? write_addr[m % 2] : cap_addr;
    assign snap_wdata[m]    = searching ? write_data[m % 2] : cap_data;
    assign address_clash[m] = snap_we[m] & snap_re[m] & (snap_waddr[m] == snap_raddr[m]);
  end

  // invariants, checked out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      drain_before_stage: assert (!(read_valid && read_first)
                                  || !(access_valid || add_valid || mul_valid || sum_valid || write_en));
      twiddle_fits: assert (!sum_valid || (product_i[17:15] == {3{product_i[15]}}
                                           && product_q[17:15] == {3{product_q[15]}}));
      one_writer: assert (!(cap_we && write_en));
      no_read_write_clash: assert (address_clash == 4'd0);
    end
  end

endmodule
