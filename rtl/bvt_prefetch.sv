// ----------------------------------------------------------------------------
// bvt_prefetch.sv
// Dual-clock FIFO of the previous frame and header seek
// ----------------------------------------------------------------------------

module bvt_prefetch
  import bvt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        pf_field_open,
  input  logic [15:0] pf_field_tag,
  input  logic [6:0]  pf_field_width,
  input  logic [6:0]  pf_field_height,
  input  logic        pf_field_use,
  input  logic        pf_field_done,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [63:0] pf_beat,
  output logic        core_hold,

  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        fab_rd_valid,
  output logic        fab_rd_ready,
  input  logic        fab_rd_last,
  input  logic [63:0] fab_rd_data
);

  localparam int POINTER_BITS = SRAM_ADDR_BITS + 1;
  localparam int DEPTH        = 1 << SRAM_ADDR_BITS;
  localparam int BUFFER_DEPTH = 4;
  localparam int INDEX_BITS   = 2;
  localparam int COUNT_BITS   = 3;

  // Three beats may still land after fab_rd_ready is decided: the registered
  // input beat, one taken at this edge and one taken at the next.
  localparam logic [POINTER_BITS-1:0] READY_LIMIT = POINTER_BITS'(DEPTH - 3);

  typedef enum logic [1:0] {
    SEEK,
    MATCH,
    STREAM,
    HOLD
  } seek_state_t;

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

  // fabric side
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] words_used;
  logic                    input_valid;
  logic [63:0]             input_beat;
  logic                    write_beat;

  // core side
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [POINTER_BITS-1:0] write_pointer_gray_seen;
  logic                    fifo_ready;
  logic                    read_issue;
  logic                    read_pending;
  logic                    read_returning;
  logic [31:0]             read_data [2];
  logic                    read_header;

  // output buffer
  logic [63:0]             buffer_beat   [BUFFER_DEPTH];
  logic                    buffer_header [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_write_enable;
  logic [BUFFER_DEPTH-1:0] entry_next;
  logic [BUFFER_DEPTH-1:0] entry_wanted;
  logic [INDEX_BITS-1:0]   buffer_write_index;
  logic [INDEX_BITS-1:0]   buffer_read_index;
  logic [INDEX_BITS-1:0]   read_index_next;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [COUNT_BITS-1:0] buffer_reserved;
  logic                  head_valid;
  logic                  second_valid;
  logic                  head_header;
  logic                  head_next;
  logic                  head_wanted;
  logic [INDEX_BITS-1:0]   offer_index_next;
  logic [BUFFER_DEPTH-1:0] offer_select;
  logic [63:0]             offer_word;
  logic [1:0]            pop_count;

  // beat offer
  logic [63:0] offer_beat;
  logic        offer_valid;
  logic        offer_valid_next;
  logic        start_offer;
  logic        start_offer_next;
  logic        take;

  // field tracking
  seek_state_t state;
  seek_state_t next_state;
  logic [15:0] field_tag;
  logic [15:0] wanted_tag;
  logic [6:0]  field_width;
  logic [6:0]  field_height;
  logic [6:0]  last_column;
  logic [6:0]  last_row;
  logic        field_settle;
  logic        stream_start;
  logic        stream_take;
  logic        stream_last;
  logic [6:0]  stream_column;
  logic [6:0]  stream_row;

  // ---------------------------------------------------------------------------
  // Crossing reset handshake
  // ---------------------------------------------------------------------------

  // The update unit is held by the flush while this flag is set, so the core
  // port has nothing to complete.
  bvt_crossing_reset u_core_reset (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .peer_flag       (fab_flag),
    .port_idle       (1'b1),
    .flag            (core_flag),
    .peer_flag_seen  (),
    .transfer_enable (core_transfer),
    .clear_pointers  (core_clear)
  );

  bvt_crossing_reset u_fab_reset (
    .clk             (clk_fab),
    .rst_n           (rst_fab_n),
    .peer_flag       (core_flag),
    .port_idle       (~fab_rd_ready),
    .flag            (fab_flag),
    .peer_flag_seen  (),
    .transfer_enable (fab_transfer),
    .clear_pointers  (fab_clear)
  );

  assign core_hold = core_flag;

  // ---------------------------------------------------------------------------
  // Fabric side write
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_read_sync
    bvt_sync u_sync (
      .clk      (clk_fab),
      .rst_n    (rst_fab_n),
      .data_in  (read_pointer_gray[i]),
      .data_out (read_pointer_sync[i])
    );
  end

  // The synchronized pointer is used one edge later than the flag, so a
  // pointer that the peer's reset clears is never used before its flag is seen.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      read_pointer_seen <= '0;
    end else if (fab_clear) begin
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_pointer_sync);
    end
  end

  assign words_used = write_pointer - read_pointer_seen;

  // port registers
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      fab_rd_ready <= 1'b0;
      input_valid  <= 1'b0;
    end else begin
      fab_rd_ready <= fab_transfer & (words_used <= READY_LIMIT);
      input_valid  <= fab_rd_valid & fab_rd_ready;
    end
  end

  // The beat register follows the port, and input_valid marks a taken beat.
  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      input_beat <= '0;
    end else begin
      input_beat <= fab_rd_data;
    end
  end

  // A beat taken in the edge at which the peer's flag is seen is dropped with
  // the rest of the FIFO.
  assign write_beat = input_valid & fab_transfer;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (fab_clear) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_beat) begin
      write_pointer      <= write_pointer + POINTER_BITS'(1);
      write_pointer_gray <= binary_to_gray(write_pointer + POINTER_BITS'(1));
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : gen_candidate
    bvt_sram_2p u_sram (
      .clk_a   (clk_fab),
      .read_a  (1'b0),
      .write_a (write_beat),
      .addr_a  (write_pointer[SRAM_ADDR_BITS-1:0]),
      .wdata_a (input_beat[32*k +: 32]),
      .rdata_a (),
      .clk_b   (clk_core),
      .read_b  (read_issue),
      .write_b (1'b0),
      .addr_b  (read_pointer[SRAM_ADDR_BITS-1:0]),
      .wdata_b ('0),
      .rdata_b (read_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Core side read
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_write_sync
    bvt_sync u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .data_in  (write_pointer_gray[i]),
      .data_out (write_pointer_sync[i])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer_gray_seen <= '0;
    end else if (core_clear) begin
      write_pointer_gray_seen <= '0;
    end else begin
      write_pointer_gray_seen <= write_pointer_sync;
    end
  end

  assign fifo_ready      = (read_pointer_gray != write_pointer_gray_seen);
  assign buffer_reserved = buffer_count + COUNT_BITS'(read_pending) + COUNT_BITS'(read_returning);
  assign read_issue      = core_transfer & fifo_ready & (buffer_reserved < COUNT_BITS'(BUFFER_DEPTH));

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (core_clear) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_issue) begin
      read_pointer      <= read_pointer + POINTER_BITS'(1);
      read_pointer_gray <= binary_to_gray(read_pointer + POINTER_BITS'(1));
    end
  end

  // read data reach rdata_b one edge after the macro read
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
    end else if (core_flag) begin
      read_pending   <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_pending   <= read_issue;
      read_returning <= read_pending;
    end
  end

  assign read_header = (read_data[0][9:0] == HEADER_MARK) & (read_data[1][9:0] == HEADER_MARK);

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  // one-hot write enable of the entry that the returning read fills
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_write_enable <= '0;
    end else if (core_flag) begin
      buffer_write_enable <= '0;
    end else begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_write_enable[i] <= read_pending & (buffer_write_index + INDEX_BITS'(read_returning) == INDEX_BITS'(i));
      end
    end
  end

  // Each entry is written in about one cycle of twelve, so it has a clock
  // gate of its own on its registered write enable.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic size_match;

    bvt_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (buffer_write_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        buffer_beat[i]   <= '0;
        buffer_header[i] <= 1'b0;
      end else begin
        buffer_beat[i]   <= {read_data[1], read_data[0]};
        buffer_header[i] <= read_header;
      end
    end

    // header comparison of every entry, so that only single bits pass the
    // read index multiplexer
    assign size_match      = (buffer_beat[i][56:50] == field_width) & (buffer_beat[i][63:57] == field_height);
    assign entry_next[i]   = buffer_header[i] & size_match & (buffer_beat[i][31:16] == field_tag);
    assign entry_wanted[i] = buffer_header[i] & size_match & (buffer_beat[i][31:16] == wanted_tag);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_write_index <= '0;
      buffer_read_index  <= '0;
      buffer_count       <= '0;
    end else if (core_flag) begin
      buffer_write_index <= '0;
      buffer_read_index  <= '0;
      buffer_count       <= '0;
    end else begin
      if (read_returning) begin
        buffer_write_index <= buffer_write_index + INDEX_BITS'(1);
      end
      buffer_read_index <= read_index_next;
      buffer_count      <= buffer_count + COUNT_BITS'(read_returning) - COUNT_BITS'(pop_count);
    end
  end

  assign head_valid   = (buffer_count != '0);
  assign second_valid = (buffer_count > COUNT_BITS'(1));
  assign head_header  = buffer_header[buffer_read_index];
  assign head_next    = entry_next[buffer_read_index];
  assign head_wanted  = entry_wanted[buffer_read_index];

  // ---------------------------------------------------------------------------
  // Header seek and field stream
  // ---------------------------------------------------------------------------

  // field_tag is the tag of the open field, which the next field's header
  // carries. wanted_tag is the tag of the header that the open field takes.
  // A field that uses the previous frame has the size of the field before it
  // and the next tag, so the header that it needs is the one that head_next
  // finds while the field before it is open. That comparison is registered in
  // start_offer, and the beat behind the header waits in offer_beat, which lets
  // the SOF beat go out in the cycle of pf_field_open.
  assign pf_valid    = pf_field_open ? (pf_field_use & start_offer) : offer_valid;
  assign pf_beat     = offer_beat;
  assign take        = pf_valid & pf_ready;
  assign stream_take = take & (state == STREAM);
  assign stream_last = (stream_column == last_column) & (stream_row == last_row);

  always_comb begin
    next_state       = state;
    pop_count        = 2'd0;
    stream_start     = 1'b0;
    offer_valid_next = 1'b0;

    if (pf_field_open) begin
      if (!pf_field_use) begin
        next_state = HOLD;
      end else if (start_offer) begin
        next_state       = STREAM;
        pop_count        = take ? 2'd2 : 2'd1;
        stream_start     = 1'b1;
        offer_valid_next = ~take;
      end else begin
        next_state = MATCH;
      end
    end else if (pf_field_done && (state != STREAM)) begin
      next_state = SEEK;
    end else begin
      case (state)
        // Outside a stream every beat ahead of the header of the last
        // opened field's own frame is discarded, since no later field can use
        // it; the seek parks at that header.
        SEEK, HOLD: begin
          pop_count = {1'b0, head_valid & ~head_next & ~field_settle};
        end
        MATCH: begin
          pop_count = {1'b0, head_valid & ~field_settle};
          if (head_valid && head_wanted && !field_settle) begin
            next_state       = STREAM;
            stream_start     = 1'b1;
            offer_valid_next = second_valid;
          end
        end
        STREAM: begin
          pop_count        = {1'b0, take};
          offer_valid_next = head_valid & ~take;
          if (take && stream_last) begin
            next_state = SEEK;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The stream ends with its last beat, not with pf_field_done, because the
  // update unit registers the last block before it takes the block's beat.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= SEEK;
    end else if (core_flag) begin
      state <= SEEK;
    end else begin
      state <= next_state;
    end
  end

  // The field registers of the update unit hold their values for the whole
  // field, so copies taken at every edge change one cycle after them.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      field_tag    <= '0;
      field_width  <= '0;
      field_height <= '0;
      last_column  <= '0;
      last_row     <= '0;
      field_settle <= 1'b0;
    end else begin
      field_tag    <= pf_field_tag;
      field_width  <= pf_field_width;
      field_height <= pf_field_height;
      last_column  <= pf_field_width - 7'd1;
      last_row     <= pf_field_height - 7'd1;
      field_settle <= pf_field_open;
    end
  end

  // wanted_tag follows field_tag one cycle later, and MATCH waits for it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wanted_tag <= '0;
    end else begin
      wanted_tag <= field_tag - 16'd1;
    end
  end

  // block position of the next streamed beat
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_column <= '0;
      stream_row    <= '0;
    end else if (stream_start) begin
      stream_column <= (pf_field_open & take) ? 7'd1 : 7'd0;
      stream_row    <= '0;
    end else if (stream_take) begin
      if (stream_column == last_column) begin
        stream_column <= '0;
        stream_row    <= stream_row + 7'd1;
      end else begin
        stream_column <= stream_column + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat offer registers
  // ---------------------------------------------------------------------------

  // Outside STREAM the head is a header, so the beat on offer is the one
  // behind it. The offer is formed from registers only, which makes every
  // beat wait one cycle after a take; the update unit takes one beat per two
  // cycles at most.
  assign read_index_next  = buffer_read_index + INDEX_BITS'(pop_count);
  assign offer_index_next = read_index_next + INDEX_BITS'(next_state != STREAM);
  assign start_offer_next = ((state == SEEK) | (state == HOLD)) & ~pf_field_open & head_next & second_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offer_valid <= 1'b0;
      start_offer <= 1'b0;
      offer_select <= BUFFER_DEPTH'(2);
    end else if (core_flag) begin
      offer_valid <= 1'b0;
      start_offer <= 1'b0;
      offer_select <= BUFFER_DEPTH'(2);
    end else begin
      offer_valid <= offer_valid_next;
      start_offer <= start_offer_next;
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        offer_select[i] <= (offer_index_next == INDEX_BITS'(i));
      end
    end
  end

  // one-hot selection, so that each select register drives one gate per bit
  always_comb begin
    offer_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      offer_word = offer_word | (buffer_beat[i] & {64{offer_select[i]}});
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offer_beat <= '0;
    end else begin
      offer_beat <= offer_word;
    end
  end

endmodule
