// Reset synchronizer
module tg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic hold
);

  logic first_stage;
  logic request_stage;
  logic clear_stage;

  // Sample the port on every edge, so the clear both asserts and releases just after an edge
  // The stages have no reset of their own and settle once the port has been seen for three edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    request_stage <= first_stage;
    clear_stage <= request_stage;
  end

  // Bypass the stages in test mode so scan controls the flops directly
  assign rst_n_out = test_mode ? rst_n_in : clear_stage;

  // Hold the other domain from the request until the clear has released
  assign hold = ~test_mode & ~(request_stage & clear_stage);

endmodule
