// Deskew and status counters with their resets

// The deskew, the core reset synchronizers and the ring, wired as in the top. The lane enables are free inputs
// here, so that no ring-domain register is needed to drive the deskew.
module status_top #(
  parameter bit LOST = 0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_mode,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][35:0] head_word,
  input  logic [3:0][4:0]  head_words,
  input  logic [3:0]       lane_ready,
  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,
  input  logic [3:0]       lane_overflow,
  input  logic [7:0]       bucket_overflow,
  input  logic [3:0]       late_valid,
  input  logic [3:0][9:0]  late_count,
  input  logic [3:0]       order_fault,
  input  logic [3:0]       shot_lost,
  output logic [3:0]       pop,
  output logic             ev_valid,
  output logic [31:0]      ev_word,
  output logic             tok_valid,
  output logic [5:0]       tok_tag,
  output logic [3:0]       code_error,
  output logic [3:0]       align_drop,
  output logic [3:0]       misalign,
  output logic [3:0]       live,
  output logic [139:0]     proof_status
);

  logic         core_rst_sync_n;
  logic         status_rst_n;
  logic         ring_rst_sync_n;
  logic         cfg_rst_n;
  logic         tag_mismatch;
  logic         ring_out;
  logic [194:0] copy;

  esr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  esr_reset_sync_full u_stat_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (status_rst_n)
  );

  esr_reset_sync_full u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  esr_reset_sync u_cfg_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n | core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  if (LOST) begin : g_lost
    esr_deskew_lost u_deskew (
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
  end else begin : g_gold
    esr_deskew_gold u_deskew (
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
  end

  esr_ring_proof u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .cfg_rst_n       (cfg_rst_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .core_clk        (core_clk),
    .core_rst_n      (status_rst_n),
    .zone_map        (copy[137:42]),
    .s1              (copy[13:0]),
    .s2              (copy[27:14]),
    .tolerance       (copy[31:28]),
    .separation      (copy[41:32]),
    .threshold       (copy[185:138]),
    .lane_enable     (copy[189:186]),
    .idle_level      (copy[194:190]),
    .code_error      (code_error),
    .lane_overflow   (lane_overflow),
    .align_drop      (align_drop),
    .misalign        (misalign),
    .tag_mismatch    (tag_mismatch),
    .bucket_overflow (bucket_overflow),
    .late_valid      (late_valid),
    .late_count      (late_count),
    .order_fault     (order_fault),
    .shot_lost       (shot_lost),
    .live            (live),
    .proof_status    (proof_status)
  );

endmodule

module status_gold (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_mode,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][35:0] head_word,
  input  logic [3:0][4:0]  head_words,
  input  logic [3:0]       lane_ready,
  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,
  input  logic [3:0]       lane_overflow,
  input  logic [7:0]       bucket_overflow,
  input  logic [3:0]       late_valid,
  input  logic [3:0][9:0]  late_count,
  input  logic [3:0]       order_fault,
  input  logic [3:0]       shot_lost,
  output logic [3:0]       pop,
  output logic             ev_valid,
  output logic [31:0]      ev_word,
  output logic             tok_valid,
  output logic [5:0]       tok_tag,
  output logic [3:0]       code_error,
  output logic [3:0]       align_drop,
  output logic [3:0]       misalign,
  output logic [3:0]       live,
  output logic [139:0]     proof_status
);

  status_top #(.LOST(0)) u_top (.*);

endmodule

module status_lost (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_mode,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][35:0] head_word,
  input  logic [3:0][4:0]  head_words,
  input  logic [3:0]       lane_ready,
  input  logic             ring_in,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,
  input  logic [3:0]       lane_overflow,
  input  logic [7:0]       bucket_overflow,
  input  logic [3:0]       late_valid,
  input  logic [3:0][9:0]  late_count,
  input  logic [3:0]       order_fault,
  input  logic [3:0]       shot_lost,
  output logic [3:0]       pop,
  output logic             ev_valid,
  output logic [31:0]      ev_word,
  output logic             tok_valid,
  output logic [5:0]       tok_tag,
  output logic [3:0]       code_error,
  output logic [3:0]       align_drop,
  output logic [3:0]       misalign,
  output logic [3:0]       live,
  output logic [139:0]     proof_status
);

  status_top #(.LOST(1)) u_top (.*);

endmodule
