// Reset synchronizer
module ofe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_in};
  end

  // Scan modes drive the reset port directly
  assign reset = test_mode ? !reset_n_in : !stage[1];

endmodule
