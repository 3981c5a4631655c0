// Readout pipe

module esr_readout #(
  parameter int PIPE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bc_tok,
  input  logic [5:0]       bc_tag,
  input  logic             bc_half,
  input  logic [1:0]       nt_valid,
  input  logic [1:0]       nt_overflow,
  input  logic [1:0][3:0]  nt_bucket,
  input  logic [1:0][89:0] cfg_set,
  output logic [1:0]       rd_en,
  output logic [1:0][8:0]  rd_addr,
  input  logic [1:0][31:0] rd_data,
  output logic             so_valid,
  output logic [31:0]      so_word,
  output logic             so_end,
  input  logic             corr_ready,
  output logic             st_start,
  output logic [2:0]       st_zone,
  output logic [5:0]       st_tag,
  output logic [13:0]      st_s1,
  output logic [13:0]      st_s2,
  output logic [3:0]       st_tolerance,
  output logic [9:0]       st_separation,
  output logic [5:0]       st_threshold,
  output logic [9:0]       st_events,
  output logic [9:0]       st_late,
  output logic [11:0]      st_overflow,
  output logic             late_valid,
  output logic [9:0]       late_count,
  output logic             shot_lost
);

  localparam int THRESHOLD_FIRST = 42 + 6 * PIPE;
  localparam int THRESHOLD_SECOND = 42 + 6 * (PIPE + 4);

  typedef enum logic [1:0] {
    WAIT,
    SCAN,
    DRAIN
  } phase_t;

  // Broadcast copy and delayed token
  logic       tok;
  logic [5:0] tok_tag;
  logic       tok_half;
  logic       tok_q;
  logic [5:0] tok_tag_q;
  logic       tok_half_q;

  // Write side copies
  // Copies are indexed by {zone index, half}
  logic                  write_half;
  logic [5:0]            write_tag;
  logic                  write_valid;
  logic [3:0][15:0][4:0] bucket_count;
  logic [3:0][8:0]       zone_total;
  logic [3:0][11:0]      zone_overflow;
  logic [1:0]            accepted;
  logic [1:0]            dropped;

  // Shot slots
  logic             shot_end;
  logic             abandon;
  logic [1:0][8:0]  shot_total;
  logic [1:0][11:0] shot_overflow;
  logic             active_valid;
  logic             active_half;
  logic [5:0]       active_tag;
  logic [1:0][8:0]  active_total;
  logic [1:0][11:0] active_overflow;
  logic             active_stream;
  logic             active_finished;
  logic             active_abandoned;
  logic             next_valid;
  logic             next_half;
  logic [5:0]       next_tag;
  logic [1:0][8:0]  next_total;
  logic [1:0][11:0] next_overflow;

  // Stream control
  phase_t           phase;
  logic             go;
  logic             retire;
  logic [89:0]      config_set;
  logic [8:0]       stream_total;
  logic [8:0]       issued;
  logic [8:0]       late;
  logic             st_zone_high;

  // Bucket scan
  logic [15:0][4:0] stream_count;
  logic [15:0]      occupied;
  logic [15:0]      pending;
  logic [15:0]      first;
  logic             lower;
  logic [3:0]       first_bucket;
  logic [4:0]       first_count;
  logic             bucket_live;
  logic [3:0]       bucket;
  logic [3:0]       entry;
  logic [3:0]       last_entry;
  logic             issue;
  logic             advance;
  logic [8:0]       read_addr;
  logic [8:0]       read_addr_q;
  logic             read_wait;
  logic             read_back;
  logic             in_flight;

  // Register the broadcast token
  // The token is registered here, in step with the slices, because the wire
  // from the router takes most of a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok <= 1'b0;
      tok_half <= 1'b0;
    end else begin
      tok <= bc_tok;
      tok_half <= bc_half;
    end
  end

  always_ff @(posedge clk) begin
    tok_tag <= bc_tag;
  end

  // Delay the token behind the notices
  // A slice sends its notice one cycle after its copy of the broadcast, so
  // the delayed token comes after the last notice of its shot and before
  // the first notice of the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_q <= 1'b0;
    end else begin
      tok_q <= tok;
    end
  end

  always_ff @(posedge clk) begin
    tok_tag_q <= tok_tag;
    tok_half_q <= tok_half;
  end

  // Track the shot being written
  // The write half is reset only to keep the count enables known before the
  // first token in a four-state simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_half <= 1'b0;
    end else if (tok_q) begin
      write_valid <= 1'b1;
      write_half <= tok_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tok_q) begin
      write_tag <= tok_tag_q;
    end
  end

  // Count the notices into the write half
  // The bank of the new write half is cleared by the delayed token, so
  // neither bank needs a reset.
  assign accepted = nt_valid & ~nt_overflow;
  assign dropped = nt_valid & nt_overflow;

  for (genvar c = 0; c < 4; c++) begin : g_copy
    logic clear;
    logic counting;

    assign clear = tok_q && (tok_half_q == c[0]);
    assign counting = (write_half == c[0]);

    for (genvar b = 0; b < 16; b++) begin : g_bucket
      always_ff @(posedge clk) begin
        if (clear) begin
          bucket_count[c][b] <= '0;
        end else if (counting && accepted[c/2] && (nt_bucket[c/2] == b)) begin
          bucket_count[c][b] <= bucket_count[c][b] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        zone_total[c] <= '0;
        zone_overflow[c] <= '0;
      end else if (counting) begin
        if (accepted[c/2]) begin
          zone_total[c] <= zone_total[c] + 9'd1;
        end
        if (dropped[c/2] && !(&zone_overflow[c])) begin
          zone_overflow[c] <= zone_overflow[c] + 12'd1;
        end
      end
    end
  end

  // Place a finished shot in the slots
  // A new shot always takes the half of the active one, so the active
  // shot is abandoned whenever a shot queues behind it.
  assign shot_end = tok_q && write_valid;
  assign abandon = shot_end && active_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      next_valid <= 1'b0;
      shot_lost <= 1'b0;
    end else begin
      shot_lost <= abandon && next_valid;
      if (shot_end && !active_valid) begin
        active_valid <= 1'b1;
      end else if (abandon) begin
        next_valid <= 1'b1;
      end else if (retire) begin
        active_valid <= next_valid;
        next_valid <= 1'b0;
      end
    end
  end

  assign shot_total = {zone_total[{1'b1, write_half}], zone_total[{1'b0, write_half}]};
  assign shot_overflow = {zone_overflow[{1'b1, write_half}], zone_overflow[{1'b0, write_half}]};

  always_ff @(posedge clk) begin
    if (shot_end && !active_valid) begin
      active_half <= write_half;
      active_tag <= write_tag;
      active_total <= shot_total;
      active_overflow <= shot_overflow;
    end else if (retire) begin
      active_half <= next_half;
      active_tag <= next_tag;
      active_total <= next_total;
      active_overflow <= next_overflow;
    end
    if (abandon) begin
      next_half <= write_half;
      next_tag <= write_tag;
      next_total <= shot_total;
      next_overflow <= shot_overflow;
    end
  end

  // Track the progress of the active shot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stream <= 1'b0;
      active_finished <= 1'b0;
      active_abandoned <= 1'b0;
    end else if ((shot_end && !active_valid) || retire) begin
      active_stream <= 1'b0;
      active_finished <= 1'b0;
      active_abandoned <= 1'b0;
    end else begin
      if (abandon) begin
        active_abandoned <= 1'b1;
      end
      if ((phase == DRAIN) && !in_flight) begin
        active_stream <= 1'b1;
        active_finished <= active_stream;
      end
    end
  end

  // Start a stream or retire the shot once the correlator is free
  // Nothing moves in a token cycle, so a slot change never meets a start.
  assign retire = (phase == WAIT) && active_valid && active_finished && corr_ready && !tok_q;
  assign go = (phase == WAIT) && active_valid && !active_finished && corr_ready && !tok_q;
  assign config_set = cfg_set[active_half];
  assign stream_total = active_total[active_stream];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= WAIT;
      st_start <= 1'b0;
      so_end <= 1'b0;
      late_valid <= 1'b0;
    end else begin
      st_start <= go;
      so_end <= 1'b0;
      late_valid <= 1'b0;
      case (phase)
        WAIT: begin
          if (go && active_abandoned) begin
            phase <= DRAIN;
          end else if (go) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (abandon || (advance && (pending == '0))) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (!in_flight) begin
            phase <= WAIT;
            so_end <= 1'b1;
            late_valid <= (late != '0);
          end
        end
      endcase
    end
  end

  // Copy the stream descriptor
  always_ff @(posedge clk) begin
    if (go) begin
      st_zone_high <= active_stream;
      st_tag <= active_tag;
      st_s1 <= config_set[13:0];
      st_s2 <= config_set[27:14];
      st_tolerance <= config_set[31:28];
      st_separation <= config_set[41:32];
      st_threshold <= active_stream ? config_set[THRESHOLD_SECOND +: 6]
                                    : config_set[THRESHOLD_FIRST +: 6];
      st_overflow <= active_overflow[active_stream];
    end
  end

  assign st_zone = {st_zone_high, 2'(PIPE)};
  assign st_events = {1'b0, issued};
  assign st_late = {1'b0, late};
  assign late_count = {1'b0, late};

  // Count reads and late drops
  // A stream that starts after its shot was abandoned reads nothing, and
  // all of its events are late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      late <= '0;
    end else if (go) begin
      issued <= '0;
      late <= active_abandoned ? stream_total : 9'd0;
    end else begin
      if (issue) begin
        issued <= issued + 9'd1;
      end
      if (abandon && (phase == SCAN)) begin
        late <= stream_total - issued;
      end
    end
  end

  // Find the lowest bucket left to read
  for (genvar b = 0; b < 16; b++) begin : g_scan
    logic [3:0][4:0] column;

    assign column = {bucket_count[3][b], bucket_count[2][b],
                     bucket_count[1][b], bucket_count[0][b]};
    assign stream_count[b] = column[{active_stream, active_half}];
    assign occupied[b] = |stream_count[b];
  end

  always_comb begin
    lower = 1'b0;
    first_bucket = '0;
    first_count = '0;
    for (int b = 0; b < 16; b++) begin
      first[b] = pending[b] && !lower;
      lower = lower || pending[b];
      first_bucket = first_bucket | (first[b] ? b[3:0] : 4'd0);
      first_count = first_count | (first[b] ? stream_count[b] : 5'd0);
    end
  end

  // Step through the entries, one read per cycle
  assign issue = (phase == SCAN) && bucket_live && !abandon;
  assign advance = (phase == SCAN) && !abandon && (!bucket_live || (entry == last_entry));
  assign read_addr = {active_half, bucket, entry};

  // Hold the scan position
  // The scan state is reset, although every field is loaded before use,
  // because a gate-level four-state simulation would otherwise carry the
  // unknown start value through the increment into the read address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      bucket_live <= 1'b0;
      bucket <= '0;
      entry <= '0;
      last_entry <= '0;
    end else if (go) begin
      pending <= occupied;
      bucket_live <= 1'b0;
    end else if (advance && (pending != '0)) begin
      pending <= pending & ~first;
      bucket_live <= 1'b1;
      bucket <= first_bucket;
      entry <= '0;
      last_entry <= 4'(first_count - 5'd1);
    end else if (issue) begin
      entry <= entry + 4'd1;
    end
  end

  // Issue the read
  // Both RAMs share one address register, and only the enable of the
  // stream's own RAM is raised.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      read_wait <= 1'b0;
      read_back <= 1'b0;
    end else begin
      rd_en[0] <= issue && !active_stream;
      rd_en[1] <= issue && active_stream;
      read_wait <= |rd_en;
      read_back <= read_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_addr_q <= read_addr;
    end
  end

  assign rd_addr = {read_addr_q, read_addr_q};
  assign in_flight = (|rd_en) || read_wait || read_back;

  // Forward the returned words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      so_valid <= 1'b0;
    end else begin
      so_valid <= read_back;
    end
  end

  always_ff @(posedge clk) begin
    so_word <= rd_data[active_stream];
  end

endmodule
