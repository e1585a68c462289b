// ----------------------------------------------------------------------------
// bvt_update.sv
// Background ageing, confirmation and lookup window
// ----------------------------------------------------------------------------

module bvt_update
  import bvt_pkg::*;
#(
  parameter int CANDIDATES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              scan_en,

  input  logic              blk_valid,
  output logic              blk_ready,
  input  logic [6:0]        blk_row,
  input  logic [6:0]        blk_col,
  input  logic              blk_sof,
  input  logic              blk_last,
  input  logic [6:0]        blk_fg_error,
  input  logic [31:0]       blk_bg_entry,
  input  logic [15:0]       blk_tag,
  input  logic [6:0]        blk_width,
  input  logic [6:0]        blk_height,
  input  logic              blk_prev_present,
  input  logic [6:0]        blk_fg_high,
  input  logic [6:0]        blk_bg_low,
  input  logic [2:0]        blk_age_limit,
  input  logic [6:0]        blk_age_step,

  input  logic              pf_valid,
  output logic              pf_ready,
  input  logic [63:0]       pf_beat,
  output logic              pf_field_open,
  output logic [15:0]       pf_field_tag,
  output logic [6:0]        pf_field_width,
  output logic [6:0]        pf_field_height,
  output logic              pf_field_use,
  output logic              pf_field_done,

  output logic [3:0]        bg_wr_valid,
  output logic [3:0][7:0]   bg_wr_addr,
  output logic [3:0][31:0]  bg_wr_entry,

  output logic              win_valid,
  output logic [6:0]        win_first,
  output logic [6:0]        win_last,
  output logic [6:0]        field_width,
  output logic [6:0]        field_height,
  output logic [3:0]        bank_win_valid,
  output logic [3:0][6:0]   bank_win_first,
  output logic [3:0][6:0]   bank_win_last,
  output logic [3:0][6:0]   bank_field_width,
  output logic [3:0][6:0]   bank_field_height,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [6:0]        res_row,
  output logic [6:0]        res_col,
  output logic [31:0]       res_entry,
  output logic              res_keep,
  output logic              res_sof,
  output logic              res_last,
  output logic [15:0]       res_tag,
  output logic [6:0]        res_width,
  output logic [6:0]        res_height
);

  // --------------------------------------------------------------------------
  // Ageing of one propagated candidate
  // --------------------------------------------------------------------------

  function automatic logic [31:0] age_candidate(
    input logic [31:0] candidate,
    input logic [2:0]  age_limit,
    input logic [6:0]  age_step
  );
    logic [3:0] age_next;
    logic [7:0] error_sum;
    logic [6:0] error_next;

    age_next  = {1'b0, candidate[2:0]} + 4'd1;
    error_sum = {1'b0, candidate[9:3]} + {1'b0, age_step};

    if (error_sum > {1'b0, ERROR_MAX}) begin
      error_next = ERROR_MAX;
    end else begin
      error_next = error_sum[6:0];
    end

    if (candidate[9:3] == ERROR_EMPTY || age_next > {1'b0, age_limit}) begin
      age_candidate = ENTRY_EMPTY;
    end else begin
      age_candidate = {candidate[31:10], error_next, age_next[2:0]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  // The ageing and result stages are loaded only while empty. The block
  // register also loads while its block leaves, and blk_ready is a
  // register that announces that case one cycle ahead.
  logic block_valid;
  logic beat_valid;
  logic aged_valid;
  logic result_valid;
  logic block_accept;
  logic field_start;
  logic beat_take;
  logic block_move;
  logic aged_move;
  logic field_use_next;
  logic block_valid_next;
  logic beat_valid_next;
  logic aged_valid_next;

  assign block_accept = blk_valid & blk_ready;
  assign field_start  = block_accept & blk_sof;
  assign beat_take    = pf_valid & pf_ready;
  assign block_move   = block_valid & ~aged_valid & (beat_valid | ~pf_field_use);
  assign aged_move    = aged_valid & ~result_valid;

  assign field_use_next   = field_start ? blk_prev_present : pf_field_use;
  assign block_valid_next = block_accept | (block_valid & ~block_move);
  assign beat_valid_next  = beat_take | (beat_valid & ~block_move);
  assign aged_valid_next  = block_move | (aged_valid & ~aged_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid  <= 1'b0;
      beat_valid   <= 1'b0;
      aged_valid   <= 1'b0;
      result_valid <= 1'b0;
      blk_ready    <= 1'b1;
      pf_ready     <= 1'b0;
    end else if (flush) begin
      block_valid  <= 1'b0;
      beat_valid   <= 1'b0;
      aged_valid   <= 1'b0;
      result_valid <= 1'b0;
      blk_ready    <= 1'b1;
      pf_ready     <= 1'b0;
    end else begin
      block_valid  <= block_valid_next;
      beat_valid   <= beat_valid_next;
      aged_valid   <= aged_valid_next;
      result_valid <= aged_move | (result_valid & ~res_ready);
      blk_ready    <= ~block_valid_next | (~aged_valid_next & (beat_valid_next | ~field_use_next));
      pf_ready     <= field_use_next & block_valid_next & ~beat_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  // Each register group below loads on one enable and is idle in a third
  // or more of the cycles at full rate, so each has a clock gate of its own.
  logic block_clk;
  logic beat_clk;
  logic aged_clk;
  logic result_clk;
  logic field_clk;

  bvt_clock_gate u_gate_block (
    .clk       (clk),
    .enable    (blk_ready),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  bvt_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (pf_ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  bvt_clock_gate u_gate_aged (
    .clk       (clk),
    .enable    (~aged_valid),
    .scan_en   (scan_en),
    .gated_clk (aged_clk)
  );

  bvt_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (~result_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  bvt_clock_gate u_gate_field (
    .clk       (clk),
    .enable    (field_start),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  // --------------------------------------------------------------------------
  // Prefetch beat register
  // --------------------------------------------------------------------------

  // The beat is asked for only while its block is held, because the
  // prefetch offers the beats of a field from the cycle of pf_field_open.
  logic [63:0] beat;

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= pf_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Block register
  // --------------------------------------------------------------------------

  logic        block_sof;
  logic        block_last;
  logic [6:0]  block_row;
  logic [6:0]  block_col;
  logic [6:0]  block_fg_error;
  logic [28:0] block_background;
  logic [6:0]  block_fg_high;
  logic [6:0]  block_bg_low;
  logic [2:0]  block_age_limit;
  logic [6:0]  block_age_step;

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sof        <= 1'b0;
      block_last       <= 1'b0;
      block_row        <= '0;
      block_col        <= '0;
      block_fg_error   <= '0;
      block_background <= '0;
      block_fg_high    <= '0;
      block_bg_low     <= '0;
      block_age_limit  <= '0;
      block_age_step   <= '0;
    end else begin
      block_sof        <= blk_sof;
      block_last       <= blk_last;
      block_row        <= blk_row;
      block_col        <= blk_col;
      block_fg_error   <= blk_fg_error;
      block_background <= blk_bg_entry[31:3];
      block_fg_high    <= blk_fg_high;
      block_bg_low     <= blk_bg_low;
      block_age_limit  <= blk_age_limit;
      block_age_step   <= blk_age_step;
    end
  end

  // --------------------------------------------------------------------------
  // Field descriptor
  // --------------------------------------------------------------------------

  (* keep *)
  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_field_tag <= '0;
      field_width  <= '0;
      field_height <= '0;
      pf_field_use <= 1'b0;
    end else begin
      pf_field_tag <= blk_tag;
      field_width  <= blk_width;
      field_height <= blk_height;
      pf_field_use <= blk_prev_present;
    end
  end

  // The field is reported done once the beat of its last block has been
  // taken, so the prefetch never ends a field ahead of that beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_field_open <= 1'b0;
      pf_field_done <= 1'b0;
    end else if (flush) begin
      pf_field_open <= 1'b0;
      pf_field_done <= 1'b0;
    end else begin
      pf_field_open <= field_start;
      pf_field_done <= block_move & block_last;
    end
  end

  assign pf_field_width  = field_width;
  assign pf_field_height = field_height;

  // --------------------------------------------------------------------------
  // Ageing stage
  // --------------------------------------------------------------------------

  logic [31:0] candidate_0;
  logic [31:0] candidate_1;
  logic        confirm;

  assign candidate_0 = pf_field_use ? beat[31:0] : ENTRY_EMPTY;
  assign candidate_1 = (pf_field_use && CANDIDATES > 1) ? beat[63:32] : ENTRY_EMPTY;

  assign confirm = (block_fg_error >= block_fg_high) &
                   (block_background[6:0] <= block_bg_low) &
                   (block_background[6:0] != ERROR_EMPTY);

  logic [31:0] aged_0;
  logic [31:0] aged_1;
  logic        aged_confirm;
  logic [28:0] aged_background;
  logic        aged_sof;
  logic        aged_last;
  logic [6:0]  aged_row;
  logic [6:0]  aged_col;
  logic [15:0] aged_tag;
  logic [6:0]  aged_width;
  logic [6:0]  aged_height;

  always_ff @(posedge aged_clk or negedge rst_n) begin
    if (!rst_n) begin
      aged_0          <= ENTRY_EMPTY;
      aged_1          <= ENTRY_EMPTY;
      aged_confirm    <= 1'b0;
      aged_background <= '0;
      aged_sof        <= 1'b0;
      aged_last       <= 1'b0;
      aged_row        <= '0;
      aged_col        <= '0;
      aged_tag        <= '0;
      aged_width      <= '0;
      aged_height     <= '0;
    end else begin
      aged_0          <= age_candidate(candidate_0, block_age_limit, block_age_step);
      aged_1          <= age_candidate(candidate_1, block_age_limit, block_age_step);
      aged_confirm    <= confirm;
      aged_background <= block_background;
      aged_sof        <= block_sof;
      aged_last       <= block_last;
      aged_row        <= block_row;
      aged_col        <= block_col;
      aged_tag        <= pf_field_tag;
      aged_width      <= field_width;
      aged_height     <= field_height;
    end
  end

  // --------------------------------------------------------------------------
  // Selection and confirmation stage
  // --------------------------------------------------------------------------

  logic [31:0] kept;
  logic [31:0] result;
  logic        result_keep;

  assign kept = (aged_0[9:3] <= aged_1[9:3]) ? aged_0 : aged_1;

  // An empty kept candidate means both aged candidates are empty.
  assign result      = aged_confirm ? {aged_background, 3'd0} : kept;
  assign result_keep = aged_confirm | (aged_0[9:3] != ERROR_EMPTY) | (aged_1[9:3] != ERROR_EMPTY);

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_row    <= '0;
      res_col    <= '0;
      res_sof    <= 1'b0;
      res_last   <= 1'b0;
      res_entry  <= '0;
      res_keep   <= 1'b0;
      res_tag    <= '0;
      res_width  <= '0;
      res_height <= '0;
    end else begin
      res_row    <= aged_row;
      res_col    <= aged_col;
      res_sof    <= aged_sof;
      res_last   <= aged_last;
      res_entry  <= result;
      res_keep   <= result_keep;
      res_tag    <= aged_tag;
      res_width  <= aged_width;
      res_height <= aged_height;
    end
  end

  assign res_valid = result_valid;

  // --------------------------------------------------------------------------
  // Background write
  // --------------------------------------------------------------------------

  // The result register holds for at least the edge after its load, which
  // is the edge where the write lands.
  logic background_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background_write <= 1'b0;
    end else if (flush) begin
      background_write <= 1'b0;
    end else begin
      background_write <= aged_move;
    end
  end

  // Each bank gets write registers of its own, loaded with the result
  // register, so that no register drives two macros a pair apart.
  logic [1:0] aged_bank;

  assign aged_bank = {aged_row[0], aged_col[0]};

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_write
    logic bank_load;
    logic write_clk;

    assign bank_load = aged_move & (aged_bank == bank[1:0]);

    bvt_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_load),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bg_wr_valid[bank] <= 1'b0;
      end else if (flush) begin
        bg_wr_valid[bank] <= 1'b0;
      end else begin
        bg_wr_valid[bank] <= bank_load;
      end
    end

    always_ff @(posedge write_clk) begin
      bg_wr_addr[bank]  <= {aged_row[2:1], aged_col[6:1]};
      bg_wr_entry[bank] <= result;
    end
  end

  // --------------------------------------------------------------------------
  // Lookup window
  // --------------------------------------------------------------------------

  logic       window_hold;
  logic [6:0] row_first;
  logic [6:0] field_first;
  logic       window_valid_next;
  logic [6:0] window_first_next;
  logic [6:0] window_last_next;
  logic       window_load;
  logic       window_clk;

  assign row_first   = (res_row > 7'd6) ? res_row - 7'd6 : 7'd0;
  assign field_first = (field_height > 7'd6) ? field_height - 7'd6 : 7'd0;

  // Writes of a closed field can still land after the next SOF is
  // registered. They must not reopen the window, so it ignores writes
  // until the new field's SOF block reaches the result register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_hold <= 1'b0;
    end else if (flush) begin
      window_hold <= 1'b0;
    end else if (field_start) begin
      window_hold <= 1'b1;
    end else if (aged_move && aged_sof) begin
      window_hold <= 1'b0;
    end
  end

  always_comb begin
    window_valid_next = win_valid;
    window_first_next = win_first;
    window_last_next  = win_last;
    if (flush || field_start) begin
      window_valid_next = 1'b0;
    end else if (background_write && !window_hold) begin
      if (res_last) begin
        window_valid_next = 1'b1;
        window_first_next = field_first;
        window_last_next  = field_height - 7'd1;
      end else if (res_col == 7'd0) begin
        window_valid_next = (res_row != 7'd0);
        window_first_next = row_first;
        window_last_next  = res_row - 7'd1;
      end
    end
  end

  // The window moves about once a row, so its register and the bank
  // copies are clocked only when it moves.
  assign window_load = flush | field_start
                     | (background_write & ~window_hold & (res_last | (res_col == 7'd0)));

  bvt_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  (* keep *)
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= '0;
      win_last  <= '0;
    end else begin
      win_valid <= window_valid_next;
      win_first <= window_first_next;
      win_last  <= window_last_next;
    end
  end

  // Every background bank reads the window and the field size from copies
  // of its own, placed beside the macro. The keep attribute stops
  // synthesis from merging the copies again.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_window
    (* keep *)
    always_ff @(posedge field_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_field_width[bank]  <= '0;
        bank_field_height[bank] <= '0;
      end else begin
        bank_field_width[bank]  <= blk_width;
        bank_field_height[bank] <= blk_height;
      end
    end

    (* keep *)
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_win_valid[bank] <= 1'b0;
        bank_win_first[bank] <= '0;
        bank_win_last[bank]  <= '0;
      end else begin
        bank_win_valid[bank] <= window_valid_next;
        bank_win_first[bank] <= window_first_next;
        bank_win_last[bank]  <= window_last_next;
      end
    end
  end

endmodule
