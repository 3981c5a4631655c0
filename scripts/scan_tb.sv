// Scan shift through every chain

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 12;
  localparam int MAX_CYCLES = 8192;
  localparam int COMPARED = 100;

  logic        core_clk = 1'b1;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [11:0] invert = '0;
  logic [11:0] history [MAX_CYCLES];
  logic [15:0] pattern [CHAINS];
  int          length [CHAINS];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          cycles = 0;
  int          longest = 0;
  int          edges = 0;
  bit          ready = 1'b0;

  // Capture check totals, kept by every scan_capture_check
  int          watched = 0;
  int          enable_faults = 0;
  int          capture_faults = 0;
  int          idle_flops = 0;
  int          steady_flops = 0;
  longint      checked_edges = 0;
  event        enable_low;
  event        run_done;

  // Shift at 20 MHz, every domain on core_clk through its test mux
  always #25.0 core_clk = !core_clk;

  esr_dut dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .rx_clk0      (1'b0),
    .rx_clk1      (1'b0),
    .rx_clk2      (1'b0),
    .rx_clk3      (1'b0),
    .rx_rst_n0    (1'b1),
    .rx_rst_n1    (1'b1),
    .rx_rst_n2    (1'b1),
    .rx_rst_n3    (1'b1),
    .rx_data0     (32'h0),
    .rx_data1     (32'h0),
    .rx_data2     (32'h0),
    .rx_data3     (32'h0),
    .rx_ctrl0     (4'h0),
    .rx_ctrl1     (4'h0),
    .rx_ctrl2     (4'h0),
    .rx_ctrl3     (4'h0),
    .rec_valid    (),
    .rec_data     (),
    .rec_ready    (1'b0),
    .ring_clk     (1'b0),
    .ring_rst_n   (1'b1),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (),
    .test_mode    (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Read the chain lengths and seed one pattern per chain
  initial begin
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = (length[chain] > longest) ? length[chain] : longest;
      pattern[chain] = 16'hACE1 ^ (16'(chain) * 16'h3B1F);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    void'($value$plusargs("invert=%h", invert));
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL the longest chain, %0d flops, exceeds the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Check that every SCE follows scan_en low, then raise it for the run
    #5;
    -> enable_low;
    #1;
    $display("scan: %0d scan flops watched, %0d with SCE not low while scan_en is low", watched, enable_faults);
    scan_en = 1'b1;

    $display("scan: shifting %0d cycles, longest chain %0d flops", cycles, longest);
    ready = 1'b1;
  end

  // Count the rising edges
  always @(posedge core_clk) begin
    if (ready) begin
      edges <= edges + 1;
    end
  end

  // Between edges, compare each chain's output with the bit shifted in a
  // chain length earlier, then present the next bits
  always @(negedge core_clk) begin
    if (ready) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[edges - length[chain]][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d after edge %0d: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], history[edges - length[chain]][chain] ^ invert[chain]);
            end
          end
        end
      end
      if (edges > 0 && edges % 500 == 0) begin
        $display("scan: %0d of %0d cycles shifted", edges, cycles);
      end
      if (edges == cycles) begin
        finish_run();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^
                          pattern[chain][10]};
        scan_in[chain] = pattern[chain][0];
      end
      history[edges] = scan_in;
    end
  end

  // Print each chain's result, the capture totals and the verdict
  task automatic finish_run();
    int failed = 0;
    string faults = "";

    -> run_done;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
        failed++;
      end
    end
    $display("scan: capture checked on %0d edges of %0d scan flops, %0d faults", checked_edges, watched,
             capture_faults);
    $display("scan: %0d scan flops without an edge, %0d without a new bit", idle_flops, steady_flops);

    if (failed != 0) faults = {faults, $sformatf(", %0d of %0d chains", failed, CHAINS)};
    if (watched == 0) faults = {faults, ", no scan flop watched"};
    if (enable_faults != 0) faults = {faults, $sformatf(", %0d SCE pins not low with scan_en low", enable_faults)};
    if (capture_faults != 0) faults = {faults, $sformatf(", %0d edges without a scan capture", capture_faults)};
    if (idle_flops != 0) faults = {faults, $sformatf(", %0d scan flops without an edge", idle_flops)};
    if (steady_flops != 0) faults = {faults, $sformatf(", %0d scan flops without a new bit", steady_flops)};
    if (faults == "") begin
      $display("SCAN PASS %0d chains shifted, %0d scan flops took SCD on every edge", CHAINS, watched);
    end else begin
      $display("SCAN FAIL %s", faults.substr(2, faults.len() - 1));
    end
    $finish;
  endtask

endmodule


// Scan capture check

module scan_capture_check (
  input logic CLK,
  input logic SCD,
  input logic SCE,
  input logic Q
);

  localparam real SETTLE = 5.0;
  localparam int  SHOWN = 5;

  logic data_before = 1'bx;
  logic enable_before = 1'bx;
  logic state_before = 1'bx;
  int   edges = 0;
  int   new_bits = 0;

  initial scan_tb.watched = scan_tb.watched + 1;

  // Check SCE with scan_en low
  always @(scan_tb.enable_low) begin
    if (SCE !== 1'b0) begin
      scan_tb.enable_faults = scan_tb.enable_faults + 1;
      if (scan_tb.enable_faults <= SHOWN) begin
        $display("scan: %m: SCE is %b while scan_en is low", SCE);
      end
    end
  end

  // Sample SCD, SCE and Q in the low phase. The cell models have no delay,
  // so Q and the next flop's SCD move in the very time step of the rising
  // edge, and a sample taken at the edge itself would race them.
  always @(negedge CLK) begin
    #(SETTLE);
    data_before = SCD;
    enable_before = SCE;
    state_before = Q;
  end

  // Compare Q with SCD once the edge has settled
  always @(posedge CLK) begin
    if (scan_tb.scan_en === 1'b1) begin
      #(SETTLE);
      edges++;
      scan_tb.checked_edges = scan_tb.checked_edges + 1;
      if (CLK !== 1'b1 || enable_before !== 1'b1 || Q !== data_before) begin
        scan_tb.capture_faults = scan_tb.capture_faults + 1;
        if (scan_tb.capture_faults <= SHOWN) begin
          $display("scan: %m at %0t: SCE %b and SCD %b before the edge, CLK %b and Q %b after", $time,
                   enable_before, data_before, CLK, Q);
        end
      end else if ((data_before === 1'b0 || data_before === 1'b1) && data_before !== state_before) begin
        new_bits++;
      end
    end
  end

  // Count flops that never shifted a new bit
  always @(scan_tb.run_done) begin
    if (edges == 0) begin
      scan_tb.idle_flops = scan_tb.idle_flops + 1;
      if (scan_tb.idle_flops <= SHOWN) begin
        $display("scan: %m: no clock edge while scan_en was high");
      end
    end else if (new_bits == 0) begin
      scan_tb.steady_flops = scan_tb.steady_flops + 1;
      if (scan_tb.steady_flops <= SHOWN) begin
        $display("scan: %m: never took a new bit in %0d edges", edges);
      end
    end
  end

endmodule
