// Zone slice

module esr_zone_slice #(
  parameter int ZONE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [31:0] bc_word,
  input  logic [2:0]  bc_zone,
  input  logic        bc_tok,
  input  logic        bc_half,
  output logic        wr_en,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        nt_valid,
  output logic        nt_overflow,
  output logic [3:0]  nt_bucket
);

  logic             hit;
  logic [31:0]      word;
  logic             tok;
  logic             half;
  logic [15:0][4:0] count;
  logic [3:0]       bucket;
  logic [4:0]       filled;
  logic             full;

  // Register the broadcast
  // The router's wire to this slice takes most of a cycle, so the count
  // loop below works only from this local copy. Only the zone compare may
  // go in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      tok <= 1'b0;
      half <= 1'b0;
    end else begin
      hit <= bc_valid && (bc_zone == 3'(ZONE));
      tok <= bc_tok;
      half <= bc_half;
    end
  end

  always_ff @(posedge clk) begin
    word <= bc_word;
  end

  // Select the bucket count
  assign bucket = word[13:10];
  assign filled = count[bucket];
  assign full = filled[4];

  // Count the events of each bucket
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (tok) begin
      count <= '0;
    end else if (hit && !full) begin
      count[bucket] <= filled + 5'd1;
    end
  end

  // Drive the write port and the notice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      nt_valid <= 1'b0;
      nt_overflow <= 1'b0;
    end else begin
      wr_en <= hit && !full;
      nt_valid <= hit;
      nt_overflow <= hit && full;
    end
  end

  // Register the write address and data
  always_ff @(posedge clk) begin
    wr_addr <= {half, bucket, filled[3:0]};
    wr_data <= word;
    nt_bucket <= bucket;
  end

endmodule
