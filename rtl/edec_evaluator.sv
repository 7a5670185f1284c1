// Mixture component evaluator

module edec_evaluator #(
  parameter int STEP = 0
) (
  input  logic        clk,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [23:0] offset,
  input  logic [13:0] inv_scale,
  input  logic [11:0] weight,
  output logic [15:0] contribution
);

  logic             weight_clock;
  logic             product_clock;
  logic [17:0]      increment;
  logic [24:0]      edge_offset;
  logic [11:0]      probability;
  logic [2:0][11:0] weight_line;
  logic [11:0]      product_weight;
  logic [17:0]      low_product;
  logic [17:0]      high_product;
  logic [11:0]      low_partial;
  logic [17:0]      high_partial;
  logic [17:0]      product_sum;

  // Gate the clocks of the weight line and the product
  edec_clock_gate weight_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clock (weight_clock)
  );

  edec_clock_gate product_gate (
    .clk         (clk),
    .enable      (~hold),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  // Step z from the window's first edge to this one
  assign increment = 18'(STEP) * 18'(inv_scale);
  assign edge_offset = {offset[23], offset} + {7'd0, increment};

  // Look up the CDF (cycles 8 to 10)
  edec_cdf_pwl cdf (
    .clk         (clk),
    .hold        (hold),
    .scan_en     (scan_en),
    .offset      (edge_offset),
    .probability (probability)
  );

  // Delay the weight to meet the CDF value
  always_ff @(posedge weight_clock) begin
    weight_line <= {weight_line[1:0], weight};
  end

  assign product_weight = weight_line[2];

  // Multiply in two halves of the CDF value
  // Bits 5:0 of the low half are bits 5:0 of the product, which Q drops and which cannot carry, so they are not registered.
  assign low_product = 18'(product_weight) * 18'(probability[5:0]);
  assign high_product = 18'(product_weight) * 18'(probability[11:6]);

  always_ff @(posedge product_clock) begin
    low_partial <= 12'(low_product >> 6);
    high_partial <= high_product;
  end

  // Add the halves and keep product bits 23:8
  assign product_sum = high_partial + 18'(low_partial);

  always_ff @(posedge product_clock) begin
    contribution <= 16'(product_sum >> 2);
  end

endmodule
