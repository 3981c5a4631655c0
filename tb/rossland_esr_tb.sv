// Rossland-ESR top-level testbench

module rossland_esr_tb;

  // Runs, each read from tests/cases/<test>.hex, which tests/gen_cases.py writes from the reference model.
  // A stream is one zone of one shot; +records prints every record taken. In every run, a stream in which no two
  // events lie at a matching distance must send no return, however much of it is read. The queue SRAM models
  // report every write through the esr_bench package, so that in every run each write goes to its event's
  // bucket at the entry after the bucket's last one, back-to-back events take consecutive entries, and each
  // checked stream has exactly its filed events written. Streams that a case groups must read as many events.
  //   workload      Four lanes at full rate for thirteen shots: every record exact. Prints events_per_kcycle.
  //   skew          Lanes six words apart either way, clocks at four phases and rates, an in-step full
  //                 bucket: every record exact. Each lane late in turn with 16 timed events alone, each captured
  //                 by its SRAM no later than cycle 5. Twenty events in step to one bucket: sixteen entries in
  //                 sixteen cycles, four dropped and counted. Idle levels 1, 0 and 2 with one lane idle in
  //                 mid-shot: every event filed. Lane 3 six words ahead or behind, enabled between the lanes'
  //                 markers before 9-, 13- and 14-word shots: live from its next marker.
  //   multiphoton   A target of photon pairs and a weaker one, best-two ranking, replacement within the
  //                 separation, late candidates between and beside the kept returns, zones of 256 events, and
  //                 spacings below the tolerance: every record exact. Streams cut part-way while the tolerance
  //                 is widened for the next shot send no return.
  //   ring          Updates swept over every phase of a shot: each shot exact under the old or the new
  //                 configuration, the same one in all its streams. Readback, cfg_busy, an ignored update,
  //                 update and capture against a shift.
  //   errors        Overflows, code errors, tag mismatches, a late marker, a stopped clock, short shots, order
  //                 faults, fast lanes and a disabled lane. Exact outside the disturbed streams; where only the
  //                 readout timing is open, events read plus late drops equal the events filed. Counters
  //                 through the ring. The only live lane's clock stopped with the others waiting at the next
  //                 markers, excused or not, and the last candidate disabled with the others excused: eight
  //                 summaries a shot go on.
  //   backpressure  rec_ready random, then low for six shots. Records whole and in order, summaries consistent
  //                 with the events filed, late drops and order faults equal to the summaries' sums, lost
  //                 shots counted, every record exact after the release. Lane 3 six words ahead, reset at
  //                 each word of a 9-word shot: live again from its next marker.
  //   reset_lane    Lane resets at their minimum length, in mid-shot and at a marker, swept over a core period.
  //                 The words of the first three cycles after each reset are discarded; exact outside the
  //                 lane's zone. Each lane reset again 150 to 337.5 ns after the first, across the return of
  //                 the acknowledge: no out-of-alignment drop or tag mismatch, and the next shot exact.
  //                 Lane 3 ahead or behind, reset before 13- and 14-word shots: live from its next marker.
  //   reset_core    Core resets swept over a lane period and during record transfers. Every record taken is
  //                 an exact prefix of its stream and taken once, rec_valid is 0 in reset and in the first
  //                 cycle after it, and the shots after each reset are exact. Markers that reach a lane around
  //                 a reset are discarded with the flush. Core resets asserted again 125 to 300 ns after the
  //                 first, across the return of the lanes' acknowledges: status clean and the next shot exact.
  //                 Core resets of 20 cycles released at each lane's edge and 1.5 ns after it: the code errors
  //                 that reach the lanes at their first three edges after the release are never counted, and
  //                 one at the twentieth edge is counted once on every lane.
  //   reset_ring    Ring resets: only the command at the third edge after the release is taken, and against an
  //                 update edge or a transfer the configuration stays old or new and whole, in readback and in
  //                 the records.
  //   reset_power   Every reset together at its minimum length from a random start and again in traffic: the
  //                 power-up configuration returns and every record is exact. Core resets at each word of a
  //                 9-word shot and before 13- and 14-word shots, lane 3 ahead or behind: lane 3 live again.
  //   corners       A shot handed back one cycle after it became readable: all its 253 events late. Lanes held
  //                 at a marker until 253 words overflow. Tokens swept over the cycle in which each pipe
  //                 retires a shot. A stall, after which the merge grants the correlators in turn. An event
  //                 eight places late in every zone, put in order. Pipes with first streams of staggered
  //                 length, abandoned in their second streams: each reads two events fewer than the last.
  //   scan          test_mode = 1 with core_clk at 50 ns: the lanes run on core_clk, their words changing
  //                 around its falling edge; every record exact. Then each lane reset with its release swept
  //                 in cycles against the next boundary: all four lanes rejoin or miss alike.
  //   rejoin_enable_N, rejoin_lane_N, rejoin_core_N
  //                 Lane 3 six words ahead or behind, enabled by a ring update, reset by rx_rst_n3, or flushed with
  //                 every lane by a core reset at each word of 2- to 9-word shots. Once the flush or the update
  //                 is over, two more short shots pass, and the long shot after them is exact with every event of
  //                 lane 3 filed. The sweep is split over as many runs of 64 shot tags as it needs, and runs
  //                 in make sweep, beside sign-off's twelve runs.

  // Case memory map, in 64-bit words
  localparam int SCRIPT_BASE = 'h0000;
  localparam int OPTIONS = SCRIPT_BASE + 6;
  localparam int PROBES = SCRIPT_BASE + 7;
  localparam int CONFIG_BASE = 'h1000;
  localparam int CHECK_BASE = 'h1100;
  localparam int CHECK_SIZE = 32;
  localparam int STREAM_BASE = 'h2000;
  localparam int LANE_BASE = 'h4000;
  localparam int LANE_SIZE = 'h4000;
  localparam int MEMORY_WORDS = LANE_BASE + 4 * LANE_SIZE;
  localparam int STREAMS = 512;
  localparam int FLAGS = 1024;

  // Lane program operations
  localparam logic [3:0] LANE_WORD = 4'h0;
  localparam logic [3:0] LANE_IDLES = 4'h1;
  localparam logic [3:0] LANE_STOP = 4'h2;
  localparam logic [3:0] LANE_RESET = 4'h3;
  localparam logic [3:0] LANE_FLAG = 4'h4;
  localparam logic [3:0] LANE_PERIOD = 4'h5;

  // Script operations
  localparam logic [7:0] OP_END = 8'd1;
  localparam logic [7:0] OP_PRINT = 8'd2;
  localparam logic [7:0] OP_WAIT_FLAG = 8'd3;
  localparam logic [7:0] OP_DELAY = 8'd4;
  localparam logic [7:0] OP_SYNC = 8'd5;
  localparam logic [7:0] OP_RESET = 8'd6;
  localparam logic [7:0] OP_RING_WRITE = 8'd7;
  localparam logic [7:0] OP_RING_UPDATE = 8'd8;
  localparam logic [7:0] OP_RING_READ = 8'd9;
  localparam logic [7:0] OP_RING_COMMAND = 8'd10;
  localparam logic [7:0] OP_RING_EXPECT = 8'd11;
  localparam logic [7:0] OP_READY = 8'd12;
  localparam logic [7:0] OP_WAIT_DONE = 8'd13;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'd14;
  localparam logic [7:0] OP_FIGURE = 8'd15;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'd16;

  // Stream modes
  localparam logic [3:0] MODE_NONE = 4'd0;
  localparam logic [3:0] MODE_EXACT = 4'd1;
  localparam logic [3:0] MODE_ALTERNATIVE = 4'd2;
  localparam logic [3:0] MODE_COUNTED = 4'd3;

  localparam logic [31:0] IDLE_DATA = 32'hBCBCBCBC;
  // Lane inputs while they change in scan shift: a code error
  localparam logic [3:0]  CHANGING_CTRL = 4'h6;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        rx_clk0;
  logic        rx_clk1;
  logic        rx_clk2;
  logic        rx_clk3;
  logic        rx_rst_n0;
  logic        rx_rst_n1;
  logic        rx_rst_n2;
  logic        rx_rst_n3;
  logic [31:0] rx_data0;
  logic [31:0] rx_data1;
  logic [31:0] rx_data2;
  logic [31:0] rx_data3;
  logic [3:0]  rx_ctrl0;
  logic [3:0]  rx_ctrl1;
  logic [3:0]  rx_ctrl2;
  logic [3:0]  rx_ctrl3;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_capture;
  logic        ring_update;
  logic        ring_out;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  rossland_esr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk0),
    .rx_clk1      (rx_clk1),
    .rx_clk2      (rx_clk2),
    .rx_clk3      (rx_clk3),
    .rx_rst_n0    (rx_rst_n0),
    .rx_rst_n1    (rx_rst_n1),
    .rx_rst_n2    (rx_rst_n2),
    .rx_rst_n3    (rx_rst_n3),
    .rx_data0     (rx_data0),
    .rx_data1     (rx_data1),
    .rx_data2     (rx_data2),
    .rx_data3     (rx_data3),
    .rx_ctrl0     (rx_ctrl0),
    .rx_ctrl1     (rx_ctrl1),
    .rx_ctrl2     (rx_ctrl2),
    .rx_ctrl3     (rx_ctrl3),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Case and run state
  logic [63:0] case_memory [0:MEMORY_WORDS-1];
  string       test_name;
  real         core_period;
  real         time_scale;
  bit          scan_mode;
  bit          started;
  longint      cycle;
  longint      watchdog;
  int          errors;
  int          error_limit;
  int          phase_number;
  bit          flag_seen [0:FLAGS-1];

  // Record port state
  int          ready_mode;
  int          ready_duty;
  logic [31:0] ready_random;
  bit          last_valid;
  bit          last_ready;
  logic [63:0] last_data;
  int          reset_low_edges;
  bit          port_judged;
  int          first_reset_edges;
  int          edges_since_reset;
  bit          check_first_edge;
  longint      records_taken;

  // Merge order after a stall
  bit          order_armed;
  longint      order_start;
  int          order_pipe;

  // Stream state
  int          stream_count [0:STREAMS-1];
  bit          stream_done [0:STREAMS-1];
  logic [1:0]  stream_match [0:STREAMS-1];
  int          stream_score [0:STREAMS-1];
  int          stream_events [0:STREAMS-1];
  logic [1:0]  shot_match [0:1023];
  int          pipe_stream [0:3];
  int          pipe_key [0:3];
  int          late_sum;
  int          fault_sum;
  longint      summary_events;
  int          tag_summaries [0:63];
  longint      tag_cycle [0:63];
  longint      tag_events [0:63];

  // Queue SRAM writes, per zone and per {half, bucket}
  longint      writes_seen;
  int          write_pairs;
  int          write_streak [0:7];
  int          longest_streak;
  int          unnamed_writes;
  real         last_write_time [0:7];
  logic [8:0]  last_write_address [0:7];
  int          bucket_entry [0:7][0:31];
  logic [5:0]  bucket_tag [0:7][0:31];
  int          stream_writes [0:STREAMS-1];

  // Events timed from their lane buffer write to their SRAM write
  real         buffer_write_time [logic [31:0]];
  logic [31:0] probe_driven [0:3];
  logic [31:0] probe_sampled [0:3];
  bit          probe_driven_valid [0:3];
  bit          probe_sampled_valid [0:3];
  int          probes_timed;
  int          latency_low;
  int          latency_high;

  // Report and stop

  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s: %s (%0d errors, cycle %0d)", test_name, reason, errors, cycle);
    $error("bench failed: %s", reason);
    $finish;
  endtask

  task automatic report_error(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      finish_fail("too many mismatches");
    end
  endtask

  // Case memory access

  function automatic logic [194:0] config_bits(input int index);
    logic [255:0] bits;
    bits = {case_memory[CONFIG_BASE + 4 * index + 3], case_memory[CONFIG_BASE + 4 * index + 2],
            case_memory[CONFIG_BASE + 4 * index + 1], case_memory[CONFIG_BASE + 4 * index]};
    return bits[194:0];
  endfunction

  function automatic logic [63:0] stream_word(input int stream, input int index);
    return case_memory[STREAM_BASE + 8 * stream + index];
  endfunction

  function automatic int status_low(input int field);
    if (field < 12) begin
      return 195 + 8 * field;
    end
    if (field < 17) begin
      return 291 + 8 * (field - 12);
    end
    return 331 + 4 * (field - 17);
  endfunction

  function automatic int status_width(input int field);
    if (field < 17) begin
      return 8;
    end
    if (field == 20) begin
      return 1;
    end
    return 4;
  endfunction

  function automatic string status_name(input int field);
    if (field < 12) begin
      case (field / 4)
        0: return $sformatf("code errors of lane %0d", field % 4);
        1: return $sformatf("overflows of lane %0d", field % 4);
        default: return $sformatf("out-of-alignment drops of lane %0d", field % 4);
      endcase
    end
    case (field)
      12: return "misalignments";
      13: return "tag mismatches";
      14: return "bucket overflows";
      15: return "late drops";
      16: return "order faults";
      17: return "lost shots";
      18: return "ignored updates";
      19: return "live lanes";
      default: return "cfg_busy";
    endcase
  endfunction

  // Drive the lanes

  task automatic set_lane_clock(input int lane, input logic value);
    case (lane)
      0: rx_clk0 = value;
      1: rx_clk1 = value;
      2: rx_clk2 = value;
      default: rx_clk3 = value;
    endcase
  endtask

  task automatic set_lane_word(input int lane, input logic [3:0] ctrl, input logic [31:0] data);
    case (lane)
      0: begin
        rx_ctrl0 = ctrl;
        rx_data0 = data;
      end
      1: begin
        rx_ctrl1 = ctrl;
        rx_data1 = data;
      end
      2: begin
        rx_ctrl2 = ctrl;
        rx_data2 = data;
      end
      default: begin
        rx_ctrl3 = ctrl;
        rx_data3 = data;
      end
    endcase
  endtask

  task automatic set_lane_reset(input int lane, input logic value);
    case (lane)
      0: rx_rst_n0 = value;
      1: rx_rst_n1 = value;
      2: rx_rst_n2 = value;
      default: rx_rst_n3 = value;
    endcase
  endtask

  task automatic pulse_lane_reset(input int lane, input real offset, input real hold);
    fork
      begin
        #(offset);
        set_lane_reset(lane, 1'b0);
        #(hold);
        set_lane_reset(lane, 1'b1);
      end
    join_none
  endtask

  // Note the edge that writes a timed event into its lane buffer, the one after the edge that registers it
  task automatic note_lane_edge(input int lane);
    if (probe_sampled_valid[lane]) begin
      buffer_write_time[probe_sampled[lane]] = $realtime;
    end
    probe_sampled[lane] = probe_driven[lane];
    probe_sampled_valid[lane] = probe_driven_valid[lane];
    probe_driven_valid[lane] = 1'b0;
  endtask

  // Run one lane program: a word after every rising edge, its clock held low while stopped. In scan shift the
  // lane runs on core_clk, and its word changes around the falling edge.
  task automatic run_lane(input int lane);
    logic [63:0] entry;
    int          address;
    longint      idles_left;
    longint      skip;
    real         period;
    logic [3:0]  ctrl;
    logic [31:0] data;
    bit          fetching;
    address = LANE_BASE + lane * LANE_SIZE;
    idles_left = 0;
    period = real'(case_memory[SCRIPT_BASE + 1 + lane][31:0]) * time_scale;
    if (!scan_mode) begin
      #(real'(case_memory[SCRIPT_BASE + 1 + lane][63:32]) * time_scale);
    end
    forever begin
      if (scan_mode) begin
        @(posedge core_clk);
      end else begin
        set_lane_clock(lane, 1'b1);
      end
      note_lane_edge(lane);
      skip = 0;
      ctrl = 4'hF;
      data = IDLE_DATA;
      if (idles_left > 0) begin
        idles_left--;
      end else begin
        fetching = 1;
        while (fetching) begin
          entry = case_memory[address];
          case (entry[39:36])
            LANE_WORD: begin
              ctrl = entry[35:32];
              data = entry[31:0];
              idles_left = longint'(entry[47:40]);
              address++;
              fetching = 0;
            end
            LANE_IDLES: begin
              address++;
              if (entry[31:0] != 0) begin
                idles_left = longint'(entry[31:0]) - 1;
                fetching = 0;
              end
            end
            LANE_STOP: begin
              skip = longint'(entry[31:0]);
              address++;
              fetching = 0;
            end
            LANE_RESET: begin
              pulse_lane_reset(lane, real'(entry[15:0]) * time_scale, real'(entry[31:16]) * 100.0 * time_scale);
              address++;
            end
            LANE_FLAG: begin
              flag_seen[entry[9:0]] = 1'b1;
              address++;
            end
            LANE_PERIOD: begin
              period = real'(entry[31:0]) * time_scale;
              address++;
            end
            default: begin
              fetching = 0;
            end
          endcase
        end
      end
      if (ctrl == 4'h0 && data[31:30] == 2'b11) begin
        probe_driven[lane] = data;
        probe_driven_valid[lane] = 1'b1;
      end
      if (scan_mode) begin
        if (skip != 0) begin
          finish_fail("a lane clock cannot stop in scan shift");
        end
        #(0.45 * core_period);
        set_lane_word(lane, CHANGING_CTRL, ~data);
        #(0.1 * core_period);
        set_lane_word(lane, ctrl, data);
      end else begin
        #(0.2 * period);
        set_lane_word(lane, ctrl, data);
        #(0.3 * period);
        set_lane_clock(lane, 1'b0);
        #(0.5 * period + real'(skip) * period);
      end
    end
  endtask

  // Clocks

  initial begin : core_clock
    core_clk = 1'b0;
    wait (started);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    real period;
    ring_clk = 1'b0;
    wait (started);
    period = real'(case_memory[SCRIPT_BASE + 5][31:0]) * time_scale;
    #(real'(case_memory[SCRIPT_BASE + 5][63:32]) * time_scale);
    while (!scan_mode) begin
      ring_clk = 1'b1;
      #(period / 2.0);
      ring_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin : lane0
    wait (started);
    run_lane(0);
  end

  initial begin : lane1
    wait (started);
    run_lane(1);
  end

  initial begin : lane2
    wait (started);
    run_lane(2);
  end

  initial begin : lane3
    wait (started);
    run_lane(3);
  end

  // Record checks

  task automatic check_well_formed(input int stream, input logic [63:0] record, input int count,
                                   input logic [63:0] header);
    logic [2:0]  zone;
    logic [5:0]  tag;
    logic [7:0]  config_index;
    logic [194:0] settings;
    logic [4:0]  group;
    int          score;
    zone = record[61:59];
    tag = record[58:53];
    config_index = header[20:13];
    settings = config_bits(int'(config_index));
    if (record[63:62] == 2'b01) begin
      score = int'(record[45:41]) + int'(record[40:36]);
      group = record[23:19];
      if (record[35:32] != 0 || int'(record[52]) != count || count > 1) begin
        report_error($sformatf("return %016h of zone %0d tag %0d is malformed as record %0d", record, zone,
                               tag, count));
      end
      if (int'(record[51:46]) != score || record[29:24] != tag) begin
        report_error($sformatf("return %016h: score or shot tag does not add up", record));
      end
      if (config_index != 8'hFF
          && (settings[42 + 3 * group +: 3] != zone || score < int'(settings[138 + 6 * zone +: 6]))) begin
        report_error($sformatf("return %016h: event of another zone or under the threshold", record));
      end
      if (count == 1 && score > stream_score[stream]) begin
        report_error($sformatf("return %016h: rank 1 scores above rank 0", record));
      end
      if (header[12]) begin
        report_error($sformatf("return %016h from a stream in which no two events lie at a matching distance",
                               record));
      end
      stream_score[stream] = score;
    end else begin
      if (record[8:0] != 0 || int'(record[52:51]) != count) begin
        report_error($sformatf("summary %016h of zone %0d tag %0d is malformed after %0d returns", record,
                               zone, tag, count));
      end
      if (header[63:60] == MODE_COUNTED) begin
        if (int'(record[50:41]) + int'(record[40:31]) != int'(header[52:43]) || record[20:9] != header[42:31]) begin
          report_error($sformatf("summary %016h: %0d events read and late, %0d filed; %0d overflows, %0d expected",
                                 record, int'(record[50:41]) + int'(record[40:31]), int'(header[52:43]),
                                 record[20:9], header[42:31]));
        end
      end
    end
  endtask

  bit          show_records;

  task automatic take_record(input logic [63:0] record);
    logic [2:0]  zone;
    logic [5:0]  tag;
    logic [63:0] header;
    logic [3:0]  mode;
    int          stream;
    int          pipe;
    int          key;
    int          count;
    int          shot;
    int          position;
    logic [1:0]  match;
    records_taken++;
    if (show_records) begin
      $display("record cycle %0d: %016h", cycle, record);
    end
    zone = record[61:59];
    tag = record[58:53];
    stream = int'(zone) * 64 + int'(tag);
    header = stream_word(stream, 0);
    mode = header[63:60];
    shot = int'(header[30:21]);
    pipe = int'(zone) % 4;

    // After a stall the FIFO and the skid buffer release the six records they hold. Every correlator waits with
    // a record, so the merge must grant the next three to the pipes after the sixth record's, in turn.
    if (order_armed) begin
      position = int'(records_taken - order_start);
      if (position == 6) begin
        order_pipe = pipe;
      end else if (position > 6) begin
        if (pipe != (order_pipe + position - 6) % 4) begin
          report_error($sformatf("record %0d after the stall is from pipe %0d, expected pipe %0d", position, pipe,
                                 (order_pipe + position - 6) % 4));
        end
        if (position == 9) begin
          order_armed = 0;
          $display("  merge order after the stall checked from pipe %0d", order_pipe);
        end
      end
    end
    key = 2 * shot + int'(zone) / 4;
    count = stream_count[stream];
    if (record[63:62] != 2'b01 && record[63:62] != 2'b10) begin
      report_error($sformatf("record %016h is of no known kind", record));
      return;
    end
    if (mode == MODE_NONE) begin
      report_error($sformatf("record %016h belongs to no expected stream (zone %0d tag %0d)", record, zone, tag));
      return;
    end
    if (stream_done[stream]) begin
      report_error($sformatf("record %016h arrives after its stream's summary", record));
      return;
    end

    // Keep the streams of one pipe whole and in order
    if (count == 0) begin
      if (pipe_stream[pipe] >= 0) begin
        report_error($sformatf("record %016h starts a stream while pipe %0d has stream %0d open", record, pipe,
                               pipe_stream[pipe]));
      end
      if (key <= pipe_key[pipe]) begin
        report_error($sformatf("record %016h: stream out of order on pipe %0d", record, pipe));
      end
      pipe_stream[pipe] = stream;
      pipe_key[pipe] = key;
    end

    check_well_formed(stream, record, count, header);
    if (mode == MODE_EXACT || mode == MODE_ALTERNATIVE) begin
      match = stream_match[stream];
      if (count >= int'(header[58:56]) || stream_word(stream, 1 + count) != record) begin
        match[0] = 1'b0;
      end
      if (mode != MODE_ALTERNATIVE || count >= int'(header[55:53]) || stream_word(stream, 4 + count) != record) begin
        match[1] = 1'b0;
      end
      if (match == 2'b00) begin
        report_error($sformatf("zone %0d tag %0d record %0d is %016h, expected %016h", zone, tag, count, record,
                               stream_word(stream, 1 + count)));
      end
      stream_match[stream] = match;
    end
    stream_count[stream] = count + 1;

    if (record[63:62] == 2'b10) begin
      stream_done[stream] = 1'b1;
      pipe_stream[pipe] = -1;
      stream_events[stream] = int'(record[50:41]);
      late_sum += int'(record[40:31]);
      fault_sum += int'(record[30:21]);
      summary_events += longint'(record[50:41]);
      tag_summaries[tag]++;
      tag_cycle[tag] = cycle;
      tag_events[tag] = summary_events;
      if (mode == MODE_ALTERNATIVE) begin
        shot_match[shot] &= stream_match[stream];
        if (shot_match[shot] == 2'b00) begin
          report_error($sformatf("shot %0d (tag %0d) is scored under two configurations", shot, tag));
        end
      end
    end
  endtask

  // Sample the record port at each rising edge, before the design moves
  always @(posedge core_clk) begin
    if (started) begin
      cycle++;
      if (cycle > watchdog) begin
        finish_fail("watchdog expired");
      end
      // Judge the record port only once the first core reset has acted through its synchronizer
      if (!core_rst_n) begin
        first_reset_edges++;
      end else if (first_reset_edges >= 2) begin
        first_reset_edges++;
      end
      if (first_reset_edges >= 5) begin
        port_judged = 1;
      end
      if (check_first_edge) begin
        check_first_edge = 0;
        if (rec_valid) begin
          report_error("rec_valid is 1 in the first cycle after the core reset");
        end
      end
      if (reset_low_edges >= 3 && rec_valid) begin
        report_error("rec_valid is 1 while the core is in reset");
      end
      if (port_judged && last_valid && !last_ready && core_rst_n && reset_low_edges == 0 && edges_since_reset > 2) begin
        if (!rec_valid || rec_data != last_data) begin
          report_error($sformatf("waiting record %016h changed to %016h (valid %0d)", last_data, rec_data,
                                 rec_valid));
        end
      end
      if (port_judged && rec_valid && rec_ready) begin
        take_record(rec_data);
      end
      last_valid = rec_valid;
      last_ready = rec_ready;
      last_data = rec_data;
      if (!core_rst_n) begin
        reset_low_edges++;
        edges_since_reset = 0;
        // The core reset clears the status counters that these sums stand for
        late_sum = 0;
        fault_sum = 0;
        for (int pipe = 0; pipe < 4; pipe++) begin
          pipe_stream[pipe] = -1;
        end
      end else begin
        reset_low_edges = 0;
        edges_since_reset++;
      end
    end
  end

  // SRAM writes

  // A write goes to the bucket of the event's time[13:10], at the entry after the bucket's last one, and in the
  // next cycle too when two events of one bucket left the router back to back. The bench can't see the head
  // register, so a timed event is counted from the first core edge that samples its lane's write pointer, two
  // edges before cycle 0 when the event finds the head register free and the round waits only for it.
  task automatic check_write(input real at, input int zone, input logic [8:0] address, input logic [31:0] data);
    int  key;
    int  entry;
    int  last;
    real sample_edge;
    int  captured;
    writes_seen++;
    if (zone < 0) begin
      unnamed_writes++;
      if (unnamed_writes == 1) begin
        report_error("an SRAM write from an instance whose name gives no zone");
      end
      return;
    end
    key = int'(address[8:4]);
    entry = int'(address[3:0]);
    if (address[7:4] != data[13:10]) begin
      report_error($sformatf("zone %0d: event %08h written to bucket %0d", zone, data, address[7:4]));
    end

    // Entries of one bucket
    last = bucket_entry[zone][key];
    if (entry != 0 && (last != entry - 1 || bucket_tag[zone][key] != data[29:24])) begin
      report_error($sformatf("zone %0d half %0d bucket %0d: entry %0d written after entry %0d", zone, address[8],
                             address[7:4], entry, last));
    end
    if (last_write_time[zone] > 0.0 && at - last_write_time[zone] < 1.01 * core_period
        && last_write_address[zone][8:4] == address[8:4]) begin
      if (entry == int'(last_write_address[zone][3:0]) + 1) begin
        write_pairs++;
        write_streak[zone]++;
        longest_streak = write_streak[zone] > longest_streak ? write_streak[zone] : longest_streak;
      end else begin
        report_error($sformatf("zone %0d: back-to-back events of bucket %0d took entries %0d and %0d", zone,
                               address[7:4], last_write_address[zone][3:0], entry));
      end
    end
    if (at - last_write_time[zone] > 1.01 * core_period || last_write_address[zone][8:4] != address[8:4]) begin
      write_streak[zone] = 0;
    end
    bucket_entry[zone][key] = entry;
    bucket_tag[zone][key] = data[29:24];
    last_write_time[zone] = at;
    last_write_address[zone] = address;
    stream_writes[zone * 64 + int'(data[29:24])]++;

    // Timed events
    if (data[31:30] == 2'b11) begin
      if (!buffer_write_time.exists(data)) begin
        report_error($sformatf("timed event %08h reached zone %0d, but no lane sent it", data, zone));
        return;
      end
      sample_edge = ($floor((buffer_write_time[data] - 0.5 * core_period) / core_period + 1.0e-6) + 1.5)
                    * core_period;
      captured = int'($floor((at - sample_edge) / core_period + 0.5)) - 2;
      buffer_write_time.delete(data);
      probes_timed++;
      latency_low = captured < latency_low ? captured : latency_low;
      latency_high = captured > latency_high ? captured : latency_high;
      if (captured > 5) begin
        report_error($sformatf("timed event %08h captured by zone %0d's SRAM in cycle %0d, after cycle 5", data,
                               zone, captured));
      end
    end
  endtask

  // Take the writes that the SRAM models reported at the last rising edge, once reset has acted
  always @(negedge core_clk) begin
    while (esr_bench::write_time.size() > 0) begin
      if (port_judged) begin
        check_write(esr_bench::write_time.pop_front(), esr_bench::write_zone.pop_front(),
                    esr_bench::write_address.pop_front(), esr_bench::write_data.pop_front());
      end else begin
        void'(esr_bench::write_time.pop_front());
        void'(esr_bench::write_zone.pop_front());
        void'(esr_bench::write_address.pop_front());
        void'(esr_bench::write_data.pop_front());
      end
    end
  end

  // Compare the SRAM writes of each checked stream with the events that the model files, and count the timed
  // events and the longest run of back-to-back writes to one bucket that the case asks for
  task automatic check_filing();
    logic [63:0] header;
    int          streams;
    int          timed;
    int          streak;
    streams = 0;
    timed = int'(case_memory[PROBES][15:0]);
    streak = int'(case_memory[PROBES][31:16]);
    if (writes_seen == 0) begin
      report_error("no SRAM write was reported, so filing and latency went unchecked");
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      header = stream_word(stream, 0);
      if ((header[63:60] == MODE_EXACT || header[63:60] == MODE_COUNTED) && !header[59]) begin
        streams++;
        if (stream_writes[stream] != int'(header[52:43])) begin
          report_error($sformatf("zone %0d tag %0d: %0d SRAM writes for %0d events filed", stream / 64,
                                 stream % 64, stream_writes[stream], header[52:43]));
        end
      end
    end
    $display("filing: %0d SRAM writes, %0d streams written exactly, %0d back-to-back writes to one bucket",
             writes_seen, streams, write_pairs);
    $display("filing: at most %0d back-to-back writes in a row to one bucket", longest_streak);
    if (longest_streak < streak) begin
      report_error($sformatf("at most %0d back-to-back writes in a row to one bucket, the case needs %0d",
                             longest_streak, streak));
    end
    if (timed > 0) begin
      $display("latency: %0d timed events captured by their SRAM in cycles %0d to %0d", probes_timed, latency_low,
               latency_high);
    end
    if (probes_timed != timed) begin
      report_error($sformatf("%0d timed events reached their SRAM, the case sends %0d", probes_timed, timed));
    end
  endtask

  // Streams of one group must read the same number of events once each adds its offset. Where the case marks
  // the groups as one sweep, they must not all agree, or the sweep missed its point.
  task automatic check_groups();
    logic [63:0] header;
    int          value [0:255];
    bit          seen [0:255];
    int          group;
    int          groups;
    int          outcome;
    bit          differ;
    string       line;
    groups = 0;
    differ = 0;
    line = "";
    for (int index = 0; index < 256; index++) seen[index] = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      header = stream_word(stream, 0);
      group = int'(header[11:4]);
      if (group == 0) begin
        continue;
      end
      if (!stream_done[stream]) begin
        report_error($sformatf("zone %0d tag %0d of group %0d sent no summary", stream / 64, stream % 64, group));
        continue;
      end
      outcome = stream_events[stream] + int'(header[3:0]);
      if (!seen[group]) begin
        seen[group] = 1;
        value[group] = outcome;
        groups++;
      end else if (value[group] != outcome) begin
        report_error($sformatf("zone %0d tag %0d reads %0d events, %0d with its offset, against %0d in group %0d",
                               stream / 64, stream % 64, stream_events[stream], outcome, value[group], group));
      end
    end
    if (groups == 0) begin
      return;
    end
    for (int index = 1; index < 256; index++) begin
      if (seen[index]) begin
        line = $sformatf("%s %0d", line, value[index]);
        differ = differ || value[index] != value[1];
      end
    end
    $display("groups: %0d, events read%s", groups, line);
    if (case_memory[PROBES][32] && !differ) begin
      report_error("every group of the sweep reads alike, so the sweep missed the point where the outcome turns");
    end
  endtask

  // Drive rec_ready a quarter period after each edge
  always @(posedge core_clk) begin
    if (started) begin
      ready_random = ready_random ^ (ready_random << 13);
      ready_random = ready_random ^ (ready_random >> 17);
      ready_random = ready_random ^ (ready_random << 5);
      #(core_period / 4.0);
      case (ready_mode)
        0: rec_ready = 1'b0;
        1: rec_ready = 1'b1;
        default: rec_ready = int'(ready_random[7:0]) < ready_duty;
      endcase
    end
  end

  // Ring access, driven a quarter period after each ring edge

  task automatic ring_drive(input logic shift, input logic capture, input logic update, input logic data);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
  endtask

  task automatic ring_step();
    real period;
    period = real'(case_memory[SCRIPT_BASE + 5][31:0]) * time_scale;
    if (scan_mode) begin
      @(posedge core_clk);
    end else begin
      @(posedge ring_clk);
    end
    #(period / 4.0);
  endtask

  task automatic ring_write(input int index);
    logic [343:0] segment;
    segment = '0;
    segment[194:0] = config_bits(index);
    for (int bit_index = 0; bit_index < 344; bit_index++) begin
      ring_step();
      ring_drive(1'b1, 1'b0, 1'b0, segment[bit_index]);
    end
    ring_step();
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_read(input logic [63:0] op);
    logic [343:0] segment;
    logic [343:0] written;
    logic [194:0] first;
    logic [194:0] second;
    logic [63:0]  entry;
    int           check;
    int           value;
    int           expected_low;
    int           expected_high;
    bit           rotate;
    first = config_bits(int'(op[7:0]));
    second = config_bits(int'(op[15:8]));
    check = int'(op[23:16]);
    rotate = op[31:24] == 8'hFF;
    written = '0;
    if (!rotate) begin
      written[194:0] = config_bits(int'(op[31:24]));
    end
    if (!op[32]) begin
      ring_step();
      ring_drive(1'b0, 1'b1, 1'b0, 1'b0);
    end
    for (int bit_index = 0; bit_index < 344; bit_index++) begin
      ring_step();
      segment[bit_index] = ring_out;
      ring_drive(1'b1, 1'b0, 1'b0, rotate ? ring_out : written[bit_index]);
    end
    ring_step();
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    if (segment[194:0] != first && segment[194:0] != second) begin
      report_error($sformatf("configuration read back as %049h, expected %049h", segment[194:0], first));
    end
    if (check != 255) begin
      for (int field = 0; field < 21; field++) begin
        entry = case_memory[CHECK_BASE + CHECK_SIZE * check + field];
        value = int'((segment >> status_low(field)) & ((344'd1 << status_width(field)) - 1));
        expected_low = int'(entry[31:16]);
        expected_high = int'(entry[15:0]);
        if (entry[63]) begin
          expected_low = field == 15 ? late_sum : fault_sum;
          expected_low = expected_low > 255 ? 255 : expected_low;
          expected_high = expected_low;
        end
        if (value < expected_low || value > expected_high) begin
          report_error($sformatf("status field %0d, %s (bits %0d+), reads %0d, expected %0d to %0d", field,
                                 status_name(field), status_low(field), value, expected_low, expected_high));
        end
      end
      $display("  status: code errors %0d %0d %0d %0d, lane overflows %0d %0d %0d %0d, align drops %0d %0d %0d %0d",
               segment[202:195], segment[210:203], segment[218:211], segment[226:219], segment[234:227],
               segment[242:235], segment[250:243], segment[258:251], segment[266:259], segment[274:267],
               segment[282:275], segment[290:283]);
      $write("  status: misalign %0d, tag %0d, bucket %0d, late %0d, order %0d, ", segment[298:291],
             segment[306:299], segment[314:307], segment[322:315], segment[330:323]);
      $display("lost %0d, ignored %0d, live %b, busy %0d", segment[334:331], segment[338:335], segment[342:339],
               segment[343]);
    end
  endtask

  // Streams still missing among the shots up to limit
  function automatic int missing_streams(input int limit);
    logic [63:0] header;
    int          missing;
    missing = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      header = stream_word(stream, 0);
      if (header[63:60] != MODE_NONE && !header[59] && int'(header[30:21]) <= limit && !stream_done[stream]) begin
        missing++;
      end
    end
    return missing;
  endfunction

  task automatic list_missing(input int limit);
    logic [63:0] header;
    int          shown;
    shown = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      header = stream_word(stream, 0);
      if (header[63:60] != MODE_NONE && !header[59] && int'(header[30:21]) <= limit && !stream_done[stream]
          && shown < 8) begin
        $display("  missing: zone %0d tag %0d (%0d records so far)", stream / 64, stream % 64, stream_count[stream]);
        shown++;
      end
    end
  endtask

  // Shot index of the shot with this tag, or every shot for 1023
  function automatic int shot_limit(input int tag);
    logic [63:0] header;
    if (tag == 1023) begin
      return 1023;
    end
    for (int zone = 0; zone < 8; zone++) begin
      header = stream_word(zone * 64 + tag, 0);
      if (header[63:60] != MODE_NONE) begin
        return int'(header[30:21]);
      end
    end
    return 1023;
  endfunction

  // Count the streams that a disturbance cut short or removed
  task automatic report_streams();
    logic [63:0] header;
    int          complete;
    int          partial;
    int          absent;
    complete = 0;
    partial = 0;
    absent = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      header = stream_word(stream, 0);
      if (header[63:60] != MODE_NONE) begin
        if (stream_done[stream]) begin
          complete++;
        end else if (stream_count[stream] > 0) begin
          partial++;
        end else begin
          absent++;
        end
      end
    end
    $display("streams: %0d complete, %0d cut short, %0d absent (optional)", complete, partial, absent);
  endtask

  task automatic wait_done(input logic [63:0] op);
    longint limit;
    int     shots;
    limit = cycle + longint'(op[47:16]);
    shots = shot_limit(int'(op[9:0]));
    while (missing_streams(shots) > 0) begin
      if (cycle > limit) begin
        list_missing(shots);
        finish_fail("records missing after the time limit");
      end
      repeat (32) @(posedge core_clk);
    end
  endtask

  task automatic report_figure(input int first, input int last);
    longint cycles;
    longint events;
    while (tag_summaries[first] < 8 || tag_summaries[last] < 8) begin
      @(posedge core_clk);
    end
    cycles = tag_cycle[last] - tag_cycle[first];
    events = tag_events[last] - tag_events[first];
    $display("  %0d events scored in %0d core cycles", events, cycles);
    if (cycles < 10000) begin
      report_error("the rate window is shorter than 10000 core cycles");
    end else begin
      $display("FIGURE events_per_kcycle %0d", (1000 * events) / cycles);
    end
  endtask

  task automatic print_text(input int address, input int count);
    string text;
    text = "";
    for (int index = 0; index < count; index++) begin
      for (int byte_index = 7; byte_index >= 0; byte_index--) begin
        text = {text, string'(case_memory[address + index][8 * byte_index +: 8])};
      end
    end
    while (text.len() > 0 && text[text.len() - 1] == " ") begin
      text = text.substr(0, text.len() - 2);
    end
    phase_number++;
    $display("phase %0d at cycle %0d: %s", phase_number, cycle, text);
  endtask

  task automatic apply_reset(input logic [63:0] op);
    real hold;
    hold = real'(op[47:16]) * time_scale;
    if (op[0]) core_rst_n = 1'b0;
    if (op[1]) ring_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (op[2 + lane]) set_lane_reset(lane, 1'b0);
    end
    fork
      begin
        #(hold);
        if (op[0]) core_rst_n = 1'b1;
        if (op[1]) ring_rst_n = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (op[2 + lane]) set_lane_reset(lane, 1'b1);
        end
        if (op[7]) check_first_edge = 1;
      end
    join_none
  endtask

  task automatic run_script();
    logic [63:0] op;
    int          address;
    bit          running;
    longint      target;
    address = SCRIPT_BASE + 8;
    running = 1;
    while (running) begin
      op = case_memory[address];
      address++;
      case (op[63:56])
        OP_END: running = 0;
        OP_PRINT: begin
          print_text(address, int'(op[7:0]));
          address += int'(op[7:0]);
        end
        OP_WAIT_FLAG: wait (flag_seen[op[9:0]]);
        OP_DELAY: #(real'(op[47:0]) * time_scale);
        OP_SYNC: begin
          case (scan_mode ? 4'd0 : op[3:0])
            4'd0: @(posedge core_clk);
            4'd1: @(posedge rx_clk0);
            4'd2: @(posedge rx_clk1);
            4'd3: @(posedge rx_clk2);
            4'd4: @(posedge rx_clk3);
            default: @(posedge ring_clk);
          endcase
        end
        OP_RESET: apply_reset(op);
        OP_RING_WRITE: ring_write(int'(op[7:0]));
        OP_RING_UPDATE: begin
          ring_step();
          ring_drive(1'b0, 1'b0, 1'b1, 1'b0);
          ring_step();
          ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
        end
        OP_RING_READ: ring_read(op);
        OP_RING_COMMAND: begin
          ring_step();
          if (op[8] && ring_out != op[9]) begin
            report_error($sformatf("ring_out is %0d, expected %0d", ring_out, op[9]));
          end
          ring_drive(op[0], op[1], op[2], op[3]);
        end
        OP_RING_EXPECT: begin
          ring_step();
          if (ring_out != op[0]) begin
            report_error($sformatf("ring_out is %0d, expected %0d", ring_out, op[0]));
          end
        end
        OP_READY: begin
          ready_mode = int'(op[7:0]);
          ready_duty = int'(op[15:8]);
          if (op[16]) begin
            order_armed = 1;
            order_start = records_taken;
          end
        end
        OP_WAIT_DONE: wait_done(op);
        OP_WAIT_CYCLES: repeat (int'(op[31:0])) @(posedge core_clk);
        OP_FIGURE: report_figure(int'(op[5:0]), int'(op[13:8]));
        OP_WAIT_RECORDS: begin
          target = records_taken + longint'(op[31:0]);
          wait (records_taken >= target);
        end
        default: begin
        end
      endcase
    end
  endtask

  initial begin : main
    string period_text;
    string mode_text;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    rx_rst_n2 = 1'b0;
    rx_rst_n3 = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      set_lane_clock(lane, 1'b0);
      set_lane_word(lane, 4'hF, IDLE_DATA);
    end
    rec_ready = 1'b1;
    ring_drive(1'b0, 1'b0, 1'b0, 1'b0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    started = 0;
    cycle = 0;
    errors = 0;
    phase_number = 0;
    ready_mode = 1;
    ready_duty = 128;
    ready_random = 32'h2545F491;
    last_valid = 0;
    last_ready = 0;
    last_data = '0;
    reset_low_edges = 0;
    port_judged = 0;
    first_reset_edges = 0;
    edges_since_reset = 0;
    check_first_edge = 0;
    records_taken = 0;
    order_armed = 0;
    order_start = 0;
    order_pipe = 0;
    late_sum = 0;
    fault_sum = 0;
    summary_events = 0;
    for (int index = 0; index < FLAGS; index++) flag_seen[index] = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_count[stream] = 0;
      stream_done[stream] = 0;
      stream_match[stream] = 2'b11;
      stream_score[stream] = 0;
      stream_events[stream] = 0;
      stream_writes[stream] = 0;
    end
    for (int shot = 0; shot < 1024; shot++) shot_match[shot] = 2'b11;
    for (int pipe = 0; pipe < 4; pipe++) begin
      pipe_stream[pipe] = -1;
      pipe_key[pipe] = -1;
    end
    writes_seen = 0;
    write_pairs = 0;
    longest_streak = 0;
    unnamed_writes = 0;
    probes_timed = 0;
    latency_low = 99;
    latency_high = -99;
    for (int zone = 0; zone < 8; zone++) begin
      last_write_time[zone] = 0.0;
      write_streak[zone] = 0;
      last_write_address[zone] = '0;
      for (int key = 0; key < 32; key++) begin
        bucket_entry[zone][key] = -1;
        bucket_tag[zone][key] = '0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      probe_driven_valid[lane] = 1'b0;
      probe_sampled_valid[lane] = 1'b0;
    end
    for (int tag = 0; tag < 64; tag++) begin
      tag_summaries[tag] = 0;
      tag_cycle[tag] = 0;
      tag_events[tag] = 0;
    end
    for (int address = 0; address < MEMORY_WORDS; address++) case_memory[address] = '0;

    show_records = $test$plusargs("records");
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 6;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%s", period_text)) begin
      period_text = "12.5";
    end
    core_period = period_text.atoreal();
    time_scale = core_period / 12.5 / 1000.0;
    $readmemh({"tests/cases/", test_name, ".hex"}, case_memory);
    if (case_memory[SCRIPT_BASE][63:32] != 32'h45535231) begin
      finish_fail({"tests/cases/", test_name, ".hex is missing or not a case file"});
    end
    watchdog = longint'(case_memory[SCRIPT_BASE][31:0]);
    // Scan shift runs every domain on core_clk at four times the period
    scan_mode = case_memory[OPTIONS][0];
    if (scan_mode) begin
      core_period = 4.0 * core_period;
      time_scale = 4.0 * time_scale;
      test_mode = 1'b1;
    end
    mode_text = scan_mode ? ", scan shift" : "";
    $display("run %s: core period %0.3f ns, watchdog %0d cycles%s", test_name, core_period, watchdog, mode_text);
    started = 1;
    run_script();

    if (missing_streams(1023) > 0) begin
      list_missing(1023);
      report_error("expected streams are missing at the end");
    end
    check_filing();
    check_groups();
    if (errors > 0) begin
      finish_fail("mismatches found");
    end
    report_streams();
    $display("%0d records checked in %0d core cycles", records_taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
