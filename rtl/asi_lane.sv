module asi_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic [7:0]  sample,
  input  logic        first,
  input  logic        ended,
  input  logic        bank,
  input  logic        run,
  input  logic        start,
  input  logic        dump,
  input  logic        load,
  input  logic [58:0] hypothesis,

  input  logic [63:0] even_word,
  input  logic [63:0] odd_word,
  input  logic [3:0]  word_load,
  input  logic        active_grant,
  input  logic [1:0]  shadow_grant,
  output logic        active_request,
  output logic [4:0]  active_code,
  output logic [3:0]  active_word,
  output logic [1:0]  shadow_request,
  output logic [4:0]  shadow_code,
  output logic [3:0]  shadow_word,
  output logic [5:0]  shadow_chip,
  input  logic [1:0]  fetched_chip,
  output logic        entering,

  output logic [63:0] sums,
  output logic        outcome_valid,
  output logic [29:0] outcome
);

  // shadow hypothesis: {restart, index, mismatch, drift, doppler, phase, code}
  logic        shadow_clk;
  logic [58:0] shadow;
  logic        shadow_valid;

  asi_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= hypothesis;
  end

  assign shadow_code = shadow[4:0];
  assign shadow_word = shadow[15:12];
  assign shadow_chip = shadow[11:6];

  // active hypothesis
  logic        pass_clk;
  logic [7:0]  drift;
  logic [18:0] info;
  logic        active_valid;
  logic [10:0] position;
  logic [10:0] position_next;

  asi_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (first),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    active_code <= shadow[4:0];
    drift <= shadow[39:32];
    info <= shadow[58:40];
  end

  // outcome, taken in the cycle after the last sample
  logic outcome_clk;

  asi_clock_gate u_outcome_gate (
    .clk       (clk),
    .enable    (ended),
    .scan_en   (scan_en),
    .gated_clk (outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    outcome <= {info, position};
  end

  // requests and valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      shadow_request <= 2'b00;
      active_valid <= 1'b0;
      active_request <= 1'b0;
      outcome_valid <= 1'b0;
    end else begin
      if (load) begin
        shadow_valid <= 1'b1;
      end else if (first) begin
        shadow_valid <= 1'b0;
      end

      if (load) begin
        shadow_request <= 2'b11;
      end else begin
        shadow_request <= shadow_request & ~shadow_grant;
      end

      if (first) begin
        active_valid <= shadow_valid;
      end

      if (ended) begin
        outcome_valid <= active_valid;
      end

      if (first) begin
        active_request <= 1'b0;
      end else if (entering) begin
        active_request <= 1'b1;
      end else if (active_grant) begin
        active_request <= 1'b0;
      end

      // words must be in place when used
      assert (!port_rst_n || !(first && shadow_valid && shadow_request != 2'b00));
      assert (!port_rst_n || !(entering && active_request));
    end
  end

  // lane input register, the nco is loaded while sample 0 waits here
  logic [7:0] held_sample;

  always_ff @(posedge clk) begin
    held_sample <= sample;
  end

  // nco
  logic [19:0] nco_phase;
  logic [19:0] nco_frequency;
  logic [3:0]  angle;

  assign angle = nco_phase[19:16];

  always_ff @(posedge clk) begin
    nco_phase <= first ? 20'd0 : nco_phase + nco_frequency;
    nco_frequency <= first ? {shadow[31:16], 4'd0} : nco_frequency + {{12{drift[7]}}, drift};
  end

  // mixer input, a cycle behind the lookup to meet the registered chips
  logic [7:0] mixer_sample;
  logic [3:0] mixer_angle;

  always_ff @(posedge clk) begin
    mixer_sample <= held_sample;
    mixer_angle <= angle;
  end

  // mixer: octant products, then the quadrant as a swap here and a sign at the accumulators
  logic signed [3:0] in_i;
  logic signed [3:0] in_q;
  logic signed [4:0] cosine;
  logic signed [4:0] sine;
  logic signed [6:0] i_cosine;
  logic signed [6:0] q_sine;
  logic signed [6:0] q_cosine;
  logic signed [6:0] i_sine;
  logic signed [7:0] base_i;
  logic signed [7:0] base_q;
  logic [7:0]        mixed_i;
  logic [7:0]        mixed_q;

  assign in_i = mixer_sample[3:0];
  assign in_q = mixer_sample[7:4];

  always_comb begin
    case (mixer_angle[1:0])
      2'd0:    begin cosine = 5'sd7; sine = 5'sd0; end
      2'd1:    begin cosine = 5'sd6; sine = 5'sd3; end
      2'd2:    begin cosine = 5'sd5; sine = 5'sd5; end
      default: begin cosine = 5'sd3; sine = 5'sd6; end
    endcase
  end

  assign i_cosine = in_i * cosine;
  assign q_sine = in_q * sine;
  assign q_cosine = in_q * cosine;
  assign i_sine = in_i * sine;
  assign base_i = 8'(i_cosine) + 8'(q_sine);
  assign base_q = 8'(q_cosine) - 8'(i_sine);

  always_ff @(posedge clk) begin
    mixed_i <= mixer_angle[2] ? base_q : base_i;
    mixed_q <= mixer_angle[2] ? base_i : base_q;
  end

  // code words, index {bank, parity}
  logic [63:0] word_0_even;
  logic [63:0] word_0_odd;
  logic [63:0] word_1_even;
  logic [63:0] word_1_odd;
  logic [3:0]  word_clk;

  for (genvar w = 0; w < 4; w++) begin : g_word_gate
    asi_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_load[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk[w])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    word_0_even <= even_word;
  end

  always_ff @(posedge word_clk[1]) begin
    word_0_odd <= odd_word;
  end

  always_ff @(posedge word_clk[2]) begin
    word_1_even <= even_word;
  end

  always_ff @(posedge word_clk[3]) begin
    word_1_odd <= odd_word;
  end

  // chip lookup in the bank in use, one selection for each word
  logic [3:0][63:0] words;
  logic [3:0]       word_chip;
  logic             chip_now;
  logic             tap_0_chip;
  logic             tap_1_chip;
  logic             chip_late;
  logic             shadow_start_chip;
  logic             start_chip;
  logic [3:0]       negate;

  assign words = {word_1_odd, word_1_even, word_0_odd, word_0_even};

  for (genvar w = 0; w < 4; w++) begin : g_lookup
    logic [1:0] index_low;

    // the low index bits are copied for each selection, they switch a quarter of the first-level cells
    (* keep *)
    always_ff @(posedge clk) begin
      index_low <= position_next[2:1];
    end

    asi_corr_select #(.WIDTH(1), .COUNT(64)) u_select (
      .data   (words[w]),
      .select ({position[6:3], index_low}),
      .chosen (word_chip[w])
    );
  end

  assign chip_now = word_chip[{bank, position[7]}];

  // the chip at the phase arrives with the shadow word that holds it, and it serves twice:
  // tap 0 of sample 0 and tap 1 of sample 2047, whose position wraps to the phase
  always_ff @(posedge clk) begin
    if (word_load[{~bank, shadow[12]}]) begin
      shadow_start_chip <= fetched_chip[shadow[12]];
    end
  end

  always_ff @(posedge pass_clk) begin
    start_chip <= shadow_start_chip;
  end

  // position stops after the last sample, at the phase plus 2048
  assign position_next = (first ? shadow[15:5] : position) + {10'd0, run};

  always_ff @(posedge clk) begin
    position <= position_next;
  end

  assign active_word = position[10:7];
  assign entering = active_valid & run & ~first & (position[6:0] == 7'd0);

  // looked-up chips of both taps, registered off the selection trees
  always_ff @(posedge clk) begin
    tap_0_chip <= first ? shadow_start_chip : chip_now;
    tap_1_chip <= ended ? start_chip : chip_now;
  end

  // chip signs of the sample in the mixer, with its quadrant, {q1, i1, q0, i0}
  always_ff @(posedge clk) begin
    chip_late <= tap_0_chip;
    negate[0] <= chip_late ^ mixer_angle[3];
    negate[1] <= chip_late ^ mixer_angle[3] ^ mixer_angle[2];
    negate[2] <= tap_1_chip ^ mixer_angle[3];
    negate[3] <= tap_1_chip ^ mixer_angle[3] ^ mixer_angle[2];
  end

  // accumulation, restarted with the first sample of a segment
  logic [3:0]  restart;
  logic [15:0] sum_i0;
  logic [15:0] sum_q0;
  logic [15:0] sum_i1;
  logic [15:0] sum_q1;

  function automatic logic [15:0] accumulate(
    input logic [15:0] total,
    input logic        clear,
    input logic [7:0]  value,
    input logic        invert
  );
    logic [15:0] base;
    logic [15:0] term;
    base = clear ? 16'd0 : total;
    term = {{8{value[7]}}, value} ^ {16{invert}};
    return base + term + {15'd0, invert};
  endfunction

  // each accumulator has its own copy of the restart to split the fanout
  for (genvar a = 0; a < 4; a++) begin : g_restart
    (* keep *)
    always_ff @(posedge clk) begin
      restart[a] <= start;
    end
  end

  always_ff @(posedge clk) begin
    sum_i0 <= accumulate(sum_i0, restart[0], mixed_i, negate[0]);
    sum_q0 <= accumulate(sum_q0, restart[1], mixed_q, negate[1]);
    sum_i1 <= accumulate(sum_i1, restart[2], mixed_i, negate[2]);
    sum_q1 <= accumulate(sum_q1, restart[3], mixed_q, negate[3]);
  end

  // segment capture
  logic dump_clk;

  asi_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (dump),
    .scan_en   (scan_en),
    .gated_clk (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    sums <= {sum_q1, sum_i1, sum_q0, sum_i0};
  end

endmodule
