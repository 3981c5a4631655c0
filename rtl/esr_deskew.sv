// Deskew and merge

module esr_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       head_valid,
  input  logic [3:0][35:0] head_word,
  input  logic [3:0][4:0]  head_words,
  input  logic [3:0]       lane_ready,
  output logic [3:0]       pop,
  output logic             ev_valid,
  output logic [31:0]      ev_word,
  output logic             tok_valid,
  output logic [5:0]       tok_tag,
  output logic [3:0]       code_error,
  output logic [3:0]       align_drop,
  output logic [3:0]       misalign,
  output logic             tag_mismatch,
  output logic [3:0]       live
);

  // Mark every lane that has a set bit below it
  function automatic logic [3:0] below(input logic [2:0] bits);
    return {|bits[2:0], |bits[1:0], bits[0], 1'b0};
  endfunction

  // Head classes
  logic [3:0]      is_event;
  logic [3:0]      is_marker;
  logic [3:0]      is_idle;
  logic [3:0]      is_error;
  logic [3:0][5:0] marker_tag;
  logic [3:0]      tag_match;

  // Lane states
  logic [3:0]      excused;
  logic [3:0]      off;
  logic [3:0]      live_now;
  logic [3:0]      waiting;
  logic [3:0]      new_marker;
  logic [3:0]      discard;
  logic [3:0]      drain;
  logic [3:0]      candidate;
  logic [3:0]      at_marker;
  logic            shot_current;
  logic [5:0]      shot_tag;
  logic [3:0][5:0] tag_distance;
  logic [3:0]      behind;
  logic [3:0]      next_marker;

  // Shot boundary
  logic            boundary;
  logic [3:0][3:0][5:0] tag_lead;
  logic [3:0][3:0] leads;
  logic [3:0]      ahead;
  logic [3:0]      first_candidate;
  logic [3:0][5:0] candidate_tag;
  logic [5:0]      new_tag;
  logic [3:0]      joins;

  // Eight-word rule
  logic            boundary_pending;
  logic            crowded;
  logic            crowded_live;
  logic [3:0]      excuse;
  logic            none_left;

  // Word-step round
  logic [3:0]      round_mask;
  logic [3:0]      step;
  logic            all_show;
  logic            active;
  logic [3:0]      members;
  logic [3:0]      member_events;
  logic            last_event;
  logic [3:0]      round_pop;
  logic [3:0]      first_event;
  logic [3:0][31:0] lane_event;
  logic [31:0]     merged_word;

  // Classify the heads
  for (genvar k = 0; k < 4; k++) begin : g_class
    assign is_event[k] = head_valid[k] && head_word[k][35:32] == 4'b0000;
    assign is_marker[k] = head_valid[k] && head_word[k][35:32] == 4'b1000 && head_word[k][31:24] == 8'h1C;
    assign is_idle[k] = head_valid[k] && head_word[k][35:0] == {4'b1111, 32'hBCBC_BCBC};
    assign is_error[k] = head_valid[k] && !(is_event[k] || is_marker[k] || is_idle[k]);
    assign marker_tag[k] = head_word[k][5:0];
    assign tag_match[k] = head_word[k][29:24] == shot_tag;
  end

  // Sort the lanes into off, waiting and live
  assign off = ~(lane_enable & lane_ready);
  assign live_now = live & ~off;
  assign waiting = ~off & ~live;

  // A waiting lane discards up to a marker that is not behind the current
  // shot. Tags from 16 below the current one up to it are behind, so that a
  // lane that trails within its skew allowance passes the markers of shots
  // that the live lanes have already begun, however short the shots are.
  // Tags 1 to 15 above it are the shots that follow.
  for (genvar k = 0; k < 4; k++) begin : g_wait
    assign tag_distance[k] = marker_tag[k] - shot_tag;
    assign behind[k] = tag_distance[k] == 6'd0 || tag_distance[k][5:4] == 2'b11;
    assign new_marker[k] = is_marker[k] && (!shot_current || !behind[k]);
    assign next_marker[k] = is_marker[k] && shot_current && tag_distance[k] != 6'd0 && tag_distance[k][5:4] == 2'b00;
  end

  assign discard = waiting & head_valid & ~new_marker;
  assign drain = ~lane_enable & lane_ready & head_valid;

  // Find the candidates of the next boundary
  assign candidate = live_now | (waiting & ~excused);
  assign at_marker = (live_now & is_marker) | (waiting & new_marker);
  assign boundary = |candidate && (candidate & ~at_marker) == 4'b0000;

  // Hold back a candidate whose marker is 1 to 15 shots after another
  // candidate's. It keeps its marker through the boundary and joins when the
  // shots reach its tag, so that a lane within the skew allowance that
  // stopped at a later shot's marker is not thrown further on. With four
  // lanes and at most 15 shots between two of them, some candidate is always
  // left that is not ahead.
  for (genvar k = 0; k < 4; k++) begin : g_lead
    for (genvar j = 0; j < 4; j++) begin : g_other
      assign tag_lead[k][j] = marker_tag[k] - marker_tag[j];
      assign leads[k][j] = j != k && tag_lead[k][j] != 6'd0 && tag_lead[k][j][5:4] == 2'b00;
    end
    assign ahead[k] = candidate[k] && |(leads[k] & candidate);
  end

  // Take the tag of the lowest-numbered candidate that is not held back
  assign first_candidate = (candidate & ~ahead) & ~below(candidate[2:0] & ~ahead[2:0]);

  for (genvar k = 0; k < 4; k++) begin : g_tag
    assign candidate_tag[k] = {6{first_candidate[k]}} & marker_tag[k];
  end

  assign new_tag = candidate_tag[0] | candidate_tag[1] | candidate_tag[2] | candidate_tag[3];

  for (genvar k = 0; k < 4; k++) begin : g_join
    assign joins[k] = candidate[k] && marker_tag[k] == new_tag;
  end

  // Excuse an empty candidate while another holds nine words or more. In a
  // shot a live lane is judged against the live lanes and the lanes that
  // wait at a following shot's marker, excused or not, but not against a
  // lane at a marker of any other tag, which has run beyond its skew. Every
  // candidate counts once all live lanes wait at their markers; a waiting
  // lane is judged only then, since the backlog of a held-up boundary would
  // otherwise excuse it again at once.
  assign boundary_pending = (live_now & ~is_marker) == 4'b0000;

  always_comb begin
    crowded = 1'b0;
    crowded_live = 1'b0;
    for (int k = 0; k < 4; k++) begin
      crowded = crowded | (candidate[k] && head_words[k] >= 5'd9);
      crowded_live = crowded_live | ((live_now[k] || waiting[k] && next_marker[k]) && head_words[k] >= 5'd9);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_excuse
    assign excuse[k] = candidate[k] && head_words[k] == 5'd0 && (boundary_pending ? crowded : live_now[k] && crowded_live);
  end

  // Lift the other excuses when no candidate would be left, since only a
  // boundary lifts them otherwise and it needs a candidate
  assign none_left = (candidate & ~excuse) == 4'b0000;

  // Start a round once every live lane shows a word
  assign step = live_now & head_valid & ~is_marker;
  assign all_show = (live_now & ~head_valid) == 4'b0000;
  assign active = |(round_mask & live_now);
  assign members = active ? round_mask & live_now : (all_show ? step : 4'b0000);

  // Pop the first event of the round with the idles and errors below it, and
  // with those above it too when it is the last event
  assign member_events = members & is_event;
  assign last_event = (member_events & (member_events - 4'd1)) == 4'b0000;
  assign round_pop = last_event ? members : members & ~below(member_events[2:0]);
  assign first_event = member_events & ~below(member_events[2:0]);

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign lane_event[k] = {32{first_event[k]}} & head_word[k][31:0];
  end

  assign merged_word = lane_event[0] | lane_event[1] | lane_event[2] | lane_event[3];

  assign pop = round_pop | ({4{boundary}} & candidate & ~ahead) | discard | drain;

  // Lane states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      excused <= '0;
      round_mask <= '0;
      shot_current <= 1'b0;
      shot_tag <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (off[k]) begin
          live[k] <= 1'b0;
        end else if (boundary) begin
          live[k] <= joins[k];
        end else if (excuse[k]) begin
          live[k] <= 1'b0;
        end
      end

      if (boundary) begin
        excused <= '0;
      end else if (none_left) begin
        excused <= excuse;
      end else begin
        excused <= excused | excuse;
      end

      round_mask <= members & ~round_pop;

      if (boundary) begin
        shot_current <= 1'b1;
        shot_tag <= new_tag;
      end
    end
  end

  assign tok_tag = shot_tag;

  // Merged output and status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      tok_valid <= 1'b0;
      tag_mismatch <= 1'b0;
      code_error <= '0;
      align_drop <= '0;
      misalign <= '0;
    end else begin
      ev_valid <= |(first_event & tag_match);
      tok_valid <= boundary;
      tag_mismatch <= |(first_event & ~tag_match);
      code_error <= (round_pop | discard) & is_error;
      align_drop <= discard & is_event;
      misalign <= excuse | ({4{boundary}} & candidate & ~joins & ~ahead);
    end
  end

  always_ff @(posedge clk) begin
    ev_word <= merged_word;
  end

endmodule
