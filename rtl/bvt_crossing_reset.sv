// ----------------------------------------------------------------------------
// bvt_crossing_reset.sv
// Reset handshake of one side of a crossing
// ----------------------------------------------------------------------------

module bvt_crossing_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_flag,
  input  logic port_idle,
  output logic flag,
  output logic peer_flag_seen,
  output logic transfer_enable,
  output logic clear_pointers
);

  localparam int HOLD_CYCLES = 16;
  localparam int COUNT_BITS  = 5;

  logic                  peer_flag_last;
  logic                  peer_flag_rise;
  logic [COUNT_BITS-1:0] hold_count;
  logic                  hold_done;
  logic                  pointers_cleared;
  logic                  release_flag;

  // ---------------------------------------------------------------------------
  // Peer flag
  // ---------------------------------------------------------------------------

  bvt_sync u_peer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (peer_flag),
    .data_out (peer_flag_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_flag_last <= 1'b0;
    end else begin
      peer_flag_last <= peer_flag_seen;
    end
  end

  assign peer_flag_rise = peer_flag_seen & ~peer_flag_last;

  // ---------------------------------------------------------------------------
  // Crossing-reset flag
  // ---------------------------------------------------------------------------

  assign hold_done    = (hold_count == COUNT_BITS'(HOLD_CYCLES));
  assign release_flag = flag & hold_done & pointers_cleared & port_idle;

  // The own reset clears this side's pointer and pointer synchronizer as well,
  // so it counts as the pointer clear of its episode. Without that, a reset
  // longer than the peer's whole episode would never see the peer's flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag             <= 1'b1;
      hold_count       <= '0;
      pointers_cleared <= 1'b1;
    end else if (peer_flag_rise && !flag) begin
      flag             <= 1'b1;
      hold_count       <= '0;
      pointers_cleared <= 1'b0;
    end else if (release_flag && !peer_flag_rise) begin
      flag             <= 1'b0;
    end else if (flag) begin
      if (!hold_done) begin
        hold_count <= hold_count + COUNT_BITS'(1);
      end
      if (clear_pointers) begin
        pointers_cleared <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign transfer_enable = ~flag & ~peer_flag_seen;
  assign clear_pointers  = flag & peer_flag_seen;

endmodule
