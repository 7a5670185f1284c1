// Kunzum-EDEC top level

module edec
  import edec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,

  input  logic          param_valid,
  output logic          param_ready,
  input  logic [127:0]  param_data,
  input  logic          param_last,

  input  logic          bs_tvalid,
  output logic          bs_tready,
  input  logic [63:0]   bs_tdata,
  input  logic          bs_tlast,

  output logic          latent_valid,
  input  logic          latent_ready,
  output logic [63:0]   latent_data,
  output logic          latent_last,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          test_mode,
  input  logic          scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]   scan_out
);

  // Core reset
  logic core_rst_n;

  edec_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Parameter buffer
  logic buffer_param_ready;
  logic record_valid;
  logic [127:0] record_data;
  logic [LOCATION_BITS-1:0] record_location;
  logic record_starved;
  logic record_take;
  logic rewind;
  logic [LOCATION_BITS-1:0] rewind_location;
  logic retire;
  logic param_empty;

  edec_param_buffer u_param_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .param_valid     (param_valid),
    .param_ready     (buffer_param_ready),
    .param_data      (param_data),
    .param_last      (param_last),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_location (record_location),
    .record_starved  (record_starved),
    .record_take     (record_take),
    .rewind          (rewind),
    .rewind_location (rewind_location),
    .retire          (retire),
    .empty           (param_empty)
  );

  // Front end
  logic hold;
  logic reissue_wait;
  logic miss_valid;
  logic miss_above;
  logic [7:0] miss_base;
  logic [LOCATION_BITS-1:0] miss_location;
  logic bcast_valid;
  logic bcast_epoch;
  logic bcast_starved;
  logic [7:0] bcast_base;
  logic [LOCATION_BITS-1:0] bcast_location;
  logic [COMPONENTS-1:0][OFFSET_BITS-1:0] bcast_offset;
  logic [COMPONENTS-1:0][INV_SCALE_BITS-1:0] bcast_inv_scale;
  logic [COMPONENTS-1:0][WEIGHT_BITS-1:0] bcast_weight;
  logic event_issued;

  edec_front_end u_front_end (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_location (record_location),
    .record_starved  (record_starved),
    .record_take     (record_take),
    .rewind          (rewind),
    .rewind_location (rewind_location),
    .miss_valid      (miss_valid),
    .miss_above      (miss_above),
    .miss_base       (miss_base),
    .miss_location   (miss_location),
    .hold            (hold),
    .reissue_wait    (reissue_wait),
    .bcast_valid     (bcast_valid),
    .bcast_epoch     (bcast_epoch),
    .bcast_starved   (bcast_starved),
    .bcast_base      (bcast_base),
    .bcast_location  (bcast_location),
    .bcast_offset    (bcast_offset),
    .bcast_inv_scale (bcast_inv_scale),
    .bcast_weight    (bcast_weight),
    .event_issued    (event_issued)
  );

  // Column array
  logic [COLUMNS-1:0][EDGE_BITS-1:0] edge_value;

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    edec_column #(
      .INDEX (k)
    ) u_column (
      .clk             (clk),
      .hold            (hold),
      .scan_en         (scan_en),
      .bcast_base      (bcast_base),
      .bcast_offset    (bcast_offset),
      .bcast_inv_scale (bcast_inv_scale),
      .bcast_weight    (bcast_weight),
      .edge_value      (edge_value[k])
    );
  end

  // Compare stage
  logic [31:0] state_value;
  logic [1:0] state_index;
  logic stream_last;
  logic judge;
  logic judge_hit;
  logic next_pass_valid;
  logic pass_valid;
  logic [7:0] pass_symbol;
  logic [15:0] pass_frequency;
  logic [15:0] pass_slot;
  logic [15:0] pass_low_edge;
  logic [15:0] pass_state_high;
  logic [1:0] pass_state_index;
  logic pass_last;
  logic event_useful;
  logic event_dropped;
  logic event_starved;
  logic event_held;
  logic event_miss;

  edec_compare u_compare (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .bcast_valid      (bcast_valid),
    .bcast_epoch      (bcast_epoch),
    .bcast_starved    (bcast_starved),
    .bcast_base       (bcast_base),
    .bcast_location   (bcast_location),
    .edge_value       (edge_value),
    .state_value      (state_value),
    .state_index      (state_index),
    .stream_last      (stream_last),
    .judge            (judge),
    .judge_hit        (judge_hit),
    .next_pass_valid  (next_pass_valid),
    .pass_valid       (pass_valid),
    .pass_symbol      (pass_symbol),
    .pass_frequency   (pass_frequency),
    .pass_slot        (pass_slot),
    .pass_low_edge    (pass_low_edge),
    .pass_state_high  (pass_state_high),
    .pass_state_index (pass_state_index),
    .pass_last        (pass_last),
    .miss_valid       (miss_valid),
    .miss_above       (miss_above),
    .miss_base        (miss_base),
    .miss_location    (miss_location),
    .event_useful     (event_useful),
    .event_dropped    (event_dropped),
    .event_starved    (event_starved),
    .event_held       (event_held),
    .event_miss       (event_miss)
  );

  // Decoder
  logic run;
  logic [LATENT_COUNT_BITS-1:0] latent_count;
  logic count_ready;
  logic stream_start;
  logic word_valid;
  logic [63:0] word_data;
  logic word_last;
  logic word_take;
  logic space;
  logic latent_write;
  logic [7:0] latent_value;
  logic latent_end;
  logic event_latent;
  logic event_stream_done;
  logic stream_active;

  edec_rans u_rans (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .latent_count      (latent_count),
    .count_ready       (count_ready),
    .stream_start      (stream_start),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_last         (word_last),
    .word_take         (word_take),
    .space             (space),
    .latent_write      (latent_write),
    .latent_value      (latent_value),
    .latent_end        (latent_end),
    .retire            (retire),
    .state_value       (state_value),
    .state_index       (state_index),
    .stream_last       (stream_last),
    .judge             (judge),
    .judge_hit         (judge_hit),
    .next_pass_valid   (next_pass_valid),
    .pass_valid        (pass_valid),
    .pass_symbol       (pass_symbol),
    .pass_frequency    (pass_frequency),
    .pass_slot         (pass_slot),
    .pass_low_edge     (pass_low_edge),
    .pass_state_high   (pass_state_high),
    .pass_state_index  (pass_state_index),
    .pass_last         (pass_last),
    .reissue_wait      (reissue_wait),
    .hold              (hold),
    .event_latent      (event_latent),
    .event_stream_done (event_stream_done),
    .stream_active     (stream_active)
  );

  // Bitstream buffer
  logic buffer_bs_tready;
  logic bitstream_empty;

  edec_bitstream_buffer u_bitstream_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bs_tvalid  (bs_tvalid),
    .bs_tready  (buffer_bs_tready),
    .bs_tdata   (bs_tdata),
    .bs_tlast   (bs_tlast),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_take  (word_take),
    .empty      (bitstream_empty)
  );

  // Output buffer
  logic buffer_latent_valid;
  logic output_empty;

  edec_output_buffer u_output_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .latent_write (latent_write),
    .latent_value (latent_value),
    .latent_end   (latent_end),
    .space        (space),
    .latent_valid (buffer_latent_valid),
    .latent_ready (latent_ready),
    .latent_data  (latent_data),
    .latent_last  (latent_last),
    .empty        (output_empty)
  );

  // Registers and counters
  edec_apb_regs u_apb_regs (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .rst_n             (rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .run               (run),
    .latent_count      (latent_count),
    .count_ready       (count_ready),
    .stream_start      (stream_start),
    .event_issued      (event_issued),
    .event_useful      (event_useful),
    .event_dropped     (event_dropped),
    .event_held        (event_held),
    .event_starved     (event_starved),
    .event_miss        (event_miss),
    .event_latent      (event_latent),
    .event_stream_done (event_stream_done),
    .stream_active     (stream_active),
    .param_empty       (param_empty),
    .bitstream_empty   (bitstream_empty),
    .output_empty      (output_empty)
  );

  // Close the ports while the core is in reset
  assign param_ready = buffer_param_ready & core_rst_n;
  assign bs_tready = buffer_bs_tready & core_rst_n;
  assign latent_valid = buffer_latent_valid & core_rst_n;

  // Tie off the chain outputs until the chains are stitched
  assign scan_out = '0;

endmodule
