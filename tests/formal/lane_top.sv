// Lane write permission proof top
//
// The RTL lane behind the top's reset synchronizers, in func (test_mode and
// scan_en at 0), with an output that is 1 when lane_ack's term in the write
// permission is covered by one of the other four. The proof asserts it in
// every step, so that the permission without lane_ack equals the RTL's in
// every reachable state, and the two lanes run alike. The environment holds
// to the interface's resets section and clock figures: every reset starts
// low (power-on) for four rx_clk edges, a core reset lasts two core_clk edges
// and a lane reset two rx_clk edges, and at least three core_clk rising edges
// fall between two rx_clk rising edges (80 MHz against 20 MHz). Every other
// input is free in every step.

module lane_top (
  input wire        rx_clk,
  input wire        core_clk,
  input wire        rx_rst_n,
  input wire        core_rst_n,
  input wire [31:0] rx_data,
  input wire [3:0]  rx_ctrl,
  input wire [4:0]  idle_level,
  input wire        pop
);

  wire        lane_rst_n;
  wire        core_rst_sync_n;
  wire [43:0] seen;
  wire        covered;

  esr_reset_sync_full u_rx_rst (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (1'b0),
    .rst_n_out (lane_rst_n)
  );

  esr_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  esr_lane_probe lane (
    .rx_clk        (rx_clk),
    .rx_rst_n      (lane_rst_n),
    .rx_data       (rx_data),
    .rx_ctrl       (rx_ctrl),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (1'b0),
    .idle_level    (idle_level),
    .head_valid    (seen[0]),
    .head_word     (seen[36:1]),
    .head_words    (seen[41:37]),
    .pop           (pop),
    .lane_ready    (seen[42]),
    .overflow      (seen[43]),
    .proof_covered (covered)
  );

  // Clock edges as the solver's steps see them
  reg       rx_clk_before = 1'b0;
  reg       core_clk_before = 1'b0;
  reg [2:0] core_edges = 3'd0;
  reg [2:0] power_edges = 3'd0;
  reg [1:0] rx_low_edges = 2'd0;
  reg [1:0] core_low_edges = 2'd0;
  reg       rx_rst_before = 1'b0;
  reg       core_rst_before = 1'b0;

  wire rx_rise = rx_clk && !rx_clk_before;
  wire core_rise = core_clk && !core_clk_before;

  always @($global_clock) begin
    rx_clk_before <= rx_clk;
    core_clk_before <= core_clk;
    rx_rst_before <= rx_rst_n;
    core_rst_before <= core_rst_n;
    if (rx_rise) begin
      core_edges <= 3'd0;
    end else if (core_rise && core_edges != 3'd7) begin
      core_edges <= core_edges + 3'd1;
    end
    if (rx_rise && power_edges != 3'd7) begin
      power_edges <= power_edges + 3'd1;
    end
    if (rx_rst_n) begin
      rx_low_edges <= 2'd0;
    end else if (rx_rise && rx_low_edges != 2'd3) begin
      rx_low_edges <= rx_low_edges + 2'd1;
    end
    if (core_rst_n) begin
      core_low_edges <= 2'd0;
    end else if (core_rise && core_low_edges != 2'd3) begin
      core_low_edges <= core_low_edges + 2'd1;
    end
  end

  always @* begin
    // 80 MHz against 20 MHz: three core edges at least between lane edges
    if (rx_rise) begin
      assume (core_edges >= 3'd3);
    end
    // Power-on: every reset low over the first four lane edges
    if (power_edges < 3'd4) begin
      assume (!rx_rst_n && !core_rst_n);
    end
    // A reset that went low stays low for two edges of its clock
    if (!rx_rst_before && rx_low_edges < 2'd2) begin
      assume (!rx_rst_n);
    end
    if (!core_rst_before && core_low_edges < 2'd2) begin
      assume (!core_rst_n);
    end
    assert (covered);
  end

endmodule
