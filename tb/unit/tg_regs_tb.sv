// Register block unit bench

`timescale 1ns/1ps

module tg_regs_tb;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h00C;
  localparam logic [11:0] ADDR_GRID        = 12'h010;
  localparam logic [11:0] ADDR_REFINE      = 12'h014;
  localparam logic [11:0] ADDR_EDGES       = 12'h018;
  localparam logic [11:0] ADDR_JOBS        = 12'h01C;
  localparam logic [11:0] ADDR_CONFLICTS   = 12'h020;
  localparam logic [11:0] ADDR_WALK_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_H0          = 12'h040;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic raw_rst_n = 1'b0;
  logic raw_lite_rst_n = 1'b0;
  logic rst_n;
  logic lite_rst_n;
  logic core_hold;
  logic lite_hold;

  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;

  logic        core_enable;
  logic        core_start;
  logic        core_prio;
  logic [5:0]  core_cols;
  logic [5:0]  core_rows;
  logic [1:0]  core_refine;

  logic        busy = 1'b0;
  logic [8:0]  edge_count = '0;
  logic [15:0] job_count = '0;
  logic [15:0] conflict_count = '0;
  logic [15:0] walk_cycles = '0;
  logic [7:0][31:0] h = '0;
  logic [4:0]  events = '0;
  logic        start_taken = 1'b0;

  // Start both clocks on a common rising edge
  always #4.255 clk = ~clk;

  initial begin
    #4.255;
    forever begin
      lite_clk = ~lite_clk;
      #8.51;
    end
  end

  tg_reset_sync core_sync (
    .clk(clk),
    .rst_n_in(raw_rst_n),
    .test_mode(1'b0),
    .rst_n_out(rst_n),
    .hold(core_hold)
  );

  tg_reset_sync lite_sync (
    .clk(lite_clk),
    .rst_n_in(raw_lite_rst_n),
    .test_mode(1'b0),
    .rst_n_out(lite_rst_n),
    .hold(lite_hold)
  );

  tg_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .core_hold(core_hold),
    .lite_hold(lite_hold),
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
    .core_enable(core_enable),
    .core_start(core_start),
    .core_prio(core_prio),
    .core_cols(core_cols),
    .core_rows(core_rows),
    .core_refine(core_refine),
    .start_taken(start_taken),
    .busy(busy),
    .edge_count(edge_count),
    .job_count(job_count),
    .conflict_count(conflict_count),
    .walk_cycles(walk_cycles),
    .h(h),
    .ev_done(events[0]),
    .ev_corners(events[1]),
    .ev_pivot(events[2]),
    .ev_edges(events[3]),
    .ev_last(events[4])
  );

  int errors = 0;
  int checks = 0;
  string inject = "none";

  function automatic void check(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      $display("ERROR at %0t: %s read %08h, expected %08h", $realtime, what, got, expected);
      errors++;
    end
  endfunction

  // Count the lite_clk edges that see each stretched event
  int seen [5];
  always @(posedge lite_clk) begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (dut.event_stretched[bit_index == 4 ? 6 : bit_index + 1]) begin
        seen[bit_index]++;
      end
    end
  end

  // Count the lite_clk edges that see a take, and expect each to clear START
  int taken_seen = 0;
  always @(posedge lite_clk) begin
    if (start_taken) begin
      taken_seen++;
      #0.5;
      check("START at the lite_clk edge that sees the take", 32'(dut.ctrl_start), 0);
    end
  end

  // Step to just after a clock edge
  task automatic lite_step(int count = 1);
    repeat (count) begin
      @(posedge lite_clk);
      #1;
    end
  endtask

  task automatic clk_step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Drive the write channels in a given order
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int order = 0,
                           int response_wait = 0);
    fork
      begin
        if (order == 2) begin
          lite_step(3);
        end
        s_axil_awaddr = addr;
        s_axil_awprot = 3'($urandom_range(7));
        s_axil_awvalid = 1'b1;
        while (!s_axil_awready) begin
          lite_step();
        end
        lite_step();
        s_axil_awvalid = 1'b0;
      end
      begin
        if (order == 1) begin
          lite_step(3);
        end
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        s_axil_wvalid = 1'b1;
        while (!s_axil_wready) begin
          lite_step();
        end
        lite_step();
        s_axil_wvalid = 1'b0;
      end
    join
    repeat (response_wait) begin
      if (!s_axil_bvalid || s_axil_awready || s_axil_wready) begin
        $display("ERROR at %0t: write response dropped or channel reopened while bready is low", $realtime);
        errors++;
      end
      lite_step();
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) begin
      lite_step();
    end
    check("bresp", 32'(s_axil_bresp), 32'h0);
    lite_step();
    s_axil_bready = 1'b0;
  endtask

  // Read one register
  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input int response_wait = 0);
    logic [31:0] first;
    s_axil_araddr = addr;
    s_axil_arprot = 3'($urandom_range(7));
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready) begin
      lite_step();
    end
    lite_step();
    s_axil_arvalid = 1'b0;
    first = s_axil_rdata;
    repeat (response_wait) begin
      if (!s_axil_rvalid || s_axil_arready || s_axil_rdata !== first) begin
        $display("ERROR at %0t: read response changed while rready is low", $realtime);
        errors++;
      end
      lite_step();
    end
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) begin
      lite_step();
    end
    data = s_axil_rdata;
    check("rresp", 32'(s_axil_rresp), 32'h0);
    lite_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(string what, logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    axi_read(addr, data);
    check(what, data, expected);
  endtask

  // Pulse one core event for one clk cycle
  task automatic pulse_event(int index);
    events[index] = 1'b1;
    clk_step();
    events[index] = 1'b0;
  endtask

  // Raise start_taken for two clk cycles as the loader does
  task automatic take_corner();
    taken_seen = 0;
    start_taken = 1'b1;
    clk_step(2);
    start_taken = 1'b0;
    lite_step(2);
    check("lite_clk edges seeing the take", 32'(taken_seen), 1);
  endtask

  // Sequence the tests
  initial begin
    logic [31:0] data;
    logic [31:0] old_ctrl;
    int writes;
    logic [1:0] value;
    void'($value$plusargs("inject=%s", inject));

    $display("readies low in reset");
    lite_step(5);
    check("awready in reset", 32'(s_axil_awready), 0);
    check("wready in reset", 32'(s_axil_wready), 0);
    check("arready in reset", 32'(s_axil_arready), 0);
    raw_rst_n = 1'b1;
    raw_lite_rst_n = 1'b1;
    lite_step(4);

    $display("reset values");
    expect_read("ID", ADDR_ID, 32'h5447_0001);
    expect_read("CTRL", ADDR_CTRL, 32'h0);
    expect_read("STATUS", ADDR_STATUS, 32'h0);
    expect_read("IRQ_EN", ADDR_IRQ_EN, 32'h0);
    expect_read("GRID", ADDR_GRID, 32'h0000_2020);
    expect_read("REFINE", ADDR_REFINE, 32'h2);
    check("outputs", 32'({core_enable, core_start, core_prio, core_cols, core_rows, core_refine}),
          32'({1'b0, 1'b0, 1'b0, 6'd32, 6'd32, 2'd2}));
    check("irq", 32'(irq), 0);

    $display("control writes in every channel order");
    axi_write(ADDR_CTRL, 32'h1, 4'hF, 0);
    check("core_enable", 32'(core_enable), 1);
    axi_write(ADDR_CTRL, 32'h3, 4'hF, 1);
    clk_step();
    check("core_prio", 32'({core_prio, core_enable}), 3);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, 2, 3);
    expect_read("CTRL", ADDR_CTRL, 32'h6);
    if (inject == "strobe") begin
      axi_write(ADDR_CTRL, 32'h1, 4'h0);
      expect_read("CTRL after an unstrobed write", ADDR_CTRL, 32'h1);
    end else begin
      axi_write(ADDR_CTRL, 32'h1, 4'h0);
      expect_read("CTRL after an unstrobed write", ADDR_CTRL, 32'h6);
    end
    axi_write(ADDR_CTRL, 32'h1, 4'hE);
    expect_read("CTRL after an upper-byte write", ADDR_CTRL, 32'h6);

    test_start();

    $display("grid field limits");
    axi_write(ADDR_GRID, 32'h0000_1008, 4'h3);
    expect_read("GRID 8 x 16", ADDR_GRID, 32'h0000_1008);
    check("grid outputs", 32'({core_rows, core_cols}), 32'({6'd16, 6'd8}));
    axi_write(ADDR_GRID, 32'h0000_1407, 4'h3);
    expect_read("GRID cols 7 refused", ADDR_GRID, 32'h0000_1408);
    axi_write(ADDR_GRID, 32'h0000_0020, 4'h3);
    expect_read("GRID rows 0 refused", ADDR_GRID, 32'h0000_1420);
    axi_write(ADDR_GRID, 32'h0000_0921, 4'h3);
    expect_read("GRID cols 33 refused", ADDR_GRID, 32'h0000_0920);
    axi_write(ADDR_GRID, 32'h0000_3F0C, 4'h3);
    expect_read("GRID rows 63 refused", ADDR_GRID, 32'h0000_090C);
    axi_write(ADDR_GRID, 32'h0000_200A, 4'h2);
    expect_read("GRID rows byte only", ADDR_GRID, 32'h0000_200C);
    axi_write(ADDR_GRID, 32'hFFFF_C050, 4'h1);
    expect_read("GRID cols field of a wider byte", ADDR_GRID, 32'h0000_2010);
    axi_write(ADDR_GRID, 32'h0000_2020, 4'hF);

    $display("refine and interrupt enable");
    axi_write(ADDR_REFINE, 32'hFFFF_FFFF, 4'hF);
    expect_read("REFINE", ADDR_REFINE, 32'h3);
    check("refine output", 32'(core_refine), 3);
    axi_write(ADDR_REFINE, 32'h0, 4'hF);
    expect_read("REFINE", ADDR_REFINE, 32'h0);
    axi_write(ADDR_IRQ_EN, 32'hFFFF_FFFF, 4'hF);
    expect_read("IRQ_EN", ADDR_IRQ_EN, 32'h7E);
    axi_write(ADDR_IRQ_EN, 32'h0, 4'hF);

    $display("unmapped addresses");
    write_unmapped();

    $display("core values");
    busy = 1'b1;
    edge_count = 9'h1A5;
    job_count = 16'hBEEF;
    conflict_count = 16'h1234;
    walk_cycles = 16'hFFFF;
    for (int index = 0; index < 8; index++) begin
      h[index] = $urandom();
    end
    expect_read("STATUS busy", ADDR_STATUS, 32'h1);
    expect_read("EDGES", ADDR_EDGES, 32'h1A5);
    expect_read("JOBS", ADDR_JOBS, 32'hBEEF);
    expect_read("CONFLICTS", ADDR_CONFLICTS, 32'h1234);
    expect_read("WALK_CYCLES", ADDR_WALK_CYCLES, 32'hFFFF);
    for (int index = 0; index < 8; index++) begin
      expect_read($sformatf("H%0d", index), ADDR_H0 + 12'(4 * index), h[index]);
    end
    expect_read("H3 through a byte offset", ADDR_H0 + 12'd13, h[3]);
    busy = 1'b0;

    $display("status events on both clk phases");
    for (int index = 0; index < 5; index++) begin
      for (int phase = 0; phase < 2; phase++) begin
        seen[index] = 0;
        lite_step();
        clk_step(phase);
        pulse_event(index);
        lite_step(4);
        check($sformatf("lite edges seeing event %0d", index), seen[index], 1);
        expect_read("STATUS after an event", ADDR_STATUS, index == 4 ? 32'h40 : 32'h1 << (index + 1));
        axi_write(ADDR_STATUS, 32'h0, 4'hF);
        expect_read("STATUS after writing 0", ADDR_STATUS, index == 4 ? 32'h40 : 32'h1 << (index + 1));
        axi_write(ADDR_STATUS, 32'hFF, 4'hE);
        expect_read("STATUS after an unstrobed clear", ADDR_STATUS, index == 4 ? 32'h40 : 32'h1 << (index + 1));
        axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
        expect_read("STATUS after the clear", ADDR_STATUS, 32'h0);
      end
    end

    $display("interrupt");
    pulse_event(0);
    pulse_event(3);
    lite_step(4);
    check("irq while disabled", 32'(irq), 0);
    axi_write(ADDR_IRQ_EN, 32'h2, 4'hF);
    lite_step(2);
    check("irq on DONE", 32'(irq), 1);
    axi_write(ADDR_STATUS, 32'h2, 4'hF);
    lite_step(2);
    check("irq after clearing DONE", 32'(irq), 0);
    axi_write(ADDR_IRQ_EN, 32'h10, 4'hF);
    lite_step(2);
    check("irq on EDGES", 32'(irq), 1);
    axi_write(ADDR_IRQ_EN, 32'h0, 4'hF);
    lite_step(2);
    check("irq disabled", 32'(irq), 0);
    axi_write(ADDR_STATUS, 32'h7E, 4'hF);

    $display("set and clear in one lite_clk cycle");
    lite_step();
    check("write taken at the next edge", 32'(s_axil_awready & s_axil_wready), 1);
    s_axil_awaddr = ADDR_STATUS;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h2;
    s_axil_wstrb = 4'h1;
    s_axil_wvalid = 1'b1;
    pulse_event(0);
    lite_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    check("write response", 32'(s_axil_bvalid), 1);
    s_axil_bready = 1'b1;
    lite_step();
    s_axil_bready = 1'b0;
    expect_read("STATUS DONE kept", ADDR_STATUS, 32'h2);
    axi_write(ADDR_STATUS, 32'h2, 4'hF);

    $display("read in the cycle of a set");
    lite_step();
    check("read taken at the next edge", 32'(s_axil_arready), 1);
    s_axil_araddr = ADDR_STATUS;
    s_axil_arvalid = 1'b1;
    pulse_event(2);
    lite_step();
    s_axil_arvalid = 1'b0;
    check("read response", 32'(s_axil_rvalid), 1);
    check("STATUS read with the set", s_axil_rdata, 32'h0);
    s_axil_rready = 1'b1;
    lite_step();
    s_axil_rready = 1'b0;
    expect_read("STATUS read after the set", ADDR_STATUS, 32'h8);
    axi_write(ADDR_STATUS, 32'h8, 4'hF);

    $display("write and read accepted together");
    axi_read(ADDR_CTRL, old_ctrl);
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hF);
      axi_read(ADDR_CTRL, data);
    join
    check("CTRL read beside its write", data, old_ctrl);
    expect_read("CTRL after the write", ADDR_CTRL, 32'h1);

    $display("slow responses");
    axi_write(ADDR_REFINE, 32'h1, 4'hF, 0, 5);
    axi_read(ADDR_REFINE, data, 5);
    check("REFINE after slow responses", data, 32'h1);

    $display("back-to-back random writes");
    writes = 0;
    for (int trial = 0; trial < 40; trial++) begin
      value = 2'($urandom_range(3));
      axi_write(ADDR_REFINE, 32'(value), 4'h1, $urandom_range(2), $urandom_range(2));
      expect_read("REFINE random", ADDR_REFINE, 32'(value));
      writes++;
    end
    $display("  %0d writes", writes);

    $display("lite reset in mid-write");
    axi_write(ADDR_GRID, 32'h0000_0C0C, 4'hF);
    s_axil_awaddr = ADDR_CTRL;
    s_axil_awvalid = 1'b1;
    lite_step();
    s_axil_awvalid = 1'b0;
    check("address held without data", 32'(s_axil_awready | s_axil_bvalid), 0);
    raw_lite_rst_n = 1'b0;
    lite_step(3);
    pulse_event(1);
    check("readies in lite reset", 32'({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}), 0);
    clk_step(2);
    check("configuration in lite reset", 32'({core_cols, core_rows, core_refine}), 32'({6'd32, 6'd32, 2'd2}));
    lite_step();
    raw_lite_rst_n = 1'b1;
    lite_step(3);
    check("awready in the synchronizer release", 32'(s_axil_awready), 0);
    lite_step();
    check("awready at the fourth lite edge after the release", 32'(s_axil_awready), 1);
    expect_read("STATUS after lite reset", ADDR_STATUS, 32'h0);

    test_lite_hold();
    test_dropped_writes();
    test_core_hold();

    $display("core reset of the minimum length");
    axi_write(ADDR_CTRL, 32'h7, 4'hF);
    raw_rst_n = 1'b0;
    clk_step(4);
    raw_rst_n = 1'b1;
    lite_step(4);
    expect_read("CTRL kept through core reset", ADDR_CTRL, 32'h3);
    expect_read("STATUS kept through core reset", ADDR_STATUS, 32'h3);
    busy = 1'b0;
    axi_write(ADDR_STATUS, 32'h7E, 4'hF);
    pulse_event(4);
    lite_step(3);
    expect_read("STATUS event after core reset", ADDR_STATUS, 32'h40);

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Check START from its write to the take
  task automatic test_start();
    $display("START kept until the take, on both clk phases");
    check("core_start while pending", 32'(core_start), 1);
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(ADDR_CTRL, 32'h2, 4'hF);
      expect_read("CTRL after writing START 0", ADDR_CTRL, 32'h6);
      axi_write(ADDR_CTRL, 32'h6, 4'hF);
      expect_read("CTRL after writing START 1 again", ADDR_CTRL, 32'h6);
      lite_step();
      clk_step(phase);
      take_corner();
      expect_read("CTRL after the take", ADDR_CTRL, 32'h2);
      check("core_start after the take", 32'(core_start), 0);
      axi_write(ADDR_CTRL, 32'h6, 4'hF);
      expect_read("CTRL after a new START", ADDR_CTRL, 32'h6);
    end
    take_corner();

    $display("take and a write of START in one lite_clk cycle");
    axi_write(ADDR_CTRL, 32'h4, 4'hF);
    check("core controls with START alone", 32'({core_enable, core_start}), 1);
    lite_step();
    check("write taken at the next edge", 32'(s_axil_awready & s_axil_wready), 1);
    s_axil_awaddr = ADDR_CTRL;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h6;
    s_axil_wstrb = 4'h1;
    s_axil_wvalid = 1'b1;
    start_taken = 1'b1;
    clk_step(2);
    start_taken = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    check("write response", 32'(s_axil_bvalid), 1);
    s_axil_bready = 1'b1;
    lite_step();
    s_axil_bready = 1'b0;
    expect_read("CTRL after a take beside a write of START", ADDR_CTRL, 32'h2);

    $display("ENABLE cleared while START reads 1");
    axi_write(ADDR_CTRL, 32'h5, 4'hF);
    axi_write(ADDR_CTRL, 32'h0, 4'hF);
    expect_read("CTRL with START kept", ADDR_CTRL, 32'h4);
    check("core controls with START kept", 32'({core_enable, core_start}), 1);
    take_corner();
    expect_read("CTRL after the take", ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'h2, 4'hF);
  endtask

  // Check what the core takes from the lite domain while it is held
  task automatic test_lite_hold();
    int request_at;
    int clear_at;
    bit hold_before;
    $display("lite reset holds ENABLE, START and PRIO for the core");
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(ADDR_CTRL, 32'h7, 4'hF);
      clk_step(2);
      check("core controls before the lite reset", 32'({core_enable, core_start, core_prio}), 32'h7);
      lite_step();
      clk_step(phase);
      raw_lite_rst_n = 1'b0;
      request_at = -1;
      clear_at = -1;
      hold_before = 1'b0;
      for (int cycle = 1; cycle <= 40; cycle++) begin
        clk_step();
        if (lite_hold && request_at < 0) begin
          request_at = cycle;
        end
        if (!lite_rst_n && clear_at < 0) begin
          clear_at = cycle;
        end
        if (lite_hold) begin
          check("core ENABLE and START in the lite hold", 32'({core_enable, core_start}), 0);
          check("core PRIO in the lite hold", 32'(core_prio), 1);
        end else if (cycle < 8) begin
          check("core controls before the lite request", 32'({core_enable, core_start, core_prio}), 32'h7);
        end else if (!hold_before) begin
          check("core PRIO one clk cycle after the lite hold", 32'(core_prio), 0);
        end
        hold_before = lite_hold;
        if (cycle == 8 - phase) begin
          raw_lite_rst_n = 1'b1;
        end
        if (cycle == 10) begin
          pulse_event(0);
        end
      end
      check("clk cycles from lite_rst_n to the request", 32'(request_at), 32'(4 - phase));
      check("clk cycles from lite_rst_n to the clear", 32'(clear_at), 32'(6 - phase));
      expect_read("STATUS after an event in the lite reset", ADDR_STATUS, 32'h0);
      expect_read("CTRL after lite reset", ADDR_CTRL, 32'h0);
    end
  endtask

  // Write each control register at each of the first three lite_clk edges that sample lite_rst_n low
  // The write is taken and then dropped by the reset. Outside the hold the core outputs must keep the reset values,
  // and in the hold ENABLE, START and PRIO must read 0. GRID and REFINE may pass in the hold, where the loader takes
  // no corner word.
  task automatic test_dropped_writes();
    logic [11:0] addresses [3] = '{ADDR_CTRL, ADDR_GRID, ADDR_REFINE};
    logic [31:0] values [3] = '{32'h7, 32'h0000_0C0C, 32'h1};
    logic [16:0] reset_outputs = {1'b0, 1'b0, 1'b0, 6'd32, 6'd32, 2'd2};
    int taken;
    $display("writes at the first three edges of a lite reset never reach the core");
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      for (int register = 0; register < 3; register++) begin
        lite_step();
        raw_lite_rst_n = 1'b0;
        lite_step(edge_index - 1);
        check("slave ready for the dropped write", 32'(s_axil_awready & s_axil_wready), 1);
        s_axil_awaddr = addresses[register];
        s_axil_awvalid = 1'b1;
        s_axil_wdata = values[register];
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        taken = 0;
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(posedge clk);
          if (lite_clk && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
            taken++;
          end
          #1;
          if (lite_clk) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
          end
          if (lite_hold) begin
            check($sformatf("core ENABLE, START and PRIO in the hold after a write at lite reset edge %0d", edge_index),
                  32'({core_enable, core_start, core_prio}), 0);
          end else begin
            check($sformatf("core outputs after a write at lite reset edge %0d", edge_index),
                  32'({core_enable, core_start, core_prio, core_cols, core_rows, core_refine}), 32'(reset_outputs));
          end
          if (cycle == 12) begin
            raw_lite_rst_n = 1'b1;
          end
        end
        check("writes taken at the reset edge", 32'(taken), 1);
        expect_read("CTRL after the dropped write", ADDR_CTRL, 32'h0);
        expect_read("GRID after the dropped write", ADDR_GRID, 32'h0000_2020);
        expect_read("REFINE after the dropped write", ADDR_REFINE, 32'h2);
      end
    end
  endtask

  // Check what the lite domain takes from the core while it is held
  task automatic test_core_hold();
    $display("core reset holds every core value at 0 for the lite domain");
    busy = 1'b1;
    edge_count = 9'h0C3;
    job_count = 16'h8001;
    conflict_count = 16'h0042;
    walk_cycles = 16'h0400;
    for (int index = 0; index < 8; index++) begin
      h[index] = $urandom() | 32'h1;
    end
    axi_write(ADDR_STATUS, 32'h7E, 4'hF);
    pulse_event(0);
    lite_step(2);
    expect_read("STATUS before the core reset", ADDR_STATUS, 32'h3);
    for (int phase = 0; phase < 2; phase++) begin
      axi_write(ADDR_CTRL, 32'h5, 4'hF);
      lite_step();
      clk_step(phase);
      raw_rst_n = 1'b0;

      // Raise an event whose stretched pulse overlaps the request, so that it is lost
      clk_step();
      events[2] = 1'b1;
      clk_step();
      events[2] = 1'b0;
      check("core hold two clk cycles after rst_n", 32'(core_hold), 1);

      // Read in the first lite_clk edge that sees the request
      s_axil_araddr = ADDR_JOBS;
      s_axil_arvalid = 1'b1;
      @(posedge lite_clk);
      #1;
      s_axil_arvalid = 1'b0;
      check("JOBS read at the first lite edge of the request", s_axil_rdata, 32'h0);
      s_axil_rready = 1'b1;
      lite_step();
      s_axil_rready = 1'b0;

      pulse_event(3);
      expect_read("STATUS in the core hold", ADDR_STATUS, 32'h2);
      expect_read("EDGES in the core hold", ADDR_EDGES, 32'h0);
      expect_read("CONFLICTS in the core hold", ADDR_CONFLICTS, 32'h0);
      expect_read("WALK_CYCLES in the core hold", ADDR_WALK_CYCLES, 32'h0);
      for (int index = 0; index < 8; index++) begin
        expect_read($sformatf("H%0d in the core hold", index), ADDR_H0 + 12'(4 * index), 32'h0);
      end
      expect_read("CTRL with START cleared by the core hold", ADDR_CTRL, 32'h1);
      axi_write(ADDR_CTRL, 32'h5, 4'hF);
      expect_read("CTRL after writing START in the core hold", ADDR_CTRL, 32'h1);
      raw_rst_n = 1'b1;
      while (core_hold) begin
        clk_step();
      end
      lite_step();
      expect_read("STATUS after the core reset", ADDR_STATUS, 32'h3);
      expect_read("JOBS after the core reset", ADDR_JOBS, 32'(job_count));
      expect_read("H7 after the core reset", ADDR_H0 + 12'd28, h[7]);
    end
  endtask

  // Check unmapped reads and writes
  task automatic write_unmapped();
    static logic [11:0] holes [6] = '{12'h028, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    foreach (holes[index]) begin
      expect_read($sformatf("unmapped %03h", holes[index]), holes[index], 32'h0);
      axi_write(holes[index], 32'hFFFF_FFFF, 4'hF);
    end
    expect_read("CTRL after unmapped writes", ADDR_CTRL, 32'h2);
    expect_read("GRID after unmapped writes", ADDR_GRID, 32'h0000_2020);
    expect_read("REFINE after unmapped writes", ADDR_REFINE, 32'h0);
    expect_read("IRQ_EN after unmapped writes", ADDR_IRQ_EN, 32'h0);
  endtask

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
