// ----------------------------------------------------------------------------
// bvt_background.sv
// Current background rows in four banks
// ----------------------------------------------------------------------------

module bvt_background (
  input  logic             clk,

  input  logic             bg_wr_valid,
  input  logic [6:0]       bg_wr_row,
  input  logic [6:0]       bg_wr_col,
  input  logic [31:0]      bg_wr_entry,

  input  logic [3:0]       rd_enable,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0][31:0] rd_data
);

  logic [1:0] write_bank;
  logic [7:0] write_addr;

  assign write_bank = {bg_wr_row[0], bg_wr_col[0]};
  assign write_addr = {bg_wr_row[2:1], bg_wr_col[6:1]};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic write_enable;

    assign write_enable = bg_wr_valid & (write_bank == bank[1:0]);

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
      .write_b (write_enable),
      .addr_b  (write_addr),
      .wdata_b (bg_wr_entry),
      .rdata_b ()
    );
  end

endmodule
