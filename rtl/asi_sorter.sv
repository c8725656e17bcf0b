module asi_sorter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        flush,
  input  logic [18:0] threshold,
  input  logic        table_done,
  input  logic        chain_valid,
  input  logic [47:0] chain_data,
  input  logic        buffer_busy,
  output logic        list_done,
  output logic [15:0] list_valid,
  output logic [47:0] list_data [16],
  output logic [11:0] table_count
);

  localparam int LIST = asi_pkg::LIST;

  logic        result_valid;
  logic [47:0] result_data;
  logic [7:0]  result_count;
  logic        insert_valid;
  logic        insert_last;
  logic [47:0] insert_data;
  logic [36:0] result_key;
  logic [36:0] insert_key;
  logic [LIST-1:0] ahead;
  logic        ahead_of_insert;
  logic [LIST-1:0] entry_flags;
  logic        insert_flag;
  logic [LIST-1:0] last_better;
  logic        last_insert;
  logic        last_clear;
  logic [LIST-1:0] moved_flags;
  logic [LIST-1:0] better;
  logic [1:0]  tables_pending;
  logic [LIST-1:0] take_previous;
  logic [LIST-1:0] previous_valid;
  logic [47:0] previous_data [LIST];

  // chain input register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= chain_valid && !flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (chain_valid) begin
      result_data <= chain_data;
    end
  end

  // count every result of the table and filter by threshold
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
      insert_valid <= 1'b0;
      insert_last <= 1'b0;
    end else if (flush) begin
      result_count <= '0;
      insert_valid <= 1'b0;
      insert_last <= 1'b0;
    end else begin
      if (result_valid) begin
        result_count <= result_count + 1'b1;
      end
      insert_valid <= result_valid && (result_data[18:0] > threshold);
      insert_last <= result_valid && (result_count == 8'd255);
    end
  end

  // key: mismatch ascending, magnitude descending, index ascending
  assign result_key = {result_data[28:19], ~result_data[18:0], result_data[47:40]};
  assign insert_key = {insert_data[28:19], ~insert_data[18:0], insert_data[47:40]};
  assign ahead_of_insert = (result_key < insert_key);

  // compares run a cycle ahead, against the list before the insertion in flight
  for (genvar i = 0; i < LIST; i++) begin : g_compare
    logic [36:0] entry_key;
    assign entry_key = {list_data[i][28:19], ~list_data[i][18:0], list_data[i][47:40]};
    assign ahead[i] = !list_valid[i] || (result_key < entry_key);
  end

  always_ff @(posedge core_clk) begin
    if (result_valid) begin
      insert_data <= result_data;
      entry_flags <= ahead;
      insert_flag <= ahead_of_insert;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_better <= '0;
      last_insert <= 1'b0;
      last_clear <= 1'b0;
    end else begin
      last_better <= better;
      last_insert <= insert_valid;
      last_clear <= flush || list_done;
    end
  end

  // the insertion in flight moved entry i to i+1 wherever it was better than entry i
  assign moved_flags[0] = insert_flag;

  for (genvar i = 1; i < LIST; i++) begin : g_moved
    assign moved_flags[i] = last_better[i-1] ? entry_flags[i-1] : insert_flag;
  end

  assign better = last_clear ? '1 : ((last_insert ? last_better : '0) & moved_flags)
                                    | (~(last_insert ? last_better : '0) & entry_flags);

  // a better result moves every later entry down by one
  assign take_previous[0] = 1'b0;
  assign previous_valid[0] = 1'b1;
  assign previous_data[0] = insert_data;

  for (genvar i = 1; i < LIST; i++) begin : g_previous
    assign take_previous[i] = better[i-1];
    assign previous_valid[i] = list_valid[i-1];
    assign previous_data[i] = list_data[i-1];
  end

  // working list, one insertion a cycle
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_done <= 1'b0;
      table_count <= '0;
      tables_pending <= '0;
    end else begin
      list_done <= insert_last && !flush;
      if (list_done) begin
        assert (!port_rst_n || !buffer_busy);
        assert (!port_rst_n || tables_pending != 2'd0);
        assert (!port_rst_n || !insert_valid);
        table_count <= table_count + 1'b1;
      end
      if (flush) begin
        tables_pending <= '0;
      end else if (table_done && !list_done) begin
        tables_pending <= tables_pending + 1'b1;
      end else if (list_done && !table_done) begin
        tables_pending <= tables_pending - 1'b1;
      end
      if (flush || list_done) begin
        list_valid <= '0;
      end else if (insert_valid) begin
        for (int i = 0; i < LIST; i++) begin
          if (better[i]) begin
            list_valid[i] <= take_previous[i] ? previous_valid[i] : 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (insert_valid) begin
      for (int i = 0; i < LIST; i++) begin
        if (better[i]) begin
          list_data[i] <= take_previous[i] ? previous_data[i] : insert_data;
        end
      end
    end
  end

endmodule
