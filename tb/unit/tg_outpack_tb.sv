// Output packer unit bench

`timescale 1ns/1ps

module tg_outpack_tb #(
  parameter int LANES = 2
);

  localparam int LAST_STAGE = 14;
  localparam int LAST_HELD_STAGE = 10;
  localparam int MAX_STEPS = 1024;

  typedef struct packed {
    logic       valid;
    logic [4:0] row;
    logic [4:0] col;
    logic       value;
    logic [31:0] issued;
  } stage_entry;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic walk_start = 1'b0;
  logic [5:0] cols = 6'd32;
  logic [5:0] rows = 6'd32;
  logic [LANES-1:0] module_valid = '0;
  logic [LANES-1:0] module_bit = '0;
  logic [LANES-1:0][4:0] module_row = '0;
  logic [LANES-1:0][4:0] module_col = '0;
  logic [5:0] row_limit;
  logic [31:0] m_axis_mod_tdata;
  logic m_axis_mod_tvalid;
  logic m_axis_mod_tready = 1'b0;
  logic m_axis_mod_tlast;
  logic m_axis_mod_tuser;
  logic done;

  always #4.255 clk = ~clk;

  tg_outpack #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .walk_start(walk_start),
    .cols(cols),
    .rows(rows),
    .module_valid(module_valid),
    .module_bit(module_bit),
    .module_row(module_row),
    .module_col(module_col),
    .row_limit(row_limit),
    .m_axis_mod_tdata(m_axis_mod_tdata),
    .m_axis_mod_tvalid(m_axis_mod_tvalid),
    .m_axis_mod_tready(m_axis_mod_tready),
    .m_axis_mod_tlast(m_axis_mod_tlast),
    .m_axis_mod_tuser(m_axis_mod_tuser),
    .done(done)
  );

  // Job settings
  int unsigned cycle = 0;
  int errors = 0;
  logic [31:0] expected [32];
  int walk_row [LANES][MAX_STEPS];
  int walk_col [LANES][MAX_STEPS];
  int walk_length [LANES];
  bit lanes_running = 1'b0;
  int stall_percent = 0;
  int ready_percent = 100;
  int ready_hold_from = -1;
  int ready_hold_cycles = 0;
  bit ignore_limit = 1'b0;
  bit flip_first = 1'b0;

  // Lane and port state
  stage_entry pipe [LANES][LAST_STAGE+1];
  int step [LANES];
  int first_issue = -1;
  int last_issue [LANES];
  int beats = 0;
  int done_count = 0;
  bit walking = 1'b0;
  logic [31:0] held_data;
  logic held_last;
  bit held = 1'b0;
  int max_latency = 0;
  stage_entry arrived [LANES];
  logic [LANES-1:0][31:0] module_issue = '0;

  function automatic void fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // Build the walk of every lane
  function automatic void plan_walk(int order);
    for (int lane = 0; lane < LANES; lane++) begin
      walk_length[lane] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (order == 0 || (order == 2 && lane == 0)) begin
        for (int j = lane; j < int'(rows); j += LANES) begin
          for (int i = 0; i < int'(cols); i++) begin
            walk_row[lane][walk_length[lane]] = j;
            walk_col[lane][walk_length[lane]] = i;
            walk_length[lane]++;
          end
        end
      end else if (order == 1) begin
        for (int j = 0; j < int'(rows); j++) begin
          for (int i = lane; i < int'(cols); i += LANES) begin
            walk_row[lane][walk_length[lane]] = j;
            walk_col[lane][walk_length[lane]] = i;
            walk_length[lane]++;
          end
        end
      end else begin
        for (int j = lane; j < int'(rows); j += LANES) begin
          for (int i = int'(cols) - 1; i >= 0; i--) begin
            walk_row[lane][walk_length[lane]] = j;
            walk_col[lane][walk_length[lane]] = i;
            walk_length[lane]++;
          end
        end
      end
    end
  endfunction

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the lanes from stage 0 to stage 14, reset with the packer
  always @(posedge clk or negedge rst_n) begin
    bit stall;
    bit issue;
    stage_entry fresh;
    stall = lanes_running && ($urandom_range(99) < stall_percent);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        for (int stage = 0; stage <= LAST_STAGE; stage++) begin
          pipe[lane][stage] = '0;
        end
        module_valid[lane] <= 1'b0;
        continue;
      end
      fresh = '0;
      issue = lanes_running && !stall && step[lane] < walk_length[lane]
        && (ignore_limit || walk_row[lane][step[lane]] < int'(row_limit));
      if (issue) begin
        fresh.valid = 1'b1;
        fresh.row = 5'(walk_row[lane][step[lane]]);
        fresh.col = 5'(walk_col[lane][step[lane]]);
        fresh.value = expected[walk_row[lane][step[lane]]][walk_col[lane][step[lane]]];
        if (flip_first && lane == 0 && step[lane] == 0) begin
          fresh.value = ~fresh.value;
        end
        fresh.issued = cycle;
        step[lane]++;
        last_issue[lane] = cycle;
        if (first_issue < 0) begin
          first_issue = cycle;
        end
      end
      for (int stage = LAST_STAGE; stage > LAST_HELD_STAGE + 1; stage--) begin
        pipe[lane][stage] = pipe[lane][stage - 1];
      end
      if (stall) begin
        pipe[lane][LAST_HELD_STAGE + 1] = '0;
      end else begin
        for (int stage = LAST_HELD_STAGE + 1; stage > 0; stage--) begin
          pipe[lane][stage] = pipe[lane][stage - 1];
        end
        pipe[lane][0] = fresh;
      end
      module_valid[lane] <= pipe[lane][LAST_STAGE].valid;
      module_bit[lane] <= pipe[lane][LAST_STAGE].value;
      module_row[lane] <= pipe[lane][LAST_STAGE].row;
      module_col[lane] <= pipe[lane][LAST_STAGE].col;
      module_issue[lane] <= pipe[lane][LAST_STAGE].issued;
    end
  end

  // Drive back-pressure
  always @(posedge clk) begin
    if (ready_hold_from >= 0 && beats == ready_hold_from && ready_hold_cycles > 0) begin
      m_axis_mod_tready <= 1'b0;
      ready_hold_cycles--;
    end else begin
      m_axis_mod_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // Check the port, the row limit and every bit that reaches the head row
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrived[lane].valid && int'(arrived[lane].row) == beats) begin
          if (m_axis_mod_tdata[arrived[lane].col] !== arrived[lane].value) begin
            fail($sformatf("row %0d column %0d missing from the beat register", arrived[lane].row, arrived[lane].col));
          end
          if (int'(cycle - 1 - arrived[lane].issued) > max_latency) begin
            max_latency = int'(cycle - 1 - arrived[lane].issued);
          end
        end
        arrived[lane] = '0;
        arrived[lane].valid = module_valid[lane];
        arrived[lane].row = module_row[lane];
        arrived[lane].col = module_col[lane];
        arrived[lane].value = module_bit[lane];
        arrived[lane].issued = module_issue[lane];
      end

      if (int'(row_limit) != (walking ? beats : 0) + 4) begin
        fail($sformatf("row_limit %0d with %0d beats sent", row_limit, beats));
      end

      if (held && (!m_axis_mod_tvalid || m_axis_mod_tdata !== held_data || m_axis_mod_tlast !== held_last)) begin
        fail("beat changed before it was accepted");
      end

      if (m_axis_mod_tvalid) begin
        if (!walking) begin
          fail("beat outside a walk");
        end else if (m_axis_mod_tdata !== expected[beats]) begin
          fail($sformatf("row %0d sent %08h, expected %08h", beats, m_axis_mod_tdata, expected[beats]));
        end
        if (m_axis_mod_tuser !== 1'b1) begin
          fail($sformatf("tuser low on row %0d", beats));
        end
        if (m_axis_mod_tlast !== (beats == int'(rows) - 1)) begin
          fail($sformatf("tlast %0b on row %0d of %0d", m_axis_mod_tlast, beats, rows));
        end
      end

      held = m_axis_mod_tvalid && !m_axis_mod_tready;
      held_data = m_axis_mod_tdata;
      held_last = m_axis_mod_tlast;

      if (done) begin
        done_count++;
        if (beats != int'(rows)) begin
          fail($sformatf("done after %0d of %0d beats", beats, rows));
        end
      end

      if (m_axis_mod_tvalid && m_axis_mod_tready) begin
        beats++;
        if (m_axis_mod_tlast) begin
          walking = 1'b0;
        end
      end
    end
  end

  // Step to just after a clock edge
  task automatic clk_step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Run one walk and check its end
  task automatic run_walk(string name, int width, int height, int order, int stalls, int ready, int hold_row,
                          int hold_cycles, bit check_rate);
    int timeout;
    int span;
    int longest;
    real rate;
    cols = 6'(width);
    rows = 6'(height);
    stall_percent = stalls;
    ready_percent = ready;
    ready_hold_from = hold_row;
    ready_hold_cycles = hold_cycles;
    for (int row = 0; row < 32; row++) begin
      expected[row] = row < height ? $urandom() & ((width == 32) ? 32'hFFFF_FFFF : (32'h1 << width) - 1) : '0;
    end
    plan_walk(order);
    for (int lane = 0; lane < LANES; lane++) begin
      step[lane] = 0;
      last_issue[lane] = -1;
    end
    first_issue = -1;
    beats = 0;
    done_count = 0;
    max_latency = 0;
    $display("walk %s: %0d x %0d, order %0d, stalls %0d %%, ready %0d %%", name, width, height, order, stalls, ready);

    clk_step();
    walk_start = 1'b1;
    walking = 1'b1;
    clk_step();
    walk_start = 1'b0;
    lanes_running = 1'b1;

    timeout = 0;
    while (walking && timeout < 20000) begin
      clk_step();
      timeout++;
    end
    lanes_running = 1'b0;
    clk_step(3);

    if (walking) begin
      fail($sformatf("walk %s timed out after %0d beats", name, beats));
    end
    if (done_count != 1) begin
      fail($sformatf("walk %s gave %0d done pulses", name, done_count));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (step[lane] != walk_length[lane]) begin
        fail($sformatf("lane %0d issued %0d of %0d modules", lane, step[lane], walk_length[lane]));
      end
    end

    span = 0;
    longest = 0;
    rate = 1.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_issue[lane] - first_issue + 1 > span) begin
        span = last_issue[lane] - first_issue + 1;
      end
      if (walk_length[lane] > longest) begin
        longest = walk_length[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (real'(walk_length[lane]) / real'(span) < rate) begin
        rate = real'(walk_length[lane]) / real'(span);
      end
    end
    $display("  %0d beats, lane rate %0.3f, latency to the beat register %0d cycles", beats, rate, max_latency);
    if (check_rate && (span != longest || max_latency > 16)) begin
      fail($sformatf("walk %s held the lanes (%0d cycles for %0d modules, latency %0d)", name, span, longest,
                     max_latency));
    end
  endtask

  // Sequence the walks
  initial begin
    string inject;
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end

    clk_step(3);
    rst_n = 1'b1;
    clk_step(2);

    if (inject == "limit") begin
      ignore_limit = 1'b1;
      run_walk("limit ignored", 32, 32, 0, 0, 100, 0, 200, 1'b0);
    end else if (inject == "data") begin
      flip_first = 1'b1;
      run_walk("flipped bit", 16, 12, 1, 0, 100, -1, 0, 1'b0);
    end else begin
      run_walk("row interleave", 32, 32, 0, 0, 100, -1, 0, LANES <= 2);
      run_walk("column interleave", 32, 32, 1, 0, 100, -1, 0, 1'b1);
      run_walk("mirrored rows", 32, 32, 2, 0, 100, -1, 0, LANES <= 2);
      run_walk("smallest grid", 8, 8, 0, 0, 100, -1, 0, 1'b0);
      run_walk("odd grid", 13, 27, 1, 0, 100, -1, 0, LANES <= 2);
      run_walk("long back-pressure", 32, 32, 0, 0, 100, 3, 300, 1'b0);
      run_walk("back-pressure on the last row", 20, 9, 1, 0, 100, 8, 50, 1'b0);
      for (int trial = 0; trial < 12; trial++) begin
        run_walk($sformatf("random %0d", trial), 8 + $urandom_range(24), 8 + $urandom_range(24), $urandom_range(2),
                 $urandom_range(40), 20 + $urandom_range(80), -1, 0, 1'b0);
      end

      $display("reset in mid-walk");
      fork
        run_walk("cut by reset", 32, 32, 0, 10, 50, -1, 0, 1'b0);
        begin
          clk_step(300);
          rst_n = 1'b0;
          clk_step();
          if (m_axis_mod_tvalid || done || int'(row_limit) != 4) begin
            fail("port not idle in reset");
          end
          walking = 1'b0;
          held = 1'b0;
          lanes_running = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            arrived[lane] = '0;
          end
          clk_step(3);
          rst_n = 1'b1;
        end
      join_any
      disable fork;
      walking = 1'b0;
      lanes_running = 1'b0;
      clk_step(40);
      run_walk("first walk after reset", 24, 24, 0, 5, 80, -1, 0, 1'b0);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
