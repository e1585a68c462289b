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
  input  logic              scan_en,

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

  // bank requests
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

  logic slot_phase;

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
  // Block register
  // --------------------------------------------------------------------------

  // A result is taken into this register whenever it is empty or issues at
  // this edge, and issues at an even edge once its rows are free.
  logic              block_valid;
  logic [6:0]        block_row;
  logic [6:0]        block_col;
  logic [31:0]       block_entry;
  logic              block_keep;
  logic              block_sof;
  logic              block_last;
  logic [15:0]       block_tag;
  logic [6:0]        block_width;
  logic [6:0]        block_height;

  logic              take;
  logic              block_load;
  logic              issue;
  logic              issue_keep;
  logic [3:0]        issue_push;
  logic              field_cut;

  // block_load equals res_ready and keeps the register loads off the port
  assign take       = res_valid & res_ready;
  assign block_load = ~block_valid | issue;

  always_ff @(posedge clk) begin
    if (block_load) begin
      block_row    <= res_row;
      block_col    <= res_col;
      block_entry  <= res_entry;
      block_keep   <= res_keep;
      block_sof    <= res_sof;
      block_last   <= res_last;
      block_tag    <= res_tag;
      block_width  <= res_width;
      block_height <= res_height;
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

  logic              row_end;
  logic [7:0]        reach_row;
  logic [6:0]        rows_reached;

  logic [2:0]        target_base;
  logic [6:0]        target_width;

  assign target_base  = block_sof ? next_base   : field_base;
  assign target_width = block_sof ? block_width : field_width;
  assign row_end      = block_col == target_width - 7'd1;

  // rows claimed so far, counting row s+2 of the last source row
  assign reach_row    = {1'b0, source_row} + 8'd3;
  assign rows_reached = (reach_row >= {1'b0, field_height}) ? field_height : reach_row[6:0];

  // Start conditions from the state after the last even edge. A release seen
  // late only delays a start.
  assign row_start_ok   = (reach_row >= {1'b0, field_height}) | ring_free[field_base + reach_row[2:0]];
  assign short_start_ok = ~queue_count[2] & ring_free[next_base] & ring_free[next_base + 3'd1];
  assign field_start_ok = short_start_ok & ring_free[next_base + 3'd2];

  // start test of the offered result and of the held block, chosen last
  logic              offer_ok;
  logic              held_ok;
  logic              held_valid;
  logic              following_valid;
  logic              following_sof;
  logic              following_issue;

  always_comb begin
    if (res_sof) begin
      offer_ok = (res_height < 7'd3) ? short_start_ok : field_start_ok;
    end else if (res_col == 7'd0) begin
      offer_ok = row_start_ok;
    end else begin
      offer_ok = 1'b1;
    end
  end

  always_comb begin
    if (block_sof) begin
      held_ok = (block_height < 7'd3) ? short_start_ok : field_start_ok;
    end else if (block_col == 7'd0) begin
      held_ok = row_start_ok;
    end else begin
      held_ok = 1'b1;
    end
  end

  assign held_valid      = block_valid & ~issue;
  assign following_valid = take | held_valid;
  assign following_sof   = take ? res_sof : block_sof;
  assign following_issue = slot_phase & (take ? offer_ok : (held_valid & held_ok));

  // decoded enables of the request and queue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_keep <= 1'b0;
      issue_push <= 4'd0;
    end else if (flush) begin
      issue_keep <= 1'b0;
      issue_push <= 4'd0;
    end else begin
      issue_keep <= following_issue & (take ? res_keep : block_keep);
      for (int i = 0; i < 4; i++) begin
        issue_push[i] <= following_issue & following_sof & (queue_write == i[1:0]);
      end
    end
  end

  // issue and cut decided at the odd edge before the even edge they act on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      res_ready   <= 1'b0;
      issue       <= 1'b0;
      field_cut   <= 1'b0;
    end else if (flush) begin
      block_valid <= 1'b0;
      res_ready   <= 1'b0;
      issue       <= 1'b0;
      field_cut   <= 1'b0;
    end else begin
      block_valid <= following_valid;
      res_ready   <= ~following_valid | following_issue;
      issue       <= following_issue;
      field_cut   <= slot_phase & field_open & (take ? res_sof : (held_valid & block_sof));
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

  assign vector_x = block_entry[31:21];
  assign vector_y = block_entry[20:10];

  // vertical step clamped to two rows
  assign clamp_high   = ~vector_y[10] & (vector_y[9:7] != 3'b000);
  assign clamp_low    =  vector_y[10] & (vector_y[9:7] != 3'b111);
  assign row_step     = clamp_high ? 3'b010 : (clamp_low ? 3'b110 : vector_y[8:6]);
  assign row_fraction = ~clamp_high & ~clamp_low & (vector_y[5:0] != 6'd0);

  // The step is at most two rows, so the field test of a target row is a
  // choice among four compares of the source row.
  assign above_one = block_row != 7'd0;
  assign above_two = block_row[6:1] != 6'd0;
  assign below_one = block_sof | (block_row < field_height - 7'd1);
  assign below_two = block_sof ? (block_height > 7'd2) : (block_row < field_height - 7'd2);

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
  assign left_col     = $signed({2'b00, block_col}) + col_step;
  assign right_col    = $signed({2'b00, block_col}) + col_step + 9'sd1;
  assign left_inside  = ~left_col[8]  & (left_col[7:0]  < {1'b0, target_width});
  assign right_inside = ~right_col[8] & (right_col[7:0] < {1'b0, target_width}) & col_fraction;

  assign top_ring    = target_base + block_row[2:0] + row_step;
  assign bottom_slot = top_ring[2:1] + 2'(top_ring[0]);

  // bank b = {ring row parity, column parity}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 4'd0;
    end else if (flush) begin
      req_valid <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        req_valid[b] <= issue & block_keep
                      & ((top_ring[0] == b[1]) ? top_inside : (bottom_inside & row_fraction))
                      & ((left_col[0] == b[0]) ? left_inside : right_inside);
      end
    end
  end

  // Banks that share a row or column parity get equal address bits, and
  // the keep attribute stops synthesis from merging them across banks.
  (* keep *)
  always_ff @(posedge clk) begin
    if (issue_keep) begin
      req_entry <= block_entry;
      for (int b = 0; b < 4; b++) begin
        req_addr[b] <= {(top_ring[0] == b[1]) ? top_ring[2:1] : bottom_slot,
                        (left_col[0] == b[0]) ? left_col[6:1] : right_col[6:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring row claims
  // --------------------------------------------------------------------------

  logic [7:0] claim;

  always_comb begin
    claim = 8'd0;
    if (issue && block_sof) begin
      claim[next_base]        = 1'b1;
      claim[next_base + 3'd1] = 1'b1;
      if (block_height >= 7'd3) begin
        claim[next_base + 3'd2] = 1'b1;
      end
    end else if (issue && block_col == 7'd0 && below_two) begin
      claim[field_base + block_row[2:0] + 3'd2] = 1'b1;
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
    end else if (issue && block_sof) begin
      field_open   <= 1'b1;
      field_index  <= queue_write;
      field_base   <= next_base;
      field_width  <= block_width;
      field_height <= block_height;
      source_row   <= 7'd0;
      next_base    <= next_base + block_height[2:0];
    end else if (issue) begin
      field_open   <= ~block_last;
      source_row   <= block_row;
    end else if (field_cut) begin
      field_open   <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Row completion
  // --------------------------------------------------------------------------

  // Row and close events travel two slots so that they take effect once the
  // insertion writes of the same block have landed.
  logic [1:0]       event_rows;
  logic [1:0][6:0]  event_count;
  logic [1:0]       event_close;
  logic [1:0][1:0]  event_index;
  logic [6:0]  open_rows;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_rows <= '0;
      event_close <= '0;
      event_count <= '0;
      event_index <= '0;
      open_rows   <= 7'd0;
    end else if (flush) begin
      event_rows <= '0;
      event_close <= '0;
      event_count <= '0;
      event_index <= '0;
      open_rows   <= 7'd0;
    end else if (!slot_phase) begin
      event_rows[0]  <= issue & row_end;
      event_count[0] <= (block_row == 7'd0) ? 7'd0 : block_row - 7'd1;
      event_close[0] <= field_cut | (issue & block_last);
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

  assign queue_push = issue & block_sof;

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

  // A descriptor is written once per field, so each queue entry has a
  // clock gate on its push.
  for (genvar i = 0; i < 4; i++) begin : gen_queue_entry
    logic entry_clk;

    bvt_clock_gate u_gate (
      .clk       (clk),
      .enable    (issue_push[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_tag[i]    <= block_tag;
      queue_width[i]  <= block_width;
      queue_height[i] <= block_height;
      queue_base[i]   <= next_base;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (issue_push[i]) begin
        queue_complete[i] <= 1'b0;
      end
    end
    if (issue && block_last) begin
      queue_complete[field_index] <= 1'b1;
      queue_rows[field_index]     <= field_height;
    end else if (field_cut) begin
      queue_rows[field_index]     <= rows_reached;
    end
  end

  // Descriptor registers at the head of the queue. They follow the queue one
  // edge late, and the drain waits a slot after each pop before it looks
  // at the next head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid    <= 1'b0;
      desc_closed   <= 1'b0;
      desc_complete <= 1'b0;
      desc_rows     <= 7'd0;
    end else if (flush) begin
      desc_valid    <= 1'b0;
      desc_closed   <= 1'b0;
      desc_complete <= 1'b0;
      desc_rows     <= 7'd0;
    end else begin
      desc_valid    <= queue_count != 3'd0;
      desc_closed   <= queue_closed[queue_read];
      desc_complete <= queue_complete[queue_read];
      desc_rows     <= queue_closed[queue_read] ? queue_rows[queue_read] : open_rows;
    end
  end

  always_ff @(posedge clk) begin
    desc_tag    <= queue_tag[queue_read];
    desc_width  <= queue_width[queue_read];
    desc_height <= queue_height[queue_read];
    desc_base   <= queue_base[queue_read];
  end

endmodule
