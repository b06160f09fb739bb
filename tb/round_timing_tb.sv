// Round and walk timing testbench

`timescale 1ns/1ps

module round_timing_tb;

  parameter int LANES = 2;

  localparam int BEATS = 6144;

  // Case vector layout
  localparam int CASE_WORDS = 52;
  localparam int CASE_GRID = 5;
  localparam int CASE_REFINE = 6;
  localparam int CASE_EVENTS = 7;
  localparam int CASE_FLAGS = 8;
  localparam int CASE_EDGES = 9;
  localparam int CASE_H = 10;
  localparam int CASE_ROWS = 18;
  localparam int CASE_CHECKSUM = 50;
  localparam int CASE_MARKER = 51;
  localparam int FLAG_H = 0;
  localparam int FLAG_EDGES = 1;
  localparam int FLAG_WALK = 2;
  localparam logic [31:0] MARKER = 32'h5447_CA5E;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_GRID = 12'h010;
  localparam logic [11:0] REG_REFINE = 12'h014;
  localparam logic [11:0] REG_EDGES = 12'h018;
  localparam logic [11:0] REG_CONFLICTS = 12'h020;
  localparam logic [11:0] REG_WALK_CYCLES = 12'h024;
  localparam logic [11:0] REG_H0 = 12'h040;
  localparam logic [31:0] STATUS_EVENTS = 32'h0000_007E;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_PRIO = 32'h0000_0002;
  localparam logic [31:0] CTRL_START = 32'h0000_0004;

  // Job sequencer states, in the order of the state type of tg_job_control
  localparam logic [3:0] STATE_CORNER_FIT = 4'd1;
  localparam logic [3:0] STATE_CORNER_WAIT = 4'd2;
  localparam logic [3:0] STATE_ROUND_OPEN = 4'd3;
  localparam logic [3:0] STATE_SAMPLE_START = 4'd4;
  localparam logic [3:0] STATE_SAMPLE_SETTLE = 4'd5;
  localparam logic [3:0] STATE_SAMPLE_WAIT = 4'd6;
  localparam logic [3:0] STATE_ROUND_FIT = 4'd7;
  localparam logic [3:0] STATE_ROUND_WAIT = 4'd8;
  localparam logic [3:0] STATE_WALK_WAIT = 4'd10;

  localparam int ROUNDS = 4;
  localparam int WATCHDOG_CYCLES = 300000;

  // Ports
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic strobe = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  logic [63:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tready;
  logic s_axis_pix_tlast = 1'b0;
  logic [143:0] corner_data = '0;
  logic corner_valid = 1'b0;
  logic corner_ready;
  logic [31:0] m_axis_mod_tdata;
  logic m_axis_mod_tvalid;
  logic m_axis_mod_tready = 1'b1;
  logic m_axis_mod_tlast;
  logic m_axis_mod_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  trammel_gfs #(
    .LANES (LANES)
  ) dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .corner_data(corner_data),
    .corner_valid(corner_valid),
    .corner_ready(corner_ready),
    .m_axis_mod_tdata(m_axis_mod_tdata),
    .m_axis_mod_tvalid(m_axis_mod_tvalid),
    .m_axis_mod_tready(m_axis_mod_tready),
    .m_axis_mod_tlast(m_axis_mod_tlast),
    .m_axis_mod_tuser(m_axis_mod_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // Drive at the falling edge of clk and sample at a strobe 10 ps before each rising edge, because the
  // simulator does not order a process woken by a clock edge against flops of the other clock.
  real period_ns = 8.51;
  bit clock_on = 1'b0;

  initial begin
    wait (clock_on);
    forever begin
      #(period_ns / 2.0 - 0.01);
      strobe = 1'b1;
      #0.01;
      clk = 1'b1;
      lite_clk = !lite_clk;
      strobe = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Bench state
  string case_name = "";
  string case_dir = "tests/cases";
  int prio = 0;
  bit failed = 1'b0;
  int cycle = 0;

  logic [63:0] pixels [0:BEATS-1];
  logic [31:0] case_words [0:CASE_WORDS-1];
  logic [143:0] case_corners = '0;
  int case_cols = 0;
  int case_rows = 0;

  int pixel_handshakes = 0;
  int corner_handshakes = 0;
  int beat_count = 0;
  logic [31:0] beat_data [0:63];

  // Round and walk figures
  int corner_cycles = 0;
  int rounds_seen = 0;
  int round_cycles [ROUNDS];
  int sample_cycles [ROUNDS];
  int fit_cycles [ROUNDS];
  int round_conflicts [ROUNDS];
  int round_edges [ROUNDS];
  int solver_cycles [ROUNDS];
  bit solver_on = 1'b0;
  int solver_round = 0;
  int lane_modules [LANES];
  int first_issue = 0;
  int last_issue = 0;
  int walk_conflicts = 0;
  logic [3:0] state;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (clk cycle %0d)", case_name, reason, cycle);
      failed = 1'b1;
      $finish;
    end
  endfunction

  // Count handshakes and record module beats
  always @(posedge strobe) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no verdict after %0d clk cycles", WATCHDOG_CYCLES));
    if (rst_n && s_axis_pix_tvalid && s_axis_pix_tready)
      pixel_handshakes = pixel_handshakes + 1;
    if (rst_n && corner_valid && corner_ready)
      corner_handshakes = corner_handshakes + 1;
    if (rst_n && m_axis_mod_tvalid && m_axis_mod_tready) begin
      if (beat_count < 64)
        beat_data[beat_count] = m_axis_mod_tdata;
      beat_count = beat_count + 1;
    end
  end

  // Count the cycles of each sequencer state
  // A round runs from its ROUND_OPEN cycle to the cycle in which ROUND_WAIT sees the fit end, both included.
  // Round 0 runs from CORNER_FIT to the last CORNER_WAIT cycle. Each strobe reads the state held in the
  // cycle that ends at the next clk edge.
  always @(posedge strobe) begin
    state = 4'(dut.u_solver.job_control.state);
    if (rst_n) begin
      case (state)
        STATE_CORNER_FIT, STATE_CORNER_WAIT: begin
          corner_cycles = corner_cycles + 1;
        end
        STATE_ROUND_OPEN, STATE_SAMPLE_START, STATE_SAMPLE_SETTLE, STATE_SAMPLE_WAIT: begin
          if (state == STATE_ROUND_OPEN)
            rounds_seen = rounds_seen + 1;
          round_cycles[rounds_seen] = round_cycles[rounds_seen] + 1;
          sample_cycles[rounds_seen] = sample_cycles[rounds_seen] + 1;
          if (dut.conflict)
            round_conflicts[rounds_seen] = round_conflicts[rounds_seen] + 1;
        end
        STATE_ROUND_FIT, STATE_ROUND_WAIT: begin
          if (state == STATE_ROUND_FIT)
            round_edges[rounds_seen] = int'(dut.u_solver.job_control.edge_count);
          round_cycles[rounds_seen] = round_cycles[rounds_seen] + 1;
          fit_cycles[rounds_seen] = fit_cycles[rounds_seen] + 1;
        end
        STATE_WALK_WAIT: begin
          if (dut.lane_issue != '0) begin
            if (first_issue == 0)
              first_issue = cycle;
            last_issue = cycle;
          end
          for (int lane = 0; lane < LANES; lane++)
            if (dut.lane_issue[lane])
              lane_modules[lane] = lane_modules[lane] + 1;
          if (dut.conflict)
            walk_conflicts = walk_conflicts + 1;
        end
        default: begin
        end
      endcase

      // Count the solver's own span, from the fit_start cycle to the fit_done cycle
      if (dut.u_solver.fit_start) begin
        solver_on = 1'b1;
        solver_round = rounds_seen;
      end
      if (solver_on)
        solver_cycles[solver_round] = solver_cycles[solver_round] + 1;
      if (dut.u_solver.fit_done)
        solver_on = 1'b0;
    end
  end

  // Time steps
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic ticks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Step to a falling edge of clk that comes before a lite_clk rise
  task automatic lite_tick();
    do
      @(negedge clk);
    while (lite_clk);
  endtask

  // AXI4-Lite master, one access at a time
  // The watchdog ends a run that hangs in any of the waits below.
  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    lite_tick();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      lite_tick();
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid)
      lite_tick();
    lite_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    lite_tick();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready)
      lite_tick();
    lite_tick();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid)
      lite_tick();
    data = s_axil_rdata;
    lite_tick();
    s_axil_rready = 1'b0;
  endtask

  // Case vectors
  task automatic load_case();
    logic [31:0] sum;
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = '0;
    $readmemh({case_dir, "/", case_name, ".txt"}, case_words);
    if (case_words[CASE_MARKER] != MARKER)
      fail($sformatf("%s/%s.txt is missing or short", case_dir, case_name));
    for (int index = 0; index < BEATS; index++)
      pixels[index] = '0;
    $readmemh({case_dir, "/", case_name, ".hex"}, pixels);
    sum = '0;
    for (int index = 0; index < BEATS; index++)
      sum = sum + pixels[index][31:0] + pixels[index][63:32];
    if (sum != case_words[CASE_CHECKSUM])
      fail($sformatf("%s/%s.hex is missing or damaged", case_dir, case_name));
    if (!case_words[CASE_FLAGS][FLAG_WALK])
      fail("the case ends without a walk");
    case_corners = {case_words[4][15:0], case_words[3], case_words[2], case_words[1], case_words[0]};
    case_cols = int'(case_words[CASE_GRID][5:0]);
    case_rows = int'(case_words[CASE_GRID][13:8]);
  endtask

  // Port drivers
  // Offer the corner word beside the first pixel beat and drop it once taken. One loop drives both ports,
  // because Verilator 5.046 splits a fork in this bench across two C++ functions and fails to compile it.
  task automatic drop_taken_corner();
    if (corner_valid && corner_handshakes != 0)
      corner_valid = 1'b0;
  endtask

  task automatic feed_region();
    int taken;
    corner_data = case_corners;
    corner_valid = 1'b1;
    for (int beat = 0; beat < BEATS; beat++) begin
      s_axis_pix_tdata = pixels[beat];
      s_axis_pix_tlast = (beat == BEATS - 1);
      s_axis_pix_tvalid = 1'b1;
      taken = pixel_handshakes;
      do begin
        tick();
        drop_taken_corner();
      end while (pixel_handshakes == taken);
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
    while (corner_valid) begin
      tick();
      drop_taken_corner();
    end
  endtask

  // Release both resets with the synchronizers bypassed, so that every flop sees the reset before the first edge
  task automatic power_on();
    #1.0;
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    ticks(10);
    lite_tick();
    lite_rst_n = 1'b1;
    rst_n = 1'b1;
    ticks(8);
  endtask

  // Check the finished job against the case
  task automatic check_job();
    logic [31:0] status;
    logic [31:0] data;
    int modules;

    // Check the walk and the rounds that the sequencer ran
    if (beat_count != case_rows)
      fail($sformatf("%0d module beats, expected %0d", beat_count, case_rows));
    modules = 0;
    for (int lane = 0; lane < LANES; lane++)
      modules = modules + lane_modules[lane];
    if (modules != case_cols * case_rows)
      fail($sformatf("lanes issued %0d grid indices, expected %0d", modules, case_cols * case_rows));
    if (rounds_seen != int'(case_words[CASE_REFINE]))
      fail($sformatf("%0d refinement rounds seen, REFINE %0d", rounds_seen, case_words[CASE_REFINE]));

    // Check the outcome against the model
    for (int row = 0; row < case_rows; row++)
      if (beat_data[row] !== case_words[CASE_ROWS + row])
        fail($sformatf("row %0d: beat 0x%08x, expected 0x%08x", row, beat_data[row], case_words[CASE_ROWS + row]));
    if (case_words[CASE_FLAGS][FLAG_H])
      for (int index = 0; index < 8; index++) begin
        read_register(REG_H0 + 12'(4 * index), data);
        if (data !== case_words[CASE_H + index])
          fail($sformatf("H%0d 0x%08x, expected 0x%08x", index, data, case_words[CASE_H + index]));
      end
    if (case_words[CASE_FLAGS][FLAG_EDGES]) begin
      read_register(REG_EDGES, data);
      if (data !== case_words[CASE_EDGES])
        fail($sformatf("EDGES %0d, expected %0d", data, case_words[CASE_EDGES]));
    end
    read_register(REG_STATUS, status);
    if (status !== (case_words[CASE_EVENTS] | STATUS_DONE))
      fail($sformatf("STATUS 0x%02x, expected 0x%02x", status, case_words[CASE_EVENTS] | STATUS_DONE));
  endtask

  // Print one line per round and one for the walk
  task automatic report_job();
    logic [31:0] walk_cycles;
    logic [31:0] conflicts;
    int busiest = 0;
    int busiest_lane = 0;
    string shares = "";
    $display("ROUND %s LANES %0d PRIO %0d ROUND 0 EDGES 0 CYCLES %0d SAMPLE 0 FIT %0d SOLVER %0d CONFLICTS 0 EXCESS %0d",
             case_name, LANES, prio, corner_cycles, corner_cycles, solver_cycles[0], corner_cycles);
    for (int round = 1; round <= rounds_seen; round++)
      $display("ROUND %s LANES %0d PRIO %0d ROUND %0d EDGES %0d CYCLES %0d SAMPLE %0d FIT %0d SOLVER %0d CONFLICTS %0d EXCESS %0d",
               case_name, LANES, prio, round, round_edges[round], round_cycles[round], sample_cycles[round],
               fit_cycles[round], solver_cycles[round], round_conflicts[round],
               round_cycles[round] - 72 * round_edges[round]);

    read_register(REG_WALK_CYCLES, walk_cycles);
    read_register(REG_CONFLICTS, conflicts);
    for (int lane = 0; lane < LANES; lane++) begin
      shares = {shares, lane == 0 ? "" : ",", $sformatf("%0d", lane_modules[lane])};
      if (lane_modules[lane] > busiest) begin
        busiest = lane_modules[lane];
        busiest_lane = lane;
      end
    end
    $write("WALK %s LANES %0d PRIO %0d WALK_CYCLES %0d CONFLICTS %0d MODULES %0d", case_name, LANES, prio,
           walk_cycles[15:0], conflicts[15:0], case_cols * case_rows);
    $display(" SHARES %s BUSIEST_LANE %0d RATE %0.4f BENCH_SPAN %0d BENCH_CONFLICTS %0d", shares, busiest_lane,
             real'(busiest) / real'(walk_cycles[15:0]), last_issue - first_issue + 1, walk_conflicts);
  endtask

  // One job with the sink always ready
  task automatic run_job();
    logic [31:0] status;

    // Set up the job
    write_register(REG_STATUS, STATUS_EVENTS);
    write_register(REG_GRID, case_words[CASE_GRID]);
    write_register(REG_REFINE, case_words[CASE_REFINE]);
    write_register(REG_CTRL, CTRL_ENABLE | (prio != 0 ? CTRL_PRIO : 32'h0));
    write_register(REG_CTRL, CTRL_ENABLE | (prio != 0 ? CTRL_PRIO : 32'h0) | CTRL_START);
    $display("bench: %s, %0d x %0d, REFINE %0d, LANES %0d, PRIO %0d", case_name, case_cols, case_rows,
             case_words[CASE_REFINE], LANES, prio);

    // Send the region and the corners
    feed_region();
    $display("bench: region and corners taken at clk cycle %0d", cycle);
    while (beat_count < case_rows)
      tick();
    $display("bench: last module beat at clk cycle %0d", cycle);

    // Wait for DONE
    status = '0;
    while ((status & STATUS_DONE) == 0)
      read_register(REG_STATUS, status);
    ticks(20);

    check_job();
    report_job();
  endtask

  // Main sequence
  initial begin
    for (int round = 0; round < ROUNDS; round++) begin
      round_cycles[round] = 0;
      sample_cycles[round] = 0;
      fit_cycles[round] = 0;
      round_conflicts[round] = 0;
      round_edges[round] = 0;
      solver_cycles[round] = 0;
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_modules[lane] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("prio=%d", prio))
      prio = 0;
    clock_on = 1'b1;
    load_case();
    power_on();
    run_job();
    ticks(20);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
