// Lane flush probes

`timescale 1ns / 1ps

package esr_flush;

  // Later reset of each lane
  real   core_release = -1.0;
  real   lane_release [4] = '{default: -1.0};
  real   release_time [4] = '{default: -1.0};
  string release_kind [4] = '{default: "none"};
  int    release_edges [4] = '{default: 0};

  // Take the lane from an instance name that holds g_lane[2], whatever the separators around it
  function automatic int lane_of(input string path);
    string key;
    key = "g_lane[";
    for (int start = 0; start + key.len() + 1 < path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key && path[start + key.len() + 1] == "]"
          && path[start + key.len()] >= "0" && path[start + key.len()] <= "3") begin
        return int'(path[start + key.len()] - "0");
      end
    end
    return -1;
  endfunction

  // Restart the lane's count once both of its resets are high. Two releases in one time step count as a
  // release of both, whichever of them is seen first.
  function automatic void release_lane(input int lane, input logic core_high, input logic lane_high);
    if (!core_high || !lane_high) begin
      return;
    end
    release_time[lane] = $realtime;
    release_edges[lane] = 0;
    if (core_release == lane_release[lane]) begin
      release_kind[lane] = "both";
    end else if (core_release > lane_release[lane]) begin
      release_kind[lane] = "core";
    end else begin
      release_kind[lane] = "lane";
    end
  endfunction

  // Count an edge in the time step of the release as one before it
  function automatic void count_edge(input int lane);
    if ($realtime > release_time[lane]) begin
      release_edges[lane]++;
    end
  endfunction

endpackage

// Reset pins of the top

module esr_flush_resets (
  input logic core_rst_n,
  input logic rx_rst_n0,
  input logic rx_rst_n1,
  input logic rx_rst_n2,
  input logic rx_rst_n3
);

  function automatic logic lane_reset(input int lane);
    case (lane)
      0: return rx_rst_n0;
      1: return rx_rst_n1;
      2: return rx_rst_n2;
      default: return rx_rst_n3;
    endcase
  endfunction

  always @(posedge core_rst_n) begin
    esr_flush::core_release = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      esr_flush::release_lane(lane, core_rst_n, lane_reset(lane));
    end
  end

  always @(posedge rx_rst_n0) begin
    esr_flush::lane_release[0] = $realtime;
    esr_flush::release_lane(0, core_rst_n, rx_rst_n0);
  end

  always @(posedge rx_rst_n1) begin
    esr_flush::lane_release[1] = $realtime;
    esr_flush::release_lane(1, core_rst_n, rx_rst_n1);
  end

  always @(posedge rx_rst_n2) begin
    esr_flush::lane_release[2] = $realtime;
    esr_flush::release_lane(2, core_rst_n, rx_rst_n2);
  end

  always @(posedge rx_rst_n3) begin
    esr_flush::lane_release[3] = $realtime;
    esr_flush::release_lane(3, core_rst_n, rx_rst_n3);
  end

endmodule

// Flush of one lane buffer

module esr_flush_probe (
  input logic rx_clk,
  input logic write_allowed,
  input logic read_allowed
);

  int  lane;
  bit  flushing;
  bit  stopped;
  real start;
  real changed;
  real last_edge;
  real last_gap;

  // Flag a stopped clock when a gap between edges is half as long again as the one before it
  function automatic bit clock_stopped(input real at);
    return last_gap > 0.0 && at - last_edge > 1.5 * last_gap;
  endfunction

  function automatic string describe();
    return $sformatf("lane %0d start %0.3f release %0.3f after %s edges %0d clock %s", lane, start,
                     esr_flush::release_time[lane], esr_flush::release_kind[lane],
                     esr_flush::release_edges[lane], stopped ? "stopped" : "running");
  endfunction

  // Count lane edges and watch for a stop
  always @(posedge rx_clk) begin
    if (lane >= 0) begin
      esr_flush::count_edge(lane);
    end
    if (last_edge > 0.0) begin
      if (flushing && clock_stopped($realtime)) begin
        stopped = 1'b1;
      end
      last_gap = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // Judge the flush 1 ps after each change, once every register of that edge has moved, so that the handover
  // from one side's handshake to the other's is not taken for an end
  initial begin
    lane = esr_flush::lane_of($sformatf("%m"));
    flushing = 1'b0;
    stopped = 1'b0;
    start = 0.0;
    changed = 0.0;
    last_edge = 0.0;
    last_gap = 0.0;
    forever begin
      #0.001;
      if (lane >= 0 && (write_allowed && read_allowed) == flushing) begin
        if (!flushing) begin
          flushing = 1'b1;
          start = changed;
          stopped = 1'b0;
        end else begin
          flushing = 1'b0;
          stopped |= clock_stopped(changed);
          $display("FLUSH %s end %0.3f", describe(), changed);
        end
      end
      @(write_allowed or read_allowed);
      changed = $realtime;
    end
  end

  final begin
    if (flushing) begin
      stopped |= clock_stopped($realtime);
      $display("FLUSH %s open %0.3f", describe(), $realtime);
    end
    $display("FLUSH probe lane %0d in %m", lane);
  end

endmodule

bind rossland_esr esr_flush_resets u_flush_resets (
  .core_rst_n (core_rst_n),
  .rx_rst_n0  (rx_rst_n0),
  .rx_rst_n1  (rx_rst_n1),
  .rx_rst_n2  (rx_rst_n2),
  .rx_rst_n3  (rx_rst_n3)
);

bind esr_lane esr_flush_probe u_flush_probe (
  .rx_clk        (rx_clk),
  .write_allowed (write_allowed),
  .read_allowed  (read_allowed)
);
