// ----------------------------------------------------------------------------
// bvt_scatter_bank.sv
// Candidate list read-modify-write for one scatter bank
// ----------------------------------------------------------------------------

module bvt_scatter_bank
  import bvt_pkg::*;
#(
  parameter int CANDIDATES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         slot_phase,

  // insertion request
  input  logic                         req_valid,
  input  logic [7:0]                   req_addr,
  input  logic [31:0]                  req_entry,

  // drain read and clear
  input  logic                         drain_req,
  input  logic [7:0]                   drain_addr,
  output logic [CANDIDATES-1:0][31:0]  drain_rdata
);

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  logic                         read_valid;
  logic [7:0]                   read_addr;
  logic [31:0]                  read_entry;

  logic                         write_valid;
  logic [7:0]                   write_addr;
  logic [CANDIDATES-1:0][31:0]  write_list;

  logic                         forward;
  logic                         clear_valid;
  logic [7:0]                   clear_addr;

  logic [CANDIDATES-1:0][31:0]  stored_list;
  logic [CANDIDATES-1:0][31:0]  current_list;
  logic [CANDIDATES-1:0][31:0]  merged_list;

  // insertion read stage, loaded at odd edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (flush) begin
      read_valid <= 1'b0;
    end else if (slot_phase) begin
      read_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase && req_valid) begin
      read_addr  <= req_addr;
      read_entry <= req_entry;
    end
  end

  // Merged list, valid from the odd edge that registers it until its write
  // lands at the next even edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= slot_phase & read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase && read_valid) begin
      write_addr <= read_addr;
      write_list <= merged_list;
    end
  end

  // The next slot's request reads before the merged list lands, so the
  // address match is registered at the even edge of that write and selects
  // the merged register in place of the read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else if (flush) begin
      forward <= 1'b0;
    end else if (!slot_phase) begin
      forward <= write_valid & read_valid & (read_addr == write_addr);
    end
  end

  // drain clear at the odd edge after the drain read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else if (flush) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= ~slot_phase & drain_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_phase && drain_req) begin
      clear_addr <= drain_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  assign current_list = forward ? write_list : stored_list;

  if (CANDIDATES == 2) begin : gen_merge_pair
    logic match_first;
    logic below_first;
    logic below_second;

    assign match_first  = current_list[0][31:10] == read_entry[31:10];
    assign below_first  = read_entry[9:3] < current_list[0][9:3];
    assign below_second = read_entry[9:3] < current_list[1][9:3];

    // A match in the second entry gives the same list as a plain insertion,
    // so only a match in the first entry needs its own case. That match
    // needs no empty check, because an empty first entry means an empty
    // list, which takes the new entry first either way.
    always_comb begin
      merged_list[0] = below_first ? read_entry : current_list[0];
      if (match_first) begin
        merged_list[1] = current_list[1];
      end else if (below_first) begin
        merged_list[1] = current_list[0];
      end else if (below_second) begin
        merged_list[1] = read_entry;
      end else begin
        merged_list[1] = current_list[1];
      end
    end
  end else begin : gen_merge_single
    assign merged_list[0] = (read_entry[9:3] < current_list[0][9:3]) ? read_entry : current_list[0];
  end

  // --------------------------------------------------------------------------
  // Candidate macros
  // --------------------------------------------------------------------------

  logic       port_a_read;
  logic [7:0] port_a_addr;
  logic       port_b_write;
  logic [7:0] port_b_addr;

  assign port_a_read  = slot_phase ? req_valid   : drain_req;
  assign port_a_addr  = slot_phase ? req_addr    : drain_addr;
  assign port_b_write = slot_phase ? clear_valid : write_valid;
  assign port_b_addr  = slot_phase ? clear_addr  : write_addr;

  for (genvar k = 0; k < CANDIDATES; k++) begin : gen_candidate
    logic [31:0] port_b_data;

    // port B only writes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port_b_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign port_b_data = slot_phase ? ENTRY_EMPTY : write_list[k];

    bvt_sram_2p u_sram (
      .clk_a   (clk),
      .read_a  (port_a_read),
      .write_a (1'b0),
      .addr_a  (port_a_addr),
      .wdata_a (32'd0),
      .rdata_a (stored_list[k]),
      .clk_b   (clk),
      .read_b  (1'b0),
      .write_b (port_b_write),
      .addr_b  (port_b_addr),
      .wdata_b (port_b_data),
      .rdata_b (port_b_rdata)
    );
  end

  assign drain_rdata = stored_list;

endmodule
