// Sample lane

module tg_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0][31:0] h,
  input  logic [5:0]       cols,
  input  logic [5:0]       rows,
  input  logic             start,
  input  logic             mode,
  output logic             busy,

  output logic             request_valid,
  output logic [3:0]       request_slot_valid,
  output logic [3:0][3:0]  request_bank,
  output logic [3:0][8:0]  request_addr,
  input  logic             stall,
  input  logic [3:0][63:0] slot_data,

  input  logic             tile_we,
  input  logic [7:0]       tile_addr,
  input  logic [15:0]      tile_wdata,

  output logic             sample_valid,
  output logic [15:0]      sample_value,
  output logic [8:0]       sample_threshold,
  output logic [19:0]      sample_x,
  output logic [19:0]      sample_y,
  output logic [7:0]       sample_index,
  output logic             sample_axis,
  output logic             sample_last,

  output logic             module_valid,
  output logic             module_bit,
  output logic [4:0]       module_row,
  output logic [4:0]       module_col,
  input  logic [5:0]       row_limit,
  output logic             issue
);

  // Step n by 8 LANES to the next row, the row interleave of the walk order
  localparam int ROW_STEP = 8 * LANES;

  // Number the held stage registers
  localparam int FIRST_HELD = 1;
  localparam int LAST_HELD = 9;

  logic hold_clk;
  logic accumulate_clk;
  logic line_clk;

  logic walker_active;
  logic walker_grid;
  logic walker_advance;

  logic       valid_0;
  logic       walk_0;
  logic       along_step_0;
  logic       add_term_0;
  logic       clear_0;
  logic       from_line_0;
  logic [3:0] first_select_0;
  logic [4:0] second_select_0;
  logic [9:0] tag_0;

  logic       valid_held [FIRST_HELD:LAST_HELD];
  logic       walk_held [FIRST_HELD:LAST_HELD];
  logic [9:0] tag_held [FIRST_HELD:LAST_HELD];

  logic signed [33:0] current [3];
  logic signed [33:0] line [3];
  logic signed [33:0] sum [3];

  logic signed [19:0] center_x_8;
  logic signed [19:0] center_y_8;

  logic [2:0]         pixel_9;
  logic [4:0]         weight_x_9;
  logic [4:0]         weight_y_9;
  logic [7:0]         tile_9;
  logic               outside_9;
  logic signed [19:0] center_x_9;
  logic signed [19:0] center_y_9;

  logic               valid_10;
  logic               walk_10;
  logic [9:0]         tag_10;
  logic [2:0]         pixel_10;
  logic [4:0]         weight_x_10;
  logic [4:0]         weight_y_10;
  logic               outside_10;
  logic signed [19:0] center_x_10;
  logic signed [19:0] center_y_10;

  logic               valid_11;
  logic               walk_11;
  logic [9:0]         tag_11;
  logic [2:0]         pixel_11;
  logic [4:0]         weight_x_11;
  logic [4:0]         weight_y_11;
  logic               outside_11;
  logic signed [19:0] center_x_11;
  logic signed [19:0] center_y_11;
  logic [15:0]        tile_word_11;

  logic               valid_12;
  logic               walk_12;
  logic [9:0]         tag_12;
  logic [39:0]        left_select_12;   // bit 8 * power + position
  logic [39:0]        right_select_12;  // bit 8 * power + position
  logic [4:0]         weight_y_12;
  logic               outside_12;
  logic signed [19:0] center_x_12;
  logic signed [19:0] center_y_12;
  logic [8:0]         threshold_12;

  logic               valid_13;
  logic               walk_13;
  logic [9:0]         tag_13;
  logic [4:0]         upper_weight_13;
  logic [4:0]         lower_weight_13;
  logic               outside_13;
  logic signed [19:0] center_x_13;
  logic signed [19:0] center_y_13;
  logic [8:0]         threshold_13;
  logic [11:0]        upper_13;
  logic [11:0]        lower_13;

  logic [15:0] tile_rdata;

  // Gate the held stages and the stage 1 state
  tg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  tg_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (!stall && valid_0),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  tg_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (!stall && (clear_0 || add_term_0 || (valid_0 && !along_step_0))),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // Walk the grid (stage 0)
  tg_lane_walker #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_walker (
    .clk          (hold_clk),
    .rst_n        (rst_n),
    .start        (start),
    .mode         (mode),
    .cols         (cols),
    .rows         (rows),
    .row_limit    (row_limit),
    .active       (walker_active),
    .grid         (walker_grid),
    .advance      (walker_advance),
    .valid        (valid_0),
    .walk         (walk_0),
    .along_step   (along_step_0),
    .add_term     (add_term_0),
    .clear         (clear_0),
    .from_line     (from_line_0),
    .first_select  (first_select_0),
    .second_select (second_select_0),
    .tag          (tag_0)
  );

  // Count grid indices as they enter stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= walker_advance && walker_grid && !stall;
    end
  end

  // Step the numerators and denominator (stage 1)
  // Index 0 is the x numerator, 1 the y numerator, 2 the denominator. The parameters drop
  // their 8 low bits, which keeps every sum within 34 bits.
  logic signed [23:0] parameter_cut [8];
  logic signed [33:0] constant [3];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      parameter_cut[index] = 24'(h[index] >> 8);
    end
  end

  assign constant[0] = 34'(parameter_cut[2]);
  assign constant[1] = 34'(parameter_cut[5]);
  assign constant[2] = 34'sd1048576;

  always_comb begin
    logic signed [33:0] first;
    logic signed [33:0] second;
    logic signed [33:0] base;
    logic signed [33:0] addend;
    for (int index = 0; index < 3; index++) begin
      first = 34'(parameter_cut[3 * index]);
      second = 34'(parameter_cut[3 * index + 1]);

      // Select the base and the addend
      // The walker registers one select for each operand, so no decode or shift sits in front of the adder.
      base = (current[index] & {34{along_step_0}}) | (line[index] & {34{from_line_0}});
      addend = ((constant[index] <<< 8) & {34{clear_0}}) | ((second * 34'(ROW_STEP)) & {34{second_select_0[4]}});
      for (int shift = 0; shift < 4; shift++) begin
        addend = addend | ((first <<< shift) & {34{first_select_0[shift]}})
            | ((second <<< shift) & {34{second_select_0[shift]}});
      end
      sum[index] = base + addend;
    end
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        current[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        current[index] <= sum[index];
      end
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        line[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 3; index++) begin
        line[index] <= sum[index];
      end
    end
  end

  // Carry the sample tag through the held stages
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = FIRST_HELD; stage <= LAST_HELD; stage++) begin
        valid_held[stage] <= 1'b0;
        walk_held[stage] <= 1'b0;
        tag_held[stage] <= '0;
      end
    end else begin
      valid_held[FIRST_HELD] <= valid_0;
      walk_held[FIRST_HELD] <= walk_0;
      tag_held[FIRST_HELD] <= tag_0;
      for (int stage = FIRST_HELD + 1; stage <= LAST_HELD; stage++) begin
        valid_held[stage] <= valid_held[stage - 1];
        walk_held[stage] <= walk_held[stage - 1];
        tag_held[stage] <= tag_held[stage - 1];
      end
    end
  end

  // Project the center through the reciprocal (stages 2 to 8)
  tg_lane_project u_project (
    .clk         (hold_clk),
    .rst_n       (rst_n),
    .numerator_x (current[0]),
    .numerator_y (current[1]),
    .denominator (current[2]),
    .center_x    (center_x_8),
    .center_y    (center_y_8)
  );

  // Flag a center outside the region (stage 9)
  (* keep *) logic outside;

  assign outside = valid_held[8] && walk_held[8]
      && (center_x_8 < 0 || center_x_8 >= 20'sd65536 || center_y_8 < 0 || center_y_8 >= 20'sd49152);

  // Clamp the fetch base and the fractions
  logic       negative_x;
  logic       negative_y;
  logic       edge_x;
  logic       edge_y;
  logic [2:0] base_pixel;
  logic [3:0] tile_x;
  logic [3:0] tile_y;
  logic [4:0] weight_x;
  logic [4:0] weight_y;

  assign negative_x = center_x_8[19];
  assign negative_y = center_y_8[19];
  assign edge_x = !negative_x && center_x_8 >= 20'sd65280;
  assign edge_y = !negative_y && center_y_8 >= 20'sd48896;

  always_comb begin
    base_pixel = center_x_8[10:8];
    weight_x = {1'b0, center_x_8[7:4]};
    if (negative_x) begin
      base_pixel = 3'd0;
      weight_x = 5'd0;
    end else if (edge_x) begin
      base_pixel = 3'd6;
      weight_x = 5'd16;
    end

    weight_y = {1'b0, center_y_8[7:4]};
    if (negative_y) begin
      weight_y = 5'd0;
    end else if (edge_y) begin
      weight_y = 5'd16;
    end
  end

  // Find the tile of the center
  always_comb begin
    tile_x = center_x_8[15:12];
    if (negative_x) begin
      tile_x = 4'd0;
    end else if (center_x_8 >= 20'sd65536) begin
      tile_x = 4'd15;
    end

    tile_y = center_y_8[15:12];
    if (negative_y) begin
      tile_y = 4'd0;
    end else if (center_y_8 >= 20'sd49152) begin
      tile_y = 4'd11;
    end
  end

  // Locate the banks and addresses of the four slots
  // Word k = 32 (row >> 2) + column word lies in bank 3 (row mod 4) + k mod 3 at address k / 3.
  // The address divides on row groups of three so that it stays a 7-input function. The bank takes
  // k mod 3 = 2 (group mod 3) + word mod 3 from residues that add pairs of bits, since 4 = 1 mod 3.
  function automatic logic [1:0] add_residue(input logic [1:0] first, input logic [1:0] second);
    return 2'((3'(first) + 3'(second)) % 3'd3);
  endfunction

  function automatic logic [1:0] residue(input logic [5:0] value);
    logic [1:0] pair [3];
    for (int index = 0; index < 3; index++) begin
      pair[index] = value[2 * index +: 2] == 2'd3 ? 2'd0 : value[2 * index +: 2];
    end
    return add_residue(add_residue(pair[0], pair[1]), pair[2]);
  endfunction

  // Split a row into its phase, its group's residue and its group's quotient by 3
  function automatic logic [7:0] row_place(input logic [7:0] row);
    return {row[1:0], residue(row[7:2]), 4'(row[7:2] / 6'd3)};
  endfunction

  function automatic logic [12:0] locate(input logic [7:0] place, input logic [4:0] word);
    logic [1:0] phase;
    logic [1:0] remainder;
    logic [3:0] quotient;
    logic [6:0] offset;
    logic [3:0] bank;
    {phase, remainder, quotient} = place;
    offset = 7'(7'(remainder) * 7'd32 + 7'(word));
    bank = 4'(4'(phase) * 4'd3 + 4'(add_residue(add_residue(remainder, remainder), residue(6'(word)))));
    return {bank, quotient, 5'(offset / 7'd3)};
  endfunction

  logic [3:0]       slot_live;
  logic [3:0][3:0]  slot_bank;
  logic [3:0][8:0]  slot_addr;

  // Place the rows and words from the unclamped center, then substitute the clamped ones
  // The clamp compares run beside the row arithmetic instead of in front of it.
  always_comb begin
    logic [7:0] place;
    logic [4:0] word;
    for (int slot = 0; slot < 4; slot++) begin
      place = row_place(center_y_8[15:8] + 8'(slot >> 1));
      if (negative_y) begin
        place = row_place(8'(slot >> 1));
      end else if (edge_y) begin
        place = row_place(8'd190 + 8'(slot >> 1));
      end

      word = center_x_8[15:11] + 5'(slot & 1);
      if (negative_x) begin
        word = 5'(slot & 1);
      end else if (edge_x) begin
        word = 5'd31 + 5'(slot & 1);
      end

      {slot_bank[slot], slot_addr[slot]} = locate(place, word);
      slot_live[slot] = (slot & 1) == 0 || base_pixel == 3'd7;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot_valid <= '0;
      request_bank <= '0;
      request_addr <= '0;
      pixel_9 <= '0;
      weight_x_9 <= '0;
      weight_y_9 <= '0;
      tile_9 <= '0;
      outside_9 <= 1'b0;
      center_x_9 <= '0;
      center_y_9 <= '0;
    end else begin
      request_slot_valid <= slot_live;
      request_bank <= slot_bank;
      request_addr <= slot_addr;
      pixel_9 <= base_pixel;
      weight_x_9 <= weight_x;
      weight_y_9 <= weight_y;
      tile_9 <= {tile_y, tile_x};
      outside_9 <= outside;
      center_x_9 <= center_x_8;
      center_y_9 <= center_y_8;
    end
  end

  assign request_valid = valid_held[9];

  // Read the tile copy, loader writes first (stage 10)
  tg_sram_256x16 u_tile (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (tile_we || request_valid),
    .write   (tile_we),
    .addr    (tile_we ? tile_addr : tile_9),
    .wdata   (tile_wdata),
    .rdata   (tile_rdata)
  );

  // Pass granted requests on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_10 <= 1'b0;
      walk_10 <= 1'b0;
      tag_10 <= '0;
      pixel_10 <= '0;
      weight_x_10 <= '0;
      weight_y_10 <= '0;
      outside_10 <= 1'b0;
      center_x_10 <= '0;
      center_y_10 <= '0;
    end else begin
      valid_10 <= request_valid && !stall;
      walk_10 <= walk_held[9];
      tag_10 <= tag_held[9];
      pixel_10 <= pixel_9;
      weight_x_10 <= weight_x_9;
      weight_y_10 <= weight_y_9;
      outside_10 <= outside_9;
      center_x_10 <= center_x_9;
      center_y_10 <= center_y_9;
    end
  end

  // Capture the tile word (stage 11)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_11 <= 1'b0;
      walk_11 <= 1'b0;
      tag_11 <= '0;
      pixel_11 <= '0;
      weight_x_11 <= '0;
      weight_y_11 <= '0;
      outside_11 <= 1'b0;
      center_x_11 <= '0;
      center_y_11 <= '0;
      tile_word_11 <= '0;
    end else begin
      valid_11 <= valid_10;
      walk_11 <= walk_10;
      tag_11 <= tag_10;
      pixel_11 <= pixel_10;
      weight_x_11 <= weight_x_10;
      weight_y_11 <= weight_y_10;
      outside_11 <= outside_10;
      center_x_11 <= center_x_10;
      center_y_11 <= center_y_10;
      tile_word_11 <= tile_rdata;
    end
  end

  // Form the tile threshold and the weighted byte selects (stage 12)
  // Bit k of a select row picks the byte whose pixel takes weight bit k, left pixels by 16 - fx and
  // right pixels by fx, so that stage 13 starts with an AND-OR on the late slot data.
  logic [4:0] weight_x_complement;

  assign weight_x_complement = 5'd16 - weight_x_11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_12 <= 1'b0;
      walk_12 <= 1'b0;
      tag_12 <= '0;
      left_select_12 <= '0;
      right_select_12 <= '0;
      weight_y_12 <= '0;
      outside_12 <= 1'b0;
      center_x_12 <= '0;
      center_y_12 <= '0;
      threshold_12 <= '0;
    end else begin
      valid_12 <= valid_11;
      walk_12 <= walk_11;
      tag_12 <= tag_11;
      for (int power = 0; power < 5; power++) begin
        for (int position = 0; position < 8; position++) begin
          left_select_12[8 * power + position] <= pixel_11 == 3'(position) && weight_x_complement[power];
          right_select_12[8 * power + position] <= pixel_11 == 3'(position) && weight_x_11[power];
        end
      end
      weight_y_12 <= weight_y_11;
      outside_12 <= outside_11;
      center_x_12 <= center_x_11;
      center_y_12 <= center_y_11;
      threshold_12 <= 9'(tile_word_11[15:8]) + 9'(tile_word_11[7:0]);
    end
  end

  // Interpolate along the rows (stage 13)
  // Each pair is weighted as left (16 - fx) + right fx. A base pixel in byte 7 takes its right
  // neighbour from byte 0 of the next word (slots 1 and 3). A weight of 16 leaves the other
  // weight zero, so bit 4 of both weights adds as one term.
  function automatic logic [11:0] blend_row(input logic [63:0] word, input logic [7:0] next_byte,
                                            input logic [39:0] left_select,
                                            input logic [39:0] right_select);
    logic [71:0] pixels;
    logic [7:0]  left_term [5];
    logic [7:0]  right_term [5];
    logic [11:0] total;
    pixels = {next_byte, word};

    // Pick the weighted pixel bytes
    for (int power = 0; power < 5; power++) begin
      left_term[power] = '0;
      right_term[power] = '0;
      for (int position = 0; position < 8; position++) begin
        if (left_select[8 * power + position]) begin
          left_term[power] = left_term[power] | pixels[8 * position +: 8];
        end
        if (right_select[8 * power + position]) begin
          right_term[power] = right_term[power] | pixels[8 * position + 8 +: 8];
        end
      end
    end

    // Add the terms
    total = {left_term[4] | right_term[4], 4'd0};
    for (int power = 0; power < 4; power++) begin
      total = total + (12'(left_term[power]) << power) + (12'(right_term[power]) << power);
    end
    return total;
  endfunction

  logic [4:0] weight_y_complement;

  assign weight_y_complement = 5'd16 - weight_y_12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_13 <= 1'b0;
      walk_13 <= 1'b0;
      tag_13 <= '0;
      upper_weight_13 <= '0;
      lower_weight_13 <= '0;
      outside_13 <= 1'b0;
      center_x_13 <= '0;
      center_y_13 <= '0;
      threshold_13 <= '0;
      upper_13 <= '0;
      lower_13 <= '0;
    end else begin
      valid_13 <= valid_12;
      walk_13 <= walk_12;
      tag_13 <= tag_12;
      upper_weight_13 <= weight_y_complement;
      lower_weight_13 <= weight_y_12;
      outside_13 <= outside_12;
      center_x_13 <= center_x_12;
      center_y_13 <= center_y_12;
      threshold_13 <= threshold_12;
      upper_13 <= blend_row(slot_data[0], slot_data[1][7:0], left_select_12, right_select_12);
      lower_13 <= blend_row(slot_data[2], slot_data[3][7:0], left_select_12, right_select_12);
    end
  end

  // Interpolate down and threshold (stage 14)
  // The bit is dark when 2 value < threshold 256, that is value < threshold 128. The compare
  // takes the sign of a second sum of the same terms that starts from the negated threshold, so it
  // does not wait for the carries of the value.
  logic [11:0] upper_term [5];
  logic [11:0] lower_term [5];
  logic [16:0] total;
  logic [16:0] balance;

  logic [15:0] value;
  logic        dark;

  always_comb begin
    for (int power = 0; power < 5; power++) begin
      upper_term[power] = upper_13 & {12{upper_weight_13[power]}};
      lower_term[power] = lower_13 & {12{lower_weight_13[power]}};
    end
  end

  always_comb begin
    total = {1'b0, upper_term[4] | lower_term[4], 4'd0};
    balance = 17'd0 - {1'b0, threshold_13, 7'd0};
    balance = balance + {1'b0, upper_term[4] | lower_term[4], 4'd0};
    for (int power = 0; power < 4; power++) begin
      total = total + (17'(upper_term[power]) << power) + (17'(lower_term[power]) << power);
      balance = balance + (17'(upper_term[power]) << power) + (17'(lower_term[power]) << power);
    end
  end

  assign value = total[15:0];
  assign dark = balance[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      module_valid <= 1'b0;
      module_bit <= 1'b0;
      module_row <= '0;
      module_col <= '0;
      sample_valid <= 1'b0;
      sample_value <= '0;
      sample_threshold <= '0;
      sample_x <= '0;
      sample_y <= '0;
      sample_index <= '0;
      sample_axis <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      module_valid <= valid_13 && walk_13;
      module_bit <= dark && !outside_13;
      module_row <= tag_13[9:5];
      module_col <= tag_13[4:0];
      sample_valid <= valid_13 && !walk_13;
      sample_value <= value;
      sample_threshold <= threshold_13;
      sample_x <= center_x_13;
      sample_y <= center_y_13;
      sample_index <= tag_13[7:0];
      sample_axis <= tag_13[9];
      sample_last <= tag_13[8];
    end
  end

  // Report activity until the last sample has left
  always_comb begin
    busy = walker_active || valid_0 || valid_10 || valid_11 || valid_12 || valid_13;
    busy = busy || module_valid || sample_valid;
    for (int stage = FIRST_HELD; stage <= LAST_HELD; stage++) begin
      busy = busy || valid_held[stage];
    end
  end

  // Check the fixed latency: a grid index issued with ten free cycles ahead reaches the output
  // 14 cycles later, and the output packer adds the fifteenth
  // A reset in between flushes the pipeline, so such an index is left out.
`ifndef SYNTHESIS
  // Bit k of each history holds the value of k + 1 cycles ago. The reset is sampled as data here on purpose.
  /* verilator lint_off SYNCASYNCNET */
  logic [13:0] issue_history;
  logic [13:0] stall_history;
  logic [13:0] reset_history;

  always_ff @(posedge clk) begin
    issue_history <= {issue_history[12:0], issue};
    stall_history <= {stall_history[12:0], stall};
    reset_history <= {reset_history[12:0], rst_n};
  end

  assert property (@(posedge clk) disable iff (!rst_n)
      !(issue_history[13] && stall_history[13:4] == '0 && reset_history == '1) || module_valid)
    else $error("grid index issued 14 cycles ago did not reach the module output");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
