// Lane and fetch unit bench

`timescale 1ns / 1ps

module tg_lane_fetch_tb;

  parameter int LANES = 2;

  localparam int MAX_SAMPLES = 4096;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic prio = 1'b0;

  always #4.255 clk = !clk;

  // Case data from the model
  logic [31:0] config_words [19];
  logic [63:0] bank_image [12 * 512];
  logic [15:0] tile_image [192];
  logic [79:0] expect_words [LANES * MAX_SAMPLES];

  logic [7:0][31:0] h;
  logic [5:0]       cols;
  logic [5:0]       rows;
  logic             mode;
  logic             start;
  logic [5:0]       row_limit;
  int               prio_mode;
  int               limit_mode;
  int               expect_count [LANES];
  int               expect_outside [LANES];

  // Lanes and arbiter
  logic [LANES-1:0]             busy;
  logic [LANES-1:0]             request_valid;
  logic [LANES-1:0][3:0]        request_slot_valid;
  logic [LANES-1:0][3:0][3:0]   request_bank;
  logic [LANES-1:0][3:0][8:0]   request_addr;
  logic [LANES-1:0]             stall;
  logic [LANES-1:0][3:0][63:0]  slot_data;
  logic [11:0]                  bank_read_en;
  logic [11:0][8:0]             bank_read_addr;
  logic [11:0][63:0]            bank_rdata;
  logic                         conflict;

  logic              tile_we;
  logic [7:0]        tile_addr;
  logic [15:0]       tile_wdata;

  logic [LANES-1:0]        sample_valid;
  logic [LANES-1:0][15:0]  sample_value;
  logic [LANES-1:0][8:0]   sample_threshold;
  logic [LANES-1:0][19:0]  sample_x;
  logic [LANES-1:0][19:0]  sample_y;
  logic [LANES-1:0][7:0]   sample_index;
  logic [LANES-1:0]        sample_axis;
  logic [LANES-1:0]        sample_last;
  logic [LANES-1:0]        module_valid;
  logic [LANES-1:0]        module_bit;
  logic [LANES-1:0][4:0]   module_row;
  logic [LANES-1:0][4:0]   module_col;
  logic [LANES-1:0]        issue;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tg_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .h                  (h),
      .cols               (cols),
      .rows               (rows),
      .start              (start),
      .mode               (mode),
      .busy               (busy[lane]),
      .request_valid      (request_valid[lane]),
      .request_slot_valid (request_slot_valid[lane]),
      .request_bank       (request_bank[lane]),
      .request_addr       (request_addr[lane]),
      .stall              (stall[lane]),
      .slot_data          (slot_data[lane]),
      .tile_we            (tile_we),
      .tile_addr          (tile_addr),
      .tile_wdata         (tile_wdata),
      .sample_valid       (sample_valid[lane]),
      .sample_value       (sample_value[lane]),
      .sample_threshold   (sample_threshold[lane]),
      .sample_x           (sample_x[lane]),
      .sample_y           (sample_y[lane]),
      .sample_index       (sample_index[lane]),
      .sample_axis        (sample_axis[lane]),
      .sample_last        (sample_last[lane]),
      .module_valid       (module_valid[lane]),
      .module_bit         (module_bit[lane]),
      .module_row         (module_row[lane]),
      .module_col         (module_col[lane]),
      .row_limit          (row_limit),
      .issue              (issue[lane])
    );
  end

  tg_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .prio               (prio),
    .request_valid      (request_valid),
    .request_slot_valid (request_slot_valid),
    .request_bank       (request_bank),
    .request_addr       (request_addr),
    .bank_read_en       (bank_read_en),
    .bank_read_addr     (bank_read_addr),
    .stall              (stall),
    .conflict           (conflict),
    .bank_rdata         (bank_rdata),
    .slot_data          (slot_data)
  );

  // Model twelve banks: one-cycle read, then the capture register
  logic [63:0] bank_memory [12][512];
  logic [63:0] bank_dout [12];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 12; bank++) begin
      if (bank_read_en[bank]) begin
        bank_dout[bank] <= bank_memory[bank][bank_read_addr[bank]];
      end
      bank_rdata[bank] <= bank_dout[bank];
    end
  end

  // Check the arbiter against a plain reference every cycle
  int errors = 0;
  int checks = 0;
  int conflict_cycles = 0;
  int stall_cycles [LANES];

  function automatic bit pair_conflict(int lane, int other);
    for (int slot = 0; slot < 4; slot++) begin
      for (int other_slot = 0; other_slot < 4; other_slot++) begin
        if (request_valid[lane] && request_slot_valid[lane][slot]
            && request_valid[other] && request_slot_valid[other][other_slot]
            && request_bank[lane][slot] == request_bank[other][other_slot]
            && request_addr[lane][slot] != request_addr[other][other_slot]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      bit expected_conflict;
      bit [LANES-1:0] granted;
      bit [11:0] expected_en;
      int lane;
      expected_conflict = 1'b0;
      granted = '0;
      for (int rank = 0; rank < LANES; rank++) begin
        lane = (int'(prio && LANES > 1) + rank) % LANES;
        granted[lane] = 1'b1;
        for (int higher = 0; higher < rank; higher++) begin
          int earlier;
          earlier = (int'(prio && LANES > 1) + higher) % LANES;
          if (granted[earlier] && pair_conflict(lane, earlier)) begin
            granted[lane] = 1'b0;
          end
        end
        for (int other = lane + 1; other < LANES; other++) begin
          expected_conflict = expected_conflict | pair_conflict(lane, other);
        end
      end
      expected_en = '0;
      for (int check_lane = 0; check_lane < LANES; check_lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (request_valid[check_lane] && request_slot_valid[check_lane][slot] && granted[check_lane]) begin
            expected_en[request_bank[check_lane][slot]] = 1'b1;
            checks++;
            if (bank_read_addr[request_bank[check_lane][slot]] != request_addr[check_lane][slot]) begin
              errors++;
              $display("ERROR %0t: bank %0d address %0d, lane %0d slot %0d wants %0d", $time,
                       request_bank[check_lane][slot], bank_read_addr[request_bank[check_lane][slot]],
                       check_lane, slot, request_addr[check_lane][slot]);
            end
          end
        end
        if (stall[check_lane]) begin
          stall_cycles[check_lane]++;
        end
      end
      checks++;
      if (conflict != expected_conflict || stall != (request_valid & ~granted) || bank_read_en != expected_en) begin
        errors++;
        $display("ERROR %0t: conflict %b/%b stall %b/%b enable %h/%h", $time, conflict, expected_conflict,
                 stall, request_valid & ~granted, bank_read_en, expected_en);
      end
      if (conflict) begin
        conflict_cycles++;
      end
    end
  end

  // Drive prio as the case asks
  always @(posedge clk) begin
    if (prio_mode == 2) begin
      prio <= 1'($urandom_range(0, 1));
    end else begin
      prio <= 1'(prio_mode);
    end
  end

  // Model the output window: rows issue only ahead of the oldest incomplete row
  int row_done [32];
  int head_row;

  always @(posedge clk) begin
    int limit;
    while (head_row < int'(rows) && row_done[head_row] == int'(cols)) begin
      head_row++;
    end
    case (limit_mode)
      0: limit = int'(rows);
      1: limit = head_row + 4;
      default: limit = head_row + 1 + int'($urandom_range(0, 1));
    endcase
    row_limit <= 6'(limit > int'(rows) ? int'(rows) : limit);
  end

  // Count outside flags as samples leave stage 9; timing samples must never raise one
  int outside_seen [LANES];
  logic [LANES-1:0] outside_flag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_outside
    assign outside_flag[lane] = g_lane[lane].u_lane.outside;
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && outside_flag[lane] && !stall[lane]) begin
        outside_seen[lane]++;
        if (mode) begin
          errors++;
          $display("ERROR %0t: lane %0d raised outside on a timing sample", $time, lane);
        end
      end
    end
  end

  // Compare every lane output with the model
  int received [LANES];
  int first_issue;
  int last_issue;
  int issued [LANES];
  int lane_first_issue [LANES];
  int cycle;

  always @(posedge clk) begin
    cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue[lane]) begin
        issued[lane]++;
        if (lane_first_issue[lane] < 0) begin
          lane_first_issue[lane] = cycle;
        end
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        last_issue = cycle;
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (module_valid[lane] || sample_valid[lane]) begin
        logic [79:0] want;
        logic [9:0] tag;
        logic [79:0] got;
        want = expect_words[lane * MAX_SAMPLES + received[lane]];
        tag = module_valid[lane] ? {module_row[lane], module_col[lane]}
                                 : {sample_axis[lane], sample_last[lane], sample_index[lane]};
        got = {4'd0, tag, module_valid[lane] ? module_bit[lane] : want[65], sample_threshold[lane],
               sample_value[lane], sample_x[lane], sample_y[lane]};
        checks++;
        if (received[lane] >= expect_count[lane] || module_valid[lane] == mode || got != want) begin
          errors++;
          if (errors < 20) begin
            $display("ERROR %0t: lane %0d output %0d got tag %h bit %0d thr %0d value %0d x %h y %h",
                     $time, lane, received[lane], got[75:66], got[65], got[64:56], got[55:40],
                     got[39:20], got[19:0]);
            $display("                 want tag %h bit %0d thr %0d value %0d x %h y %h",
                     want[75:66], want[65], want[64:56], want[55:40], want[39:20], want[19:0]);
          end
        end
        if (module_valid[lane]) begin
          row_done[module_row[lane]]++;
        end
        received[lane]++;
        if (received[lane] % 256 == 0) begin
          $display("  lane %0d: %0d of %0d outputs checked", lane, received[lane], expect_count[lane]);
        end
      end
    end
  end

  // Load one case and run it
  task automatic run_case(string folder);
    int wait_cycles;
    int start_errors;
    bit all_idle;
    start_errors = errors;
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/banks.hex"}, bank_image);
    $readmemh({folder, "/tiles.hex"}, tile_image);
    for (int lane = 0; lane < LANES; lane++) begin
      $readmemh({folder, $sformatf("/expect_%0d.hex", lane)}, expect_words, lane * MAX_SAMPLES);
      expect_count[lane] = int'(config_words[13 + lane]);
      expect_outside[lane] = int'(config_words[16 + lane]);
      outside_seen[lane] = 0;
      received[lane] = 0;
      issued[lane] = 0;
      lane_first_issue[lane] = -1;
      stall_cycles[lane] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      h[index] = config_words[index];
    end
    cols = 6'(config_words[8]);
    rows = 6'(config_words[9]);
    mode = config_words[10][0];
    prio_mode = int'(config_words[11]);
    limit_mode = int'(config_words[12]);
    for (int bank = 0; bank < 12; bank++) begin
      for (int addr = 0; addr < 512; addr++) begin
        bank_memory[bank][addr] = bank_image[bank * 512 + addr];
      end
    end
    for (int row = 0; row < 32; row++) begin
      row_done[row] = 0;
    end
    head_row = 0;
    conflict_cycles = 0;
    first_issue = -1;
    last_issue = -1;
    $display("case %s: %0d x %0d grid, mode %0d, prio mode %0d, window mode %0d", folder, cols, rows, mode,
             prio_mode, limit_mode);

    // Write the tile copies as the loader does
    for (int tile = 0; tile < 192; tile++) begin
      @(posedge clk);
      tile_we <= 1'b1;
      tile_addr <= 8'(tile);
      tile_wdata <= tile_image[tile];
    end
    @(posedge clk);
    tile_we <= 1'b0;
    repeat (3) @(posedge clk);

    // Start the lanes and wait until every lane is idle
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
      all_idle = busy == '0;
    end while (!all_idle && wait_cycles < TIMEOUT);
    repeat (4) @(posedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (outside_seen[lane] != expect_outside[lane]) begin
        errors++;
        $display("ERROR: lane %0d flagged %0d outside centers, model %0d", lane, outside_seen[lane],
                 expect_outside[lane]);
      end
      checks++;
      if (received[lane] != expect_count[lane]) begin
        errors++;
        $display("ERROR: lane %0d gave %0d outputs, model %0d", lane, received[lane], expect_count[lane]);
      end
    end

    // Check that the lanes start the walk together unless the window holds a row back
    if (mode == 1'b0 && limit_mode != 2) begin
      for (int lane = 1; lane < LANES; lane++) begin
        checks++;
        if (lane_first_issue[lane] != lane_first_issue[0]) begin
          errors++;
          $display("ERROR: lane %0d issued its first grid index in cycle %0d, lane 0 in cycle %0d", lane,
                   lane_first_issue[lane], lane_first_issue[0]);
        end
      end
    end
    if (wait_cycles >= TIMEOUT) begin
      errors++;
      $display("ERROR: case did not finish in %0d cycles", TIMEOUT);
    end
    $display("case done: %0d cycles, issue span %0d, conflict cycles %0d, stalls %p, outside %p, new errors %0d",
             wait_cycles, last_issue - first_issue + 1, conflict_cycles, stall_cycles, outside_seen,
             errors - start_errors);
    if (mode == 1'b0 && last_issue >= first_issue) begin
      for (int lane = 0; lane < LANES; lane++) begin
        $display("  lane %0d: %0d modules over %0d issue cycles, rate %0.3f", lane, issued[lane],
                 last_issue - first_issue + 1, real'(issued[lane]) / real'(last_issue - first_issue + 1));
      end
    end
  endtask

  initial begin
    string cases;
    string folder;
    int separator;
    start = 1'b0;
    mode = 1'b0;
    tile_we = 1'b0;
    tile_addr = '0;
    tile_wdata = '0;
    prio_mode = 0;
    limit_mode = 0;
    cycle = 0;
    h = '0;
    cols = 6'd32;
    rows = 6'd32;
    for (int row = 0; row < 32; row++) begin
      row_done[row] = 0;
    end
    head_row = 0;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("ERROR: no +cases=folder[,folder...] given");
      $finish;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Walk the comma-separated case list
    while (cases.len() > 0) begin
      separator = -1;
      for (int index = 0; index < cases.len(); index++) begin
        if (cases[index] == "," && separator < 0) begin
          separator = index;
        end
      end
      if (separator < 0) begin
        folder = cases;
        cases = "";
      end else begin
        folder = cases.substr(0, separator - 1);
        cases = cases.substr(separator + 1, cases.len() - 1);
      end
      run_case(folder);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS lane bench, %0d lanes", LANES);
    end else begin
      $display("FAIL lane bench, %0d lanes", LANES);
    end
    $finish;
  end

endmodule
