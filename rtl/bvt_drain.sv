// ----------------------------------------------------------------------------
// bvt_drain.sv
// Scatter ring clear, row drain and frame beats
// ----------------------------------------------------------------------------

module bvt_drain
  import bvt_pkg::*;
#(
  parameter int CANDIDATES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              flush,
  input  logic                              slot_phase,

  // field descriptor at the queue head
  input  logic                              desc_valid,
  input  logic [15:0]                       desc_tag,
  input  logic [6:0]                        desc_width,
  input  logic [6:0]                        desc_height,
  input  logic [2:0]                        desc_base,
  input  logic                              desc_closed,
  input  logic                              desc_complete,
  input  logic [6:0]                        desc_rows,
  output logic                              desc_pop,
  output logic [7:0]                        ring_release,

  // scatter bank read and clear
  output logic [3:0]                        drain_req,
  output logic [7:0]                        drain_addr,
  input  logic [3:0][CANDIDATES-1:0][31:0]  drain_rdata,

  // egress write side
  output logic                              eg_wr_valid,
  output logic [63:0]                       eg_wr_beat,
  output logic                              eg_wr_last,
  input  logic                              eg_room2,

  output logic                              init_done
);

  typedef enum logic [1:0] {
    DRAIN_INIT,
    DRAIN_HEADER,
    DRAIN_ROWS
  } drain_state_t;

  typedef struct packed {
    logic       occupy;
    logic       header;
    logic       close;
    logic       parity;
    logic       single;
    logic       last;
    logic       row_end;
    logic [2:0] ring;
    logic       init_end;
  } drain_item_t;

  localparam logic [5:0] LAST_PAIR = 6'd59;

  drain_state_t  state;
  drain_state_t  state_next;
  logic [6:0]    row_index;
  logic [6:0]    row_next;
  logic [5:0]    pair_index;
  logic [5:0]    pair_next;
  logic          pop_next;

  drain_item_t   issue_item;
  logic [3:0]    issue_banks;
  logic [7:0]    issue_addr;
  drain_item_t   item_stage [3];

  logic [1:0]    buffer_count;
  logic          buffer_half;
  logic          buffer_write;
  logic          buffer_pop;
  logic          credit;

  // --------------------------------------------------------------------------
  // Row scan
  // --------------------------------------------------------------------------

  logic [2:0]    ring_row;
  logic [5:0]    pair_last;
  logic          row_last;

  assign ring_row  = desc_base + row_index[2:0];
  assign pair_last = 6'((desc_width - 7'd1) >> 1);
  assign row_last  = pair_index == pair_last;

  // An issue needs a buffer entry for every item that has not yet written
  // its first beat. An entry whose first beat leaves at this edge is free
  // before the new item arrives.
  assign credit = ({2'b00, item_stage[1].occupy} + {1'b0, buffer_count} - {2'b00, buffer_write}) <= 3'd1;

  always_comb begin
    state_next  = state;
    row_next    = row_index;
    pair_next   = pair_index;
    pop_next    = 1'b0;
    issue_item  = '0;
    issue_banks = 4'd0;
    issue_addr  = {ring_row[2:1], pair_index};

    case (state)
      DRAIN_INIT: begin
        issue_banks         = 4'hF;
        issue_addr          = {row_index[1:0], pair_index};
        issue_item.init_end = (row_index[1:0] == 2'd3) & (pair_index == LAST_PAIR);
        if (pair_index == LAST_PAIR) begin
          pair_next = 6'd0;
          row_next  = row_index + 7'd1;
        end else begin
          pair_next = pair_index + 6'd1;
        end
        if (issue_item.init_end) begin
          state_next = DRAIN_HEADER;
          row_next   = 7'd0;
        end
      end

      DRAIN_HEADER: begin
        if (desc_valid && credit) begin
          issue_item.occupy = 1'b1;
          issue_item.header = 1'b1;
          issue_item.single = 1'b1;
          state_next        = DRAIN_ROWS;
          row_next          = 7'd0;
          pair_next         = 6'd0;
        end
      end

      DRAIN_ROWS: begin
        if (row_index < desc_rows) begin
          if (credit) begin
            issue_banks        = ring_row[0] ? 4'b1100 : 4'b0011;
            issue_item.occupy  = 1'b1;
            issue_item.parity  = ring_row[0];
            issue_item.single  = desc_width[0] & row_last;
            issue_item.last    = desc_complete & row_last & (row_index == desc_height - 7'd1);
            issue_item.row_end = row_last;
            issue_item.ring    = ring_row;
            if (row_last) begin
              row_next  = row_index + 7'd1;
              pair_next = 6'd0;
            end else begin
              pair_next = pair_index + 6'd1;
            end
          end
        end else if (desc_closed) begin
          if (desc_complete) begin
            pop_next   = 1'b1;
            state_next = DRAIN_HEADER;
          end else if (credit) begin
            issue_item.occupy = 1'b1;
            issue_item.close  = 1'b1;
            issue_item.single = 1'b1;
            issue_item.last   = 1'b1;
            pop_next          = 1'b1;
            state_next        = DRAIN_HEADER;
          end
        end
      end

      default: begin
        state_next = DRAIN_INIT;
      end
    endcase
  end

  // decisions at odd edges, reads at the following even edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= DRAIN_INIT;
      row_index  <= 7'd0;
      pair_index <= 6'd0;
      desc_pop   <= 1'b0;
      drain_req  <= 4'd0;
    end else if (flush) begin
      state      <= DRAIN_INIT;
      row_index  <= 7'd0;
      pair_index <= 6'd0;
      desc_pop   <= 1'b0;
      drain_req  <= 4'd0;
    end else if (slot_phase) begin
      state      <= state_next;
      row_index  <= row_next;
      pair_index <= pair_next;
      desc_pop   <= pop_next;
      drain_req  <= issue_banks;
    end else begin
      desc_pop   <= 1'b0;
      drain_req  <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_phase) begin
      drain_addr <= issue_addr;
    end
  end

  // item pipeline, stage 0 is the read request, stage 2 meets the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_stage <= '{default: '0};
    end else if (flush) begin
      item_stage <= '{default: '0};
    end else begin
      item_stage[0] <= slot_phase ? issue_item : '0;
      item_stage[1] <= item_stage[0];
      item_stage[2] <= item_stage[1];
    end
  end

  // The release follows the clear write of the row's last pair, and the
  // initial clear releases every ring row at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_release <= 8'd0;
      init_done    <= 1'b0;
    end else if (flush) begin
      ring_release <= 8'd0;
      init_done    <= 1'b0;
    end else begin
      if (item_stage[1].init_end) begin
        ring_release <= 8'hFF;
      end else if (item_stage[1].row_end) begin
        ring_release <= 8'd1 << item_stage[1].ring;
      end else begin
        ring_release <= 8'd0;
      end
      init_done <= init_done | item_stage[1].init_end;
    end
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  logic [63:0] incoming_even;
  logic [63:0] incoming_odd;
  logic [63:0] read_even;
  logic [63:0] read_odd;
  logic        incoming;

  logic [63:0] head_even;
  logic [63:0] head_odd;
  logic        head_single;
  logic        head_last;
  logic [63:0] tail_even;
  logic [63:0] tail_odd;
  logic        tail_single;
  logic        tail_last;

  if (CANDIDATES == 2) begin : gen_beat_pair
    assign read_even = {drain_rdata[{item_stage[2].parity, 1'b0}][1], drain_rdata[{item_stage[2].parity, 1'b0}][0]};
    assign read_odd  = {drain_rdata[{item_stage[2].parity, 1'b1}][1], drain_rdata[{item_stage[2].parity, 1'b1}][0]};
  end else begin : gen_beat_single
    assign read_even = {ENTRY_EMPTY, drain_rdata[{item_stage[2].parity, 1'b0}][0]};
    assign read_odd  = {ENTRY_EMPTY, drain_rdata[{item_stage[2].parity, 1'b1}][0]};
  end

  always_comb begin
    if (item_stage[2].header) begin
      incoming_even = {desc_height, desc_width, 8'd0, HEADER_MARK, desc_tag, 6'd0, HEADER_MARK};
    end else if (item_stage[2].close) begin
      incoming_even = {ENTRY_EMPTY, ENTRY_EMPTY};
    end else begin
      incoming_even = read_even;
    end
  end

  assign incoming_odd = read_odd;
  assign incoming     = item_stage[2].occupy;

  // The first beat of an entry waits for room for two, the second follows.
  assign buffer_write = (buffer_count != 2'd0) & (buffer_half | eg_room2);
  assign buffer_pop   = buffer_write & (buffer_half | head_single);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_half  <= 1'b0;
    end else if (flush) begin
      buffer_count <= 2'd0;
      buffer_half  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(incoming) - 2'(buffer_pop);
      buffer_half  <= buffer_write & ~buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop && buffer_count == 2'd2) begin
      head_even   <= tail_even;
      head_odd    <= tail_odd;
      head_single <= tail_single;
      head_last   <= tail_last;
    end else if (incoming && (buffer_count == 2'd0 || (buffer_pop && buffer_count == 2'd1))) begin
      head_even   <= incoming_even;
      head_odd    <= incoming_odd;
      head_single <= item_stage[2].single;
      head_last   <= item_stage[2].last;
    end
    if (incoming && (buffer_count == 2'd2 || (!buffer_pop && buffer_count == 2'd1))) begin
      tail_even   <= incoming_even;
      tail_odd    <= incoming_odd;
      tail_single <= item_stage[2].single;
      tail_last   <= item_stage[2].last;
    end
  end

  assign eg_wr_valid = buffer_write;
  assign eg_wr_beat  = buffer_half ? head_odd : head_even;
  assign eg_wr_last  = head_last & (buffer_half | head_single);

endmodule
