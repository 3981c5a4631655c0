// Rossland-ESR top

module rossland_esr #(
  parameter int WINDOW = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [31:0] rx_data0,
  input  logic [31:0] rx_data1,
  input  logic [31:0] rx_data2,
  input  logic [31:0] rx_data3,
  input  logic [3:0]  rx_ctrl0,
  input  logic [3:0]  rx_ctrl1,
  input  logic [3:0]  rx_ctrl2,
  input  logic [3:0]  rx_ctrl3,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Lane pins
  logic [3:0]       rx_clk;
  logic [3:0]       rx_rst_n;
  logic [3:0][31:0] rx_data;
  logic [3:0][3:0]  rx_ctrl;

  // Clocks and resets
  logic             core_rst_sync_n;
  logic             record_rst_n;
  logic             status_rst_n;
  logic             ring_clk_muxed;
  logic             ring_rst_sync_n;
  logic             cfg_rst_n;

  // Lanes and deskew
  logic [3:0]       head_valid;
  logic [3:0][35:0] head_word;
  logic [3:0][4:0]  head_words;
  logic [3:0]       pop;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_overflow;
  logic             ev_valid;
  logic [31:0]      ev_word;
  logic             tok_valid;
  logic [5:0]       tok_tag;
  logic [3:0]       code_error;
  logic [3:0]       align_drop;
  logic [3:0]       misalign;
  logic             tag_mismatch;
  logic [3:0]       live;

  // Configuration copy
  logic [95:0]      zone_map;
  logic [13:0]      s1;
  logic [13:0]      s2;
  logic [3:0]       tolerance;
  logic [9:0]       separation;
  logic [47:0]      threshold;
  logic [3:0]       lane_enable;
  logic [4:0]       idle_level;

  // Broadcast from stage 2
  logic             bc_valid;
  logic [31:0]      bc_word;
  logic [2:0]       bc_zone;
  logic             bc_tok;
  logic [5:0]       bc_tag;
  logic             bc_half;
  logic [1:0][89:0] cfg_set;

  // Zones
  logic [7:0]       wr_en;
  logic [7:0][8:0]  wr_addr;
  logic [7:0][31:0] wr_data;
  logic [7:0]       nt_valid;
  logic [7:0]       nt_overflow;
  logic [7:0][3:0]  nt_bucket;

  // Pipes, indexed by pipe and then by zone p or p + 4
  logic [3:0][1:0]       rd_en;
  logic [3:0][1:0][8:0]  rd_addr;
  logic [3:0][1:0][31:0] rd_data;
  logic [3:0]            so_valid;
  logic [3:0][31:0]      so_word;
  logic [3:0]            so_end;
  logic [3:0]            sorted_valid;
  logic [3:0][31:0]      sorted_word;
  logic [3:0]            sorted_fault;
  logic [3:0]            sorted_end;
  logic [3:0]            corr_ready;
  logic [3:0]            st_start;
  logic [3:0][2:0]       st_zone;
  logic [3:0][5:0]       st_tag;
  logic [3:0][13:0]      st_s1;
  logic [3:0][13:0]      st_s2;
  logic [3:0][3:0]       st_tolerance;
  logic [3:0][9:0]       st_separation;
  logic [3:0][5:0]       st_threshold;
  logic [3:0][9:0]       st_events;
  logic [3:0][9:0]       st_late;
  logic [3:0][11:0]      st_overflow;
  logic [3:0]            late_valid;
  logic [3:0][9:0]       late_count;
  logic [3:0]            shot_lost;
  logic [3:0]            order_fault;
  logic [3:0]            rc_valid;
  logic [3:0][63:0]      rc_data;
  logic [3:0]            rc_take;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_ctrl = {rx_ctrl3, rx_ctrl2, rx_ctrl1, rx_ctrl0};

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Core resets
  esr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  esr_reset_sync_full u_rec_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (record_rst_n)
  );

  // The status counters clear on an edge, so a reset never tears the
  // snapshot that the ring is about to take.
  esr_reset_sync_full u_stat_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (status_rst_n)
  );

  // Lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic lane_clk;
    logic lane_rst_n;

    esr_clock_mux u_rx_clk_mux (
      .clk_func (rx_clk[k]),
      .clk_test (core_clk),
      .select   (test_mode),
      .clk_out  (lane_clk)
    );

    // Sample the lane reset on its assertion too, so that the write side
    // stops at a clock edge. Asserted at once, it could tear the write
    // decision between the pointers and the entry gates.
    esr_reset_sync_full u_rx_rst (
      .clk       (lane_clk),
      .rst_n_in  (rx_rst_n[k]),
      .test_mode (test_mode),
      .rst_n_out (lane_rst_n)
    );

    esr_lane u_lane (
      .rx_clk     (lane_clk),
      .rx_rst_n   (lane_rst_n),
      .rx_data    (rx_data[k]),
      .rx_ctrl    (rx_ctrl[k]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_sync_n),
      .scan_en    (scan_en),
      .idle_level (idle_level),
      .head_valid (head_valid[k]),
      .head_word  (head_word[k]),
      .head_words (head_words[k]),
      .pop        (pop[k]),
      .lane_ready (lane_ready[k]),
      .overflow   (lane_overflow[k])
    );
  end

  // Deskew and merge
  esr_deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .lane_enable  (lane_enable),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_words   (head_words),
    .lane_ready   (lane_ready),
    .pop          (pop),
    .ev_valid     (ev_valid),
    .ev_word      (ev_word),
    .tok_valid    (tok_valid),
    .tok_tag      (tok_tag),
    .code_error   (code_error),
    .align_drop   (align_drop),
    .misalign     (misalign),
    .tag_mismatch (tag_mismatch),
    .live         (live)
  );

  // Zone lookup and broadcast
  esr_zone_router u_router (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .ev_valid   (ev_valid),
    .ev_word    (ev_word),
    .tok_valid  (tok_valid),
    .tok_tag    (tok_tag),
    .zone_map   (zone_map),
    .s1         (s1),
    .s2         (s2),
    .tolerance  (tolerance),
    .separation (separation),
    .threshold  (threshold),
    .bc_valid   (bc_valid),
    .bc_word    (bc_word),
    .bc_zone    (bc_zone),
    .bc_tok     (bc_tok),
    .bc_tag     (bc_tag),
    .bc_half    (bc_half),
    .cfg_set    (cfg_set)
  );

  // Zone slices and queue RAMs
  for (genvar z = 0; z < 8; z++) begin : g_zone
    esr_zone_slice #(
      .ZONE (z)
    ) u_slice (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .bc_valid    (bc_valid),
      .bc_word     (bc_word),
      .bc_zone     (bc_zone),
      .bc_tok      (bc_tok),
      .bc_half     (bc_half),
      .wr_en       (wr_en[z]),
      .wr_addr     (wr_addr[z]),
      .wr_data     (wr_data[z]),
      .nt_valid    (nt_valid[z]),
      .nt_overflow (nt_overflow[z]),
      .nt_bucket   (nt_bucket[z])
    );

    esr_queue_ram u_ram (
      .clk     (core_clk),
      .wr_en   (wr_en[z]),
      .wr_addr (wr_addr[z]),
      .wr_data (wr_data[z]),
      .rd_en   (rd_en[z%4][z/4]),
      .rd_addr (rd_addr[z%4][z/4]),
      .rd_data (rd_data[z%4][z/4])
    );
  end

  // Readout pipes
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    esr_readout #(
      .PIPE (p)
    ) u_readout (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .bc_tok        (bc_tok),
      .bc_tag        (bc_tag),
      .bc_half       (bc_half),
      .nt_valid      ({nt_valid[p+4], nt_valid[p]}),
      .nt_overflow   ({nt_overflow[p+4], nt_overflow[p]}),
      .nt_bucket     ({nt_bucket[p+4], nt_bucket[p]}),
      .cfg_set       (cfg_set),
      .rd_en         (rd_en[p]),
      .rd_addr       (rd_addr[p]),
      .rd_data       (rd_data[p]),
      .so_valid      (so_valid[p]),
      .so_word       (so_word[p]),
      .so_end        (so_end[p]),
      .corr_ready    (corr_ready[p]),
      .st_start      (st_start[p]),
      .st_zone       (st_zone[p]),
      .st_tag        (st_tag[p]),
      .st_s1         (st_s1[p]),
      .st_s2         (st_s2[p]),
      .st_tolerance  (st_tolerance[p]),
      .st_separation (st_separation[p]),
      .st_threshold  (st_threshold[p]),
      .st_events     (st_events[p]),
      .st_late       (st_late[p]),
      .st_overflow   (st_overflow[p]),
      .late_valid    (late_valid[p]),
      .late_count    (late_count[p]),
      .shot_lost     (shot_lost[p])
    );

    esr_sorter u_sorter (
      .clk       (core_clk),
      .rst_n     (core_rst_sync_n),
      .in_valid  (so_valid[p]),
      .in_word   (so_word[p]),
      .in_end    (so_end[p]),
      .out_valid (sorted_valid[p]),
      .out_word  (sorted_word[p]),
      .out_fault (sorted_fault[p]),
      .out_end   (sorted_end[p])
    );

    esr_correlator #(
      .WINDOW (WINDOW)
    ) u_corr (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .out_valid     (sorted_valid[p]),
      .out_word      (sorted_word[p]),
      .out_fault     (sorted_fault[p]),
      .out_end       (sorted_end[p]),
      .st_start      (st_start[p]),
      .st_zone       (st_zone[p]),
      .st_tag        (st_tag[p]),
      .st_s1         (st_s1[p]),
      .st_s2         (st_s2[p]),
      .st_tolerance  (st_tolerance[p]),
      .st_separation (st_separation[p]),
      .st_threshold  (st_threshold[p]),
      .st_events     (st_events[p]),
      .st_late       (st_late[p]),
      .st_overflow   (st_overflow[p]),
      .corr_ready    (corr_ready[p]),
      .rc_valid      (rc_valid[p]),
      .rc_data       (rc_data[p]),
      .rc_take       (rc_take[p]),
      .order_fault   (order_fault[p])
    );
  end

  // Record merge and port
  esr_record_out u_record (
    .clk       (core_clk),
    .rst_n     (record_rst_n),
    .rc_valid  (rc_valid),
    .rc_data   (rc_data),
    .rc_take   (rc_take),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready)
  );

  // Ring clock and resets
  esr_clock_mux u_ring_clk_mux (
    .clk_func (ring_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (ring_clk_muxed)
  );

  esr_reset_sync_full u_ring_rst (
    .clk       (ring_clk_muxed),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // The ring configuration register clears only with both resets low.
  esr_reset_sync u_cfg_rst (
    .clk       (ring_clk_muxed),
    .rst_n_in  (ring_rst_n | core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // Register ring, configuration and status
  esr_ring u_ring (
    .ring_clk        (ring_clk_muxed),
    .ring_rst_n      (ring_rst_sync_n),
    .cfg_rst_n       (cfg_rst_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .core_clk        (core_clk),
    .core_rst_n      (status_rst_n),
    .zone_map        (zone_map),
    .s1              (s1),
    .s2              (s2),
    .tolerance       (tolerance),
    .separation      (separation),
    .threshold       (threshold),
    .lane_enable     (lane_enable),
    .idle_level      (idle_level),
    .code_error      (code_error),
    .lane_overflow   (lane_overflow),
    .align_drop      (align_drop),
    .misalign        (misalign),
    .tag_mismatch    (tag_mismatch),
    .bucket_overflow (nt_overflow),
    .late_valid      (late_valid),
    .late_count      (late_count),
    .order_fault     (order_fault),
    .shot_lost       (shot_lost),
    .live            (live)
  );

endmodule
