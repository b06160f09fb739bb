// Loader unit bench
`timescale 1ns / 1ps

module tg_loader_tb;

  parameter int REGIONS = 4;
  localparam int BEATS = 6144;
  localparam int TILES = 192;

  logic         clk;
  logic         raw_rst_n;
  logic         test_mode;
  logic         rst_n;
  logic [63:0]  s_axis_pix_tdata;
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tready;
  logic         s_axis_pix_tlast;
  logic [143:0] corner_data;
  logic         corner_valid;
  logic         corner_ready;
  logic         accept;
  logic         job_start;
  logic [11:0]  load_we;
  logic [8:0]   load_addr;
  logic [63:0]  load_wdata;
  logic         tile_we;
  logic [7:0]   tile_addr;
  logic [15:0]  tile_wdata;
  logic         region_ready;
  logic         corners_ready;
  logic [143:0] corners;
  logic         ev_last;

  logic [11:0]       read_en;
  logic [8:0]        read_addr;
  logic [11:0][63:0] bank_rdata;
  logic              tile_read_en;
  logic [7:0]        tile_read_addr;
  logic [1:0][15:0]  tile_rdata;

  logic [63:0] beat_data [REGIONS * BEATS];
  logic [63:0] bank_expect [REGIONS * BEATS];
  logic [15:0] tile_expect [REGIONS * TILES];
  logic [63:0] beat_staging [BEATS];
  logic [15:0] tile_staging [TILES];

  logic         enable;
  logic         job_running;
  logic         accept_before;
  logic [143:0] last_corner;
  logic         corner_sent;
  int           errors;
  int           ev_last_count;
  int           fires_in_job;
  int           gate_errors;
  string        directory;

  tg_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  tg_loader dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .corner_data       (corner_data),
    .corner_valid      (corner_valid),
    .corner_ready      (corner_ready),
    .accept            (accept),
    .job_start         (job_start),
    .load_we           (load_we),
    .load_addr         (load_addr),
    .load_wdata        (load_wdata),
    .tile_we           (tile_we),
    .tile_addr         (tile_addr),
    .tile_wdata        (tile_wdata),
    .region_ready      (region_ready),
    .corners_ready     (corners_ready),
    .corners           (corners),
    .ev_last           (ev_last)
  );

  for (genvar bank = 0; bank < 12; bank++) begin : banks
    tg_bank pixel_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .load_we    (load_we[bank]),
      .load_addr  (load_addr),
      .load_wdata (load_wdata),
      .read_en    (read_en[bank]),
      .read_addr  (read_addr),
      .rdata      (bank_rdata[bank])
    );
  end

  for (genvar copy = 0; copy < 2; copy++) begin : tile_copies
    tg_sram_256x16 tile_copy (
      .clk     (clk),
      .scan_en (1'b0),
      .enable  (tile_we | tile_read_en),
      .write   (tile_we),
      .addr    (tile_we ? tile_addr : tile_read_addr),
      .wdata   (tile_wdata),
      .rdata   (tile_rdata[copy])
    );
  end

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  // Check the port rules every cycle
  always @(posedge clk) begin
    if (!rst_n && (s_axis_pix_tready || corner_ready)) begin
      errors++;
      $display("ERROR %0t: a ready is high during reset", $time);
    end
    if (job_running && ((s_axis_pix_tvalid && s_axis_pix_tready) || (corner_valid && corner_ready))) begin
      fires_in_job++;
      $display("ERROR %0t: transfer while a job runs", $time);
    end
    if (!accept_before && s_axis_pix_tready) begin
      errors++;
      $display("ERROR %0t: tready high one cycle after accept was low", $time);
    end
    if (ev_last) begin
      ev_last_count++;
    end
    accept_before <= accept;
  end

  // Read every bank word and tile word back
  task automatic check_region(input int region);
    int mismatches;
    mismatches = 0;
    for (int bank = 0; bank < 12; bank++) begin
      for (int step = 0; step < 514; step++) begin
        @(posedge clk);
        #1;
        if (step >= 2 && bank_rdata[bank] !== bank_expect[region * BEATS + bank * 512 + step - 2]) begin
          if (mismatches < 5) begin
            $display("ERROR region %0d bank %0d address %0d: read %016h, model %016h", region, bank,
                     step - 2, bank_rdata[bank], bank_expect[region * BEATS + bank * 512 + step - 2]);
          end
          mismatches++;
        end
        read_en = (step < 512) ? (12'd1 << bank) : 12'd0;
        read_addr = 9'(step);
      end
    end
    for (int step = 0; step < TILES + 1; step++) begin
      @(posedge clk);
      #1;
      if (step >= 1) begin
        for (int copy = 0; copy < 2; copy++) begin
          if (tile_rdata[copy] !== tile_expect[region * TILES + step - 1]) begin
            if (mismatches < 10) begin
              $display("ERROR region %0d tile %0d copy %0d: read %04h, model %04h", region, step - 1,
                       copy, tile_rdata[copy], tile_expect[region * TILES + step - 1]);
            end
            mismatches++;
          end
        end
      end
      tile_read_en = step < TILES;
      tile_read_addr = 8'(step);
    end
    tile_read_en = 1'b0;
    errors += mismatches;
    $display("loader bench: region %0d read back, %0d bank and tile mismatches", region, mismatches);
  endtask

  logic gate_enable;
  logic gate_test_enable;
  logic gated_clk;

  tg_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  // Check the clock gate against its enables
  task automatic check_clock_gate();
    int gated_edges;
    gated_edges = 0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge clk);
      #1;
      gate_enable = 1'($urandom_range(1));
      gate_test_enable = (cycle >= 48);
      @(posedge clk);
      #0.5;
      if (gated_clk !== (gate_enable | gate_test_enable)) begin
        gate_errors++;
        $display("ERROR clock gate: cycle %0d enable %0b test %0b gave %0b", cycle, gate_enable,
                 gate_test_enable, gated_clk);
      end
      gated_edges += int'(gated_clk);
    end
    gate_enable = 1'b0;
    gate_test_enable = 1'b0;
    $display("loader bench: clock gate passed %0d of 64 edges, %0d errors", gated_edges, gate_errors);
  endtask

  // Decide when a region sends its corner words
  function automatic bit corner_due(input int region, input int beat, input bit complete);
    case (region % 4)
      0: return beat == 0 || beat == 2000 || beat == 5000;
      1: return complete;
      2: return beat == 1000 || beat == 4000;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit tlast_for(input int region, input int beat);
    case (region % 4)
      1: return 1'b0;
      2: return beat == 100 || beat == BEATS - 1;
      default: return beat == BEATS - 1;
    endcase
  endfunction

  initial begin
    int  region;
    int  beat;
    int  cycle;
    int  ev_last_expect;
    int  wait_cycles;
    int  percent;
    bit  complete;
    bit  did_reset;
    bit  pixel_fire;
    bit  corner_fire;
    int  held_cycles;
    int  pause_cycles;
    bit  paused;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory given");
    end
    for (int load = 0; load < REGIONS; load++) begin
      $readmemh($sformatf("%s/region%0d_beats.hex", directory, load), beat_staging);
      for (int index = 0; index < BEATS; index++) begin
        beat_data[load * BEATS + index] = beat_staging[index];
      end
      $readmemh($sformatf("%s/region%0d_banks.hex", directory, load), beat_staging);
      for (int index = 0; index < BEATS; index++) begin
        bank_expect[load * BEATS + index] = beat_staging[index];
      end
      $readmemh($sformatf("%s/region%0d_tiles.hex", directory, load), tile_staging);
      for (int index = 0; index < TILES; index++) begin
        tile_expect[load * TILES + index] = tile_staging[index];
      end
    end
    $display("loader bench: %0d regions read from %s", REGIONS, directory);

    errors = 0;
    gate_errors = 0;
    ev_last_count = 0;
    ev_last_expect = 0;
    fires_in_job = 0;
    gate_enable = 1'b0;
    gate_test_enable = 1'b0;
    read_en = '0;
    read_addr = '0;
    tile_read_en = 1'b0;
    tile_read_addr = '0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tlast = 1'b0;
    corner_valid = 1'b0;
    corner_data = '0;
    job_start = 1'b0;
    job_running = 1'b0;
    enable = 1'b1;
    accept = 1'b1;
    accept_before = 1'b1;
    test_mode = 1'b1;
    raw_rst_n = 1'b0;

    // Pass the raw reset straight through in test mode
    repeat (2) @(posedge clk);
    #1;
    raw_rst_n = 1'b1;
    #1;
    if (rst_n !== 1'b1) begin
      errors++;
      $display("ERROR reset synchronizer: test mode does not bypass the stages");
    end
    raw_rst_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) begin
      errors++;
      $display("ERROR reset synchronizer: test mode does not pass the reset");
    end
    test_mode = 1'b0;

    check_clock_gate();

    region = 0;
    beat = 0;
    cycle = 0;
    complete = 0;
    did_reset = 0;
    corner_sent = 0;
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata = beat_data[0];
    corner_valid = 1'b1;
    corner_data = {$urandom, $urandom, $urandom, $urandom, $urandom};

    // Release the core reset through two stages with both ports offered
    repeat (3) @(posedge clk);
    #1;
    raw_rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      errors++;
      $display("ERROR reset synchronizer: released after one edge");
    end
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) begin
      errors++;
      $display("ERROR reset synchronizer: not released after two edges");
    end
    $display("loader bench: reset synchronizer bypass and two-edge release checked");

    held_cycles = 0;
    pause_cycles = 0;
    paused = 0;
    while (region < REGIONS) begin
      @(posedge clk);
      pixel_fire = s_axis_pix_tvalid && s_axis_pix_tready;
      corner_fire = corner_valid && corner_ready;
      #1;
      cycle++;

      // Account for transfers at this edge
      if (s_axis_pix_tvalid && !pixel_fire && !complete) begin
        held_cycles++;
      end
      if (pixel_fire) begin
        if (complete) begin
          errors++;
          $display("ERROR region %0d: beat taken after the region was complete", region);
        end
        if (s_axis_pix_tdata !== beat_data[region * BEATS + beat]) begin
          errors++;
          $display("ERROR bench: source data out of step");
        end
        beat++;
        if (beat == BEATS) begin
          complete = 1;
          $display("loader bench: region %0d, 6144 beats taken by cycle %0d, %0d cycles offered and held",
                   region, cycle, held_cycles);
          held_cycles = 0;
        end
      end
      if (corner_fire) begin
        last_corner = corner_data;
        corner_sent = 1;
      end

      // Reset the core in mid-traffic once
      if (region == 2 && beat == 3000 && !did_reset) begin
        did_reset = 1;
        raw_rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        raw_rst_n = 1'b1;
        beat = 0;
        corner_sent = 0;
        s_axis_pix_tvalid = 1'b0;
        corner_valid = 1'b0;
        ev_last_expect = ev_last_count;
        $display("loader bench: core reset at beat 3000 of region 2, restarting the region");
      end

      // Start the job as the sequencer would
      job_start = 1'b0;
      if (region_ready && corners_ready && accept && !job_running) begin
        if (!complete || !corner_sent) begin
          errors++;
          $display("ERROR region %0d: ready levels high before both ports finished", region);
        end
        job_start = 1'b1;
        job_running = 1'b1;
      end else if (job_running) begin
        accept = 1'b0;
        repeat (8) @(posedge clk);
        #1;
        if (corners !== last_corner) begin
          errors++;
          $display("ERROR region %0d: corners %036h, last word sent %036h", region, corners, last_corner);
        end
        if (region_ready || corners_ready) begin
          errors++;
          $display("ERROR region %0d: ready levels not cleared by job_start", region);
        end
        check_region(region);
        if (region % 4 == 1 || region % 4 == 2) begin
          ev_last_expect++;
        end
        if (ev_last_count != ev_last_expect) begin
          errors++;
          $display("ERROR region %0d: %0d ev_last pulses, expected %0d", region, ev_last_count, ev_last_expect);
        end
        job_running = 1'b0;
        region++;
        beat = 0;
        complete = 0;
        corner_sent = 0;
      end

      // Drop ENABLE for 50 cycles in region 1
      if (region == 1 && beat == 3000 && !paused) begin
        paused = 1;
        pause_cycles = 50;
      end
      enable = pause_cycles == 0;
      if (pause_cycles > 0) begin
        pause_cycles--;
      end
      if (!job_running) begin
        accept = enable;
      end

      // Offer pixel beats; keep a beat up until it is taken
      if (region < REGIONS && !(s_axis_pix_tvalid && !pixel_fire)) begin
        case (region % 4)
          0: percent = 50;
          1: percent = 90;
          2: percent = 100;
          default: percent = 30;
        endcase
        if (complete) begin
          s_axis_pix_tvalid = 1'b1;
          s_axis_pix_tdata = (region + 1 < REGIONS) ? beat_data[(region + 1) * BEATS] : '0;
          s_axis_pix_tlast = 1'b0;
        end else begin
          s_axis_pix_tvalid = $urandom_range(99) < percent;
          s_axis_pix_tdata = beat_data[region * BEATS + beat];
          s_axis_pix_tlast = tlast_for(region, beat);
        end
      end

      // Offer corner words; keep a word up until it is taken
      if (!(corner_valid && !corner_fire)) begin
        corner_valid = (region < REGIONS) && (job_running || corner_due(region, beat, complete));
        if (corner_valid) begin
          corner_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end

      if (cycle > 400000) begin
        errors++;
        $display("ERROR bench: region %0d stuck at beat %0d", region, beat);
        break;
      end
    end

    if (fires_in_job != 0) begin
      errors++;
    end
    if (errors == 0 && gate_errors == 0) begin
      $display("loader bench: PASS, %0d regions, %0d ev_last pulses as expected", REGIONS, ev_last_count);
    end else begin
      $display("loader bench: FAIL, %0d errors, %0d clock gate errors", errors, gate_errors);
    end
    $finish;
  end

endmodule
