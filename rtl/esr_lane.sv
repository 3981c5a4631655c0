// Lane buffer

module esr_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_ctrl,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [4:0]  idle_level,
  output logic        head_valid,
  output logic [35:0] head_word,
  output logic [4:0]  head_words,
  input  logic        pop,
  output logic        lane_ready,
  output logic        overflow
);

  localparam logic [35:0] IDLE_WORD = {4'b1111, 32'hBCBC_BCBC};

  // Idles are kept below this level whatever the configured level, because
  // below it a lane within its skew allowance could run empty in word step
  localparam logic [4:0] IDLE_FLOOR = 5'd12;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Lane side
  logic [35:0]       in_word;
  logic              in_idle;
  logic [4:0]        write_bin;
  logic [4:0]        write_gray;
  logic [4:0]        read_gray_lane;
  logic [4:0]        idle_level_lane;
  logic              keep_idle;
  logic [4:0]        lane_level;
  logic              lane_req;
  logic              lane_ack;
  logic              lane_ack_held;
  logic              core_req_lane;
  logic              core_ack_lane;
  logic              write_allowed;
  logic              write_wanted;
  logic              buffer_full;
  logic              write;
  logic              write_clear;
  logic              overflow_toggle;
  logic [15:0]       entry_clock;
  logic [15:0][35:0] entry;

  // Core side
  logic [4:0]        write_gray_core;
  logic [4:0]        read_bin;
  logic [4:0]        read_gray;
  logic [4:0]        core_level;
  logic [4:0]        core_held;
  logic              core_due;
  logic              core_req;
  logic              core_ack;
  logic              lane_req_core;
  logic              lane_ack_core;
  logic              read_allowed;
  logic              read_clear;
  logic              load;
  logic              overflow_sync;
  logic              overflow_seen;

  // Register the lane word
  always_ff @(posedge rx_clk) begin
    in_word <= {rx_ctrl, rx_data};
  end

  // Bring the core's pointer and handshakes over
  esr_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  esr_sync u_core_req_sync (
    .clk (rx_clk),
    .d   (core_req),
    .q   (core_req_lane)
  );

  esr_sync u_core_ack_sync (
    .clk (rx_clk),
    .d   (core_ack),
    .q   (core_ack_lane)
  );

  // Bring the idle level over. A value torn while it changes lasts one edge
  // and only decides whether an idle is kept.
  esr_sync #(.WIDTH(5)) u_idle_level_sync (
    .clk (rx_clk),
    .d   (idle_level),
    .q   (idle_level_lane)
  );

  // Decide the write
  assign in_idle = in_word == IDLE_WORD;
  assign lane_level = write_bin - to_binary(read_gray_lane);
  assign buffer_full = lane_level[4];
  assign write_allowed = !(lane_req || lane_ack || lane_ack_held || core_req_lane || core_ack_lane);
  assign keep_idle = lane_level < IDLE_FLOOR || lane_level < idle_level_lane;
  assign write_wanted = write_allowed && (!in_idle || keep_idle);
  assign write = write_wanted && !buffer_full;

  // The lane clears its pointer while the core is flushing, or for its own
  // flush once the core has stopped reading.
  assign write_clear = core_req_lane || (lane_req && core_ack_lane);

  // Write pointer
  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin + 5'd1;
      write_gray <= to_gray(write_bin + 5'd1);
    end
  end

  // The flush also clears the overflow toggle, so that it is known after
  // every reset. The core ignores the toggle while it does not read.
  always_ff @(posedge rx_clk) begin
    if (write_clear) begin
      overflow_toggle <= 1'b0;
    end else if (write_wanted && buffer_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // Drop the lane request one edge after the pointer and toggle are clear
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      lane_req <= 1'b1;
    end else if (core_ack_lane && write_bin == 5'd0 && !overflow_toggle) begin
      lane_req <= 1'b0;
    end
  end

  // Acknowledge the core's request
  always_ff @(posedge rx_clk) begin
    lane_ack <= core_req_lane;
  end

  // Stay stopped one edge after the acknowledge falls. The core may drop its
  // request at the first core edges after a long core reset ends, when the
  // lane acknowledged during the reset; without this edge the flush would
  // end at the third lane edge after the reset, before the fourth that the
  // interface promises (design review row DR17).
  always_ff @(posedge rx_clk) begin
    lane_ack_held <= lane_ack;
  end

  // Buffer entries, one clock gate each
  for (genvar i = 0; i < 16; i++) begin : g_entry
    esr_clock_gate u_clock_gate (
      .clk         (rx_clk),
      .enable      (write && write_bin[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [35:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= in_word;
    end

    assign entry[i] = stored;
  end

  // Bring the lane's pointer, handshakes and toggle over
  esr_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  esr_sync u_lane_req_sync (
    .clk (core_clk),
    .d   (lane_req),
    .q   (lane_req_core)
  );

  esr_sync u_lane_ack_sync (
    .clk (core_clk),
    .d   (lane_ack),
    .q   (lane_ack_core)
  );

  esr_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  // Decide the read
  assign read_allowed = !(core_due || core_req || core_ack || lane_req_core || lane_ack_core);
  assign load = read_allowed && write_gray_core != read_gray && (!head_valid || pop);
  assign read_clear = lane_req_core || (core_req && lane_ack_core);

  // Read pointer
  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_bin <= read_bin + 5'd1;
      read_gray <= to_gray(read_bin + 5'd1);
    end
  end

  // Acknowledge the lane's request
  always_ff @(posedge core_clk) begin
    core_ack <= lane_req_core;
  end

  // Hold a core flush due from the reset until its request is raised
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_due <= 1'b1;
    end else if (core_req && !lane_req_core) begin
      core_due <= 1'b0;
    end
  end

  // Raise the core request only once the lane's acknowledge of the last
  // flush is seen low, because a reset inside that window would otherwise
  // end its flush on the old acknowledge. The request has no reset, so it is
  // also held low while the lane flushes, which gives it a known value at
  // power-on.
  always_ff @(posedge core_clk) begin
    if (core_due && lane_req_core) begin
      core_req <= 1'b0;
    end else if (core_due && !lane_ack_core) begin
      core_req <= 1'b1;
    end else if (!core_due && lane_ack_core && read_bin == 5'd0) begin
      core_req <= 1'b0;
    end
  end

  // Head register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (lane_req_core) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      head_word <= entry[read_bin[3:0]];
    end
  end

  // Count the words held after this edge, with the write pointer as seen
  // before it. The pop selects between two sums formed in advance, because
  // it arrives late from the deskew.
  assign core_level = to_binary(write_gray_core) - read_bin;
  assign core_held = core_level + 5'(head_valid);

  always_ff @(posedge core_clk) begin
    head_words <= pop ? core_level : core_held;
  end

  // Register the read permission to shorten the deskew's pop path. It falls
  // at the edge that drops the head, so a head shown as ready was read
  // before the flush.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= read_allowed;
    end
  end

  // Pulse once per toggle edge
  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_sync;
  end

  assign overflow = read_allowed && overflow_sync != overflow_seen;

endmodule
