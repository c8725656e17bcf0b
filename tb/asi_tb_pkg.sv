package asi_tb_pkg;

  localparam int SNAPSHOT_WORDS = 512;
  localparam int LIST_WORDS = 16;
  localparam int ROWS = 256;
  localparam int MAX_SNAPSHOTS = 16;
  localparam int MAX_LISTS = 16;
  localparam int CODE_INDEXES = 256;

  // ring nodes and targets
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_BROADCAST = 3'd7;

  localparam logic [1:0] TARGET_REGISTERS = 2'd0;
  localparam logic [1:0] TARGET_HYPOTHESIS = 2'd1;
  localparam logic [1:0] TARGET_PREDICTION = 2'd2;
  localparam logic [1:0] TARGET_CODE_EVEN = 2'd1;
  localparam logic [1:0] TARGET_CODE_ODD = 2'd2;
  localparam logic [1:0] TARGET_STORE = 2'd3;

  localparam logic [7:0] REG_CONTROL = 8'd0;
  localparam logic [7:0] REG_THRESHOLD = 8'd1;
  localparam logic [7:0] REG_STATUS = 8'd2;
  localparam logic [7:0] REG_SIZE = 8'd3;
  localparam logic [7:0] REG_LANES = 8'd0;
  localparam logic [7:0] REG_DWELL = 8'd1;

  // Outputs of a reset's own domain are judged a picosecond after the assertion. Another domain
  // clears its side through a two-stage synchronizer, so its outputs are judged after the third
  // edge of its own clock.
  localparam real RESET_SETTLE = 0.001;
  localparam int CROSS_RESET_EDGES = 3;

  // peak_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // run control
  bit keep_going;
  int failures;

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (!keep_going) begin
      $finish;
    end
  endfunction

  function automatic logic [7:0] ring_header(input logic [2:0] node, input logic [1:0] target, input logic read);
    return {2'b00, read, target, node};
  endfunction

  // header as it returns to the host
  function automatic logic [7:0] echo_header(input logic [7:0] header);
    logic [7:0] echo;
    echo = header;
    case (header[2:0])
      3'd0, 3'd1, 3'd2, 3'd3, 3'd4: begin
        echo[2:0] = 3'd0;
        echo[6] = 1'b1;
      end
      3'd7: begin
        echo[6] = 1'b1;
      end
      default: begin
      end
    endcase
    return echo;
  endfunction

  function automatic bit node_acts(input logic [2:0] node);
    return node <= 3'd4 || node == NODE_BROADCAST;
  endfunction

  function automatic int magnitude_of(input logic [63:0] peak);
    return int'(peak[18:0]);
  endfunction

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic int mismatch(input logic [47:0] row, input logic [31:0] prediction);
    int doppler;
    int drift;
    int predicted_doppler;
    int predicted_drift;
    int value;
    doppler = int'($signed(row[31:16]));
    drift = int'($signed(row[39:32]));
    predicted_doppler = int'($signed(prediction[15:0]));
    predicted_drift = int'($signed(prediction[23:16]));
    value = 4 * distance(drift, predicted_drift) + distance(doppler, predicted_doppler) / 16;
    return value > 1023 ? 1023 : value;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

endpackage
