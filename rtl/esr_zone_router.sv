// Zone router

module esr_zone_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ev_valid,
  input  logic [31:0]      ev_word,
  input  logic             tok_valid,
  input  logic [5:0]       tok_tag,
  input  logic [95:0]      zone_map,
  input  logic [13:0]      s1,
  input  logic [13:0]      s2,
  input  logic [3:0]       tolerance,
  input  logic [9:0]       separation,
  input  logic [47:0]      threshold,
  output logic             bc_valid,
  output logic [31:0]      bc_word,
  output logic [2:0]       bc_zone,
  output logic             bc_tok,
  output logic [5:0]       bc_tag,
  output logic             bc_half,
  output logic [1:0][89:0] cfg_set
);

  localparam logic [95:0] MAP_POWER_UP = {4{24'hFAC688}};
  localparam logic [89:0] SET_POWER_UP = {{8{6'd2}}, 10'd16, 4'd2, 14'd320, 14'd200};

  logic        route_valid;
  logic [31:0] route_word;
  logic [2:0]  route_zone;
  logic        route_tok;
  logic [5:0]  route_tag;
  logic        route_half;
  logic        store_tok;
  logic        store_half;
  logic [95:0] shot_map;
  logic [89:0] next_set;
  logic [4:0]  group;
  logic [2:0]  shot_zone;
  logic [2:0]  next_zone;

  // Look up the zone by pixel group
  assign group = ev_word[23:19];
  assign shot_zone = shot_map[3*group +: 3];
  assign next_zone = zone_map[3*group +: 3];

  // Register stage 2 control
  // The write half flips as the token enters this stage, so each copy
  // downstream takes the new half in the same edge as the token.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
      route_tok <= 1'b0;
      route_half <= 1'b0;
    end else begin
      route_valid <= ev_valid;
      route_tok <= tok_valid;
      if (tok_valid) begin
        route_half <= !route_half;
      end
    end
  end

  // Register stage 2 data
  // The shot map and the configuration set are both taken when the token
  // leaves this stage, so an event that enters in that cycle bypasses the
  // shot map. A copy update can then never split one shot.
  always_ff @(posedge clk) begin
    route_word <= ev_word;
    route_tag <= tok_tag;
    if (route_tok) begin
      route_zone <= next_zone;
    end else begin
      route_zone <= shot_zone;
    end
  end

  // Broadcast from the stage 2 registers
  // Every slice and pipe registers its own copy, so the whole next cycle
  // is left to the wire across the die. Add no logic here.
  assign bc_valid = route_valid;
  assign bc_word = route_word;
  assign bc_zone = route_zone;
  assign bc_tok = route_tok;
  assign bc_tag = route_tag;
  assign bc_half = route_half;

  // Take the map and the set for the new shot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_map <= MAP_POWER_UP;
    end else if (route_tok) begin
      shot_map <= zone_map;
    end
  end

  always_ff @(posedge clk) begin
    if (route_tok) begin
      next_set <= {threshold, separation, tolerance, s2, s1};
    end
  end

  // Follow the token into cycle 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_tok <= 1'b0;
      store_half <= 1'b0;
    end else begin
      store_tok <= route_tok;
      store_half <= route_half;
    end
  end

  // Store the set with the new write half
  // The set is written one cycle after the token reaches the pipes' copies,
  // in the edge at which the pipes register it again, so a pipe can never
  // start a stream of the half it is giving up with the new shot's set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_set[0] <= SET_POWER_UP;
      cfg_set[1] <= SET_POWER_UP;
    end else if (store_tok) begin
      cfg_set[store_half] <= next_set;
    end
  end

endmodule
