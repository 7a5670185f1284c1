// Piecewise-linear normal CDF

module edec_cdf_pwl (
  input  logic        clk,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [24:0] offset,
  output logic [11:0] probability
);

  `include "edec_cdf_table.svh"

  logic        gated_clock;
  logic        in_range;
  logic [11:0] position_next;
  logic [11:0] position;
  logic [6:0]  segment;
  logic [11:0] level_next;
  logic [7:0]  slope_next;
  logic [11:0] level;
  logic [7:0]  slope;
  logic [4:0]  fraction;
  logic [12:0] rise;

  // Gate the clock of all three stages
  edec_clock_gate clock_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // Clamp z to the table's range
  // Adding 1,024 to an in-range z only inverts bit 10, so the position needs no adder.
  // Position 2,048 stands for z >= 1,024 and selects the last table entry.
  assign in_range = (offset[24:10] == '0) || (offset[24:10] == '1);

  always_comb begin
    if (in_range)
      position_next = {1'b0, ~offset[10], offset[9:0]};
    else if (offset[24])
      position_next = 12'd0;
    else
      position_next = 12'd2048;
  end

  always_ff @(posedge gated_clock) begin
    position <= position_next;
  end

  // Read the segment's level and slope
  assign segment = position[11:5];
  assign level_next = segment[6] ? CDF_LEVEL[64] : CDF_LEVEL[{1'b0, segment[5:0]}];
  assign slope_next = segment[6] ? 8'd0 : CDF_SLOPE[segment[5:0]];

  always_ff @(posedge gated_clock) begin
    level <= level_next;
    slope <= slope_next;
    fraction <= position[4:0];
  end

  // Interpolate within the segment
  assign rise = 13'(slope) * 13'(fraction);

  always_ff @(posedge gated_clock) begin
    probability <= level + 12'(rise >> 5);
  end

endmodule
