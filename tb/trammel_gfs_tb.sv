// Trammel-GFS testbench

`timescale 1ns/1ps

module trammel_gfs_tb;

  localparam int LANES = 2;
  localparam int BEATS = 6144;
  localparam int REGION_EDGES = 23;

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
  localparam logic [31:0] MARKER = 32'h5447_CA5E;
  localparam int FLAG_H = 0;
  localparam int FLAG_EDGES = 1;
  localparam int FLAG_WALK = 2;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_GRID = 12'h010;
  localparam logic [11:0] REG_REFINE = 12'h014;
  localparam logic [11:0] REG_EDGES = 12'h018;
  localparam logic [11:0] REG_JOBS = 12'h01C;
  localparam logic [11:0] REG_CONFLICTS = 12'h020;
  localparam logic [11:0] REG_WALK_CYCLES = 12'h024;
  localparam logic [11:0] REG_H0 = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5447_0001;
  localparam logic [31:0] GRID_RESET = 32'h0000_2020;
  localparam logic [31:0] REFINE_RESET = 32'h0000_0002;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CORNERS = 2;
  localparam int STATUS_LAST = 6;
  localparam logic [31:0] STATUS_EVENTS = 32'h0000_007E;
  localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CTRL_PRIO = 32'h0000_0002;
  localparam logic [31:0] CTRL_START = 32'h0000_0004;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_PRESSURE = 2;
  localparam int SINK_HOLD_LAST = 3;
  localparam int SINK_STALL = 4;

  // Pixel stream framing
  localparam int TLAST_GOOD = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_MISSING = 2;
  localparam int EARLY_TLAST_BEAT = 2999;
  localparam int LATE_TLAST_BEAT = 2 * BEATS - 1;

  localparam int RESET_CYCLES = 4;
  localparam int LITE_TIMEOUT = 5000;
  localparam int PORT_TIMEOUT = 400000;
  localparam int DONE_TIMEOUT = 4000;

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
  logic m_axis_mod_tready = 1'b0;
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
  // The bench drives at the falling edge of clk and checks at a strobe 10 ps before each rising edge,
  // because Verilator does not order a process woken by a clock edge against flops of the other clock.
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
  string test_name = "workload";
  bit live = 1'b0;
  bit failed = 1'b0;
  int cycle = 0;
  int lite_cycle = 0;
  int watchdog_cycles = 600000;
  int core_release = 0;
  int lite_release = 0;

  logic [63:0] pixels [0:BEATS-1];
  logic [31:0] case_words [0:CASE_WORDS-1];
  string case_name = "";
  logic [143:0] case_corners = '0;
  int case_cols = 0;
  int case_rows = 0;
  logic [31:0] next_words [0:CASE_WORDS-1];
  string next_name = "";
  logic [143:0] next_corners = '0;

  int region_beats = 0;
  int beat_count = 0;
  logic [31:0] beat_data [0:63];
  logic beat_user [0:63];
  logic beat_last [0:63];
  int first_pixel_cycle = 0;
  int last_beat_cycle = 0;
  bit stream_started = 1'b0;
  bit stream_ended = 1'b0;
  int stream_first_cycle = 0;
  int stream_last_cycle = 0;
  int stall_cycles = 0;
  bit window_on = 1'b0;
  int window_from = 0;

  int sink_mode = SINK_READY;
  int sink_hold = 0;
  bit sink_next = 1'b0;
  int sink_holds_done = 0;
  int sink_hold_at = 0;
  bit sink_release = 1'b0;
  bit stream_held = 1'b0;
  logic [33:0] stream_beat = '0;
  bit b_held = 1'b0;
  logic [1:0] b_response = '0;
  bit r_held = 1'b0;
  logic [33:0] r_response = '0;

  int aw_cycle = 0;
  int w_cycle = 0;
  int ar_cycle = 0;
  real ar_time = 0.0;

  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_irq_en = '0;
  logic [31:0] shadow_grid = GRID_RESET;
  logic [31:0] shadow_refine = REFINE_RESET;

  // Synchronizer models hold each stage as it is after the last edge of its clock
  logic [2:0] core_stages = '0;
  logic [2:0] lite_stages = '0;
  int core_clear_age = 100;
  int lite_clear_age = 100;
  real core_assert_time = -1.0;

  // Region framing as the loader must see it
  int pixel_handshakes = 0;
  int frame_beat = 0;
  bit frame_dropping = 1'b0;
  bit frame_complete = 1'b0;
  int frames_dropped = 0;
  bit job_walks = 1'b0;

  // Corner port and CTRL.START
  int corner_handshakes = 0;
  int corner_cycle = 0;
  bit corner_held = 1'b0;
  bit start_armed = 1'b0;
  int start_writes_open = 0;
  int start_grace = 0;
  bit lite_was_released = 1'b1;
  bit shadow_start = 1'b0;
  bit start_known = 1'b1;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (clk cycle %0d)", test_name, reason, cycle);
      failed = 1'b1;
      $finish;
    end
  endfunction

  // Core domain checks
  always @(posedge strobe) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_cycles));

    if (live) begin

      // Check the ports take nothing while the rst_n clear is asserted
      if (core_clear_age > 0 && (s_axis_pix_tready || corner_ready))
        fail($sformatf("pixel or corner ready high during the rst_n clear, %0d cycles after the port release",
                       core_release));
      if (core_clear_age > 1 && m_axis_mod_tvalid)
        fail("m_axis_mod_tvalid high a cycle after the core clear asserted");

      // Check ready stays low while a job runs
      if (!rst_n)
        window_on = 1'b0;
      if (window_on && cycle >= window_from && (s_axis_pix_tready || corner_ready))
        fail("pixel or corner ready high while a job runs");

      // Follow the framing of the pixel stream
      if (!rst_n) begin
        region_beats = 0;
        frame_beat = 0;
        frame_dropping = 1'b0;
        frame_complete = 1'b0;
      end
      if (frame_complete && s_axis_pix_tready)
        fail("pixel port ready with a complete region waiting for its job");
      if (rst_n && s_axis_pix_tvalid && s_axis_pix_tready) begin
        if (region_beats == 0)
          first_pixel_cycle = cycle;
        region_beats = region_beats + 1;
        pixel_handshakes = pixel_handshakes + 1;
        if (frame_dropping) begin
          if (s_axis_pix_tlast)
            frame_dropping = 1'b0;
        end else if (frame_beat == BEATS - 1) begin
          frame_beat = 0;
          if (s_axis_pix_tlast)
            frame_complete = job_walks;
          else begin
            frame_dropping = 1'b1;
            frames_dropped = frames_dropped + 1;
          end
        end else if (s_axis_pix_tlast) begin
          frame_beat = 0;
          frames_dropped = frames_dropped + 1;
        end else
          frame_beat = frame_beat + 1;
      end

      // Check the corner port takes one word for each CTRL.START
      // The core may act on CTRL.START for up to five clk edges after lite_rst_n asserts, until it sees
      // the request of the lite_rst_n synchronizer.
      if (!lite_rst_n && lite_was_released)
        start_grace = 5;
      if ((!rst_n || !lite_rst_n) && start_writes_open == 0)
        start_armed = 1'b0;
      if (!rst_n) begin
        corner_held = 1'b0;
        if (start_writes_open == 0)
          shadow_start = 1'b0;
      end
      if (rst_n && corner_ready && !start_armed && start_grace == 0)
        fail("corner_ready high without CTRL.START");
      if (rst_n && corner_ready && corner_held)
        fail("corner_ready high again before the job of the last corner word ended");
      if (rst_n && corner_valid && corner_ready) begin
        corner_handshakes = corner_handshakes + 1;
        corner_cycle = cycle;
        corner_held = 1'b1;
        shadow_start = 1'b0;
        if (start_writes_open == 0)
          start_armed = 1'b0;
      end

      // Note the cycles in which the first beat and the tlast beat of a walk first stand on the port
      if (rst_n && m_axis_mod_tvalid && !stream_started) begin
        stream_started = 1'b1;
        stream_first_cycle = cycle;
      end
      if (rst_n && m_axis_mod_tvalid && m_axis_mod_tlast && !stream_ended) begin
        stream_ended = 1'b1;
        stream_last_cycle = cycle;
      end

      // Check the module stream holds a waiting beat
      if (rst_n && stream_held) begin
        if (!m_axis_mod_tvalid)
          fail("m_axis_mod_tvalid fell before its beat was accepted");
        else if ({m_axis_mod_tdata, m_axis_mod_tlast, m_axis_mod_tuser} != stream_beat)
          fail("module beat changed while waiting for m_axis_mod_tready");
      end

      // Record module beats
      if (rst_n && m_axis_mod_tvalid && m_axis_mod_tready) begin
        if (!frame_complete)
          fail("module beat accepted with no complete region behind it");
        if (beat_count < 64) begin
          beat_data[beat_count] = m_axis_mod_tdata;
          beat_user[beat_count] = m_axis_mod_tuser;
          beat_last[beat_count] = m_axis_mod_tlast;
        end
        beat_count = beat_count + 1;
        last_beat_cycle = cycle;
        if (m_axis_mod_tlast) begin
          window_on = 1'b0;
          corner_held = 1'b0;
          frame_complete = 1'b0;
        end
      end
    end
    stream_held = live && rst_n && m_axis_mod_tvalid && !m_axis_mod_tready;
    stream_beat = {m_axis_mod_tdata, m_axis_mod_tlast, m_axis_mod_tuser};

    // Choose tready for the next edge
    case (sink_mode)
      SINK_RANDOM: sink_next = ($urandom_range(0, 3) != 0);
      SINK_PRESSURE: begin
        if (sink_hold > 0) begin
          sink_hold = sink_hold - 1;
          sink_next = 1'b0;
        end else if (sink_holds_done == 0 && beat_count >= 5 && m_axis_mod_tvalid) begin
          sink_hold = 120;
          sink_holds_done = 1;
          sink_next = 1'b0;
        end else if (sink_holds_done == 1 && beat_count >= 18 && m_axis_mod_tvalid) begin
          sink_hold = 150;
          sink_holds_done = 2;
          sink_next = 1'b0;
        end else
          sink_next = !sink_next;
      end
      SINK_HOLD_LAST: sink_next = sink_release || beat_count < sink_hold_at;
      SINK_STALL: sink_next = !(stream_started && cycle + 1 >= stream_first_cycle + 3
                                && cycle + 1 < stream_first_cycle + 3 + stall_cycles);
      default: sink_next = 1'b1;
    endcase

    // Follow the rst_n synchronizer, which test_mode bypasses
    core_stages = {core_stages[1:0], rst_n};
    if (test_mode ? rst_n : core_stages[2])
      core_clear_age = 0;
    else if (core_clear_age < 100)
      core_clear_age = core_clear_age + 1;
    if (!rst_n)
      core_release = 0;
    else if (core_release < 8)
      core_release = core_release + 1;
    lite_was_released = lite_rst_n;
    if (start_grace > 0)
      start_grace = start_grace - 1;
  end

  // Module sink
  // Apply tready after the edge, so that every falling-edge reader sees it settled.
  always @(posedge clk)
    m_axis_mod_tready <= sink_next;

  // AXI4-Lite domain checks
  always @(posedge strobe) begin
    if (!lite_clk) begin
      lite_cycle = lite_cycle + 1;
      if (live) begin

        // Check the slave takes nothing while the lite_rst_n clear is asserted
        if (lite_clear_age > 0 && (s_axil_awready || s_axil_wready || s_axil_arready))
          fail($sformatf("AXI4-Lite ready high during the lite_rst_n clear, %0d lite cycles after the port release",
                         lite_release));
        if (lite_clear_age > 1 && (s_axil_bvalid || s_axil_rvalid || irq))
          fail("bvalid, rvalid or irq high a lite cycle after the AXI4-Lite clear asserted");

        // Check responses are held until taken
        if (lite_rst_n && b_held && (!s_axil_bvalid || s_axil_bresp != b_response))
          fail("write response dropped or changed before bready");
        if (lite_rst_n && r_held && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != r_response))
          fail("read response dropped or changed before rready");
      end
      b_held = live && lite_rst_n && s_axil_bvalid && !s_axil_bready;
      b_response = s_axil_bresp;
      r_held = live && lite_rst_n && s_axil_rvalid && !s_axil_rready;
      r_response = {s_axil_rdata, s_axil_rresp};

      // Follow the lite_rst_n synchronizer, which test_mode bypasses
      lite_stages = {lite_stages[1:0], lite_rst_n};
      if (test_mode ? lite_rst_n : lite_stages[2])
        lite_clear_age = 0;
      else if (lite_clear_age < 100)
        lite_clear_age = lite_clear_age + 1;
      if (!lite_rst_n)
        lite_release = 0;
      else if (lite_release < 8)
        lite_release = lite_release + 1;
    end
  end

  // Time steps
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic ticks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic lite_tick();
    do
      @(negedge clk);
    while (lite_clk);
  endtask

  // Take the time through a variable, because Verilator drops the fraction of $realtime inside an
  // arithmetic expression.
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  // Falling edges of clk fall on multiples of the period, those before a lite_clk rise on even multiples
  function automatic bit at_step(input int clk_cycles);
    longint now;
    longint step;
    now = longint'($floor(now_ns() * 1000.0 + 0.5));
    step = longint'($floor(period_ns * 1000.0 * clk_cycles + 0.5));
    return now > 0 && now % step == 0;
  endfunction

  task automatic align();
    if (!at_step(1))
      tick();
  endtask

  task automatic lite_align();
    if (!at_step(2) || lite_clk)
      lite_tick();
  endtask

  // AXI4-Lite master
  // Count lite resets where they are asserted, and drop a transfer when the count moves under it,
  // because a reset can start and end between two looks at lite_rst_n.
  // Invert the address, data and strobe lines once valid falls, so that a slave which samples them
  // outside the handshake stores the wrong value.
  int lite_resets = 0;

  function automatic bit lite_reset_since(input int epoch);
    return lite_resets != epoch || !lite_rst_n;
  endfunction

  task automatic lite_address_write(input logic [11:0] addr, input int epoch, output bit dropped);
    int waited = 0;
    s_axil_awaddr = addr;
    s_axil_awprot = 3'($urandom);
    s_axil_awvalid = 1'b1;
    while (!s_axil_awready && !lite_reset_since(epoch)) begin
      lite_tick();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("write address 0x%03x not accepted", addr));
    end
    aw_cycle = lite_cycle;
    lite_tick();
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = ~addr;
    s_axil_awprot = ~s_axil_awprot;
    dropped = lite_reset_since(epoch);
  endtask

  task automatic lite_data_write(input logic [31:0] data, input logic [3:0] strobe_bits, input int epoch,
                                 output bit dropped);
    int waited = 0;
    s_axil_wdata = data;
    s_axil_wstrb = strobe_bits;
    s_axil_wvalid = 1'b1;
    while (!s_axil_wready && !lite_reset_since(epoch)) begin
      lite_tick();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail("write data not accepted");
    end
    w_cycle = lite_cycle;
    lite_tick();
    s_axil_wvalid = 1'b0;
    s_axil_wdata = ~data;
    s_axil_wstrb = ~strobe_bits;
    dropped = lite_reset_since(epoch);
  endtask

  task automatic lite_write_response(input int delay, input int epoch, output bit dropped);
    int waited = 0;
    repeat (delay)
      lite_tick();
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid && !lite_reset_since(epoch)) begin
      lite_tick();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail("no write response");
    end
    dropped = lite_reset_since(epoch);
    if (!dropped && s_axil_bresp != 2'b00)
      fail($sformatf("write response 0x%0x, expected OKAY", s_axil_bresp));
    lite_tick();
    s_axil_bready = 1'b0;
    dropped = dropped || lite_reset_since(epoch);
  endtask

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe_bits);
    case (addr)
      REG_CTRL: if (strobe_bits[0]) shadow_ctrl = {30'b0, data[1:0]};
      REG_IRQ_EN: if (strobe_bits[0]) shadow_irq_en = {25'b0, data[6:1], 1'b0};
      REG_REFINE: if (strobe_bits[0]) shadow_refine = {30'b0, data[1:0]};
      REG_GRID: begin
        if (strobe_bits[0] && data[5:0] >= 8 && data[5:0] <= 32)
          shadow_grid[5:0] = data[5:0];
        if (strobe_bits[1] && data[13:8] >= 8 && data[13:8] <= 32)
          shadow_grid[13:8] = data[13:8];
      end
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow_ctrl = '0;
    shadow_irq_en = '0;
    shadow_grid = GRID_RESET;
    shadow_refine = REFINE_RESET;
    shadow_start = 1'b0;
  endfunction

  function automatic logic [31:0] ctrl_expected();
    return shadow_ctrl | (shadow_start ? CTRL_START : 32'h0);
  endfunction

  // Write with W held back by data_delay lite cycles after AW (AW held back when negative)
  // A write of CTRL.START counts as armed from its start, because the core may see the bit as soon as
  // the slave takes the write.
  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe_bits,
                            input int data_delay, input int response_delay, output bit dropped);
    bit address_dropped;
    bit data_dropped;
    bit response_dropped;
    bit start_write;
    int epoch;
    lite_align();
    epoch = lite_resets;
    start_write = addr == REG_CTRL && strobe_bits[0] && data[2];
    if (start_write) begin
      start_writes_open = start_writes_open + 1;
      start_armed = 1'b1;
    end
    fork
      begin
        if (data_delay < 0)
          repeat (-data_delay) lite_tick();
        if (!lite_reset_since(epoch))
          lite_address_write(addr, epoch, address_dropped);
      end
      begin
        if (data_delay > 0)
          repeat (data_delay) lite_tick();
        if (!lite_reset_since(epoch))
          lite_data_write(data, strobe_bits, epoch, data_dropped);
      end
    join
    dropped = lite_reset_since(epoch);
    if (!dropped) begin
      lite_write_response(response_delay, epoch, response_dropped);
      dropped = response_dropped;
    end
    if (dropped) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
    end else begin
      shadow_write(addr, data, strobe_bits);
      if (start_write)
        shadow_start = 1'b1;
    end
    if (start_write)
      start_writes_open = start_writes_open - 1;
  endtask

  task automatic lite_read(input logic [11:0] addr, input int response_delay, output logic [31:0] data, output bit dropped);
    int waited = 0;
    int epoch;
    data = '0;
    lite_align();
    epoch = lite_resets;
    s_axil_araddr = addr;
    s_axil_arprot = 3'($urandom);
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready && !lite_reset_since(epoch)) begin
      lite_tick();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("read address 0x%03x not accepted", addr));
    end
    ar_cycle = lite_cycle;
    ar_time = now_ns() + period_ns / 2.0;
    lite_tick();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = ~addr;
    s_axil_arprot = ~s_axil_arprot;
    repeat (response_delay)
      lite_tick();
    s_axil_rready = 1'b1;
    waited = 0;
    while (!s_axil_rvalid && !lite_reset_since(epoch)) begin
      lite_tick();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("no read response from 0x%03x", addr));
    end
    dropped = lite_reset_since(epoch);
    if (!dropped) begin
      data = s_axil_rdata;
      if (s_axil_rresp != 2'b00)
        fail($sformatf("read response 0x%0x from 0x%03x, expected OKAY", s_axil_rresp, addr));
    end
    lite_tick();
    s_axil_rready = 1'b0;
    dropped = dropped || lite_reset_since(epoch);
  endtask

  // Register access server
  // Route plain register accesses through one process, so that the master is compiled once and two
  // branches of a fork never drive the bus together.
  bit access_claimed = 1'b0;
  bit access_pending = 1'b0;
  bit access_write = 1'b0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_data = '0;
  bit access_dropped = 1'b0;

  initial forever begin
    wait (access_pending);
    if (access_write)
      lite_write(access_addr, access_data, 4'hF, 0, 0, access_dropped);
    else
      lite_read(access_addr, 0, access_data, access_dropped);
    access_pending = 1'b0;
  end

  task automatic access_register(input bit write, input logic [11:0] addr, inout logic [31:0] data, output bit dropped);
    while (access_claimed)
      tick();
    access_claimed = 1'b1;
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_pending = 1'b1;
    wait (!access_pending);
    data = access_data;
    dropped = access_dropped;
    access_claimed = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bit dropped;
    logic [31:0] value = data;
    access_register(1'b1, addr, value, dropped);
    if (dropped)
      fail($sformatf("write to 0x%03x dropped", addr));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit dropped;
    logic [31:0] value = '0;
    access_register(1'b0, addr, value, dropped);
    data = value;
    if (dropped)
      fail($sformatf("read of 0x%03x dropped", addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, value));
  endtask

  // Compare CTRL with the shadow, START included only where the bench knows it
  task automatic expect_ctrl(input string what);
    logic [31:0] data;
    read_register(REG_CTRL, data);
    if (start_known ? data !== ctrl_expected() : (data & ~CTRL_START) !== shadow_ctrl)
      fail($sformatf("%s: CTRL reads 0x%08x, expected 0x%08x", what, data, ctrl_expected()));
  endtask

  // Write CTRL.START and keep ENABLE and PRIO
  task automatic start_job();
    write_register(REG_CTRL, shadow_ctrl | CTRL_START);
  endtask

  // Case vectors
  task automatic read_words(input string name);
    for (int index = 0; index < CASE_WORDS; index++)
      next_words[index] = '0;
    $readmemh({"tests/cases/", name, ".txt"}, next_words);
    if (next_words[CASE_MARKER] != MARKER)
      fail($sformatf("tests/cases/%s.txt is missing or short", name));
    next_name = name;
    next_corners = {next_words[4][15:0], next_words[3], next_words[2], next_words[1], next_words[0]};
  endtask

  // Load the pixels of the case last read, and check them against its checksum
  task automatic load_pixels();
    logic [31:0] sum;
    for (int index = 0; index < BEATS; index++)
      pixels[index] = '0;
    $readmemh({"tests/cases/", next_name, ".hex"}, pixels);
    sum = '0;
    for (int index = 0; index < BEATS; index++)
      sum = sum + pixels[index][31:0] + pixels[index][63:32];
    if (sum != next_words[CASE_CHECKSUM])
      fail($sformatf("tests/cases/%s.hex is missing or damaged", next_name));
  endtask

  task automatic take_words();
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = next_words[index];
    case_name = next_name;
    case_corners = next_corners;
    case_cols = int'(case_words[CASE_GRID][5:0]);
    case_rows = int'(case_words[CASE_GRID][13:8]);
  endtask

  task automatic load_case(input string name);
    read_words(name);
    load_pixels();
    take_words();
  endtask

  function automatic logic [31:0] case_row(input int row);
    return case_words[CASE_ROWS + row];
  endfunction

  function automatic bit case_walks();
    return case_words[CASE_FLAGS][FLAG_WALK];
  endfunction

  // Pixel and corner drivers
  // Send pixels[first] to pixels[last], with tlast on beat tlast_beat and every beat past 6143 inverted.
  // A beat counts as sent when the strobe has seen it taken. Unless through_reset is set, rst_n ends the
  // stream.
  task automatic send_beats(input int first, input int last, input int tlast_beat, input int gap_percent,
                            input bit through_reset, output bit aborted);
    int waited;
    int taken;
    aborted = 1'b0;
    align();
    for (int beat = first; beat <= last; beat++) begin
      while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        s_axis_pix_tvalid = 1'b0;
        tick();
      end
      s_axis_pix_tdata = beat < BEATS ? pixels[beat] : ~pixels[beat % BEATS];
      s_axis_pix_tlast = (beat == tlast_beat);
      s_axis_pix_tvalid = 1'b1;
      taken = pixel_handshakes;
      waited = 0;
      do begin
        tick();
        waited = waited + 1;
        if (waited > PORT_TIMEOUT)
          fail($sformatf("pixel beat %0d of %s not accepted", beat, case_name));
      end while (pixel_handshakes == taken && (rst_n || through_reset));
      if (pixel_handshakes == taken) begin
        aborted = 1'b1;
        break;
      end
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  // Send a region from beat first, after a framing fault that the loader must drop
  task automatic feed_pixels(input int first, input int gap_percent, input int tlast_fault, output bit aborted);
    aborted = 1'b0;
    if (tlast_fault == TLAST_EARLY)
      send_beats(0, EARLY_TLAST_BEAT, EARLY_TLAST_BEAT, gap_percent, 1'b0, aborted);
    else if (tlast_fault == TLAST_MISSING)
      send_beats(0, LATE_TLAST_BEAT, LATE_TLAST_BEAT, gap_percent, 1'b0, aborted);
    if (!aborted)
      send_beats(first, BEATS - 1, BEATS - 1, gap_percent, 1'b0, aborted);
  endtask

  task automatic feed_corner(input logic [143:0] word, output bit aborted);
    int waited = 0;
    int taken;
    align();
    corner_data = word;
    corner_valid = 1'b1;
    taken = corner_handshakes;
    do begin
      tick();
      waited = waited + 1;
      if (waited > PORT_TIMEOUT)
        fail($sformatf("corner word of %s not accepted", case_name));
    end while (corner_handshakes == taken && rst_n);
    aborted = corner_handshakes == taken;
    corner_valid = 1'b0;
  endtask

  // Offer a corner word for the given cycles and fail if the port takes it
  task automatic offer_corner_refused(input logic [143:0] word, input int cycles, input string what);
    int taken;
    align();
    corner_data = word;
    corner_valid = 1'b1;
    taken = corner_handshakes;
    ticks(cycles);
    corner_valid = 1'b0;
    if (corner_handshakes != taken)
      fail({"corner word taken ", what});
  endtask

  // Offer a beat of the next region until the job has sent its last beat
  task automatic offer_next_region();
    align();
    s_axis_pix_tdata = 64'hA5A5_5A5A_C3C3_3C3C;
    s_axis_pix_tlast = 1'b0;
    s_axis_pix_tvalid = 1'b1;
    forever begin
      if (s_axis_pix_tready)
        fail("pixel port took a beat after beat 6143 or while a job ran");
      if (!rst_n || (m_axis_mod_tvalid && m_axis_mod_tready && m_axis_mod_tlast))
        break;
      tick();
    end
    s_axis_pix_tvalid = 1'b0;
  endtask

  // Job flow
  typedef struct {
    int corner_at;
    int start_at;
    bit decoy;
    int gap_percent;
    int tlast_fault;
    bit next_region;
    int sink;
    bit prio;
    bit prio_toggle;
  } job_options_t;

  function automatic job_options_t plain_job();
    job_options_t options;
    options.corner_at = 0;
    options.start_at = 0;
    options.decoy = 1'b0;
    options.gap_percent = 0;
    options.tlast_fault = TLAST_GOOD;
    options.next_region = 1'b1;
    options.sink = SINK_READY;
    options.prio = 1'b0;
    options.prio_toggle = 1'b0;
    return options;
  endfunction

  logic [15:0] jobs_before = '0;

  task automatic prepare_job(input bit prio);
    logic [31:0] data;
    write_register(REG_STATUS, STATUS_EVENTS);
    write_register(REG_GRID, case_words[CASE_GRID]);
    write_register(REG_REFINE, case_words[CASE_REFINE]);
    write_register(REG_CTRL, CTRL_ENABLE | (prio ? CTRL_PRIO : 0));
    read_register(REG_JOBS, data);
    jobs_before = data[15:0];
    beat_count = 0;
    region_beats = 0;
    job_walks = case_walks();
  endtask

  // Feed the region and the corner word after START, and probe BUSY while the job runs
  task automatic feed_job(input job_options_t options);
    bit pixels_done = 1'b0;
    bit corner_done = 1'b0;
    bit pixels_aborted;
    bit corner_aborted;
    sink_mode = options.sink;
    sink_hold = 0;
    sink_holds_done = 0;
    sink_hold_at = case_rows - 1;
    sink_release = 1'b0;
    fork
      begin
        feed_pixels(0, options.gap_percent, options.tlast_fault, pixels_aborted);
        pixels_done = 1'b1;
        if (options.next_region && case_walks())
          offer_next_region();
      end
      begin
        int taken;
        if (options.decoy)
          offer_corner_refused(~case_corners, 200, "before CTRL.START");
        while (region_beats < options.start_at)
          tick();
        start_job();
        while (region_beats < options.corner_at)
          tick();
        feed_corner(case_corners, corner_aborted);
        corner_done = 1'b1;

        // Offer another word and check the port holds it off until the job has ended
        if (options.decoy) begin
          align();
          corner_data = ~case_corners;
          corner_valid = 1'b1;
          taken = corner_handshakes;
          while (case_walks() && beat_count < case_rows && rst_n)
            tick();
          ticks(50);
          corner_valid = 1'b0;
          if (corner_handshakes != taken)
            fail("a second corner word taken after one CTRL.START");
        end
      end
      begin
        logic [31:0] data;
        bit dropped;
        wait (pixels_done && corner_done);
        window_from = cycle + 3;
        window_on = case_walks();
        if (case_walks()) begin
          ticks(REGION_EDGES + 10);
          data = '0;
          access_register(1'b0, REG_STATUS, data, dropped);
          if (!dropped && rst_n && beat_count < case_rows && !data[STATUS_BUSY])
            fail("STATUS.BUSY low while the job runs");
        end
      end
      begin
        if (options.prio_toggle) begin
          wait (pixels_done && corner_done);
          while (beat_count < case_rows) begin
            write_register(REG_CTRL, CTRL_ENABLE | ($urandom_range(0, 1) != 0 ? CTRL_PRIO : 0));
            ticks($urandom_range(2, 30));
          end
        end
      end
    join
  endtask

  task automatic wait_done(output logic [31:0] status);
    int waited = 0;
    status = '0;
    while (!status[STATUS_DONE]) begin
      read_register(REG_STATUS, status);
      waited = waited + 1;
      if (waited > DONE_TIMEOUT)
        fail($sformatf("STATUS.DONE of %s never set", case_name));
    end

    // A job without a walk ends where the bench cannot see it
    if (!case_walks()) begin
      corner_held = 1'b0;
      frame_complete = 1'b0;
    end
  endtask

  task automatic wait_beats(input int count);
    int waited = 0;
    while (beat_count < count) begin
      tick();
      waited = waited + 1;
      if (waited > PORT_TIMEOUT)
        fail($sformatf("%s sent %0d of %0d beats", case_name, beat_count, count));
    end
  endtask

  // Wait for the edge that takes the last module beat
  task automatic wait_last_beat();
    int waited = 0;
    while (!(m_axis_mod_tvalid && m_axis_mod_tready && m_axis_mod_tlast)) begin
      tick();
      waited = waited + 1;
      if (waited > PORT_TIMEOUT)
        fail("last module beat never came");
    end
  endtask

  // Check everything a finished job shows
  task automatic check_job();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] walk_cycles;
    logic [31:0] conflicts;
    int rows_expected;

    rows_expected = case_walks() ? case_rows : 0;
    if (case_walks())
      wait_beats(case_rows);
    wait_done(status);
    ticks(60);
    if (beat_count != rows_expected)
      fail($sformatf("%s sent %0d beats, expected %0d", case_name, beat_count, rows_expected));

    // Compare status events
    read_register(REG_STATUS, status);
    expected = case_words[CASE_EVENTS] | (32'h1 << STATUS_DONE);
    if (status !== expected)
      fail($sformatf("%s: STATUS 0x%02x, expected 0x%02x", case_name, status, expected));

    // Compare the fitted homography and the edge count
    if (case_words[CASE_FLAGS][FLAG_H]) begin
      int wrong = 0;
      for (int index = 0; index < 8; index++) begin
        read_register(REG_H0 + 12'(4 * index), data);
        if (data !== case_words[CASE_H + index]) begin
          $display("bench: %s H%0d 0x%08x, expected 0x%08x", case_name, index, data, case_words[CASE_H + index]);
          wrong = wrong + 1;
        end
      end
      if (wrong > 0) begin
        read_register(REG_EDGES, data);
        fail($sformatf("%s: %0d of the H registers differ from the model (EDGES %0d, model %0d)", case_name, wrong,
                       data, case_words[CASE_EDGES]));
      end
    end
    if (case_words[CASE_FLAGS][FLAG_EDGES])
      expect_register(REG_EDGES, case_words[CASE_EDGES], {case_name, " edge count"});

    // Compare the module beats, listing them all at the first difference
    for (int row = 0; row < rows_expected; row++)
      if (beat_data[row] !== case_row(row)) begin
        for (int listed = 0; listed < rows_expected; listed++)
          $display("bench: %s row %2d: beat 0x%08x, expected 0x%08x", case_name, listed, beat_data[listed], case_row(listed));
        break;
      end
    for (int row = 0; row < rows_expected; row++) begin
      if (beat_data[row] !== case_row(row))
        fail($sformatf("%s row %0d: beat 0x%08x, expected 0x%08x (differs 0x%08x)", case_name, row,
                       beat_data[row], case_row(row), beat_data[row] ^ case_row(row)));
      if (!beat_user[row])
        fail($sformatf("%s row %0d: tuser low", case_name, row));
      if (beat_last[row] != (row == rows_expected - 1))
        fail($sformatf("%s row %0d: tlast %0d", case_name, row, beat_last[row]));
    end

    expect_register(REG_JOBS, {16'b0, jobs_before + 16'd1}, {case_name, " job count"});
    expect_ctrl({case_name, " CTRL after the job"});

    read_register(REG_WALK_CYCLES, walk_cycles);
    read_register(REG_CONFLICTS, conflicts);
    if (case_walks()) begin
      if (int'(walk_cycles[15:0]) < (case_cols * case_rows + LANES - 1) / LANES)
        fail($sformatf("%s: WALK_CYCLES %0d below the lane limit", case_name, walk_cycles));
      if (conflicts[15:0] > walk_cycles[15:0])
        fail($sformatf("%s: CONFLICTS %0d above WALK_CYCLES %0d", case_name, conflicts, walk_cycles));
    end
    if (case_walks())
      $display("bench: job %s passed: %0d rows, STATUS 0x%02x, WALK_CYCLES %0d, CONFLICTS %0d, %0d cycles",
               case_name, beat_count, status, walk_cycles, conflicts, last_beat_cycle - first_pixel_cycle + 1);
    else
      $display("bench: job %s passed: no beat, STATUS 0x%02x", case_name, status);
  endtask

  task automatic run_job(input string name, input job_options_t options);
    load_case(name);
    if (options.tlast_fault != TLAST_GOOD)
      case_words[CASE_EVENTS] = case_words[CASE_EVENTS] | (32'h1 << STATUS_LAST);
    prepare_job(options.prio);
    $display("bench: job %s starts", name);
    feed_job(options);
    check_job();
  endtask

  // Resets
  // Check the ready outputs fall just after the third edge of their clock that samples the reset port low, when the
  // clear asserts. The check runs beside the caller, so the reset keeps its length.
  task automatic check_core_held(input string what);
    fork
      begin
        repeat (3) @(posedge clk);
        #0.02;
        if (s_axis_pix_tready || corner_ready)
          fail($sformatf("%s: pixel or corner ready not low after the third clk edge of the reset", what));
      end
    join_none
  endtask

  task automatic check_lite_held(input string what);
    fork
      begin
        repeat (3) @(posedge lite_clk);
        #0.02;
        if (s_axil_awready || s_axil_wready || s_axil_arready)
          fail($sformatf("%s: AXI4-Lite ready outputs not low after the third lite_clk edge of the reset", what));
      end
    join_none
  endtask

  // Assert rst_n now and release it the given number of clk cycles later
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    core_assert_time = $realtime;
    check_core_held("rst_n");
    ticks(cycles);
    rst_n = 1'b1;
  endtask

  // Assert lite_rst_n now and release it at a lite edge at least the given lite cycles later
  task automatic lite_reset(input int lite_cycles);
    int clk_cycles = 0;
    lite_rst_n = 1'b0;
    lite_resets = lite_resets + 1;
    shadow_reset();
    check_lite_held("lite_rst_n");
    while (clk_cycles < 2 * lite_cycles || lite_clk) begin
      tick();
      clk_cycles = clk_cycles + 1;
    end
    lite_rst_n = 1'b1;
  endtask

  // Reset phases against the other clock: mid-cycle, 50 ps before and 50 ps after a rising clk edge, once
  // where lite_clk rises with clk and once where clk rises alone
  function automatic bit phase_shared(input int phase);
    return phase < 3;
  endfunction

  function automatic real phase_delay(input int phase);
    if (phase % 3 == 1)
      return period_ns / 2.0 - 0.05;
    if (phase % 3 == 2)
      return period_ns / 2.0 + 0.05;
    return 0.0;
  endfunction

  function automatic string phase_name(input int phase);
    string edge_kind = phase_shared(phase) ? "an edge of clk and lite_clk" : "an edge of clk alone";
    if (phase % 3 == 1)
      return {"50 ps before ", edge_kind};
    if (phase % 3 == 2)
      return {"50 ps after ", edge_kind};
    return {"half a clk cycle before ", edge_kind};
  endfunction

  // Move to the phase, counted from a falling clk edge
  task automatic phase_align(input int phase);
    tick();
    while (lite_clk == phase_shared(phase))
      tick();
    #(phase_delay(phase));
  endtask

  // Assert rst_n at a phase, hold it over the given rising clk edges and release it at a falling edge
  task automatic core_reset_phase(input int phase, input int cycles);
    phase_align(phase);
    rst_n = 1'b0;
    core_assert_time = $realtime;
    check_core_held("rst_n");
    repeat (cycles) @(posedge strobe);
    tick();
    rst_n = 1'b1;
  endtask

  task automatic lite_reset_phase(input int phase, input int lite_cycles);
    phase_align(phase);
    lite_rst_n = 1'b0;
    lite_resets = lite_resets + 1;
    shadow_reset();
    check_lite_held("lite_rst_n");
    repeat (lite_cycles) begin
      do
        @(posedge strobe);
      while (lite_clk);
    end
    tick();
    lite_rst_n = 1'b1;
  endtask

  task automatic check_core_cleared(input string what);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if (data[STATUS_BUSY])
      fail({what, ": STATUS.BUSY set after rst_n"});
    expect_register(REG_EDGES, 0, {what, ": EDGES after rst_n"});
    expect_register(REG_JOBS, 0, {what, ": JOBS after rst_n"});
    expect_register(REG_CONFLICTS, 0, {what, ": CONFLICTS after rst_n"});
    expect_register(REG_WALK_CYCLES, 0, {what, ": WALK_CYCLES after rst_n"});
    for (int index = 0; index < 8; index++)
      expect_register(REG_H0 + 12'(4 * index), 0, {what, ": H after rst_n"});
  endtask

  task automatic check_lite_registers(input string what);
    expect_ctrl({what, ": CTRL"});
    expect_register(REG_IRQ_EN, shadow_irq_en, {what, ": IRQ_EN"});
    expect_register(REG_GRID, shadow_grid, {what, ": GRID"});
    expect_register(REG_REFINE, shadow_refine, {what, ": REFINE"});
  endtask

  task automatic check_lite_reset_values(input string what);
    logic [31:0] data;
    expect_register(REG_ID, ID_VALUE, {what, ": ID"});
    expect_register(REG_CTRL, 0, {what, ": CTRL"});
    expect_register(REG_IRQ_EN, 0, {what, ": IRQ_EN"});
    expect_register(REG_GRID, GRID_RESET, {what, ": GRID"});
    expect_register(REG_REFINE, REFINE_RESET, {what, ": REFINE"});
    read_register(REG_STATUS, data);
    if ((data & STATUS_EVENTS) != 0)
      fail($sformatf("%s: STATUS 0x%02x after lite_rst_n", what, data));
    if (irq)
      fail({what, ": irq high after lite_rst_n"});
  endtask

  // Apply one reset with test_mode high, so that its port drives the clear without the synchronizer
  // The reset falls 0.5 ns after a falling clk edge and the ready outputs are read 0.25 ns before the next
  // rising edge, so only a direct clear can have lowered them.
  task automatic reset_in_test_mode(input bit lite);
    int waited = 0;
    string port = lite ? "lite_rst_n" : "rst_n";
    $display("bench: %s with test_mode high", port);
    write_register(REG_CTRL, CTRL_ENABLE);

    // Wait for the idle ports to be ready
    while (lite ? !(s_axil_awready && s_axil_wready && s_axil_arready) : !s_axis_pix_tready) begin
      tick();
      waited = waited + 1;
      if (waited > LITE_TIMEOUT)
        fail($sformatf("ports behind %s not ready before the reset in test mode", port));
    end

    // Assert the reset between two clock edges
    if (lite)
      lite_align();
    else
      align();
    test_mode = 1'b1;
    #0.5;
    if (lite) begin
      lite_rst_n = 1'b0;
      lite_resets = lite_resets + 1;
      shadow_reset();
    end else
      rst_n = 1'b0;
    #(period_ns / 2.0 - 0.75);
    if (lite && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite ready outputs still high after lite_rst_n fell in test mode, with no clock edge between");
    if (!lite && (s_axis_pix_tready || corner_ready))
      fail("pixel port still ready after rst_n fell in test mode, with no clock edge between");

    // Release the reset, and leave test mode once the synchronizer has seen the release
    ticks(2 * RESET_CYCLES);
    if (lite) begin
      lite_align();
      lite_rst_n = 1'b1;
    end else
      rst_n = 1'b1;
    ticks(8);
    test_mode = 1'b0;
    ticks(8);
    if (lite)
      check_lite_reset_values("lite_rst_n in test mode");
    else
      check_core_cleared("rst_n in test mode");
  endtask

  // Bypass the synchronizers while the first reset asserts, so that it reaches every flop before the
  // first clock edge. A synchronizer that starts low in simulation gives no reset edge, and flops on
  // gated clocks would then keep their start values.
  // The checks start only once the reset has passed the synchronizers: their stages start in any
  // state, and until the asserted reset reaches the last one a domain can look released.
  task automatic power_on();
    #1.0;
    test_mode = 1'b1;
    #1.0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    lite_resets = lite_resets + 1;
    #1.0;
    test_mode = 1'b0;
    ticks(10);
    lite_tick();
    live = 1'b1;
    lite_tick();
    lite_rst_n = 1'b1;
    rst_n = 1'b1;
    ticks(8);
    expect_register(REG_ID, ID_VALUE, "ID after power-on reset");
  endtask

  // Read every register after both resets
  task automatic check_reset_values();
    logic [31:0] data;
    check_lite_reset_values("reset value");
    expect_register(REG_STATUS, 0, "STATUS reset value");
    expect_register(REG_EDGES, 0, "EDGES reset value");
    expect_register(REG_JOBS, 0, "JOBS reset value");
    expect_register(REG_CONFLICTS, 0, "CONFLICTS reset value");
    expect_register(REG_WALK_CYCLES, 0, "WALK_CYCLES reset value");
    for (int index = 0; index < 8; index++)
      expect_register(REG_H0 + 12'(4 * index), 0, "H reset value");
    if (s_axis_pix_tready || corner_ready || m_axis_mod_tvalid)
      fail("ports active with CTRL.ENABLE clear after reset");
  endtask

  // Tests
  task automatic test_workload();
    job_options_t options = plain_job();
    logic [31:0] walk_cycles;
    int per_lane;
    string name = "workload";
    if ($value$plusargs("case=%s", name))
      $display("bench: case %s instead of workload", name);
    run_job(name, options);
    read_register(REG_WALK_CYCLES, walk_cycles);
    per_lane = (case_cols * case_rows + LANES - 1) / LANES;
    $display("FIGURE lane_rate %0.4f", real'(per_lane) / real'(walk_cycles[15:0]));
    $display("FIGURE cycles %0d", last_beat_cycle - first_pixel_cycle + 1);
  endtask

  task automatic test_refine();
    job_options_t options = plain_job();
    options.start_at = BEATS;
    options.corner_at = BEATS;
    options.sink = SINK_RANDOM;
    run_job("refine", options);
  endtask

  task automatic test_edges();
    job_options_t options = plain_job();
    run_job("edges_beyond", options);
    options.corner_at = 3000;
    run_job("edges_near", options);

    // Sample the timing column past the bottom edge, where the tile of row 11 gives the threshold
    // Glare fills tile row 9 of that column, so a sample that took any other tile row would read dark.
    options.corner_at = 0;
    run_job("edges_below", options);

    // Sample the timing row past the bottom edge, the same test for the lane that walks the row
    // Lane 0 samples the timing row in a refinement round and lane 1 the timing column, so each needs its own case.
    run_job("edges_below_row", options);
  endtask

  // Run the region and expectations of the nonconvex case with other corners, which must end the same way
  task automatic run_corners(input logic [143:0] corners, input string name);
    load_case("nonconvex");
    case_name = name;
    case_corners = corners;
    prepare_job(1'b0);
    $display("bench: job %s starts", name);
    feed_job(plain_job());
    check_job();
  endtask

  task automatic test_degenerate();
    job_options_t options = plain_job();
    run_job("one_line", options);
    run_job("few_edges", options);
    run_job("nonconvex", options);
    run_job("wrong_order", options);
    run_job("tiny", options);

    // Check convex corners that the corner fit rejects at the pivot floor
    // The reference model rejects both on the 16 x 16 grid at pivot 6: a sliver from (20, 100) to (230, 100) px,
    // 1/256 px high, with a negative pivot, and a quadrilateral about 0.22 px across at (36, 23) px, with a
    // positive pivot whose exponent is 18 below that of its diagonal entry.
    run_corners(144'h19004140019008e60019000e600190001400, "sliver");
    run_corners(144'h05cd8240205cd8243b05c04243b05c002400, "small_square");
  endtask

  task automatic test_backpressure();
    job_options_t options = plain_job();
    options.sink = SINK_PRESSURE;
    options.gap_percent = 30;
    run_job("workload", options);
    if (sink_holds_done != 2)
      fail("the long m_axis_mod_tready holds did not happen during the walk");
  endtask

  // Read what a finished job shows as one line
  task automatic job_outcome(output string outcome);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    outcome = $sformatf("STATUS 0x%02x", data);
    read_register(REG_EDGES, data);
    outcome = {outcome, $sformatf(", EDGES %0d, H", data)};
    for (int index = 0; index < 8; index++) begin
      read_register(REG_H0 + 12'(4 * index), data);
      outcome = {outcome, $sformatf(" %08x", data)};
    end
    outcome = {outcome, ", rows"};
    for (int row = 0; row < beat_count && row < 64; row++)
      outcome = {outcome, $sformatf(" %08x", beat_data[row])};
  endtask

  task automatic test_prio();
    job_options_t options = plain_job();
    logic [31:0] status;
    string outcomes [0:1];
    options.prio = 1'b1;
    run_job("prio", options);
    options.prio = 1'b0;
    options.prio_toggle = 1'b1;
    run_job("prio", options);

    // Fit 15 grid rows to the 20 drawn ones under each PRIO, and compare the outcomes
    // The timing column then changes colour every three samples, so lane 1 finds column edges as close as
    // three cycles apart, while its edge engine still works on the one before.
    for (int prio = 1; prio >= 0; prio--) begin
      load_case("prio");
      case_words[CASE_GRID][13:8] = 6'd15;
      case_rows = 15;
      options = plain_job();
      options.prio = prio[0];
      prepare_job(prio[0]);
      $display("bench: prio region with 15 grid rows, PRIO %0d", prio);
      feed_job(options);
      wait_beats(case_rows);
      wait_done(status);
      ticks(60);
      if (beat_count != case_rows || !beat_last[case_rows - 1])
        fail($sformatf("prio region with 15 grid rows sent %0d beats", beat_count));
      job_outcome(outcomes[prio]);
      $display("bench: %s", outcomes[prio]);
    end
    if (outcomes[0] != outcomes[1])
      fail("the outcome of the 15-row job depends on CTRL.PRIO");
  endtask

  // Early tlast, with the corner word taken during the dropped beats and kept
  task automatic test_rect();
    job_options_t options = plain_job();
    options.corner_at = 2500;
    options.decoy = 1'b1;
    options.gap_percent = 20;
    options.tlast_fault = TLAST_EARLY;
    options.sink = SINK_RANDOM;
    run_job("rect", options);
    if (frames_dropped != 1)
      fail($sformatf("the bench saw %0d dropped regions, expected 1", frames_dropped));
  endtask

  // Job settings written after the pixels, during a job and after START
  task automatic test_settings();
    job_options_t options = plain_job();
    logic [31:0] data;
    logic [143:0] corners;
    bit aborted;
    bit corner_aborted;
    int taken;
    int first_taken;
    int end_cycle;
    int corner_taken_at;

    // Run a small job and send the next region as soon as the job has ended
    $display("bench: tiny job, then the next region at once");
    load_case("tiny");
    prepare_job(1'b0);
    options.next_region = 1'b0;
    feed_job(options);
    read_words("rect");
    load_pixels();
    fork
      begin
        wait_last_beat();
        end_cycle = cycle;
        taken = pixel_handshakes;
        fork
          send_beats(0, BEATS - 1, BEATS - 1, 0, 1'b0, aborted);
          begin
            wait (pixel_handshakes != taken);
            first_taken = cycle;
          end
        join
        $display("bench: next region started %0d cycles after the last module beat", first_taken - end_cycle);
      end
      check_job();
    join

    // Offer the corner word before START, then write the settings some microseconds after the pixels
    take_words();
    write_register(REG_STATUS, STATUS_EVENTS);
    read_register(REG_JOBS, data);
    jobs_before = data[15:0];
    beat_count = 0;
    $display("bench: region of %s loaded, corner word offered, settings written 5 us later", case_name);
    align();
    taken = corner_handshakes;
    corner_data = case_corners;
    corner_valid = 1'b1;
    s_axis_pix_tdata = 64'hA5A5_5A5A_C3C3_3C3C;
    s_axis_pix_tvalid = 1'b1;
    ticks(600);
    write_register(REG_GRID, case_words[CASE_GRID]);
    write_register(REG_REFINE, case_words[CASE_REFINE]);
    ticks(120);
    read_register(REG_STATUS, data);
    corner_valid = 1'b0;
    s_axis_pix_tvalid = 1'b0;
    if (corner_handshakes != taken)
      fail("corner word taken before CTRL.START");
    if (data[STATUS_BUSY] || beat_count != 0)
      fail($sformatf("a job started before CTRL.START (STATUS 0x%02x, %0d beats)", data, beat_count));
    start_job();
    feed_corner(case_corners, corner_aborted);

    // Write the next job's settings and START while this job runs
    read_words("prio");
    corners = next_corners;
    ticks(100);
    write_register(REG_GRID, next_words[CASE_GRID]);
    write_register(REG_REFINE, next_words[CASE_REFINE]);
    start_job();
    expect_ctrl("CTRL with START written while a job runs");
    if (beat_count >= case_rows)
      fail("the job ended before the settings of the next one were written");
    $display("bench: settings of %s and START written while %s runs", next_name, case_name);
    load_pixels();
    fork
      begin
        feed_corner(corners, corner_aborted);
        corner_taken_at = corner_cycle;
      end
      begin
        wait_last_beat();
        end_cycle = cycle;
        region_beats = 0;
        send_beats(0, BEATS - 1, BEATS - 1, 0, 1'b0, aborted);
      end
      begin
        check_job();
        write_register(REG_STATUS, STATUS_EVENTS);
        read_register(REG_JOBS, data);
        jobs_before = data[15:0];
        take_words();
        beat_count = 0;
      end
    join
    if (corner_taken_at <= end_cycle + 1)
      fail($sformatf("next corner word taken in cycle %0d, before the job ended in cycle %0d", corner_taken_at,
                     end_cycle + 1));
    check_job();

    // Rewrite GRID and REFINE after START and before the corner word
    $display("bench: GRID and REFINE rewritten after START");
    load_case("tiny");
    write_register(REG_STATUS, STATUS_EVENTS);
    write_register(REG_GRID, 32'h0000_1010);
    write_register(REG_REFINE, 3);
    start_job();
    write_register(REG_GRID, case_words[CASE_GRID]);
    write_register(REG_REFINE, case_words[CASE_REFINE]);
    read_register(REG_JOBS, data);
    jobs_before = data[15:0];
    beat_count = 0;
    region_beats = 0;
    job_walks = case_walks();
    feed_corner(case_corners, corner_aborted);

    // Write START again while the word waits for its region, and check the port takes no second word
    // Wait first, because START reads 1 for a few cycles after the take and a write of 1 then does nothing.
    $display("bench: START written again while a corner word waits for its region");
    ticks(10);
    start_job();
    offer_corner_refused(~case_corners, 200, "while the last word waits for its region");
    feed_pixels(0, 0, TLAST_GOOD, aborted);
    check_job();
  endtask

  int same_cycle_seen = 0;

  // Same-cycle write and read of GRID
  task automatic write_while_reading(input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] expected;
    bit write_dropped;
    bit read_dropped;
    read_register(REG_GRID, old_value);
    fork
      lite_write(REG_GRID, value, 4'hF, 0, 0, write_dropped);
      lite_read(REG_GRID, 0, data, read_dropped);
    join
    expected = (ar_cycle <= (aw_cycle > w_cycle ? aw_cycle : w_cycle)) ? old_value : shadow_grid;
    if (data !== expected)
      fail($sformatf("GRID read with a write: 0x%08x, expected 0x%08x (AW %0d, W %0d, AR %0d)",
                     data, expected, aw_cycle, w_cycle, ar_cycle));
    if (aw_cycle == ar_cycle && w_cycle == ar_cycle)
      same_cycle_seen = same_cycle_seen + 1;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [0:9];
    logic [11:0] read_only [0:4];
    bit dropped;
    job_options_t options = plain_job();

    $display("bench: reset values");
    check_reset_values();

    // Check unmapped addresses and aliases
    $display("bench: unmapped addresses");
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h060, 12'h0FC, 12'h104, 12'h404, 12'h810, 12'hC14, 12'hFFC};
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 0, "unmapped read");
    end
    check_lite_reset_values("after unmapped writes");

    // Check read-only registers ignore writes
    $display("bench: read-only registers");
    read_only = '{REG_ID, REG_EDGES, REG_JOBS, REG_CONFLICTS, REG_WALK_CYCLES};
    foreach (read_only[index]) begin
      read_register(read_only[index], data);
      write_register(read_only[index], ~data);
      expect_register(read_only[index], data, "read-only register after a write");
    end
    for (int index = 0; index < 8; index++) begin
      write_register(REG_H0 + 12'(4 * index), 32'h1234_5678 + index);
      expect_register(REG_H0 + 12'(4 * index), 0, "H after a write");
    end
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 0, "STATUS after writing ones while idle");

    // Check field widths of the RW registers
    $display("bench: read-write registers");
    write_register(REG_CTRL, 32'hFFFF_FFF8);
    expect_register(REG_CTRL, 0, "CTRL unused bits");
    write_register(REG_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_EN, 32'h0000_007E, "IRQ_EN");
    write_register(REG_IRQ_EN, 0);
    write_register(REG_REFINE, 32'hFFFF_FFFF);
    expect_register(REG_REFINE, 3, "REFINE");
    write_register(REG_REFINE, 0);
    expect_register(REG_REFINE, 0, "REFINE");

    // Check GRID field limits
    $display("bench: GRID limits");
    write_register(REG_GRID, 32'h0000_1410);
    expect_register(REG_GRID, 32'h0000_1410, "GRID 16 x 20");
    write_register(REG_GRID, 32'hFFFF_FFFF);
    expect_register(REG_GRID, 32'h0000_1410, "GRID after 63 x 63");
    write_register(REG_GRID, 32'h0000_2008);
    expect_register(REG_GRID, 32'h0000_2008, "GRID 8 x 32");
    write_register(REG_GRID, 32'h0000_2107);
    expect_register(REG_GRID, 32'h0000_2008, "GRID after 7 x 33");
    write_register(REG_GRID, 32'h0000_0820);
    expect_register(REG_GRID, 32'h0000_0820, "GRID 32 x 8");
    write_register(REG_GRID, 32'h0000_0021);
    expect_register(REG_GRID, 32'h0000_0820, "GRID after 33 x 0");
    write_register(REG_GRID, 32'h0000_0C07);
    expect_register(REG_GRID, 32'h0000_0C20, "GRID after 7 x 12");
    write_register(REG_GRID, 32'h0000_D0C9);
    expect_register(REG_GRID, 32'h0000_1009, "GRID 9 x 16 with unused bits set");

    // Check write strobes
    $display("bench: write strobes");
    lite_write(REG_GRID, 32'h0000_0C14, 4'b0001, 0, 0, dropped);
    expect_register(REG_GRID, 32'h0000_1014, "GRID with strobe 0001");
    lite_write(REG_GRID, 32'h0000_0C14, 4'b0010, 0, 0, dropped);
    expect_register(REG_GRID, 32'h0000_0C14, "GRID with strobe 0010");
    lite_write(REG_GRID, 32'h0000_2020, 4'b0000, 0, 0, dropped);
    expect_register(REG_GRID, 32'h0000_0C14, "GRID with strobe 0000");
    lite_write(REG_CTRL, 32'h0000_0002, 4'b1110, 0, 0, dropped);
    expect_register(REG_CTRL, 0, "CTRL with strobe 1110");
    lite_write(REG_CTRL, CTRL_START, 4'b1110, 0, 0, dropped);
    expect_register(REG_CTRL, 0, "CTRL with START and strobe 1110");
    lite_write(REG_IRQ_EN, 32'h0000_00FE, 4'b0001, 0, 0, dropped);
    expect_register(REG_IRQ_EN, 32'h0000_007E, "IRQ_EN with strobe 0001");
    lite_write(REG_REFINE, 32'h0000_0103, 4'b1110, 0, 0, dropped);
    expect_register(REG_REFINE, 0, "REFINE with strobe 1110");

    // Check AW before W, W before AW, and late bready and rready
    $display("bench: channel order");
    lite_write(REG_GRID, 32'h0000_1818, 4'hF, 3, 0, dropped);
    expect_register(REG_GRID, 32'h0000_1818, "GRID written AW first");
    lite_write(REG_GRID, 32'h0000_1A0E, 4'hF, -3, 4, dropped);
    lite_read(REG_GRID, 5, data, dropped);
    if (data !== 32'h0000_1A0E)
      fail($sformatf("GRID written W first reads 0x%08x", data));

    // Check a write and a read of one register in the same cycle
    $display("bench: write and read together");
    for (int attempt = 0; attempt < 6; attempt++)
      write_while_reading(attempt[0] ? 32'h0000_2020 : 32'h0000_0C14);
    if (same_cycle_seen == 0)
      fail("the slave never took a write and a read in the same cycle");
    $display("bench: %0d of 6 write and read pairs taken in the same cycle", same_cycle_seen);

    // Check START stays set with ENABLE clear and ignores writes of 0 and of 1 while set
    $display("bench: CTRL.START");
    write_register(REG_CTRL, CTRL_START);
    expect_register(REG_CTRL, CTRL_START, "CTRL after writing START");
    write_register(REG_CTRL, 0);
    expect_register(REG_CTRL, CTRL_START, "CTRL after writing 0 with START set");
    write_register(REG_CTRL, CTRL_START | CTRL_PRIO);
    expect_register(REG_CTRL, CTRL_START | CTRL_PRIO, "CTRL after writing START twice");
    offer_corner_refused(~144'h0, 200, "with CTRL.ENABLE clear");
    expect_register(REG_CTRL, CTRL_START | CTRL_PRIO, "CTRL after a corner word offered with ENABLE clear");
    write_register(REG_CTRL, 0);

    // Run a job with tlast missing on beat 6143, changing CTRL and GRID during the walk
    $display("bench: job with register writes during the walk, START pending from before");
    write_register(REG_IRQ_EN, 0);
    load_case("workload");
    prepare_job(1'b0);
    options.tlast_fault = TLAST_MISSING;
    options.next_region = 1'b0;
    fork
      feed_job(options);
      begin
        wait (beat_count >= 4);
        write_register(REG_CTRL, CTRL_ENABLE | CTRL_PRIO);
        write_register(REG_GRID, 32'h0000_0C14);
        write_register(REG_REFINE, 1);
        write_register(REG_CTRL, 0);
        if (beat_count >= case_rows)
          fail("the walk ended before the CTRL writes");
      end
    join
    case_words[CASE_EVENTS] = case_words[CASE_EVENTS] | (32'h1 << STATUS_LAST);
    check_job();
    if (frames_dropped != 1)
      fail($sformatf("the bench saw %0d dropped regions, expected 1", frames_dropped));
    expect_register(REG_CTRL, 0, "CTRL after the job");
    expect_register(REG_GRID, 32'h0000_0C14, "GRID after the job");

    // Check no new region is taken with ENABLE clear
    s_axis_pix_tdata = pixels[0];
    s_axis_pix_tvalid = 1'b1;
    corner_data = case_corners;
    corner_valid = 1'b1;
    repeat (200) begin
      tick();
      if (s_axis_pix_tready || corner_ready)
        fail("pixel or corner port ready with CTRL.ENABLE clear");
    end
    s_axis_pix_tvalid = 1'b0;
    corner_valid = 1'b0;

    // Check W1C and irq for each status bit
    $display("bench: STATUS and irq");
    read_register(REG_STATUS, status);
    for (int bit_index = 1; bit_index <= 6; bit_index++) begin
      write_register(REG_IRQ_EN, 32'h1 << bit_index);
      lite_tick();
      lite_tick();
      lite_tick();
      if (irq !== status[bit_index])
        fail($sformatf("irq %0d with IRQ_EN bit %0d and STATUS 0x%02x", irq, bit_index, status));
    end
    write_register(REG_IRQ_EN, STATUS_EVENTS);
    write_register(REG_STATUS, 0);
    expect_register(REG_STATUS, status, "STATUS after writing 0");
    write_register(REG_STATUS, 32'h1 << STATUS_DONE);
    expect_register(REG_STATUS, status & ~(32'h1 << STATUS_DONE), "STATUS after clearing DONE");
    lite_tick();
    lite_tick();
    if (!irq)
      fail("irq low with LAST set and enabled");
    write_register(REG_IRQ_EN, 32'h1 << STATUS_DONE);
    lite_tick();
    lite_tick();
    lite_tick();
    if (irq)
      fail("irq high with only a cleared bit enabled");
    write_register(REG_IRQ_EN, STATUS_EVENTS);
    write_register(REG_STATUS, 32'h1 << STATUS_LAST);
    expect_register(REG_STATUS, status & ~32'h0000_0042, "STATUS after clearing LAST");
    write_register(REG_STATUS, STATUS_EVENTS);
    expect_register(REG_STATUS, 0, "STATUS after clearing every bit");
    lite_tick();
    lite_tick();
    lite_tick();
    if (irq)
      fail("irq high after every STATUS bit was cleared");

    // Check irq rises with DONE at the end of a job
    write_register(REG_IRQ_EN, 32'h1 << STATUS_DONE);
    run_job("tiny", plain_job());
    lite_tick();
    lite_tick();
    if (!irq)
      fail("irq low after a job with DONE enabled");
    write_register(REG_STATUS, STATUS_EVENTS);
    lite_tick();
    lite_tick();
    lite_tick();
    if (irq)
      fail("irq high after DONE was cleared");
  endtask

  // Read the registers around rst_n
  // Rising clk edge k falls at (k + 0.5) periods, and lite_clk rises with the even ones. The request of
  // the synchronizer rises after the second edge that samples rst_n low, so the first lite_clk edge after
  // that edge is the first to see it. One read of JOBS is timed to take its address at that edge.
  bit reader_stop = 1'b0;

  task automatic read_through_core_reset();
    logic [11:0] addresses [0:3];
    logic [11:0] addr;
    logic [31:0] data;
    bit dropped;
    longint first_edge;
    longint seeing_edge;
    real seeing_time;
    int reads = 0;
    addresses = '{REG_JOBS, REG_GRID, REG_H0, REG_CTRL};

    // Take the address of a JOBS read at the first lite_clk edge that sees the request
    wait (core_assert_time >= 0.0);
    first_edge = longint'($floor(core_assert_time / period_ns - 0.5)) + 1;
    seeing_edge = (first_edge + 1) % 2 == 0 ? first_edge + 3 : first_edge + 2;
    seeing_time = (real'(seeing_edge) + 0.5) * period_ns;
    while (now_ns() < seeing_time - period_ns / 2.0 - 0.001)
      tick();
    lite_read(REG_JOBS, 0, data, dropped);
    if (ar_time > seeing_time + 0.001)
      $display("bench: JOBS read taken %0.2f ns after the edge that first sees the rst_n request", ar_time - seeing_time);
    if (data != 0)
      fail($sformatf("JOBS reads %0d at the first lite_clk edge that sees the rst_n request", data));

    // Read on through the reset
    while (!reader_stop) begin
      addr = addresses[reads % 4];
      read_register(addr, data);
      case (addr)
        REG_JOBS: if (data != 0)
          fail($sformatf("JOBS reads %0d during rst_n", data));
        REG_H0: if (data != 0)
          fail($sformatf("H0 reads 0x%08x during rst_n", data));
        REG_GRID: if (data !== shadow_grid)
          fail($sformatf("GRID reads 0x%08x during rst_n, expected 0x%08x", data, shadow_grid));
        default: if ((data & ~CTRL_START) !== shadow_ctrl)
          fail($sformatf("CTRL reads 0x%08x during rst_n, expected ENABLE and PRIO 0x%08x", data, shadow_ctrl));
      endcase
      reads = reads + 1;
    end
    $display("bench: JOBS read 0 at the edge %0d cycles after rst_n, then %0d reads during the reset",
             seeing_edge - first_edge + 1, reads);
  endtask

  // Reset the core alone at a phase against lite_clk, in the fit or in the walk of a job
  task automatic core_reset_in_job(input int phase, input bit in_walk);
    logic [31:0] data;
    logic [31:0] jobs_value;
    bit aborted;
    bit corner_aborted;
    string stage = "fit";

    if (in_walk)
      stage = "walk";
    $display("bench: rst_n %s, in the %s", phase_name(phase), stage);
    read_register(REG_JOBS, jobs_value);
    if (jobs_value == 0)
      fail("no job before the rst_n phase test");
    load_case("tiny");
    write_register(REG_IRQ_EN, 32'h0000_0044);
    prepare_job(1'b0);
    start_job();
    fork
      feed_pixels(0, 0, TLAST_GOOD, aborted);
      feed_corner(case_corners, corner_aborted);
    join

    // Leave START pending for the next job, which the reset must drop
    start_job();
    expect_ctrl("CTRL with START written while a job runs");
    if (in_walk)
      wait_beats(3);
    else
      ticks(200);
    expect_register(REG_JOBS, jobs_value, "JOBS before rst_n");
    if (beat_count >= case_rows)
      fail("the job ended before rst_n");
    core_assert_time = -1.0;
    reader_stop = 1'b0;
    fork
      read_through_core_reset();
      begin
        core_reset_phase(phase, RESET_CYCLES);
        ticks(30);
        reader_stop = 1'b1;
      end
    join
    core_assert_time = -1.0;

    // Check the core cleared, the registers kept and no STATUS bit set by the reset
    ticks(20);
    expect_register(REG_STATUS, 0, "STATUS after rst_n in a job");
    check_core_cleared("rst_n in a job");
    check_lite_registers("lite registers kept over rst_n in a job");

    // Run the next job
    prepare_job(1'b0);
    start_job();
    fork
      feed_pixels(0, 0, TLAST_GOOD, aborted);
      feed_corner(case_corners, corner_aborted);
    join
    jobs_before = '0;
    check_job();
  endtask

  // Reset of one domain during loading and during the walk
  task automatic test_reset_core();
    job_options_t options = plain_job();
    logic [31:0] data;
    bit aborted;
    bit corner_aborted;
    bit dropped;
    int rows_at_reset;
    int beats_at_reset;
    int paused_beats;
    int paused_word;

    // Reset the core during loading, with a corner word already taken
    $display("bench: rst_n during loading");
    write_register(REG_IRQ_EN, 32'h0000_0044);
    write_register(REG_STATUS, STATUS_EVENTS);
    load_case("workload");
    prepare_job(1'b0);
    start_job();
    fork
      feed_pixels(0, 10, TLAST_GOOD, aborted);
      feed_corner(~case_corners, corner_aborted);
      begin
        wait (region_beats >= 3000);
        tick();
        core_reset(RESET_CYCLES);
      end
    join
    if (!aborted)
      fail("region finished before rst_n");
    if (corner_aborted)
      fail("corner word not taken before rst_n");

    // Offer a read and the first beat in the first cycle after the release
    beat_count = 0;
    fork
      begin
        lite_read(REG_ID, 0, data, dropped);
        if (data !== ID_VALUE)
          fail($sformatf("ID read right after rst_n returns 0x%08x", data));
        expect_ctrl("CTRL after rst_n dropped the corner word");
        start_job();
        feed_corner(case_corners, corner_aborted);
      end
      feed_pixels(0, 0, TLAST_GOOD, aborted);
    join
    $display("bench: reloaded region after rst_n");
    check_lite_registers("lite registers kept over rst_n");
    jobs_before = '0;
    check_job();

    // Reset the core during the walk
    $display("bench: rst_n during the walk");
    prepare_job(1'b0);
    options.next_region = 1'b0;
    fork
      feed_job(options);
      begin
        wait (beat_count >= 10);
        tick();
        rows_at_reset = beat_count;
        core_reset(RESET_CYCLES);
      end
    join
    fork
      begin
        lite_read(REG_STATUS, 0, data, dropped);
        if (data != 0)
          fail($sformatf("STATUS 0x%02x after rst_n during the walk", data));
      end
      begin
        s_axis_pix_tdata = pixels[0];
        s_axis_pix_tvalid = 1'b1;
        while (!s_axis_pix_tready)
          tick();
        $display("bench: first beat after rst_n taken %0d cycles after the release", core_release);
        tick();
        s_axis_pix_tvalid = 1'b0;
      end
    join
    ticks(200);
    if (beat_count != rows_at_reset)
      fail($sformatf("%0d beats after rst_n aborted the job", beat_count - rows_at_reset));
    check_core_cleared("rst_n during the walk");
    check_lite_registers("lite registers kept over rst_n");

    // Run a whole job after the aborted one
    beat_count = 0;
    fork
      feed_pixels(1, 0, TLAST_GOOD, aborted);
      begin
        start_job();
        feed_corner(case_corners, corner_aborted);
      end
    join
    jobs_before = '0;
    check_job();

    // Pulse rst_n in mid-region and let the stream go on, so that its rest is dropped up to tlast
    $display("bench: rst_n in mid-region, stream goes on");
    load_case("prio");
    prepare_job(1'b0);
    start_job();
    frames_dropped = 0;
    fork
      send_beats(0, BEATS - 1, BEATS - 1, 0, 1'b1, aborted);
      feed_corner(~case_corners, corner_aborted);
      begin
        wait (region_beats >= BEATS / 2);
        tick();
        beats_at_reset = region_beats;
        core_reset(RESET_CYCLES);
      end
    join
    if (corner_aborted)
      fail("corner word not taken before rst_n");
    ticks(20);
    read_register(REG_STATUS, data);
    if (data != (32'h1 << STATUS_LAST))
      fail($sformatf("STATUS 0x%02x after the rest of a region cut by rst_n, expected LAST alone", data));
    if (beat_count != 0 || frames_dropped != 1)
      fail($sformatf("%0d module beats and %0d dropped regions after the cut region", beat_count, frames_dropped));
    $display("bench: %0d beats after rst_n dropped with STATUS.LAST", region_beats);
    expect_ctrl("CTRL after rst_n dropped the corner word");

    // Check the next complete region and the corner word written after the reset give the job
    start_job();
    region_beats = 0;
    fork
      send_beats(0, BEATS - 1, BEATS - 1, 0, 1'b0, aborted);
      feed_corner(case_corners, corner_aborted);
    join
    case_words[CASE_EVENTS] = case_words[CASE_EVENTS] | (32'h1 << STATUS_LAST);
    jobs_before = '0;
    check_job();

    // Pause the stream where the next word's bank phase is 2, then reset the core and send a whole region
    // The loader must start that region at phase 0. The edges_near timing row reads pixel row 0, whose words
    // would land in the wrong banks if the word counters kept the phase of the cut region.
    paused_beats = 3001;
    paused_word = 32 * (paused_beats / 128) + paused_beats % 32;
    $display("bench: rst_n with the stream paused after %0d beats, next word %0d in bank phase %0d", paused_beats,
             paused_word, paused_word % 3);
    if (paused_word % 3 == 0)
      fail("the paused stream leaves the word counters at phase 0");
    load_case("edges_near");
    prepare_job(1'b0);
    send_beats(0, paused_beats - 1, -1, 0, 1'b0, aborted);
    if (aborted || region_beats != paused_beats)
      fail($sformatf("%0d of %0d beats taken before the pause", region_beats, paused_beats));
    ticks(10);
    core_reset(RESET_CYCLES);
    ticks(20);
    start_job();
    fork
      feed_pixels(0, 0, TLAST_GOOD, aborted);
      feed_corner(case_corners, corner_aborted);
    join
    jobs_before = '0;
    check_job();

    // Reset the core alone at every phase, in the fit and in the walk
    for (int in_walk = 0; in_walk < 2; in_walk++)
      for (int phase = 0; phase < 6; phase++)
        core_reset_in_job(phase, in_walk != 0);

    // Reset the core in test mode, then run a job
    reset_in_test_mode(1'b0);
    run_job("tiny", plain_job());
  endtask

  // Reset the register domain alone at a phase against clk, in the fit or in the walk of a job
  task automatic lite_reset_in_job(input int phase, input bit in_walk);
    logic [31:0] data;
    bit aborted;
    bit corner_aborted;
    int beats_before;
    string stage = "fit";

    if (in_walk)
      stage = "walk";
    $display("bench: lite_rst_n %s, in the %s", phase_name(phase), stage);
    load_case(in_walk ? "prio" : "tiny");
    prepare_job(1'b0);
    start_job();
    fork
      feed_pixels(0, 0, TLAST_GOOD, aborted);
      feed_corner(case_corners, corner_aborted);
    join

    // Leave START pending for the next job, which the reset must clear
    start_job();
    if (in_walk)
      wait_beats(3);
    else
      ticks(200);
    beats_before = beat_count;
    lite_reset_phase(phase, RESET_CYCLES);
    if (beat_count >= case_rows)
      fail("the job ended during lite_rst_n");
    $display("bench: %0d module beats during lite_rst_n", beat_count - beats_before);

    // Check the job completes with DONE and counts, and the core no longer sees START
    check_job();
    write_register(REG_CTRL, CTRL_ENABLE);
    offer_corner_refused(case_corners, 100, "after lite_rst_n cleared CTRL.START");
  endtask

  task automatic test_reset_lite();
    job_options_t options = plain_job();
    logic [31:0] data;
    bit aborted;
    bit dropped;
    int beats_at_assert;
    int beats_limit;
    int beats_at_reset;

    // Reset the register domain during loading
    $display("bench: lite_rst_n during loading");
    load_case("workload");
    prepare_job(1'b0);
    start_job();
    fork
      begin
        feed_pixels(0, 10, TLAST_GOOD, aborted);
        feed_corner(case_corners, aborted);
      end
      begin
        wait (region_beats >= 3000);
        tick();
        beats_at_assert = region_beats;

        // Allow a beat at every clk edge up to the second one after the second lite_clk edge, after which tready
        // is low. That is five edges, or six when the next clk edge does not raise lite_clk.
        beats_limit = lite_clk ? 6 : 5;
        lite_reset(6);
        beats_at_reset = region_beats;
        if (beats_at_reset - beats_at_assert > beats_limit)
          fail($sformatf("%0d pixel beats taken after lite_rst_n asserted, at most %0d expected",
                         beats_at_reset - beats_at_assert, beats_limit));

        // Offer a read in the first lite cycle after the release
        lite_read(REG_GRID, 0, data, dropped);
        if (dropped || data !== GRID_RESET)
          fail($sformatf("GRID read right after lite_rst_n returns 0x%08x", data));
        check_lite_reset_values("lite_rst_n during loading");
        ticks(100);
        if (region_beats != beats_at_reset)
          fail($sformatf("%0d pixel beats taken with CTRL.ENABLE reset", region_beats - beats_at_reset));
        write_register(REG_GRID, case_words[CASE_GRID]);
        write_register(REG_REFINE, case_words[CASE_REFINE]);
        write_register(REG_CTRL, CTRL_ENABLE);
        start_job();
      end
    join
    $display("bench: region finished after lite_rst_n");
    check_job();

    // Reset the register domain during the walk
    $display("bench: lite_rst_n during the walk");
    prepare_job(1'b0);
    options.next_region = 1'b0;
    fork
      feed_job(options);
      begin
        wait (beat_count >= 8);
        tick();
        lite_reset(RESET_CYCLES);
        if (beat_count >= case_rows)
          fail("the walk ended during lite_rst_n");
      end
    join
    wait_beats(case_rows);
    wait_done(data);
    check_job();
    expect_register(REG_CTRL, 0, "CTRL after lite_rst_n");
    expect_register(REG_GRID, GRID_RESET, "GRID after lite_rst_n");

    // Check the next region waits for ENABLE
    s_axis_pix_tdata = pixels[0];
    s_axis_pix_tvalid = 1'b1;
    repeat (100) begin
      tick();
      if (s_axis_pix_tready)
        fail("pixel port ready after lite_rst_n cleared CTRL.ENABLE");
    end
    s_axis_pix_tvalid = 1'b0;

    // Reset the register domain alone at every phase, in the fit and in the walk
    for (int in_walk = 0; in_walk < 2; in_walk++)
      for (int phase = 0; phase < 6; phase++)
        lite_reset_in_job(phase, in_walk != 0);

    // Reset the register domain in test mode, then run a job
    reset_in_test_mode(1'b1);
    run_job("tiny", plain_job());
  endtask

  // Random traffic on every port, ending before the region is complete
  task automatic random_pixels(input int cycles);
    int end_cycle = cycle + cycles;
    while (cycle < end_cycle && region_beats < 4000 && rst_n) begin
      if ($urandom_range(0, 3) == 0) begin
        s_axis_pix_tvalid = 1'b0;
        tick();
      end else begin
        s_axis_pix_tdata = {$urandom, $urandom};
        s_axis_pix_tlast = ($urandom_range(0, 99) == 0);
        s_axis_pix_tvalid = 1'b1;
        while (rst_n && !s_axis_pix_tready)
          tick();
        if (rst_n)
          tick();
      end
    end
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  // Offer corner words with all four corners on one random point, which the corner check rejects, and take
  // each back after a while if the port has not taken it
  task automatic random_corners(input int cycles);
    logic [35:0] point;
    int taken;
    int end_cycle = cycle + cycles;
    while (cycle < end_cycle && rst_n) begin
      ticks($urandom_range(50, 400));
      if (!rst_n)
        break;
      point = 36'({$urandom, $urandom});
      corner_data = {4{point}};
      corner_valid = 1'b1;
      taken = corner_handshakes;
      for (int waited = $urandom_range(1, 60); waited > 0 && corner_handshakes == taken && rst_n; waited--)
        tick();
      corner_valid = 1'b0;
    end
  endtask

  task automatic random_registers(input int cycles, output bit ended);
    logic [11:0] choices [0:7];
    logic [11:0] addr;
    logic [31:0] data;
    bit dropped = 1'b0;
    int end_cycle = cycle + cycles;
    choices = '{REG_CTRL, REG_GRID, REG_REFINE, REG_IRQ_EN, REG_STATUS, REG_ID, REG_JOBS, 12'h030};
    while (cycle < end_cycle && lite_rst_n && !dropped) begin
      addr = choices[$urandom_range(0, 7)];
      if ($urandom_range(0, 1) != 0) begin
        data = $urandom;
        if (addr == REG_CTRL)
          data[0] = ($urandom_range(0, 7) != 0);
        lite_write(addr, data, 4'($urandom), int'($urandom_range(0, 4)) - 2, $urandom_range(0, 3), dropped);
      end else begin
        lite_read(addr, $urandom_range(0, 3), data, dropped);
        if (!dropped && addr == REG_CTRL && (data & ~CTRL_START) !== shadow_ctrl)
          fail($sformatf("CTRL reads 0x%08x during random traffic, expected ENABLE and PRIO 0x%08x", data, shadow_ctrl));
        if (!dropped && addr == REG_GRID && data !== shadow_grid)
          fail($sformatf("GRID reads 0x%08x during random traffic, expected 0x%08x", data, shadow_grid));
      end
    end

    // Leave ENABLE set so that pending pixel and corner transfers finish
    if (lite_rst_n && !dropped)
      lite_write(REG_CTRL, CTRL_ENABLE | ($urandom_range(0, 1) != 0 ? CTRL_PRIO : 0), 4'hF, 0, 0, dropped);
    ended = 1'b1;
  endtask

  // Drop a partly loaded region with a beat that carries tlast, and finish the job of a corner word taken
  // during the traffic, so the next job starts clean
  task automatic flush_region();
    logic [31:0] status;
    logic [31:0] data;
    bit aborted;
    write_register(REG_CTRL, CTRL_ENABLE);
    for (int index = 0; index < BEATS; index++)
      pixels[index] = 64'h8080_8080_8080_8080;
    job_walks = 1'b0;
    if (frame_beat != 0 || frame_dropping) begin
      $display("bench: dropping %0d beats of a random region", frame_beat);
      send_beats(0, 0, 0, 0, 1'b0, aborted);
    end
    if (corner_held) begin
      $display("bench: running the job of a random corner word");
      send_beats(0, BEATS - 1, BEATS - 1, 0, 1'b0, aborted);
      corner_held = 1'b0;
      status = '0;
      while (!status[STATUS_DONE])
        read_register(REG_STATUS, status);
      if (!status[STATUS_CORNERS])
        fail($sformatf("job with corners at one point gave STATUS 0x%02x", status));
    end
    write_register(REG_STATUS, STATUS_EVENTS);

    // Learn START, now that no write or corner word is under way
    read_register(REG_CTRL, data);
    shadow_start = data[2];
    start_known = 1'b1;
  endtask

  // Random traffic, then one or both resets at their minimum length while it runs
  task automatic random_then_reset(input bit core, input bit lite, input string what);
    bit ended = 1'b0;
    int cycles = $urandom_range(1500, 4000);
    $display("bench: random traffic, then %s", what);
    region_beats = 0;
    sink_mode = SINK_RANDOM;
    start_known = 1'b0;
    fork
      random_pixels(cycles);
      random_corners(cycles);
      random_registers(cycles, ended);
      begin
        ticks($urandom_range(cycles / 2, cycles - 100));
        if (core && lite) begin
          lite_tick();
          lite_rst_n = 1'b0;
          lite_resets = lite_resets + 1;
          shadow_reset();
          check_lite_held("both resets");
          core_reset(RESET_CYCLES);
          ticks(3);
          lite_rst_n = 1'b1;
        end else if (core)
          core_reset(RESET_CYCLES);
        else
          lite_reset(RESET_CYCLES);

        // Check the register domain, then let pending transfers finish
        if (lite != 0) begin
          wait (ended);
          check_lite_reset_values(what);
          write_register(REG_CTRL, CTRL_ENABLE);
        end
      end
    join
    sink_mode = SINK_READY;
    ticks(20);
    if (core)
      check_core_cleared(what);
    if (!lite)
      check_lite_registers(what);
    flush_region();
    run_job("tiny", plain_job());
  endtask

  // Hold the last module beat, then let it go so that a reset asserts at the given clk cycle counted from
  // the edge that takes it (0 is the cycle after that edge, -2 two cycles before it)
  task automatic reset_at_job_end(input int offset, input bit lite);
    int waited = 0;
    while (!(m_axis_mod_tvalid && m_axis_mod_tlast && !m_axis_mod_tready)) begin
      tick();
      waited = waited + 1;
      if (waited > PORT_TIMEOUT)
        fail("last module beat never held");
    end
    if (offset >= -2) begin
      sink_release = 1'b1;
      ticks(offset + 2);
      if (lite)
        lite_reset(RESET_CYCLES);
      else
        core_reset(RESET_CYCLES);
    end else begin
      fork
        begin
          ticks(-2 - offset);
          sink_release = 1'b1;
        end
        if (lite)
          lite_reset(RESET_CYCLES);
        else
          core_reset(RESET_CYCLES);
      join
    end
  endtask

  // Start a reset in each clk cycle around the last beat of a job
  // With rst_n two cycles before the edge of the last beat, the AXI4-Lite domain sees the request before
  // the core can raise DONE, so the sweep is known to start before the event.
  task automatic sweep_event_transfer();
    job_options_t options = plain_job();
    logic [31:0] data;
    bit delivered [0:17];
    int first_delivered = -3;
    int lite_first;
    string outcomes = "";

    options.next_region = 1'b0;
    options.sink = SINK_HOLD_LAST;
    for (int offset = -2; offset < 16; offset++) begin
      load_case("tiny");
      prepare_job(1'b0);
      fork
        feed_job(options);
        reset_at_job_end(offset, 1'b0);
      join
      ticks(8);
      read_register(REG_STATUS, data);
      delivered[offset + 2] = data[STATUS_DONE];
      outcomes = {outcomes, data[STATUS_DONE] ? "1" : "0"};
      check_core_cleared("rst_n at the job end");
      if (offset > -2 && !delivered[offset + 2] && delivered[offset + 1])
        fail($sformatf("DONE lost with rst_n %0d cycles after the last beat but kept at %0d", offset, offset - 1));
      if (delivered[offset + 2] && first_delivered < -2)
        first_delivered = offset;
      if (offset > -2 && delivered[offset + 2] && delivered[offset + 1])
        break;
    end
    $display("bench: DONE kept with rst_n k cycles after the last beat, k = -2..: %s", outcomes);
    if (delivered[0])
      fail("DONE kept with rst_n two cycles before the edge of the last beat");
    if (first_delivered < -2)
      fail("DONE lost with rst_n up to 15 cycles after the last beat");

    // Start lite_rst_n in the same cycles, which loses or clears the event
    lite_first = first_delivered - 5 > -4 ? first_delivered - 5 : -4;
    for (int offset = lite_first; offset <= first_delivered + 1; offset++) begin
      load_case("tiny");
      prepare_job(1'b0);
      fork
        feed_job(options);
        reset_at_job_end(offset, 1'b1);
      join
      ticks(8);
      read_register(REG_STATUS, data);
      if (data != 0)
        fail($sformatf("STATUS 0x%02x after lite_rst_n %0d cycles after the last beat", data, offset));
      expect_register(REG_JOBS, {16'b0, jobs_before + 16'd1}, "JOBS after lite_rst_n at the job end");
      for (int index = 0; index < 8; index++)
        expect_register(REG_H0 + 12'(4 * index), case_words[CASE_H + index], "H after lite_rst_n at the job end");
    end
    $display("bench: lite_rst_n at the job end passed for offsets %0d to %0d", lite_first, first_delivered + 1);
  endtask

  // Start a reset in each clk cycle of a CTRL write reaching the core
  task automatic sweep_write_transfer();
    logic [31:0] data;
    bit dropped;
    for (int lite = 0; lite < 2; lite++) begin
      for (int offset = 0; offset < 3; offset++) begin
        write_register(REG_CTRL, 0);
        ticks(4);
        fork
          lite_write(REG_CTRL, CTRL_ENABLE, 4'hF, 0, 0, dropped);
          begin
            int waited = 0;
            wait (s_axil_wvalid);
            while (lite_clk || !(s_axil_wvalid && s_axil_wready)) begin
              tick();
              waited = waited + 1;
              if (waited > LITE_TIMEOUT)
                fail("CTRL write data never taken");
            end
            ticks(offset);
            if (lite != 0)
              lite_reset(RESET_CYCLES);
            else
              core_reset(RESET_CYCLES);
          end
        join
        ticks(6);
        if (lite != 0) begin
          expect_register(REG_CTRL, 0, "CTRL after lite_rst_n during its write");
          repeat (20) begin
            tick();
            if (s_axis_pix_tready)
              fail("pixel port ready after lite_rst_n cleared CTRL.ENABLE");
          end
        end else begin
          expect_register(REG_CTRL, CTRL_ENABLE, "CTRL after rst_n during its write");
          ticks(4);
          if (!s_axis_pix_tready)
            fail($sformatf("pixel port not ready after rst_n %0d cycles into a CTRL write", offset));
        end
      end
    end
    $display("bench: resets during a CTRL write passed");
  endtask

  task automatic test_reset_min();
    $display("bench: minimum resets are %0d clk cycles of rst_n and %0d lite_clk cycles of lite_rst_n",
             RESET_CYCLES, RESET_CYCLES);
    random_then_reset(1'b1, 1'b0, "rst_n alone");
    random_then_reset(1'b0, 1'b1, "lite_rst_n alone");
    random_then_reset(1'b1, 1'b1, "both resets together");
    sweep_event_transfer();
    sweep_write_transfer();
  endtask

  // Flat tiles
  // Each case of flat_job reads as drawn in the model, so its vector rows are the drawn symbol.
  task automatic flat_job(input string name);
    int wrong = 0;
    load_case(name);
    prepare_job(1'b0);
    $display("bench: job %s starts", name);
    feed_job(plain_job());
    wait_beats(case_rows);

    // List the rows that differ from the drawn symbol, then check the rest of the job
    for (int row = 0; row < case_rows; row++)
      if (beat_data[row] !== case_row(row)) begin
        $display("bench: %s row %2d: beat 0x%08x, drawn 0x%08x", name, row, beat_data[row], case_row(row));
        wrong = wrong + $countones(beat_data[row] ^ case_row(row));
      end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d modules read otherwise than drawn", name, wrong, case_cols * case_rows));
    check_job();
  endtask

  // Run every case, or the one that +case names
  task automatic test_flat_tiles();
    string names [0:14] = '{"flat_8", "flat_10", "flat_12", "flat_corner_10", "flat_corner_26", "noisy_8", "noisy_10",
                            "noisy_12", "noisier_8", "noisier_10", "noisier_12", "refine_noisy", "large_8",
                            "large_noisy_8", "row_apart"};
    string model_names [0:3] = '{"faint_6", "faint_9", "boundary_kept", "boundary_flat"};
    string chosen = "";
    void'($value$plusargs("case=%s", chosen));
    foreach (names[index])
      if (chosen == "" || chosen == names[index])
        flat_job(names[index]);

    // Check the low-contrast symbols and the tiles at the flat boundary against the model
    // Noise may turn a low-contrast module at its margin, and the boundary cases read their shaded module as the
    // tile's record gives, so these cases are not held to the drawn symbol.
    foreach (model_names[index])
      if (chosen == "" || chosen == model_names[index])
        run_job(model_names[index], plain_job());
  endtask

  // Writes and transfers at the first edges of lite_rst_n
  // The bench asserts lite_rst_n at the falling clk edge before a lite_clk edge, which is edge reset_edge of the cycle
  // count and the first to sample the port low. The request follows at edge reset_edge + 2.
  int reset_edge = 0;

  task automatic lite_reset_at_edge(input bit write, input logic [11:0] addr, input logic [31:0] data);
    lite_align();
    if (write && !(s_axil_awready && s_axil_wready))
      fail("AXI4-Lite slave not ready for the write at the first edge of lite_rst_n");
    reset_edge = cycle + 1;
    if (write) begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
    end
    lite_rst_n = 1'b0;
    lite_resets = lite_resets + 1;
    shadow_reset();
    check_lite_held("lite_rst_n at a write");
    tick();
    if (write) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_awaddr = ~addr;
      s_axil_wdata = ~data;
    end
  endtask

  // Release lite_rst_n once the given lite_clk edges from reset_edge on have sampled it low
  task automatic release_lite_reset(input int lite_cycles);
    while (cycle < reset_edge + 2 * lite_cycles - 1 || lite_clk)
      tick();
    lite_rst_n = 1'b1;
  endtask

  task automatic expect_no_take(input int corners_before, input int beats_before, input string what);
    if (corner_handshakes != corners_before)
      fail($sformatf("corner word taken at clk edge %0d, %0d edges after the first edge of lite_rst_n, %s",
                     corner_cycle, corner_cycle - reset_edge, what));
    if (pixel_handshakes != beats_before)
      fail($sformatf("%0d pixel beats taken, the first at clk edge %0d, %0d edges after the first edge of lite_rst_n, %s",
                     pixel_handshakes - beats_before, first_pixel_cycle, first_pixel_cycle - reset_edge, what));
  endtask

  // Drop a write of ENABLE | START with a corner word waiting, and of ENABLE with a region waiting
  task automatic dropped_control_write(input bit region);
    logic [143:0] word;
    int corners_before;
    int beats_before;
    string what = "with a CTRL write of ENABLE | START dropped and a corner word waiting";
    if (region)
      what = "with a CTRL write of ENABLE dropped and a region waiting";
    $display("bench: lite_rst_n %s", what);
    read_words("rect");
    word = next_corners;
    load_case("tiny");

    // Let the core follow the new ENABLE before anything is offered
    write_register(REG_CTRL, region ? 0 : CTRL_ENABLE);
    ticks(10);
    if (region) begin
      s_axis_pix_tdata = pixels[0];
      s_axis_pix_tlast = 1'b0;
      s_axis_pix_tvalid = 1'b1;
    end else begin
      corner_data = word;
      corner_valid = 1'b1;
    end
    region_beats = 0;
    corners_before = corner_handshakes;
    beats_before = pixel_handshakes;
    ticks(20);
    expect_no_take(corners_before, beats_before, "before the write");

    lite_reset_at_edge(1'b1, REG_CTRL, region ? CTRL_ENABLE : CTRL_ENABLE | CTRL_START);
    release_lite_reset(RESET_CYCLES);
    ticks(40);
    s_axis_pix_tvalid = 1'b0;
    corner_valid = 1'b0;
    expect_no_take(corners_before, beats_before, what);
    expect_register(REG_CTRL, 0, "CTRL after a write dropped by lite_rst_n");

    // Run job B on its own settings, START, word and region
    run_job("tiny", plain_job());
  endtask

  // Offer a corner word or a region so that edge reset_edge + 3, after the request, first samples it
  task automatic transfer_after_request(input bit region);
    logic [143:0] word;
    int corners_before;
    int beats_before;
    string port = "corner";
    if (region)
      port = "pixel";
    $display("bench: %s port offered a transfer after the lite_rst_n request", port);
    read_words("rect");
    word = next_corners;
    load_case("tiny");
    write_register(REG_CTRL, CTRL_ENABLE);
    if (!region)
      start_job();
    ticks(10);
    if (region ? !s_axis_pix_tready : !corner_ready)
      fail($sformatf("%s port not ready before lite_rst_n", port));
    region_beats = 0;
    corners_before = corner_handshakes;
    beats_before = pixel_handshakes;

    lite_reset_at_edge(1'b0, '0, '0);
    ticks(2);
    if (region) begin
      s_axis_pix_tdata = pixels[0];
      s_axis_pix_tlast = 1'b0;
      s_axis_pix_tvalid = 1'b1;
    end else begin
      corner_data = word;
      corner_valid = 1'b1;
    end
    release_lite_reset(RESET_CYCLES);
    ticks(40);
    s_axis_pix_tvalid = 1'b0;
    corner_valid = 1'b0;
    expect_no_take(corners_before, beats_before, {"with the ", port, " port offered a transfer after the request"});
    run_job("tiny", plain_job());
  endtask

  // Drop a GRID or REFINE write with the corner word taken at the next clk edge, before the request
  task automatic dropped_setting_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit aborted;
    int corners_before;
    $display("bench: lite_rst_n at a %s write, corner word taken at the next clk edge", what);
    load_case("tiny");
    prepare_job(1'b0);
    start_job();
    ticks(10);
    if (!corner_ready)
      fail("corner port not ready after START");
    corners_before = corner_handshakes;
    lite_reset_at_edge(1'b1, addr, data);
    corner_data = case_corners;
    corner_valid = 1'b1;
    tick();
    corner_valid = 1'b0;
    if (corner_handshakes != corners_before + 1 || corner_cycle != reset_edge + 1)
      fail("corner word not taken at the clk edge after the first edge of lite_rst_n");
    release_lite_reset(RESET_CYCLES);
    ticks(20);

    // Load the region once ENABLE is back, and check the job ran on the settings confirmed with START
    write_register(REG_CTRL, CTRL_ENABLE);
    feed_pixels(0, 0, TLAST_GOOD, aborted);
    check_job();
  endtask

  // Drop a write of PRIO ahead of a walk that runs entirely under lite_rst_n
  // The prio case gives other conflict counts under each PRIO, so the walk shows which one the core used. A core
  // reset before each job starts the arbiter from the same state.
  task automatic dropped_prio_write();
    job_options_t options = plain_job();
    logic [31:0] data;
    logic [31:0] expected [0:1][0:1];
    bit aborted;
    bit corner_aborted;
    for (int prio = 0; prio < 2; prio++) begin
      core_reset(RESET_CYCLES);
      ticks(20);
      options.prio = prio[0];
      run_job("prio", options);
      read_register(REG_CONFLICTS, expected[prio][0]);
      read_register(REG_WALK_CYCLES, expected[prio][1]);
    end
    if (expected[0][0] == expected[1][0] && expected[0][1] == expected[1][1])
      fail("the prio case gives the same CONFLICTS and WALK_CYCLES under either PRIO");

    $display("bench: lite_rst_n at a write of PRIO 1, walk of PRIO 0 under the reset");
    core_reset(RESET_CYCLES);
    ticks(20);
    load_case("prio");
    prepare_job(1'b0);
    start_job();
    fork
      feed_pixels(0, 0, TLAST_GOOD, aborted);
      feed_corner(case_corners, corner_aborted);
    join

    // Let the region complete, so that the job starts before the request holds ENABLE at 0
    ticks(REGION_EDGES + 2);
    lite_reset_at_edge(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_PRIO);
    if (beat_count != 0)
      fail("the walk began before lite_rst_n");
    wait_last_beat();
    release_lite_reset(RESET_CYCLES);
    ticks(40);

    // Check the job on the vectors and the walk on the PRIO 0 run
    for (int row = 0; row < case_rows; row++)
      if (beat_data[row] !== case_row(row))
        fail($sformatf("prio row %0d under lite_rst_n: beat 0x%08x, expected 0x%08x", row, beat_data[row],
                       case_row(row)));
    for (int index = 0; index < 8; index++)
      expect_register(REG_H0 + 12'(4 * index), case_words[CASE_H + index], "H of the walk under lite_rst_n");
    expect_register(REG_JOBS, {16'b0, jobs_before + 16'd1}, "JOBS after the walk under lite_rst_n");
    expect_register(REG_STATUS, 0, "STATUS after a job that ended under lite_rst_n");
    read_register(REG_CONFLICTS, data);
    if (data !== expected[0][0])
      fail($sformatf("CONFLICTS %0d after the walk under lite_rst_n, %0d with PRIO 0 and %0d with PRIO 1", data,
                     expected[0][0], expected[1][0]));
    read_register(REG_WALK_CYCLES, data);
    if (data !== expected[0][1])
      fail($sformatf("WALK_CYCLES %0d after the walk under lite_rst_n, %0d with PRIO 0 and %0d with PRIO 1", data,
                     expected[0][1], expected[1][1]));
    $display("bench: walk under lite_rst_n kept PRIO 0: CONFLICTS %0d, WALK_CYCLES %0d", expected[0][0],
             expected[0][1]);
    core_reset(RESET_CYCLES);
    ticks(20);
  endtask

  // Run every case, or the one that +case names: start, enable, late_corner, late_region, grid, refine or prio
  task automatic test_lite_drop();
    string chosen = "";
    void'($value$plusargs("case=%s", chosen));
    if (chosen == "" || chosen == "start")
      dropped_control_write(1'b0);
    if (chosen == "" || chosen == "enable")
      dropped_control_write(1'b1);
    if (chosen == "" || chosen == "late_corner")
      transfer_after_request(1'b0);
    if (chosen == "" || chosen == "late_region")
      transfer_after_request(1'b1);
    if (chosen == "" || chosen == "grid")
      dropped_setting_write(REG_GRID, 32'h0000_1010, "GRID");
    if (chosen == "" || chosen == "refine")
      dropped_setting_write(REG_REFINE, 32'h0000_0003, "REFINE");
    if (chosen == "" || chosen == "prio")
      dropped_prio_write();
  endtask

  // Walk spans past 16 bits
  // A stall holds the walk where the window is full and releases it the same way whatever its length, so two
  // stalled walks differ in span exactly as their streams differ in length, measured from the first beat to the
  // tlast beat.
  task automatic stalled_walk(input int cycles, output int stream_span, output logic [31:0] walk_cycles);
    job_options_t options = plain_job();
    options.sink = SINK_STALL;
    stall_cycles = cycles;
    stream_started = 1'b0;
    stream_ended = 1'b0;
    $display("bench: walk_stall with m_axis_mod_tready low for %0d cycles", cycles);
    run_job("walk_stall", options);
    stream_span = stream_last_cycle - stream_first_cycle;
    read_register(REG_WALK_CYCLES, walk_cycles);
  endtask

  task automatic test_walk_cycles();
    logic [31:0] conflicts;
    logic [31:0] walk_cycles;
    logic [31:0] base_cycles;
    int stream_span;
    int base_span;
    int expected;

    // Check the free walk on the ports: the lanes issue in step, and the tlast beat follows the row before it
    stalled_walk(0, stream_span, walk_cycles);
    read_register(REG_CONFLICTS, conflicts);
    if (conflicts != 0)
      fail($sformatf("walk_stall meets %0d conflicts, so its span is not known from the ports", conflicts));
    if (int'(walk_cycles) != stream_span + case_cols - 1)
      fail($sformatf("WALK_CYCLES %0d for a free walk whose beats span %0d cycles, expected %0d", walk_cycles,
                     stream_span, stream_span + case_cols - 1));

    // Measure a short stall, then one that keeps the span below 65,536 and one that takes it past
    stalled_walk(1000, base_span, base_cycles);
    stalled_walk(65000, stream_span, walk_cycles);
    expected = int'(base_cycles) + stream_span - base_span;
    if (expected > 65535)
      fail($sformatf("the walk with a stall of 65,000 cycles spans %0d cycles", expected));
    if (int'(walk_cycles) != expected)
      fail($sformatf("WALK_CYCLES %0d after a walk of %0d cycles", walk_cycles, expected));
    $display("bench: WALK_CYCLES %0d after a stall of 65,000 cycles", walk_cycles);
    stalled_walk(70000, stream_span, walk_cycles);
    expected = int'(base_cycles) + stream_span - base_span;
    if (walk_cycles != 65535)
      fail($sformatf("WALK_CYCLES %0d after a walk of %0d cycles, expected 65,535", walk_cycles, expected));
    $display("bench: WALK_CYCLES %0d after a walk of %0d cycles", walk_cycles, expected);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "refine": test_refine();
      "edges": test_edges();
      "degenerate": test_degenerate();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "settings": test_settings();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "reset_min": test_reset_min();
      "prio": test_prio();
      "rect": test_rect();
      "flat_tiles": test_flat_tiles();
      "lite_drop": test_lite_drop();
      "walk_cycles": test_walk_cycles();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Main sequence
  initial begin
    string tests;
    string part;
    int separator;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    clock_on = 1'b1;
    $display("bench: test %s, clk %0.2f ns, lite_clk %0.2f ns", test_name, period_ns, 2.0 * period_ns);
    power_on();

    // Run the tests of a comma-separated list in turn
    tests = test_name;
    while (tests.len() > 0) begin
      separator = -1;
      for (int index = tests.len() - 1; index >= 0; index--)
        if (tests[index] == ",")
          separator = index;
      if (separator < 0) begin
        part = tests;
        tests = "";
      end else begin
        part = tests.substr(0, separator - 1);
        tests = tests.substr(separator + 1, tests.len() - 1);
      end
      $display("bench: test %s starts", part);
      run_test(part);
    end

    ticks(20);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
