// West lane capture

module fe_capture (
  input  logic        fe_clk,
  input  logic [9:0]  fe_i,
  input  logic [9:0]  fe_q,
  input  logic        fe_frame,
  output logic [20:0] word
);

  // Capture the west lanes
  always_ff @(posedge fe_clk) begin
    word <= {fe_frame, fe_i, fe_q};
  end

endmodule
