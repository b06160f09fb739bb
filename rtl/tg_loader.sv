// Region and corner loader
module tg_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lite_hold,
  input  logic [63:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,
  input  logic         s_axis_pix_tlast,
  input  logic [143:0] corner_data,
  input  logic         corner_valid,
  output logic         corner_ready,
  input  logic         accept,
  input  logic         start,
  input  logic [5:0]   grid_cols,
  input  logic [5:0]   grid_rows,
  input  logic [1:0]   refine,
  input  logic         job_start,
  output logic [11:0]  load_we,
  output logic [8:0]   load_addr,
  output logic [63:0]  load_wdata,
  output logic         tile_we,
  output logic [7:0]   tile_addr,
  output logic [15:0]  tile_wdata,
  output logic [8:0]   region_level,
  output logic         region_ready,
  output logic         corners_ready,
  input  logic [1:0]   corner_pick,
  output logic [35:0]  corner_word,
  output logic [5:0]   job_cols,
  output logic [5:0]   job_rows,
  output logic [1:0]   job_refine,
  output logic         start_taken,
  output logic         ev_last
);

  logic       pixel_take;
  logic       corner_take;
  logic [7:0] beat_row;
  logic [4:0] beat_column;
  logic       final_beat;
  logic       skipping;
  logic       beat_take;
  logic       region_done;
  logic       frame_early;
  logic       frame_overrun;
  logic [1:0] word_phase;
  logic [8:0] word_addr;
  logic [1:0] group_phase;
  logic [8:0] group_addr;
  logic [1:0] next_phase;
  logic [8:0] next_addr;
  logic       last_step;
  logic       last_restart;
  logic [7:0] last_row;
  logic [4:0] last_column;
  logic [1:0] last_word_phase;
  logic [8:0] last_word_addr;
  logic [1:0] last_group_phase;
  logic [8:0] last_group_addr;
  logic [3:0] bank;
  logic       region_full;
  logic       region_full_next;
  logic       corners_held_next;
  logic       start_used;
  logic       start_used_next;
  logic       taken_first;
  logic       corner_clk;
  logic       pixel_ready;
  logic       corner_open;

  logic       beat_valid;
  logic [143:0] corners;
  logic       beat_complete;
  logic [7:0] beat_tile;
  logic       beat_opens;
  logic       beat_closes;
  logic       beat_first;

  logic [7:0] span_min;
  logic [7:0] span_max;
  logic       span_valid;
  logic       span_complete;
  logic [7:0] span_tile;
  logic       span_opens;
  logic       span_closes;
  logic       span_first;
  logic [7:0] region_min;
  logic [7:0] region_max;
  logic [7:0] beat_min;
  logic [7:0] beat_max;
  logic [7:0][7:0] pixel;
  logic [63:0]     pixel_larger;  // bit 8 * first + second: pixel first >= pixel second
  logic [7:0]      pixel_is_min;
  logic [7:0]      pixel_is_max;
  logic       beat_odd;
  logic       span_odd;
  logic [7:0] span_band_min;
  logic [7:0] span_band_max;
  logic [7:0] merged_min;
  logic [7:0] merged_max;
  logic [7:0] prior_min;
  logic [7:0] prior_max;

  wire  [127:0] band_min;
  wire  [127:0] band_max;
  logic [15:0]  band_clk;
  logic [7:0] tile_min;
  logic [7:0] tile_max;

  function automatic logic [7:0] smaller(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // Detect transfers at the pins
  assign pixel_take = s_axis_pix_tvalid & s_axis_pix_tready;
  assign corner_take = corner_valid & corner_ready;

  // Frame the region by tlast
  // Only beat 6143 with tlast completes a region. An earlier tlast, or a beat 6143 without it,
  // restarts the count, and beats after such a beat 6143 are dropped up to the next tlast.
  assign beat_take = pixel_take & ~skipping;
  assign region_done = beat_take & final_beat & s_axis_pix_tlast;
  assign frame_early = beat_take & ~final_beat & s_axis_pix_tlast;
  assign frame_overrun = beat_take & final_beat & ~s_axis_pix_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipping <= 1'b0;
    end else if (frame_overrun) begin
      skipping <= 1'b1;
    end else if (pixel_take && s_axis_pix_tlast) begin
      skipping <= 1'b0;
    end
  end

  // Step the word counters for k = 32 (py >> 2) + px / 8
  always_comb begin
    if (last_word_phase == 2'd2) begin
      next_phase = 2'd0;
      next_addr = last_word_addr + 9'd1;
    end else begin
      next_phase = last_word_phase + 2'd1;
      next_addr = last_word_addr;
    end
  end

  // Apply the last taken beat to the counters
  // The counters step a cycle late from the registered beat, and the values of this cycle are formed from them,
  // so that the late pixel valid and tlast only reach the registers of the beat itself.
  always_comb begin
    beat_row = last_row;
    beat_column = last_column;
    word_phase = last_word_phase;
    word_addr = last_word_addr;
    group_phase = last_group_phase;
    group_addr = last_group_addr;
    if (last_restart) begin
      beat_row = '0;
      beat_column = '0;
      word_phase = '0;
      word_addr = '0;
      group_phase = '0;
      group_addr = '0;
    end else if (last_step) begin
      beat_column = last_column + 5'd1;
      if (last_column == 5'd31) begin
        beat_row = last_row + 8'd1;
      end

      // Rewind to the row group start except after its fourth row
      if (last_column != 5'd31 || last_row[1:0] == 2'd3) begin
        word_phase = next_phase;
        word_addr = next_addr;
      end else begin
        word_phase = last_group_phase;
        word_addr = last_group_addr;
      end
      if (last_column == 5'd31 && last_row[1:0] == 2'd3) begin
        group_phase = next_phase;
        group_addr = next_addr;
      end
    end
  end

  // Pick the bank from the row phase and k mod 3
  assign bank = {beat_row[1:0], 1'b0} + {2'b00, beat_row[1:0]} + {2'b00, word_phase};
  assign final_beat = (beat_row == 8'd191) && (beat_column == 5'd31);

  // Keep the counters and how the last beat moves them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_step <= 1'b0;
      last_restart <= 1'b0;
      last_row <= '0;
      last_column <= '0;
      last_word_phase <= '0;
      last_word_addr <= '0;
      last_group_phase <= '0;
      last_group_addr <= '0;
    end else begin
      last_step <= beat_take & ~final_beat & ~s_axis_pix_tlast;
      last_restart <= beat_take & (final_beat | s_axis_pix_tlast);
      last_row <= beat_row;
      last_column <= beat_column;
      last_word_phase <= word_phase;
      last_word_addr <= word_addr;
      last_group_phase <= group_phase;
      last_group_addr <= group_addr;
    end
  end

  // Decide the next ready levels
  assign region_full_next = (region_full | region_done) & ~job_start;
  assign corners_held_next = (corners_ready | corner_take) & ~job_start;

  // Remember a take until START reads 0
  // START clears in the lite domain up to two clk cycles after the take, and the port must not
  // take a second word on the old START in between.
  assign start_used_next = (start_used | corner_take) & start;

  // Register both readies. The corner port takes one word for each START and then waits for
  // the job that uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_full <= 1'b0;
      corners_ready <= 1'b0;
      start_used <= 1'b0;
      pixel_ready <= 1'b0;
      corner_open <= 1'b0;
    end else begin
      region_full <= region_full_next;
      corners_ready <= corners_held_next;
      start_used <= start_used_next;
      pixel_ready <= accept & ~job_start & ~region_full_next;
      corner_open <= accept & start & ~job_start & ~corners_held_next & ~start_used_next;
    end
  end

  // Lower both readies from the request of lite_rst_n on
  // The registered readies follow ENABLE and START of the cycle before, which the request blocks only
  // from its own edge, so no transfer is taken after that edge.
  assign s_axis_pix_tready = pixel_ready & ~lite_hold;
  assign corner_ready = corner_open & ~lite_hold;

  // Stretch each take to two clk cycles, so that exactly one lite_clk edge clears START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_first <= 1'b0;
      start_taken <= 1'b0;
    end else begin
      taken_first <= corner_take;
      start_taken <= corner_take | taken_first;
    end
  end

  // Keep the corner word with the grid and refinement settings of its cycle
  tg_clock_gate corner_gate (
    .clk         (clk),
    .enable      (corner_take),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk or negedge rst_n) begin
    if (!rst_n) begin
      corners <= '0;
      job_cols <= 6'd32;
      job_rows <= 6'd32;
      job_refine <= 2'd2;
    end else begin
      corners <= corner_data;
      job_cols <= grid_cols;
      job_rows <= grid_rows;
      job_refine <= refine;
    end
  end

  // Select the corner that the solver reads
  // The solver takes one corner at a time, so only the selected word runs to it across the die.
  assign corner_word = corners[36 * corner_pick +: 36];

  // Register the beat and its bank write at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_wdata <= '0;
      load_we <= '0;
      load_addr <= '0;
      beat_valid <= 1'b0;
      beat_complete <= 1'b0;
      beat_tile <= '0;
      beat_opens <= 1'b0;
      beat_closes <= 1'b0;
      beat_first <= 1'b0;
      beat_odd <= 1'b0;
      ev_last <= 1'b0;
    end else begin
      load_wdata <= s_axis_pix_tdata;
      load_we <= beat_take ? (12'd1 << bank) : 12'd0;
      load_addr <= word_addr;
      beat_valid <= beat_take;
      beat_complete <= region_done;
      beat_tile <= {beat_row[7:4], beat_column[4:1]};
      beat_opens <= (beat_row[3:0] == 4'd0) && !beat_column[0];
      beat_closes <= (beat_row[3:0] == 4'd15) && beat_column[0];
      beat_first <= (beat_row == 8'd0) && (beat_column == 5'd0);
      beat_odd <= beat_column[0];
      ev_last <= frame_early | frame_overrun;
    end
  end

  // Compare every pixel pair of the beat
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      pixel[first] = load_wdata[8*first +: 8];
    end
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        if (second > first) begin
          pixel_larger[8*first + second] = pixel[first] >= pixel[second];
        end else if (second < first) begin
          pixel_larger[8*first + second] = !pixel_larger[8*second + first];
        end else begin
          pixel_larger[8*first + second] = 1'b1;
        end
      end
    end
  end

  // Pick the extremes one-hot from the pair results
  // Of equal extremes the first pixel is the maximum and the last one the minimum, so exactly one is picked.
  always_comb begin
    for (int first = 0; first < 8; first++) begin
      pixel_is_max[first] = &pixel_larger[8*first +: 8];
      pixel_is_min[first] = 1'b1;
      for (int second = 0; second < 8; second++) begin
        if (second != first) begin
          pixel_is_min[first] = pixel_is_min[first] & pixel_larger[8*second + first];
        end
      end
    end
    beat_min = '0;
    beat_max = '0;
    for (int first = 0; first < 8; first++) begin
      beat_min = beat_min | (pixel[first] & {8{pixel_is_min[first]}});
      beat_max = beat_max | (pixel[first] & {8{pixel_is_max[first]}});
    end
  end

  // Carry the beat extremes to the band stage
  // The band entry of the beat's tile is read here, a cycle ahead of its merge. An even beat's entry was last
  // written a row earlier, and an odd beat merges with the even beat just before it, which the merged registers
  // hold, so the early read never misses a write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      span_complete <= 1'b0;
      span_min <= '0;
      span_max <= '0;
      span_tile <= '0;
      span_opens <= 1'b0;
      span_closes <= 1'b0;
      span_first <= 1'b0;
      span_odd <= 1'b0;
      span_band_min <= '0;
      span_band_max <= '0;
    end else begin
      span_valid <= beat_valid;
      span_complete <= beat_complete;
      span_min <= beat_min;
      span_max <= beat_max;
      span_tile <= beat_tile;
      span_opens <= beat_opens;
      span_closes <= beat_closes;
      span_first <= beat_first;
      span_odd <= beat_odd;
      span_band_min <= band_min[{beat_tile[3:0], 3'b000} +: 8];
      span_band_max <= band_max[{beat_tile[3:0], 3'b000} +: 8];
    end
  end

  // Merge the beat into its tile of the band
  assign prior_min = span_odd ? merged_min : span_band_min;
  assign prior_max = span_odd ? merged_max : span_band_max;

  always_comb begin
    if (span_opens) begin
      tile_min = span_min;
      tile_max = span_max;
    end else begin
      tile_min = smaller(span_min, prior_min);
      tile_max = larger(span_max, prior_max);
    end
  end

  // Hold the last merge for the odd beat that follows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_min <= '0;
      merged_max <= '0;
    end else if (span_valid) begin
      merged_min <= tile_min;
      merged_max <= tile_max;
    end
  end

  // Hold one tile of the band per column, each on its own gated clock
  for (genvar column = 0; column < 16; column++) begin : band
    logic [7:0] low;
    logic [7:0] high;

    tg_clock_gate band_gate (
      .clk         (clk),
      .enable      (span_valid && (span_tile[3:0] == 4'(column))),
      .test_enable (scan_en),
      .gated_clk   (band_clk[column])
    );

    always_ff @(posedge band_clk[column] or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
      end else begin
        low <= tile_min;
        high <= tile_max;
      end
    end

    assign band_min[8*column +: 8] = low;
    assign band_max[8*column +: 8] = high;
  end

  // Write the tile word on its last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_we <= 1'b0;
      tile_addr <= '0;
      tile_wdata <= '0;
    end else begin
      tile_we <= span_valid & span_closes;
      tile_addr <= span_tile;
      tile_wdata <= {tile_max, tile_min};
    end
  end

  // Keep the extremes of the whole region and their sum, the threshold of a flat tile
  // Beat 0 of a region restarts them, so a region cut off by tlast leaves nothing behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_min <= '0;
      region_max <= '0;
      region_level <= '0;
    end else begin
      if (span_valid && span_first) begin
        region_min <= span_min;
        region_max <= span_max;
      end else if (span_valid) begin
        region_min <= smaller(span_min, region_min);
        region_max <= larger(span_max, region_max);
      end
      region_level <= 9'(region_min) + 9'(region_max);
    end
  end

  // Raise region_ready with the last tile write of a complete region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_ready <= 1'b0;
    end else if (job_start) begin
      region_ready <= 1'b0;
    end else if (span_complete) begin
      region_ready <= 1'b1;
    end
  end

endmodule
