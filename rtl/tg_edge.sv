// Timing pattern edge finder
module tg_edge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             cols,
  input  logic [5:0]             rows,
  input  logic                   round_start,
  input  logic [LANES-1:0]       sample_valid,
  input  logic [LANES-1:0][15:0] sample_value,
  input  logic [LANES-1:0][8:0]  sample_threshold,
  input  logic [LANES-1:0][19:0] sample_x,
  input  logic [LANES-1:0][19:0] sample_y,
  input  logic [LANES-1:0][7:0]  sample_index,
  input  logic [LANES-1:0]       sample_axis,
  // The sample index bounds each run, so the last-sample flags go unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]       sample_last,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]             edge_count,
  output logic [7:0]             edge_count_row,
  output logic [7:0]             edge_count_column,
  output logic                   edge_busy,
  input  logic                   edge_read_en,
  input  logic [7:0]             edge_read_addr,
  output logic [31:0]            edge_read_data
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANES-1:0]       pending_flags;
  logic [LANES-1:0]       engine_flags;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][31:0] result_word;
  logic [LANES-1:0]       grant;
  logic [LANE_BITS-1:0]   granted_lane;
  logic [LANE_BITS-1:0]   last_lane;
  logic                   write_valid;
  logic [31:0]            write_word;
  logic [7:0]             write_addr;
  logic [31:0]            list_rdata;

  function automatic logic [12:0] clamp_position(input logic [17:0] scaled);
    if (scaled[17]) begin
      return '0;
    end else if (scaled[16:13] != '0) begin
      return '1;
    end else begin
      return scaled[12:0];
    end
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_edge
    logic [11:0] value;
    logic [16:0] x;
    logic [16:0] y;
    logic        dark;
    logic [6:0]  boundary;
    logic [5:0]  limit;
    logic        found;
    logic [11:0] level;
    logic [11:0] numerator_minuend;
    logic [11:0] numerator_subtrahend;
    logic [11:0] denominator_minuend;
    logic [11:0] denominator_subtrahend;

    logic        prev_clk;
    logic [11:0] prev_value;
    logic [8:0]  prev_threshold;
    logic [16:0] prev_x;
    logic [16:0] prev_y;
    logic        prev_dark;
    logic [4:0]  last_boundary;

    logic        pending_clk;
    logic        pending_valid;
    logic [12:0] pending_numerator;
    logic [12:0] pending_denominator;
    logic [17:0] pending_dx;
    logic [17:0] pending_dy;
    logic [16:0] pending_x;
    logic [16:0] pending_y;
    logic        pending_axis;
    logic [4:0]  pending_boundary;

    logic        quotient_zero;
    logic        quotient_full;

    logic        load_clk;
    logic        divide_clk;
    logic        accumulate_clk;
    logic        engine_busy;
    logic [1:0]  engine_step;
    logic        engine_full;
    logic [11:0] engine_remainder;
    logic [11:0] engine_divisor;
    logic [2:0]  engine_select;
    logic [21:0] engine_x;
    logic [21:0] engine_y;
    logic [17:0] engine_dx;
    logic [17:0] engine_dy;
    logic [19:0] engine_triple_dx;
    logic [19:0] engine_triple_dy;
    logic        engine_axis;
    logic [4:0]  engine_boundary;
    logic        engine_last;
    logic        engine_load;
    logic        engine_divide;
    logic        engine_accumulate;

    logic        result_clk;
    logic        result_open;
    logic        result_take;
    logic        result_full;
    logic [31:0] result_data;

    logic [12:0] shifted_high;
    // Bit 12 of a fitting trial is always zero, because the remainder stays below the divisor
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] trial_high;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits_high;
    logic [11:0] remainder_high;
    logic [12:0] shifted_low;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] trial_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits_low;
    logic [11:0] remainder_low;
    logic [1:0]  quotient;
    logic [2:0]  quotient_select;
    logic [23:0] step_dx;
    logic [23:0] step_dy;
    logic [23:0] next_x;
    logic [23:0] next_y;

    // Classify the sample against half its tile threshold
    assign dark = sample_value[lane] < {sample_threshold[lane], 7'd0};

    // Drop the low bits that the crossing does not need
    assign value = sample_value[lane][15:4];
    assign x = sample_x[lane][19:3];
    assign y = sample_y[lane][19:3];

    // Place a transition between k and k + 1 on boundary (k + 3) / 4
    assign boundary = 7'(({1'b0, sample_index[lane]} + 9'd2) >> 2);
    assign limit = sample_axis[lane] ? rows : cols;
    assign found = sample_valid[lane]
                && (sample_index[lane] != '0)
                && (dark != prev_dark)
                && (boundary > {2'b00, last_boundary})
                && (boundary < {1'b0, limit});

    // Use the mean of both thresholds as the crossing level
    assign level = {{1'b0, prev_threshold} + {1'b0, sample_threshold[lane]}, 2'd0};

    tg_clock_gate prev_gate (
      .clk         (clk),
      .enable      (sample_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (prev_clk)
    );

    always_ff @(posedge prev_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_value <= '0;
        prev_threshold <= '0;
        prev_x <= '0;
        prev_y <= '0;
        prev_dark <= 1'b0;
        last_boundary <= '0;
      end else begin
        prev_value <= value;
        prev_threshold <= sample_threshold[lane];
        prev_x <= x;
        prev_y <= y;
        prev_dark <= dark;
        if (sample_index[lane] == '0) begin
          last_boundary <= '0;
        end else if (found) begin
          last_boundary <= boundary[4:0];
        end
      end
    end

    // Orient the pair so that a clean edge gives 0 < numerator <= denominator
    assign numerator_minuend = prev_dark ? level : prev_value;
    assign numerator_subtrahend = prev_dark ? prev_value : level;
    assign denominator_minuend = prev_dark ? value : prev_value;
    assign denominator_subtrahend = prev_dark ? prev_value : value;

    tg_clock_gate pending_gate (
      .clk         (clk),
      .enable      (found),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_numerator <= '0;
        pending_denominator <= '0;
        pending_dx <= '0;
        pending_dy <= '0;
        pending_x <= '0;
        pending_y <= '0;
        pending_axis <= 1'b0;
        pending_boundary <= '0;
      end else begin
        pending_numerator <= {1'b0, numerator_minuend} - {1'b0, numerator_subtrahend};
        pending_denominator <= {1'b0, denominator_minuend} - {1'b0, denominator_subtrahend};
        pending_dx <= {x[16], x} - {prev_x[16], prev_x};
        pending_dy <= {y[16], y} - {prev_y[16], prev_y};
        pending_x <= prev_x;
        pending_y <= prev_y;
        pending_axis <= sample_axis[lane];
        pending_boundary <= boundary[4:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid <= 1'b0;
      end else if (found) begin
        pending_valid <= 1'b1;
      end else if (engine_load) begin
        pending_valid <= 1'b0;
      end
    end

    // Saturate t to 0 or 63/64 when the two thresholds disagree
    assign quotient_zero = pending_numerator[12] || (pending_numerator == '0)
                        || pending_denominator[12] || (pending_denominator == '0);
    assign quotient_full = !quotient_zero && (pending_numerator[11:0] >= pending_denominator[11:0]);

    // Sequence the engine: three divide steps, each followed by its accumulate step
    assign engine_last = engine_busy && (engine_step == 2'd3);
    assign result_open = !result_full || grant[lane];
    assign result_take = engine_last && result_open;
    assign engine_load = pending_valid && (!engine_busy || result_take);
    assign engine_divide = engine_busy && (engine_step != 2'd3);
    assign engine_accumulate = engine_busy && (engine_step == 2'd1 || engine_step == 2'd2);

    // Find two quotient bits a cycle
    assign shifted_high = {engine_remainder, 1'b0};
    assign trial_high = {1'b0, shifted_high} - {2'b00, engine_divisor};
    assign fits_high = !trial_high[13];
    assign remainder_high = fits_high ? trial_high[11:0] : shifted_high[11:0];
    assign shifted_low = {remainder_high, 1'b0};
    assign trial_low = {1'b0, shifted_low} - {2'b00, engine_divisor};
    assign fits_low = !trial_low[13];
    assign remainder_low = fits_low ? trial_low[11:0] : shifted_low[11:0];

    // Decode the quotient pair into one-hot multiples of dx
    assign quotient = {engine_full | fits_high, engine_full | fits_low};
    assign quotient_select = {quotient == 2'd3, quotient == 2'd2, quotient == 2'd1};

    // Accumulate 64 x_k + t dx, two quotient bits a cycle, most significant first
    // The quotient pair is held one-hot, so that no decode stands between its register and the adders.
    assign step_dx = ({24{engine_select[0]}} & {{6{engine_dx[17]}}, engine_dx})
                   | ({24{engine_select[1]}} & {{5{engine_dx[17]}}, engine_dx, 1'b0})
                   | ({24{engine_select[2]}} & {{4{engine_triple_dx[19]}}, engine_triple_dx});
    assign step_dy = ({24{engine_select[0]}} & {{6{engine_dy[17]}}, engine_dy})
                   | ({24{engine_select[1]}} & {{5{engine_dy[17]}}, engine_dy, 1'b0})
                   | ({24{engine_select[2]}} & {{4{engine_triple_dy[19]}}, engine_triple_dy});

    assign next_x = {engine_x, 2'b00} + step_dx;
    assign next_y = {engine_y, 2'b00} + step_dy;

    tg_clock_gate load_gate (
      .clk         (clk),
      .enable      (engine_load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    tg_clock_gate divide_gate (
      .clk         (clk),
      .enable      (engine_load | engine_divide),
      .test_enable (scan_en),
      .gated_clk   (divide_clk)
    );

    tg_clock_gate accumulate_gate (
      .clk         (clk),
      .enable      (engine_load | engine_accumulate),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    // Load a zero quotient as remainder 0 over an all-ones divisor, so every step gives a 0 bit
    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_full <= 1'b0;
        engine_divisor <= '0;
        engine_dx <= '0;
        engine_dy <= '0;
        engine_triple_dx <= '0;
        engine_triple_dy <= '0;
        engine_axis <= 1'b0;
        engine_boundary <= '0;
      end else begin
        engine_full <= quotient_full;
        engine_divisor <= quotient_zero ? 12'hfff : pending_denominator[11:0];
        engine_dx <= pending_dx;
        engine_dy <= pending_dy;
        engine_triple_dx <= {{2{pending_dx[17]}}, pending_dx} + {pending_dx[17], pending_dx, 1'b0};
        engine_triple_dy <= {{2{pending_dy[17]}}, pending_dy} + {pending_dy[17], pending_dy, 1'b0};
        engine_axis <= pending_axis;
        engine_boundary <= pending_boundary;
      end
    end

    always_ff @(posedge divide_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_remainder <= '0;
        engine_select <= '0;
      end else if (engine_load) begin
        engine_remainder <= (quotient_zero || quotient_full) ? 12'd0 : pending_numerator[11:0];
      end else begin
        engine_remainder <= remainder_low;
        engine_select <= quotient_select;
      end
    end

    always_ff @(posedge accumulate_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_x <= '0;
        engine_y <= '0;
      end else if (engine_load) begin
        engine_x <= {{5{pending_x[16]}}, pending_x};
        engine_y <= {{5{pending_y[16]}}, pending_y};
      end else begin
        engine_x <= next_x[21:0];
        engine_y <= next_y[21:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_busy <= 1'b0;
        engine_step <= '0;
      end else if (engine_load) begin
        engine_busy <= 1'b1;
        engine_step <= '0;
      end else if (engine_last) begin
        engine_busy <= !result_open;
      end else if (engine_busy) begin
        engine_step <= engine_step + 2'd1;
      end
    end

    // Pack the edge word after the last step
    tg_clock_gate result_gate (
      .clk         (clk),
      .enable      (result_take),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_data <= '0;
      end else begin
        result_data <= {engine_axis, engine_boundary, clamp_position(next_y[23:6]), clamp_position(next_x[23:6])};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_full <= 1'b0;
      end else if (result_take) begin
        result_full <= 1'b1;
      end else if (grant[lane]) begin
        result_full <= 1'b0;
      end
    end

    assign pending_flags[lane] = pending_valid;
    assign engine_flags[lane] = engine_busy;
    assign result_valid[lane] = result_full;
    assign result_word[lane] = result_data;
  end

  // Grant the list port round robin
  always_comb begin
    int candidate;
    grant = '0;
    granted_lane = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      candidate = int'(last_lane) + offset;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      if (grant == '0 && result_valid[candidate]) begin
        grant[candidate] = 1'b1;
        granted_lane = LANE_BITS'(candidate);
      end
    end
  end

  assign write_valid = |result_valid;
  assign write_word = result_word[granted_lane];

  // Keep row edges at 0..127 and column edges at 128..255
  assign write_addr = write_word[31] ? {1'b1, edge_count_column[6:0]} : {1'b0, edge_count_row[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= '0;
      edge_count <= '0;
      edge_count_row <= '0;
      edge_count_column <= '0;
    end else begin
      if (write_valid) begin
        last_lane <= granted_lane;
      end
      if (round_start) begin
        edge_count <= '0;
        edge_count_row <= '0;
        edge_count_column <= '0;
      end else if (write_valid) begin
        edge_count <= edge_count + 9'd1;
        if (write_word[31]) begin
          edge_count_column <= edge_count_column + 8'd1;
        end else begin
          edge_count_row <= edge_count_row + 8'd1;
        end
      end
    end
  end

  assign edge_busy = |pending_flags || |engine_flags || |result_valid;

  // Let edge writes take the port ahead of solver reads
  tg_sram_256x32 list (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_valid | edge_read_en),
    .write   (write_valid),
    .addr    (write_valid ? write_addr : edge_read_addr),
    .wdata   (write_word),
    .rdata   (list_rdata)
  );

  // Register the list output before the solver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_read_data <= '0;
    end else begin
      edge_read_data <= list_rdata;
    end
  end

endmodule
