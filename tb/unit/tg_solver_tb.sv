// Solver unit bench
`timescale 1ns / 1ps

module tg_solver_tb;

  localparam int LANES = 2;
  localparam int MAX_JOBS = 256;
  localparam int MAX_ROUNDS = 1024;
  localparam int MAX_EDGES = 16384;
  localparam int MAX_HISTORY = 1024;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [143:0]         corners = '0;
  logic [1:0]           corner_pick;
  logic                 region_ready = 1'b0;
  logic                 corners_ready = 1'b0;
  logic                 ctrl_enable = 1'b0;
  logic [5:0]           cols_cfg = 6'd32;
  logic [5:0]           rows_cfg = 6'd32;
  logic [1:0]           refine_cfg = 2'd2;
  logic                 accept;
  logic                 job_start;
  logic                 busy;
  logic [8:0]           edge_count = '0;
  logic                 edge_busy = 1'b0;
  logic                 edge_read_en;
  logic [7:0]           edge_read_addr;
  logic [31:0]          edge_read_data;
  logic                 round_start;
  logic [LANES-1:0]     lane_busy = '0;
  logic [LANES-1:0]     lane_issue = '0;
  logic                 outpack_done = 1'b0;
  logic                 conflict = 1'b0;
  logic [7:0][31:0]     h;
  logic [5:0]           cols;
  logic [5:0]           rows;
  logic                 lane_start;
  logic                 lane_mode;
  logic                 walk_start;
  logic                 ev_done;
  logic                 ev_corners;
  logic                 ev_pivot;
  logic                 ev_edges;
  logic [15:0]          job_count;
  logic [15:0]          conflict_count;
  logic [15:0]          walk_cycles;

  logic [162:0]         job_memory [MAX_JOBS];
  logic [27:0]          round_memory [MAX_ROUNDS];
  logic [31:0]          edge_memory [MAX_EDGES];
  logic [255:0]         history_memory [MAX_HISTORY];
  logic [31:0]          edge_list [256];
  logic [31:0]          edge_stage;

  int errors = 0;
  int round_next = 0;
  int history_next = 0;
  int job_history = 0;
  int round_number = 0;
  int pivots_seen = 0;
  int few_seen = 0;
  int corners_seen = 0;
  int done_seen = 0;
  int lane_starts = 0;
  int walk_starts = 0;
  int conflicts_driven = 0;
  int first_issue = -1;
  int last_issue = -1;
  int cycle = 0;
  int fit_begin = 0;
  logic [255:0] expected_h = '0;

  tg_solver #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .corner_pick    (corner_pick),
    .corner_word    (corners[36 * corner_pick +: 36]),
    .region_ready   (region_ready),
    .corners_ready  (corners_ready),
    .ctrl_enable    (ctrl_enable),
    .cols_cfg       (cols_cfg),
    .rows_cfg       (rows_cfg),
    .refine_cfg     (refine_cfg),
    .accept         (accept),
    .job_start      (job_start),
    .busy           (busy),
    .edge_count     (edge_count),
    .edge_count_row (edge_count[7:0]),
    .edge_busy      (edge_busy),
    .edge_read_en   (edge_read_en),
    .edge_read_addr (edge_read_addr),
    .edge_read_data (edge_read_data),
    .round_start    (round_start),
    .lane_busy      (lane_busy),
    .lane_issue     (lane_issue),
    .outpack_done   (outpack_done),
    .conflict       (conflict),
    .h              (h),
    .cols           (cols),
    .rows           (rows),
    .lane_start     (lane_start),
    .lane_mode      (lane_mode),
    .walk_start     (walk_start),
    .ev_done        (ev_done),
    .ev_corners     (ev_corners),
    .ev_pivot       (ev_pivot),
    .ev_edges       (ev_edges),
    .job_count      (job_count),
    .conflict_count (conflict_count),
    .walk_cycles    (walk_cycles)
  );

  always #4.255 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Answer the edge list read port two cycles later
  always @(posedge clk) begin
    if (edge_read_en) begin
      edge_stage <= edge_list[edge_read_addr];
    end
    edge_read_data <= edge_stage;
  end

  task automatic fail(input string message);
    errors++;
    $display("solver bench: ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic check_h(input string where);
    if (h !== expected_h) begin
      fail($sformatf("%s: h %064h, model %064h", where, h, expected_h));
    end
  endtask

  // Count the status events
  always @(posedge clk) begin
    if (rst_n) begin
      pivots_seen <= pivots_seen + int'(ev_pivot);
      few_seen <= few_seen + int'(ev_edges);
      corners_seen <= corners_seen + int'(ev_corners);
      done_seen <= done_seen + int'(ev_done);
      lane_starts <= lane_starts + int'(lane_start);
      walk_starts <= walk_starts + int'(walk_start);
      if (dut.fit_start) begin
        fit_begin <= cycle;
      end
      if (dut.fit_done) begin
        $display("solver bench:   fit of %0d edges took %0d cycles", dut.edges, cycle - fit_begin);
      end
    end
  end

  // Play the edge finder and the lanes for one refinement round
  task automatic sample_round();
    int offset;
    int count;
    int hold;
    count = int'(round_memory[round_next][24:16]);
    offset = int'(round_memory[round_next][15:0]);
    round_next++;
    for (int k = 0; k < 256; k++) begin
      edge_list[k] = (k < count) ? edge_memory[offset + k] : $urandom;
    end
    @(posedge clk iff lane_start);
    if (lane_mode !== 1'b1) begin
      fail("lanes started for a round without mode 1");
    end
    lane_busy <= '1;
    hold = 8 + ($urandom % 40);
    repeat (hold) @(posedge clk);
    lane_busy <= '0;
    edge_count <= 9'(count);

    // Raise the edge finder busy only a cycle after the lanes go quiet
    @(posedge clk);
    edge_busy <= 1'b1;
    repeat (1 + ($urandom % 12)) @(posedge clk);
    edge_busy <= 1'b0;
  endtask

  // Play the lanes and the output packer for the walk
  task automatic walk();
    int span;
    if (lane_mode !== 1'b0 || !lane_start) begin
      fail("walk started without mode 0 and walk_start");
    end
    conflicts_driven = 0;
    first_issue = -1;
    last_issue = -1;
    lane_busy <= '1;
    span = 20 + ($urandom % 200);
    for (int k = 0; k < span; k++) begin
      @(posedge clk);
      lane_issue <= LANES'($urandom);
      conflict <= ($urandom % 4) == 0;
      #1;
      if (|lane_issue) begin
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        last_issue = cycle;
      end
      if (conflict) begin
        conflicts_driven++;
      end
    end
    @(posedge clk);
    lane_issue <= '0;
    conflict <= 1'b0;
    repeat (3 + ($urandom % 10)) @(posedge clk);
    lane_busy <= '0;
    repeat ($urandom % 5) @(posedge clk);
    outpack_done <= 1'b1;
    @(posedge clk);
    outpack_done <= 1'b0;
  endtask

  // Take a corner word with its job settings
  // The loader copies GRID and REFINE in the cycle that takes the corner word, and the copies
  // hold until the next word, so the previous job's settings stay on the ports until then.
  task automatic take_corners(input logic [162:0] word);
    corners <= word[143:0];
    cols_cfg <= word[149:144];
    rows_cfg <= word[155:150];
    refine_cfg <= word[157:156];
    corners_ready <= 1'b1;
  endtask

  // Run one job and compare it with the model
  task automatic run_job(input int number);
    logic [162:0] word;
    int refine;
    int expect_corners;
    int expect_pivots;
    int expect_few;
    int pivots_before;
    int few_before;
    int corners_before;
    int done_before;
    int lanes_before;
    int walks_before;
    logic [15:0] jobs_before;
    logic [255:0] previous_h;
    word = job_memory[number];
    refine = int'(word[157:156]);
    expect_corners = int'(word[158]);
    expect_pivots = int'(word[160:159]);
    expect_few = int'(word[162:161]);
    pivots_before = pivots_seen;
    few_before = few_seen;
    corners_before = corners_seen;
    done_before = done_seen;
    lanes_before = lane_starts;
    walks_before = walk_starts;
    jobs_before = job_count;
    previous_h = h;
    $display("solver bench: job %0d, grid %0dx%0d, refine %0d", number, word[149:144],
             word[155:150], refine);

    // Offer the region and the corners in either order
    if (number % 2 == 0) begin
      take_corners(word);
      repeat ($urandom % 6) @(posedge clk);
      region_ready <= 1'b1;
    end else begin
      region_ready <= 1'b1;
      repeat ($urandom % 6) @(posedge clk);
      take_corners(word);
    end
    @(posedge clk iff job_start);
    region_ready <= 1'b0;
    corners_ready <= 1'b0;
    @(posedge clk);
    if (!busy || accept) begin
      fail("busy low or accept high while the job runs");
    end
    if (cols !== word[149:144] || rows !== word[155:150]) begin
      fail($sformatf("grid %0dx%0d, job %0dx%0d", cols, rows, word[149:144], word[155:150]));
    end

    if (expect_corners != 0) begin
      wait (done_seen != done_before);
      expected_h = previous_h;
      check_h("rejected corners");
    end else begin
      for (int r = 1; r <= refine; r++) begin
        @(posedge clk iff round_start);
        expected_h = history_memory[history_next + r - 1];
        check_h($sformatf("before round %0d", r));
        sample_round();
      end
      @(posedge clk iff walk_start);
      expected_h = history_memory[history_next + refine];
      check_h("walk");
      history_next += refine + 1;
      walk();
      wait (done_seen != done_before);
      @(posedge clk);
      if (conflict_count != 16'(conflicts_driven)) begin
        fail($sformatf("conflicts %0d, driven %0d", conflict_count, conflicts_driven));
      end
      if (walk_cycles != 16'(last_issue - first_issue + 1)) begin
        fail($sformatf("walk cycles %0d, expected %0d", walk_cycles, last_issue - first_issue + 1));
      end
    end
    if (expect_corners != 0 && refine > 0) begin
      round_next += refine;
    end
    repeat (2) @(posedge clk);

    // Check the events of the job
    if (busy) begin
      fail("busy still high after the job");
    end
    if (corners_seen - corners_before != expect_corners) begin
      fail($sformatf("corner events %0d, model %0d", corners_seen - corners_before, expect_corners));
    end
    if (pivots_seen - pivots_before != expect_pivots) begin
      fail($sformatf("pivot events %0d, model %0d", pivots_seen - pivots_before, expect_pivots));
    end
    if (few_seen - few_before != expect_few) begin
      fail($sformatf("edge events %0d, model %0d", few_seen - few_before, expect_few));
    end
    if (done_seen - done_before != 1) begin
      fail($sformatf("%0d done events", done_seen - done_before));
    end
    if (job_count != jobs_before + 16'd1) begin
      fail("job count did not step by one");
    end
    if (expect_corners != 0 && (lane_starts != lanes_before || walk_starts != walks_before)) begin
      fail("lanes started after rejected corners");
    end
    if (expect_corners == 0 && lane_starts - lanes_before != refine + 1) begin
      fail($sformatf("%0d lane starts for %0d rounds", lane_starts - lanes_before, refine));
    end
  endtask

  initial begin
    string directory;
    int jobs;
    if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("jobs=%d", jobs)) begin
      $display("solver bench: ERROR, +vectors and +jobs are required");
      $finish;
    end
    $readmemh({directory, "/jobs.hex"}, job_memory, 0, jobs - 1);
    $readmemh({directory, "/rounds.hex"}, round_memory);
    $readmemh({directory, "/edges.hex"}, edge_memory);
    $readmemh({directory, "/history.hex"}, history_memory);
    $display("solver bench: %0d jobs from %s", jobs, directory);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Hold the job while the block is disabled
    region_ready <= 1'b1;
    corners_ready <= 1'b1;
    repeat (20) @(posedge clk);
    if (busy || job_start || accept) begin
      fail("job started or accept high while disabled");
    end
    region_ready <= 1'b0;
    corners_ready <= 1'b0;
    ctrl_enable <= 1'b1;
    repeat (2) @(posedge clk);
    if (!accept) begin
      fail("accept low while enabled and idle");
    end

    for (int number = 0; number < jobs; number++) begin
      fork
        begin
          run_job(number);
        end
        begin
          repeat (400000) @(posedge clk);
          fail($sformatf("job %0d timed out", number));
          $display("solver bench: FAIL");
          $finish;
        end
      join_any
      disable fork;
    end

    if (errors == 0) begin
      $display("solver bench: PASS, %0d jobs", jobs);
    end else begin
      $display("solver bench: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
