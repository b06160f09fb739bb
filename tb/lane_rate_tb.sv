// Lane rate testbench

`timescale 1ns/1ps

module lane_rate_tb;

  localparam int LANES = 2;
  localparam int BEATS = 6144;

  // Case vector layout
  localparam int CASE_WORDS = 52;
  localparam int CASE_GRID = 5;
  localparam int CASE_REFINE = 6;
  localparam int CASE_EVENTS = 7;
  localparam int CASE_H = 10;
  localparam int CASE_ROWS = 18;
  localparam int CASE_CHECKSUM = 50;
  localparam int CASE_MARKER = 51;
  localparam logic [31:0] MARKER = 32'h5447_CA5E;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_GRID = 12'h010;
  localparam logic [11:0] REG_REFINE = 12'h014;
  localparam logic [11:0] REG_CONFLICTS = 12'h020;
  localparam logic [11:0] REG_WALK_CYCLES = 12'h024;
  localparam logic [11:0] REG_H0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5447_0001;
  localparam logic [31:0] STATUS_EVENTS = 32'h0000_007E;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_PRIO = 32'h0000_0002;
  localparam logic [31:0] CTRL_START = 32'h0000_0004;

  localparam int LITE_TIMEOUT = 5000;
  localparam int PORT_TIMEOUT = 400000;
  localparam int DONE_TIMEOUT = 4000;
  localparam int WATCHDOG_CYCLES = 200000;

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

  trammel_gfs dut (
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
  string case_dir = "build/lane_rate/cases";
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
  logic [31:0] beat_data [0:31];
  logic beat_last [0:31];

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
      if (beat_count < 32) begin
        beat_data[beat_count] = m_axis_mod_tdata;
        beat_last[beat_count] = m_axis_mod_tlast;
      end
      beat_count = beat_count + 1;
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
  // Ready is sampled before the lite_clk rise that completes the handshake.
  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    int waited = 0;
    bit address_taken;
    bit data_taken;
    lite_tick();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      if (waited > LITE_TIMEOUT)
        fail($sformatf("write to 0x%03x not accepted", addr));
      waited = waited + 1;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      lite_tick();
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      if (waited > LITE_TIMEOUT)
        fail($sformatf("no write response from 0x%03x", addr));
      waited = waited + 1;
      lite_tick();
    end
    if (s_axil_bresp != 2'b00)
      fail($sformatf("write response 0x%0x from 0x%03x", s_axil_bresp, addr));
    lite_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    int waited = 0;
    lite_tick();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      if (waited > LITE_TIMEOUT)
        fail($sformatf("read address 0x%03x not accepted", addr));
      waited = waited + 1;
      lite_tick();
    end
    lite_tick();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) begin
      if (waited > LITE_TIMEOUT)
        fail($sformatf("no read response from 0x%03x", addr));
      waited = waited + 1;
      lite_tick();
    end
    data = s_axil_rdata;
    if (s_axil_rresp != 2'b00)
      fail($sformatf("read response 0x%0x from 0x%03x", s_axil_rresp, addr));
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
    case_corners = {case_words[4][15:0], case_words[3], case_words[2], case_words[1], case_words[0]};
    case_cols = int'(case_words[CASE_GRID][5:0]);
    case_rows = int'(case_words[CASE_GRID][13:8]);
  endtask

  // Port drivers
  task automatic feed_pixels();
    int taken;
    int waited;
    for (int beat = 0; beat < BEATS; beat++) begin
      s_axis_pix_tdata = pixels[beat];
      s_axis_pix_tlast = (beat == BEATS - 1);
      s_axis_pix_tvalid = 1'b1;
      taken = pixel_handshakes;
      waited = 0;
      do begin
        tick();
        waited = waited + 1;
        if (waited > PORT_TIMEOUT)
          fail($sformatf("pixel beat %0d not accepted", beat));
      end while (pixel_handshakes == taken);
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  task automatic feed_corner();
    int taken;
    int waited = 0;
    corner_data = case_corners;
    corner_valid = 1'b1;
    taken = corner_handshakes;
    do begin
      tick();
      waited = waited + 1;
      if (waited > PORT_TIMEOUT)
        fail("corner word not accepted");
    end while (corner_handshakes == taken);
    corner_valid = 1'b0;
  endtask

  // Release both resets with the synchronizers bypassed, so that every flop sees the reset before the first edge
  task automatic power_on();
    logic [31:0] data;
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
    read_register(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08x after reset", data));
  endtask

  // One job with the sink always ready
  task automatic run_walk();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] walk_cycles;
    logic [31:0] conflicts;
    int waited = 0;
    int modules;

    // Set up the job
    write_register(REG_STATUS, STATUS_EVENTS);
    write_register(REG_GRID, case_words[CASE_GRID]);
    write_register(REG_REFINE, case_words[CASE_REFINE]);
    write_register(REG_CTRL, CTRL_ENABLE | (prio != 0 ? CTRL_PRIO : 32'h0));
    write_register(REG_CTRL, CTRL_ENABLE | (prio != 0 ? CTRL_PRIO : 32'h0) | CTRL_START);
    $display("bench: %s, %0d x %0d, REFINE %0d, PRIO %0d", case_name, case_cols, case_rows,
             case_words[CASE_REFINE], prio);

    // Send the region and the corners
    fork
      feed_pixels();
      feed_corner();
    join
    while (beat_count < case_rows) begin
      tick();
      waited = waited + 1;
      if (waited > PORT_TIMEOUT)
        fail($sformatf("%0d of %0d module beats sent", beat_count, case_rows));
    end

    // Wait for DONE
    status = '0;
    waited = 0;
    while ((status & STATUS_DONE) == 0) begin
      read_register(REG_STATUS, status);
      waited = waited + 1;
      if (waited > DONE_TIMEOUT)
        fail("STATUS.DONE never set");
    end
    ticks(20);

    // Check the job against the model
    if (beat_count != case_rows)
      fail($sformatf("%0d module beats, expected %0d", beat_count, case_rows));
    for (int row = 0; row < case_rows; row++) begin
      if (beat_data[row] !== case_words[CASE_ROWS + row])
        fail($sformatf("row %0d: beat 0x%08x, expected 0x%08x", row, beat_data[row], case_words[CASE_ROWS + row]));
      if (beat_last[row] != (row == case_rows - 1))
        fail($sformatf("row %0d: tlast %0d", row, beat_last[row]));
    end
    for (int index = 0; index < 8; index++) begin
      read_register(REG_H0 + 12'(4 * index), data);
      if (data !== case_words[CASE_H + index])
        fail($sformatf("H%0d 0x%08x, expected 0x%08x", index, data, case_words[CASE_H + index]));
    end
    read_register(REG_STATUS, status);
    if (status !== (case_words[CASE_EVENTS] | STATUS_DONE))
      fail($sformatf("STATUS 0x%02x, expected 0x%02x", status, case_words[CASE_EVENTS] | STATUS_DONE));

    // Report the walk
    read_register(REG_WALK_CYCLES, walk_cycles);
    read_register(REG_CONFLICTS, conflicts);
    modules = (case_cols * case_rows + LANES - 1) / LANES;
    $display("LANE_RATE %s PRIO %0d WALK_CYCLES %0d CONFLICTS %0d MODULES %0d RATE %0.4f", case_name, prio,
             walk_cycles[15:0], conflicts[15:0], modules, real'(modules) / real'(walk_cycles[15:0]));
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "build/lane_rate/cases";
    if (!$value$plusargs("prio=%d", prio))
      prio = 0;
    clock_on = 1'b1;
    load_case();
    power_on();
    run_walk();
    ticks(20);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
