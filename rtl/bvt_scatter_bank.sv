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
  input  logic                         scan_en,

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
  // Slot phase
  // --------------------------------------------------------------------------

  // Local copies of the slot phase. They follow the same rule as the phase
  // of the project unit, so all agree at every edge. Each copy drives one
  // group of enables.
  logic slot_phase;
  logic read_phase;
  logic merge_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase  <= 1'b0;
      read_phase  <= 1'b0;
      merge_phase <= 1'b0;
    end else if (flush) begin
      slot_phase  <= 1'b0;
      read_phase  <= 1'b0;
      merge_phase <= 1'b0;
    end else begin
      slot_phase  <= ~slot_phase;
      read_phase  <= ~read_phase;
      merge_phase <= ~merge_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  logic                         read_valid;
  logic [7:0]                   read_addr;
  logic [31:0]                  read_entry;

  logic                         write_valid;
  logic [7:0]                   write_addr;
  logic [CANDIDATES-1:0][31:0]  write_list;

  logic                         forward_any;
  logic                         forward_match;
  logic                         forward_below_first;
  logic                         forward_below_second;
  logic                         clear_valid;
  logic [7:0]                   clear_addr;

  logic [CANDIDATES-1:0][31:0]  stored_list;
  logic                         stored_match;
  logic                         stored_below_first;
  logic                         stored_below_second;

  // The merged list is registered as its sources and the choice among them.
  logic [CANDIDATES-1:0][31:0]  merge_list;
  logic [31:0]                  merge_entry;
  logic                         merge_entry_first;
  logic                         merge_first_second;
  logic                         merge_entry_second;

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

  // The insertion stages are clocked only at the odd edges of slots with a
  // request for this bank, which most slots lack. Their contents are used
  // only behind read_valid and write_valid.
  logic read_clk;
  logic merge_clk;

  bvt_clock_gate u_gate_read (
    .clk       (clk),
    .enable    (read_phase & req_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  bvt_clock_gate u_gate_merge (
    .clk       (clk),
    .enable    (merge_phase & read_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr  <= req_addr;
    read_entry <= req_entry;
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

  always_ff @(posedge merge_clk) begin
    write_addr <= read_addr;
  end

  // The next slot's request reads before the merged list lands. Its compares
  // against the merged list are taken at the even edge of that write, so
  // the forward select comes last in the merge.
  always_ff @(posedge clk) begin
    if (!slot_phase) begin
      forward_match        <= write_list[0][31:10] == read_entry[31:10];
      forward_below_first  <= read_entry[9:3] < write_list[0][9:3];
      forward_below_second <= read_entry[9:3] < write_list[CANDIDATES-1][9:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_any <= 1'b0;
    end else if (flush) begin
      forward_any <= 1'b0;
    end else if (!slot_phase) begin
      forward_any <= write_valid & read_valid & (read_addr == write_addr);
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

  assign stored_match        = stored_list[0][31:10] == read_entry[31:10];
  assign stored_below_first  = read_entry[9:3] < stored_list[0][9:3];
  assign stored_below_second = read_entry[9:3] < stored_list[CANDIDATES-1][9:3];

  // A match in the second entry gives the same list as a plain insertion,
  // so only a match in the first entry needs its own case. That match needs
  // no empty check, because an empty first entry means an empty list, which
  // takes the new entry first either way.
  always_ff @(posedge merge_clk) begin
    merge_entry <= read_entry;
    if (forward_any) begin
      merge_entry_first  <= forward_below_first;
      merge_first_second <= ~forward_match & forward_below_first;
      merge_entry_second <= ~forward_match & ~forward_below_first & forward_below_second;
    end else begin
      merge_entry_first  <= stored_below_first;
      merge_first_second <= ~stored_match & stored_below_first;
      merge_entry_second <= ~stored_match & ~stored_below_first & stored_below_second;
    end
  end

  if (CANDIDATES == 2) begin : gen_merge_pair
    always_comb begin
      write_list[0] = merge_entry_first ? merge_entry : merge_list[0];
      if (merge_first_second) begin
        write_list[1] = merge_list[0];
      end else if (merge_entry_second) begin
        write_list[1] = merge_entry;
      end else begin
        write_list[1] = merge_list[1];
      end
    end
  end else begin : gen_merge_single
    logic unused_choice;

    assign unused_choice = merge_first_second | merge_entry_second;
    assign write_list[0] = merge_entry_first ? merge_entry : merge_list[0];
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
    logic        forward;
    logic        phase_copy;
    logic [31:0] port_b_data;

    // port B only writes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port_b_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // Forward select and phase are kept once per candidate to share out the
    // 32 loads of each. The copies hold their own state, so synthesis keeps
    // them apart.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forward     <= 1'b0;
        phase_copy <= 1'b0;
      end else if (flush) begin
        forward     <= 1'b0;
        phase_copy <= 1'b0;
      end else begin
        if (!phase_copy) begin
          forward <= write_valid & read_valid & (read_addr == write_addr);
        end
        phase_copy <= ~phase_copy;
      end
    end

    always_ff @(posedge merge_clk) begin
      merge_list[k] <= forward ? write_list[k] : stored_list[k];
    end

    assign port_b_data = phase_copy ? ENTRY_EMPTY : write_list[k];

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
