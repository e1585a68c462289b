// ----------------------------------------------------------------------------
// bvt_tb.sv
// Self-checking top-level testbench of the tracker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bvt_tb;

  import bvt_model_pkg::*;
  import bvt_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  RESPONSE_LATENCY   = 6;
  localparam int  SCRUB_CYCLES       = 480;
  localparam int  FABRIC_RESET_REACH = 6;
  localparam int  CORE_RESET_REACH   = 5;
  localparam int  SYNC_STAGES        = 2;
  localparam real EDGE_MARGIN        = 0.05;
  localparam int  RESET_CYCLES       = 40;
  localparam real FABRIC_PERIOD      = 7.5;
  localparam real FABRIC_PHASE       = 2.9;
  localparam real SAMPLE_DELAY       = 1.0;
  localparam real RELEASE_OFFSET     = 0.4;

  // A field has been open in the core for many cycles when its header leaves
  // on fab_wr, so a beat that no field can use waits on fab_rd only for the
  // read pointer's crossing to clk_fab.
  localparam int  DISCARD_WAIT_LIMIT = 8;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_fab;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic        me_valid;
  logic        me_ready;
  logic [71:0] me_data;

  logic        ip_req_valid;
  logic [8:0]  ip_req_x;
  logic [8:0]  ip_req_y;
  logic        ip_rsp_valid;
  logic [21:0] ip_rsp_vector;
  logic [6:0]  ip_rsp_error;
  logic [3:0]  ip_rsp_confidence;

  logic        fab_rd_valid;
  logic        fab_rd_ready;
  logic        fab_rd_last;
  logic [63:0] fab_rd_data;
  logic        fab_wr_valid;
  logic        fab_wr_ready;
  logic        fab_wr_last;
  logic [63:0] fab_wr_data;

  bvt dut (
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .me_valid          (me_valid),
    .me_ready          (me_ready),
    .me_data           (me_data),
    .ip_req_valid      (ip_req_valid),
    .ip_req_x          (ip_req_x),
    .ip_req_y          (ip_req_y),
    .ip_rsp_valid      (ip_rsp_valid),
    .ip_rsp_vector     (ip_rsp_vector),
    .ip_rsp_error      (ip_rsp_error),
    .ip_rsp_confidence (ip_rsp_confidence),
    .fab_rd_valid      (fab_rd_valid),
    .fab_rd_ready      (fab_rd_ready),
    .fab_rd_last       (fab_rd_last),
    .fab_rd_data       (fab_rd_data),
    .fab_wr_valid      (fab_wr_valid),
    .fab_wr_ready      (fab_wr_ready),
    .fab_wr_last       (fab_wr_last),
    .fab_wr_data       (fab_wr_data)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  string               test_name;
  int                  seed;
  int                  max_errors;
  int                  error_count;
  real                 core_period;
  bvt_random           random;
  bvt_random           stimulus_random;
  bvt_model            model;
  bvt_stimulus         stimulus;
  bvt_window_tracker   tracker;
  bvt_ingress_schedule early_schedule;
  bvt_ingress_schedule late_schedule;
  bvt_frame_checker    frame_check;

  // clock edges
  longint            core_edge;
  longint            fabric_edge;
  realtime           core_edge_time;
  realtime           fabric_edge_time;
  bit                checks_armed;

  // resets
  longint            answer_from_edge;
  longint            core_release_edge;
  longint            core_fall_fabric_edge;
  longint            core_seen_fabric_edge;
  longint            fabric_fall_core_edge;

  // estimator stream
  packet_item_t      next_item;
  bit                have_next;
  int                gap_left;
  bit                offering;
  bit [71:0]         offered;
  bit                me_ready_seen;
  longint            blocks_accepted;
  longint            configs_accepted;
  longint            last_accept_edge;
  longint            ready_low_edge;

  // lookups and the workload burst
  int                lookup_percent;
  bit                measuring;
  longint            first_block_edge;
  longint            last_block_edge;
  longint            burst_blocks;
  longint            burst_responses;

  // fabric
  stream_beat_t      store [$];
  bit                read_offering;
  stream_beat_t      read_offered;
  bit                read_ready_seen;
  bit                write_valid_seen;
  bit [63:0]         write_data_seen;
  bit                write_last_seen;
  bit                write_ready_driven;
  int                write_ready_percent;
  int                read_valid_percent;
  int                stall_burst_percent;
  int                write_stall_left;
  int                read_stall_left;
  bit                write_hold;
  bit                read_hold;
  longint            beats_read;
  int                return_delay_min;
  int                return_delay_max;
  bit                store_frame_open;
  int                frames_held;
  int                frames_held_most;
  int                unusable_field;
  int                unusable_below;
  int                unusable_wait;
  int                unusable_wait_most;

  // block (0, 0) of the first frame after a fabric reset
  bit                first_block_armed;
  bit                first_block_next;
  bit [63:0]         first_block_expected;

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------

  function automatic void fail(string reason);
    if (reason == "")
      return;
    error_count++;
    $display("BENCH FAIL %s (at %0t ps, clk_core edge %0d, clk_fab edge %0d)", reason,
             $realtime, core_edge, fabric_edge);
    if (error_count >= max_errors)
      $fatal(1, "stopped after %0d errors", error_count);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_period = 7.407;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("clk_core period %.3f ns", core_period);
    core_edge      = 0;
    core_edge_time = 0;
    clk_core       = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      core_edge++;
      core_edge_time = $realtime;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    fabric_edge      = 0;
    fabric_edge_time = 0;
    clk_fab          = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b1;
      fabric_edge++;
      fabric_edge_time = $realtime;
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Core clock cycle
  // --------------------------------------------------------------------------

  // Runs just after each clk_core edge: account for the transfers of that
  // edge, check the outputs it set, then drive the inputs for the next edge.
  function automatic void core_cycle();
    longint         at_edge;
    lookup_answer_t response;

    at_edge = core_edge;

    // With blocks offered every two cycles and the fabric keeping up, no
    // block of the burst waits, within a field or across a field boundary.
    if (measuring && burst_blocks > 0 && offering && !offered[71] && !me_ready_seen)
      fail($sformatf("block %0d of the full-rate burst held back by me_ready", burst_blocks));

    // A low me_ready may stand for a wait of the update, which holds every
    // packet still in flight for this edge.
    if (me_ready !== 1'b1) begin
      late_schedule.delay(at_edge);
      tracker.delay(at_edge);
    end

    if (offering && me_ready_seen) begin
      accept_packet(offered, at_edge);
      offering = 1'b0;
    end

    if (checks_armed) begin
      response.vector     = ip_rsp_vector;
      response.error      = ip_rsp_error;
      response.confidence = ip_rsp_confidence;
      fail(tracker.check(at_edge, rst_core_n !== 1'b1, ip_rsp_valid === 1'b1, response));
      if (measuring && tracker.last_request != null && burst_blocks > 0 &&
          tracker.last_request.sample_edge >= first_block_edge &&
          tracker.last_request.sample_edge <= last_block_edge)
        burst_responses++;
    end

    // estimator port under reset
    if (checks_armed && me_ready === 1'b1) begin
      if (rst_core_n !== 1'b1)
        fail("me_ready high during rst_core_n");
      else if (at_edge - core_release_edge < SCRUB_CYCLES)
        fail($sformatf("me_ready high %0d edges after rst_core_n rose",
                       at_edge - core_release_edge));
      else if (rst_fab_n !== 1'b1 && at_edge >= fabric_fall_core_edge + FABRIC_RESET_REACH)
        fail("me_ready high during rst_fab_n");
    end
    me_ready_seen = me_ready === 1'b1;
    if (me_ready !== 1'b1 && rst_fab_n !== 1'b1 && ready_low_edge < 0)
      ready_low_edge = at_edge;

    tracker.prune(tracker.oldest_request(at_edge));

    // estimator stream
    if (!offering) begin
      if (!have_next && stimulus.packets.size() > 0) begin
        next_item = stimulus.packets.pop_front();
        have_next = 1'b1;
        gap_left  = next_item.gap;
      end
      if (have_next) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          offering  = 1'b1;
          offered   = next_item.data;
          have_next = 1'b0;
        end
      end
    end
    me_valid = offering;
    me_data  = offering ? offered : {8'(random.word()), random.word(), random.word()};

    // lookup request for the next edge
    ip_req_valid = 1'b0;
    ip_req_x     = 9'(random.word());
    ip_req_y     = 9'(random.word());
    if (stimulus.lookups.size() > 0 || (lookup_percent > 0 && random.chance(lookup_percent))) begin
      position_t position;
      if (stimulus.lookups.size() > 0)
        position = stimulus.lookups.pop_front();
      else
        position = tracker.random_position(random, at_edge + 1);
      ip_req_valid = 1'b1;
      ip_req_x     = 9'(position.x);
      ip_req_y     = 9'(position.y);
      tracker.request(position, at_edge + 1,
                      rst_core_n === 1'b1 && at_edge + 1 >= answer_from_edge);
    end
  endfunction

  function automatic void accept_packet(bit [71:0] packet, longint at_edge);
    longint early_takes [$];
    longint early_writes [$];
    longint late_takes [$];
    longint late_writes [$];
    bit     present;

    last_accept_edge = at_edge;
    if (packet[71])
      configs_accepted++;
    else
      blocks_accepted++;

    if (measuring && !packet[71]) begin
      if (burst_blocks == 0)
        first_block_edge = at_edge;
      last_block_edge = at_edge;
      burst_blocks++;
    end

    model.accept(packet);
    present = model.field != null && model.field.present;
    early_schedule.place(at_edge, model.packet_updated, present, model.packet_nulls, early_takes,
                         early_writes);
    late_schedule.place(at_edge, model.packet_updated, present, model.packet_nulls, late_takes,
                        late_writes);
    while (model.frames.size() > 0)
      frame_check.expected.push_back(model.frames.pop_front());

    // An SOF block empties the window when the update takes it, and the
    // writes of (r, 0) and (H-1, W-1) move it as they land.
    while (model.events.size() > 0) begin
      bvt_window_event window_event;
      int              offset;
      window_event = model.events.pop_front();
      offset       = window_event.null_offset;
      if (window_event.opens_field)
        tracker.add_event(window_event, early_takes[offset], late_takes[offset]);
      else
        tracker.add_event(window_event, early_writes[offset], late_writes[offset]);
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #(SAMPLE_DELAY);
      core_cycle();
    end
  end

  // --------------------------------------------------------------------------
  // Fabric clock cycle
  // --------------------------------------------------------------------------

  function automatic bit next_write_ready();
    if (write_hold)
      return 1'b0;
    if (write_stall_left > 0) begin
      write_stall_left--;
      return 1'b0;
    end
    if (stall_burst_percent > 0 && random.chance(stall_burst_percent)) begin
      write_stall_left = random.range(10, 150);
      return 1'b0;
    end
    return write_ready_percent >= 100 || random.chance(write_ready_percent);
  endfunction

  function automatic bit next_read_valid();
    if (read_hold)
      return 1'b0;
    if (read_stall_left > 0) begin
      read_stall_left--;
      return 1'b0;
    end
    if (stall_burst_percent > 0 && random.chance(stall_burst_percent)) begin
      read_stall_left = random.range(10, 150);
      return 1'b0;
    end
    return read_valid_percent >= 100 || random.chance(read_valid_percent);
  endfunction

  function automatic int random_delay();
    if (return_delay_max > return_delay_min)
      return random.range(return_delay_min, return_delay_max);
    return return_delay_min;
  endfunction

  // Checked at the port, apart from the model, because a model that lost
  // the same configuration write would agree with the design.
  function automatic string check_first_block(bit [63:0] beat, bit last);
    bit header;
    header = beat_is_header(beat) && beat[34:32] == 3'd7 && beat[2:0] == 3'd7;
    if (first_block_next) begin
      first_block_next  = 1'b0;
      first_block_armed = 1'b0;
      if ({beat, last} != {first_block_expected, 1'b0})
        return $sformatf("block (0, 0) of the first frame after rst_fab_n: got %s, expected %s",
                         frame_check.beat_text(beat, last),
                         frame_check.beat_text(first_block_expected, 1'b0));
    end
    if (first_block_armed && header && !last && beat[31:16] == 16'd1)
      first_block_next = 1'b1;
    return "";
  endfunction

  // The fabric is a loopback store: every beat written on fab_wr is returned
  // on fab_rd in order, once.
  function automatic void fabric_cycle();
    longint at_edge;
    at_edge = fabric_edge;

    // a beat that no field can use is taken without delay
    if (read_offering && !read_ready_seen && read_offered.field < unusable_below) begin
      unusable_wait++;
      if (unusable_wait > unusable_wait_most)
        unusable_wait_most = unusable_wait;
      if (checks_armed && unusable_wait > DISCARD_WAIT_LIMIT)
        fail($sformatf("fab_rd beat %s of field %0d not taken for %0d clk_fab edges after field %0d started its frame",
                       frame_check.beat_text(read_offered.beat, read_offered.last),
                       read_offered.field, unusable_wait, unusable_field));
    end else begin
      unusable_wait = 0;
    end

    if (write_valid_seen && write_ready_driven) begin
      stream_beat_t record;
      fail(check_first_block(write_data_seen, write_last_seen));
      fail(frame_check.check(write_data_seen, write_last_seen));
      record.beat  = write_data_seen;
      record.last  = write_last_seen;
      record.due   = at_edge + random_delay();
      record.field = frame_check.beat_frame != null ? frame_check.beat_frame.field_number : 0;
      store.push_back(record);
      if (!store_frame_open) begin
        frames_held++;
        if (frames_held > frames_held_most)
          frames_held_most = frames_held;
        if (frame_check.beat_frame != null) begin
          unusable_field = frame_check.beat_frame.field_number;
          unusable_below = unusable_field - int'(frame_check.beat_frame.present);
        end
      end
      store_frame_open = !write_last_seen;
    end
    if (read_offering && read_ready_seen) begin
      read_offering = 1'b0;
      beats_read++;
      if (read_offered.last)
        frames_held--;
    end

    // an offered write beat holds until it is taken
    if (checks_armed && write_valid_seen && !write_ready_driven &&
        {fab_wr_valid, fab_wr_data, fab_wr_last} !== {1'b1, write_data_seen, write_last_seen})
      fail("fab_wr beat changed or withdrawn before fab_wr_ready");

    // Once the fabric side sees the core flag it loads no word from the FIFO.
    // Until rst_core_n rises the only beat it may still start is a close beat.
    if (checks_armed && rst_core_n !== 1'b1 && rst_fab_n === 1'b1 &&
        at_edge > core_seen_fabric_edge && fab_wr_valid === 1'b1 &&
        (!write_valid_seen || write_ready_driven) &&
        {fab_wr_data, fab_wr_last} !== {CLOSE_BEAT, 1'b1})
      fail($sformatf("fab_wr beat %s started %0d clk_fab edges after rst_core_n fell",
                     frame_check.beat_text(fab_wr_data, fab_wr_last),
                     at_edge - core_fall_fabric_edge));

    // fabric ports under reset
    if (checks_armed && rst_fab_n !== 1'b1) begin
      if (fab_wr_valid !== 1'b0)
        fail("fab_wr_valid high during rst_fab_n");
      if ({fab_wr_last, fab_wr_data} !== '0)
        fail($sformatf("fab_wr beat %s during rst_fab_n", frame_check.beat_text(fab_wr_data, fab_wr_last)));
      if (fab_rd_ready !== 1'b0)
        fail("fab_rd_ready high during rst_fab_n");
    end
    if (checks_armed && rst_core_n !== 1'b1 &&
        at_edge >= core_fall_fabric_edge + CORE_RESET_REACH && fab_rd_ready !== 1'b0)
      fail("fab_rd_ready high during rst_core_n");

    write_valid_seen = fab_wr_valid === 1'b1;
    write_data_seen  = fab_wr_data;
    write_last_seen  = fab_wr_last;
    read_ready_seen  = fab_rd_ready === 1'b1;

    write_ready_driven = rst_fab_n === 1'b1 && next_write_ready();
    fab_wr_ready       = write_ready_driven;

    if (!read_offering && store.size() > 0 && store[0].due <= at_edge + 1 && rst_fab_n === 1'b1 &&
        next_read_valid()) begin
      read_offered  = store.pop_front();
      read_offering = 1'b1;
    end
    fab_rd_valid = read_offering;
    fab_rd_data  = read_offering ? read_offered.beat : {random.word(), random.word()};
    fab_rd_last  = read_offering ? read_offered.last : 1'(random.word());
  endfunction

  initial begin
    forever begin
      @(posedge clk_fab);
      #(SAMPLE_DELAY);
      fabric_cycle();
    end
  end

  // --------------------------------------------------------------------------
  // Reset events
  // --------------------------------------------------------------------------

  always @(negedge rst_core_n) begin
    if (checks_armed)
      frame_check.core_reset();
    model.core_reset();
    tracker.core_reset(checks_armed);
    tracker.add(null, 0, -1, core_edge + 1, core_edge + 1, 1'b0);
    early_schedule.clear();
    late_schedule.clear();
    unusable_below        = 0;
    answer_from_edge      = 64'h7FFF_FFFF_FFFF_FFFF;
    me_ready_seen         = 1'b0;
    core_fall_fabric_edge = fabric_edge;
    core_seen_fabric_edge = fabric_edge + SYNC_STAGES;
    if ($realtime - fabric_edge_time < EDGE_MARGIN ||
        $realtime - fabric_edge_time > FABRIC_PERIOD - EDGE_MARGIN)
      core_seen_fabric_edge++;
  end

  always @(posedge rst_core_n) begin
    answer_from_edge  = core_edge + 3;
    core_release_edge = core_edge;
    offer_after_release();
  end

  always @(negedge rst_fab_n) begin
    frame_check.fabric_reset();
    model.fabric_reset();
    tracker.add(null, 0, -1, core_edge + 1, core_edge + FABRIC_RESET_REACH, 1'b0);
    early_schedule.clear();
    late_schedule.clear();
    fabric_fall_core_edge = core_edge;
    store.delete();
    store_frame_open = 1'b0;
    frames_held      = 0;
    unusable_below   = 0;
    read_offering    = 1'b0;
    fab_rd_valid     = 1'b0;
    write_valid_seen = 1'b0;
    read_ready_seen  = 1'b0;
  end

  always @(posedge rst_fab_n) begin
    model.fabric_release();
    offer_after_release();
  end

  // Transfers offered in the first cycle after a reset ends: the next stored
  // beat on fab_rd, and fab_wr_ready
  function automatic void offer_after_release();
    if (!read_offering && store.size() > 0 && rst_fab_n === 1'b1) begin
      $display("fab_rd beat offered in the first clk_fab cycle after the reset");
      read_offered  = store.pop_front();
      read_offering = 1'b1;
      fab_rd_valid  = 1'b1;
      fab_rd_data   = read_offered.beat;
      fab_rd_last   = read_offered.last;
    end
    if (rst_fab_n === 1'b1 && !write_hold) begin
      write_ready_driven = 1'b1;
      fab_wr_ready       = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  // Wait for a release time in the middle of the own clock's cycle, just
  // after (phase 0) or just before (phase 1) an edge of the other clock.
  task automatic wait_release_point(bit core_domain, int phase);
    forever begin
      real release_time;
      real own_offset;
      real own_period;
      if (core_domain) begin
        @(posedge clk_fab);
        release_time = $realtime + (phase == 0 ? RELEASE_OFFSET : FABRIC_PERIOD - RELEASE_OFFSET);
        own_period   = core_period;
        own_offset   = release_time - core_edge_time;
      end else begin
        @(posedge clk_core);
        release_time = $realtime + (phase == 0 ? RELEASE_OFFSET : core_period - RELEASE_OFFSET);
        own_period   = FABRIC_PERIOD;
        own_offset   = release_time - fabric_edge_time;
      end
      while (own_offset >= own_period)
        own_offset -= own_period;
      if (own_offset > 2.0 && own_offset < own_period - 1.5) begin
        #(release_time - $realtime);
        return;
      end
    end
  endtask

  task automatic flush_packets();
    stimulus.packets.delete();
    have_next = 1'b0;
    gap_left  = 0;
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #(core_period * 0.45);
    rst_core_n = 1'b0;
    flush_packets();
    $display("rst_core_n asserted at clk_core edge %0d", core_edge);
    repeat (RESET_CYCLES) @(posedge clk_core);
  endtask

  task automatic release_core_reset(int phase);
    wait_release_point(1'b1, phase);
    read_hold  = 1'b0;
    rst_core_n = 1'b1;
    $display("rst_core_n released at %0t ps, %s a clk_fab edge", $realtime,
             phase == 0 ? "after" : "before");
  endtask

  task automatic assert_fabric_reset();
    @(posedge clk_fab);
    #(FABRIC_PERIOD * 0.45);
    rst_fab_n = 1'b0;
    $display("rst_fab_n asserted at clk_fab edge %0d", fabric_edge);
    repeat (RESET_CYCLES) @(posedge clk_fab);
  endtask

  task automatic release_fabric_reset(int phase);
    wait_release_point(1'b0, phase);
    rst_fab_n = 1'b1;
    $display("rst_fab_n released at %0t ps, %s a clk_core edge", $realtime,
             phase == 0 ? "after" : "before");
  endtask

  // Both resets from the start, released in mid-cycle of their own clocks
  task automatic power_up();
    #0.5;
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    repeat (3) @(posedge clk_core);
    checks_armed = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_fab);
    @(posedge clk_fab);
    #(FABRIC_PERIOD * 0.4);
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Waits
  // --------------------------------------------------------------------------

  task automatic wait_packets_sent();
    while (stimulus.packets.size() > 0 || have_next || offering)
      @(posedge clk_core);
  endtask

  task automatic wait_idle();
    wait_packets_sent();
    while (!tracker.settled(core_edge))
      @(posedge clk_core);
    while (!frame_check.done())
      @(posedge clk_fab);
    repeat (RESPONSE_LATENCY + 2) @(posedge clk_core);
  endtask

  task automatic wait_blocks(longint count);
    while (blocks_accepted < count)
      @(posedge clk_core);
  endtask

  task automatic run_lookups();
    while (stimulus.lookups.size() > 0)
      @(posedge clk_core);
    repeat (RESPONSE_LATENCY + 2) @(posedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Full-rate 120 x 68 fields with a lookup every cycle
  task automatic test_workload();
    lookup_percent    = 100;
    stimulus.scene_vx = 40;
    stimulus.scene_vy = -12;
    measuring         = 1'b1;
    power_up();
    for (int field = 0; field < 3; field++)
      stimulus.push_field(MAX_WIDTH, MAX_HEIGHT, STYLE_SCENE);
    wait_packets_sent();
    repeat (RESPONSE_LATENCY + 2) @(posedge clk_core);
    measuring = 1'b0;
    wait_idle();

    if (burst_blocks < 2)
      fail("workload accepted no burst");
    $display("FIGURE cycles_per_block %.3f",
             real'(last_block_edge - first_block_edge) / real'(burst_blocks - 1));
    $display("FIGURE lookups_per_cycle %.3f",
             real'(burst_responses) / real'(last_block_edge - first_block_edge + 1));
    $display("FIGURE lookup_latency_cycles %0d", RESPONSE_LATENCY);
  endtask

  // Small random fields with random configuration and stalls on all three
  // streams; some fields cut at a row boundary by the next SOF
  task automatic test_stalls();
    int width;
    int height;
    lookup_percent          = 55;
    write_ready_percent     = 65;
    read_valid_percent      = 55;
    stall_burst_percent     = 1;
    stimulus.gap_min        = 0;
    stimulus.gap_max        = 4;
    stimulus.config_percent = 3;
    stimulus.short_percent  = 6;
    stimulus.long_percent   = 4;
    power_up();
    width  = 10;
    height = 7;
    for (int field = 0; field < 60; field++) begin
      if (field > 0 && stimulus_random.chance(30)) begin
        width  = stimulus_random.range(2, 24);
        height = stimulus_random.range(2, 16);
      end
      stimulus.scene_vx = stimulus_random.range(-100, 100);
      stimulus.scene_vy = stimulus_random.range(-100, 100);
      stimulus.push_thresholds();
      stimulus.configure_field(width, height, !stimulus_random.chance(10));
      if (field < 59 && stimulus_random.chance(12))
        stimulus.push_rows(width, height, stimulus_random.range(1, height - 1),
                           stimulus_random.range(STYLE_SCENE, STYLE_UNIFORM));
      else
        stimulus.push_field(width, height, stimulus_random.range(STYLE_SCENE, STYLE_UNIFORM));
    end
    wait_idle();
  endtask

  // One domain's reset in mid-traffic, five times: both release phases, at a
  // field boundary, with the fabric streams stalled and with fab_wr taking a
  // beat every cycle from a full egress FIFO, then once with every stream
  // idle, each followed by two complete fields
  task automatic test_reset(bit core_domain);
    int offsets [5] = '{230, 270, 160, 300, 200};
    lookup_percent    = 60;
    stimulus.gap_max  = 2;
    stimulus.scene_vx = 24;
    stimulus.scene_vy = 20;
    power_up();

    for (int episode = 0; episode < 5; episode++) begin
      int     phase;
      longint start;
      phase               = episode % 2;
      write_ready_percent = episode == 2 || episode == 3 ? 70 : 100;
      read_valid_percent  = episode == 2 || episode == 3 ? 60 : 100;
      stall_burst_percent = episode == 3 ? 1 : 0;
      stimulus.configure_field(16, 10, 1'b1);
      stimulus.push_field(16, 10, STYLE_SCENE);
      stimulus.push_field(16, 10, STYLE_SCENE);
      start = blocks_accepted;
      wait_blocks(start + offsets[episode]);

      // leave a fab_wr beat waiting for ready when the reset comes, and keep
      // stored beats back for fab_rd to offer when it ends
      write_hold = 1'b1;
      read_hold  = core_domain;
      repeat (3) @(posedge clk_fab);

      // fill the egress FIFO, then take a fab_wr beat every cycle into the reset
      if (episode == 4) begin
        repeat (60) @(posedge clk_fab);
        write_hold = 1'b0;
        @(posedge clk_fab);
        if (core_domain)
          assert_core_reset();
        else
          assert_fabric_reset();
        flush_packets();
      end else if (core_domain) begin
        fork
          begin
            repeat (4) @(posedge clk_fab);
            write_hold = 1'b0;
          end
        join_none
        assert_core_reset();
      end else begin
        assert_fabric_reset();
        write_hold = 1'b0;
        flush_packets();
      end

      stimulus.configure_field(16, 10, 1'b1);
      stimulus.push_field(16, 10, STYLE_SCENE);
      stimulus.push_field(16, 10, STYLE_SCENE);
      lookup_percent = 100;
      if (core_domain)
        release_core_reset(phase);
      else
        release_fabric_reset(phase);
      repeat (8) @(posedge clk_core);
      lookup_percent = 60;
      wait_idle();
    end

    // A reset with every stream idle, while the ports still hold the last
    // beat of a frame and the last answer, then two more fields
    write_ready_percent = 100;
    read_valid_percent  = 100;
    stall_burst_percent = 0;
    lookup_percent      = 0;
    repeat (8) @(posedge clk_core);
    if (core_domain)
      assert_core_reset();
    else
      assert_fabric_reset();
    stimulus.configure_field(16, 10, 1'b1);
    stimulus.push_field(16, 10, STYLE_SCENE);
    stimulus.push_field(16, 10, STYLE_SCENE);
    lookup_percent = 60;
    if (core_domain)
      release_core_reset(0);
    else
      release_fabric_reset(0);
    wait_idle();

    if (core_domain)
      stalled_core_reset();
    else
      long_fabric_reset();
  endtask

  // A fabric reset of 700 to 2,500 clk_core cycles at a random phase, after
  // two complete fields. Fields A and B (PREVIOUS 0) are offered throughout
  // the reset and C and D (PREVIOUS 1) after it, so A and B take tags 1 and 2
  // and C uses B.
  task automatic long_fabric_reset();
    int reset_cycles;
    stimulus.gap_max = 1;
    stimulus.configure_field(24, 26, 1'b1);
    stimulus.push_field(24, 26, STYLE_SCENE);
    stimulus.push_field(24, 26, STYLE_SCENE);
    wait_idle();

    reset_cycles = stimulus_random.range(700, 2500);
    @(posedge clk_core);
    #(core_period * real'(stimulus_random.range(1, 99)) / 100.0);
    rst_fab_n = 1'b0;
    $display("rst_fab_n asserted after clk_core edge %0d for %0d cycles", core_edge, reset_cycles);

    stimulus.configure_field(8, 6, 1'b0);
    stimulus.push_field(8, 6, STYLE_SCENE);
    stimulus.push_field(8, 6, STYLE_SCENE);
    repeat (reset_cycles) @(posedge clk_core);
    release_fabric_reset(stimulus_random.range(0, 1));
    wait_packets_sent();

    stimulus.push_config(REGISTER_PREVIOUS, 1);
    stimulus.push_field(8, 6, STYLE_SCENE);
    stimulus.push_field(8, 6, STYLE_SCENE);
    wait_idle();
  endtask

  // A core reset while fab_wr_ready is held low with a beat of an open frame
  // waiting. The fabric side must send that beat and then a close beat before
  // its flag clears, however long the fabric waits. The beat is taken 30
  // clk_fab cycles after rst_core_n falls (episode 0) or 40 after it rises
  // (episode 1), both long after the fabric side's 16-cycle hold.
  localparam int STALL_IN_RESET    = 30;
  localparam int STALL_AFTER_RESET = 40;

  task automatic stalled_core_reset();
    lookup_percent    = 60;
    stimulus.scene_vx = -18;
    stimulus.scene_vy = 9;

    for (int episode = 0; episode < 2; episode++) begin
      longint start;
      longint hold_edge;
      longint held_beats;
      longint cut_before;
      bit     close_checked;
      stimulus.configure_field(16, 10, 1'b1);
      stimulus.push_field(16, 10, STYLE_SCENE);
      stimulus.push_field(16, 10, STYLE_SCENE);
      start = blocks_accepted;
      wait_blocks(start + 200);

      // hold fab_wr until it offers a beat that does not end its frame
      forever begin
        write_hold = 1'b1;
        repeat (3) @(posedge clk_fab);
        #(SAMPLE_DELAY);
        if (fab_wr_valid === 1'b1 && fab_wr_last === 1'b0)
          break;
        write_hold = 1'b0;
        repeat (2) @(posedge clk_fab);
      end
      hold_edge     = fabric_edge;
      held_beats    = frame_check.beats;
      cut_before    = frame_check.frames_cut;
      close_checked = 1'b0;

      // the waiting beat, then the close beat
      fork
        begin
          while (frame_check.beats < held_beats + 1)
            @(posedge clk_fab);
          if (frame_check.frames_cut != cut_before)
            fail($sformatf("stalled episode %0d: the first fab_wr beat after the hold ended a frame, so no beat of an open frame waited",
                           episode));
          while (frame_check.beats < held_beats + 2)
            @(posedge clk_fab);
          if (frame_check.frames_cut != cut_before + 1)
            fail($sformatf("stalled episode %0d: the fab_wr beat after the waiting one is not a close beat",
                           episode));
          close_checked = 1'b1;
        end
      join_none

      if (episode == 0) begin
        fork
          begin
            @(negedge rst_core_n);
            repeat (STALL_IN_RESET) @(posedge clk_fab);
            write_hold = 1'b0;
            $display("stalled episode 0: fab_wr held from clk_fab edge %0d, ready again at edge %0d, %0d edges after rst_core_n fell",
                     hold_edge, fabric_edge, fabric_edge - core_fall_fabric_edge);
          end
        join_none
      end
      assert_core_reset();

      stimulus.configure_field(16, 10, 1'b1);
      stimulus.push_field(16, 10, STYLE_SCENE);
      stimulus.push_field(16, 10, STYLE_SCENE);
      release_core_reset(episode);
      if (episode == 1) begin
        repeat (STALL_AFTER_RESET) @(posedge clk_fab);
        write_hold = 1'b0;
        $display("stalled episode 1: fab_wr held from clk_fab edge %0d, ready again at edge %0d, %0d edges after rst_core_n fell",
                 hold_edge, fabric_edge, fabric_edge - core_fall_fabric_edge);
      end
      wait_idle();
      wait (close_checked);
    end
  endtask

  // --------------------------------------------------------------------------
  // Configuration through a fabric reset
  // --------------------------------------------------------------------------

  localparam int LEAD_CYCLES     = 4;
  localparam int KIND_NULLS      = 0;
  localparam int KIND_NULLS_SIZE = 1;
  localparam int KIND_BLOCK      = 2;
  localparam int KIND_BLOCK_SIZE = 3;
  localparam int KIND_PAIR       = 4;
  localparam int KIND_REPEAT     = 5;
  localparam int KIND_SIZE       = 6;

  // Two 24 x 4 fields at foreground error 80 with candidates of error 0 to
  // 20. Vectors are never negative, so block (0, 0) holds only its own
  // candidate. Its error is at least 1, so that BG_LOW 0 cannot confirm it.
  function automatic void push_exposed_fields();
    for (int field = 0; field < 2; field++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 24; column++) begin
          bit start;
          int vx;
          int vy;
          int error;
          start = row == 0 && column == 0;
          vx    = stimulus_random.range(0, 63);
          vy    = stimulus_random.range(0, 63);
          error = stimulus_random.range(start ? 1 : 0, 20);
          if (field == 0 && start)
            first_block_expected = {EMPTY_ENTRY, 11'(vx), 11'(vy), 7'(error), 3'd0};
          stimulus.push_block(start, column == 23, 80, vx, vy, error, 1);
        end
      end
    end
  endfunction

  // Packets of one kind from a known edge, rst_fab_n falling offset cycles
  // after the edge planned for the last of them, then two fields that are
  // confirmed only with every write of the packets in force
  task automatic fabric_reset_with_config(int episode, int kind, real offset);
    string   name;
    bit      size_kind;
    int      count;
    int      low_cycles;
    longint  start_edge;
    longint  planned_edge;
    longint  taken_edge;
    realtime start_time;
    realtime fall_time;

    // Registers before the packets. Each kind's packets write the values
    // that the fields after the release need.
    size_kind = kind == KIND_NULLS_SIZE || kind == KIND_BLOCK_SIZE || kind == KIND_SIZE;
    wait_idle();
    stimulus.push_config(REGISTER_FG_HIGH, size_kind ? 10 : 100);
    stimulus.push_config(REGISTER_BG_LOW, kind == KIND_PAIR ? 0 : 126);
    stimulus.configure_field(kind == KIND_BLOCK_SIZE || kind == KIND_SIZE ? 40 : 24,
                             kind == KIND_NULLS_SIZE || kind == KIND_SIZE ? 6 : 4, 1'b0);
    wait_packets_sent();
    repeat (4) @(posedge clk_core);

    // packets
    @(posedge clk_core);
    #0.1;
    start_edge = core_edge;
    start_time = core_edge_time;
    case (kind)
      KIND_NULLS, KIND_NULLS_SIZE: begin
        name  = kind == KIND_NULLS ? "short row, FG_HIGH behind the null blocks" :
                                     "short row, HEIGHT behind the null blocks";
        count = 3;
        stimulus.push_block(1'b1, 1'b0, 80, 8, 8, stimulus_random.range(0, 20), LEAD_CYCLES);
        stimulus.push_block(1'b0, 1'b1, 80, 8, 8, stimulus_random.range(0, 20), 0);
        if (kind == KIND_NULLS)
          stimulus.push_config(REGISTER_FG_HIGH, 10);
        else
          stimulus.push_config(REGISTER_HEIGHT, 4);
      end
      KIND_BLOCK, KIND_BLOCK_SIZE: begin
        name  = kind == KIND_BLOCK ? "FG_HIGH behind a block" : "WIDTH behind a block";
        count = 3;
        stimulus.push_block(1'b1, 1'b0, 80, 8, 8, stimulus_random.range(0, 20), LEAD_CYCLES);
        stimulus.push_block(1'b0, 1'b0, 80, 8, 8, stimulus_random.range(0, 20), 0);
        if (kind == KIND_BLOCK)
          stimulus.push_config(REGISTER_FG_HIGH, 10);
        else
          stimulus.push_config(REGISTER_WIDTH, 24);
      end
      KIND_PAIR: begin
        name  = "FG_HIGH then BG_LOW";
        count = 2;
        stimulus.push(stimulus.config_packet(REGISTER_FG_HIGH, 10), LEAD_CYCLES);
        stimulus.push_config(REGISTER_BG_LOW, 30);
      end
      KIND_REPEAT: begin
        name  = "FG_HIGH twice";
        count = 2;
        stimulus.push(stimulus.config_packet(REGISTER_FG_HIGH, 127), LEAD_CYCLES);
        stimulus.push_config(REGISTER_FG_HIGH, 10);
      end
      default: begin
        name  = "WIDTH then HEIGHT";
        count = 2;
        stimulus.push(stimulus.config_packet(REGISTER_WIDTH, 24), LEAD_CYCLES);
        stimulus.push_config(REGISTER_HEIGHT, 4);
      end
    endcase
    planned_edge = start_edge + LEAD_CYCLES + count;

    // fabric reset
    #(start_time + (real'(LEAD_CYCLES + count) + offset) * core_period - $realtime);
    rst_fab_n         = 1'b0;
    fall_time         = $realtime;
    ready_low_edge    = -1;
    first_block_armed = 1'b1;
    first_block_next  = 1'b0;

    low_cycles = stimulus_random.range(35, 59);
    repeat (low_cycles) @(posedge clk_core);
    taken_edge = last_accept_edge;

    // An SOF block offered at the fall could be taken before me_ready falls,
    // and would open no field, so the fields follow only now.
    push_exposed_fields();
    $display("episode %0d, %s: rst_fab_n fell %.2f cycles after edge %0d, last packet taken at edge %0d, me_ready low after edge %0d",
             episode, name, offset, planned_edge, taken_edge, ready_low_edge);

    // release in mid-cycle, clear of the clk_fab edges
    #(core_period * real'(stimulus_random.range(20, 80)) / 100.0);
    if ($realtime - fabric_edge_time < 0.3 || $realtime - fabric_edge_time > FABRIC_PERIOD - 0.3)
      #0.6;
    rst_fab_n = 1'b1;
    $display("rst_fab_n released at %0t ps, %.2f cycles after it fell", $realtime,
             ($realtime - fall_time) / core_period);

    wait_idle();
    if (first_block_armed)
      fail("block (0, 0) of the first frame after rst_fab_n never written");
  endtask

  // The short-row case at falls of 0 to 36 cycles after the packet, then
  // the other kinds at falls from 3.9 cycles before the edge of their last
  // packet to 1.7 cycles after it, so that the core sees the reset at every
  // edge from the first packet to past the last
  task automatic test_reset_fab_config();
    real short_row_offsets [10] = '{0.15, 1.4, 2.65, 4.9, 8.3, 12.55, 17.8, 23.45, 29.7, 35.85};
    int  episode;
    lookup_percent = 40;
    power_up();

    episode = 0;
    foreach (short_row_offsets[index]) begin
      for (int kind = KIND_NULLS; kind <= KIND_NULLS_SIZE; kind++) begin
        fabric_reset_with_config(episode, kind, short_row_offsets[index]);
        episode++;
      end
    end
    for (int step = 0; step < 17; step++) begin
      for (int kind = KIND_BLOCK; kind <= KIND_SIZE; kind++) begin
        fabric_reset_with_config(episode, kind, -3.9 + 0.35 * real'(step));
        episode++;
      end
    end
  endtask

  // Two-cycle slots: odd gaps and configuration between blocks with the drain
  // active, then a hit on a ring address after a long run of empty results
  task automatic test_slots();
    int gaps [9] = '{1, 0, 3, 1, 1, 2, 0, 0, 3};
    int index;
    lookup_percent = 70;
    power_up();

    stimulus.configure_field(24, 12, 1'b1);
    stimulus.push_config(REGISTER_FG_HIGH, 40);
    index = 0;
    for (int field = 0; field < 4; field++) begin
      stimulus.scene_vx = 32 - 20 * field;
      stimulus.scene_vy = 96 - 50 * field;
      for (int row = 0; row < 12; row++) begin
        for (int column = 0; column < 24; column++) begin
          if ((row > 0 || column > 0) && stimulus_random.chance(15))
            stimulus.push_random_config();
          stimulus.push_scene_block(row == 0 && column == 0, column == 23, column,
                                    field == 0 ? STYLE_UNIFORM : STYLE_SCENE, gaps[index]);
          index = (index + 1) % 9;
        end
      end
    end
    wait_idle();

    // rows 10 and 18 share ring rows and addresses, and nothing reaches the
    // banks between them
    stimulus.configure_field(48, 20, 1'b0);
    stimulus.push_config(REGISTER_FG_HIGH, 100);
    stimulus.push_config(REGISTER_BG_LOW, 60);
    for (int row = 0; row < 20; row++) begin
      for (int column = 0; column < 48; column++) begin
        int fg_error;
        int error;
        fg_error = 0;
        error    = 5;
        if ((row == 10 || row == 11) && (column == 40 || column == 41)) begin
          fg_error = 127;
          error    = 10 + 2 * (row - 10) + (column - 40);
        end
        if ((row == 18 || row == 19) && (column == 40 || column == 41)) begin
          fg_error = 127;
          error    = 50 + 2 * (row - 18) + (column - 40);
        end
        stimulus.push_block(row == 0 && column == 0, column == 47, fg_error, 0, 0, error,
                            column == 0 ? 3 : 1);
      end
    end
    wait_idle();

    // The last block of row r lands on block (r-2, 0), which the drain reads
    // first once row r is done. A row event that overtakes that write shows
    // as a stale beat, at row ends and at the close of the field.
    stimulus.configure_field(6, 6, 1'b0);
    stimulus.push_config(REGISTER_FG_HIGH, 0);
    stimulus.push_config(REGISTER_BG_LOW, 126);
    for (int field = 0; field < 3; field++) begin
      if (field == 1)
        stimulus.push_config(REGISTER_PREVIOUS, 1);
      for (int row = 0; row < 6; row++)
        for (int column = 0; column < 6; column++)
          if (column == 5)
            stimulus.push_block(row == 0 && column == 0, 1'b1, 0, -320, -128, 1 + row + field, 1);
          else
            stimulus.push_block(row == 0 && column == 0, 1'b0, 0, 0, 0, 20 + column, 1);
    end
    wait_idle();
  endtask

  // Markers: drops, early and late SOF, over-long and short rows, tags
  task automatic test_markers();
    lookup_percent    = 70;
    stimulus.scene_vx = -30;
    stimulus.scene_vy = 40;
    power_up();

    // blocks before any SOF are dropped
    for (int column = 0; column < 5; column++)
      stimulus.push_scene_block(1'b0, column == 2, column, STYLE_SCENE, 1);
    stimulus.configure_field(12, 10, 1'b1);

    // field A complete, then a late row after it
    stimulus.push_field(12, 10, STYLE_SCENE);
    for (int column = 0; column < 14; column++)
      stimulus.push_scene_block(1'b0, column == 13, column, STYLE_SCENE, 1);

    // field B uses A: over-long row 2, short rows 3 and 4, closed early after row 5
    for (int row = 0; row < 6; row++) begin
      int end_column;
      end_column = row == 2 ? 16 : row == 3 ? 4 : row == 4 ? 0 : 11;
      for (int column = 0; column <= end_column; column++)
        stimulus.push_scene_block(row == 0 && column == 0, column == end_column, column,
                                  STYLE_SCENE, 1);
    end

    // field C without previous field, closed early in the middle of row 3
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < (row == 3 ? 5 : 12); column++)
        stimulus.push_scene_block(row == 0 && column == 0, column == 11, column, STYLE_SCENE, 1);

    // field D without previous field and with its last row short, then E uses D
    for (int row = 0; row < 10; row++) begin
      int end_column;
      end_column = row == 9 ? 2 : 11;
      for (int column = 0; column <= end_column; column++)
        stimulus.push_scene_block(row == 0 && column == 0, column == end_column, column,
                                  STYLE_SCENE, 1);
    end
    stimulus.push_field(12, 10, STYLE_SCENE);
    wait_idle();

    // field F of one block, then G without and H with previous field
    stimulus.push_config(REGISTER_PREVIOUS, 0);
    stimulus.push_scene_block(1'b1, 1'b0, 0, STYLE_SCENE, 1);
    stimulus.push_config(REGISTER_PREVIOUS, 1);
    stimulus.push_field(12, 10, STYLE_SCENE);
    stimulus.push_field(12, 10, STYLE_SCENE);

    // an over-long last row, a SOF with EOR, fields back to back
    for (int column = 0; column < 3; column++)
      stimulus.push_scene_block(1'b0, 1'b0, column, STYLE_SCENE, 1);
    stimulus.push_scene_block(1'b1, 1'b1, 0, STYLE_SCENE, 1);
    for (int row = 1; row < 10; row++)
      for (int column = 0; column < 12; column++)
        stimulus.push_scene_block(1'b0, column == 11, column, STYLE_SCENE, 1);
    stimulus.push_field(12, 10, STYLE_SCENE);
    wait_idle();
  endtask

  // Fields at a block every two cycles that use their previous field after
  // a field without one: after PREVIOUS 0, after a field closed early and
  // after a size change. Configuration packets take the idle cycles, and the
  // fabric returns each beat 2 to 12 cycles after it was written.
  task automatic test_full_rate();
    // At 8 x 6 the rows of J's frame (8 x 5) return later than K needs
    // them, and the update waits. 24 x 12 leaves room.
    int width  = 24;
    int height = 12;
    int index;
    lookup_percent    = 100;
    stimulus.scene_vx = 50;
    stimulus.scene_vy = -70;
    return_delay_min  = 2;
    return_delay_max  = 12;
    measuring         = 1'b1;
    power_up();

    // A without previous field, B uses A
    stimulus.configure_field(width, height, 1'b1);
    stimulus.push_field(width, height, STYLE_SCENE);
    stimulus.push_field(width, height, STYLE_SCENE);

    // C without previous field, D uses C, E uses D
    stimulus.push_config_in_gap(REGISTER_PREVIOUS, 0);
    stimulus.push_field(width, height, STYLE_SCENE);
    stimulus.push_config_in_gap(REGISTER_PREVIOUS, 1);
    stimulus.push_field(width, height, STYLE_SCENE);
    stimulus.push_field(width, height, STYLE_SCENE);

    // F closed by the next SOF in its last row, G without previous field and
    // with two idle cycles before block (5, 8), H uses G
    stimulus.push_rows(width, height, height - 1, STYLE_SCENE);
    for (int column = 0; column < width / 2; column++)
      stimulus.push_scene_block(1'b0, 1'b0, column, STYLE_SCENE, stimulus.gap());
    index = stimulus.packets.size() + 5 * width + 8;
    stimulus.push_field(width, height, STYLE_SCENE);
    stimulus.packets[index].gap = 2;
    stimulus.push_field(width, height, STYLE_SCENE);

    // J one row shorter, so without previous field, K uses J, then L and M
    // without previous field
    stimulus.push_config_in_gap(REGISTER_HEIGHT, height - 1);
    stimulus.push_field(width, height - 1, STYLE_SCENE);
    stimulus.push_field(width, height - 1, STYLE_SCENE);
    stimulus.push_config_in_gap(REGISTER_PREVIOUS, 0);
    stimulus.push_field(width, height - 1, STYLE_SCENE);
    stimulus.push_field(width, height - 1, STYLE_SCENE);
    wait_packets_sent();
    measuring = 1'b0;
    wait_idle();
    $display("%0d blocks at full rate", burst_blocks);
  endtask

  // Size and PREVIOUS changes, bottom rows, a stalled drain between big fields
  task automatic test_sizes();
    lookup_percent    = 80;
    stimulus.scene_vx = 50;
    stimulus.scene_vy = -70;
    power_up();

    stimulus.configure_field(16, 10, 1'b1);
    stimulus.push_field(16, 10, STYLE_SCENE);
    stimulus.push_field(16, 10, STYLE_SCENE);
    stimulus.configure_field(12, 10, 1'b1);
    stimulus.push_field(12, 10, STYLE_SCENE);
    stimulus.push_config(REGISTER_PREVIOUS, 0);
    stimulus.push_field(12, 10, STYLE_SCENE);
    stimulus.push_config(REGISTER_PREVIOUS, 1);
    stimulus.push_field(12, 10, STYLE_SCENE);
    stimulus.configure_field(12, 9, 1'b1);
    stimulus.push_field(12, 9, STYLE_SCENE);
    stimulus.push_field(12, 9, STYLE_SCENE);
    wait_idle();

    // bottom rows after the last block, then fields back to back
    for (int y = 4 * 9 - 12; y < 4 * 9; y++)
      for (int x = 0; x < 48; x += 5)
        stimulus.push_lookup(x, y);
    run_lookups();
    stimulus.push_field(12, 9, STYLE_SCENE);
    stimulus.push_field(12, 9, STYLE_SCENE);
    wait_packets_sent();
    for (int y = 4 * 9 - 8; y < 4 * 9; y++)
      for (int x = 0; x < 48; x += 3)
        stimulus.push_lookup(x, y);
    wait_idle();

    // 60 x 34 fields back to back while fab_wr stalls
    stimulus.configure_field(60, 34, 1'b1);
    stimulus.push_field(60, 34, STYLE_SCENE);
    stimulus.push_field(60, 34, STYLE_SCENE);
    wait_blocks(blocks_accepted + 1400);
    write_hold = 1'b1;
    repeat (3000) @(posedge clk_core);
    write_hold = 1'b0;
    wait_idle();

    // fields without previous field, then one that uses the last
    stimulus.configure_field(24, 12, 1'b0);
    repeat (4)
      stimulus.push_field(24, 12, STYLE_SCENE);
    stimulus.push_config(REGISTER_PREVIOUS, 1);
    stimulus.push_field(24, 12, STYLE_SCENE);
    wait_idle();
  endtask

  // First and last sub-blocks of every edge and the corners
  task automatic test_edges();
    int sizes [8][2] = '{'{2, 2}, '{3, 2}, '{2, 3}, '{5, 4}, '{4, 6}, '{120, 3}, '{7, 6}, '{9, 5}};
    lookup_percent = 0;
    power_up();

    foreach (sizes[index]) begin
      int width;
      int height;
      width             = sizes[index][0];
      height            = sizes[index][1];
      stimulus.scene_vx = stimulus_random.range(-90, 90);
      stimulus.scene_vy = stimulus_random.range(-90, 90);
      stimulus.configure_field(width, height, 1'b1);
      stimulus.push_field(width, height, STYLE_SPARSE);
      stimulus.push_field(width, height, STYLE_SPARSE);
      wait_idle();
      stimulus.push_edge_lookups(width, height, 0, height - 1);
      run_lookups();
    end

    // top edge of a tall field while it is written, then its bottom edge
    stimulus.configure_field(6, 20, 1'b1);
    for (int row = 0; row < 7; row++)
      for (int column = 0; column < (row == 6 ? 1 : 6); column++)
        stimulus.push_scene_block(row == 0 && column == 0, column == 5, column, STYLE_SPARSE, 1);
    wait_idle();
    stimulus.push_edge_lookups(6, 20, 0, 5);
    run_lookups();
    for (int row = 6; row < 20; row++)
      for (int column = (row == 6 ? 1 : 0); column < 6; column++)
        stimulus.push_scene_block(1'b0, column == 5, column, STYLE_SPARSE, 1);
    wait_idle();
    stimulus.push_edge_lookups(6, 20, 14, 19);
    run_lookups();
  endtask

  // Value limits, ageing to the limit, insertion ties, register limits
  task automatic test_limits();
    int vectors [12] = '{1023, -1024, 129, -129, 128, -128, 127, -127, 64, -65, 63, 500};
    int odd_vy  [6]  = '{1, 3, 33, 63, 65, 127};
    lookup_percent   = 60;
    stimulus.gap_max = 2;
    power_up();

    // ageing to the limit in 2 x 2 fields, errors saturating at 126
    stimulus.push_config(REGISTER_WIDTH, 0);
    stimulus.push_config(REGISTER_HEIGHT, 1);
    stimulus.push_config(REGISTER_AGE_LIMIT, 7);
    stimulus.push_config(REGISTER_AGE_STEP, 127);
    stimulus.push_block(1'b1, 1'b0, 127, 0, 0, 0, 1);
    stimulus.push_block(1'b0, 1'b1, 127, 32, 32, 16, 1);
    stimulus.push_block(1'b0, 1'b0, 127, -64, 0, 15, 1);
    stimulus.push_block(1'b0, 1'b1, 127, -32, -32, 17, 1);
    for (int field = 0; field < 9; field++)
      for (int block = 0; block < 4; block++)
        stimulus.push_block(block == 0, block % 2 == 1, 0, 1, 1, 0, 1);
    stimulus.push_config(REGISTER_AGE_LIMIT, 0);
    stimulus.push_config(REGISTER_AGE_STEP, 1);
    for (int field = 0; field < 2; field++)
      for (int block = 0; block < 4; block++)
        stimulus.push_block(block == 0, block % 2 == 1, field == 0 ? 127 : 0, 3 * block, -5, 2, 1);
    wait_idle();

    // Second candidate kept once the first ages out. Row 1 of the first
    // field gives every block of row 1 an entry of age 1 in the second field,
    // whose row 0 adds a younger entry with a higher error and an odd vy.
    // In the third field only that younger entry survives AGE_LIMIT 1.
    stimulus.configure_field(6, 4, 1'b1);
    stimulus.push_config(REGISTER_FG_HIGH, 64);
    stimulus.push_config(REGISTER_BG_LOW, 40);
    stimulus.push_config(REGISTER_AGE_LIMIT, 1);
    stimulus.push_config(REGISTER_AGE_STEP, 3);
    for (int field = 0; field < 3; field++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 6; column++) begin
          bit start;
          start = row == 0 && column == 0;
          if (field == 0 && row == 1)
            stimulus.push_block(start, column == 5, 127, 0, 0, 5 + column, 1);
          else if (field == 1 && row == 0)
            stimulus.push_block(start, column == 5, 127, 0, odd_vy[column], 20 + column, 1);
          else
            stimulus.push_block(start, column == 5, 0, 0, 0, 127, 1);
        end
      end
    end
    wait_idle();

    // extreme vectors and errors, everything but error 127 confirmed
    stimulus.configure_field(10, 6, 1'b1);
    stimulus.push_config(REGISTER_FG_HIGH, 0);
    stimulus.push_config(REGISTER_BG_LOW, 127);
    stimulus.push_config(REGISTER_AGE_LIMIT, 7);
    stimulus.push_config(REGISTER_AGE_STEP, 0);
    for (int field = 0; field < 3; field++) begin
      for (int row = 0; row < 6; row++) begin
        for (int column = 0; column < 10; column++) begin
          int vx;
          int vy;
          int error;
          vx    = vectors[stimulus_random.range(0, 11)];
          vy    = vectors[stimulus_random.range(0, 11)];
          error = stimulus_random.chance(25) ? 0 : stimulus_random.chance(30) ? 126 :
                  stimulus_random.chance(30) ? 127 : stimulus_random.range(1, 125);
          if (stimulus_random.chance(50))
            vx = -vx;
          stimulus.push_block(row == 0 && column == 0, column == 9, field == 2 ? 0 : 127,
                              vx, vy, error, stimulus.gap());
        end
      end
      if (field == 1)
        stimulus.push_config(REGISTER_FG_HIGH, 127);
    end
    wait_idle();

    // insertion ties and repeats into target (1, 2)
    stimulus.configure_field(6, 4, 1'b0);
    stimulus.push_config(REGISTER_FG_HIGH, 0);
    stimulus.push_config(REGISTER_BG_LOW, 126);
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 6; column++) begin
        int vx;
        int vy;
        int error;
        vx    = 0;
        vy    = 0;
        error = 127;
        case (row * 16 + column)
          'h02: begin vx = 0;   vy = 64;   error = 30; end
          'h11: begin vx = 32;  vy = 0;    error = 20; end
          'h12: begin vx = 32;  vy = 0;    error = 25; end
          'h13: begin vx = -32; vy = 0;    error = 30; end
          'h22: begin vx = 0;   vy = -64;  error = 10; end
          'h23: begin vx = -32; vy = -64;  error = 20; end
          'h32: begin vx = 32;  vy = -128; error = 5;  end
          default: ;
        endcase
        stimulus.push_block(row == 0 && column == 0, column == 5, 0, vx, vy, error, 1);
      end
    end

    // sizes limited to their range, writes to unused addresses ignored
    stimulus.push_config(REGISTER_WIDTH, 127);
    stimulus.push_config(REGISTER_HEIGHT, 2);
    stimulus.push_config(REGISTER_PREVIOUS, 1);
    for (int address = 7; address < 16; address++)
      stimulus.push_config(address, stimulus_random.range(0, 65535));
    stimulus.scene_vx = 1000;
    stimulus.scene_vy = 0;
    stimulus.push_field(120, 2, STYLE_SCENE);
    stimulus.push_field(120, 2, STYLE_SCENE);
    stimulus.push_config(REGISTER_WIDTH, 2);
    stimulus.push_config(REGISTER_HEIGHT, 127);
    stimulus.scene_vx = 0;
    stimulus.scene_vy = -1000;
    stimulus.push_field(2, 68, STYLE_SCENE);
    stimulus.push_field(2, 68, STYLE_SCENE);
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;

    random                = new(seed);
    model                 = new();
    stimulus_random       = new(seed + 1000);
    stimulus              = new(stimulus_random);
    tracker               = new();
    early_schedule        = new();
    late_schedule         = new();
    frame_check           = new();
    error_count           = 0;
    checks_armed          = 1'b0;
    answer_from_edge      = 64'h7FFF_FFFF_FFFF_FFFF;
    core_release_edge     = 0;
    core_fall_fabric_edge = 0;
    core_seen_fabric_edge = 0;
    fabric_fall_core_edge = 0;
    have_next             = 1'b0;
    gap_left              = 0;
    offering              = 1'b0;
    offered               = '0;
    me_ready_seen         = 1'b0;
    blocks_accepted       = 0;
    configs_accepted      = 0;
    last_accept_edge      = 0;
    ready_low_edge        = -1;
    first_block_armed     = 1'b0;
    first_block_next      = 1'b0;
    first_block_expected  = '0;
    lookup_percent        = 0;
    measuring             = 1'b0;
    first_block_edge      = 0;
    last_block_edge       = 0;
    burst_blocks          = 0;
    burst_responses       = 0;
    read_offering         = 1'b0;
    read_ready_seen       = 1'b0;
    write_valid_seen      = 1'b0;
    write_data_seen       = '0;
    write_last_seen       = 1'b0;
    write_ready_driven    = 1'b0;
    write_ready_percent   = 100;
    read_valid_percent    = 100;
    stall_burst_percent   = 0;
    write_stall_left      = 0;
    read_stall_left       = 0;
    write_hold            = 1'b0;
    read_hold             = 1'b0;
    beats_read            = 0;
    return_delay_min      = 1;
    return_delay_max      = 1;
    store_frame_open      = 1'b0;
    frames_held           = 0;
    frames_held_most      = 0;
    unusable_field        = 0;
    unusable_below        = 0;
    unusable_wait         = 0;
    unusable_wait_most    = 0;

    rst_core_n   = 1'b1;
    rst_fab_n    = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    me_valid     = 1'b0;
    me_data      = '0;
    ip_req_valid = 1'b0;
    ip_req_x     = '0;
    ip_req_y     = '0;
    fab_rd_valid = 1'b0;
    fab_rd_data  = '0;
    fab_rd_last  = 1'b0;
    fab_wr_ready = 1'b0;

    case (test_name)
      "workload":         watchdog_us = 600;
      "stalls":           watchdog_us = 500;
      "reset_fab_config": watchdog_us = 1200;
      default:            watchdog_us = 250;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s did not finish in %0.0f us, at field %0d row %0d column %0d, %0d packets queued, %0d frames unfinished (beat %0d of the first), %0d beats stored for fab_rd",
                       test_name, watchdog_us, model.field_count, model.next_row, model.next_column,
                       stimulus.packets.size() + int'(have_next) + int'(offering),
                       frame_check.expected.size(), frame_check.position,
                       store.size() + int'(read_offering)));
        $finish;
      end
    join_none

    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload":         test_workload();
      "stalls":           test_stalls();
      "reset_core":       test_reset(1'b1);
      "reset_fab":        test_reset(1'b0);
      "reset_fab_config": test_reset_fab_config();
      "slots":            test_slots();
      "markers":          test_markers();
      "sizes":            test_sizes();
      "full_rate":        test_full_rate();
      "edges":            test_edges();
      "limits":           test_limits();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    if (!frame_check.done())
      fail($sformatf("%0d frames not written on fab_wr", frame_check.expected.size()));
    if (frame_check.cut_active && frame_check.open)
      fail("a frame cut by rst_core_n was never closed");

    $display("blocks accepted %0d, configuration packets %0d, blocks dropped %0d, null blocks %0d",
             blocks_accepted, configs_accepted, model.blocks_dropped, model.null_blocks);
    $display("fields complete %0d, short %0d, with previous field %0d, confirmations %0d",
             model.fields_complete, model.fields_short, model.fields_present,
             model.confirmations);
    $display("fab_wr beats checked %0d, frames %0d, frames cut by rst_core_n %0d, fab_rd beats %0d",
             frame_check.beats, frame_check.frames, frame_check.frames_cut, beats_read);
    $display("fabric held at most %0d frames, an unusable fab_rd beat waited at most %0d clk_fab edges",
             frames_held_most, unusable_wait_most);
    $display("lookups %0d, responses checked %0d (exact %0d, window-dependent %0d, answered %0d)",
             tracker.requested, tracker.checked, tracker.exact, tracker.ambiguous,
             tracker.with_answer);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
