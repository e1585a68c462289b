// ----------------------------------------------------------------------------
// bvt_scan_tb.sv
// Scan shift flush through every chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bvt_scan_tb;

  localparam int  CHAINS      = 9;
  localparam int  CORE_CHAINS = 8;
  localparam int  MAX_CYCLES  = 16384;
  localparam real HALF_PERIOD = 20.0;

  // Each domain shifts alone at 25 MHz while the other clock is held low,
  // so a chain stitched through a flip-flop of the other domain breaks.
  logic        clk_core = 1'b0;
  logic        clk_fab  = 1'b0;

  // shift mode
  logic        rst_core_n = 1'b1;
  logic        rst_fab_n  = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic  [8:0] scan_in    = '0;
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
  int          errors;

  bit          pattern  [CHAINS][MAX_CYCLES];
  bit          captured [CHAINS][MAX_CYCLES];

  function automatic bit core_chain(int chain);
    return chain < CORE_CHAINS;
  endfunction

  function automatic string clock_name(int chain);
    return core_chain(chain) ? "clk_core" : "clk_fab";
  endfunction

  task automatic read_chains();
    string path;
    string label;
    int    file;
    int    chain;
    int    fields;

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
  endtask

  // A pseudo-random pattern of twice the longest chain, seeded by the
  // chain number, so that no two chains carry the same bits.
  task automatic make_patterns();
    logic [31:0] state;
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
  endtask

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // scan_out is sampled and scan_in changed half a cycle clear of the shift
  // edge. The outputs of the held domain must not move.
  task automatic shift_domain(bit core_domain);
    logic [8:0] held_outputs;
    int         moved [CHAINS];

    held_outputs = scan_out;
    foreach (moved[c])
      moved[c] = 0;

    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (core_chain(c) == core_domain) begin
          captured[c][n] = scan_out[c];
          scan_in[c]     = pattern[c][n];
        end else if (scan_out[c] !== held_outputs[c]) begin
          moved[c]++;
          held_outputs[c] = scan_out[c];
        end
      end
      #(HALF_PERIOD);
      if (core_domain)
        clk_core = 1'b1;
      else
        clk_fab = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_fab  = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (core_chain(c) != core_domain && moved[c] > 0) begin
        errors++;
        $display("chain %0d %-8s FAIL scan_out[%0d] changed %0d times while only %s ran",
                 c, clock_name(c), c, moved[c], core_domain ? "clk_core" : "clk_fab");
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------------

  function automatic bit pattern_at(int chain, int source, int delay);
    for (int n = 0; n < pattern_bits; n++) begin
      if (captured[chain][n + delay] != (pattern[source][n] ^ 1'(inverted[chain])))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_chain(int c);
    int seen_after;
    int foreign;

    if (closed[c] == 0) begin
      errors++;
      $display("chain %0d %-8s FAIL the link back from scan_out[%0d] does not end at scan_in[%0d]",
               c, clock_name(c), c, c);
    end

    if (pattern_at(c, c, length[c])) begin
      $display("chain %0d %-8s length %4d  own pattern after %0d cycles", c, clock_name(c),
               length[c], length[c]);
      return;
    end

    errors++;
    seen_after = -1;
    foreign    = -1;
    for (int delay = 0; delay <= cycles - pattern_bits && seen_after < 0; delay++)
      if (pattern_at(c, c, delay))
        seen_after = delay;
    for (int other = 0; other < CHAINS && foreign < 0; other++)
      for (int delay = 0; delay <= cycles - pattern_bits && foreign < 0; delay++)
        if (other != c && core_chain(other) == core_chain(c) && pattern_at(c, other, delay))
          foreign = other;

    if (seen_after >= 0)
      $display("chain %0d %-8s length %4d  FAIL own pattern after %0d cycles", c, clock_name(c),
               length[c], seen_after);
    else if (foreign >= 0)
      $display("chain %0d %-8s length %4d  FAIL scan_out[%0d] carries the pattern of scan_in[%0d]",
               c, clock_name(c), length[c], c, foreign);
    else
      $display("chain %0d %-8s length %4d  FAIL own pattern never reaches scan_out[%0d]",
               c, clock_name(c), length[c], c);
  endfunction

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    int    on_chains;
    string lengths;

    errors = 0;
    read_chains();
    make_patterns();
    #(HALF_PERIOD);

    shift_domain(1'b1);
    shift_domain(1'b0);

    on_chains = 0;
    lengths   = "";
    for (int c = 0; c < CHAINS; c++) begin
      on_chains += length[c];
      lengths    = {lengths, $sformatf(" %0d", length[c])};
      check_chain(c);
    end

    // every flip-flop on a chain
    if (on_chains != scan_flops) begin
      errors++;
      $display("FAIL %0d scan flip-flops in the netlist, %0d on chains", scan_flops, on_chains);
    end

    if (errors == 0)
      $display("SCAN PASS chains %0d, lengths%s, %0d flip-flops, %0d shift cycles in each clock",
               CHAINS, lengths, on_chains, cycles);
    else
      $display("SCAN FAIL %0d errors, lengths%s", errors, lengths);
    $finish;
  end

endmodule
