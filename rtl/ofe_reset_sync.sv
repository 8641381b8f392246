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

  // Scan modes drive the reset port directly. The bypass is a multiplexer cell of
  // the kit, so that synthesis cannot add a path from the raw reset beside it.
  sky130_fd_sc_hd__mux2i_1 u_bypass (
    .A0(stage[1]),
    .A1(reset_n_in),
    .S (test_mode),
    .Y (reset)
  );

endmodule
