// Lane projection through the reciprocal

module tg_lane_project (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [33:0] numerator_x,
  input  logic signed [33:0] numerator_y,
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

  logic               invalid_2;
  logic [16:0]        mantissa_2;
  logic signed [20:0] scaled_x_2;
  logic signed [20:0] scaled_y_2;
  logic               overflow_x_2;
  logic               overflow_y_2;
  logic               negative_x_2;
  logic               negative_y_2;

  logic               invalid_3;
  logic [16:0]        mantissa_3;
  logic [10:0]        seed_3;
  logic signed [20:0] scaled_x_3;
  logic signed [20:0] scaled_y_3;
  logic               overflow_x_3;
  logic               overflow_y_3;
  logic               negative_x_3;
  logic               negative_y_3;

  logic               invalid_4;
  logic [16:0]        mantissa_4;
  logic [5:0]         seed_high_4;
  logic [22:0]        check_low_4;
  logic signed [25:0] ratio_x_low_4;
  logic signed [25:0] ratio_y_low_4;
  logic signed [20:0] scaled_x_4;
  logic signed [20:0] scaled_y_4;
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
  logic signed [5:0]  delta_high_6;
  logic signed [21:0] ratio_x_6;
  logic signed [21:0] ratio_y_6;
  logic signed [18:0] fix_x_low_6;
  logic signed [18:0] fix_y_low_6;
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

  // Scale both numerators by the same power of two
  function automatic logic signed [20:0] scaled(input logic signed [33:0] numerator, input logic [2:0] amount);
    return 21'(numerator >>> (5'd14 - 5'(amount)));
  endfunction

  function automatic logic overflows(input logic signed [33:0] numerator, input logic [2:0] amount);
    logic signed [33:0] shifted;
    shifted = numerator >>> (5'd14 - 5'(amount));
    return shifted < -34'sd1048576 || shifted >= 34'sd1048576;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_2 <= 1'b0;
      mantissa_2 <= '0;
      scaled_x_2 <= '0;
      scaled_y_2 <= '0;
      overflow_x_2 <= 1'b0;
      overflow_y_2 <= 1'b0;
      negative_x_2 <= 1'b0;
      negative_y_2 <= 1'b0;
    end else begin
      invalid_2 <= invalid;
      mantissa_2 <= normalized;
      scaled_x_2 <= scaled(numerator_x, shift);
      scaled_y_2 <= scaled(numerator_y, shift);
      overflow_x_2 <= overflows(numerator_x, shift);
      overflow_y_2 <= overflows(numerator_y, shift);
      negative_x_2 <= numerator_x[33];
      negative_y_2 <= numerator_y[33];
    end
  end

  // Look up the seed (stage 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_3 <= 1'b0;
      mantissa_3 <= '0;
      seed_3 <= '0;
      scaled_x_3 <= '0;
      scaled_y_3 <= '0;
      overflow_x_3 <= 1'b0;
      overflow_y_3 <= 1'b0;
      negative_x_3 <= 1'b0;
      negative_y_3 <= 1'b0;
    end else begin
      invalid_3 <= invalid_2;
      mantissa_3 <= mantissa_2;
      seed_3 <= seed_table[mantissa_2[16:9]];
      scaled_x_3 <= scaled_x_2;
      scaled_y_3 <= scaled_y_2;
      overflow_x_3 <= overflow_x_2;
      overflow_y_3 <= overflow_y_2;
      negative_x_3 <= negative_x_2;
      negative_y_3 <= negative_y_2;
    end
  end

  // Multiply by the low seed bits (stage 4)
  logic [17:0] mantissa_full_3;

  assign mantissa_full_3 = {1'b1, mantissa_3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_4 <= 1'b0;
      mantissa_4 <= '0;
      seed_high_4 <= '0;
      check_low_4 <= '0;
      ratio_x_low_4 <= '0;
      ratio_y_low_4 <= '0;
      scaled_x_4 <= '0;
      scaled_y_4 <= '0;
      overflow_x_4 <= 1'b0;
      overflow_y_4 <= 1'b0;
      negative_x_4 <= 1'b0;
      negative_y_4 <= 1'b0;
    end else begin
      invalid_4 <= invalid_3;
      mantissa_4 <= mantissa_3;
      seed_high_4 <= seed_3[10:5];
      check_low_4 <= 23'(mantissa_full_3) * 23'(seed_3[4:0]);
      ratio_x_low_4 <= 26'(scaled_x_3) * $signed(26'(seed_3[4:0]));
      ratio_y_low_4 <= 26'(scaled_y_3) * $signed(26'(seed_3[4:0]));
      scaled_x_4 <= scaled_x_3;
      scaled_y_4 <= scaled_y_3;
      overflow_x_4 <= overflow_x_3;
      overflow_y_4 <= overflow_y_3;
      negative_x_4 <= negative_x_3;
      negative_y_4 <= negative_y_3;
    end
  end

  // Add the high seed bits (stage 5)
  // The Newton residue 1 - M r0 is kept to 2**-19 and the ratios to 2**-18.
  logic [17:0]        mantissa_full_4;
  logic signed [11:0] residue;
  logic signed [21:0] ratio_x;
  logic signed [21:0] ratio_y;

  assign mantissa_full_4 = {1'b1, mantissa_4};
  assign residue = 12'((30'sd268435456 - $signed(30'(check_low_4))
      - $signed(30'(30'(mantissa_full_4) * 30'(seed_high_4)) << 5)) >>> 9);
  assign ratio_x = 22'((32'(ratio_x_low_4) + (32'(scaled_x_4) * $signed(32'(seed_high_4)) <<< 5)) >>> 10);
  assign ratio_y = 22'((32'(ratio_y_low_4) + (32'(scaled_y_4) * $signed(32'(seed_high_4)) <<< 5)) >>> 10);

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

  // Multiply by the low residue bits (stage 6)
  // The correction only needs the top 13 bits of the ratio, because the residue is below 2**-8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_6 <= 1'b0;
      delta_high_6 <= '0;
      ratio_x_6 <= '0;
      ratio_y_6 <= '0;
      fix_x_low_6 <= '0;
      fix_y_low_6 <= '0;
      overflow_x_6 <= 1'b0;
      overflow_y_6 <= 1'b0;
      negative_x_6 <= 1'b0;
      negative_y_6 <= 1'b0;
    end else begin
      invalid_6 <= invalid_5;
      delta_high_6 <= delta_5[11:6];
      ratio_x_6 <= ratio_x_5;
      ratio_y_6 <= ratio_y_5;
      fix_x_low_6 <= 19'($signed(ratio_x_5[21:9])) * $signed(19'(delta_5[5:0]));
      fix_y_low_6 <= 19'($signed(ratio_y_5[21:9])) * $signed(19'(delta_5[5:0]));
      overflow_x_6 <= overflow_x_5;
      overflow_y_6 <= overflow_y_5;
      negative_x_6 <= negative_x_5;
      negative_y_6 <= negative_y_5;
    end
  end

  // Apply the correction and round (stage 7)
  logic signed [20:0] full_x;
  logic signed [20:0] full_y;

  assign full_x = 21'(((33'(ratio_x_6) <<< 10) + 33'(fix_x_low_6)
      + (33'($signed(ratio_x_6[21:9])) * 33'(delta_high_6) <<< 6) + 33'sd2048) >>> 12);
  assign full_y = 21'(((33'(ratio_y_6) <<< 10) + 33'(fix_y_low_6)
      + (33'($signed(ratio_y_6[21:9])) * 33'(delta_high_6) <<< 6) + 33'sd2048) >>> 12);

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
