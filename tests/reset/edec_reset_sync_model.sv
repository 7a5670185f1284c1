// Reset synchronizer model with metastability

`timescale 1ns / 1ps

module edec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage = 1'bx;
  logic second_stage = 1'bx;
  logic unsettled = 1'b0;
  logic output_unknown = 1'b0;
  realtime released = -1.0e9;
  realtime window_ns;
  int unsigned unknown_generation = 0;
  int unsigned unstable_samples = 0;
  int unsigned unknown_edges = 0;
  int window_ps;
  string scope;
  bit unknown_output;

  // Make the output unknown after a clear only in instances under the scope given
  function automatic bit in_scope(string path, string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 100;
    window_ns = real'(window_ps) / 1000.0;
    if (!$value$plusargs("unknown_scope=%s", scope))
      scope = "";
    unknown_output = in_scope($sformatf("%m"), scope);
  end

  always @(posedge rst_n_in)
    released = $realtime;

  // Clear at once, release after two edges. A release within the window before an edge leaves the first stage
  // unknown until the next edge, which takes a random level for it.
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
      unsettled <= 1'b0;
    end else begin
      second_stage <= unsettled ? 1'($urandom) : first_stage;
      if ($realtime - released < window_ns) begin
        first_stage <= 1'bx;
        unsettled <= 1'b1;
        unstable_samples++;
      end else begin
        first_stage <= 1'b1;
        unsettled <= 1'b0;
      end
    end
  end

  // The clear changes the output between edges. A register that samples it within the window after the change
  // takes an unknown value, so the output is unknown for that long.
  always @(negedge rst_n_in) begin
    if (unknown_output && second_stage === 1'b1 && test_mode === 1'b0) begin
      int unsigned generation;
      unknown_generation++;
      generation = unknown_generation;
      output_unknown = 1'b1;
      #(window_ns);
      if (generation == unknown_generation)
        output_unknown = 1'b0;
    end
  end

  always @(posedge clk)
    if (output_unknown)
      unknown_edges++;

  assign rst_n_out = test_mode ? rst_n_in : (output_unknown ? 1'bx : second_stage);

  final begin
    if (unstable_samples > 0 || unknown_edges > 0)
      $display("Reset synchronizer %m: %0d releases within %0d ps of an edge, %0d edges inside an assertion's window",
               unstable_samples, window_ps, unknown_edges);
  end

endmodule
