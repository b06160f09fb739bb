// Lane projection through the reciprocal

module tg_lane_project (
  input  logic               clk,
  input  logic               rst_n,

  // Let the numerator bits below every scaled value go unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [33:0] numerator_x,
  input  logic signed [33:0] numerator_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [33:0] denominator,
  output logic signed [19:0] center_x,
  output logic signed [19:0] center_y
);

  // Tabulate 1/M at the middle of each mantissa interval, M = 1 + index / 256
  localparam int SEEDS = 256;

  logic [10:0] seed_table [SEEDS];

  for (genvar index = 0; index < SEEDS; index++) begin : seed
    assign seed_table[index] = 11'(((1 << 21) / (513 + 2 * index) + 1) / 2);
  end

  // Tabulate the residue of the interval start, 1 - (1 + index / 256) r0, to 2**-19
  // The residue of M then only lacks the seed times the nine mantissa bits below the index.
  logic signed [11:0] residue_table [SEEDS];

  for (genvar index = 0; index < SEEDS; index++) begin : base
    assign residue_table[index] = 12'((1 << 19) - (256 + index) * seed_table[index]);
  end

  logic               invalid_2;
  logic [16:0]        mantissa_2;
  logic [2:0]         shift_2;
  logic signed [26:0] numerator_x_2;
  logic signed [26:0] numerator_y_2;

  logic               invalid_3;
  logic [8:0]         mantissa_low_3;
  logic [10:0]        seed_3;
  logic signed [11:0] residue_base_3;
  logic signed [20:0] scaled_x_3;
  logic signed [20:0] scaled_y_3;
  logic               overflow_x_3;
  logic               overflow_y_3;
  logic               negative_x_3;
  logic               negative_y_3;

  logic               invalid_4;
  logic signed [11:0] residue_base_4;
  logic [10:0]        check_high_4;
  logic               check_inexact_4;
  logic signed [20:0] ratio_x_low_4;
  logic signed [20:0] ratio_y_low_4;
  logic signed [26:0] ratio_x_high_4;
  logic signed [26:0] ratio_y_high_4;
  logic               overflow_x_4;
  logic               overflow_y_4;
  logic               negative_x_4;
  logic               negative_y_4;

  logic               invalid_5;
  logic signed [11:0] delta_5;
  logic signed [21:0] ratio_x_5;
  logic signed [21:0] ratio_y_5;
  logic               overflow_x_5;
  logic               overflow_y_5;
  logic               negative_x_5;
  logic               negative_y_5;

  logic               invalid_6;
  logic signed [22:0] biased_x_6;
  logic signed [22:0] biased_y_6;
  logic signed [12:0] fix_x_low_6;
  logic signed [12:0] fix_y_low_6;
  logic signed [18:0] fix_x_high_6;
  logic signed [18:0] fix_y_high_6;
  logic               overflow_x_6;
  logic               overflow_y_6;
  logic               negative_x_6;
  logic               negative_y_6;

  logic               invalid_7;
  logic signed [20:0] rounded_x_7;
  logic signed [20:0] rounded_y_7;
  logic               overflow_x_7;
  logic               overflow_y_7;
  logic               negative_x_7;
  logic               negative_y_7;

  // Normalize the denominator to 1.17 (stage 2)
  // A denominator outside that range gives no useful center, so the center is pinned
  // to the most negative value at stage 8 and the module reads as outside.
  logic        invalid;
  logic [7:0]  leading;
  logic [2:0]  shift;
  logic [16:0] normalized;

  assign invalid = denominator[33:32] != 2'b00 || denominator[31:24] == 8'd0;
  assign leading = invalid ? 8'h80 : denominator[31:24];

  always_comb begin
    shift = 3'd7;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (leading[bit_index]) begin
        shift = 3'(7 - bit_index);
      end
    end
  end

  // Keep bits 30 to 14 of the shifted value, below the leading one
  assign normalized = 17'(({leading, denominator[23:0]} << shift) >> 14);

  // Hold the numerators for scaling at stage 3
  // Their shift waits a stage so that the shift amount drives only the mantissa here;
  // bits 6 to 0 fall below every scaled value and are dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_2 <= 1'b0;
      mantissa_2 <= '0;
      shift_2 <= '0;
      numerator_x_2 <= '0;
      numerator_y_2 <= '0;
    end else begin
      invalid_2 <= invalid;
      mantissa_2 <= normalized;
      shift_2 <= shift;
      numerator_x_2 <= numerator_x[33:7];
      numerator_y_2 <= numerator_y[33:7];
    end
  end

  // Scale both numerators by the same power of two (stage 3)
  logic signed [26:0] shifted_x;
  logic signed [26:0] shifted_y;

  assign shifted_x = numerator_x_2 >>> (3'd7 - shift_2);
  assign shifted_y = numerator_y_2 >>> (3'd7 - shift_2);

  // Flag a scaled numerator whose bits 26 to 20 are not all equal
  function automatic logic overflows(input logic [6:0] upper);
    return upper != {7{upper[0]}};
  endfunction

  // Look up the seed and the interval residue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_3 <= 1'b0;
      mantissa_low_3 <= '0;
      seed_3 <= '0;
      residue_base_3 <= '0;
      scaled_x_3 <= '0;
      scaled_y_3 <= '0;
      overflow_x_3 <= 1'b0;
      overflow_y_3 <= 1'b0;
      negative_x_3 <= 1'b0;
      negative_y_3 <= 1'b0;
    end else begin
      invalid_3 <= invalid_2;
      mantissa_low_3 <= mantissa_2[8:0];
      seed_3 <= seed_table[mantissa_2[16:9]];
      residue_base_3 <= residue_table[mantissa_2[16:9]];
      scaled_x_3 <= shifted_x[20:0];
      scaled_y_3 <= shifted_y[20:0];
      overflow_x_3 <= overflows(shifted_x[26:20]);
      overflow_y_3 <= overflows(shifted_y[26:20]);
      negative_x_3 <= numerator_x_2[26];
      negative_y_3 <= numerator_y_2[26];
    end
  end

  // Multiply by a factor of up to six bits as a sum of shifted rows
  // The Booth mapping widens both operands to the longer one, so a narrow factor written
  // with the operator gets a deeper tree than these rows give.
  function automatic logic signed [26:0] rows(input logic signed [20:0] value, input logic [5:0] factor);
    logic signed [26:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      sum = sum + ((27'(value) <<< bit_index) & {27{factor[bit_index]}});
    end
    return sum;
  endfunction

  // Form the partial products of the seed (stage 4)
  // The low ratio products lose their five low bits, which cannot carry into the sum
  // with the high products.
  logic [19:0] check;

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      check = check + ((20'(seed_3) << bit_index) & {20{mantissa_low_3[bit_index]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_4 <= 1'b0;
      residue_base_4 <= '0;
      check_high_4 <= '0;
      check_inexact_4 <= 1'b0;
      ratio_x_low_4 <= '0;
      ratio_y_low_4 <= '0;
      ratio_x_high_4 <= '0;
      ratio_y_high_4 <= '0;
      overflow_x_4 <= 1'b0;
      overflow_y_4 <= 1'b0;
      negative_x_4 <= 1'b0;
      negative_y_4 <= 1'b0;
    end else begin
      invalid_4 <= invalid_3;
      residue_base_4 <= residue_base_3;
      check_high_4 <= check[19:9];
      check_inexact_4 <= check[8:0] != 9'd0;
      ratio_x_low_4 <= 21'(rows(scaled_x_3, {1'b0, seed_3[4:0]}) >>> 5);
      ratio_y_low_4 <= 21'(rows(scaled_y_3, {1'b0, seed_3[4:0]}) >>> 5);
      ratio_x_high_4 <= rows(scaled_x_3, seed_3[10:5]);
      ratio_y_high_4 <= rows(scaled_y_3, seed_3[10:5]);
      overflow_x_4 <= overflow_x_3;
      overflow_y_4 <= overflow_y_3;
      negative_x_4 <= negative_x_3;
      negative_y_4 <= negative_y_3;
    end
  end

  // Sum the partial products (stage 5)
  // The Newton residue 1 - M r0 is kept to 2**-19 and the ratios to 2**-18. The residue
  // subtracts the check product rounded up, which equals the floor of the full difference.
  logic signed [11:0] residue;
  logic signed [21:0] ratio_x;
  logic signed [21:0] ratio_y;

  assign residue = residue_base_4 - $signed(12'(check_high_4)) - $signed(12'(check_inexact_4));
  assign ratio_x = 22'(($signed(27'(ratio_x_low_4)) + ratio_x_high_4) >>> 5);
  assign ratio_y = 22'(($signed(27'(ratio_y_low_4)) + ratio_y_high_4) >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_5 <= 1'b0;
      delta_5 <= '0;
      ratio_x_5 <= '0;
      ratio_y_5 <= '0;
      overflow_x_5 <= 1'b0;
      overflow_y_5 <= 1'b0;
      negative_x_5 <= 1'b0;
      negative_y_5 <= 1'b0;
    end else begin
      invalid_5 <= invalid_4;
      delta_5 <= residue;
      ratio_x_5 <= ratio_x;
      ratio_y_5 <= ratio_y;
      overflow_x_5 <= overflow_x_4;
      overflow_y_5 <= overflow_y_4;
      negative_x_5 <= negative_x_4;
      negative_y_5 <= negative_y_4;
    end
  end

  // Multiply by both halves of the residue (stage 6)
  // The correction only needs the top 13 bits of the ratio, because the residue is below 2**-8.
  // The low product drops six bits that nothing else overlaps, and the ratio takes the
  // rounding half, 2**-19 in its units, ahead of the sum.
  logic signed [20:0] top_x;
  logic signed [20:0] top_y;

  assign top_x = 21'($signed(ratio_x_5[21:9]));
  assign top_y = 21'($signed(ratio_y_5[21:9]));

  // Weigh the sign bit of the high half by -32: its row enters once as +32, so it is
  // subtracted twice over.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_6 <= 1'b0;
      biased_x_6 <= '0;
      biased_y_6 <= '0;
      fix_x_low_6 <= '0;
      fix_y_low_6 <= '0;
      fix_x_high_6 <= '0;
      fix_y_high_6 <= '0;
      overflow_x_6 <= 1'b0;
      overflow_y_6 <= 1'b0;
      negative_x_6 <= 1'b0;
      negative_y_6 <= 1'b0;
    end else begin
      invalid_6 <= invalid_5;
      biased_x_6 <= 23'(ratio_x_5) + 23'sd2;
      biased_y_6 <= 23'(ratio_y_5) + 23'sd2;
      fix_x_low_6 <= 13'(rows(top_x, delta_5[5:0]) >>> 6);
      fix_y_low_6 <= 13'(rows(top_y, delta_5[5:0]) >>> 6);
      fix_x_high_6 <= 19'(rows(top_x, delta_5[11:6]) - ((27'(top_x) <<< 6) & {27{delta_5[11]}}));
      fix_y_high_6 <= 19'(rows(top_y, delta_5[11:6]) - ((27'(top_y) <<< 6) & {27{delta_5[11]}}));
      overflow_x_6 <= overflow_x_5;
      overflow_y_6 <= overflow_y_5;
      negative_x_6 <= negative_x_5;
      negative_y_6 <= negative_y_5;
    end
  end

  // Apply the correction and round (stage 7)
  // The sum runs six bits above the units of the full product, whose low six bits only
  // the low product had and already shed.
  logic signed [20:0] full_x;
  logic signed [20:0] full_y;

  assign full_x = 21'(((27'(biased_x_6) <<< 4) + 27'(fix_x_low_6) + 27'(fix_x_high_6)) >>> 6);
  assign full_y = 21'(((27'(biased_y_6) <<< 4) + 27'(fix_y_low_6) + 27'(fix_y_high_6)) >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_7 <= 1'b0;
      rounded_x_7 <= '0;
      rounded_y_7 <= '0;
      overflow_x_7 <= 1'b0;
      overflow_y_7 <= 1'b0;
      negative_x_7 <= 1'b0;
      negative_y_7 <= 1'b0;
    end else begin
      invalid_7 <= invalid_6;
      rounded_x_7 <= full_x;
      rounded_y_7 <= full_y;
      overflow_x_7 <= overflow_x_6;
      overflow_y_7 <= overflow_y_6;
      negative_x_7 <= negative_x_6;
      negative_y_7 <= negative_y_6;
    end
  end

  // Saturate to 20 bits (stage 8)
  function automatic logic signed [19:0] saturate(input logic signed [20:0] rounded, input logic overflow,
                                                   input logic negative, input logic bad_denominator);
    if (bad_denominator) begin
      return 20'sh80000;
    end
    if (overflow) begin
      return negative ? 20'sh80000 : 20'sh7ffff;
    end
    if (rounded[20] != rounded[19]) begin
      return rounded[20] ? 20'sh80000 : 20'sh7ffff;
    end
    return rounded[19:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x <= '0;
      center_y <= '0;
    end else begin
      center_x <= saturate(rounded_x_7, overflow_x_7, negative_x_7, invalid_7);
      center_y <= saturate(rounded_y_7, overflow_y_7, negative_y_7, invalid_7);
    end
  end

endmodule
