// Solver multiplier
module tg_solver_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [24:0] a,
  input  logic signed [13:0] b,
  output logic signed [38:0] product
);

  localparam int ROWS = 7;
  localparam int WIDTH = 39;

  logic [15:0]                  recode;
  logic [ROWS+1:0][WIDTH-1:0]   partial;
  logic [WIDTH-1:0]             sum;
  logic [WIDTH-1:0]             carry;
  logic [WIDTH-1:0]             sum_q;
  logic [WIDTH-1:0]             carry_q;

  assign recode = {b[13], b, 1'b0};

  // Select radix-4 Booth rows
  // The sign of each row is inverted and a constant row takes back the offset, so no
  // row needs its sign extended across the full width.
  always_comb begin
    logic [WIDTH-1:0] negate;
    logic [WIDTH-1:0] offset;
    negate = '0;
    offset = '0;
    for (int k = 0; k < ROWS; k++) begin
      logic [2:0]  group;
      logic [25:0] row;
      group = recode[2*k +: 3];
      case (group)
        3'b001, 3'b010: row = {a[24], a};
        3'b011:         row = {a, 1'b0};
        3'b100:         row = ~{a, 1'b0};
        3'b101, 3'b110: row = ~{a[24], a};
        default:        row = '0;
      endcase
      row[25] = ~row[25];
      partial[k] = WIDTH'(row) << (2 * k);
      negate[2*k] = group[2] & ~(group[1] & group[0]);
      offset = offset - (WIDTH'(1) << (25 + 2 * k));
    end
    partial[ROWS] = negate;
    partial[ROWS+1] = offset;
  end

  // Reduce the rows with carry-save adders
  always_comb begin
    logic [ROWS+1:0][WIDTH-1:0] level;
    int count;
    level = partial;
    count = ROWS + 2;
    while (count > 2) begin
      int next;
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        x = level[i];
        y = level[i+1];
        z = level[i+2];
        level[next] = x ^ y ^ z;
        level[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - (count % 3); i < count; i++) begin
        level[next] = level[i];
        next += 1;
      end
      count = next;
    end
    sum = level[0];
    carry = level[1];
  end

  // Register the carry-save pair, then add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
      product <= '0;
    end else begin
      sum_q <= sum;
      carry_q <= carry;
      product <= signed'(sum_q + carry_q);
    end
  end

endmodule
