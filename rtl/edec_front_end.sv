// Front end and broadcast register

module edec_front_end
  import edec_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Record queue of the parameter buffer
  input  logic                                       record_valid,
  input  logic [127:0]                               record_data,
  input  logic [LOCATION_BITS-1:0]                   record_location,
  input  logic                                       record_starved,
  output logic                                       record_take,
  output logic                                       rewind,
  output logic [LOCATION_BITS-1:0]                   rewind_location,

  // Miss return from the compare stage
  input  logic                                       miss_valid,
  input  logic                                       miss_above,
  input  logic [7:0]                                 miss_base,
  input  logic [LOCATION_BITS-1:0]                   miss_location,

  // Hold and reissue
  input  logic                                       hold,
  output logic                                       reissue_wait,

  // Broadcast register
  output logic                                       bcast_valid,
  output logic                                       bcast_epoch,
  output logic                                       bcast_starved,
  output logic [7:0]                                 bcast_base,
  output logic [LOCATION_BITS-1:0]                   bcast_location,
  output logic [COMPONENTS-1:0][OFFSET_BITS-1:0]     bcast_offset,
  output logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0]  bcast_inv_scale,
  output logic [COMPONENTS-1:0][WEIGHT_BITS-1:0]     bcast_weight,

  output logic                                       event_issued
);

  localparam int DISTANCE_BITS = 18;
  localparam int SLICE_BITS = 5;
  localparam int PARTIAL_BITS = DISTANCE_BITS + SLICE_BITS;
  localparam int PRODUCT_BITS = DISTANCE_BITS + INV_SCALE_BITS;
  localparam int MEANS_AT = COMPONENTS * WEIGHT_BITS;
  localparam int SCALES_AT = MEANS_AT + COMPONENTS * MEAN_BITS;

  // Place the window around a rounded mean
  // Rounding (mean + 128) >>> 8 only needs the mean's top nine bits: the integer part plus bit 7.
  function automatic logic [7:0] window_base(input logic [8:0] mean_top);
    logic signed [9:0] symbol;
    logic signed [9:0] centre;
    symbol = 10'($signed(mean_top[8:1])) + 10'(mean_top[0]) + 10'sd128;
    if (symbol > 10'sd255) begin
      symbol = 10'sd255;
    end
    centre = symbol - 10'(MIDDLE_BIN);
    if (centre < 10'sd0) begin
      window_base = 8'd0;
    end else if (centre > 10'(BASE_MAX)) begin
      window_base = 8'(BASE_MAX);
    end else begin
      window_base = centre[7:0];
    end
  endfunction

  // Split the record
  logic [COMPONENTS-1:0][WEIGHT_BITS-1:0] record_weight;
  logic [COMPONENTS-1:0][MEAN_BITS-1:0] record_mean;
  logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0] record_inv_scale;

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      record_weight[i] = record_data[WEIGHT_BITS*i +: WEIGHT_BITS];
      record_mean[i] = record_data[MEANS_AT + MEAN_BITS*i +: MEAN_BITS];
      record_inv_scale[i] = record_data[SCALES_AT + INV_SCALE_BITS*i +: INV_SCALE_BITS];
    end
  end

  // Stage control
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic starved_2;
  logic starved_3;
  logic starved_4;
  logic starved_5;
  logic reissue_2;
  logic reissue_3;
  logic load_2;
  logic load_3;
  logic load_4;
  logic load_5;
  logic epoch;
  logic reissue_armed;

  // Let every stage fill an empty slot while the array holds
  assign load_5 = ~valid_5 | ~hold;
  assign load_4 = ~valid_4 | load_5;
  assign load_3 = ~valid_3 | load_4;
  assign load_2 = ~valid_2 | load_3;

  // A take in the rewind cycle would be ignored by the buffer
  assign record_take = record_valid & load_2 & ~miss_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      starved_2 <= 1'b1;
      starved_3 <= 1'b1;
      starved_4 <= 1'b1;
      starved_5 <= 1'b1;
      reissue_2 <= 1'b0;
      reissue_3 <= 1'b0;
    end else if (miss_valid) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      starved_2 <= 1'b0;
      starved_3 <= 1'b0;
      starved_4 <= 1'b0;
      starved_5 <= 1'b0;
      reissue_2 <= 1'b0;
      reissue_3 <= 1'b0;
    end else begin
      if (load_2) begin
        valid_2 <= record_take;
        starved_2 <= ~record_valid & record_starved;
        reissue_2 <= record_take & reissue_armed;
      end
      if (load_3) begin
        valid_3 <= valid_2;
        starved_3 <= starved_2;
        reissue_3 <= reissue_2;
      end
      if (load_4) begin
        valid_4 <= valid_3;
        starved_4 <= starved_3;
      end
      if (load_5) begin
        valid_5 <= valid_4;
        starved_5 <= starved_4;
      end
    end
  end

  // Act on a miss
  logic [8:0] raised_base;
  logic [7:0] moved_base;
  logic [7:0] reissue_base;

  assign raised_base = {1'b0, miss_base} + 9'(BINS_PER_PASS);

  always_comb begin
    if (miss_above) begin
      moved_base = (raised_base > 9'(BASE_MAX)) ? 8'(BASE_MAX) : raised_base[7:0];
    end else begin
      moved_base = (miss_base < 8'(BINS_PER_PASS)) ? 8'd0 : miss_base - 8'(BINS_PER_PASS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      reissue_armed <= 1'b0;
    end else if (miss_valid) begin
      epoch <= ~epoch;
      reissue_armed <= 1'b1;
    end else if (record_take) begin
      reissue_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      reissue_base <= moved_base;
    end
  end

  assign rewind = miss_valid;
  assign rewind_location = miss_location;

  // Keep the array held until the reissued pass is one stage from the broadcast input
  assign reissue_wait = miss_valid | reissue_armed | (valid_2 & reissue_2) | (valid_3 & reissue_3);

  // Stage 2: heaviest component and window base
  logic [1:0] heaviest;
  logic [COMPONENTS-1:0][7:0] candidate_base;
  logic [7:0] first_base;

  always_comb begin
    if (record_weight[0] >= record_weight[1] && record_weight[0] >= record_weight[2]) begin
      heaviest = 2'd0;
    end else if (record_weight[1] >= record_weight[2]) begin
      heaviest = 2'd1;
    end else begin
      heaviest = 2'd2;
    end
  end

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      candidate_base[i] = window_base(record_mean[i][MEAN_BITS-1:MEAN_BITS-9]);
    end
  end

  assign first_base = reissue_armed ? reissue_base : candidate_base[heaviest];

  logic stage_2_clock;
  logic [7:0] base_2;
  logic [LOCATION_BITS-1:0] location_2;
  logic [COMPONENTS-1:0][MEAN_BITS-1:0] mean_2;
  logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0] inv_scale_2;
  logic [COMPONENTS-1:0][WEIGHT_BITS-1:0] weight_2;

  edec_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (record_take),
    .test_enable (scan_en),
    .gated_clock (stage_2_clock)
  );

  always_ff @(posedge stage_2_clock) begin
    base_2 <= first_base;
    location_2 <= record_location;
    mean_2 <= record_mean;
    inv_scale_2 <= record_inv_scale;
    weight_2 <= record_weight;
  end

  // Stage 3: distance from each mean to the first edge
  logic signed [DISTANCE_BITS-1:0] first_edge;
  logic signed [DISTANCE_BITS-1:0] distance [COMPONENTS];

  assign first_edge = $signed({2'b00, base_2, 8'h00}) - 18'sd32896;

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      distance[i] = first_edge - $signed({{2{mean_2[i][MEAN_BITS-1]}}, mean_2[i]});
    end
  end

  logic stage_3_clock;
  logic [7:0] base_3;
  logic [LOCATION_BITS-1:0] location_3;
  logic signed [DISTANCE_BITS-1:0] distance_3 [COMPONENTS];
  logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0] inv_scale_3;
  logic [COMPONENTS-1:0][WEIGHT_BITS-1:0] weight_3;

  edec_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (load_3 & valid_2),
    .test_enable (scan_en),
    .gated_clock (stage_3_clock)
  );

  always_ff @(posedge stage_3_clock) begin
    base_3 <= base_2;
    location_3 <= location_2;
    distance_3 <= distance;
    inv_scale_3 <= inv_scale_2;
    weight_3 <= weight_2;
  end

  // Stage 4: distance times three slices of the inverse scale
  logic signed [PARTIAL_BITS-1:0] partial_low [COMPONENTS];
  logic signed [PARTIAL_BITS-1:0] partial_middle [COMPONENTS];
  logic signed [PARTIAL_BITS-1:0] partial_high [COMPONENTS];

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      partial_low[i] = distance_3[i] * $signed({1'b0, inv_scale_3[i][SLICE_BITS-1:0]});
      partial_middle[i] = distance_3[i] * $signed({1'b0, inv_scale_3[i][2*SLICE_BITS-1:SLICE_BITS]});
      partial_high[i] = distance_3[i] * $signed({1'b0, inv_scale_3[i][INV_SCALE_BITS-1:2*SLICE_BITS]});
    end
  end

  logic stage_4_clock;
  logic [7:0] base_4;
  logic [LOCATION_BITS-1:0] location_4;
  logic signed [PARTIAL_BITS-1:0] partial_low_4 [COMPONENTS];
  logic signed [PARTIAL_BITS-1:0] partial_middle_4 [COMPONENTS];
  logic signed [PARTIAL_BITS-1:0] partial_high_4 [COMPONENTS];
  logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0] inv_scale_4;
  logic [COMPONENTS-1:0][WEIGHT_BITS-1:0] weight_4;

  edec_clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (load_4 & valid_3),
    .test_enable (scan_en),
    .gated_clock (stage_4_clock)
  );

  always_ff @(posedge stage_4_clock) begin
    base_4 <= base_3;
    location_4 <= location_3;
    partial_low_4 <= partial_low;
    partial_middle_4 <= partial_middle;
    partial_high_4 <= partial_high;
    inv_scale_4 <= inv_scale_3;
    weight_4 <= weight_3;
  end

  // Stage 5: add the slices and floor to units of 1/256
  logic signed [PRODUCT_BITS-1:0] product [COMPONENTS];
  logic [COMPONENTS-1:0][OFFSET_BITS-1:0] offset;

  always_comb begin
    for (int i = 0; i < COMPONENTS; i++) begin
      product[i] = PRODUCT_BITS'(partial_low_4[i])
                 + (PRODUCT_BITS'(partial_middle_4[i]) <<< SLICE_BITS)
                 + (PRODUCT_BITS'(partial_high_4[i]) <<< (2 * SLICE_BITS));
      offset[i] = product[i][PRODUCT_BITS-1:8];
    end
  end

  logic stage_5_clock;
  logic [7:0] base_5;
  logic [LOCATION_BITS-1:0] location_5;
  logic [COMPONENTS-1:0][OFFSET_BITS-1:0] offset_5;
  logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0] inv_scale_5;
  logic [COMPONENTS-1:0][WEIGHT_BITS-1:0] weight_5;

  edec_clock_gate u_stage_5_gate (
    .clk         (clk),
    .enable      (load_5 & valid_4),
    .test_enable (scan_en),
    .gated_clock (stage_5_clock)
  );

  always_ff @(posedge stage_5_clock) begin
    base_5 <= base_4;
    location_5 <= location_4;
    offset_5 <= offset;
    inv_scale_5 <= inv_scale_4;
    weight_5 <= weight_4;
  end

  // Stage 6: broadcast register, held with the array
  logic broadcast_clock;

  edec_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (~hold | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_epoch <= 1'b0;
      bcast_starved <= 1'b1;
    end else begin
      bcast_valid <= valid_5;
      bcast_epoch <= epoch;
      bcast_starved <= starved_5;
    end
  end

  always_ff @(posedge broadcast_clock) begin
    bcast_base <= base_5;
    bcast_location <= location_5;
    bcast_offset <= offset_5;
    bcast_inv_scale <= inv_scale_5;
    bcast_weight <= weight_5;
  end

  assign event_issued = ~hold & valid_5;

endmodule
