// Channel transform

module ifft16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_good,
  output logic [21:0] out_i,
  output logic [21:0] out_q,
  output logic        out_valid,
  output logic [3:0]  out_chan,
  output logic        out_good
);

  // The datapath is an inverse transform on swapped data (real part Q,
  // imaginary part I), which equals the forward transform bit for bit.
  // Every stage keeps its own index, restarted by element 0 from the stage
  // before, so a block in flight is finished whatever arrives behind it.

  // Register the swapped input
  logic signed [17:0] hop_re;
  logic signed [17:0] hop_im;
  logic [3:0]         hop_index;
  logic               hop_whole;
  logic               hop_good;

  always_ff @(posedge clk) begin
    hop_re <= in_q;
    hop_im <= in_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_index <= 4'd0;
      hop_whole <= 1'b0;
      hop_good  <= 1'b0;
    end else begin
      hop_index <= (in_valid && in_first) ? 4'd0 : hop_index + 4'd1;
      hop_whole <= in_valid && (in_first || hop_whole);
      hop_good  <= in_valid && in_good;
    end
  end

  // Combine over span 8
  logic signed [18:0] span8_re [8];
  logic signed [18:0] span8_im [8];
  logic signed [18:0] span8_a_re;
  logic signed [18:0] span8_a_im;
  logic signed [18:0] span8_b_re;
  logic signed [18:0] span8_b_im;
  logic signed [18:0] span8_out_re;
  logic signed [18:0] span8_out_im;
  logic signed [18:0] span8_feed_re;
  logic signed [18:0] span8_feed_im;

  always_comb begin
    span8_a_re = span8_re[7];
    span8_a_im = span8_im[7];
    span8_b_re = 19'(hop_re);
    span8_b_im = 19'(hop_im);
    if (hop_index[3]) begin
      span8_out_re  = span8_a_re + span8_b_re;
      span8_out_im  = span8_a_im + span8_b_im;
      span8_feed_re = span8_a_re - span8_b_re;
      span8_feed_im = span8_a_im - span8_b_im;
    end else begin
      span8_out_re  = span8_a_re;
      span8_out_im  = span8_a_im;
      span8_feed_re = span8_b_re;
      span8_feed_im = span8_b_im;
    end
  end

  logic signed [18:0] stage1_re;
  logic signed [18:0] stage1_im;
  logic [3:0]         stage1_index;

  always_ff @(posedge clk) begin
    span8_re[0] <= span8_feed_re;
    span8_im[0] <= span8_feed_im;
    for (int k = 1; k < 8; k++) begin
      span8_re[k] <= span8_re[k-1];
      span8_im[k] <= span8_im[k-1];
    end
    stage1_re <= span8_out_re;
    stage1_im <= span8_out_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_index <= 4'd0;
    end else begin
      stage1_index <= (hop_index == 4'd8) ? 4'd0 : stage1_index + 4'd1;
    end
  end

  // Combine over span 4, +j on the last quarter
  logic signed [19:0] span4_re [4];
  logic signed [19:0] span4_im [4];
  logic signed [19:0] span4_a_re;
  logic signed [19:0] span4_a_im;
  logic signed [19:0] span4_u_re;
  logic signed [19:0] span4_u_im;
  logic signed [19:0] span4_out_re;
  logic signed [19:0] span4_out_im;
  logic signed [19:0] span4_feed_re;
  logic signed [19:0] span4_feed_im;

  always_comb begin
    span4_a_re = span4_re[3];
    span4_a_im = span4_im[3];
    if (stage1_index[3]) begin
      span4_u_re = -20'(stage1_im);
      span4_u_im = 20'(stage1_re);
    end else begin
      span4_u_re = 20'(stage1_re);
      span4_u_im = 20'(stage1_im);
    end
    if (stage1_index[2]) begin
      span4_out_re  = span4_a_re + span4_u_re;
      span4_out_im  = span4_a_im + span4_u_im;
      span4_feed_re = span4_a_re - span4_u_re;
      span4_feed_im = span4_a_im - span4_u_im;
    end else begin
      span4_out_re  = span4_a_re;
      span4_out_im  = span4_a_im;
      span4_feed_re = 20'(stage1_re);
      span4_feed_im = 20'(stage1_im);
    end
  end

  logic signed [19:0] stage2_re;
  logic signed [19:0] stage2_im;
  logic [3:0]         stage2_index;
  logic [3:0]         stage2_index_next;

  assign stage2_index_next = (stage1_index == 4'd4) ? 4'd0 : stage2_index + 4'd1;

  always_ff @(posedge clk) begin
    span4_re[0] <= span4_feed_re;
    span4_im[0] <= span4_feed_im;
    for (int k = 1; k < 4; k++) begin
      span4_re[k] <= span4_re[k-1];
      span4_im[k] <= span4_im[k-1];
    end
    stage2_re <= span4_out_re;
    stage2_im <= span4_out_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_index <= 4'd0;
    end else begin
      stage2_index <= stage2_index_next;
    end
  end

  // Look up the conjugate twiddle
  // Each part of a factor is coded as a magnitude class and a sign.
  localparam logic [2:0] ZERO   = 3'd0;
  localparam logic [2:0] K15137 = 3'd1;
  localparam logic [2:0] K6270  = 3'd2;
  localparam logic [2:0] K11585 = 3'd3;
  localparam logic [2:0] K16384 = 3'd4;

  logic [2:0] table_cos_class;
  logic       table_cos_negative;
  logic [2:0] table_sin_class;
  logic       table_sin_negative;

  always_comb begin
    table_cos_negative = 1'b0;
    table_sin_negative = 1'b0;
    case (stage2_index_next)
      4'd5, 4'd10: begin
        table_cos_class = K11585;
        table_sin_class = K11585;
      end
      4'd6: begin
        table_cos_class = ZERO;
        table_sin_class = K16384;
      end
      4'd7, 4'd14: begin
        table_cos_class    = K11585;
        table_cos_negative = 1'b1;
        table_sin_class    = K11585;
      end
      4'd9: begin
        table_cos_class = K15137;
        table_sin_class = K6270;
      end
      4'd11, 4'd13: begin
        table_cos_class = K6270;
        table_sin_class = K15137;
      end
      4'd15: begin
        table_cos_class    = K15137;
        table_cos_negative = 1'b1;
        table_sin_class    = K6270;
        table_sin_negative = 1'b1;
      end
      default: begin
        table_cos_class = K16384;
        table_sin_class = ZERO;
      end
    endcase
  end

  logic [2:0] cos_class;
  logic       cos_negative;
  logic [2:0] sin_class;
  logic       sin_negative;

  always_ff @(posedge clk) begin
    cos_class    <= table_cos_class;
    cos_negative <= table_cos_negative;
    sin_class    <= table_sin_class;
    sin_negative <= table_sin_negative;
  end

  // Every product is a sum of shifted copies of the sample, one for each
  // signed digit of the constant, and the rows of each output part are
  // reduced to carry-save form before the register. A subtracted copy is
  // inverted here, and its 2^shift joins the constant row.
  localparam int PRODUCT_W = 37;

  typedef logic [PRODUCT_W-1:0] product_t;

  // Invert the sign bit instead of extending it, and take 2^(19 + shift)
  // away in the constant row, so each row is only 20 bits wide.
  function automatic product_t digit_row(input logic signed [19:0] sample, input int shift,
                                         input logic subtract);
    logic [19:0] flipped;
    flipped = sample ^ {~subtract, {19{subtract}}};
    return PRODUCT_W'(flipped) << shift;
  endfunction

  function automatic logic [6*PRODUCT_W-1:0] digit_rows(input logic signed [19:0] sample,
                                                         input logic [2:0] class_code,
                                                         input logic negative);
    product_t rows [6];
    for (int k = 0; k < 6; k++) begin
      rows[k] = '0;
    end
    case (class_code)
      K15137: begin
        rows[0] = digit_row(sample, 14, negative);
        rows[1] = digit_row(sample, 10, !negative);
        rows[2] = digit_row(sample, 8, !negative);
        rows[3] = digit_row(sample, 5, negative);
        rows[4] = digit_row(sample, 0, negative);
      end
      K6270: begin
        rows[0] = digit_row(sample, 13, negative);
        rows[1] = digit_row(sample, 11, !negative);
        rows[2] = digit_row(sample, 7, negative);
        rows[3] = digit_row(sample, 1, !negative);
      end
      K11585: begin
        rows[0] = digit_row(sample, 14, negative);
        rows[1] = digit_row(sample, 12, !negative);
        rows[2] = digit_row(sample, 10, !negative);
        rows[3] = digit_row(sample, 8, negative);
        rows[4] = digit_row(sample, 6, negative);
        rows[5] = digit_row(sample, 0, negative);
      end
      K16384: begin
        rows[0] = digit_row(sample, 14, negative);
      end
      default: ;
    endcase
    return {rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]};
  endfunction

  function automatic product_t row_constant(input logic [2:0] class_code, input logic negative);
    product_t subtracted;
    product_t offsets;
    case (class_code)
      K15137: begin
        subtracted = negative ? 37'd16417 : 37'd1280;
        offsets    = (37'd1 << 33) + (37'd1 << 29) + (37'd1 << 27) + (37'd1 << 24) + (37'd1 << 19);
      end
      K6270: begin
        subtracted = negative ? 37'd8320 : 37'd2050;
        offsets    = (37'd1 << 32) + (37'd1 << 30) + (37'd1 << 26) + (37'd1 << 20);
      end
      K11585: begin
        subtracted = negative ? 37'd16705 : 37'd5120;
        offsets    = (37'd1 << 33) + (37'd1 << 31) + (37'd1 << 29) + (37'd1 << 27) + (37'd1 << 25)
                   + (37'd1 << 19);
      end
      K16384: begin
        subtracted = negative ? 37'd16384 : 37'd0;
        offsets    = 37'd1 << 33;
      end
      default: begin
        subtracted = 37'd0;
        offsets    = 37'd0;
      end
    endcase
    return subtracted - offsets;
  endfunction

  function automatic logic [2*PRODUCT_W-1:0] add3(input product_t a, input product_t b,
                                                  input product_t c);
    product_t carry;
    carry = ((a & b) | (b & c) | (a & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  function automatic logic [2*PRODUCT_W-1:0] reduce13(input logic [13*PRODUCT_W-1:0] packed_rows);
    product_t level0 [13];
    product_t level1 [9];
    product_t level2 [6];
    product_t level3 [4];
    product_t level4 [3];
    logic [2*PRODUCT_W-1:0] pair;
    for (int k = 0; k < 13; k++) begin
      level0[k] = packed_rows[PRODUCT_W*k +: PRODUCT_W];
    end
    for (int k = 0; k < 4; k++) begin
      pair = add3(level0[3*k], level0[3*k+1], level0[3*k+2]);
      level1[2*k]   = pair[PRODUCT_W-1:0];
      level1[2*k+1] = pair[2*PRODUCT_W-1:PRODUCT_W];
    end
    level1[8] = level0[12];
    for (int k = 0; k < 3; k++) begin
      pair = add3(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k]   = pair[PRODUCT_W-1:0];
      level2[2*k+1] = pair[2*PRODUCT_W-1:PRODUCT_W];
    end
    for (int k = 0; k < 2; k++) begin
      pair = add3(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k]   = pair[PRODUCT_W-1:0];
      level3[2*k+1] = pair[2*PRODUCT_W-1:PRODUCT_W];
    end
    pair = add3(level3[0], level3[1], level3[2]);
    level4[0] = pair[PRODUCT_W-1:0];
    level4[1] = pair[2*PRODUCT_W-1:PRODUCT_W];
    level4[2] = level3[3];
    return add3(level4[0], level4[1], level4[2]);
  endfunction

  // Reduce cos re - sin im and sin re + cos im
  logic [13*PRODUCT_W-1:0] re_rows;
  logic [13*PRODUCT_W-1:0] im_rows;
  product_t                re_constant;
  product_t                im_constant;
  logic [2*PRODUCT_W-1:0]  re_pair;
  logic [2*PRODUCT_W-1:0]  im_pair;

  always_comb begin
    re_constant = 37'd8192 + row_constant(cos_class, cos_negative)
                + row_constant(sin_class, !sin_negative);
    im_constant = 37'd8192 + row_constant(sin_class, sin_negative)
                + row_constant(cos_class, cos_negative);
    re_rows = {re_constant, digit_rows(stage2_im, sin_class, !sin_negative),
               digit_rows(stage2_re, cos_class, cos_negative)};
    im_rows = {im_constant, digit_rows(stage2_im, cos_class, cos_negative),
               digit_rows(stage2_re, sin_class, sin_negative)};
    re_pair = reduce13(re_rows);
    im_pair = reduce13(im_rows);
  end

  logic [2*PRODUCT_W-1:0] part_re;
  logic [2*PRODUCT_W-1:0] part_im;
  logic [3:0]             part_index;

  always_ff @(posedge clk) begin
    part_re <= re_pair;
    part_im <= im_pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_index <= 4'd0;
    end else begin
      part_index <= stage2_index;
    end
  end

  // Add, shift by 14 and saturate
  // The shift leaves the low 14 bits of the sums unread.
  /* verilator lint_off UNUSEDSIGNAL */
  product_t product_re;
  product_t product_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] rounded_re;
  logic signed [22:0] rounded_im;
  logic signed [19:0] turned_re;
  logic signed [19:0] turned_im;

  always_comb begin
    product_re = part_re[PRODUCT_W-1:0] + part_re[2*PRODUCT_W-1:PRODUCT_W];
    product_im = part_im[PRODUCT_W-1:0] + part_im[2*PRODUCT_W-1:PRODUCT_W];
    rounded_re = product_re[36:14];
    rounded_im = product_im[36:14];
    if (rounded_re[22:19] != {4{rounded_re[22]}}) begin
      turned_re = rounded_re[22] ? -20'sd524288 : 20'sd524287;
    end else begin
      turned_re = rounded_re[19:0];
    end
    if (rounded_im[22:19] != {4{rounded_im[22]}}) begin
      turned_im = rounded_im[22] ? -20'sd524288 : 20'sd524287;
    end else begin
      turned_im = rounded_im[19:0];
    end
  end

  logic signed [19:0] twiddled_re;
  logic signed [19:0] twiddled_im;
  logic [3:0]         twiddled_index;

  always_ff @(posedge clk) begin
    twiddled_re <= turned_re;
    twiddled_im <= turned_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddled_index <= 4'd0;
    end else begin
      twiddled_index <= part_index;
    end
  end

  // Combine over span 2
  logic signed [20:0] span2_re [2];
  logic signed [20:0] span2_im [2];
  logic signed [20:0] span2_out_re;
  logic signed [20:0] span2_out_im;
  logic signed [20:0] span2_feed_re;
  logic signed [20:0] span2_feed_im;

  always_comb begin
    if (twiddled_index[1]) begin
      span2_out_re  = span2_re[1] + 21'(twiddled_re);
      span2_out_im  = span2_im[1] + 21'(twiddled_im);
      span2_feed_re = span2_re[1] - 21'(twiddled_re);
      span2_feed_im = span2_im[1] - 21'(twiddled_im);
    end else begin
      span2_out_re  = span2_re[1];
      span2_out_im  = span2_im[1];
      span2_feed_re = 21'(twiddled_re);
      span2_feed_im = 21'(twiddled_im);
    end
  end

  logic signed [20:0] stage3_re;
  logic signed [20:0] stage3_im;
  logic [3:0]         stage3_index;

  always_ff @(posedge clk) begin
    span2_re[0] <= span2_feed_re;
    span2_im[0] <= span2_feed_im;
    span2_re[1] <= span2_re[0];
    span2_im[1] <= span2_im[0];
    stage3_re   <= span2_out_re;
    stage3_im   <= span2_out_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_index <= 4'd0;
    end else begin
      stage3_index <= (twiddled_index == 4'd2) ? 4'd0 : stage3_index + 4'd1;
    end
  end

  // Combine over span 1, +j on every fourth element
  logic signed [21:0] span1_re;
  logic signed [21:0] span1_im;
  logic signed [21:0] span1_u_re;
  logic signed [21:0] span1_u_im;
  logic signed [21:0] span1_out_re;
  logic signed [21:0] span1_out_im;
  logic signed [21:0] span1_feed_re;
  logic signed [21:0] span1_feed_im;

  always_comb begin
    if (stage3_index[1]) begin
      span1_u_re = -22'(stage3_im);
      span1_u_im = 22'(stage3_re);
    end else begin
      span1_u_re = 22'(stage3_re);
      span1_u_im = 22'(stage3_im);
    end
    if (stage3_index[0]) begin
      span1_out_re  = span1_re + span1_u_re;
      span1_out_im  = span1_im + span1_u_im;
      span1_feed_re = span1_re - span1_u_re;
      span1_feed_im = span1_im - span1_u_im;
    end else begin
      span1_out_re  = span1_re;
      span1_out_im  = span1_im;
      span1_feed_re = 22'(stage3_re);
      span1_feed_im = 22'(stage3_im);
    end
  end

  logic signed [21:0] stage4_re;
  logic signed [21:0] stage4_im;
  logic [3:0]         stage4_index;
  logic [3:0]         stage4_index_next;

  assign stage4_index_next = (stage3_index == 4'd1) ? 4'd0 : stage4_index + 4'd1;

  always_ff @(posedge clk) begin
    span1_re  <= span1_feed_re;
    span1_im  <= span1_feed_im;
    stage4_re <= span1_out_re;
    stage4_im <= span1_out_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_index <= 4'd0;
    end else begin
      stage4_index <= stage4_index_next;
    end
  end

  // Exchange index bits 3 and 0
  // Words with bit 3 set and bit 0 clear pass straight while the buffer
  // output goes round once more.
  logic [43:0] outer_buffer [7];
  logic [43:0] outer_word;
  logic        outer_pass;
  logic [43:0] outer_out;
  logic [3:0]  outer_index;

  assign outer_word = {stage4_re, stage4_im};
  assign outer_pass = stage4_index[3] && !stage4_index[0];
  assign outer_out  = outer_pass ? outer_word : outer_buffer[6];

  always_ff @(posedge clk) begin
    outer_buffer[0] <= outer_pass ? outer_buffer[6] : outer_word;
    for (int k = 1; k < 7; k++) begin
      outer_buffer[k] <= outer_buffer[k-1];
    end
  end

  // Track the index after the exchange
  logic [3:0] outer_index_next;

  assign outer_index_next = (stage4_index_next == 4'd7) ? 4'd0 : outer_index + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_index <= 4'd0;
    end else begin
      outer_index <= outer_index_next;
    end
  end

  // Exchange index bits 2 and 1
  logic [43:0] inner_buffer [2];
  logic        inner_pass;
  logic [43:0] inner_out;

  assign inner_pass = outer_index[2] && !outer_index[1];
  assign inner_out  = inner_pass ? outer_out : inner_buffer[1];

  always_ff @(posedge clk) begin
    inner_buffer[0] <= inner_pass ? inner_buffer[1] : outer_out;
    inner_buffer[1] <= inner_buffer[0];
  end

  // Register the output, I and Q swapped back
  // The tags are counted down from the last input of their block, so they
  // can join no block but the one that entered that many cycles before.
  logic       block_start;
  logic       block_whole;
  logic [3:0] tag_countdown;
  logic       tag_good;

  assign block_whole = hop_whole && hop_index == 4'd15;

  assign block_start = (outer_index == 4'd2);

  always_ff @(posedge clk) begin
    out_q <= inner_out[43:22];
    out_i <= inner_out[21:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_chan      <= 4'd0;
      out_valid     <= 1'b0;
      out_good      <= 1'b0;
      tag_countdown <= 4'd0;
      tag_good      <= 1'b0;
    end else begin
      out_chan <= block_start ? 4'd0 : out_chan + 4'd1;
      if (block_start) begin
        out_valid <= (tag_countdown == 4'd1);
        out_good  <= (tag_countdown == 4'd1) && tag_good;
      end else if (out_chan == 4'd15) begin
        out_valid <= 1'b0;
        out_good  <= 1'b0;
      end
      if (block_whole) begin
        tag_countdown <= 4'd15;
        tag_good      <= hop_good;
      end else if (tag_countdown != 4'd0) begin
        tag_countdown <= tag_countdown - 4'd1;
      end
    end
  end

  // Check that a valid tag comes with slot 15 of a whole block
  always_ff @(posedge clk) begin
    if (hop_good) begin
      assert (block_whole);
    end
  end

endmodule
