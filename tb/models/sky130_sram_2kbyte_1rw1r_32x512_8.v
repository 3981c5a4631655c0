// Queue SRAM simulation model

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer byte_index;

  // Register port 0 inputs
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  // Write bytes on the falling edge
  // Nonblocking writes let a read of the same word at this edge see the old
  // contents, whatever the order of the two processes.
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (mask0[byte_index]) begin
          mem[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
        end
      end
    end
  end

  // Read port 0
  always @(negedge clk0) begin
    if (select0 && !write0) begin
      dout0 <= #3ns mem[address0];
    end
  end

  // Register port 1 inputs
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // Read port 1
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= #3ns mem[address1];
    end
  end

`ifdef ESR_BENCH_PROBE
  // Report each write that port 0 captures to the bench
  // Only the bench defines ESR_BENCH_PROBE, so the other users of this model
  // need no bench package.
  integer zone;

  initial begin
    zone = esr_bench::zone_of($sformatf("%m"));
  end

  always @(posedge clk0) begin
    if (!csb0 && !web0) begin
      esr_bench::record_write(zone, addr0, din0, $realtime);
    end
  end
`endif

endmodule
