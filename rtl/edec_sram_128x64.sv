// 128x64 SRAM wrapper

module edec_sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic [63:0] bypass_data;
  logic        access_clock;

  // Clock the macro and the bypass register only in access cycles. The macro's model and views charge
  // clock power at every edge, whether or not the chip enable is set.
  edec_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clock (access_clock)
  );

  fakeram7_128x64 u_macro (
    .clk     (access_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Register the write data at every access
  always_ff @(posedge access_clock) begin
    bypass_data <= write_data;
  end

  // Keep the macro's unknown output away from the scan flops
  assign read_data = test_mode ? bypass_data : macro_data;

endmodule
