// 512x32 two-port SRAM

module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        w_en,
  input  logic [8:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        r_en,
  input  logic [8:0]  r_addr,
  output logic [31:0] r_data
);

  logic        write_clk;
  logic        read_clk;
  logic [31:0] unused_dout0;

  // Each port's clock runs only at the edges where its chip select is asserted.
  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (w_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (r_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // port 0 writes only, port 1 reads only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!w_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (w_addr),
    .din0   (w_data),
    .dout0  (unused_dout0),
    .clk1   (read_clk),
    .csb1   (!r_en),
    .addr1  (r_addr),
    .dout1  (r_data)
  );

endmodule
