// Loader unit bench
`timescale 1ns / 1ps

module tg_loader_tb;

  parameter int REGIONS = 4;
  localparam int BEATS = 6144;
  localparam int TILES = 192;
  localparam int STREAM_WORDS = REGIONS * (2 * BEATS + 200);

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         raw_rst_n;
  logic         test_mode;
  logic         rst_n;
  logic         core_hold;
  logic         lite_hold;
  logic [63:0]  s_axis_pix_tdata;
  logic         s_axis_pix_tvalid;
  logic         s_axis_pix_tready;
  logic         s_axis_pix_tlast;
  logic [143:0] corner_data;
  logic         corner_valid;
  logic         corner_ready;
  logic         accept;
  logic         start;
  logic [5:0]   grid_cols;
  logic [5:0]   grid_rows;
  logic [1:0]   refine;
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
  logic [1:0]   corner_pick = 2'd0;
  logic [35:0]  corner_word;
  logic [5:0]   job_cols;
  logic [5:0]   job_rows;
  logic [1:0]   job_refine;
  logic         start_taken;
  logic         ev_last;

  logic [11:0]       read_en;
  logic [8:0]        read_addr;
  logic [11:0][63:0] bank_rdata;
  logic              tile_read_en;
  logic [7:0]        tile_read_addr;
  logic [1:0][15:0]  tile_rdata;

  logic [67:0] stream [STREAM_WORDS];
  logic [63:0] bank_expect [REGIONS * BEATS];
  logic [15:0] tile_expect [REGIONS * TILES];
  logic [63:0] beat_staging [BEATS];
  logic [15:0] tile_staging [TILES];

  logic         job_running;
  logic         accept_q;
  logic         start_q;
  logic         start_request;
  logic [143:0] taken_word;
  logic [5:0]   taken_cols;
  logic [5:0]   taken_rows;
  logic [1:0]   taken_refine;
  int           stream_length;
  int           errors;
  int           takes;
  int           takes_since_start;
  int           lite_edges_taken;
  int           ev_last_count;
  int           fires_in_job;
  int           gate_errors;
  int           held_offers;
  int           hold_left;
  bit           take_open;
  realtime      take_time;
  string        directory;

  tg_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n),
    .hold      (core_hold)
  );

  tg_loader dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lite_hold         (lite_hold),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .corner_data       (corner_data),
    .corner_valid      (corner_valid),
    .corner_ready      (corner_ready),
    .accept            (accept),
    .start             (start),
    .grid_cols         (grid_cols),
    .grid_rows         (grid_rows),
    .refine            (refine),
    .job_start         (job_start),
    .load_we           (load_we),
    .load_addr         (load_addr),
    .load_wdata        (load_wdata),
    .tile_we           (tile_we),
    .tile_addr         (tile_addr),
    .tile_wdata        (tile_wdata),
    .region_ready      (region_ready),
    .corners_ready     (corners_ready),
    .corner_pick       (corner_pick),
    .corner_word       (corner_word),
    .job_cols          (job_cols),
    .job_rows          (job_rows),
    .job_refine        (job_refine),
    .start_taken       (start_taken),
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

  // Run lite_clk at half rate with its rising edges on rising edges of clk
  always #4.255 clk = ~clk;

  initial begin
    #4.255;
    forever begin
      lite_clk = ~lite_clk;
      #8.51;
    end
  end

  // Model CTRL.START as the register block keeps it, with a write requested by the bench
  always @(posedge lite_clk) begin
    if (start_taken) begin
      lite_edges_taken++;
    end
    if (core_hold || start_taken) begin
      start <= 1'b0;
    end else if (start_request && !start) begin
      start <= 1'b1;
      takes_since_start = 0;
    end
    start_request = 1'b0;
  end

  // Check that START reads 0 from the first lite_clk edge after a take
  always @(posedge lite_clk) begin
    if (take_open && $realtime > take_time) begin
      take_open = 1'b0;
      #1;
      if (start) begin
        errors++;
        $display("ERROR %0t: START still set after the first lite_clk edge that follows the take", $time);
      end
    end
  end

  // Check the port rules every cycle
  always @(posedge clk) begin
    if (!rst_n && (s_axis_pix_tready || corner_ready)) begin
      errors++;
      $display("ERROR %0t: a ready is high during reset", $time);
    end
    if (lite_hold && (s_axis_pix_tready || corner_ready)) begin
      errors++;
      $display("ERROR %0t: a ready is high with lite_hold", $time);
    end
    if (lite_hold && (s_axis_pix_tvalid || corner_valid)) begin
      held_offers++;
    end
    if (job_running && ((s_axis_pix_tvalid && s_axis_pix_tready) || (corner_valid && corner_ready))) begin
      fires_in_job++;
      $display("ERROR %0t: transfer while a job runs", $time);
    end
    if (corner_ready && (!accept_q || !start_q || corners_ready)) begin
      errors++;
      $display("ERROR %0t: corner_ready high without ENABLE and START or with a word held", $time);
    end
    if (corner_valid && corner_ready) begin
      takes++;
      if (takes_since_start != 0) begin
        errors++;
        $display("ERROR %0t: a second corner word taken for one START", $time);
      end
      takes_since_start++;
      taken_word = corner_data;
      taken_cols = grid_cols;
      taken_rows = grid_rows;
      taken_refine = refine;
      take_open = 1'b1;
      take_time = $realtime;
    end
    if (ev_last) begin
      ev_last_count++;
    end
    accept_q <= accept;
    start_q <= start;
  end

  // Change the live settings in every cycle, so that a copy taken in the wrong cycle shows
  always @(posedge clk) begin
    #2;
    grid_cols = 6'($urandom_range(8, 32));
    grid_rows = 6'($urandom_range(8, 32));
    refine = 2'($urandom_range(3));
  end

  task automatic clk_step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Write 1 to START and wait for the lite_clk edge that sets it
  task automatic write_start();
    start_request = 1'b1;
    while (!start) begin
      clk_step();
    end
  endtask

  // Read the held corner word, and check the solver's select on it every cycle
  assign corners = dut.corners;
  always @(posedge clk) begin
    if (rst_n && corner_word !== corners[36 * corner_pick +: 36]) begin
      errors++;
      $display("ERROR corner select %0d gives %h, the held word has %h", corner_pick, corner_word,
               corners[36 * corner_pick +: 36]);
    end
    corner_pick <= corner_pick + 2'd1;
  end

  // Check the settings and the corner word that the job uses
  task automatic check_job_settings(input string when);
    if (corners !== taken_word || job_cols !== taken_cols || job_rows !== taken_rows || job_refine !== taken_refine) begin
      errors++;
      $display("ERROR %s: job has cols %0d rows %0d refine %0d, the take saw cols %0d rows %0d refine %0d%s", when,
               job_cols, job_rows, job_refine, taken_cols, taken_rows, taken_refine,
               corners !== taken_word ? ", and the corner word differs" : "");
    end
  endtask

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

  // Expect the clear and the hold to follow the port by exactly three edges
  task automatic check_reset_timing(input logic level);
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      clk_step();
      if (rst_n !== (edge_index == 3 ? level : !level)) begin
        errors++;
        $display("ERROR reset synchronizer: clear %0b after %0d edges of port %0b", rst_n, edge_index, level);
      end
      if (core_hold !== (level ? edge_index < 3 : edge_index >= 2)) begin
        errors++;
        $display("ERROR reset synchronizer: hold %0b after %0d edges of port %0b", core_hold, edge_index, level);
      end
    end
  endtask

  // Apply a core reset of the minimum length with both ports idle
  task automatic core_reset();
    s_axis_pix_tvalid = 1'b0;
    corner_valid = 1'b0;
    raw_rst_n = 1'b0;
    check_reset_timing(1'b0);
    clk_step();
    raw_rst_n = 1'b1;
    check_reset_timing(1'b1);
    if (corners_ready || region_ready || start) begin
      errors++;
      $display("ERROR core reset: corner word %0b, region %0b or START %0b kept", corners_ready, region_ready, start);
    end
  endtask

  // Let the sequencer clear the held word one cycle after the take with accept still high
  // Only the loader's own guard then stops a second take on the START that is still clearing.
  task automatic race_test(input int delay);
    int takes_at_start;
    int waited;
    string phase;
    takes_at_start = takes;
    accept = 1'b1;
    corner_valid = 1'b0;
    write_start();
    clk_step(delay);
    corner_valid = 1'b1;
    corner_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    waited = 0;
    while (takes == takes_at_start && waited < 20) begin
      clk_step();
      waited++;
    end
    phase = (int'((take_time - 4.255) / 8.51) % 2 == 0) ? "on" : "between";
    corner_data = ~corner_data;
    job_start = 1'b1;
    clk_step();
    job_start = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      job_start = corners_ready;
      clk_step();
    end
    job_start = 1'b0;
    corner_valid = 1'b0;
    if (takes != takes_at_start + 1 || start) begin
      errors++;
      $display("ERROR race with the take %s a lite_clk edge: %0d words taken, START %0b",
               phase, takes - takes_at_start, start);
    end
    job_start = corners_ready;
    clk_step();
    job_start = 1'b0;
    $display("loader bench: take %s a lite_clk edge against a fast sequencer, %0d word taken",
             phase, takes - takes_at_start);
  endtask

  initial begin
    int  region;
    int  position;
    int  cycle;
    int  ev_last_expect;
    int  percent;
    int  pause_cycles;
    int  reset_at;
    bit  complete;
    bit  pixel_fire;
    bit  accept_driven;
    bit  job_start_driven;
    bit  rst_n_before;
    bit  corner_fire;
    bit  start_written;
    bit  paused;
    int  takes_before;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory given");
    end
    for (int load = 0; load < REGIONS; load++) begin
      $readmemh($sformatf("%s/region%0d_banks.hex", directory, load), beat_staging);
      for (int index = 0; index < BEATS; index++) begin
        bank_expect[load * BEATS + index] = beat_staging[index];
      end
      $readmemh($sformatf("%s/region%0d_tiles.hex", directory, load), tile_staging);
      for (int index = 0; index < TILES; index++) begin
        tile_expect[load * TILES + index] = tile_staging[index];
      end
    end
    // Mark the end of the stream with a word the model never writes, complete and LAST at once
    for (int index = 0; index < STREAM_WORDS; index++) begin
      stream[index] = '1;
    end
    $readmemh($sformatf("%s/stream.hex", directory), stream);
    stream_length = 0;
    while (stream_length < STREAM_WORDS && stream[stream_length] !== '1) begin
      stream_length++;
    end
    $display("loader bench: %0d regions and a stream of %0d beats read from %s", REGIONS, stream_length,
             directory);

    errors = 0;
    gate_errors = 0;
    held_offers = 0;
    hold_left = 0;
    lite_hold = 1'b0;
    takes = 0;
    takes_since_start = 0;
    lite_edges_taken = 0;
    ev_last_count = 0;
    ev_last_expect = 0;
    fires_in_job = 0;
    take_open = 1'b0;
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
    start = 1'b0;
    start_request = 1'b0;
    accept = 1'b1;
    test_mode = 1'b1;
    raw_rst_n = 1'b0;

    // Pass the raw reset straight through in test mode, with nothing held
    repeat (2) @(posedge clk);
    #1;
    raw_rst_n = 1'b1;
    #1;
    if (rst_n !== 1'b1 || core_hold !== 1'b0) begin
      errors++;
      $display("ERROR reset synchronizer: test mode does not bypass the stages");
    end
    raw_rst_n = 1'b0;
    #1;
    if (rst_n !== 1'b0 || core_hold !== 1'b0) begin
      errors++;
      $display("ERROR reset synchronizer: test mode does not pass the reset alone");
    end
    test_mode = 1'b0;
    clk_step(4);

    check_clock_gate();

    // Release the core reset through three stages with both ports offered
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tdata = stream[0][63:0];
    s_axis_pix_tlast = stream[0][64];
    corner_valid = 1'b1;
    corner_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    raw_rst_n = 1'b1;
    check_reset_timing(1'b1);
    $display("loader bench: reset synchronizer bypass and three-edge assertion and release checked");

    region = 0;
    position = 0;
    cycle = 0;
    complete = 0;
    pause_cycles = 0;
    paused = 0;
    reset_at = -1;
    rst_n_before = 1;
    start_written = 0;
    while (region < REGIONS) begin
      accept_driven = accept;
      job_start_driven = job_start;
      @(posedge clk);
      pixel_fire = s_axis_pix_tvalid && s_axis_pix_tready;
      corner_fire = corner_valid && corner_ready;
      #1;
      cycle++;

      // Account for the beat taken at this edge
      if (pixel_fire) begin
        if (complete) begin
          errors++;
          $display("ERROR region %0d: beat taken after the region was complete", region);
        end
        if ({s_axis_pix_tlast, s_axis_pix_tdata} !== stream[position][64:0]) begin
          errors++;
          $display("ERROR bench: source data out of step");
        end
        ev_last_expect += int'(stream[position][66]);
        if (stream[position][65]) begin
          complete = 1;
          $display("loader bench: region %0d complete at stream beat %0d, cycle %0d", region, position, cycle);
        end
        position++;
      end

      // Keep tready high while a region is open, dropped beats included
      if (rst_n_before && rst_n && s_axis_pix_tready !== (accept_driven && !job_start_driven && !complete && !lite_hold)) begin
        errors++;
        $display("ERROR %0t: tready %0b with accept %0b, region complete %0b and lite_hold %0b", $time,
                 s_axis_pix_tready, accept_driven, complete, lite_hold);
      end
      rst_n_before = rst_n;

      // Start the job as the sequencer would
      job_start = 1'b0;
      if (region_ready && corners_ready && accept && !job_running) begin
        if (!complete) begin
          errors++;
          $display("ERROR region %0d: region_ready high before the region was complete", region);
        end
        check_job_settings("at job start");
        job_start = 1'b1;
        job_running = 1'b1;
      end else if (job_running) begin
        accept = 1'b0;
        repeat (8) @(posedge clk);
        #1;
        if (region_ready || corners_ready) begin
          errors++;
          $display("ERROR region %0d: ready levels not cleared by job_start", region);
        end

        // Write START for the next job while this one runs
        takes_before = takes;
        if (region % 4 == 2) begin
          start_request = 1'b1;
        end
        check_region(region);
        check_job_settings("at job end");
        if (ev_last_count != ev_last_expect) begin
          errors++;
          $display("ERROR region %0d: %0d ev_last pulses, model %0d", region, ev_last_count, ev_last_expect);
        end
        if (region % 4 == 2 && (takes != takes_before || !start)) begin
          errors++;
          $display("ERROR region %0d: START written during the job was not kept for the next one", region);
        end
        job_running = 1'b0;
        region++;
        complete = 0;
        start_written = region % 4 == 3;
        rst_n_before = 0;
      end

      // Write START after the pixels in kind 0 and before them in kinds 1 and 2
      if (region < REGIONS && !job_running && !start_written
          && (region % 4 == 1 || region % 4 == 2 || complete)) begin
        start_written = 1;
        start_request = 1'b1;
      end

      // Reset the core before a flagged beat, then hold ENABLE low while START is written
      if (region < REGIONS && position < stream_length && stream[position][67] && reset_at != position
          && !(s_axis_pix_tvalid && !pixel_fire)) begin
        reset_at = position;
        $display("loader bench: core reset before stream beat %0d", position);
        core_reset();
        rst_n_before = 0;
        paused = 1;
        pause_cycles = 50;
        accept = 1'b0;
        start_request = 1'b1;
        corner_fire = 1'b0;
      end
      if (paused) begin
        if (pause_cycles == 0) begin
          paused = 0;
          if (!start || takes_since_start != 0) begin
            errors++;
            $display("ERROR pause: START %0b, %0d words taken while ENABLE was low", start, takes_since_start);
          end
        end else begin
          pause_cycles--;
        end
      end
      if (!job_running) begin
        accept = !paused;
      end

      // Hold the lite domain now and then for one to six cycles, as its reset request does
      if (hold_left > 0) begin
        hold_left--;
      end else if ($urandom_range(99) < 2) begin
        hold_left = $urandom_range(1, 6);
      end
      lite_hold = hold_left > 0;

      // Offer pixel beats and keep a beat up until it is taken
      if (!(s_axis_pix_tvalid && !pixel_fire)) begin
        case (region % 4)
          0: percent = 50;
          1: percent = 90;
          2: percent = 100;
          default: percent = 30;
        endcase
        s_axis_pix_tvalid = position < stream_length && $urandom_range(99) < percent;
        s_axis_pix_tdata = stream[position][63:0];
        s_axis_pix_tlast = stream[position][64];
      end

      // Offer a corner word and keep it up until it is taken, in kind 3 only once the region is complete
      if (corner_fire || !corner_valid) begin
        corner_valid = region < REGIONS && (region % 4 != 3 || complete);
        corner_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      end

      if (cycle > 600000) begin
        errors++;
        $display("ERROR bench: region %0d stuck at stream beat %0d", region, position);
        break;
      end
    end

    // Race the take against the clearing START in both lite_clk phases
    $display("loader bench: %0d cycles with a transfer offered under lite_hold", held_offers);
    lite_hold = 1'b0;
    s_axis_pix_tvalid = 1'b0;
    race_test(0);
    race_test(2);

    clk_step(4);
    if (lite_edges_taken != takes) begin
      errors++;
      $display("ERROR start_taken: %0d lite_clk edges saw it for %0d takes", lite_edges_taken, takes);
    end
    if (fires_in_job != 0) begin
      errors++;
    end
    if (errors == 0 && gate_errors == 0) begin
      $display("loader bench: PASS, %0d regions, %0d ev_last pulses and %0d corner words as expected", REGIONS,
               ev_last_count, takes);
    end else begin
      $display("loader bench: FAIL, %0d errors, %0d clock gate errors", errors, gate_errors);
    end
    $finish;
  end

endmodule
