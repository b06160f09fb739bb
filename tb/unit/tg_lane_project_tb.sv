// Lane projection unit bench

`timescale 1ns / 1ps

module tg_lane_project_tb;

  localparam int POINTS = 4000;
  localparam int LATENCY = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = !clk;

  logic [143:0]       vectors [POINTS];
  logic signed [33:0] numerator_x;
  logic signed [33:0] numerator_y;
  logic signed [33:0] denominator;
  logic signed [19:0] center_x;
  logic signed [19:0] center_y;

  tg_lane_project u_project (
    .clk         (clk),
    .rst_n       (rst_n),
    .numerator_x (numerator_x),
    .numerator_y (numerator_y),
    .denominator (denominator),
    .center_x    (center_x),
    .center_y    (center_y)
  );

  initial begin
    string file;
    int errors;
    errors = 0;
    numerator_x = '0;
    numerator_y = '0;
    denominator = '0;
    if (!$value$plusargs("vectors=%s", file)) begin
      $display("ERROR: no +vectors=file given");
      $finish;
    end
    $readmemh(file, vectors);
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;

    // Feed one point a cycle on the falling edge and compare LATENCY cycles later
    for (int index = 0; index < POINTS + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY) begin
        logic [39:0] want;
        want = vectors[index - LATENCY][39:0];
        if ({center_x, center_y} != want) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR point %0d: got %h %h want %h %h", index - LATENCY, center_x, center_y,
                     want[39:20], want[19:0]);
          end
        end
      end
      if (index < POINTS) begin
        {numerator_x, numerator_y, denominator} = vectors[index][141:40];
      end
      if (index % 1000 == 0) begin
        $display("  projection: %0d points fed", index);
      end
    end
    $display("%0d passed, %0d failed", POINTS - errors, errors);
    if (errors == 0) begin
      $display("PASS projection bench");
    end else begin
      $display("FAIL projection bench");
    end
    $finish;
  end

endmodule
