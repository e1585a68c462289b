// ----------------------------------------------------------------------------
// bvt_model.sv
// Untimed reference model of the background vector tracker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package bvt_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int        CANDIDATES   = 2;
  localparam int        MAX_WIDTH    = 120;
  localparam int        MAX_HEIGHT   = 68;
  localparam int        ERROR_EMPTY  = 127;
  localparam int        ERROR_MAX    = 126;
  localparam bit [31:0] EMPTY_ENTRY  = 32'h0000_03F8;
  localparam bit [63:0] CLOSE_BEAT   = {EMPTY_ENTRY, EMPTY_ENTRY};

  // register addresses
  localparam int REGISTER_FG_HIGH   = 0;
  localparam int REGISTER_BG_LOW    = 1;
  localparam int REGISTER_AGE_LIMIT = 2;
  localparam int REGISTER_AGE_STEP  = 3;
  localparam int REGISTER_WIDTH     = 4;
  localparam int REGISTER_HEIGHT    = 5;
  localparam int REGISTER_PREVIOUS  = 6;

  // --------------------------------------------------------------------------
  // Entry functions
  // --------------------------------------------------------------------------

  function automatic int entry_error(bit [31:0] entry);
    return int'(entry[9:3]);
  endfunction

  function automatic bit entry_is_empty(bit [31:0] entry);
    return int'(entry[9:3]) == ERROR_EMPTY;
  endfunction

  function automatic int entry_vx(bit [31:0] entry);
    return int'($signed(entry[31:21]));
  endfunction

  function automatic int entry_vy(bit [31:0] entry);
    return int'($signed(entry[20:10]));
  endfunction

  function automatic bit [63:0] header_beat(int width, int height, bit [15:0] tag);
    bit [63:0] beat;
    beat        = '0;
    beat[63:57] = 7'(height);
    beat[56:50] = 7'(width);
    beat[41:32] = 10'h3FF;
    beat[31:16] = tag;
    beat[9:0]   = 10'h3FF;
    return beat;
  endfunction

  function automatic bit beat_is_header(bit [63:0] beat);
    return beat[41:32] == 10'h3FF && beat[9:0] == 10'h3FF;
  endfunction

  function automatic string entry_text(bit [31:0] entry);
    if (entry == EMPTY_ENTRY)
      return "empty";
    return $sformatf("(%0d,%0d e%0d a%0d)", entry_vx(entry), entry_vy(entry),
                     entry_error(entry), entry[2:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Lookup answer
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit [21:0] vector;
    bit [6:0]  error;
    bit [3:0]  confidence;
  } lookup_answer_t;

  localparam lookup_answer_t NO_ANSWER = '{vector: '0, error: 7'd127, confidence: 4'd0};

  function automatic string answer_text(lookup_answer_t answer);
    return $sformatf("vx %0d vy %0d error %0d confidence %0d",
                     $signed(answer.vector[21:11]), $signed(answer.vector[10:0]),
                     answer.error, answer.confidence);
  endfunction

  // --------------------------------------------------------------------------
  // Field: background and scatter lists of one field
  // --------------------------------------------------------------------------

  class bvt_field;
    int        number;
    bit [15:0] tag;
    int        width;
    int        height;
    bit        present;
    bit        complete;
    int        last_source_row;
    bit [31:0] background [MAX_HEIGHT][MAX_WIDTH];
    bit [31:0] scatter    [MAX_HEIGHT][MAX_WIDTH][CANDIDATES];

    function new(int number, bit [15:0] tag, int width, int height);
      this.number           = number;
      this.tag              = tag;
      this.width            = width;
      this.height           = height;
      this.present          = 1'b0;
      this.complete         = 1'b0;
      this.last_source_row  = 0;
      foreach (background[row, column]) begin
        background[row][column] = EMPTY_ENTRY;
        for (int slot = 0; slot < CANDIDATES; slot++)
          scatter[row][column][slot] = EMPTY_ENTRY;
      end
    endfunction

    function bit [63:0] block_beat(int row, int column);
      return {scatter[row][column][1], scatter[row][column][0]};
    endfunction

    // Insertion of one projected entry into a target list
    function void insert(int row, int column, bit [31:0] entry);
      int error;
      error = entry_error(entry);

      for (int slot = 0; slot < CANDIDATES; slot++) begin
        bit [31:0] held;
        held = scatter[row][column][slot];
        if (!entry_is_empty(held) && held[31:10] == entry[31:10]) begin
          if (error < entry_error(held)) begin
            int position;
            scatter[row][column][slot] = entry;
            position = slot;
            while (position > 0 &&
                   error < entry_error(scatter[row][column][position-1])) begin
              scatter[row][column][position]   = scatter[row][column][position-1];
              scatter[row][column][position-1] = entry;
              position--;
            end
          end
          return;
        end
      end

      for (int slot = 0; slot < CANDIDATES; slot++) begin
        if (entry_error(scatter[row][column][slot]) > error) begin
          for (int move = CANDIDATES - 1; move > slot; move--)
            scatter[row][column][move] = scatter[row][column][move-1];
          scatter[row][column][slot] = entry;
          return;
        end
      end
    endfunction

    // Projection of a result into its footprint
    function void project(int row, int column, bit [31:0] entry);
      int x;
      int y;
      int vy;
      int base_column;
      int base_row;
      int spans_column;
      int spans_row;

      vy = entry_vy(entry);
      if (vy < -128)
        vy = -128;
      if (vy > 128)
        vy = 128;

      x            = 64 * column + entry_vx(entry);
      y            = 64 * row + vy;
      base_column  = x >>> 6;
      base_row     = y >>> 6;
      spans_column = int'((x & 63) != 0);
      spans_row    = int'((y & 63) != 0);

      for (int i = 0; i <= spans_row; i++) begin
        for (int j = 0; j <= spans_column; j++) begin
          int target_row;
          int target_column;
          target_row    = base_row + i;
          target_column = base_column + j;
          if (target_row >= 0 && target_row < height &&
              target_column >= 0 && target_column < width)
            insert(target_row, target_column, entry);
        end
      end
    endfunction

    // Answer of a lookup at sub-block (x, y) with window rows first to last
    function lookup_answer_t lookup(int x, int y, int first_row, int last_row);
      lookup_answer_t answer;
      bit [31:0]      neighbour [4];
      bit [31:0]      replaced  [4];
      int             weight    [4];
      int             order     [4][3];
      int             column0;
      int             row0;
      int             weight_x;
      int             weight_y;
      int             empty_count;
      int             sum_vx;
      int             sum_vy;
      int             sum_error;
      int             confidence;

      if (first_row > last_row)
        return NO_ANSWER;
      if (x >= 4 * width || y >= 4 * height)
        return NO_ANSWER;

      column0  = (x - 2) >>> 2;
      weight_x = 2 * ((x - 2) & 3) + 1;
      if (column0 < 0) begin
        column0  = 0;
        weight_x = 0;
      end else if (column0 > width - 2) begin
        column0  = width - 2;
        weight_x = 8;
      end

      row0     = (y - 2) >>> 2;
      weight_y = 2 * ((y - 2) & 3) + 1;
      if (row0 < 0) begin
        row0     = 0;
        weight_y = 0;
      end else if (row0 > height - 2) begin
        row0     = height - 2;
        weight_y = 8;
      end

      if (row0 < first_row || row0 + 1 > last_row)
        return NO_ANSWER;

      neighbour[0] = background[row0][column0];
      neighbour[1] = background[row0][column0+1];
      neighbour[2] = background[row0+1][column0];
      neighbour[3] = background[row0+1][column0+1];

      weight[0] = (8 - weight_x) * (8 - weight_y);
      weight[1] = weight_x * (8 - weight_y);
      weight[2] = (8 - weight_x) * weight_y;
      weight[3] = weight_x * weight_y;

      // horizontal, vertical, then diagonal neighbour
      order[0] = '{1, 2, 3};
      order[1] = '{0, 3, 2};
      order[2] = '{3, 0, 1};
      order[3] = '{2, 1, 0};

      empty_count = 0;
      for (int n = 0; n < 4; n++) begin
        replaced[n] = neighbour[n];
        if (entry_is_empty(neighbour[n])) begin
          empty_count++;
          for (int k = 2; k >= 0; k--)
            if (!entry_is_empty(neighbour[order[n][k]]))
              replaced[n] = neighbour[order[n][k]];
        end
      end
      if (empty_count == 4)
        return NO_ANSWER;

      sum_vx    = 0;
      sum_vy    = 0;
      sum_error = 0;
      for (int n = 0; n < 4; n++) begin
        sum_vx    += weight[n] * entry_vx(replaced[n]);
        sum_vy    += weight[n] * entry_vy(replaced[n]);
        sum_error += weight[n] * entry_error(replaced[n]);
      end

      answer.vector[21:11] = 11'((sum_vx + 32) >>> 6);
      answer.vector[10:0]  = 11'((sum_vy + 32) >>> 6);
      answer.error         = 7'((sum_error + 32) >> 6);
      confidence           = 15 - (int'(answer.error) >> 3) - 2 * empty_count;
      answer.confidence    = 4'(confidence < 1 ? 1 : confidence);
      return answer;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Frame: the beats that one field writes to the fabric
  // --------------------------------------------------------------------------

  class bvt_frame;
    int        field_number;
    bit        present;
    bit        closed;
    int        rows;
    bit [63:0] beats [$];

    function new(bvt_field field);
      field_number = field.number;
      present      = field.present;
      closed       = 1'b0;
      rows         = 0;
      beats.push_back(header_beat(field.width, field.height, field.tag));
    endfunction

    function void add_rows(bvt_field field, int row_count);
      for (; rows < row_count; rows++)
        for (int column = 0; column < field.width; column++)
          beats.push_back(field.block_beat(rows, column));
    endfunction

    function bit is_last(int position);
      return closed && position == beats.size() - 1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Window event: the window a background write sets
  // --------------------------------------------------------------------------

  class bvt_window_event;
    bvt_field field;
    int       first_row;
    int       last_row;
    int       null_offset;
    bit       opens_field;

    function new(bvt_field field, int first_row, int last_row, int null_offset,
                 bit opens_field);
      this.field       = field;
      this.first_row   = first_row;
      this.last_row    = last_row;
      this.null_offset = null_offset;
      this.opens_field = opens_field;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class bvt_model;

    // pending and active configuration
    int pending_fg_high;
    int pending_bg_low;
    int pending_age_limit;
    int pending_age_step;
    int pending_width;
    int pending_height;
    bit pending_previous;
    int fg_high;
    int bg_low;
    int age_limit;
    int age_step;
    bit previous;

    // fields and positions
    bit [15:0] tag_counter;
    int        field_count;
    bvt_field  field;
    bvt_frame  frame;
    bvt_field  previous_field;
    bit        field_open;
    int        next_row;
    int        next_column;
    bit        fabric_held;

    // outputs to the testbench
    bvt_frame        frames [$];
    bvt_window_event events [$];

    // how the last packet passed the ingress: a block that reached the
    // update, and the null blocks inserted after it
    bit              packet_updated;
    int              packet_nulls;

    // statistics
    int blocks_processed;
    int null_blocks;
    int blocks_dropped;
    int confirmations;
    int fields_complete;
    int fields_short;
    int fields_present;

    function new();
      tag_counter      = '0;
      field_count      = 0;
      field            = null;
      frame            = null;
      previous_field   = null;
      field_open       = 1'b0;
      next_row         = 0;
      next_column      = 0;
      fabric_held      = 1'b0;
      blocks_processed = 0;
      null_blocks      = 0;
      blocks_dropped   = 0;
      packet_updated   = 1'b0;
      packet_nulls     = 0;
      confirmations    = 0;
      fields_complete  = 0;
      fields_short     = 0;
      fields_present   = 0;
      restore_registers();
    endfunction

    function void restore_registers();
      pending_fg_high   = 48;
      pending_bg_low    = 16;
      pending_age_limit = 3;
      pending_age_step  = 8;
      pending_width     = 120;
      pending_height    = 68;
      pending_previous  = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration packets
    // ------------------------------------------------------------------------

    function void write_register(int address, bit [15:0] value);
      case (address)
        REGISTER_FG_HIGH:   pending_fg_high   = int'(value[6:0]);
        REGISTER_BG_LOW:    pending_bg_low    = int'(value[6:0]);
        REGISTER_AGE_LIMIT: pending_age_limit = int'(value[2:0]);
        REGISTER_AGE_STEP:  pending_age_step  = int'(value[6:0]);
        REGISTER_WIDTH:     pending_width     = limit(int'(value), 2, MAX_WIDTH);
        REGISTER_HEIGHT:    pending_height    = limit(int'(value), 2, MAX_HEIGHT);
        REGISTER_PREVIOUS:  pending_previous  = value[0];
        default:            ;
      endcase
    endfunction

    static function int limit(int value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Field open and close
    // ------------------------------------------------------------------------

    function void add_event(int first_row, int last_row, int null_offset, bit opens_field);
      bvt_window_event window_event;
      window_event = new(field, first_row, last_row, null_offset, opens_field);
      events.push_back(window_event);
    endfunction

    function void open_field();
      bit present;

      fg_high   = pending_fg_high;
      bg_low    = pending_bg_low;
      age_limit = pending_age_limit;
      age_step  = pending_age_step;
      previous  = pending_previous;

      tag_counter++;
      field_count++;

      present = previous && previous_field != null && previous_field.complete &&
                previous_field.width == pending_width &&
                previous_field.height == pending_height;

      field = new(field_count, tag_counter, pending_width, pending_height);
      field.present = present;
      if (present)
        fields_present++;
      else
        previous_field = null;

      frame = new(field);
      frames.push_back(frame);

      field_open  = 1'b1;
      next_row    = 0;
      next_column = 0;
      add_event(0, -1, 0, 1'b1);
    endfunction

    function void close_field_short();
      int rows;

      rows = field.last_source_row + 3;
      if (rows > field.height)
        rows = field.height;
      frame.add_rows(field, rows);
      frame.beats.push_back(CLOSE_BEAT);
      frame.closed = 1'b1;
      fields_short++;
      previous_field = field;
      field_open     = 1'b0;
    endfunction

    function void close_field_complete();
      field.complete = 1'b1;
      frame.add_rows(field, field.height);
      frame.closed = 1'b1;
      fields_complete++;
      previous_field = field;
      field_open     = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    function bit [31:0] age_candidate(bit [31:0] candidate);
      int new_age;
      int new_error;

      if (entry_is_empty(candidate))
        return EMPTY_ENTRY;
      new_age = int'(candidate[2:0]) + 1;
      if (new_age > age_limit)
        return EMPTY_ENTRY;
      new_error = entry_error(candidate) + age_step;
      if (new_error > ERROR_MAX)
        new_error = ERROR_MAX;
      return {candidate[31:10], 7'(new_error), 3'(new_age)};
    endfunction

    function void process_block(int row, int column, int fg_error,
                                bit [31:0] candidate, int null_offset);
      bit [31:0] propagated [CANDIDATES];
      bit [31:0] aged       [CANDIDATES];
      bit [31:0] kept;
      bit [31:0] result;

      for (int slot = 0; slot < CANDIDATES; slot++) begin
        propagated[slot] = field.present ? previous_field.scatter[row][column][slot]
                                         : EMPTY_ENTRY;
        aged[slot]       = age_candidate(propagated[slot]);
      end

      kept = aged[0];
      for (int slot = 1; slot < CANDIDATES; slot++)
        if (entry_error(aged[slot]) < entry_error(kept))
          kept = aged[slot];

      if (fg_error >= fg_high && entry_error(candidate) <= bg_low &&
          !entry_is_empty(candidate)) begin
        result = {candidate[31:3], 3'd0};
        confirmations++;
      end else begin
        result = kept;
      end

      field.background[row][column] = result;
      if (!entry_is_empty(result))
        field.project(row, column, result);

      // a row is final once the source row two below it is done
      field.last_source_row = row;
      if (column == field.width - 1)
        frame.add_rows(field, row - 1);
      blocks_processed++;

      if (column == 0 && row > 0)
        add_event(row > 6 ? row - 6 : 0, row - 1, null_offset, 1'b0);

      if (row == field.height - 1 && column == field.width - 1) begin
        close_field_complete();
        add_event(field.height > 6 ? field.height - 6 : 0, field.height - 1, null_offset, 1'b0);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Estimator packets
    // ------------------------------------------------------------------------

    function void accept(bit [71:0] packet);
      bit        start;
      bit        end_of_row;
      int        row;
      int        column;
      bit [31:0] candidate;

      packet_updated = 1'b0;
      packet_nulls   = 0;
      if (packet[71]) begin
        write_register(int'(packet[67:64]), packet[15:0]);
        return;
      end

      // Blocks taken after rst_fab_n falls are dropped until its release, so
      // an SOF block taken then opens no field.
      if (fabric_held) begin
        blocks_dropped++;
        return;
      end

      start      = packet[70];
      end_of_row = packet[69];
      candidate  = {packet[28:18], packet[17:7], packet[6:0], 3'd0};

      if (start) begin
        if (field_open)
          close_field_short();
        open_field();
      end else if (!field_open) begin
        blocks_dropped++;
        return;
      end

      row    = next_row;
      column = next_column;

      if (column < field.width) begin
        process_block(row, column, int'(packet[35:29]), candidate, 0);
        packet_updated = 1'b1;
      end else begin
        blocks_dropped++;
      end

      if (end_of_row) begin
        for (int pad = column + 1; pad < field.width && field_open; pad++) begin
          process_block(row, pad, 0, EMPTY_ENTRY, pad - column);
          null_blocks++;
          packet_nulls++;
        end
        next_row    = row + 1;
        next_column = 0;
      end else begin
        next_column = column + 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void abandon_field();
      field_open     = 1'b0;
      previous_field = null;
    endfunction

    function void core_reset();
      abandon_field();
      restore_registers();
    endfunction

    // The configuration registers are kept, pending writes included.
    function void fabric_reset();
      abandon_field();
      tag_counter = '0;
      fabric_held = 1'b1;
    endfunction

    function void fabric_release();
      fabric_held = 1'b0;
    endfunction

  endclass

endpackage
