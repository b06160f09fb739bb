// Solver multiply-accumulate
module tg_solver_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Operation issued this cycle
  input  logic               issue,
  input  logic signed [24:0] a_mantissa,
  input  logic signed [11:0] a_exponent,
  input  logic signed [13:0] b_limb,
  input  logic signed [11:0] b_exponent,
  input  logic signed [11:0] window,
  input  logic               clear,
  input  logic               subtract,
  input  logic               accumulate,
  input  logic [1:0]         capture,
  input  logic               single,
  input  logic               high,

  // Product three cycles after issue
  output logic signed [24:0] product_mantissa,
  output logic [1:0]         product_capture,

  // Accumulator and its normalized value
  input  logic               overflow_clear,
  output logic               overflow,
  output logic signed [55:0] accumulator,
  output logic signed [24:0] result_mantissa,
  output logic signed [9:0]  result_exponent
);

  logic signed [12:0] distance;
  logic signed [24:0] a_q;
  logic signed [13:0] b_q;
  logic signed [11:0] a_exponent_q;
  logic signed [11:0] b_exponent_q;
  logic signed [11:0] window_q;
  logic               single_q;
  logic               high_q;
  logic [4:0]         flags_q;
  logic               valid_q;

  logic [5:0]         distance_s1;
  logic               early_s1;
  logic [4:0]         flags_s1;
  logic               valid_s1;

  logic signed [38:0] product;
  logic [5:0]         distance_s2;
  logic               early_s2;
  logic [4:0]         flags_s2;
  logic               valid_s2;

  logic signed [55:0] aligned;
  logic signed [55:0] addend_s3;
  logic               carry_s3;
  logic               clear_s3;
  logic               add_s3;
  logic               overflow_s3;

  logic [28:0]        low_total;
  logic [28:0]        high_total;
  logic [27:0]        accumulator_low;
  logic [27:0]        accumulator_high;
  logic [27:0]        addend_s4;
  logic               carry_s4;
  logic               clear_s4;
  logic               add_s4;
  logic               overflow_s4;
  logic               overflow_s5;
  logic               low_clk;
  logic               high_clk;
  logic signed [11:0] accumulator_window;

  logic [5:0]         leading;
  logic [5:0]         leading_q;
  logic signed [24:0] shifted;

  // Register the operation; flags travel as {capture, accumulate, subtract, clear}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      a_exponent_q <= '0;
      b_exponent_q <= '0;
      window_q <= '0;
      single_q <= 1'b0;
      high_q <= 1'b0;
      flags_q <= '0;
      valid_q <= 1'b0;
    end else begin
      a_q <= a_mantissa;
      b_q <= b_limb;
      a_exponent_q <= a_exponent;
      b_exponent_q <= b_exponent;
      window_q <= window;
      single_q <= single;
      high_q <= high;
      flags_q <= {capture, accumulate, subtract, clear};
      valid_q <= issue;
    end
  end

  // Find the alignment distance into the accumulator window
  // A single product sets its window from its own exponents, so its distance is fixed.
  always_comb begin
    if (single_q) begin
      distance = high_q ? 13'sd0 : 13'sd13;
    end else begin
      distance = 13'(window_q) + 13'sd18 - 13'(a_exponent_q) - 13'(b_exponent_q);
    end
  end

  // Keep the window of the running sum
  // Dot products never overlap in the pipeline, so the window of the last issued
  // operation is the window of the sum that the normalizer sees.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_window <= '0;
    end else if (issue & accumulate) begin
      accumulator_window <= window;
    end
  end

  tg_solver_multiplier multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  // Follow the multiplier with the distance and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_s1 <= '0;
      early_s1 <= 1'b0;
      flags_s1 <= '0;
      valid_s1 <= 1'b0;
      distance_s2 <= '0;
      early_s2 <= 1'b0;
      flags_s2 <= '0;
      valid_s2 <= 1'b0;
    end else begin
      early_s1 <= distance < 0;
      flags_s1 <= flags_q;
      valid_s1 <= valid_q;
      if (distance < 0) begin
        distance_s1 <= '0;
      end else if (distance > 63) begin
        distance_s1 <= 6'd63;
      end else begin
        distance_s1 <= distance[5:0];
      end
      distance_s2 <= distance_s1;
      early_s2 <= early_s1;
      flags_s2 <= flags_s1;
      valid_s2 <= valid_s1;
    end
  end

  // Offer the product for chained operands
  assign product_mantissa = product[37:13];
  assign product_capture = valid_s2 ? flags_s2[4:3] : 2'b00;

  // Align the product and negate it for a subtraction
  assign aligned = (56'(product) <<< 18) >>> distance_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_s3 <= '0;
      carry_s3 <= 1'b0;
      clear_s3 <= 1'b0;
      add_s3 <= 1'b0;
      overflow_s3 <= 1'b0;
    end else begin
      addend_s3 <= flags_s2[1] ? ~aligned : aligned;
      carry_s3 <= flags_s2[1];
      clear_s3 <= flags_s2[0];
      add_s3 <= valid_s2 & flags_s2[2];
      overflow_s3 <= valid_s2 & flags_s2[2] & early_s2 & (product != '0);
    end
  end

  // Accumulate in two halves a cycle apart
  // The low half adds first and hands its carry to the high half in the next cycle,
  // together with the high half of the same addend, so one sum enters every cycle
  // while no adder is wider than 29 bits.
  assign low_total = (clear_s3 ? 29'd0 : {1'b0, accumulator_low}) + {1'b0, addend_s3[27:0]}
                     + 29'(carry_s3);
  assign high_total = (clear_s4 ? 29'd0 : {accumulator[55], accumulator[55:28]})
                      + {addend_s4[27], addend_s4} + 29'(carry_s4);

  tg_clock_gate low_gate (
    .clk         (clk),
    .enable      (add_s3),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  tg_clock_gate high_gate (
    .clk         (clk),
    .enable      (add_s4),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_low <= '0;
    end else begin
      accumulator_low <= low_total[27:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_s4 <= '0;
      carry_s4 <= 1'b0;
      clear_s4 <= 1'b0;
      add_s4 <= 1'b0;
      overflow_s4 <= 1'b0;
    end else begin
      addend_s4 <= addend_s3[55:28];
      carry_s4 <= low_total[28];
      clear_s4 <= clear_s3;
      add_s4 <= add_s3;
      overflow_s4 <= overflow_s3;
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_high <= '0;
    end else begin
      accumulator_high <= high_total[27:0];
    end
  end

  assign accumulator = {accumulator_high, accumulator_low};

  // Record an overflow a cycle later, off the adder path; the flag is read only at the
  // end of a round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_s5 <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_s5 <= add_s4 & (overflow_s4 | (high_total[28] != high_total[27]));
      if (overflow_clear) begin
        overflow <= 1'b0;
      end else if (overflow_s5) begin
        overflow <= 1'b1;
      end
    end
  end

  // Count the redundant sign bits with a tree of pair merges
  always_comb begin
    logic [63:0]      probe;
    logic [31:0]      zero_2;
    logic [31:0][0:0] count_2;
    logic [15:0]      zero_4;
    logic [15:0][1:0] count_4;
    logic [7:0]       zero_8;
    logic [7:0][2:0]  count_8;
    logic [3:0]       zero_16;
    logic [3:0][3:0]  count_16;
    logic [1:0]       zero_32;
    logic [1:0][4:0]  count_32;
    probe = {accumulator[54:0] ^ {55{accumulator[55]}}, 9'h1FF};
    for (int k = 0; k < 32; k++) begin
      zero_2[k] = probe[2*k +: 2] == 2'b00;
      count_2[k] = ~probe[2*k+1];
    end
    for (int k = 0; k < 16; k++) begin
      zero_4[k] = zero_2[2*k+1] & zero_2[2*k];
      count_4[k] = zero_2[2*k+1] ? {1'b1, count_2[2*k]} : {1'b0, count_2[2*k+1]};
    end
    for (int k = 0; k < 8; k++) begin
      zero_8[k] = zero_4[2*k+1] & zero_4[2*k];
      count_8[k] = zero_4[2*k+1] ? {1'b1, count_4[2*k]} : {1'b0, count_4[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      zero_16[k] = zero_8[2*k+1] & zero_8[2*k];
      count_16[k] = zero_8[2*k+1] ? {1'b1, count_8[2*k]} : {1'b0, count_8[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      zero_32[k] = zero_16[2*k+1] & zero_16[2*k];
      count_32[k] = zero_16[2*k+1] ? {1'b1, count_16[2*k]} : {1'b0, count_16[2*k+1]};
    end
    if (zero_32[1] && zero_32[0]) begin
      leading = 6'd55;
    end else if (zero_32[1]) begin
      leading = {1'b1, count_32[0]};
    end else begin
      leading = {1'b0, count_32[1]};
    end
  end

  // Normalize over two cycles: count, then shift
  // The accumulator holds still after every drain, so the count registered from it
  // one cycle earlier still matches it when the shift uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leading_q <= '0;
    end else begin
      leading_q <= leading;
    end
  end

  assign shifted = 25'((accumulator <<< leading_q) >>> 31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_mantissa <= '0;
      result_exponent <= '0;
    end else if (accumulator == '0) begin
      result_mantissa <= '0;
      result_exponent <= -10'sd512;
    end else begin
      result_mantissa <= shifted;
      result_exponent <= 10'(accumulator_window + 12'sd31 - 12'(leading_q));
    end
  end

endmodule
