// ----------------------------------------------------------------------------
// bvt_project.sv
// Projection, bank requests and scatter ring control
// ----------------------------------------------------------------------------

module bvt_project
  import bvt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  // result stream
  input  logic              res_valid,
  output logic              res_ready,
  input  logic [6:0]        res_row,
  input  logic [6:0]        res_col,
  input  logic [31:0]       res_entry,
  input  logic              res_keep,
  input  logic              res_sof,
  input  logic              res_last,
  input  logic [15:0]       res_tag,
  input  logic [6:0]        res_width,
  input  logic [6:0]        res_height,

  // slot phase and bank requests
  output logic              slot_phase,
  output logic [3:0]        req_valid,
  output logic [3:0][7:0]   req_addr,
  output logic [31:0]       req_entry,

  // field descriptor at the queue head
  output logic              desc_valid,
  output logic [15:0]       desc_tag,
  output logic [6:0]        desc_width,
  output logic [6:0]        desc_height,
  output logic [2:0]        desc_base,
  output logic              desc_closed,
  output logic              desc_complete,
  output logic [6:0]        desc_rows,
  input  logic              desc_pop,

  // ring rows cleared by the drain
  input  logic [7:0]        ring_release
);

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else if (flush) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Field state
  // --------------------------------------------------------------------------

  logic              field_open;
  logic [1:0]        field_index;
  logic [2:0]        field_base;
  logic [6:0]        field_width;
  logic [6:0]        field_height;
  logic [6:0]        source_row;
  logic [2:0]        next_base;
  logic [7:0]        ring_free;

  logic [1:0]        queue_write;
  logic [1:0]        queue_read;
  logic [2:0]        queue_count;

  logic              row_start_ok;
  logic              field_start_ok;
  logic              short_start_ok;

  logic              accept;
  logic              field_cut;
  logic              row_end;
  logic [7:0]        reach_row;
  logic [6:0]        rows_reached;

  logic [2:0]        block_base;
  logic [6:0]        block_width;

  assign block_base   = res_sof ? next_base    : field_base;
  assign block_width  = res_sof ? res_width    : field_width;

  // flow control, one block per even edge
  always_comb begin
    if (res_sof) begin
      res_ready = ~slot_phase & ((res_height < 7'd3) ? short_start_ok : field_start_ok);
    end else if (res_col == 7'd0) begin
      res_ready = ~slot_phase & row_start_ok;
    end else begin
      res_ready = ~slot_phase;
    end
  end

  assign accept    = res_valid & res_ready;
  assign field_cut = ~slot_phase & res_valid & res_sof & field_open;
  assign row_end   = res_col == block_width - 7'd1;

  // rows claimed so far, counting row s+2 of the last source row
  assign reach_row    = {1'b0, source_row} + 8'd3;
  assign rows_reached = (reach_row >= {1'b0, field_height}) ? field_height : reach_row[6:0];

  // Start conditions for the next block, registered from the current flags.
  // A claim or release shows one edge later, which is before the next even
  // edge, and a release seen late only delays a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_ok   <= 1'b0;
      field_start_ok <= 1'b0;
      short_start_ok <= 1'b0;
    end else if (flush) begin
      row_start_ok   <= 1'b0;
      field_start_ok <= 1'b0;
      short_start_ok <= 1'b0;
    end else begin
      row_start_ok   <= (reach_row >= {1'b0, field_height}) | ring_free[field_base + reach_row[2:0]];
      short_start_ok <= ~queue_count[2] & ring_free[next_base] & ring_free[next_base + 3'd1];
      field_start_ok <= ~queue_count[2] & ring_free[next_base] & ring_free[next_base + 3'd1]
                      & ring_free[next_base + 3'd2];
    end
  end

  // --------------------------------------------------------------------------
  // Footprint and bank requests
  // --------------------------------------------------------------------------

  logic signed [10:0] vector_x;
  logic        [10:0] vector_y;
  logic               clamp_high;
  logic               clamp_low;
  logic        [2:0]  row_step;
  logic               row_fraction;
  logic               above_one;
  logic               above_two;
  logic               below_one;
  logic               below_two;
  logic signed [8:0]  col_step;
  logic signed [8:0]  left_col;
  logic signed [8:0]  right_col;
  logic               col_fraction;
  logic               top_inside;
  logic               bottom_inside;
  logic               left_inside;
  logic               right_inside;
  logic [2:0]         top_ring;
  logic [1:0]         bottom_slot;

  assign vector_x = res_entry[31:21];
  assign vector_y = res_entry[20:10];

  // vertical step clamped to two rows
  assign clamp_high   = ~vector_y[10] & (vector_y[9:7] != 3'b000);
  assign clamp_low    =  vector_y[10] & (vector_y[9:7] != 3'b111);
  assign row_step     = clamp_high ? 3'b010 : (clamp_low ? 3'b110 : vector_y[8:6]);
  assign row_fraction = ~clamp_high & ~clamp_low & (vector_y[5:0] != 6'd0);

  // The step is at most two rows, so the field test of a target row is a
  // choice among four compares of the source row.
  assign above_one = res_row != 7'd0;
  assign above_two = res_row[6:1] != 6'd0;
  assign below_one = res_sof | (res_row < field_height - 7'd1);
  assign below_two = res_sof ? (res_height > 7'd2) : (res_row < field_height - 7'd2);

  always_comb begin
    case (row_step)
      3'b110: begin
        top_inside    = above_two;
        bottom_inside = above_one;
      end
      3'b111: begin
        top_inside    = above_one;
        bottom_inside = 1'b1;
      end
      3'b000: begin
        top_inside    = 1'b1;
        bottom_inside = below_one;
      end
      3'b001: begin
        top_inside    = below_one;
        bottom_inside = below_two;
      end
      3'b010: begin
        top_inside    = below_two;
        bottom_inside = 1'b0;
      end
      default: begin
        top_inside    = 1'b0;
        bottom_inside = 1'b0;
      end
    endcase
  end

  assign col_fraction = vector_x[5:0] != 6'd0;
  assign col_step     = {{4{vector_x[10]}}, vector_x[10:6]};
  assign left_col     = $signed({2'b00, res_col}) + col_step;
  assign right_col    = $signed({2'b00, res_col}) + col_step + 9'sd1;
  assign left_inside  = ~left_col[8]  & (left_col[7:0]  < {1'b0, block_width});
  assign right_inside = ~right_col[8] & (right_col[7:0] < {1'b0, block_width}) & col_fraction;

  assign top_ring    = block_base + res_row[2:0] + row_step;
  assign bottom_slot = top_ring[2:1] + 2'(top_ring[0]);

  // bank b = {ring row parity, column parity}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 4'd0;
    end else if (flush) begin
      req_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        req_valid[b] <= accept & res_keep
                      & ((top_ring[0] == b[1]) ? top_inside : (bottom_inside & row_fraction))
                      & ((left_col[0] == b[0]) ? left_inside : right_inside);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && res_keep) begin
      req_entry <= res_entry;
      for (int b = 0; b < 4; b++) begin
        req_addr[b][7:6] <= (top_ring[0] == b[1]) ? top_ring[2:1] : bottom_slot;
        req_addr[b][5:0] <= (left_col[0] == b[0]) ? left_col[6:1] : right_col[6:1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring row claims
  // --------------------------------------------------------------------------

  logic [7:0] claim;

  always_comb begin
    claim = 8'd0;
    if (accept && res_sof) begin
      claim[next_base]        = 1'b1;
      claim[next_base + 3'd1] = 1'b1;
      if (res_height >= 7'd3) begin
        claim[next_base + 3'd2] = 1'b1;
      end
    end else if (accept && res_col == 7'd0 && below_two) begin
      claim[field_base + res_row[2:0] + 3'd2] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_free <= 8'd0;
    end else if (flush) begin
      ring_free <= 8'd0;
    end else begin
      ring_free <= (ring_free & ~claim) | ring_release;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_open   <= 1'b0;
      field_index  <= 2'd0;
      field_base   <= 3'd0;
      field_width  <= 7'd0;
      field_height <= 7'd0;
      source_row   <= 7'd0;
      next_base    <= 3'd0;
    end else if (flush) begin
      field_open   <= 1'b0;
      field_index  <= 2'd0;
      field_base   <= 3'd0;
      field_width  <= 7'd0;
      field_height <= 7'd0;
      source_row   <= 7'd0;
      next_base    <= 3'd0;
    end else if (accept && res_sof) begin
      field_open   <= 1'b1;
      field_index  <= queue_write;
      field_base   <= next_base;
      field_width  <= res_width;
      field_height <= res_height;
      source_row   <= 7'd0;
      next_base    <= next_base + res_height[2:0];
    end else if (accept) begin
      field_open   <= ~res_last;
      source_row   <= res_row;
    end else if (field_cut) begin
      field_open   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row completion
  // --------------------------------------------------------------------------

  // Row and close events travel two slots so that they take effect once the
  // insertion writes of the same block have landed.
  logic        event_rows [2];
  logic [6:0]  event_count [2];
  logic        event_close [2];
  logic [1:0]  event_index [2];
  logic [6:0]  open_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_rows  <= '{default: 1'b0};
      event_close <= '{default: 1'b0};
      event_count <= '{default: 7'd0};
      event_index <= '{default: 2'd0};
      open_rows   <= 7'd0;
    end else if (flush) begin
      event_rows  <= '{default: 1'b0};
      event_close <= '{default: 1'b0};
      event_count <= '{default: 7'd0};
      event_index <= '{default: 2'd0};
      open_rows   <= 7'd0;
    end else if (!slot_phase) begin
      event_rows[0]  <= accept & row_end;
      event_count[0] <= (res_row == 7'd0) ? 7'd0 : res_row - 7'd1;
      event_close[0] <= field_cut | (accept & res_last);
      event_index[0] <= field_index;
      event_rows[1]  <= event_rows[0];
      event_count[1] <= event_count[0];
      event_close[1] <= event_close[0];
      event_index[1] <= event_index[0];
      if (event_close[1]) begin
        open_rows <= 7'd0;
      end else if (event_rows[1]) begin
        open_rows <= event_count[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Field descriptor queue
  // --------------------------------------------------------------------------

  logic [3:0][15:0] queue_tag;
  logic [3:0][6:0]  queue_width;
  logic [3:0][6:0]  queue_height;
  logic [3:0][2:0]  queue_base;
  logic [3:0]       queue_closed;
  logic [3:0]       queue_complete;
  logic [3:0][6:0]  queue_rows;
  logic             queue_push;

  assign queue_push = accept & res_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else if (flush) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read  <= queue_read + 2'(desc_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(desc_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_closed <= 4'd0;
    end else if (flush) begin
      queue_closed <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_closed[queue_write] <= 1'b0;
      end
      if (!slot_phase && event_close[1]) begin
        queue_closed[event_index[1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_tag[queue_write]      <= res_tag;
      queue_width[queue_write]    <= res_width;
      queue_height[queue_write]   <= res_height;
      queue_base[queue_write]     <= next_base;
      queue_complete[queue_write] <= 1'b0;
    end
    if (accept && res_last) begin
      queue_complete[field_index] <= 1'b1;
      queue_rows[field_index]     <= field_height;
    end else if (field_cut) begin
      queue_rows[field_index]     <= rows_reached;
    end
  end

  assign desc_valid    = queue_count != 3'd0;
  assign desc_tag      = queue_tag[queue_read];
  assign desc_width    = queue_width[queue_read];
  assign desc_height   = queue_height[queue_read];
  assign desc_base     = queue_base[queue_read];
  assign desc_closed   = queue_closed[queue_read];
  assign desc_complete = queue_complete[queue_read];
  assign desc_rows     = queue_closed[queue_read] ? queue_rows[queue_read] : open_rows;

endmodule
