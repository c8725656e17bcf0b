module asi_corr_fetch #(
  parameter int LANES = asi_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic             port_rst_n,
  input  logic                  bank,
  input  logic                  first,

  input  logic [LANES-1:0]      active_request,
  input  logic [LANES-1:0][4:0] active_code,
  input  logic [LANES-1:0][3:0] active_word,
  input  logic [LANES-1:0][1:0] shadow_request,
  input  logic [LANES-1:0][4:0] shadow_code,
  input  logic [LANES-1:0][3:0] shadow_word,
  input  logic [LANES-1:0][5:0] shadow_chip,
  output logic [1:0]            fetched_chip,
  input  logic [63:0]           code_0_data,
  input  logic [63:0]           code_1_data,
  input  logic [LANES-1:0]      entering,
  output logic [LANES-1:0]      active_grant,
  output logic [LANES-1:0][1:0] shadow_grant,

  input  logic [1:0]            busy,
  output logic [1:0]            read,
  output logic [1:0][7:0]       address,
  output logic [LANES-1:0][3:0] word_load
);

  localparam int LANE_BITS = $clog2(LANES);

  // lane visited this cycle
  logic [LANE_BITS-1:0]   visit;
  logic [LANES-1:0][26:0] requests;
  logic [26:0]            pick;
  logic                   pick_active;
  logic [4:0]             pick_active_code;
  logic [3:0]             pick_active_word;
  logic [1:0]             pick_shadow;
  logic [4:0]             pick_shadow_code;
  logic [3:0]             first_word;
  logic [5:0]             pick_chip;
  logic [3:0]             next_word;
  logic [7:0]             active_address;
  logic [1:0][7:0]        shadow_address;
  logic [1:0]             take_active;
  logic [1:0]             want;
  logic [1:0]             load_bank;
  logic                   blocked;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign requests[l] = {active_request[l], active_code[l], active_word[l], shadow_request[l],
                          shadow_code[l], shadow_word[l], shadow_chip[l]};
  end

  asi_corr_select #(.WIDTH(27), .COUNT(LANES)) u_select_lane (
    .data   (requests),
    .select (visit),
    .chosen (pick)
  );

  assign {pick_active, pick_active_code, pick_active_word, pick_shadow, pick_shadow_code,
          first_word, pick_chip} = pick;
  assign next_word = pick_active_word + 4'd1;
  assign active_address = {pick_active_code, next_word[3:1]};
  assign shadow_address[0] = {pick_shadow_code, first_word[3:1] + {2'd0, first_word[0]}};
  assign shadow_address[1] = {pick_shadow_code, first_word[3:1]};

  // active words first, shadow words when the SRAM is free
  for (genvar e = 0; e < 2; e++) begin : g_sram
    assign take_active[e] = pick_active & (next_word[0] == 1'(e));
    assign want[e] = take_active[e] | pick_shadow[e];
    assign read[e] = want[e] & ~busy[e];
    assign address[e] = take_active[e] ? active_address : shadow_address[e];
    assign load_bank[e] = take_active[e] ? bank : ~bank;
  end

  // stay on a lane that the ring has held off
  assign blocked = |(want & busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visit <= '0;
    end else if (!blocked) begin
      visit <= (visit == LANE_BITS'(LANES - 1)) ? '0 : visit + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    assign active_grant[l] = (visit == LANE_BITS'(l)) & |(read & take_active);
    assign shadow_grant[l] = (visit == LANE_BITS'(l)) ? (read & ~take_active) : 2'b00;
  end

  // read, output register, lane register; both SRAMs serve the same lane in a cycle
  logic [1:0]           flight_valid [2];
  logic [1:0]           flight_bank [2];
  logic [LANE_BITS-1:0] flight_lane [2];
  logic [5:0]           flight_chip [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid[0] <= 2'b00;
      flight_valid[1] <= 2'b00;
    end else begin
      flight_valid[0] <= read;
      flight_valid[1] <= flight_valid[0];

      // a word in flight is not yet usable
      for (int l = 0; l < LANES; l++) begin
        for (int e = 0; e < 2; e++) begin
          for (int s = 0; s < 2; s++) begin
            assert (!port_rst_n || !(entering[l] && flight_valid[s][e] && flight_lane[s] == LANE_BITS'(l)
                                     && flight_bank[s][e] == bank));
          end
        end
      end
      for (int e = 0; e < 2; e++) begin
        for (int s = 0; s < 2; s++) begin
          assert (!port_rst_n || !(first && flight_valid[s][e] && flight_bank[s][e] != bank));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_lane[0] <= visit;
    flight_bank[0] <= load_bank;
    flight_chip[0] <= pick_chip;
    flight_lane[1] <= flight_lane[0];
    flight_bank[1] <= flight_bank[0];
    flight_chip[1] <= flight_chip[0];
  end

  // chip at the phase of a shadow pair, picked once here for every lane
  asi_corr_select #(.WIDTH(1), .COUNT(64)) u_select_chip_0 (
    .data   (code_0_data),
    .select (flight_chip[1]),
    .chosen (fetched_chip[0])
  );

  asi_corr_select #(.WIDTH(1), .COUNT(64)) u_select_chip_1 (
    .data   (code_1_data),
    .select (flight_chip[1]),
    .chosen (fetched_chip[1])
  );

  for (genvar l = 0; l < LANES; l++) begin : g_load
    for (genvar e = 0; e < 2; e++) begin : g_sram
      logic here;

      assign here = flight_valid[1][e] & (flight_lane[1] == LANE_BITS'(l));
      assign word_load[l][e] = here & ~flight_bank[1][e];
      assign word_load[l][2 + e] = here & flight_bank[1][e];
    end
  end

endmodule
