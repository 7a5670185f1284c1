// Two-stage synchronizer model with metastability

`timescale 1ns / 1ps

module edec_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage = 'x;
  logic [WIDTH-1:0] unsettled = '0;
  logic [WIDTH-1:0] previous = 'x;
  realtime changed [WIDTH];
  realtime window_ns;
  realtime last_edge = -1.0;
  realtime period_ns = 0.0;
  int unsigned settle_generation = 0;
  int unsigned unstable_samples = 0;
  int window_ps;

  initial begin
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 100;
    window_ns = real'(window_ps) / 1000.0;
    for (int i = 0; i < WIDTH; i++)
      changed[i] = -1.0e9;
  end

  // Note when each input bit last changed
  always @(data_in) begin
    for (int i = 0; i < WIDTH; i++)
      if (data_in[i] !== previous[i])
        changed[i] = $realtime;
    previous = data_in;
  end

  // Resolve the unsettled bits of the first stage to random values
  function automatic void settle();
    for (int i = 0; i < WIDTH; i++)
      if (unsettled[i])
        first_stage[i] = 1'($urandom);
    unsettled = '0;
  endfunction

  // Sample on each edge. A bit that changed within the window before the edge, or is unknown, leaves the first
  // stage unknown for three quarters of the cycle, and then at a random level.
  always @(posedge clk) begin
    settle();
    if (last_edge >= 0.0)
      period_ns = $realtime - last_edge;
    last_edge = $realtime;
    data_out <= first_stage;
    for (int i = 0; i < WIDTH; i++) begin
      if ($isunknown(data_in[i]) || $realtime - changed[i] < window_ns) begin
        first_stage[i] <= 1'bx;
        unsettled[i] <= 1'b1;
        unstable_samples++;
      end else begin
        first_stage[i] <= data_in[i];
      end
    end
    settle_generation++;
    if (period_ns > 0.0)
      fork
        begin : settle_later
          int unsigned generation;
          generation = settle_generation;
          #(0.75 * period_ns);
          if (generation == settle_generation)
            settle();
        end
      join_none
  end

  final begin
    if (unstable_samples > 0)
      $display("Synchronizer %m: %0d samples taken within %0d ps of a change", unstable_samples, window_ps);
  end

endmodule
