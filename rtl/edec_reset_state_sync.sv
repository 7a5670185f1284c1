// Reset level synchronizer

module edec_reset_state_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synchronized;

  // Sample the reset as data, so that its assertion is synchronized like its release
  edec_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (synchronized)
  );

  // Take the reset straight from its port in the scan modes
  assign rst_n_out = test_mode ? rst_n_in : synchronized;

endmodule
