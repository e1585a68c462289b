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
  input  logic                              scan_en,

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
  output logic [3:0][7:0]                   drain_addr,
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
    DRAIN_ROWS,
    DRAIN_SETTLE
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

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------

  // Local copy of the slot phase, following the rule of the project unit.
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
  // Descriptor capture
  // --------------------------------------------------------------------------

  logic          head_valid;
  logic          head_closed;
  logic          head_complete;
  logic [6:0]    head_rows;
  logic [15:0]   head_tag;
  logic [6:0]    head_width;
  logic [6:0]    head_height;
  logic [2:0]    head_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      head_closed   <= 1'b0;
      head_complete <= 1'b0;
      head_rows     <= 7'd0;
    end else if (flush) begin
      head_valid    <= 1'b0;
      head_closed   <= 1'b0;
      head_complete <= 1'b0;
      head_rows     <= 7'd0;
    end else begin
      head_valid    <= desc_valid;
      head_closed   <= desc_closed;
      head_complete <= desc_complete;
      head_rows     <= desc_rows;
    end
  end

  always_ff @(posedge clk) begin
    head_tag    <= desc_tag;
    head_width  <= desc_width;
    head_height <= desc_height;
    head_base   <= desc_base;
  end

  // --------------------------------------------------------------------------
  // Row scan
  // --------------------------------------------------------------------------

  drain_state_t  state;
  drain_state_t  state_next;
  logic [6:0]    row_index;
  logic [6:0]    row_next;
  logic [5:0]    pair_index;
  logic [5:0]    pair_next;
  logic          pop_next;

  drain_item_t       issue_item;
  logic [3:0]        issue_banks;
  logic [7:0]        issue_addr;
  drain_item_t [2:0] item_stage;

  logic [1:0]    entry_full;
  logic          second_beat;
  logic          credit;

  logic [2:0]    ring_row;
  logic [5:0]    pair_last;
  logic          row_last;

  assign ring_row  = head_base + row_index[2:0];
  assign pair_last = 6'((head_width - 7'd1) >> 1);
  assign row_last  = pair_index == pair_last;

  // An issue needs a buffer entry for every item that has not yet been
  // written out. An entry whose second beat leaves at this edge is free.
  assign credit = ({1'b0, item_stage[1].occupy} + {1'b0, entry_full[0]} + {1'b0, entry_full[1]}
                   - {1'b0, second_beat}) <= 2'd1;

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
        if (head_valid && credit) begin
          issue_item.occupy = 1'b1;
          issue_item.header = 1'b1;
          issue_item.single = 1'b1;
          state_next        = DRAIN_ROWS;
          row_next          = 7'd0;
          pair_next         = 6'd0;
        end
      end

      DRAIN_ROWS: begin
        if (row_index < head_rows) begin
          if (credit) begin
            issue_banks        = ring_row[0] ? 4'b1100 : 4'b0011;
            issue_item.occupy  = 1'b1;
            issue_item.parity  = ring_row[0];
            issue_item.single  = head_width[0] & row_last;
            issue_item.last    = head_complete & row_last & (row_index == head_height - 7'd1);
            issue_item.row_end = row_last;
            issue_item.ring    = ring_row;
            if (row_last) begin
              row_next  = row_index + 7'd1;
              pair_next = 6'd0;
            end else begin
              pair_next = pair_index + 6'd1;
            end
          end
        end else if (head_closed) begin
          if (head_complete) begin
            pop_next   = 1'b1;
            state_next = DRAIN_SETTLE;
          end else if (credit) begin
            issue_item.occupy = 1'b1;
            issue_item.close  = 1'b1;
            issue_item.single = 1'b1;
            issue_item.last   = 1'b1;
            pop_next          = 1'b1;
            state_next        = DRAIN_SETTLE;
          end
        end
      end

      // the descriptor registers show the next head one slot after a pop
      DRAIN_SETTLE: begin
        state_next = DRAIN_HEADER;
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
    end else if (flush) begin
      state      <= DRAIN_INIT;
      row_index  <= 7'd0;
      pair_index <= 6'd0;
      desc_pop   <= 1'b0;
    end else if (slot_phase) begin
      state      <= state_next;
      row_index  <= row_next;
      pair_index <= pair_next;
      desc_pop   <= pop_next;
    end else begin
      desc_pop   <= 1'b0;
    end
  end

  // The banks span the height of the scatter column, so each gets read
  // request and address registers of its own. The keep attribute stops
  // synthesis from merging the equal copies again.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_request
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_req[bank] <= 1'b0;
      end else if (flush) begin
        drain_req[bank] <= 1'b0;
      end else if (slot_phase) begin
        drain_req[bank] <= issue_banks[bank];
      end else begin
        drain_req[bank] <= 1'b0;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (slot_phase) begin
        drain_addr[bank] <= issue_addr;
      end
    end
  end

  // item pipeline, stage 0 is the read request, stage 2 meets the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_stage <= '0;
    end else if (flush) begin
      item_stage <= '0;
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

  logic [1:0][63:0] entry_even;
  logic [1:0][63:0] entry_odd;
  logic [1:0]       entry_single;
  logic [1:0]       entry_last;
  logic [1:0]       take_low;
  logic [1:0]       take_high;
  logic [1:0]       take_fixed;
  logic [1:0]       take_hold;
  logic [1:0]       take_odd_hold;
  logic             write_slot;
  logic             read_slot;
  logic [63:0]      fixed_beat;

  logic [3:0][63:0] bank_beat;

  for (genvar b = 0; b < 4; b++) begin : gen_bank_beat
    if (CANDIDATES == 2) begin : gen_pair
      assign bank_beat[b] = {drain_rdata[b][1], drain_rdata[b][0]};
    end else begin : gen_single
      assign bank_beat[b] = {ENTRY_EMPTY, drain_rdata[b][0]};
    end
  end

  assign fixed_beat = item_stage[2].header
                    ? {head_height, head_width, 8'd0, HEADER_MARK, head_tag, 6'd0, HEADER_MARK}
                    : {ENTRY_EMPTY, ENTRY_EMPTY};

  // load selects, registered with stage 2 of the item they load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_low      <= 2'd0;
      take_high     <= 2'd0;
      take_fixed    <= 2'd0;
      take_hold     <= 2'd3;
      take_odd_hold <= 2'd3;
      write_slot    <= 1'b0;
    end else if (flush) begin
      take_low      <= 2'd0;
      take_high     <= 2'd0;
      take_fixed    <= 2'd0;
      take_hold     <= 2'd3;
      take_odd_hold <= 2'd3;
      write_slot    <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        take_low[i]      <= item_stage[1].occupy & (write_slot == i[0])
                          & ~item_stage[1].header & ~item_stage[1].close & ~item_stage[1].parity;
        take_high[i]     <= item_stage[1].occupy & (write_slot == i[0])
                          & ~item_stage[1].header & ~item_stage[1].close & item_stage[1].parity;
        take_fixed[i]    <= item_stage[1].occupy & (write_slot == i[0])
                          & (item_stage[1].header | item_stage[1].close);
        take_hold[i]     <= ~(item_stage[1].occupy & (write_slot == i[0]));
        take_odd_hold[i] <= ~(item_stage[1].occupy & (write_slot == i[0])
                              & ~item_stage[1].header & ~item_stage[1].close);
      end
      write_slot <= write_slot ^ item_stage[2].occupy;
    end
  end

  // The selects are one-hot registers, so each entry bit is a plain
  // and-or of four sources.
  // An entry loads only when its hold select is low, so the hold selects
  // gate the clocks of its two halves. A header or close beat loads the
  // even half alone.
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic even_clk;
    logic odd_clk;

    bvt_clock_gate u_gate_even (
      .clk       (clk),
      .enable    (~take_hold[i]),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    bvt_clock_gate u_gate_odd (
      .clk       (clk),
      .enable    (~take_odd_hold[i]),
      .scan_en   (scan_en),
      .gated_clk (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      entry_even[i]   <= ({64{take_low[i]}}   & bank_beat[0])
                       | ({64{take_high[i]}}  & bank_beat[2])
                       | ({64{take_fixed[i]}} & fixed_beat);
      entry_single[i] <= item_stage[2].single;
      entry_last[i]   <= item_stage[2].last;
    end

    always_ff @(posedge odd_clk) begin
      entry_odd[i] <= ({64{take_low[i]}}  & bank_beat[1])
                    | ({64{take_high[i]}} & bank_beat[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Egress write
  // --------------------------------------------------------------------------

  // The room flag does not yet count a beat written at this edge, so a new
  // entry starts only after an edge without a write. The second beat of a
  // started entry always has room.
  logic       start;
  logic       pop;
  logic       second_next;
  logic       read_slot_next;
  logic [3:0] beat_select;
  logic [3:0] beat_select_next;

  assign start = entry_full[read_slot] & ~second_beat & ~eg_wr_valid & eg_room2;
  assign pop   = second_beat | (start & entry_single[read_slot]);

  assign second_next    = start & ~entry_single[read_slot];
  assign read_slot_next = read_slot ^ pop;

  // one-hot beat select for the next edge, index {slot, odd half}
  always_comb begin
    beat_select_next = 4'd0;
    beat_select_next[{read_slot_next, second_next}] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full  <= 2'd0;
      read_slot   <= 1'b0;
      second_beat <= 1'b0;
      beat_select <= 4'd1;
      eg_wr_valid <= 1'b0;
    end else if (flush) begin
      entry_full  <= 2'd0;
      read_slot   <= 1'b0;
      second_beat <= 1'b0;
      beat_select <= 4'd1;
      eg_wr_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (take_low[i] || take_high[i] || take_fixed[i]) begin
          entry_full[i] <= 1'b1;
        end else if (pop && read_slot == i[0]) begin
          entry_full[i] <= 1'b0;
        end
      end
      read_slot   <= read_slot_next;
      second_beat <= second_next;
      beat_select <= beat_select_next;
      eg_wr_valid <= second_beat | start;
    end
  end

  always_ff @(posedge clk) begin
    eg_wr_beat <= ({64{beat_select[0]}} & entry_even[0])
                | ({64{beat_select[1]}} & entry_odd[0])
                | ({64{beat_select[2]}} & entry_even[1])
                | ({64{beat_select[3]}} & entry_odd[1]);
    eg_wr_last <= entry_last[read_slot] & (second_beat | entry_single[read_slot]);
  end

endmodule
