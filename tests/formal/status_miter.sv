// Tag mismatch proof miter

module status_miter (
  input wire         core_clk,
  input wire         core_rst_n,
  input wire         ring_clk,
  input wire         ring_rst_n,
  input wire [3:0]   lane_enable,
  input wire [3:0]   head_valid,
  input wire [143:0] head_word,
  input wire [19:0]  head_words,
  input wire [3:0]   lane_ready,
  input wire         ring_in,
  input wire         ring_shift,
  input wire         ring_capture,
  input wire         ring_update,
  input wire [3:0]   lane_overflow,
  input wire [7:0]   bucket_overflow,
  input wire [3:0]   late_valid,
  input wire [39:0]  late_count,
  input wire [3:0]   order_fault,
  input wire [3:0]   shot_lost
);

  // test_mode is static, either value
  (* anyconst *) reg test_mode;

  wire [59:0]  seen_gold;
  wire [59:0]  seen_lost;
  wire [139:0] status_gold;
  wire [139:0] status_lost;

  status_gold gold (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .lane_enable     (lane_enable),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_words      (head_words),
    .lane_ready      (lane_ready),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .lane_overflow   (lane_overflow),
    .bucket_overflow (bucket_overflow),
    .late_valid      (late_valid),
    .late_count      (late_count),
    .order_fault     (order_fault),
    .shot_lost       (shot_lost),
    .pop             (seen_gold[3:0]),
    .ev_valid        (seen_gold[4]),
    .ev_word         (seen_gold[36:5]),
    .tok_valid       (seen_gold[37]),
    .tok_tag         (seen_gold[43:38]),
    .code_error      (seen_gold[47:44]),
    .align_drop      (seen_gold[51:48]),
    .misalign        (seen_gold[55:52]),
    .live            (seen_gold[59:56]),
    .proof_status    (status_gold)
  );

  status_lost lost (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .lane_enable     (lane_enable),
    .head_valid      (head_valid),
    .head_word       (head_word),
    .head_words      (head_words),
    .lane_ready      (lane_ready),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .lane_overflow   (lane_overflow),
    .bucket_overflow (bucket_overflow),
    .late_valid      (late_valid),
    .late_count      (late_count),
    .order_fault     (order_fault),
    .shot_lost       (shot_lost),
    .pop             (seen_lost[3:0]),
    .ev_valid        (seen_lost[4]),
    .ev_word         (seen_lost[36:5]),
    .tok_valid       (seen_lost[37]),
    .tok_tag         (seen_lost[43:38]),
    .code_error      (seen_lost[47:44]),
    .align_drop      (seen_lost[51:48]),
    .misalign        (seen_lost[55:52]),
    .live            (seen_lost[59:56]),
    .proof_status    (status_lost)
  );

  // Hold a core reset for at least two cycles in scan shift, where the pin passes the synchronizers. In func
  // the synchronizers stretch any pulse that an edge samples.
  reg low_before;
  reg low_earlier;

  always @(posedge core_clk) begin
    low_before <= !core_rst_n;
    low_earlier <= low_before;
  end

  always @* begin
    if (test_mode && low_before && !low_earlier) begin
      assume (!core_rst_n);
    end
    assert (seen_gold == seen_lost && status_gold == status_lost);
  end

endmodule
