// Synchronizer and clock gate boxes for the APB block's gate netlist

(* blackbox *)
module edec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);
endmodule

(* blackbox *)
module edec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);
endmodule

(* blackbox *)
module edec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);
endmodule
