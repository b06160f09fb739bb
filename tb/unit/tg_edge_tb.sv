// Edge finder unit bench
`timescale 1ns / 1ps

module tg_edge_tb;

  parameter int LANES = 2;
  parameter int MAX_RECORDS = 4096;
  parameter int MAX_EXPECT = 4096;
  parameter int MAX_ROUNDS = 64;

  logic                   clk;
  logic                   rst_n;
  logic [5:0]             cols;
  logic [5:0]             rows;
  logic                   round_start;
  logic [LANES-1:0]       sample_valid;
  logic [LANES-1:0][15:0] sample_value;
  logic [LANES-1:0][8:0]  sample_threshold;
  logic [LANES-1:0][19:0] sample_x;
  logic [LANES-1:0][19:0] sample_y;
  logic [LANES-1:0][7:0]  sample_index;
  logic [LANES-1:0]       sample_axis;
  logic [LANES-1:0]       sample_last;
  logic [8:0]             edge_count;
  logic [7:0]             edge_count_row;
  logic [7:0]             edge_count_column;
  logic                   edge_busy;
  logic                   edge_read_en;
  logic [7:0]             edge_read_addr;
  logic [31:0]            edge_read_data;

  logic [95:0] records [LANES][MAX_RECORDS];
  logic [95:0] staging [MAX_RECORDS];
  int          record_count [LANES];
  int          record_next [LANES];
  logic [47:0] expected [MAX_EXPECT];
  logic [31:0] round_info [MAX_ROUNDS];
  int          rounds;
  int          expect_count;
  int          errors;
  int          overflows;
  int          edges_checked;
  int          busy_cycles;
  string       directory;

  tg_edge #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cols              (cols),
    .rows              (rows),
    .round_start       (round_start),
    .sample_valid      (sample_valid),
    .sample_value      (sample_value),
    .sample_threshold  (sample_threshold),
    .sample_x          (sample_x),
    .sample_y          (sample_y),
    .sample_index      (sample_index),
    .sample_axis       (sample_axis),
    .sample_last       (sample_last),
    .edge_count        (edge_count),
    .edge_count_row    (edge_count_row),
    .edge_count_column (edge_count_column),
    .edge_busy         (edge_busy),
    .edge_read_en      (edge_read_en),
    .edge_read_addr    (edge_read_addr),
    .edge_read_data    (edge_read_data)
  );

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  // Flag a found edge that would overwrite a waiting one
  for (genvar lane = 0; lane < LANES; lane++) begin : monitor
    always @(posedge clk) begin
      if (rst_n && dut.lane_edge[lane].found && dut.lane_edge[lane].pending_valid
          && !dut.lane_edge[lane].engine_load) begin
        overflows++;
        $display("ERROR lane %0d: edge lost at %0t", lane, $time);
      end
    end
  end

  // Feed one lane's samples of a round
  task automatic feed(input int lane, input int round_number);
    logic [95:0] record;
    while (record_next[lane] < record_count[lane]
           && int'(records[lane][record_next[lane]][95:88]) == round_number) begin
      record = records[lane][record_next[lane]];
      repeat (int'(record[82:75])) begin
        @(posedge clk);
        #1;
        sample_valid[lane] = 1'b0;
      end
      @(posedge clk);
      #1;
      sample_valid[lane] = 1'b1;
      sample_last[lane] = record[74];
      sample_axis[lane] = record[73];
      sample_index[lane] = record[72:65];
      sample_threshold[lane] = record[64:56];
      sample_value[lane] = record[55:40];
      sample_x[lane] = record[39:20];
      sample_y[lane] = record[19:0];
      record_next[lane]++;
    end
    @(posedge clk);
    #1;
    sample_valid[lane] = 1'b0;
  endtask

  // Read the list back at one word a cycle and compare
  task automatic check_list(input int first, input int count, input int expect_base);
    logic [31:0] words [128];
    for (int step = 0; step < count + 2; step++) begin
      @(posedge clk);
      #1;
      if (step >= 2) begin
        words[step - 2] = edge_read_data;
      end
      edge_read_en = step < count;
      edge_read_addr = 8'(first + step);
    end
    edge_read_en = 1'b0;
    for (int index = 0; index < count; index++) begin
      logic [47:0] entry;
      entry = expected[expect_base + index];
      if (int'(entry[39:32]) != first + index || words[index] !== entry[31:0]) begin
        errors++;
        $display("ERROR address %0d: read %08h, model %08h (model address %0d)",
                 first + index, words[index], entry[31:0], entry[39:32]);
      end
      edges_checked++;
    end
  endtask

  initial begin
    int expect_base;
    int row_count;
    int column_count;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory given");
    end
    if (!$value$plusargs("rounds=%d", rounds) || !$value$plusargs("expects=%d", expect_count)) begin
      $fatal(1, "no +rounds or +expects given");
    end
    $readmemh({directory, "/rounds.hex"}, round_info);
    $readmemh({directory, "/expect.hex"}, expected);
    for (int lane = 0; lane < LANES; lane++) begin
      string name;
      name = $sformatf("lane%0d=%%d", lane);
      if (!$value$plusargs(name, record_count[lane])) begin
        record_count[lane] = 0;
      end
      if (record_count[lane] > 0) begin
        $readmemh($sformatf("%s/lane%0d.hex", directory, lane), staging);
        for (int index = 0; index < record_count[lane]; index++) begin
          records[lane][index] = staging[index];
        end
      end
      record_next[lane] = 0;
    end
    $display("edge bench: LANES=%0d, %0d rounds, %0d expected edges", LANES, rounds, expect_count);

    errors = 0;
    overflows = 0;
    edges_checked = 0;
    sample_valid = '0;
    sample_value = '0;
    sample_threshold = '0;
    sample_x = '0;
    sample_y = '0;
    sample_index = '0;
    sample_axis = '0;
    sample_last = '0;
    round_start = 1'b0;
    edge_read_en = 1'b0;
    edge_read_addr = '0;
    cols = 6'd32;
    rows = 6'd32;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    expect_base = 0;
    for (int round_number = 0; round_number < rounds; round_number++) begin
      cols = round_info[round_number][29:24];
      rows = round_info[round_number][21:16];
      row_count = int'(round_info[round_number][15:8]);
      column_count = int'(round_info[round_number][7:0]);

      // Start the round
      @(posedge clk);
      #1;
      round_start = 1'b1;
      @(posedge clk);
      #1;
      round_start = 1'b0;

      // Stream every lane at once
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int feed_lane = lane;
          feed(feed_lane, round_number);
        join_none
      end
      wait fork;

      // Wait for the list to settle
      busy_cycles = 0;
      while (edge_busy && busy_cycles < 1000) begin
        @(posedge clk);
        busy_cycles++;
      end
      #1;
      if (edge_busy) begin
        errors++;
        $display("ERROR round %0d: edge_busy stuck", round_number);
      end
      if (int'(edge_count_row) != row_count || int'(edge_count_column) != column_count
          || int'(edge_count) != row_count + column_count) begin
        errors++;
        $display("ERROR round %0d: counts %0d/%0d/%0d, model %0d/%0d", round_number,
                 edge_count_row, edge_count_column, edge_count, row_count, column_count);
      end

      check_list(0, row_count, expect_base);
      check_list(128, column_count, expect_base + row_count);
      expect_base += row_count + column_count;
      $display("edge bench: round %0d grid %0dx%0d, %0d row and %0d column edges, busy %0d cycles after the last sample",
               round_number, cols, rows, row_count, column_count, busy_cycles);
    end

    if (expect_base != expect_count) begin
      errors++;
      $display("ERROR %0d expected entries consumed of %0d", expect_base, expect_count);
    end
    if (errors == 0 && overflows == 0 && edges_checked > 0) begin
      $display("edge bench: PASS, %0d edges checked", edges_checked);
    end else begin
      $display("edge bench: FAIL, %0d mismatches, %0d lost edges", errors, overflows);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("edge bench: FAIL, timeout");
    $finish;
  end

endmodule
