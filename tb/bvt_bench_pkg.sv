// ----------------------------------------------------------------------------
// bvt_bench_pkg.sv
// Stimulus, window tracking and frame checking for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package bvt_bench_pkg;

  import bvt_model_pkg::*;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  typedef struct {
    bit [71:0] data;
    int        gap;
  } packet_item_t;

  // In the fabric store, due is the clk_fab edge from which the beat may be
  // returned, and field the number of its frame's field (0 when unknown).
  typedef struct {
    bit [63:0] beat;
    bit        last;
    longint    due;
    int        field;
  } stream_beat_t;

  typedef struct {
    int x;
    int y;
  } position_t;

  // Sub-block rows 270 and 271 lie inside a 68-row field but outside the
  // range of ip_req_y, so no request is made there.
  localparam int Y_RANGE       = 270;

  localparam int STYLE_SCENE   = 0;
  localparam int STYLE_RANDOM  = 1;
  localparam int STYLE_SPARSE  = 2;
  localparam int STYLE_UNIFORM = 3;

  // --------------------------------------------------------------------------
  // Random numbers (own generator, so runs repeat on every simulator)
  // --------------------------------------------------------------------------

  class bvt_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Stimulus: estimator packets and scripted lookups
  // --------------------------------------------------------------------------

  class bvt_stimulus;
    bvt_random    random;
    packet_item_t packets [$];
    position_t    lookups [$];
    int           gap_min;
    int           gap_max;
    int           config_percent;
    int           short_percent;
    int           long_percent;
    int           scene_vx;
    int           scene_vy;
    bit           gap_taken;

    function new(bvt_random random);
      this.random    = random;
      gap_min        = 1;
      gap_max        = 1;
      config_percent = 0;
      short_percent  = 0;
      long_percent   = 0;
      scene_vx       = 0;
      scene_vy       = 0;
      gap_taken      = 1'b0;
    endfunction

    function bit [71:0] junk();
      bit [71:0] value;
      value[31:0]  = random.word();
      value[63:32] = random.word();
      value[71:64] = 8'(random.word());
      return value;
    endfunction

    function bit [71:0] block_packet(bit start, bit end_of_row, int fg_error, int vx, int vy,
                                     int error);
      bit [71:0] packet;
      packet        = junk();
      packet[71]    = 1'b0;
      packet[70]    = start;
      packet[69]    = end_of_row;
      packet[35:29] = 7'(fg_error);
      packet[28:18] = 11'(vx);
      packet[17:7]  = 11'(vy);
      packet[6:0]   = 7'(error);
      return packet;
    endfunction

    function bit [71:0] config_packet(int address, int value);
      bit [71:0] packet;
      packet        = junk();
      packet[71]    = 1'b1;
      packet[67:64] = 4'(address);
      packet[15:0]  = 16'(value);
      return packet;
    endfunction

    function void push(bit [71:0] data, int gap);
      packet_item_t item;
      if (gap_taken && !data[71]) begin
        gap       = gap > 0 ? gap - 1 : 0;
        gap_taken = 1'b0;
      end
      item.data = data;
      item.gap  = gap;
      packets.push_back(item);
    endfunction

    function int gap();
      return random.range(gap_min, gap_max);
    endfunction

    function void push_block(bit start, bit end_of_row, int fg_error, int vx, int vy, int error,
                             int gap);
      push(block_packet(start, end_of_row, fg_error, vx, vy, error), gap);
    endfunction

    function void push_config(int address, int value);
      push(config_packet(address, value), 0);
    endfunction

    // A configuration packet in an idle cycle of the block cadence, taken
    // out of the gap before the next block
    function void push_config_in_gap(int address, int value);
      push_config(address, value);
      gap_taken = 1'b1;
    endfunction

    function void configure_field(int width, int height, bit previous);
      push_config(REGISTER_WIDTH, width);
      push_config(REGISTER_HEIGHT, height);
      push_config(REGISTER_PREVIOUS, int'(previous));
    endfunction

    function void push_random_config();
      int address;
      address = random.range(0, 3);
      if (random.chance(30))
        address = random.range(7, 15);
      case (address)
        REGISTER_FG_HIGH:   push_config(address, random.range(20, 110));
        REGISTER_BG_LOW:    push_config(address, random.range(0, 70));
        REGISTER_AGE_LIMIT: push_config(address, random.range(0, 7));
        REGISTER_AGE_STEP:  push_config(address, random.chance(10) ? 127 : random.range(0, 30));
        default:            push_config(address, random.range(0, 65535));
      endcase
    endfunction

    function void push_thresholds();
      push_config(REGISTER_FG_HIGH, random.range(20, 100));
      push_config(REGISTER_BG_LOW, random.range(0, 60));
      push_config(REGISTER_AGE_LIMIT, random.range(0, 7));
      push_config(REGISTER_AGE_STEP, random.chance(10) ? 127 : random.range(0, 30));
    endfunction

    // The packet is filled here rather than through block_packet, because
    // that nested call returned zero fields when built with Verilator 5.046.
    function bit [71:0] scene_block(bit start, bit end_of_row, int column, int style);
      int        foreground_error;
      int        background_vx;
      int        background_vy;
      int        background_error;
      bit [71:0] packet;

      case (style)
        STYLE_SCENE: begin
          foreground_error = random.chance(50) ? random.range(0, 47) : random.range(48, 127);
          background_vx    = scene_vx + random.range(-3, 3);
          background_vy    = scene_vy + random.range(-3, 3);
          if (random.chance(8)) begin
            background_vx = random.range(-300, 300);
            background_vy = random.range(-200, 200);
          end
          background_error = random.chance(40) ? random.range(0, 16) :
                             random.chance(85) ? random.range(17, 126) : 127;
        end
        STYLE_RANDOM: begin
          foreground_error = random.range(0, 127);
          background_vx    = random.chance(10) ? random.range(-1024, 1023) : random.range(-200, 200);
          background_vy    = random.chance(10) ? random.range(-1024, 1023) : random.range(-200, 200);
          background_error = random.range(0, 127);
        end
        STYLE_SPARSE: begin
          foreground_error = random.chance(35) ? 127 : 0;
          background_vx    = scene_vx + random.range(-40, 40);
          background_vy    = scene_vy + random.range(-40, 40);
          background_error = random.chance(80) ? random.range(0, 16) : 127;
        end
        default: begin
          foreground_error = 127;
          background_vx    = scene_vx + 16 * (column % 3);
          background_vy    = scene_vy;
          background_error = random.range(0, 16);
        end
      endcase

      packet        = junk();
      packet[71]    = 1'b0;
      packet[70]    = start;
      packet[69]    = end_of_row;
      packet[35:29] = 7'(foreground_error);
      packet[28:18] = 11'(background_vx);
      packet[17:7]  = 11'(background_vy);
      packet[6:0]   = 7'(background_error);
      return packet;
    endfunction

    function void push_scene_block(bit start, bit end_of_row, int column, int style, int gap);
      push(scene_block(start, end_of_row, column, style), gap);
    endfunction

    // A field in raster order, rows ending with EOR; short and over-long
    // rows at random. With rows below the height the next SOF cuts the field
    // at a row boundary.
    function void push_rows(int width, int height, int rows, int style);
      for (int row = 0; row < rows; row++) begin
        int end_column;
        end_column = width - 1;
        if (short_percent > 0 && random.chance(short_percent))
          end_column = random.range(0, width - 2);
        else if (long_percent > 0 && random.chance(long_percent))
          end_column = width - 1 + random.range(1, 4);
        for (int column = 0; column <= end_column; column++) begin
          if ((row > 0 || column > 0) && config_percent > 0 && random.chance(config_percent))
            push_random_config();
          push_scene_block(row == 0 && column == 0, column == end_column, column, style, gap());
        end
      end
    endfunction

    function void push_field(int width, int height, int style);
      push_rows(width, height, height, style);
    endfunction

    function void push_lookup(int x, int y);
      position_t position;
      position.x = x;
      position.y = y;
      lookups.push_back(position);
    endfunction

    // First and last sub-blocks of every edge, and positions beyond the field
    function void push_edge_lookups(int width, int height, int row_low, int row_high);
      int y_low;
      int y_high;
      y_low  = row_low == 0 ? 0 : 4 * row_low + 2;
      y_high = row_high == height - 1 ? 4 * height + 1 : 4 * row_high + 1;
      for (int y = y_low; y <= y_high; y++) begin
        if (y >= Y_RANGE && y < 4 * height)
          continue;
        for (int x = 0; x <= 4 * width + 1; x++) begin
          bit edge_x;
          bit edge_y;
          edge_x = x <= 5 || x >= 4 * width - 6;
          edge_y = y <= 5 || y >= 4 * height - 6 || y == y_low || y == y_high;
          if (edge_x || edge_y)
            push_lookup(x, y);
        end
      end
      push_lookup(511, 511);
      push_lookup(4 * width, 0);
      push_lookup(0, 4 * height);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Ingress schedule
  // --------------------------------------------------------------------------

  // Edges at which packets leave the ingress, the update takes blocks and
  // their background writes land. The early schedule assumes that the update
  // never waits. The late one counts every edge with me_ready low as a wait
  // of every packet in flight, which bounds the true edge from above.
  class bvt_ingress_schedule;
    localparam longint IDLE = -1_000_000;

    longint leave;
    longint take;
    int     waited;
    bit     behind;

    function new();
      clear();
    endfunction

    function void clear();
      leave  = IDLE;
      take   = IDLE;
      waited = 0;
      behind = 1'b0;
    endfunction

    static function longint later(longint first, longint second);
      return first > second ? first : second;
    endfunction

    // A write lands three edges after its take, or four in a field with its
    // previous field. The later edge carries on into the fields after such a
    // field until a take follows the one before it by three edges or more.
    // An edge counted as a wait holds the next take and is no idle cycle.
    function longint write_edge(longint take_edge, bit present);
      if (present)
        behind = 1'b1;
      else if (take_edge - take - waited >= 3)
        behind = 1'b0;
      take   = take_edge;
      waited = 0;
      return take_edge + 3 + longint'(behind);
    endfunction

    // take and write edges of an updated block and of the null blocks after it
    function void place(longint accept_edge, bit updated, bit present, int nulls,
                        ref longint takes [$], ref longint writes [$]);
      longint next_take;
      takes.delete();
      writes.delete();
      leave = later(accept_edge + 1, leave + 1);
      if (!updated)
        return;
      leave     = later(leave, take + 1);
      next_take = leave + 1;
      for (int n = 0; n <= nulls; n++) begin
        takes.push_back(next_take);
        writes.push_back(write_edge(next_take, present));
        next_take += 2;
      end
      if (nulls > 0)
        leave = take - 1;
    endfunction

    function void delay(longint low_edge);
      if (leave >= low_edge)
        leave++;
      if (take >= low_edge)
        take++;
      else
        waited++;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Window tracking and lookup check
  // --------------------------------------------------------------------------

  // A window state applies from its move edge on. The move edge is fixed
  // when early_edge equals late_edge. Otherwise a lookup sampled from
  // early_edge to the edge before late_edge may still see the state before,
  // and one sampled at late_edge sees this one.
  class window_state;
    bvt_field field;
    int       first_row;
    int       last_row;
    longint   early_edge;
    longint   late_edge;
    bit       scheduled;
  endclass

  class lookup_request;
    longint         sample_edge;
    int             x;
    int             y;
    bit             answered;
    longint         state_index [$];
    lookup_answer_t answers     [$];
  endclass

  class bvt_window_tracker;
    window_state    states [$];
    longint         base;
    longint         inferred;
    longint         inferred_edge;
    lookup_request  pipe [$];
    bit             known;
    lookup_answer_t held;
    lookup_request  last_request;
    longint         requested;
    longint         checked;
    longint         exact;
    longint         ambiguous;
    longint         with_answer;

    function new();
      base          = 0;
      inferred      = 0;
      inferred_edge = -1;
      known         = 1'b0;
      held          = NO_ANSWER;
      last_request  = null;
      requested     = 0;
      checked       = 0;
      exact         = 0;
      ambiguous     = 0;
      with_answer   = 0;
      add(null, 0, -1, 0, 0, 1'b0);
    endfunction

    function void add(bvt_field field, int first_row, int last_row, longint early_edge,
                      longint late_edge, bit scheduled);
      window_state state;
      state            = new();
      state.field      = field;
      state.first_row  = first_row;
      state.last_row   = last_row;
      state.early_edge = early_edge;
      state.late_edge  = late_edge;
      state.scheduled  = scheduled;
      states.push_back(state);
    endfunction

    function void add_event(bvt_window_event window_event, longint early_edge, longint late_edge);
      add(window_event.field, window_event.first_row, window_event.last_row, early_edge,
          late_edge, 1'b1);
    endfunction

    // me_ready low after edge low_edge, so low at the edge after it: a wait
    // counted there holds every move from low_edge on
    function void delay(longint low_edge);
      foreach (states[index])
        if (states[index].scheduled && states[index].late_edge >= low_edge)
          states[index].late_edge++;
    endfunction

    // The window after edge at_edge is the latest state that has moved. A
    // state that moves before an earlier one never shows, which is the case
    // of a write that lands after the next field's SOF block is taken.
    function void span(longint at_edge, output longint first, output longint last);
      first = base;
      last  = base;
      foreach (states[index]) begin
        if (states[index].late_edge <= at_edge)
          first = base + longint'(index);
        if (states[index].early_edge <= at_edge)
          last = base + longint'(index);
      end
      if (first < inferred)
        first = inferred;
      if (last < first)
        last = first;
    endfunction

    function void prune(longint at_edge);
      longint first;
      longint last;
      span(at_edge, first, last);
      while (base < first && states.size() > 1) begin
        void'(states.pop_front());
        base++;
      end
    endfunction

    function bit settled(longint at_edge);
      foreach (states[index])
        if (states[index].late_edge > at_edge)
          return 1'b0;
      return 1'b1;
    endfunction

    function window_state current(longint at_edge);
      longint first;
      longint last;
      span(at_edge, first, last);
      return states[first - base];
    endfunction

    // oldest sample edge still waiting for its response
    function longint oldest_request(longint at_edge);
      if (pipe.size() > 0 && pipe[0].sample_edge < at_edge)
        return pipe[0].sample_edge;
      return at_edge;
    endfunction

    // A neighbourhood across the top or the bottom edge of a window that
    // moves exactly at this edge, half of them in the last two columns
    function bit boundary_position(bvt_random random, longint at_edge, output position_t position);
      foreach (states[index]) begin
        window_state state;
        int          row;
        int          width;
        state = states[index];
        if (state.field != null && state.last_row > 0 && state.early_edge == at_edge &&
            state.late_edge == at_edge) begin
          width = state.field.width;
          row   = random.chance(50) || state.first_row == 0 ? state.last_row : state.first_row;
          position.y = random.range(4 * row - 2, 4 * row + 1);
          if (row == state.field.height - 1)
            position.y = random.range(4 * row - 2, 4 * row + 3);
          position.x = random.chance(50) ? random.range(4 * width - 6, 4 * width - 1) :
                                           random.range(0, 4 * width - 1);
          return position.y < Y_RANGE;
        end
      end
      return 1'b0;
    endfunction

    // Lookups on the edges of a moving window, mostly inside the settled
    // window, otherwise anywhere
    function position_t random_position(bvt_random random, longint at_edge);
      position_t   position;
      window_state state;
      int          height;

      if (random.chance(60) && boundary_position(random, at_edge, position))
        return position;

      state = current(at_edge);
      if (state.field != null && state.first_row < state.last_row && random.chance(75)) begin
        int low;
        int high;
        height     = state.field.height;
        low        = state.first_row == 0 ? 0 : 4 * state.first_row + 2;
        high       = state.last_row == height - 1 ? 4 * height - 1 : 4 * state.last_row + 1;
        if (high >= Y_RANGE)
          high = Y_RANGE - 1;
        position.x = random.range(0, 4 * state.field.width - 1);
        position.y = random.range(low, high);
      end else begin
        height     = state.field != null ? state.field.height : MAX_HEIGHT;
        position.x = random.range(0, 511);
        position.y = random.chance(80) ? random.range(0, 4 * height + 3) : random.range(0, 511);
        if (position.y >= Y_RANGE && position.y < 4 * height)
          position.y = 4 * height;
      end
      return position;
    endfunction

    function void request(position_t position, longint at_edge, bit answered);
      lookup_request item;
      item             = new();
      item.sample_edge = at_edge;
      item.x           = position.x;
      item.y           = position.y;
      item.answered    = answered;
      requested++;
      pipe.push_back(item);
    endfunction

    // Every answer that the request may get, one for each window it may
    // meet. Worked out at the response, because a wait after the sample edge
    // can still hold a move that was due at it.
    function void expect_answers(lookup_request item);
      longint first;
      longint last;
      span(item.sample_edge, first, last);
      for (longint index = first; index <= last; index++) begin
        window_state    state;
        lookup_answer_t answer;
        state  = states[index - base];
        answer = state.field == null ? NO_ANSWER :
                 state.field.lookup(item.x, item.y, state.first_row, state.last_row);
        item.state_index.push_back(index);
        item.answers.push_back(answer);
      end
    endfunction

    // A core reset sets the outputs to no answer until the next response.
    // The simulation shows that only for a reset edge that follows a
    // release, because the gated output registers see no edge at power-up.
    function void core_reset(bit after_release);
      foreach (pipe[index])
        pipe[index].answered = 1'b0;
      known = after_release;
      held  = NO_ANSWER;
    endfunction

    function string window_text(lookup_request item);
      string text;
      text = "";
      foreach (item.answers[index]) begin
        longint position;
        position = item.state_index[index] - base;
        if (item.state_index[index] < inferred)
          continue;
        if (position >= 0 && states[position].field != null)
          text = {text, $sformatf(" [rows %0d..%0d of field %0d from edge %0d to %0d: %s]",
                                  states[position].first_row, states[position].last_row,
                                  states[position].field.number, states[position].early_edge,
                                  states[position].late_edge, answer_text(item.answers[index]))};
        else
          text = {text, $sformatf(" [%s]", answer_text(item.answers[index]))};
      end
      return text;
    endfunction

    // Check of the response outputs after the edge at_edge; returns an error text
    function string check(longint at_edge, bit in_reset, bit valid, lookup_answer_t got);
      lookup_request item;
      bit            expected_valid;
      bit            matched;
      bit            same;
      longint        matched_index;

      item           = null;
      last_request   = null;
      expected_valid = 1'b0;
      while (pipe.size() > 0 && pipe[0].sample_edge < at_edge - 6)
        void'(pipe.pop_front());
      if (pipe.size() > 0 && pipe[0].sample_edge == at_edge - 6) begin
        item           = pipe.pop_front();
        expected_valid = item.answered;
      end

      if (valid != expected_valid) begin
        if (item == null)
          return $sformatf("ip_rsp_valid %b with no request sampled 6 edges before", valid);
        return $sformatf("ip_rsp_valid %b, expected %b, for lookup (%0d, %0d) sampled at edge %0d",
                         valid, expected_valid, item.x, item.y, item.sample_edge);
      end

      if (!valid) begin
        if (known && got != held)
          return $sformatf("lookup outputs changed to %s without ip_rsp_valid%s", answer_text(got),
                           in_reset ? " during rst_core_n" : "");
        known = 1'b1;
        held  = got;
        return "";
      end

      expect_answers(item);
      matched       = 1'b0;
      same          = 1'b1;
      matched_index = 0;
      foreach (item.answers[index]) begin
        if (item.state_index[index] >= inferred) begin
          if (item.answers[index] != item.answers[item.answers.size() - 1])
            same = 1'b0;
          if (!matched && item.answers[index] == got) begin
            matched       = 1'b1;
            matched_index = item.state_index[index];
          end
        end
      end
      known = 1'b1;
      held  = got;
      if (!matched)
        return $sformatf("lookup (%0d, %0d) sampled at edge %0d answered %s, expected%s%s",
                         item.x, item.y, item.sample_edge, answer_text(got), window_text(item),
                         inferred_edge < 0 ? "" :
                         $sformatf(" (windows before these excluded by the answer to the lookup sampled at edge %0d)",
                                   inferred_edge));

      // the window only moves forward
      if (matched_index > inferred) begin
        inferred      = matched_index;
        inferred_edge = item.sample_edge;
      end

      checked++;
      if (same)
        exact++;
      else
        ambiguous++;
      if (got.confidence != 0)
        with_answer++;
      last_request = item;
      return "";
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Fabric write stream check
  // --------------------------------------------------------------------------

  class bvt_frame_checker;
    bvt_frame     expected [$];
    int           position;
    bit           open;
    bit           cut_active;
    stream_beat_t cut_stream [$];
    bvt_frame     beat_frame;
    longint       beats;
    longint       frames;
    longint       frames_cut;

    function new();
      position         = 0;
      open             = 1'b0;
      cut_active       = 1'b0;
      beat_frame       = null;
      beats            = 0;
      frames           = 0;
      frames_cut       = 0;
    endfunction

    function string beat_text(bit [63:0] beat, bit last);
      if (beat_is_header(beat) && beat[34:32] == 3'd7 && beat[2:0] == 3'd7)
        return $sformatf("header H %0d W %0d tag %0d last %b", beat[63:57], beat[56:50],
                         beat[31:16], last);
      return $sformatf("{%s, %s} last %b", entry_text(beat[63:32]), entry_text(beat[31:0]),
                       last);
    endfunction

    function string position_text(int index);
      if (index == 0)
        return "header";
      return $sformatf("beat %0d", index);
    endfunction

    function string check(bit [63:0] beat, bit last);
      bvt_frame frame;
      string    error;

      beats++;
      error      = "";
      beat_frame = null;

      if (cut_active) begin
        if (open && last && beat == CLOSE_BEAT) begin
          cut_active = 1'b0;
          cut_stream.delete();
          frames_cut++;
          open = 1'b0;
          return "";
        end
        if (cut_stream.size() > 0 &&
            {beat, last} == {cut_stream[0].beat, cut_stream[0].last}) begin
          void'(cut_stream.pop_front());
          if (beat_is_header(beat) && !last)
            open = 1'b1;
          if (last)
            open = 1'b0;
          return "";
        end
        if (open)
          return $sformatf("beat %s in a frame cut by rst_core_n, expected %s or a close beat",
                           beat_text(beat, last),
                           cut_stream.size() > 0 ? beat_text(cut_stream[0].beat, cut_stream[0].last)
                                                 : "nothing more");
        cut_active = 1'b0;
        cut_stream.delete();
      end

      if (expected.size() == 0)
        return $sformatf("unexpected fab_wr beat %s", beat_text(beat, last));

      frame      = expected[0];
      beat_frame = frame;
      if (position >= frame.beats.size())
        return $sformatf("fab_wr beat %s of field %0d before the model had finished its row",
                         beat_text(beat, last), frame.field_number);
      if ({beat, last} != {frame.beats[position], frame.is_last(position)})
        return $sformatf("fab_wr %s of field %0d: got %s, expected %s", position_text(position),
                         frame.field_number, beat_text(beat, last),
                         beat_text(frame.beats[position], frame.is_last(position)));

      if (position == 0)
        open = 1'b1;
      position++;
      if (frame.is_last(position - 1)) begin
        void'(expected.pop_front());
        position = 0;
        open     = 1'b0;
        frames++;
      end
      return "";
    endfunction

    // The egress may still send what was on its way, then closes the frame
    function void core_reset();
      cut_stream.delete();
      foreach (expected[index]) begin
        bvt_frame frame;
        frame = expected[index];
        for (int beat = (index == 0 ? position : 0); beat < frame.beats.size(); beat++) begin
          stream_beat_t record;
          record.beat   = frame.beats[beat];
          record.last   = frame.is_last(beat);
          cut_stream.push_back(record);
        end
      end
      cut_active = 1'b1;
      expected.delete();
      position = 0;
    endfunction

    function void fabric_reset();
      expected.delete();
      cut_stream.delete();
      position   = 0;
      open       = 1'b0;
      cut_active = 1'b0;
    endfunction

    // Everything written, allowing the rows still open in an unfinished field
    function bit done();
      if (expected.size() == 0)
        return 1'b1;
      return expected.size() == 1 && !expected[0].closed && position == expected[0].beats.size();
    endfunction
  endclass

endpackage
