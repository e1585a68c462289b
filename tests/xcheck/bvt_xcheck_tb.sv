// ----------------------------------------------------------------------------
// bvt_xcheck_tb.sv
// Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bvt_xcheck_tb;

  // clocks and resets
  logic        clk_core = 1'b0;
  logic        clk_fab  = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n  = 1'b0;

  always #3.7035 clk_core = ~clk_core;

  initial begin
    #1.9;
    forever #3.75 clk_fab = ~clk_fab;
  end

  // stimulus
  logic        me_valid = 1'b0;
  logic [71:0] me_data  = '0;
  logic        ip_req_valid = 1'b0;
  logic [8:0]  ip_req_x = '0;
  logic [8:0]  ip_req_y = '0;
  logic        fab_rd_valid = 1'b0;
  logic        fab_rd_last  = 1'b0;
  logic [63:0] fab_rd_data  = '0;
  logic        fab_wr_ready = 1'b1;

  // observed
  wire         me_ready;
  wire         ip_rsp_valid;
  wire  [21:0] ip_rsp_vector;
  wire  [6:0]  ip_rsp_error;
  wire  [3:0]  ip_rsp_confidence;
  wire         fab_rd_ready;
  wire         fab_wr_valid;
  wire         fab_wr_last;
  wire  [63:0] fab_wr_data;
  wire  [8:0]  scan_out;

  bvt dut (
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
    .fab_wr_data       (fab_wr_data),
    .clk_core          (clk_core),
    .clk_fab           (clk_fab),
    .rst_core_n        (rst_core_n),
    .rst_fab_n         (rst_fab_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (9'd0),
    .scan_out          (scan_out)
  );

  // control outputs sampled on their own clocks
  int core_checks = 0;
  int fab_checks  = 0;
  int unknowns    = 0;
  logic checking  = 1'b0;

  always @(posedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(me_ready) || $isunknown(ip_rsp_valid)) begin
        unknowns++;
        $display("XCHECK unknown core control output at %0t: me_ready=%b ip_rsp_valid=%b", $time, me_ready, ip_rsp_valid);
      end
    end
  end

  always @(posedge clk_fab) begin
    if (checking) begin
      fab_checks++;
      if ($isunknown(fab_rd_ready) || $isunknown(fab_wr_valid) || (fab_wr_valid === 1'b1 && $isunknown(fab_wr_last))) begin
        unknowns++;
        $display("XCHECK unknown fabric control output at %0t: fab_rd_ready=%b fab_wr_valid=%b fab_wr_last=%b", $time, fab_rd_ready, fab_wr_valid, fab_wr_last);
      end
    end
  end

  // block packet for (row, column) with fixed vectors
  function automatic logic [71:0] block_packet(input logic sof, input logic eor, input int step);
    logic [10:0] vx;
    logic [10:0] vy;
    vx = 11'(step * 5);
    vy = 11'(step % 7);
    return {1'b0, sof, eor, 11'd0, vx, vy, 7'd90, vx, vy, 7'd4};
  endfunction

  // sequence
  initial begin
    repeat (40) @(posedge clk_core);
    #1.3 rst_core_n = 1'b1;
    #2.1 rst_fab_n  = 1'b1;
    checking = 1'b1;

    // configuration, then a small field
    wait (me_ready === 1'b1);
    @(negedge clk_core);
    me_valid = 1'b1;
    me_data  = {1'b1, 3'd0, 4'd4, 48'd0, 16'd4};
    @(posedge clk_core);
    while (me_ready !== 1'b1) @(posedge clk_core);
    @(negedge clk_core);
    me_data  = {1'b1, 3'd0, 4'd5, 48'd0, 16'd3};
    @(posedge clk_core);
    while (me_ready !== 1'b1) @(posedge clk_core);

    // no fabric model here, so no field waits for a previous frame
    @(negedge clk_core);
    me_data  = {1'b1, 3'd0, 4'd6, 48'd0, 16'd0};
    @(posedge clk_core);
    while (me_ready !== 1'b1) @(posedge clk_core);

    for (int step = 0; step < 24; step++) begin
      @(negedge clk_core);
      me_valid     = 1'b1;
      me_data      = block_packet(step % 12 == 0, step % 4 == 3, step);
      ip_req_valid = 1'b1;
      ip_req_x     = 9'(step % 16);
      ip_req_y     = 9'(step % 12);
      @(posedge clk_core);
      while (me_ready !== 1'b1) @(posedge clk_core);
      @(negedge clk_core);
      me_valid = 1'b0;
      @(posedge clk_core);
    end

    ip_req_valid = 1'b0;
    repeat (600) @(posedge clk_core);

    if (core_checks == 0 || fab_checks == 0) begin
      $display("XCHECK FAIL no cycles were checked");
      $finish;
    end
    if (unknowns != 0) begin
      $display("XCHECK FAIL %0d unknown control outputs", unknowns);
      $finish;
    end
    $display("XCHECK PASS %0d core and %0d fabric cycles", core_checks, fab_checks);
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
