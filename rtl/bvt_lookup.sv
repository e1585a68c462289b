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
  // Stage clocks
  // --------------------------------------------------------------------------

  logic       request_valid;
  logic [5:1] stage_valid;
  logic [6:0] stage_clk;

  bvt_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (ip_req_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[0])
  );

  bvt_clock_gate u_gate_stage_1 (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  for (genvar stage = 2; stage <= 6; stage++) begin : gen_gate
    bvt_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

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

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      request_x <= '0;
      request_y <= '0;
    end else begin
      request_x <= ip_req_x;
      request_y <= ip_req_y;
    end
  end

  // --------------------------------------------------------------------------
  // Window decision and bank addresses
  // --------------------------------------------------------------------------

  logic [3:0] weight_x;
  logic [3:0] weight_y;
  logic [6:0] corner_column;
  logic [6:0] corner_row;
  logic       outside;
  logic       in_window;
  logic       answer;
  logic [5:0] column_address_even;
  logic [5:0] column_address_odd;
  logic [1:0] row_slot_even;
  logic [1:0] row_slot_odd;

  assign {weight_x, corner_column} = corner(request_x, field_width);
  assign {weight_y, corner_row}    = corner(request_y, field_height);

  assign outside   = (request_x[8:2] >= field_width) | (request_y[8:2] >= field_height);
  assign in_window = win_valid & (corner_row >= win_first) & (corner_row < win_last);
  assign answer    = request_valid & ~outside & in_window;

  // Each bank holds the neighbour of its own row and column parity.
  assign column_address_even = corner_column[6:1] + {5'd0, corner_column[0]};
  assign column_address_odd  = corner_column[6:1];
  assign row_slot_even       = corner_row[2:1] + {1'b0, corner_row[0]};
  assign row_slot_odd        = corner_row[2:1];

  assign rd_enable  = {4{answer}};
  assign rd_addr[0] = {row_slot_even, column_address_even};
  assign rd_addr[1] = {row_slot_even, column_address_odd};
  assign rd_addr[2] = {row_slot_odd,  column_address_even};
  assign rd_addr[3] = {row_slot_odd,  column_address_odd};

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
  // L2 neighbour weights
  // --------------------------------------------------------------------------

  logic [3:0]      weight_left;
  logic [3:0]      weight_top;
  logic            answer_2;
  logic [3:0][6:0] weight_2;
  logic            row_parity_2;
  logic            column_parity_2;

  assign weight_left = 4'd8 - weight_x_1;
  assign weight_top  = 4'd8 - weight_y_1;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      answer_2        <= 1'b0;
      weight_2        <= '0;
      row_parity_2    <= 1'b0;
      column_parity_2 <= 1'b0;
    end else begin
      answer_2        <= answer_1;
      weight_2[0]     <= {3'd0, weight_left} * {3'd0, weight_top};
      weight_2[1]     <= {3'd0, weight_x_1}  * {3'd0, weight_top};
      weight_2[2]     <= {3'd0, weight_left} * {3'd0, weight_y_1};
      weight_2[3]     <= {3'd0, weight_x_1}  * {3'd0, weight_y_1};
      row_parity_2    <= row_parity_1;
      column_parity_2 <= column_parity_1;
    end
  end

  // --------------------------------------------------------------------------
  // L3 read data at the blend unit
  // --------------------------------------------------------------------------

  logic             answer_3;
  logic [3:0][6:0]  weight_3;
  logic [3:0][28:0] neighbour_3;

  // neighbour index 2i+j sits in bank {row parity ^ i, column parity ^ j}
  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      answer_3    <= 1'b0;
      weight_3    <= '0;
      neighbour_3 <= '0;
    end else begin
      answer_3 <= answer_2;
      weight_3 <= weight_2;
      for (int index = 0; index < 4; index++) begin
        neighbour_3[index] <= rd_data[{row_parity_2, column_parity_2} ^ 2'(index)][31:3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // L4 empty replacement and weighted products
  // --------------------------------------------------------------------------

  logic [3:0]        empty;
  logic [3:0][28:0]  replaced;
  logic [2:0]        empty_count;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      empty[index] = (neighbour_3[index][6:0] == ERROR_EMPTY);
    end

    // order: horizontal, vertical, diagonal neighbour
    for (int index = 0; index < 4; index++) begin
      if (!empty[index]) begin
        replaced[index] = neighbour_3[index];
      end else if (!empty[index ^ 1]) begin
        replaced[index] = neighbour_3[index ^ 1];
      end else if (!empty[index ^ 2]) begin
        replaced[index] = neighbour_3[index ^ 2];
      end else begin
        replaced[index] = neighbour_3[index ^ 3];
      end
    end

    empty_count = 3'(empty[0]) + 3'(empty[1]) + 3'(empty[2]) + 3'(empty[3]);
  end

  logic signed [3:0][18:0] product_x;
  logic signed [3:0][18:0] product_y;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      product_x[index] = $signed(replaced[index][28:18]) * $signed({1'b0, weight_3[index]});
      product_y[index] = $signed(replaced[index][17:7]) * $signed({1'b0, weight_3[index]});
    end
  end

  logic             answer_4;
  logic [1:0]       empty_count_4;
  logic [3:0][17:0] product_x_4;
  logic [3:0][17:0] product_y_4;
  logic [3:0][12:0] product_error_4;

  // A weighted vector is within -2^16 to 2^16 - 64, so 18 bits hold it.
  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      answer_4        <= 1'b0;
      empty_count_4   <= '0;
      product_x_4     <= '0;
      product_y_4     <= '0;
      product_error_4 <= '0;
    end else begin
      answer_4      <= answer_3 & ~empty_count[2];
      empty_count_4 <= empty_count[1:0];
      for (int index = 0; index < 4; index++) begin
        product_x_4[index]     <= product_x[index][17:0];
        product_y_4[index]     <= product_y[index][17:0];
        product_error_4[index] <= {6'd0, replaced[index][6:0]} * {6'd0, weight_3[index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // L5 sums, error and confidence
  // --------------------------------------------------------------------------

  localparam logic [17:0] ROUND_VECTOR = 18'd32;
  localparam logic [12:0] ROUND_ERROR  = 13'd32;

  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic [12:0] sum_error;
  logic [4:0]  confidence_raw;
  logic [3:0]  confidence;

  // Both vector sums fit in 18 bits, so the additions may wrap.
  assign sum_x     = product_x_4[0] + product_x_4[1] + product_x_4[2] + product_x_4[3] + ROUND_VECTOR;
  assign sum_y     = product_y_4[0] + product_y_4[1] + product_y_4[2] + product_y_4[3] + ROUND_VECTOR;
  assign sum_error = product_error_4[0] + product_error_4[1] + product_error_4[2] + product_error_4[3] + ROUND_ERROR;

  // 15 - (error >> 3) is the inverse of the error's top four bits.
  assign confidence_raw = {1'b0, ~sum_error[12:9]} - {2'b00, empty_count_4, 1'b0};
  assign confidence     = (confidence_raw[4] || confidence_raw == 5'd0) ? 4'd1 : confidence_raw[3:0];

  logic [21:0] vector_5;
  logic [6:0]  error_5;
  logic [3:0]  confidence_5;

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      vector_5     <= '0;
      error_5      <= ERROR_EMPTY;
      confidence_5 <= '0;
    end else if (answer_4) begin
      vector_5     <= {sum_x[16:6], sum_y[16:6]};
      error_5      <= sum_error[12:6];
      confidence_5 <= confidence;
    end else begin
      vector_5     <= '0;
      error_5      <= ERROR_EMPTY;
      confidence_5 <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      ip_rsp_vector     <= '0;
      ip_rsp_error      <= ERROR_EMPTY;
      ip_rsp_confidence <= '0;
    end else begin
      ip_rsp_vector     <= vector_5;
      ip_rsp_error      <= error_5;
      ip_rsp_confidence <= confidence_5;
    end
  end

endmodule
