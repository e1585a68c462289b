// ----------------------------------------------------------------------------
// bvt_sram_2p.sv
// Two-port 256x32 SRAM macro with read capture
// ----------------------------------------------------------------------------

module bvt_sram_2p (
  input  logic        clk_a,
  input  logic        read_a,
  input  logic        write_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] wdata_a,
  output logic [31:0] rdata_a,

  input  logic        clk_b,
  input  logic        read_b,
  input  logic        write_b,
  input  logic [7:0]  addr_b,
  input  logic [31:0] wdata_b,
  output logic [31:0] rdata_b
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  // The read leaves about 1 ns at the slow corner, so DOUT goes straight
  // into these registers, which the floorplan places beside the pins.
  always_ff @(posedge clk_a) begin
    rdata_a <= dout_a;
  end

  always_ff @(posedge clk_b) begin
    rdata_b <= dout_b;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (read_a | write_a),
    .A_WEN       (write_a),
    .A_REN       (read_a),
    .A_ADDR      (addr_a),
    .A_DIN       (wdata_a),
    .A_DLY       (1'b1),
    .A_DOUT      (dout_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk_b),
    .B_MEN       (read_b | write_b),
    .B_WEN       (write_b),
    .B_REN       (read_b),
    .B_ADDR      (addr_b),
    .B_DIN       (wdata_b),
    .B_DLY       (1'b1),
    .B_DOUT      (dout_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
