// ----------------------------------------------------------------------------
// bvt_ingress.sv
// Estimator skid buffer, configuration and block position
// ----------------------------------------------------------------------------

module bvt_ingress
  import bvt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        ready_enable,
  input  logic        fab_reset_seen,

  input  logic        me_valid,
  output logic        me_ready,
  input  logic [71:0] me_data,

  output logic        blk_valid,
  input  logic        blk_ready,
  output logic [6:0]  blk_row,
  output logic [6:0]  blk_col,
  output logic        blk_sof,
  output logic        blk_last,
  output logic [6:0]  blk_fg_error,
  output logic [31:0] blk_bg_entry,
  output logic [15:0] blk_tag,
  output logic [6:0]  blk_width,
  output logic [6:0]  blk_height,
  output logic        blk_prev_present,
  output logic [6:0]  blk_fg_high,
  output logic [6:0]  blk_bg_low,
  output logic [2:0]  blk_age_limit,
  output logic [6:0]  blk_age_step
);

  // --------------------------------------------------------------------------
  // Packet fields kept in the skid buffer
  // --------------------------------------------------------------------------

  // The foreground vector is never used, so only these bits are stored.
  typedef struct packed {
    logic        configuration;
    logic        start_of_field;
    logic        end_of_row;
    logic [3:0]  address;
    logic [6:0]  fg_error;
    logic [28:0] background;
  } packet_t;

  localparam logic [3:0] ADDRESS_FG_HIGH   = 4'd0;
  localparam logic [3:0] ADDRESS_BG_LOW    = 4'd1;
  localparam logic [3:0] ADDRESS_AGE_LIMIT = 4'd2;
  localparam logic [3:0] ADDRESS_AGE_STEP  = 4'd3;
  localparam logic [3:0] ADDRESS_WIDTH     = 4'd4;
  localparam logic [3:0] ADDRESS_HEIGHT    = 4'd5;
  localparam logic [3:0] ADDRESS_PREVIOUS  = 4'd6;

  localparam logic [6:0] RESET_FG_HIGH     = 7'd48;
  localparam logic [6:0] RESET_BG_LOW      = 7'd16;
  localparam logic [2:0] RESET_AGE_LIMIT   = 3'd3;
  localparam logic [6:0] RESET_AGE_STEP    = 7'd8;
  localparam logic [6:0] RESET_WIDTH       = 7'd120;
  localparam logic [6:0] RESET_HEIGHT      = 7'd68;

  localparam logic [15:0] MIN_SIZE         = 16'd2;
  localparam logic [15:0] MAX_WIDTH_VALUE  = 16'd120;
  localparam logic [15:0] MAX_HEIGHT_VALUE = 16'd68;

  packet_t     incoming;
  packet_t     buffer_head;
  packet_t     buffer_spare;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;
  logic        head_valid;

  assign incoming.configuration  = me_data[71];
  assign incoming.start_of_field = me_data[70];
  assign incoming.end_of_row     = me_data[69];
  assign incoming.address        = me_data[67:64];
  assign incoming.fg_error       = me_data[35:29];
  assign incoming.background     = me_data[28:0];

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  assign push              = me_valid & me_ready;
  assign head_valid        = (buffer_count != 2'd0);
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else if (flush) begin
      buffer_count <= 2'd0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  // A push only happens with at most one entry held, so the spare is
  // written on every push and read only when two entries are held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_spare <= '0;
    end else begin
      if (pop && buffer_count == 2'd2) begin
        buffer_head <= buffer_spare;
      end else if (push && (buffer_count == 2'd0 || pop)) begin
        buffer_head <= incoming;
      end
      if (push) begin
        buffer_spare <= incoming;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [6:0]  pending_fg_high;
  logic [6:0]  pending_bg_low;
  logic [2:0]  pending_age_limit;
  logic [6:0]  pending_age_step;
  logic [6:0]  pending_width;
  logic [6:0]  pending_height;
  logic        pending_previous;

  logic [6:0]  active_fg_high;
  logic [6:0]  active_bg_low;
  logic [2:0]  active_age_limit;
  logic [6:0]  active_age_step;
  logic [6:0]  active_width;
  logic [6:0]  active_height;

  logic        config_write;
  logic        field_start;

  // A flush empties the buffer, so every configuration packet that it
  // finds writes its register, in the order taken: the head and the entry
  // behind it at once, and one accepted at that edge a cycle later from the
  // spare, which every push writes. Writing that one straight from me_data
  // would put the configuration registers behind the estimator's ports.
  packet_t     write_packet [3];
  logic [2:0]  write_enable;
  logic        late_write;

  assign write_packet[0] = buffer_head;
  assign write_packet[1] = buffer_spare;
  assign write_packet[2] = buffer_spare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_write <= 1'b0;
    end else begin
      late_write <= flush & push & incoming.configuration;
    end
  end

  function automatic logic [6:0] clamp_size(input logic [15:0] value, input logic [15:0] limit);
    if (value < MIN_SIZE) begin
      return MIN_SIZE[6:0];
    end else if (value > limit) begin
      return limit[6:0];
    end
    return value[6:0];
  endfunction

  // pending copy, core reset only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_fg_high   <= RESET_FG_HIGH;
      pending_bg_low    <= RESET_BG_LOW;
      pending_age_limit <= RESET_AGE_LIMIT;
      pending_age_step  <= RESET_AGE_STEP;
      pending_width     <= RESET_WIDTH;
      pending_height    <= RESET_HEIGHT;
      pending_previous  <= 1'b1;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (write_enable[i]) begin
          case (write_packet[i].address)
            ADDRESS_FG_HIGH   : pending_fg_high   <= write_packet[i].background[6:0];
            ADDRESS_BG_LOW    : pending_bg_low    <= write_packet[i].background[6:0];
            ADDRESS_AGE_LIMIT : pending_age_limit <= write_packet[i].background[2:0];
            ADDRESS_AGE_STEP  : pending_age_step  <= write_packet[i].background[6:0];
            ADDRESS_WIDTH     : pending_width     <= clamp_size(write_packet[i].background[15:0],
                                                                MAX_WIDTH_VALUE);
            ADDRESS_HEIGHT    : pending_height    <= clamp_size(write_packet[i].background[15:0],
                                                                MAX_HEIGHT_VALUE);
            ADDRESS_PREVIOUS  : pending_previous  <= write_packet[i].background[0];
            default           : ;
          endcase
        end
      end
    end
  end

  // active copy, core reset only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_fg_high   <= RESET_FG_HIGH;
      active_bg_low    <= RESET_BG_LOW;
      active_age_limit <= RESET_AGE_LIMIT;
      active_age_step  <= RESET_AGE_STEP;
      active_width     <= RESET_WIDTH;
      active_height    <= RESET_HEIGHT;
    end else if (field_start) begin
      active_fg_high   <= pending_fg_high;
      active_bg_low    <= pending_bg_low;
      active_age_limit <= pending_age_limit;
      active_age_step  <= pending_age_step;
      active_width     <= pending_width;
      active_height    <= pending_height;
    end
  end

  // --------------------------------------------------------------------------
  // Field tag
  // --------------------------------------------------------------------------

  logic [15:0] tag_count;

  // The tag survives core resets and flushes, so only the synchronized
  // fabric reset clears it.
  always_ff @(posedge clk) begin
    if (fab_reset_seen) begin
      tag_count <= '0;
    end else if (field_start) begin
      tag_count <= tag_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Position and markers
  // --------------------------------------------------------------------------

  logic        field_open;
  logic        field_complete;
  logic        row_full;
  logic        padding;
  logic [6:0]  row;
  logic [6:0]  col;

  logic        slot_free;
  logic        head_block;
  logic        head_emit;
  logic        emit;
  logic        drop_end_of_row;
  logic        last_column;
  logic        last_row;
  logic        field_end;
  logic        row_end;
  logic        previous_present;
  logic        padding_next;

  assign slot_free       = ~blk_valid;
  assign head_block      = head_valid & ~padding & ~buffer_head.configuration;
  assign head_emit       = head_block & (buffer_head.start_of_field | (field_open & ~row_full));
  assign emit            = slot_free & (padding | head_emit);
  assign field_start     = slot_free & head_emit & buffer_head.start_of_field;
  assign config_write    = head_valid & ~padding & buffer_head.configuration;
  assign write_enable[0] = head_valid & buffer_head.configuration & (~padding | flush);
  assign write_enable[1] = flush & (buffer_count == 2'd2) & buffer_spare.configuration;
  assign write_enable[2] = late_write;
  assign drop_end_of_row = head_block & ~head_emit & field_open & buffer_head.end_of_row;

  assign pop = config_write | (head_block & (~head_emit | slot_free));

  assign last_column = (col == active_width - 7'd1);
  assign last_row    = (row == active_height - 7'd1);
  assign field_end   = last_column & last_row;
  assign row_end     = last_column & (padding | buffer_head.end_of_row);

  assign previous_present = pending_previous & field_complete &
                            (pending_width == active_width) & (pending_height == active_height);

  always_comb begin
    if (field_start) begin
      padding_next = buffer_head.end_of_row;
    end else if (emit && (field_end || row_end)) begin
      padding_next = 1'b0;
    end else if (emit && !last_column) begin
      padding_next = padding | buffer_head.end_of_row;
    end else begin
      padding_next = padding;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding <= 1'b0;
    end else if (flush) begin
      padding <= 1'b0;
    end else begin
      padding <= padding_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open     <= 1'b0;
      field_complete <= 1'b0;
      row_full       <= 1'b0;
      row            <= '0;
      col            <= '0;
    end else if (flush) begin
      field_open     <= 1'b0;
      field_complete <= 1'b0;
      row_full       <= 1'b0;
      row            <= '0;
      col            <= '0;
    end else if (field_start) begin
      field_open     <= 1'b1;
      field_complete <= 1'b0;
      row_full       <= 1'b0;
      row            <= '0;
      col            <= 7'd1;
    end else if (emit) begin
      if (field_end) begin
        field_open     <= 1'b0;
        field_complete <= 1'b1;
      end else if (row_end) begin
        row <= row + 7'd1;
        col <= '0;
      end else if (last_column) begin
        row_full <= 1'b1;
      end else begin
        col <= col + 7'd1;
      end
    end else if (drop_end_of_row) begin
      row_full <= 1'b0;
      row      <= row + 7'd1;
      col      <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Block stream register
  // --------------------------------------------------------------------------

  logic [28:0] blk_background;

  // A block is emitted only into an empty output register, so the update's
  // ready never reaches the emit logic and blocks leave at most every
  // second cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else if (flush) begin
      blk_valid <= 1'b0;
    end else if (emit) begin
      blk_valid <= 1'b1;
    end else if (blk_ready) begin
      blk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_row          <= '0;
      blk_col          <= '0;
      blk_sof          <= 1'b0;
      blk_last         <= 1'b0;
      blk_fg_error     <= '0;
      blk_background   <= '0;
      blk_prev_present <= 1'b0;
    end else if (field_start) begin
      blk_row          <= '0;
      blk_col          <= '0;
      blk_sof          <= 1'b1;
      blk_last         <= 1'b0;
      blk_fg_error     <= buffer_head.fg_error;
      blk_background   <= buffer_head.background;
      blk_prev_present <= previous_present;
    end else if (emit) begin
      blk_row          <= row;
      blk_col          <= col;
      blk_sof          <= 1'b0;
      blk_last         <= field_end;
      blk_fg_error     <= padding ? 7'd0 : buffer_head.fg_error;
      blk_background   <= padding ? ENTRY_EMPTY[31:3] : buffer_head.background;
    end
  end

  // --------------------------------------------------------------------------
  // Estimator ready
  // --------------------------------------------------------------------------

  // Ready stays low while null blocks are inserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      me_ready <= 1'b0;
    end else if (flush) begin
      me_ready <= 1'b0;
    end else begin
      me_ready <= ready_enable & (buffer_count_next != 2'd2) & ~padding_next;
    end
  end

  // --------------------------------------------------------------------------
  // Field values seen by the update
  // --------------------------------------------------------------------------

  assign blk_bg_entry  = {blk_background, 3'd0};
  assign blk_tag       = tag_count;
  assign blk_width     = active_width;
  assign blk_height    = active_height;
  assign blk_fg_high   = active_fg_high;
  assign blk_bg_low    = active_bg_low;
  assign blk_age_limit = active_age_limit;
  assign blk_age_step  = active_age_step;

endmodule
