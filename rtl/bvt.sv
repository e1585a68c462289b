// ----------------------------------------------------------------------------
// bvt.sv
// Background vector tracker top level
// ----------------------------------------------------------------------------

module bvt #(
  parameter int CANDIDATES = 2
) (
  input  logic        me_valid,
  output logic        me_ready,
  input  logic [71:0] me_data,
  input  logic        ip_req_valid,
  input  logic [8:0]  ip_req_x,
  input  logic [8:0]  ip_req_y,
  output logic        ip_rsp_valid,
  output logic [21:0] ip_rsp_vector,
  output logic [6:0]  ip_rsp_error,
  output logic [3:0]  ip_rsp_confidence,
  input  logic        fab_rd_valid,
  output logic        fab_rd_ready,
  input  logic        fab_rd_last,
  input  logic [63:0] fab_rd_data,
  output logic        fab_wr_valid,
  input  logic        fab_wr_ready,
  output logic        fab_wr_last,
  output logic [63:0] fab_wr_data,
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets and flush
  logic core_rst_n;
  logic fab_rst_n;
  logic fab_reset_seen;
  logic egress_hold;
  logic prefetch_hold;
  logic flush;
  logic init_done;
  logic update_wait;
  logic ready_enable;

  // ingress to update
  logic        blk_valid;
  logic        blk_ready;
  logic [6:0]  blk_row;
  logic [6:0]  blk_col;
  logic        blk_sof;
  logic        blk_last;
  logic [6:0]  blk_fg_error;
  logic [31:0] blk_bg_entry;
  logic [15:0] blk_tag;
  logic [6:0]  blk_width;
  logic [6:0]  blk_height;
  logic        blk_prev_present;
  logic [6:0]  blk_fg_high;
  logic [6:0]  blk_bg_low;
  logic [2:0]  blk_age_limit;
  logic [6:0]  blk_age_step;

  // prefetch to update
  logic        pf_valid;
  logic        pf_ready;
  logic [63:0] pf_beat;
  logic        pf_field_open;
  logic [15:0] pf_field_tag;
  logic [6:0]  pf_field_width;
  logic [6:0]  pf_field_height;
  logic        pf_field_use;
  logic        pf_field_done;

  // update to background and lookup
  logic [3:0]       bg_wr_valid;
  logic [3:0][7:0]  bg_wr_addr;
  logic [3:0][31:0] bg_wr_entry;
  logic             win_valid;
  logic [6:0]       win_first;
  logic [6:0]       win_last;
  logic [6:0]       field_width;
  logic [6:0]       field_height;
  logic [3:0]       bank_win_valid;
  logic [3:0][6:0]  bank_win_first;
  logic [3:0][6:0]  bank_win_last;
  logic [3:0][6:0]  bank_field_width;
  logic [3:0][6:0]  bank_field_height;

  // lookup reads
  logic [3:0]       rd_enable;
  logic [3:0][7:0]  rd_addr;
  logic [3:0][31:0] rd_data;

  // update to project
  logic        res_valid;
  logic        res_ready;
  logic [6:0]  res_row;
  logic [6:0]  res_col;
  logic [31:0] res_entry;
  logic        res_keep;
  logic        res_sof;
  logic        res_last;
  logic [15:0] res_tag;
  logic [6:0]  res_width;
  logic [6:0]  res_height;

  // project to scatter banks and drain
  logic [3:0]       req_valid;
  logic [3:0][7:0]  req_addr;
  logic [31:0]      req_entry;
  logic             desc_valid;
  logic [15:0]      desc_tag;
  logic [6:0]       desc_width;
  logic [6:0]       desc_height;
  logic [2:0]       desc_base;
  logic             desc_closed;
  logic             desc_complete;
  logic [6:0]       desc_rows;
  logic             desc_pop;
  logic [7:0]       ring_release;

  // drain reads and egress writes
  logic [3:0]                       drain_req;
  logic [3:0][7:0]                  drain_addr;
  logic [3:0][CANDIDATES-1:0][31:0] drain_rdata;
  logic                             eg_wr_valid;
  logic [63:0]                      eg_wr_beat;
  logic                             eg_wr_last;
  logic                             eg_room2;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  bvt_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bvt_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // fabric reset seen in clk_core: it clears the tag counter and holds
  // me_ready low, so no field opens while the fabric side is in reset
  bvt_sync #(
    .RESET_VALUE (1'b1)
  ) u_fab_reset_seen (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (~fab_rst_n),
    .data_out (fab_reset_seen)
  );

  assign flush        = egress_hold | prefetch_hold;

  // me_ready falls at the edge after the update starts to wait for a beat
  // or for the project unit, so no block waits behind a stall unannounced.
  assign update_wait  = (pf_ready & ~pf_valid) | (res_valid & ~res_ready);
  assign ready_enable = ~flush & ~fab_reset_seen & init_done & ~update_wait;

  // ---------------------------------------------------------------------------
  // Estimator side
  // ---------------------------------------------------------------------------

  bvt_ingress u_ingress (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .flush            (flush),
    .ready_enable     (ready_enable),
    .fab_reset_seen   (fab_reset_seen),
    .me_valid         (me_valid),
    .me_ready         (me_ready),
    .me_data          (me_data),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_row          (blk_row),
    .blk_col          (blk_col),
    .blk_sof          (blk_sof),
    .blk_last         (blk_last),
    .blk_fg_error     (blk_fg_error),
    .blk_bg_entry     (blk_bg_entry),
    .blk_tag          (blk_tag),
    .blk_width        (blk_width),
    .blk_height       (blk_height),
    .blk_prev_present (blk_prev_present),
    .blk_fg_high      (blk_fg_high),
    .blk_bg_low       (blk_bg_low),
    .blk_age_limit    (blk_age_limit),
    .blk_age_step     (blk_age_step)
  );

  bvt_update #(
    .CANDIDATES (CANDIDATES)
  ) u_update (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .flush             (flush),
    .scan_en           (scan_en),
    .blk_valid         (blk_valid),
    .blk_ready         (blk_ready),
    .blk_row           (blk_row),
    .blk_col           (blk_col),
    .blk_sof           (blk_sof),
    .blk_last          (blk_last),
    .blk_fg_error      (blk_fg_error),
    .blk_bg_entry      (blk_bg_entry),
    .blk_tag           (blk_tag),
    .blk_width         (blk_width),
    .blk_height        (blk_height),
    .blk_prev_present  (blk_prev_present),
    .blk_fg_high       (blk_fg_high),
    .blk_bg_low        (blk_bg_low),
    .blk_age_limit     (blk_age_limit),
    .blk_age_step      (blk_age_step),
    .pf_valid          (pf_valid),
    .pf_ready          (pf_ready),
    .pf_beat           (pf_beat),
    .pf_field_open     (pf_field_open),
    .pf_field_tag      (pf_field_tag),
    .pf_field_width    (pf_field_width),
    .pf_field_height   (pf_field_height),
    .pf_field_use      (pf_field_use),
    .pf_field_done     (pf_field_done),
    .bg_wr_valid       (bg_wr_valid),
    .bg_wr_addr        (bg_wr_addr),
    .bg_wr_entry       (bg_wr_entry),
    .win_valid         (win_valid),
    .win_first         (win_first),
    .win_last          (win_last),
    .field_width       (field_width),
    .field_height      (field_height),
    .bank_win_valid    (bank_win_valid),
    .bank_win_first    (bank_win_first),
    .bank_win_last     (bank_win_last),
    .bank_field_width  (bank_field_width),
    .bank_field_height (bank_field_height),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_row           (res_row),
    .res_col           (res_col),
    .res_entry         (res_entry),
    .res_keep          (res_keep),
    .res_sof           (res_sof),
    .res_last          (res_last),
    .res_tag           (res_tag),
    .res_width         (res_width),
    .res_height        (res_height)
  );

  // ---------------------------------------------------------------------------
  // Projection and scatter memory
  // ---------------------------------------------------------------------------

  bvt_project u_project (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_row       (res_row),
    .res_col       (res_col),
    .res_entry     (res_entry),
    .res_keep      (res_keep),
    .res_sof       (res_sof),
    .res_last      (res_last),
    .res_tag       (res_tag),
    .res_width     (res_width),
    .res_height    (res_height),
    .req_valid     (req_valid),
    .req_addr      (req_addr),
    .req_entry     (req_entry),
    .desc_valid    (desc_valid),
    .desc_tag      (desc_tag),
    .desc_width    (desc_width),
    .desc_height   (desc_height),
    .desc_base     (desc_base),
    .desc_closed   (desc_closed),
    .desc_complete (desc_complete),
    .desc_rows     (desc_rows),
    .desc_pop      (desc_pop),
    .ring_release  (ring_release)
  );

  bvt_scatter_bank #(
    .CANDIDATES (CANDIDATES)
  ) u_scatter_bank_0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .req_valid   (req_valid[0]),
    .req_addr    (req_addr[0]),
    .req_entry   (req_entry),
    .drain_req   (drain_req[0]),
    .drain_addr  (drain_addr[0]),
    .drain_rdata (drain_rdata[0])
  );

  bvt_scatter_bank #(
    .CANDIDATES (CANDIDATES)
  ) u_scatter_bank_1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .req_valid   (req_valid[1]),
    .req_addr    (req_addr[1]),
    .req_entry   (req_entry),
    .drain_req   (drain_req[1]),
    .drain_addr  (drain_addr[1]),
    .drain_rdata (drain_rdata[1])
  );

  bvt_scatter_bank #(
    .CANDIDATES (CANDIDATES)
  ) u_scatter_bank_2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .req_valid   (req_valid[2]),
    .req_addr    (req_addr[2]),
    .req_entry   (req_entry),
    .drain_req   (drain_req[2]),
    .drain_addr  (drain_addr[2]),
    .drain_rdata (drain_rdata[2])
  );

  bvt_scatter_bank #(
    .CANDIDATES (CANDIDATES)
  ) u_scatter_bank_3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .flush       (flush),
    .scan_en     (scan_en),
    .req_valid   (req_valid[3]),
    .req_addr    (req_addr[3]),
    .req_entry   (req_entry),
    .drain_req   (drain_req[3]),
    .drain_addr  (drain_addr[3]),
    .drain_rdata (drain_rdata[3])
  );

  bvt_drain #(
    .CANDIDATES (CANDIDATES)
  ) u_drain (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_tag      (desc_tag),
    .desc_width    (desc_width),
    .desc_height   (desc_height),
    .desc_base     (desc_base),
    .desc_closed   (desc_closed),
    .desc_complete (desc_complete),
    .desc_rows     (desc_rows),
    .desc_pop      (desc_pop),
    .ring_release  (ring_release),
    .drain_req     (drain_req),
    .drain_addr    (drain_addr),
    .drain_rdata   (drain_rdata),
    .eg_wr_valid   (eg_wr_valid),
    .eg_wr_beat    (eg_wr_beat),
    .eg_wr_last    (eg_wr_last),
    .eg_room2      (eg_room2),
    .init_done     (init_done)
  );

  // ---------------------------------------------------------------------------
  // Fabric crossings
  // ---------------------------------------------------------------------------

  bvt_egress u_egress (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n),
    .scan_en      (scan_en),
    .eg_wr_valid  (eg_wr_valid),
    .eg_wr_beat   (eg_wr_beat),
    .eg_wr_last   (eg_wr_last),
    .eg_room2     (eg_room2),
    .core_hold    (egress_hold),
    .clk_fab      (clk_fab),
    .rst_fab_n    (fab_rst_n),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_data  (fab_wr_data),
    .fab_wr_last  (fab_wr_last)
  );

  bvt_prefetch u_prefetch (
    .clk_core        (clk_core),
    .rst_core_n      (core_rst_n),
    .scan_en         (scan_en),
    .pf_field_open   (pf_field_open),
    .pf_field_tag    (pf_field_tag),
    .pf_field_width  (pf_field_width),
    .pf_field_height (pf_field_height),
    .pf_field_use    (pf_field_use),
    .pf_field_done   (pf_field_done),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_beat         (pf_beat),
    .core_hold       (prefetch_hold),
    .clk_fab         (clk_fab),
    .rst_fab_n       (fab_rst_n),
    .fab_rd_valid    (fab_rd_valid),
    .fab_rd_ready    (fab_rd_ready),
    .fab_rd_last     (fab_rd_last),
    .fab_rd_data     (fab_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Background and lookup
  // ---------------------------------------------------------------------------

  bvt_background u_background (
    .clk         (clk_core),
    .bg_wr_valid (bg_wr_valid),
    .bg_wr_addr  (bg_wr_addr),
    .bg_wr_entry (bg_wr_entry),
    .rd_enable   (rd_enable),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  bvt_lookup u_lookup (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ip_req_valid      (ip_req_valid),
    .ip_req_x          (ip_req_x),
    .ip_req_y          (ip_req_y),
    .ip_rsp_valid      (ip_rsp_valid),
    .ip_rsp_vector     (ip_rsp_vector),
    .ip_rsp_error      (ip_rsp_error),
    .ip_rsp_confidence (ip_rsp_confidence),
    .win_valid         (win_valid),
    .win_first         (win_first),
    .win_last          (win_last),
    .field_width       (field_width),
    .field_height      (field_height),
    .bank_win_valid    (bank_win_valid),
    .bank_win_first    (bank_win_first),
    .bank_win_last     (bank_win_last),
    .bank_field_width  (bank_field_width),
    .bank_field_height (bank_field_height),
    .rd_enable         (rd_enable),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The flow stitches the chains, so the ports only stand in the RTL.
  assign scan_out = '0;

endmodule
