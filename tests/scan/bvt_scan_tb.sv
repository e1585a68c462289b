// ----------------------------------------------------------------------------
// bvt_scan_tb.sv
// Scan shift flush through every chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bvt_scan_tb;

  localparam int CHAINS      = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_CYCLES  = 16384;

  // shift clocks, 25 MHz each
  logic        clk_core = 1'b0;
  logic        clk_fab  = 1'b0;

  always #20 clk_core = ~clk_core;

  initial begin
    #7;
    forever #20 clk_fab = ~clk_fab;
  end

  // shift mode
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n  = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic  [7:0] core_scan_in = '0;
  logic        fab_scan_in  = 1'b0;
  wire   [8:0] scan_in = {fab_scan_in, core_scan_in};
  wire   [8:0] scan_out;

  // functional inputs held low
  logic        me_valid     = 1'b0;
  logic [71:0] me_data      = '0;
  logic        ip_req_valid = 1'b0;
  logic  [8:0] ip_req_x     = '0;
  logic  [8:0] ip_req_y     = '0;
  logic        fab_rd_valid = 1'b0;
  logic        fab_rd_last  = 1'b0;
  logic [63:0] fab_rd_data  = '0;
  logic        fab_wr_ready = 1'b0;

  wire         me_ready;
  wire         ip_rsp_valid;
  wire  [21:0] ip_rsp_vector;
  wire   [6:0] ip_rsp_error;
  wire   [3:0] ip_rsp_confidence;
  wire         fab_rd_ready;
  wire         fab_wr_valid;
  wire         fab_wr_last;
  wire  [63:0] fab_wr_data;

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
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chain description
  // ----------------------------------------------------------------------------

  int          length   [CHAINS];
  int          inverted [CHAINS];
  int          closed   [CHAINS];
  int          scan_flops;
  int          longest;
  int          pattern_bits;
  int          cycles;
  logic        ready = 1'b0;

  bit          pattern  [CHAINS][MAX_CYCLES];
  bit          captured [CHAINS][MAX_CYCLES];

  initial begin
    string path;
    string label;
    int    file;
    int    chain;
    int    fields;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no chain file given (+chains=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, length[c], inverted[c], closed[c]);
      if (fields != 4 || chain != c || length[c] < 0) begin
        $display("SCAN FAIL chain file %s has no usable line for chain %0d", path, c);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    fields = $fscanf(file, "%s %d\n", label, scan_flops);
    if (fields != 2 || label != "flops") begin
      $display("SCAN FAIL chain file %s has no flip-flop count", path);
      $finish;
    end
    $fclose(file);

    // pseudo-random pattern twice the longest chain
    pattern_bits = 2 * longest;
    cycles       = longest + pattern_bits;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flip-flops exceed the bench limit", longest);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5677 + 32'(c) * 32'h9e37_79b9;
      for (int n = 0; n < cycles; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][n] = (n < pattern_bits) ? state[0] : 1'b0;
      end
    end
    ready = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // scan_out is sampled and scan_in changed at the falling edge, half a
  // cycle clear of the shift edge.
  logic        core_done = 1'b0;
  logic        fab_done  = 1'b0;

  initial begin
    wait (ready);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int c = 0; c < CORE_CHAINS; c++) begin
        captured[c][n]  = scan_out[c];
        core_scan_in[c] = pattern[c][n];
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (ready);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_fab);
      captured[CHAINS-1][n] = scan_out[CHAINS-1];
      fab_scan_in           = pattern[CHAINS-1][n];
    end
    fab_done = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  function automatic bit pattern_at(int chain, int delay);
    for (int n = 0; n < pattern_bits; n++) begin
      if (captured[chain][n + delay] != (pattern[chain][n] ^ 1'(inverted[chain])))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int    errors;
    int    on_chains;
    int    first_miss;
    int    seen_after;
    string clock_name;
    string lengths;

    wait (core_done && fab_done);
    errors    = 0;
    on_chains = 0;
    lengths   = "";
    for (int c = 0; c < CHAINS; c++) begin
      clock_name = (c < CORE_CHAINS) ? "clk_core" : "clk_fab";
      on_chains += length[c];
      lengths    = {lengths, $sformatf(" %0d", length[c])};

      if (pattern_at(c, length[c])) begin
        $display("chain %0d %-8s length %4d  pattern after %0d cycles", c, clock_name, length[c], length[c]);
        continue;
      end

      errors++;
      first_miss = -1;
      for (int n = 0; n < pattern_bits && first_miss < 0; n++) begin
        if (captured[c][n + length[c]] != (pattern[c][n] ^ 1'(inverted[c])))
          first_miss = n;
      end
      seen_after = -1;
      for (int delay = 0; delay <= cycles - pattern_bits && seen_after < 0; delay++) begin
        if (pattern_at(c, delay))
          seen_after = delay;
      end
      if (seen_after >= 0)
        $display("chain %0d %-8s length %4d  FAIL pattern after %0d cycles", c, clock_name, length[c], seen_after);
      else
        $display("chain %0d %-8s length %4d  FAIL pattern never reaches scan_out[%0d], first wrong bit %0d",
                 c, clock_name, length[c], c, first_miss);
      if (closed[c] == 0)
        $display("chain %0d %-8s the database link from scan_in[%0d] is open", c, clock_name, c);
    end

    // every flip-flop on a chain
    if (on_chains != scan_flops) begin
      errors++;
      $display("FAIL %0d scan flip-flops in the netlist, %0d on chains", scan_flops, on_chains);
    end

    if (errors == 0)
      $display("SCAN PASS chains %0d, lengths%s, %0d flip-flops, %0d shift cycles", CHAINS, lengths, on_chains, cycles);
    else
      $display("SCAN FAIL %0d errors, lengths%s", errors, lengths);
    $finish;
  end

endmodule
