// CDF column for one bin edge

module edec_column
  import edec_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             hold,
  input  logic             scan_en,
  input  logic [7:0]       bcast_base,
  input  logic [2:0][23:0] bcast_offset,
  input  logic [2:0][13:0] bcast_inv_scale,
  input  logic [2:0][11:0] bcast_weight,
  output logic [16:0]      edge_value
);

  logic             base_clock;
  logic             output_clock;
  logic [2:0][15:0] contribution;
  logic [7:0][7:0]  base_line;
  logic [17:0]      mixture;
  logic [17:0]      scaled_full;
  logic [15:0]      scaled_next;
  logic [15:0]      scaled;
  logic [8:0]       edge_index;
  logic [16:0]      edge_next;

  // Register the broadcast and evaluate each component
  // Keep logic off the input register's D pins, because the broadcast spends this cycle crossing the strip.
  for (genvar i = 0; i < COMPONENTS; i++) begin : component
    logic        input_clock;
    logic [23:0] offset;
    logic [13:0] inv_scale;
    logic [11:0] weight;

    edec_clock_gate input_gate (
      .clk         (clk),
      .enable      (~hold),
      .test_enable (scan_en),
      .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
      offset <= bcast_offset[i];
      inv_scale <= bcast_inv_scale[i];
      weight <= bcast_weight[i];
    end

    edec_evaluator #(
      .STEP (INDEX)
    ) evaluator (
      .clk          (clk),
      .hold         (hold),
      .scan_en      (scan_en),
      .offset       (offset),
      .inv_scale    (inv_scale),
      .weight       (weight),
      .contribution (contribution[i])
    );
  end

  // Carry the window base beside the arithmetic (cycles 7 to 14)
  edec_clock_gate base_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clock (base_clock)
  );

  always_ff @(posedge base_clock) begin
    base_line <= {base_line[6:0], bcast_base};
  end

  // Gate the clock of the sum, scale and edge registers
  edec_clock_gate output_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  // Sum the components
  always_ff @(posedge output_clock) begin
    mixture <= 18'(contribution[0]) + 18'(contribution[1]) + 18'(contribution[2]);
  end

  // Scale by 255 / 256 and saturate
  assign scaled_full = 18'(({mixture, 8'd0} - 26'(mixture)) >> 8);
  assign scaled_next = (scaled_full > 18'(SCALE_LIMIT)) ? 16'(SCALE_LIMIT) : scaled_full[15:0];

  always_ff @(posedge output_clock) begin
    scaled <= scaled_next;
  end

  // Add the edge index and force the end edges
  assign edge_index = 9'(base_line[7]) + 9'(INDEX);

  always_comb begin
    if (edge_index == 9'd0)
      edge_next = 17'd0;
    else if (edge_index == 9'd256)
      edge_next = 17'd65536;
    else
      edge_next = 17'(scaled) + 17'(edge_index);
  end

  always_ff @(posedge output_clock) begin
    edge_value <= edge_next;
  end

endmodule
