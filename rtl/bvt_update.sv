// ----------------------------------------------------------------------------
// bvt_update.sv
// Background ageing, confirmation and lookup window
// ----------------------------------------------------------------------------

module bvt_update
  import bvt_pkg::*;
#(
  parameter int CANDIDATES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [6:0]  blk_row,
  input  logic [6:0]  blk_col,
  input  logic        blk_sof,
  input  logic        blk_last,
  input  logic [6:0]  blk_fg_error,
  input  logic [31:0] blk_bg_entry,
  input  logic [15:0] blk_tag,
  input  logic [6:0]  blk_width,
  input  logic [6:0]  blk_height,
  input  logic        blk_prev_present,
  input  logic [6:0]  blk_fg_high,
  input  logic [6:0]  blk_bg_low,
  input  logic [2:0]  blk_age_limit,
  input  logic [6:0]  blk_age_step,

  input  logic        pf_valid,
  output logic        pf_ready,
  input  logic [63:0] pf_beat,
  output logic        pf_field_open,
  output logic [15:0] pf_field_tag,
  output logic [6:0]  pf_field_width,
  output logic [6:0]  pf_field_height,
  output logic        pf_field_use,
  output logic        pf_field_done,

  output logic        bg_wr_valid,
  output logic [6:0]  bg_wr_row,
  output logic [6:0]  bg_wr_col,
  output logic [31:0] bg_wr_entry,

  output logic        win_valid,
  output logic [6:0]  win_first,
  output logic [6:0]  win_last,
  output logic [6:0]  field_width,
  output logic [6:0]  field_height,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [6:0]  res_row,
  output logic [6:0]  res_col,
  output logic [31:0] res_entry,
  output logic        res_keep,
  output logic        res_sof,
  output logic        res_last,
  output logic [15:0] res_tag,
  output logic [6:0]  res_width,
  output logic [6:0]  res_height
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
  // Block register
  // --------------------------------------------------------------------------

  logic        block_valid;
  logic [6:0]  block_row;
  logic [6:0]  block_col;
  logic        block_sof;
  logic        block_last;
  logic        block_confirm;
  logic [28:0] block_background;
  logic [2:0]  block_age_limit;
  logic [6:0]  block_age_step;

  logic        accept;
  logic        confirm;
  logic        advance;
  logic        result_valid;

  assign blk_ready = ~block_valid;
  assign accept    = blk_valid & ~block_valid;

  assign confirm = (blk_fg_error >= blk_fg_high) &
                   (blk_bg_entry[9:3] <= blk_bg_low) &
                   (blk_bg_entry[9:3] != ERROR_EMPTY);

  // The beat of the block is taken in the same cycle that its result is
  // registered, because the prefetch learns of a field only from its SOF.
  assign pf_ready = block_valid & ~result_valid & pf_field_use;
  assign advance  = block_valid & ~result_valid & (~pf_field_use | pf_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (flush) begin
      block_valid <= 1'b0;
    end else if (accept) begin
      block_valid <= 1'b1;
    end else if (advance) begin
      block_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_row        <= '0;
      block_col        <= '0;
      block_sof        <= 1'b0;
      block_last       <= 1'b0;
      block_confirm    <= 1'b0;
      block_background <= '0;
      block_age_limit  <= '0;
      block_age_step   <= '0;
    end else if (accept) begin
      block_row        <= blk_row;
      block_col        <= blk_col;
      block_sof        <= blk_sof;
      block_last       <= blk_last;
      block_confirm    <= confirm;
      block_background <= blk_bg_entry[31:3];
      block_age_limit  <= blk_age_limit;
      block_age_step   <= blk_age_step;
    end
  end

  // --------------------------------------------------------------------------
  // Field descriptor
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_field_tag <= '0;
      field_width  <= '0;
      field_height <= '0;
      pf_field_use <= 1'b0;
    end else if (accept && blk_sof) begin
      pf_field_tag <= blk_tag;
      field_width  <= blk_width;
      field_height <= blk_height;
      pf_field_use <= blk_prev_present;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_field_open <= 1'b0;
      pf_field_done <= 1'b0;
    end else if (flush) begin
      pf_field_open <= 1'b0;
      pf_field_done <= 1'b0;
    end else begin
      pf_field_open <= accept & blk_sof;
      pf_field_done <= accept & blk_last;
    end
  end

  assign pf_field_width  = field_width;
  assign pf_field_height = field_height;

  // --------------------------------------------------------------------------
  // Ageing and confirmation
  // --------------------------------------------------------------------------

  logic [31:0] candidate_0;
  logic [31:0] candidate_1;
  logic [31:0] aged_0;
  logic [31:0] aged_1;
  logic [31:0] kept;
  logic [31:0] result;

  assign candidate_0 = pf_beat[31:0];
  assign candidate_1 = (CANDIDATES > 1) ? pf_beat[63:32] : ENTRY_EMPTY;

  assign aged_0 = age_candidate(candidate_0, block_age_limit, block_age_step);
  assign aged_1 = age_candidate(candidate_1, block_age_limit, block_age_step);

  always_comb begin
    if (!pf_field_use) begin
      kept = ENTRY_EMPTY;
    end else if (aged_0[9:3] <= aged_1[9:3]) begin
      kept = aged_0;
    end else begin
      kept = aged_1;
    end

    if (block_confirm) begin
      result = {block_background, 3'd0};
    end else begin
      result = kept;
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  logic        result_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_fresh <= 1'b0;
      bg_wr_valid  <= 1'b0;
    end else if (flush) begin
      result_valid <= 1'b0;
      result_fresh <= 1'b0;
      bg_wr_valid  <= 1'b0;
    end else begin
      result_fresh <= advance;
      bg_wr_valid  <= result_fresh;
      if (advance) begin
        result_valid <= 1'b1;
      end else if (res_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_row   <= '0;
      res_col   <= '0;
      res_sof   <= 1'b0;
      res_last  <= 1'b0;
      res_entry <= '0;
    end else if (advance) begin
      res_row   <= block_row;
      res_col   <= block_col;
      res_sof   <= block_sof;
      res_last  <= block_last;
      res_entry <= result;
    end
  end

  assign res_valid  = result_valid;
  assign res_keep   = (res_entry[9:3] != ERROR_EMPTY);
  assign res_tag    = pf_field_tag;
  assign res_width  = field_width;
  assign res_height = field_height;

  // The result register is loaded only when empty, so it holds for the
  // two edges after its load and also serves as the write data.
  assign bg_wr_row   = res_row;
  assign bg_wr_col   = res_col;
  assign bg_wr_entry = res_entry;

  // --------------------------------------------------------------------------
  // Lookup window
  // --------------------------------------------------------------------------

  logic       window_hold;
  logic [6:0] row_first;
  logic [6:0] field_first;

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
    end else if (accept && blk_sof) begin
      window_hold <= 1'b1;
    end else if (advance && block_sof) begin
      window_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= '0;
      win_last  <= '0;
    end else if (flush) begin
      win_valid <= 1'b0;
    end else if (accept && blk_sof) begin
      win_valid <= 1'b0;
    end else if (bg_wr_valid && !window_hold) begin
      if (res_last) begin
        win_valid <= 1'b1;
        win_first <= field_first;
        win_last  <= field_height - 7'd1;
      end else if (res_col == 7'd0) begin
        win_valid <= (res_row != 7'd0);
        win_first <= row_first;
        win_last  <= res_row - 7'd1;
      end
    end
  end

endmodule
