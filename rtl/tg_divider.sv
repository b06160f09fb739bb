// Pivot reciprocal divider
module tg_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] divisor,
  output logic        done,
  output logic [23:0] quotient
);

  logic [23:0] remainder;
  logic [4:0]  count;
  logic        running;
  logic [24:0] trial;
  logic [24:0] difference;

  // Divide (2^47 - 1) by the divisor one quotient bit a cycle
  // Every numerator bit below bit 47 is one, so each step shifts in a one. The divisor
  // is not copied: it must stay unchanged from start until done.
  assign trial = {remainder, 1'b1};
  assign difference = trial - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient <= '0;
      count <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= 24'h7F_FFFF;
        count <= 5'd23;
        running <= 1'b1;
      end else if (running) begin
        if (!difference[24]) begin
          remainder <= difference[23:0];
        end else begin
          remainder <= trial[23:0];
        end
        quotient <= {quotient[22:0], ~difference[24]};
        count <= count - 5'd1;
        if (count == 5'd0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
