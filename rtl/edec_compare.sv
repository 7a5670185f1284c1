// Compare stage and spine copy

module edec_compare
  import edec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  hold,

  // Broadcast register
  input  logic                                  bcast_valid,
  input  logic                                  bcast_epoch,
  input  logic                                  bcast_starved,
  input  logic [7:0]                            bcast_base,
  input  logic [LOCATION_BITS-1:0]              bcast_location,

  // Cycle-15 registers of the columns
  input  logic [COLUMNS-1:0][EDGE_BITS-1:0]     edge_value,

  // Decoder state for the next latent
  input  logic [31:0]                           state_value,
  input  logic [1:0]                            state_index,
  input  logic                                  stream_last,
  output logic                                  judge,
  output logic                                  judge_hit,
  output logic                                  next_pass_valid,

  // Compare register
  output logic                                  pass_valid,
  output logic [7:0]                            pass_symbol,
  output logic [15:0]                           pass_frequency,
  output logic [15:0]                           pass_slot,
  output logic [15:0]                           pass_low_edge,
  output logic [15:0]                           pass_state_high,
  output logic [1:0]                            pass_state_index,
  output logic                                  pass_last,

  // Miss return to the front end
  output logic                                  miss_valid,
  output logic                                  miss_above,
  output logic [7:0]                            miss_base,
  output logic [LOCATION_BITS-1:0]              miss_location,

  output logic                                  event_useful,
  output logic                                  event_dropped,
  output logic                                  event_starved,
  output logic                                  event_held,
  output logic                                  event_miss
);

  // Registers from the broadcast register's output to a column's edge register
  localparam int SPINE_DEPTH = 9;
  localparam int LAST = SPINE_DEPTH - 1;

  logic array_enable;

  // Open the array gates during reset so that the valid bits clear
  assign array_enable = ~hold | ~rst_n;

  // Spine copy of the pass
  logic spine_clock;
  logic [SPINE_DEPTH-1:0] spine_valid;
  logic [SPINE_DEPTH-1:0] spine_epoch;
  logic [SPINE_DEPTH-1:0] spine_starved;
  logic [SPINE_DEPTH-1:0][7:0] spine_base;
  logic [SPINE_DEPTH-1:0][LOCATION_BITS-1:0] spine_location;

  edec_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (scan_en),
    .gated_clock (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    if (!rst_n) begin
      spine_valid <= '0;
      spine_epoch <= '0;
      spine_starved <= '1;
    end else begin
      spine_valid <= {spine_valid[LAST-1:0], bcast_valid};
      spine_epoch <= {spine_epoch[LAST-1:0], bcast_epoch};
      spine_starved <= {spine_starved[LAST-1:0], bcast_starved};
    end
  end

  always_ff @(posedge spine_clock) begin
    spine_base <= {spine_base[LAST-1:0], bcast_base};
    spine_location <= {spine_location[LAST-1:0], bcast_location};
  end

  // Sort the pass at the compare stage
  logic epoch;
  logic miss_open;
  logic current;
  logic stale;

  assign current = spine_valid[LAST] & (spine_epoch[LAST] == epoch);
  assign stale = spine_valid[LAST] & (spine_epoch[LAST] != epoch);
  assign judge = ~hold & current;

  // Look one cycle ahead for the decoder's hold decision
  assign next_pass_valid = hold ? spine_valid[LAST] : spine_valid[LAST-1];

  // Compare the slot with every edge
  logic [15:0] slot;
  logic [COLUMNS-1:0] reached;
  logic [COLUMNS-2:0] bin_select;
  logic in_window;

  assign slot = state_value[15:0];

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      reached[k] = ({1'b0, slot} >= edge_value[k]);
    end
    for (int k = 0; k < COLUMNS - 1; k++) begin
      bin_select[k] = reached[k] & ~reached[k+1];
    end
  end

  assign in_window = reached[0] & ~reached[COLUMNS-1];
  assign judge_hit = judge & in_window;

  // Select the bin's symbol, frequency and lower edge
  // The edge values come straight from registers, so only the select waits for the compare.
  logic [COLUMNS-2:0][EDGE_BITS-1:0] frequency;
  logic [7:0] selected_symbol;
  logic [15:0] selected_frequency;
  logic [15:0] selected_low_edge;

  always_comb begin
    for (int k = 0; k < COLUMNS - 1; k++) begin
      frequency[k] = edge_value[k+1] - edge_value[k];
    end
  end

  always_comb begin
    selected_symbol = '0;
    selected_frequency = '0;
    selected_low_edge = '0;
    for (int k = 0; k < COLUMNS - 1; k++) begin
      if (bin_select[k]) begin
        selected_symbol = selected_symbol | (spine_base[LAST] + 8'(k));
        selected_frequency = selected_frequency | frequency[k][15:0];
        selected_low_edge = selected_low_edge | edge_value[k][15:0];
      end
    end
  end

  // Compare register, held with the array
  logic compare_clock;

  edec_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (scan_en),
    .gated_clock (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= judge_hit;
    end
  end

  always_ff @(posedge compare_clock) begin
    pass_symbol <= selected_symbol;
    pass_frequency <= selected_frequency;
    pass_slot <= slot;
    pass_low_edge <= selected_low_edge;
    pass_state_high <= state_value[31:16];
    pass_state_index <= state_index;
    pass_last <= stream_last;
  end

  // Return a miss once and open it until the reissued pass is judged
  logic judge_miss;
  logic miss_clock;

  assign judge_miss = judge & ~in_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      epoch <= 1'b0;
      miss_open <= 1'b0;
    end else begin
      miss_valid <= judge_miss;
      if (judge_miss) begin
        epoch <= ~epoch;
      end
      if (judge) begin
        miss_open <= ~in_window;
      end
    end
  end

  edec_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (judge_miss),
    .test_enable (scan_en),
    .gated_clock (miss_clock)
  );

  always_ff @(posedge miss_clock) begin
    miss_above <= reached[COLUMNS-1];
    miss_base <= spine_base[LAST];
    miss_location <= spine_location[LAST];
  end

  // Count passes and cycles
  assign event_useful = judge;
  assign event_dropped = ~hold & stale;
  assign event_starved = ~hold & ~miss_open & ~spine_valid[LAST] & spine_starved[LAST];
  assign event_held = hold | (miss_open & ~judge);
  assign event_miss = miss_valid;

endmodule
