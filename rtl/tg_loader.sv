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

  logic [7:0] span_min;
  logic [7:0] span_max;
  logic       span_valid;
  logic       span_complete;
  logic [7:0] span_tile;
  logic       span_opens;
  logic       span_closes;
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

  // Keep the two closed tile rows above the closing one
  // At the close of tile (r, c), column c of the upper row moves to the lower row and the tile enters the upper row,
  // so that the two rows hold rows r - 1 and r - 2 while row r closes, and rows 11 and 10 once the region is in.
  logic         tile_close;
  logic [3:0]   close_row;
  logic [3:0]   close_column;
  wire  [127:0] upper_min;
  wire  [127:0] upper_max;
  wire  [127:0] lower_min;
  wire  [127:0] lower_max;
  logic [15:0]  closed_clk;

  assign tile_close = span_valid & span_closes;
  assign close_row = span_tile[7:4];
  assign close_column = span_tile[3:0];

  for (genvar column = 0; column < 16; column++) begin : closed
    logic [7:0] upper_low;
    logic [7:0] upper_high;
    logic [7:0] lower_low;
    logic [7:0] lower_high;

    tg_clock_gate closed_gate (
      .clk         (clk),
      .enable      (tile_close && (close_column == 4'(column))),
      .test_enable (scan_en),
      .gated_clk   (closed_clk[column])
    );

    always_ff @(posedge closed_clk[column] or negedge rst_n) begin
      if (!rst_n) begin
        upper_low <= '0;
        upper_high <= '0;
        lower_low <= '0;
        lower_high <= '0;
      end else begin
        upper_low <= tile_min;
        upper_high <= tile_max;
        lower_low <= upper_low;
        lower_high <= upper_high;
      end
    end

    assign upper_min[8*column +: 8] = upper_low;
    assign upper_max[8*column +: 8] = upper_high;
    assign lower_min[8*column +: 8] = lower_low;
    assign lower_max[8*column +: 8] = lower_high;
  end

  // Track the noise floor over the closed tiles
  // The floor of row r is the least range of rows 0 to r, taken at the first close of row r + 1.
  logic [7:0] tile_range;
  logic [7:0] floor_closed;
  logic [7:0] floor_row;

  assign tile_range = tile_max - tile_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_closed <= '0;
      floor_row <= '0;
    end else if (tile_close) begin
      floor_closed <= (span_tile == 8'd0) ? tile_range : smaller(tile_range, floor_closed);
      if (close_column == 4'd0) begin
        floor_row <= floor_closed;
      end
    end
  end

  // Step the decisions
  // Each close of tile (r, c) decides tile (r - 1, c - 1), and the cycle after the close of tile (r, 15) decides
  // tile (r - 1, 15). Row 11 is decided by a sweep of 17 steps once the region is in, with no row below.
  logic       row_end;
  logic [3:0] end_row;
  logic       sweep_active;
  logic [4:0] sweep_step;
  logic       sweep_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= 1'b0;
      end_row <= '0;
      sweep_active <= 1'b0;
      sweep_step <= '0;
      sweep_complete <= 1'b0;
    end else begin
      row_end <= tile_close && close_column == 4'd15 && close_row != 4'd0;
      end_row <= close_row;
      if (tile_close && span_tile == 8'hBF) begin
        sweep_complete <= span_complete;
      end
      if (row_end && end_row == 4'd11) begin
        sweep_active <= 1'b1;
        sweep_step <= '0;
      end else if (sweep_active) begin
        sweep_active <= sweep_step != 5'd16;
        sweep_step <= sweep_step + 5'd1;
      end
    end
  end

  // Read one column of the two closed rows
  logic [3:0]  read_column;
  logic        column_valid;
  logic        first_column;
  logic        shift;
  logic [2:0]  entry_valid;
  logic [2:0][7:0] entry_low;
  logic [2:0][7:0] entry_high;

  assign read_column = tile_close ? close_column : sweep_step[3:0];
  assign column_valid = tile_close || (sweep_active && !sweep_step[4]);
  assign first_column = tile_close ? close_column == 4'd0 : sweep_active && sweep_step == 5'd0;
  assign shift = tile_close || row_end || sweep_active;

  always_comb begin
    entry_valid[0] = !tile_close || close_row > 4'd1;
    entry_valid[1] = 1'b1;
    entry_valid[2] = tile_close;
    entry_low[0] = lower_min[{read_column, 3'b000} +: 8];
    entry_high[0] = lower_max[{read_column, 3'b000} +: 8];
    entry_low[1] = upper_min[{read_column, 3'b000} +: 8];
    entry_high[1] = upper_max[{read_column, 3'b000} +: 8];
    entry_low[2] = tile_min;
    entry_high[2] = tile_max;
  end

  // Register the column and the tile that it lets the window decide
  // The closing tile comes straight from the merge, so the column is registered before it is ranked. Row 11 is
  // decided once every tile has closed, so its floor is that of all rows.
  logic            step_valid;
  logic            step_column_valid;
  logic            step_first;
  logic [2:0]      step_entry_valid;
  logic [2:0][7:0] step_low;
  logic [2:0][7:0] step_high;
  logic            step_decide;
  logic [7:0]      step_tile;
  logic [9:0]      step_limit;
  logic            step_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_column_valid <= 1'b0;
      step_first <= 1'b0;
      step_entry_valid <= '0;
      step_low <= '0;
      step_high <= '0;
      step_decide <= 1'b0;
      step_tile <= '0;
      step_limit <= '0;
      step_complete <= 1'b0;
    end else begin
      step_valid <= shift;
      step_column_valid <= column_valid;
      step_first <= first_column;
      step_entry_valid <= entry_valid;
      step_low <= entry_low;
      step_high <= entry_high;
      step_decide <= (tile_close && close_row != 4'd0 && close_column != 4'd0) || row_end ||
                     (sweep_active && sweep_step != 5'd0);
      if (tile_close) begin
        step_tile <= {close_row - 4'd1, close_column - 4'd1};
      end else if (row_end) begin
        step_tile <= {end_row - 4'd1, 4'd15};
      end else begin
        step_tile <= {4'd11, 4'(sweep_step - 5'd1)};
      end
      step_limit <= {1'b0, sweep_active ? floor_closed : floor_row, 1'b0} + 10'd8;
      step_complete <= sweep_active && sweep_complete && sweep_step == 5'd16;
    end
  end

  // Find the widest tile of the column, the upper one among equals
  logic [2:0][8:0] entry_rank;
  logic [1:0]      upper_pick;
  logic [1:0]      column_pick;
  logic [8:0]      picked_rank;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_rank[entry] = {step_entry_valid[entry], step_high[entry] - step_low[entry]};
    end
    upper_pick = (entry_rank[1] > entry_rank[0]) ? 2'd1 : 2'd0;
    column_pick = (entry_rank[2] > entry_rank[upper_pick]) ? 2'd2 : upper_pick;
    picked_rank = entry_rank[column_pick];
  end

  // Shift the column into the window
  // Position 0 is the column left of the decided tile and position 2 the one right of it. The first column of a row
  // clears the two left positions, so that column 0 is decided with nothing on its left.
  logic [2:0]      window_valid;
  logic [2:0][7:0] window_low;
  logic [2:0][7:0] window_high;
  logic [2:0][7:0] window_range;
  logic [1:0][7:0] center_low;
  logic [1:0][7:0] center_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_low <= '0;
      window_high <= '0;
      window_range <= '0;
      center_low <= '0;
      center_high <= '0;
    end else if (step_valid) begin
      window_valid[0] <= window_valid[1] && !step_first;
      window_valid[1] <= window_valid[2] && !step_first;
      window_valid[2] <= step_column_valid;
      window_low[1:0] <= window_low[2:1];
      window_high[1:0] <= window_high[2:1];
      window_range[1:0] <= window_range[2:1];
      window_low[2] <= step_low[column_pick];
      window_high[2] <= step_high[column_pick];
      window_range[2] <= picked_rank[7:0];
      center_low[0] <= center_low[1];
      center_high[0] <= center_high[1];
      center_low[1] <= step_low[1];
      center_high[1] <= step_high[1];
    end
  end

  // Register the tile that the window decides
  logic       decide_valid;
  logic [7:0] decide_tile;
  logic [9:0] flat_limit;
  logic       decide_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_tile <= '0;
      flat_limit <= '0;
      decide_complete <= 1'b0;
    end else begin
      decide_valid <= step_valid && step_decide;
      decide_tile <= step_tile;
      flat_limit <= step_limit;
      decide_complete <= step_valid && step_complete;
    end
  end

  // Pick the record of the decided tile
  // A flat tile takes the record of the widest tile around it, the leftmost among equals, and every other tile
  // keeps its own. Where the widest tile is flat too, a tile outside column 0 takes the record just written for its
  // left neighbour, since the decisions run along each row in column order.
  logic [1:0] left_pick;
  logic [1:0] widest;
  logic [7:0] center_range;
  logic       flat;
  logic       widest_flat;

  assign left_pick = ({window_valid[1], window_range[1]} > {window_valid[0], window_range[0]}) ? 2'd1 : 2'd0;
  assign widest = ({window_valid[2], window_range[2]} > {window_valid[left_pick], window_range[left_pick]}) ?
                  2'd2 : left_pick;
  assign center_range = center_high[0] - center_low[0];
  assign flat = 10'(center_range) < flat_limit;
  assign widest_flat = 10'(window_range[widest]) < flat_limit && decide_tile[3:0] != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_we <= 1'b0;
      tile_addr <= '0;
      tile_wdata <= '0;
    end else begin
      tile_we <= decide_valid;
      tile_addr <= decide_tile;
      if (decide_valid && !flat) begin
        tile_wdata <= {center_high[0], center_low[0]};
      end else if (decide_valid && !widest_flat) begin
        tile_wdata <= {window_high[widest], window_low[widest]};
      end
    end
  end

  // Raise region_ready with the last tile write of a complete region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_ready <= 1'b0;
    end else if (job_start) begin
      region_ready <= 1'b0;
    end else if (decide_complete) begin
      region_ready <= 1'b1;
    end
  end

endmodule
