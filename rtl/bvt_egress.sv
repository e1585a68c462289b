// ----------------------------------------------------------------------------
// bvt_egress.sv
// Flip-flop dual-clock FIFO to the fabric write port
// ----------------------------------------------------------------------------

module bvt_egress
  import bvt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        eg_wr_valid,
  input  logic [63:0] eg_wr_beat,
  input  logic        eg_wr_last,
  output logic        eg_room2,
  output logic        core_hold,

  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic        fab_wr_valid,
  input  logic        fab_wr_ready,
  output logic [63:0] fab_wr_data,
  output logic        fab_wr_last
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 4;

  localparam logic [63:0] CLOSE_BEAT = {ENTRY_EMPTY, ENTRY_EMPTY};

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // crossing flags
  logic core_flag;
  logic core_transfer;
  logic core_clear;
  logic fab_flag;
  logic fab_transfer;
  logic fab_clear;
  logic fab_port_idle;

  // FIFO words
  logic [63:0] fifo_beat   [DEPTH];
  logic        fifo_last   [DEPTH];
  logic        fifo_header [DEPTH];
  logic        write_header;

  // core side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] words_used;
  logic                    fifo_full;
  logic                    write_word;

  // fabric side
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [POINTER_BITS-1:0] write_pointer_gray_seen;
  logic [DEPTH-1:0]        read_select;
  logic [63:0]             word_beat;
  logic                    word_last;
  logic                    word_header;
  logic                    fifo_ready;
  logic                    load_word;
  logic                    load_close;
  logic                    load_port;
  logic                    port_clk;
  logic                    step_read;
  logic                    read_clk;
  logic                    beat_header;
  logic                    beat_leaves;
  logic                    frame_open;

  // ---------------------------------------------------------------------------
  // Crossing reset handshake
  // ---------------------------------------------------------------------------

  bvt_crossing_reset u_core_reset (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .peer_flag       (fab_flag),
    .port_idle       (~eg_wr_valid),
    .flag            (core_flag),
    .peer_flag_seen  (),
    .transfer_enable (core_transfer),
    .clear_pointers  (core_clear)
  );

  bvt_crossing_reset u_fab_reset (
    .clk             (clk_fab),
    .rst_n           (rst_fab_n),
    .peer_flag       (core_flag),
    .port_idle       (fab_port_idle),
    .flag            (fab_flag),
    .peer_flag_seen  (),
    .transfer_enable (fab_transfer),
    .clear_pointers  (fab_clear)
  );

  assign core_hold = core_flag;

  // ---------------------------------------------------------------------------
  // Core side write
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_read_sync
    bvt_sync u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .data_in  (read_pointer_gray[i]),
      .data_out (read_pointer_sync[i])
    );
  end

  // The synchronized pointer is used one edge later than the flag, so a
  // pointer that the peer's reset clears is never used before its flag is seen.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer_seen <= '0;
    end else if (core_clear) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_pointer_sync);
    end
  end

  assign words_used = write_pointer - read_pointer_seen;
  assign fifo_full  = words_used[POINTER_BITS-1];
  assign write_word = eg_wr_valid & core_transfer & ~fifo_full;
  assign eg_room2   = core_transfer & (words_used <= POINTER_BITS'(DEPTH - 2));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (core_clear) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_word) begin
      write_pointer      <= write_pointer + POINTER_BITS'(1);
      write_pointer_gray <= binary_to_gray(write_pointer + POINTER_BITS'(1));
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO words
  // ---------------------------------------------------------------------------

  assign write_header = (eg_wr_beat[9:0] == HEADER_MARK) & (eg_wr_beat[41:32] == HEADER_MARK);

  // The words have no reset. A core reset must not change a word that the
  // fabric side may still load before the core flag has reached it.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic        word_enable;
    logic        word_clk;
    logic [63:0] stored_beat;
    logic        stored_last;
    logic        stored_header;

    assign word_enable = write_word & (write_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(i));

    bvt_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored_beat   <= eg_wr_beat;
      stored_last   <= eg_wr_last;
      stored_header <= write_header;
    end

    assign fifo_beat[i]   = stored_beat;
    assign fifo_last[i]   = stored_last;
    assign fifo_header[i] = stored_header;
  end

  // ---------------------------------------------------------------------------
  // Fabric side read
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_write_sync
    bvt_sync u_sync (
      .clk      (clk_fab),
      .rst_n    (rst_fab_n),
      .data_in  (write_pointer_gray[i]),
      .data_out (write_pointer_sync[i])
    );
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      write_pointer_gray_seen <= '0;
    end else if (fab_clear) begin
      write_pointer_gray_seen <= '0;
    end else begin
      write_pointer_gray_seen <= write_pointer_sync;
    end
  end

  assign fifo_ready = (read_pointer_gray != write_pointer_gray_seen);

  // ---------------------------------------------------------------------------
  // Fabric write port
  // ---------------------------------------------------------------------------

  // fab_wr_ready reaches only the two clock gate enables, fab_wr_valid and
  // the frame-open flag. The port registers and the read pointers sit behind
  // the gates, so their data inputs come from registers alone.
  assign load_word  = fab_transfer & fifo_ready & (~fab_wr_valid | fab_wr_ready);
  assign load_close = fab_flag & frame_open & ~fab_wr_valid;
  assign load_port  = load_word | load_close;
  assign step_read  = load_word | fab_clear;

  bvt_clock_gate u_read_gate (
    .clk       (clk_fab),
    .enable    (step_read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_select       <= DEPTH'(1);
    end else if (fab_clear) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
      read_select       <= DEPTH'(1);
    end else begin
      read_pointer      <= read_pointer + POINTER_BITS'(1);
      read_pointer_gray <= binary_to_gray(read_pointer + POINTER_BITS'(1));
      read_select       <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // word selection, one-hot so that each select register drives one gate per bit
  always_comb begin
    word_beat   = '0;
    word_last   = 1'b0;
    word_header = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      word_beat   = word_beat | (fifo_beat[i] & {64{read_select[i]}});
      word_last   = word_last | (fifo_last[i] & read_select[i]);
      word_header = word_header | (fifo_header[i] & read_select[i]);
    end
  end

  bvt_clock_gate u_port_gate (
    .clk       (clk_fab),
    .enable    (load_port),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // The gate opens for a word only while the flag is clear and for the
  // close beat only while it is set, so the flag selects the content.
  always_ff @(posedge port_clk or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_wr_data <= '0;
      fab_wr_last <= 1'b0;
      beat_header <= 1'b0;
    end else if (fab_flag) begin
      fab_wr_data <= CLOSE_BEAT;
      fab_wr_last <= 1'b1;
      beat_header <= 1'b0;
    end else begin
      fab_wr_data <= word_beat;
      fab_wr_last <= word_last;
      beat_header <= word_header;
    end
  end

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_wr_valid <= 1'b0;
    end else if (load_port) begin
      fab_wr_valid <= 1'b1;
    end else if (fab_wr_ready) begin
      fab_wr_valid <= 1'b0;
    end
  end

  // frame-open flag
  assign beat_leaves = fab_wr_valid & fab_wr_ready;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      frame_open <= 1'b0;
    end else if (beat_leaves && fab_wr_last) begin
      frame_open <= 1'b0;
    end else if (beat_leaves && beat_header) begin
      frame_open <= 1'b1;
    end
  end

  assign fab_port_idle = ~fab_wr_valid & ~frame_open;

endmodule
