// Behavioural model of the kit's scan clock gate for the proofs: a latch
// open while the clock is low, which passes the clock when the gate or the
// scan enable was high at its rising edge
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
