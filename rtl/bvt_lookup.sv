// ----------------------------------------------------------------------------
// bvt_lookup.sv
// Six-stage background lookup and bilinear blend
// ----------------------------------------------------------------------------

module bvt_lookup
  import bvt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ip_req_valid,
  input  logic [8:0]       ip_req_x,
  input  logic [8:0]       ip_req_y,
  output logic             ip_rsp_valid,
  output logic [21:0]      ip_rsp_vector,
  output logic [6:0]       ip_rsp_error,
  output logic [3:0]       ip_rsp_confidence,

  input  logic             win_valid,
  input  logic [6:0]       win_first,
  input  logic [6:0]       win_last,
  input  logic [6:0]       field_width,
  input  logic [6:0]       field_height,
  input  logic [3:0]       bank_win_valid,
  input  logic [3:0][6:0]  bank_win_first,
  input  logic [3:0][6:0]  bank_win_last,
  input  logic [3:0][6:0]  bank_field_width,
  input  logic [3:0][6:0]  bank_field_height,

  output logic [3:0]       rd_enable,
  output logic [3:0][7:0]  rd_addr,
  input  logic [3:0][31:0] rd_data
);

  // --------------------------------------------------------------------------
  // Neighbourhood corner and weight along one axis
  // --------------------------------------------------------------------------

  // Returns {weight in eighths, corner index}. The corner (p - 2) >>> 2 is
  // formed as ((p + 2) >> 2) - 1 so that the upper limit compares against
  // the field size itself.
  function automatic logic [10:0] corner(
    input logic [8:0] position,
    input logic [6:0] size
  );
    logic [9:0] position_sum;
    logic [7:0] quarter;
    logic [6:0] index;
    logic [3:0] weight;

    position_sum = {1'b0, position} + 10'd2;
    quarter      = position_sum[9:2];

    if (position < 9'd2) begin
      index  = 7'd0;
      weight = 4'd0;
    end else if (quarter >= {1'b0, size}) begin
      index  = size - 7'd2;
      weight = 4'd8;
    end else begin
      index  = quarter[6:0] - 7'd1;
      weight = {1'b0, ~position[1], position[0], 1'b1};
    end

    corner = {weight, index};
  endfunction

  // --------------------------------------------------------------------------
  // Weight recoding
  // --------------------------------------------------------------------------

  // Weights of 0, 1, 3, 5, 7 and 8 are each a sum of at most two signed
  // terms, a in {0, 4, 8} and b in {0, +1, -1}. The blend keeps its sums
  // in carry-save form until the response stage, and all vector sums are
  // exact modulo 2^18, error sums modulo 2^13.
  typedef struct packed {
    logic eight;
    logic four;
    logic plus;
    logic minus;
  } recode_t;

  function automatic recode_t recode(
    input logic [3:0] weight
  );
    recode = '0;
    case (weight)
      4'd1    : recode.plus = 1'b1;
      4'd3    : {recode.four, recode.minus} = 2'b11;
      4'd5    : {recode.four, recode.plus} = 2'b11;
      4'd7    : {recode.eight, recode.minus} = 2'b11;
      4'd8    : recode.eight = 1'b1;
      default : ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  // The request and response registers are port registers. They stay on
  // the ungated clock to keep their skew to the other port registers low.
  logic       request_valid;
  logic [5:1] stage_valid;
  logic [5:1] stage_clk;

  bvt_clock_gate u_gate_stage_1 (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 5; stage++) begin : gen_gate
    bvt_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      stage_valid   <= '0;
      ip_rsp_valid  <= 1'b0;
    end else begin
      request_valid <= ip_req_valid;
      stage_valid   <= {stage_valid[4:1], request_valid};
      ip_rsp_valid  <= stage_valid[5];
    end
  end

  // --------------------------------------------------------------------------
  // L0 request
  // --------------------------------------------------------------------------

  logic [8:0] request_x;
  logic [8:0] request_y;

  // kept apart from the bank copies below
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_x <= '0;
      request_y <= '0;
    end else if (ip_req_valid) begin
      request_x <= ip_req_x;
      request_y <= ip_req_y;
    end
  end

  // --------------------------------------------------------------------------
  // Window decision for the blend
  // --------------------------------------------------------------------------

  logic [3:0] weight_x;
  logic [3:0] weight_y;
  logic [6:0] corner_column;
  logic [6:0] corner_row;
  logic       outside;
  logic       in_window;
  logic       answer;

  assign {weight_x, corner_column} = corner(request_x, field_width);
  assign {weight_y, corner_row}    = corner(request_y, field_height);

  assign outside   = (request_x[8:2] >= field_width) | (request_y[8:2] >= field_height);
  assign in_window = win_valid & (corner_row >= win_first) & (corner_row < win_last);
  assign answer    = request_valid & ~outside & in_window;

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // Every background bank takes the request into registers of its own and
  // forms its own address and read enable from them. One register driving
  // banks a pair apart cannot be repaired for both hold and transition. The
  // keep attribute stops synthesis from merging the copies again.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic        bank_request_valid;
    logic [8:0]  bank_request_x;
    logic [8:0]  bank_request_y;
    logic [10:0] bank_corner_x;
    logic [10:0] bank_corner_y;
    logic [6:0]  bank_column;
    logic [6:0]  bank_row;
    logic        bank_outside;
    logic        bank_in_window;
    logic [5:0]  bank_column_address;
    logic [1:0]  bank_row_slot;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_request_valid <= 1'b0;
      end else begin
        bank_request_valid <= ip_req_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_request_x <= '0;
        bank_request_y <= '0;
      end else if (ip_req_valid) begin
        bank_request_x <= ip_req_x;
        bank_request_y <= ip_req_y;
      end
    end

    assign bank_corner_x = corner(bank_request_x, bank_field_width[bank]);
    assign bank_corner_y = corner(bank_request_y, bank_field_height[bank]);
    assign bank_column   = bank_corner_x[6:0];
    assign bank_row      = bank_corner_y[6:0];

    assign bank_outside   = (bank_request_x[8:2] >= bank_field_width[bank])
                          | (bank_request_y[8:2] >= bank_field_height[bank]);
    assign bank_in_window = bank_win_valid[bank]
                          & (bank_row >= bank_win_first[bank])
                          & (bank_row < bank_win_last[bank]);

    // Each bank holds the neighbour of its own row and column parity.
    if (bank % 2 == 0) begin : gen_column_even
      assign bank_column_address = bank_column[6:1] + {5'd0, bank_column[0]};
    end else begin : gen_column_odd
      assign bank_column_address = bank_column[6:1];
    end

    if (bank / 2 == 0) begin : gen_row_even
      assign bank_row_slot = bank_row[2:1] + {1'b0, bank_row[0]};
    end else begin : gen_row_odd
      assign bank_row_slot = bank_row[2:1];
    end

    assign rd_enable[bank] = bank_request_valid & ~bank_outside & bank_in_window;
    assign rd_addr[bank]   = {bank_row_slot, bank_column_address};
  end

  // --------------------------------------------------------------------------
  // L1 weights
  // --------------------------------------------------------------------------

  logic       answer_1;
  logic [3:0] weight_x_1;
  logic [3:0] weight_y_1;
  logic       row_parity_1;
  logic       column_parity_1;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      answer_1        <= 1'b0;
      weight_x_1      <= '0;
      weight_y_1      <= '0;
      row_parity_1    <= 1'b0;
      column_parity_1 <= 1'b0;
    end else begin
      answer_1        <= answer;
      weight_x_1      <= weight_x;
      weight_y_1      <= weight_y;
      row_parity_1    <= corner_row[0];
      column_parity_1 <= corner_column[0];
    end
  end

  // --------------------------------------------------------------------------
  // L2 weights
  // --------------------------------------------------------------------------

  logic       answer_2;
  logic [3:0] weight_x_2;
  logic [3:0] weight_y_2;
  logic       row_parity_2;
  logic       column_parity_2;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      answer_2        <= 1'b0;
      weight_x_2      <= '0;
      weight_y_2      <= '0;
      row_parity_2    <= 1'b0;
      column_parity_2 <= 1'b0;
    end else begin
      answer_2        <= answer_1;
      weight_x_2      <= weight_x_1;
      weight_y_2      <= weight_y_1;
      row_parity_2    <= row_parity_1;
      column_parity_2 <= column_parity_1;
    end
  end

  // --------------------------------------------------------------------------
  // L3 read data at the blend unit
  // --------------------------------------------------------------------------

  // The read data crosses from the background pair channels in this
  // stage, so only the bank order and the empty flags are formed here.
  logic [3:0] bank_empty;
  logic [1:0] parity_2;

  assign parity_2 = {row_parity_2, column_parity_2};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_empty[bank] = (rd_data[bank][9:3] == ERROR_EMPTY);
    end
  end

  logic             answer_3;
  recode_t          left_code_3;
  recode_t          right_code_3;
  recode_t          top_code_3;
  recode_t          bottom_code_3;
  logic [3:0]       empty_3;
  logic [3:0][28:0] neighbour_3;

  // neighbour index 2i+j sits in bank {row parity ^ i, column parity ^ j}
  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      answer_3    <= 1'b0;
      left_code_3   <= '0;
      right_code_3  <= '0;
      top_code_3    <= '0;
      bottom_code_3 <= '0;
      empty_3     <= '0;
      neighbour_3 <= '0;
    end else begin
      answer_3   <= answer_2;
      left_code_3   <= recode(4'd8 - weight_x_2);
      right_code_3  <= recode(weight_x_2);
      top_code_3    <= recode(4'd8 - weight_y_2);
      bottom_code_3 <= recode(weight_y_2);
      for (int index = 0; index < 4; index++) begin
        empty_3[index]     <= bank_empty[parity_2 ^ 2'(index)];
        neighbour_3[index] <= rd_data[parity_2 ^ 2'(index)][31:3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // L4 empty replacement and horizontal blend
  // --------------------------------------------------------------------------

  // Each neighbour takes the first non-empty one at index offset 0, 1
  // (horizontal), 2 (vertical) or 3 (diagonal).
  logic [3:0][1:0]  source_offset;
  logic [3:0][28:0] replaced;
  logic [2:0]       empty_count;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (!empty_3[index]) begin
        source_offset[index] = 2'd0;
      end else if (!empty_3[index ^ 1]) begin
        source_offset[index] = 2'd1;
      end else if (!empty_3[index ^ 2]) begin
        source_offset[index] = 2'd2;
      end else begin
        source_offset[index] = 2'd3;
      end
    end

    for (int index = 0; index < 4; index++) begin
      replaced[index] = neighbour_3[2'(index) ^ source_offset[index]];
    end

    empty_count = 3'(empty_3[0]) + 3'(empty_3[1]) + 3'(empty_3[2]) + 3'(empty_3[3]);
  end

  // term a, carrying the +1 of a negated term b in its free bit 0
  function automatic logic [17:0] term_a(
    input logic [17:0] value,
    input recode_t     code
  );
    if (code.eight) begin
      term_a = {value[14:0], 3'd0};
    end else if (code.four) begin
      term_a = {value[15:0], 2'd0};
    end else begin
      term_a = '0;
    end
    term_a[0] = code.minus;
  endfunction

  function automatic logic [17:0] term_b(
    input logic [17:0] value,
    input recode_t     code
  );
    if (code.plus) begin
      term_b = value;
    end else if (code.minus) begin
      term_b = ~value;
    end else begin
      term_b = '0;
    end
  endfunction

  // three-to-two carry-save step, {sum, carry}
  function automatic logic [35:0] carry_save(
    input logic [17:0] first,
    input logic [17:0] second,
    input logic [17:0] third
  );
    logic [17:0] sum;
    logic [17:0] carry;

    sum        = first ^ second ^ third;
    carry      = (first & second) | (first & third) | (second & third);
    carry_save = {sum, carry[16:0], 1'b0};
  endfunction

  logic [1:0][2:0][17:0] row_value_left;
  logic [1:0][2:0][17:0] row_value_right;

  // components 0 vx, 1 vy, 2 error, widened to 18 bits
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      row_value_left[row][0]  = 18'($signed(replaced[2*row][28:18]));
      row_value_left[row][1]  = 18'($signed(replaced[2*row][17:7]));
      row_value_left[row][2]  = 18'(replaced[2*row][6:0]);
      row_value_right[row][0] = 18'($signed(replaced[2*row+1][28:18]));
      row_value_right[row][1] = 18'($signed(replaced[2*row+1][17:7]));
      row_value_right[row][2] = 18'(replaced[2*row+1][6:0]);
    end
  end

  // The rounding constant 32 enters as 4 in each row, since the vertical
  // weights add up to 8.
  localparam logic [17:0] ROUND_ROW = 18'd4;

  logic [1:0][2:0][35:0] row_step_1;
  logic [1:0][2:0][35:0] row_step_2;
  logic [1:0][2:0][35:0] row_step_3;

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int part = 0; part < 3; part++) begin
        row_step_1[row][part] = carry_save(term_a(row_value_left[row][part], left_code_3),
                                           term_b(row_value_left[row][part], left_code_3),
                                           term_a(row_value_right[row][part], right_code_3));
        row_step_2[row][part] = carry_save(row_step_1[row][part][35:18],
                                           row_step_1[row][part][17:0],
                                           term_b(row_value_right[row][part], right_code_3));
        row_step_3[row][part] = carry_save(row_step_2[row][part][35:18],
                                           row_step_2[row][part][17:0],
                                           ROUND_ROW);
      end
    end
  end

  logic                  answer_4;
  logic [1:0]            empty_count_4;
  recode_t               top_code_4;
  recode_t               bottom_code_4;
  logic [1:0][2:0][35:0] row_sum_4;

  // row 0 is the top pair (n00, n01), row 1 the bottom pair (n10, n11)
  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      answer_4      <= 1'b0;
      empty_count_4 <= '0;
      top_code_4    <= '0;
      bottom_code_4 <= '0;
      row_sum_4     <= '0;
    end else begin
      answer_4      <= answer_3 & ~(&empty_3);
      empty_count_4 <= empty_count[1:0];
      top_code_4    <= top_code_3;
      bottom_code_4 <= bottom_code_3;
      row_sum_4     <= row_step_3;
    end
  end

  // --------------------------------------------------------------------------
  // L5 vertical blend
  // --------------------------------------------------------------------------

  logic [2:0][7:0][17:0] column_term;
  logic [2:0][35:0]      column_step_1a;
  logic [2:0][35:0]      column_step_1b;
  logic [2:0][35:0]      column_step_2a;
  logic [2:0][35:0]      column_step_2b;
  logic [2:0][35:0]      column_step_3;
  logic [2:0][35:0]      column_step_4;

  always_comb begin
    for (int part = 0; part < 3; part++) begin
      column_term[part][0] = term_a(row_sum_4[0][part][35:18], top_code_4);
      column_term[part][1] = term_b(row_sum_4[0][part][35:18], top_code_4);
      column_term[part][2] = term_a(row_sum_4[0][part][17:0],  top_code_4);
      column_term[part][3] = term_b(row_sum_4[0][part][17:0],  top_code_4);
      column_term[part][4] = term_a(row_sum_4[1][part][35:18], bottom_code_4);
      column_term[part][5] = term_b(row_sum_4[1][part][35:18], bottom_code_4);
      column_term[part][6] = term_a(row_sum_4[1][part][17:0],  bottom_code_4);
      column_term[part][7] = term_b(row_sum_4[1][part][17:0],  bottom_code_4);

      column_step_1a[part] = carry_save(column_term[part][0], column_term[part][1], column_term[part][2]);
      column_step_1b[part] = carry_save(column_term[part][3], column_term[part][4], column_term[part][5]);
      column_step_2a[part] = carry_save(column_step_1a[part][35:18], column_step_1a[part][17:0],
                                        column_step_1b[part][35:18]);
      column_step_2b[part] = carry_save(column_step_1b[part][17:0], column_term[part][6],
                                        column_term[part][7]);
      column_step_3[part]  = carry_save(column_step_2a[part][35:18], column_step_2a[part][17:0],
                                        column_step_2b[part][35:18]);
      column_step_4[part]  = carry_save(column_step_3[part][35:18], column_step_3[part][17:0],
                                        column_step_2b[part][17:0]);
    end
  end

  logic             answer_5;
  logic [1:0]       empty_count_5;
  logic [2:0][35:0] blend_5;

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      answer_5      <= 1'b0;
      empty_count_5 <= '0;
      blend_5       <= '0;
    end else begin
      answer_5      <= answer_4;
      empty_count_5 <= empty_count_4;
      blend_5       <= column_step_4;
    end
  end

  // --------------------------------------------------------------------------
  // Final sums, confidence and response registers
  // --------------------------------------------------------------------------

  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic [12:0] sum_error;
  logic [4:0]  confidence_raw;
  logic [3:0]  confidence;

  assign sum_x     = blend_5[0][35:18] + blend_5[0][17:0];
  assign sum_y     = blend_5[1][35:18] + blend_5[1][17:0];
  assign sum_error = blend_5[2][30:18] + blend_5[2][12:0];

  // 15 - (error >> 3) is the inverse of the error's top four bits.
  assign confidence_raw = {1'b0, ~sum_error[12:9]} - {2'b00, empty_count_5, 1'b0};
  assign confidence     = (confidence_raw[4] || confidence_raw == 5'd0) ? 4'd1 : confidence_raw[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_rsp_vector     <= '0;
      ip_rsp_error      <= ERROR_EMPTY;
      ip_rsp_confidence <= '0;
    end else if (stage_valid[5]) begin
      if (answer_5) begin
        ip_rsp_vector     <= {sum_x[16:6], sum_y[16:6]};
        ip_rsp_error      <= sum_error[12:6];
        ip_rsp_confidence <= confidence;
      end else begin
        ip_rsp_vector     <= '0;
        ip_rsp_error      <= ERROR_EMPTY;
        ip_rsp_confidence <= '0;
      end
    end
  end

endmodule
