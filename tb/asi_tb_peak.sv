module asi_tb_peak (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] peak_tdata,
  input  logic        peak_tvalid,
  output logic        peak_tready,
  input  logic        peak_tlast
);

  import asi_tb_pkg::*;

  int          ready_mode;
  int          ready_percent;

  // expected lists from the model, in stream order
  logic [63:0] expected[MAX_LISTS * LIST_WORDS];
  int          expected_lists;
  bit          compare[MAX_LISTS];
  int          next_list;
  logic [18:0] threshold;

  logic [63:0] current[LIST_WORDS];
  int          current_count;
  logic [63:0] last_list[LIST_WORDS];
  int          lists_received;
  int          lists_checked;
  int          lists_cut;
  longint      cycle;
  longint      list_cycle[64];
  bit          armed;

  logic        held;
  logic [63:0] held_data;
  logic        held_last;

  initial begin
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    peak_tready = 1'b1;
    expected_lists = 0;
    next_list = 0;
    threshold = '0;
    current_count = 0;
    lists_received = 0;
    lists_checked = 0;
    lists_cut = 0;
    cycle = 0;
    armed = 1'b0;
    held = 1'b0;
    for (int i = 0; i < MAX_LISTS; i++) begin
      compare[i] = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // slave, judged once a core reset has reached the stream
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // a list cut by the reset is discarded
      if (current_count > 0) begin
        lists_cut = lists_cut + 1;
      end
      current_count = 0;
      held = 1'b0;
    end else if (armed) begin
      if (held) begin
        if (!peak_tvalid) begin
          fail("peak_tvalid dropped before its word moved");
        end else if (peak_tdata != held_data || peak_tlast != held_last) begin
          fail($sformatf("peak word changed while held: %016h last %0d, was %016h last %0d", peak_tdata, peak_tlast, held_data, held_last));
        end
      end
      held = peak_tvalid && !peak_tready;
      held_data = peak_tdata;
      held_last = peak_tlast;
      if (peak_tvalid && peak_tready) begin
        take(peak_tdata, peak_tlast);
      end
    end

    case (ready_mode)
      READY_ALWAYS: peak_tready <= 1'b1;
      READY_LOW: peak_tready <= 1'b0;
      default: peak_tready <= $urandom_range(99) < ready_percent;
    endcase
  end

  // core_rst_n is asserted asynchronously, so peak_tvalid is low from the assertion to the release
  initial begin
    forever begin
      @(negedge core_rst_n);
      armed = 1'b1;
      #(RESET_SETTLE);
      while (!core_rst_n) begin
        if (peak_tvalid) begin
          fail("peak_tvalid high during core reset");
        end
        @(peak_tvalid or core_rst_n);
      end
    end
  end

  function automatic void take(input logic [63:0] data, input logic last);
    if (current_count == LIST_WORDS) begin
      fail("peak list longer than 16 words");
      current_count = 0;
    end
    current[current_count] = data;
    current_count = current_count + 1;
    if (last && current_count != LIST_WORDS) begin
      fail($sformatf("peak_tlast on word %0d of a list", current_count));
      current_count = 0;
    end else if (!last && current_count == LIST_WORDS) begin
      fail("no peak_tlast on the sixteenth word");
    end else if (last) begin
      finish_list();
    end
  endfunction

  function automatic void finish_list();
    last_list = current;
    current_count = 0;
    if (lists_received < 64) begin
      list_cycle[lists_received] = cycle;
    end
    lists_received = lists_received + 1;
    check_form();
    if (next_list >= expected_lists) begin
      fail($sformatf("list %0d arrived, only %0d expected", next_list, expected_lists));
    end else begin
      if (compare[next_list]) begin
        check_expected(next_list);
        lists_checked = lists_checked + 1;
      end
      next_list = next_list + 1;
    end
  endfunction

  function automatic void check_expected(input int list);
    for (int i = 0; i < LIST_WORDS; i++) begin
      if (last_list[i] != expected[list * LIST_WORDS + i]) begin
        fail($sformatf("list %0d word %0d: got %016h expected %016h", list, i, last_list[i], expected[list * LIST_WORDS + i]));
      end
    end
  endfunction

  // model-free rules of a list: order, threshold, empties last, one table
  function automatic void check_form();
    logic [63:0] word;
    logic [63:0] previous;
    bit          empty_seen;
    empty_seen = 1'b0;
    for (int i = 0; i < LIST_WORDS; i++) begin
      word = last_list[i];
      if (!word[63]) begin
        empty_seen = 1'b1;
        if (word != '0) begin
          fail($sformatf("empty list entry %0d not zero: %016h", i, word));
        end
      end else begin
        if (empty_seen) begin
          fail($sformatf("valid list entry %0d after an empty one", i));
        end
        if (word[62:60] != '0) begin
          fail($sformatf("list entry %0d has bits 62:60 set: %016h", i, word));
        end
        if (word[18:0] <= threshold) begin
          fail($sformatf("list entry %0d magnitude %0d not above threshold %0d", i, word[18:0], threshold));
        end
        if (i > 0) begin
          previous = last_list[i - 1];
          if (previous[59:48] != word[59:48]) begin
            fail($sformatf("list mixes tables %0d and %0d", previous[59:48], word[59:48]));
          end
          if (!ranked_before(previous, word)) begin
            fail($sformatf("list entries %0d and %0d out of order: %016h %016h", i - 1, i, previous, word));
          end
        end
      end
    end
  endfunction

  function automatic bit ranked_before(input logic [63:0] a, input logic [63:0] b);
    if (a[28:19] != b[28:19]) begin
      return a[28:19] < b[28:19];
    end
    if (a[18:0] != b[18:0]) begin
      return a[18:0] > b[18:0];
    end
    return a[47:40] < b[47:40];
  endfunction

  task automatic load_expected(input string path, input int lists);
    for (int i = 0; i < MAX_LISTS * LIST_WORDS; i++) begin
      expected[i] = '1;
    end
    $readmemh(path, expected);
    for (int i = 0; i < lists * LIST_WORDS; i++) begin
      if (expected[i] == '1) begin
        fail($sformatf("%s: word %0d missing", path, i));
        break;
      end
    end
    expected_lists = lists;
    next_list = 0;
    for (int i = 0; i < MAX_LISTS; i++) begin
      compare[i] = 1'b1;
    end
  endtask

endmodule
