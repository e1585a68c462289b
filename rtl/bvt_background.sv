// ----------------------------------------------------------------------------
// bvt_background.sv
// Current background rows in four banks
// ----------------------------------------------------------------------------

module bvt_background (
  input  logic             clk,

  input  logic [3:0]       bg_wr_valid,
  input  logic [3:0][7:0]  bg_wr_addr,
  input  logic [3:0][31:0] bg_wr_entry,

  input  logic [3:0]       rd_enable,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0][31:0] rd_data
);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    // port A lookup read, port B update write
    bvt_sram_2p u_sram (
      .clk_a   (clk),
      .read_a  (rd_enable[bank]),
      .write_a (1'b0),
      .addr_a  (rd_addr[bank]),
      .wdata_a ('0),
      .rdata_a (rd_data[bank]),
      .clk_b   (clk),
      .read_b  (1'b0),
      .write_b (bg_wr_valid[bank]),
      .addr_b  (bg_wr_addr[bank]),
      .wdata_b (bg_wr_entry[bank]),
      .rdata_b ()
    );
  end

endmodule
