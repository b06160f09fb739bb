--- a/tb/trammel_gfs_tb.sv
+++ b/tb/trammel_gfs_tb.sv
@@ -23,6 +23,16 @@
   localparam int FLAG_EDGES = 1;
   localparam int FLAG_WALK = 2;
 
+  // Revision B vector layout, with four words for each lane that wins the first conflict
+  localparam int B_WORDS = 11;
+  localparam int B_LANES = 0;
+  localparam int B_LEADER = 2;
+  localparam int B_CONFLICTS = 0;
+  localparam int B_WALK_CYCLES = 1;
+  localparam int B_JOB_CONFLICTS = 2;
+  localparam int B_OUTSIDE_AFTER_BEAT = 3;
+  localparam int B_MARKER = 10;
+
   // Register map
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
@@ -42,6 +52,7 @@
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_DONE = 1;
   localparam int STATUS_CORNERS = 2;
+  localparam int STATUS_OUTSIDE = 5;
   localparam int STATUS_LAST = 6;
   localparam logic [31:0] STATUS_EVENTS = 32'h0000_007E;
   localparam logic [31:0] CTRL_ENABLE = 32'h0000_0001;
@@ -190,6 +201,22 @@
   logic [31:0] next_words [0:CASE_WORDS-1];
   string next_name = "";
   logic [143:0] next_corners = '0;
+  logic [31:0] b_words [0:B_WORDS-1];
+  logic [31:0] next_b_words [0:B_WORDS-1];
+  bit outside_expected = 1'b0;
+
+  // Priority toggle as the bench follows it
+  // A core reset clears the toggle. A job is compared with the model when the toggle was known at its corner word,
+  // CTRL.PRIO stayed as it was and the module stream never held a beat; otherwise the toggle is unknown until the
+  // next core reset.
+  bit toggle_state = 1'b0;
+  bit toggle_known = 1'b0;
+  bit job_open = 1'b0;
+  bit job_prio = 1'b0;
+  bit job_held = 1'b0;
+  int toggle_checks = 0;
+  int first_beat_cycle = 0;
+  int lite_parity = 0;
 
   int region_beats = 0;
   int beat_count = 0;
@@ -331,6 +358,11 @@
         corner_handshakes = corner_handshakes + 1;
         corner_cycle = cycle;
         corner_held = 1'b1;
+        if (job_open)
+          toggle_known = 1'b0;
+        job_open = 1'b1;
+        job_prio = shadow_ctrl[1];
+        job_held = 1'b0;
         shadow_start = 1'b0;
         if (start_writes_open == 0)
           start_armed = 1'b0;
@@ -348,6 +380,8 @@
       if (rst_n && m_axis_mod_tvalid && m_axis_mod_tready) begin
         if (!frame_complete)
           fail("module beat accepted with no complete region behind it");
+        if (beat_count == 0)
+          first_beat_cycle = cycle;
         if (beat_count < 64) begin
           beat_data[beat_count] = m_axis_mod_tdata;
           beat_user[beat_count] = m_axis_mod_tuser;
@@ -363,6 +397,15 @@
       end
     end
     stream_held = live && rst_n && m_axis_mod_tvalid && !m_axis_mod_tready;
+    if (stream_held)
+      job_held = 1'b1;
+    if (!rst_n) begin
+      toggle_state = 1'b0;
+      toggle_known = 1'b1;
+      job_open = 1'b0;
+    end
+    if (!lite_clk)
+      lite_parity = cycle % 2;
     stream_beat = {m_axis_mod_tdata, m_axis_mod_tlast, m_axis_mod_tuser};
 
     // Choose tready for the next edge
@@ -556,6 +599,8 @@
   endtask
 
   function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe_bits);
+    if (addr == REG_CTRL && strobe_bits[0] && job_open && data[1] != shadow_ctrl[1])
+      toggle_known = 1'b0;
     case (addr)
       REG_CTRL: if (strobe_bits[0]) shadow_ctrl = {30'b0, data[1:0]};
       REG_IRQ_EN: if (strobe_bits[0]) shadow_irq_en = {25'b0, data[6:1], 1'b0};
@@ -571,6 +616,8 @@
   endfunction
 
   function automatic void shadow_reset();
+    if (job_open && shadow_ctrl[1])
+      toggle_known = 1'b0;
     shadow_ctrl = '0;
     shadow_irq_en = '0;
     shadow_grid = GRID_RESET;
@@ -752,6 +799,11 @@
       fail($sformatf("tests/cases/%s.txt is missing or short", name));
     next_name = name;
     next_corners = {next_words[4][15:0], next_words[3], next_words[2], next_words[1], next_words[0]};
+    for (int index = 0; index < B_WORDS; index++)
+      next_b_words[index] = '0;
+    $readmemh({"tests/cases/", name, "_b.txt"}, next_b_words);
+    if (next_b_words[B_MARKER] != MARKER)
+      fail($sformatf("tests/cases/%s_b.txt is missing or short", name));
   endtask
 
   // Load the pixels of the case last read, and check them against its checksum
@@ -770,6 +822,9 @@
   task automatic take_words();
     for (int index = 0; index < CASE_WORDS; index++)
       case_words[index] = next_words[index];
+    for (int index = 0; index < B_WORDS; index++)
+      b_words[index] = next_b_words[index];
+    outside_expected = b_words[B_LANES] != 0;
     case_name = next_name;
     case_corners = next_corners;
     case_cols = int'(case_words[CASE_GRID][5:0]);
@@ -1051,7 +1106,7 @@
 
     // Compare status events
     read_register(REG_STATUS, status);
-    expected = case_words[CASE_EVENTS] | (32'h1 << STATUS_DONE);
+    expected = case_words[CASE_EVENTS] | (32'h1 << STATUS_DONE) | (outside_expected ? 32'h1 << STATUS_OUTSIDE : 0);
     if (status !== expected)
       fail($sformatf("%s: STATUS 0x%02x, expected 0x%02x", case_name, status, expected));
 
@@ -1101,7 +1156,9 @@
         fail($sformatf("%s: WALK_CYCLES %0d below the lane limit", case_name, walk_cycles));
       if (conflicts[15:0] > walk_cycles[15:0])
         fail($sformatf("%s: CONFLICTS %0d above WALK_CYCLES %0d", case_name, conflicts, walk_cycles));
+      check_toggle(conflicts, walk_cycles);
     end
+    job_open = 1'b0;
     if (case_walks())
       $display("bench: job %s passed: %0d rows, STATUS 0x%02x, WALK_CYCLES %0d, CONFLICTS %0d, %0d cycles",
                case_name, beat_count, status, walk_cycles, conflicts, last_beat_cycle - first_pixel_cycle + 1);
@@ -1109,6 +1166,24 @@
       $display("bench: job %s passed: no beat, STATUS 0x%02x", case_name, status);
   endtask
 
+  // Compare the walk with the model under alternating priority, and follow the toggle over the job
+  task automatic check_toggle(input logic [31:0] conflicts, input logic [31:0] walk_cycles);
+    int base;
+    if (job_held || !job_open)
+      toggle_known = 1'b0;
+    if (!toggle_known)
+      return;
+    base = B_LEADER + 4 * int'(job_prio ^ toggle_state);
+    if (conflicts[15:0] != b_words[base + B_CONFLICTS][15:0] || walk_cycles[15:0] != b_words[base + B_WALK_CYCLES][15:0])
+      fail($sformatf("%s with PRIO %0d and toggle %0d: CONFLICTS %0d and WALK_CYCLES %0d, the model gives %0d and %0d",
+                     case_name, job_prio, toggle_state, conflicts[15:0], walk_cycles[15:0],
+                     b_words[base + B_CONFLICTS], b_words[base + B_WALK_CYCLES]));
+    $display("bench: %s walk matches the model with PRIO %0d and toggle %0d, toggle %0d after the job", case_name,
+             job_prio, toggle_state, toggle_state ^ b_words[base + B_JOB_CONFLICTS][0]);
+    toggle_state = toggle_state ^ b_words[base + B_JOB_CONFLICTS][0];
+    toggle_checks = toggle_checks + 1;
+  endtask
+
   task automatic run_job(input string name, input job_options_t options);
     load_case(name);
     if (options.tlast_fault != TLAST_GOOD)
@@ -1360,6 +1435,8 @@
     run_job(name, options);
     read_register(REG_WALK_CYCLES, walk_cycles);
     per_lane = (case_cols * case_rows + LANES - 1) / LANES;
+    if (toggle_checks != 1)
+      fail("the workload walk was not compared with the model");
     $display("FIGURE lane_rate %0.4f", real'(per_lane) / real'(walk_cycles[15:0]));
     $display("FIGURE cycles %0d", last_beat_cycle - first_pixel_cycle + 1);
   endtask
@@ -1386,6 +1463,109 @@
     // Sample the timing row past the bottom edge, the same test for the lane that walks the row
     // Lane 0 samples the timing row in a refinement round and lane 1 the timing column, so each needs its own case.
     run_job("edges_below_row", options);
+
+    // Set, hold and clear STATUS.OUTSIDE from each lane alone
+    outside_from_lane("edges_below_row", 0);
+    outside_from_lane("outside_corner", 1);
+    outside_against_clear();
+  endtask
+
+  task automatic outside_from_lane(input string name, input int lane_index);
+    logic [31:0] done_outside = (32'h1 << STATUS_DONE) | (32'h1 << STATUS_OUTSIDE);
+    logic [31:0] jobs;
+    $display("bench: STATUS.OUTSIDE from lane %0d alone", lane_index);
+    run_job(name, plain_job());
+    if (b_words[B_LANES] != (32'h1 << lane_index))
+      fail($sformatf("%s has outside centers in lanes 0x%0x, not in lane %0d alone", name, b_words[B_LANES], lane_index));
+
+    // Check the bit holds over reads, writes of 0 and the clear of another bit
+    expect_register(REG_STATUS, done_outside, "STATUS read again");
+    write_register(REG_STATUS, 0);
+    expect_register(REG_STATUS, done_outside, "STATUS after writing 0");
+    write_register(REG_STATUS, 32'h1 << STATUS_DONE);
+    expect_register(REG_STATUS, 32'h1 << STATUS_OUTSIDE, "STATUS after clearing DONE");
+    write_register(REG_IRQ_EN, 32'h1 << STATUS_OUTSIDE);
+    lite_tick();
+    lite_tick();
+    if (!irq)
+      fail("irq low with OUTSIDE set and enabled");
+
+    // Check it holds over a job without outside centers, which must not set it either
+    load_case("tiny");
+    write_register(REG_STATUS, STATUS_EVENTS & ~(32'h1 << STATUS_OUTSIDE));
+    write_register(REG_GRID, case_words[CASE_GRID]);
+    write_register(REG_REFINE, case_words[CASE_REFINE]);
+    read_register(REG_JOBS, jobs);
+    jobs_before = jobs[15:0];
+    beat_count = 0;
+    region_beats = 0;
+    job_walks = case_walks();
+    feed_job(plain_job());
+    outside_expected = 1'b1;
+    check_job();
+
+    // Clear it
+    write_register(REG_STATUS, 32'h1 << STATUS_OUTSIDE);
+    expect_register(REG_STATUS, 32'h1 << STATUS_DONE, "STATUS after clearing OUTSIDE");
+    lite_tick();
+    lite_tick();
+    if (irq)
+      fail("irq high after OUTSIDE was cleared");
+    write_register(REG_IRQ_EN, 0);
+  endtask
+
+  // Write 1 to STATUS.OUTSIDE with the handshake at a given clk edge, counted as the cycle counter counts it
+  task automatic timed_outside_clear(input int edge_number);
+    bit dropped;
+    int epoch = lite_resets;
+    while (cycle < edge_number - 1)
+      tick();
+    if (cycle != edge_number - 1 || !s_axil_awready || !s_axil_wready)
+      fail($sformatf("slave not ready for a write at clk edge %0d (now %0d)", edge_number, cycle));
+    s_axil_awaddr = REG_STATUS;
+    s_axil_wdata = 32'h1 << STATUS_OUTSIDE;
+    s_axil_wstrb = 4'hF;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    tick();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_awaddr = ~REG_STATUS;
+    lite_align();
+    lite_write_response(0, epoch, dropped);
+    if (dropped)
+      fail("timed STATUS write dropped");
+  endtask
+
+  // Meet the set of STATUS.OUTSIDE by the last outside center of the walk with a clear in the same lite_clk cycle,
+  // one cycle before and one cycle after
+  // The model gives the cycle in which the lane flags that center, counted from the first beat. The core event is
+  // high in the two clk cycles after it, and the lite_clk edge at the end of one of them sets the bit.
+  task automatic outside_against_clear();
+    job_options_t options = plain_job();
+    string outcomes = "";
+    int set_edge;
+    options.next_region = 1'b0;
+    for (int step = -1; step <= 1; step++) begin
+      load_case("outside_corner");
+      prepare_job(1'b0);
+      if (!toggle_known)
+        fail("toggle unknown before the OUTSIDE set and clear test");
+      fork
+        feed_job(options);
+        begin
+          wait (beat_count >= 1);
+          set_edge = first_beat_cycle + int'(b_words[B_LEADER + 4 * int'(toggle_state) + B_OUTSIDE_AFTER_BEAT]) + 1;
+          if (set_edge % 2 != lite_parity)
+            set_edge = set_edge + 1;
+          timed_outside_clear(set_edge + 2 * step);
+        end
+      join
+      outside_expected = step <= 0;
+      check_job();
+      outcomes = {outcomes, outside_expected ? "1" : "0"};
+    end
+    $display("bench: OUTSIDE after a clear one lite_clk cycle before, in and after the cycle of its set: %s", outcomes);
   endtask
 
   // Run the region and expectations of the nonconvex case with other corners, which must end the same way
@@ -1446,6 +1626,20 @@
     string outcomes [0:1];
     options.prio = 1'b1;
     run_job("prio", options);
+
+    // Run the toggle on over a lite_rst_n between jobs, then clear it with a rst_n between jobs
+    // The prio case has an odd number of conflicts with either lane first, so every job inverts the toggle, and a
+    // reset that handled the toggle wrongly would give the first conflict of the next job to the other lane.
+    lite_reset(RESET_CYCLES);
+    ticks(20);
+    run_job("prio", options);
+    options.prio = 1'b0;
+    run_job("prio", options);
+    core_reset(RESET_CYCLES);
+    ticks(20);
+    run_job("prio", options);
+    if (toggle_checks != 4)
+      fail($sformatf("%0d of 4 prio walks compared with the model", toggle_checks));
     options.prio = 1'b0;
     options.prio_toggle = 1'b1;
     run_job("prio", options);
@@ -2112,6 +2306,22 @@
     jobs_before = '0;
     check_job();
 
+    // Reset the core in a walk that has set STATUS.OUTSIDE, which keeps the bit and clears the toggle
+    $display("bench: rst_n in the walk after STATUS.OUTSIDE was set");
+    load_case("edges_below_row");
+    prepare_job(1'b0);
+    fork
+      feed_job(options);
+      begin
+        wait (beat_count >= 4);
+        tick();
+        core_reset(RESET_CYCLES);
+      end
+    join
+    ticks(20);
+    expect_register(REG_STATUS, 32'h1 << STATUS_OUTSIDE, "STATUS after rst_n in a walk that set OUTSIDE");
+    run_job("prio", plain_job());
+
     // Reset the core alone at every phase, in the fit and in the walk
     for (int in_walk = 0; in_walk < 2; in_walk++)
       for (int phase = 0; phase < 6; phase++)
@@ -2159,6 +2369,25 @@
     offer_corner_refused(case_corners, 100, "after lite_rst_n cleared CTRL.START");
   endtask
 
+  // Reset the register domain in a walk after its fourth beat, which clears STATUS.OUTSIDE and keeps the toggle
+  task automatic outside_over_lite_reset(input string name, input bit set_again);
+    job_options_t options = plain_job();
+    $display("bench: lite_rst_n in the walk of %s", name);
+    options.next_region = 1'b0;
+    load_case(name);
+    prepare_job(1'b0);
+    fork
+      feed_job(options);
+      begin
+        wait (beat_count >= 4);
+        tick();
+        lite_reset(RESET_CYCLES);
+      end
+    join
+    outside_expected = set_again;
+    check_job();
+  endtask
+
   task automatic test_reset_lite();
     job_options_t options = plain_job();
     logic [31:0] data;
@@ -2239,6 +2468,10 @@
     end
     s_axis_pix_tvalid = 1'b0;
 
+    // Reset the register domain in walks whose outside centers come before and after the reset
+    outside_over_lite_reset("edges_below_row", 1'b0);
+    outside_over_lite_reset("outside_corner", 1'b1);
+
     // Reset the register domain alone at every phase, in the fit and in the walk
     for (int in_walk = 0; in_walk < 2; in_walk++)
       for (int phase = 0; phase < 6; phase++)
