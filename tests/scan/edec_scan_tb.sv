// Scan shift testbench

`timescale 1ns / 1ps

module edec_scan_tb;

  localparam int CHAINS = 24;
  localparam int MARGIN = 16;
  localparam int PATTERNS = 3;
  localparam int MAX_PRINTED_ERRORS = 4;
  localparam real TESTER_PERIOD_NS = 10.0;

  // Tester clock, which drives clk and apb_pclk in phase in the scan modes
  logic tester_clock = 1'b0;

  always #(TESTER_PERIOD_NS / 2) tester_clock = ~tester_clock;

  // Design ports
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  edec dut (
    .clk          (tester_clock),
    .rst_n        (1'b1),
    .apb_pclk     (tester_clock),
    .apb_presetn  (1'b1),
    .param_valid  (1'b0),
    .param_ready  (),
    .param_data   (128'd0),
    .param_last   (1'b0),
    .bs_tvalid    (1'b0),
    .bs_tready    (),
    .bs_tdata     (64'd0),
    .bs_tlast     (1'b0),
    .latent_valid (),
    .latent_ready (1'b0),
    .latent_data  (),
    .latent_last  (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain results
  int depth_limit;
  int scan_flops;
  int length [CHAINS];
  logic inverted [CHAINS];
  logic [CHAINS-1:0] flushed;
  int errors [CHAINS][PATTERNS];
  string fault [CHAINS];
  int longest;
  int shortest;
  int total;
  int failed;
  string pattern_name [PATTERNS] = '{"alternating", "walking", "random"};

  // Bit p of chain k at step j: alternating, a one that walks across the chains, or a hash of k and j
  function automatic logic pattern_bit(int p, int k, int j);
    logic [31:0] hash;
    case (p)
      0: return logic'((j + k) % 2);
      1: return logic'(j % CHAINS == k);
      default: begin
        hash = 32'(j) * 32'h9E37_79B1 ^ 32'(k) * 32'h85EB_CA77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B_3C6D;
        hash = hash ^ (hash >> 12);
        return hash[7];
      end
    endcase
  endfunction

  // Sample the chain outputs at the falling edge, then drive the next inputs
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge tester_clock);
    seen = scan_out;
    scan_in = bits;
  endtask

  // Pad a table cell on the right
  function automatic string pad(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // Record the first fault of a chain
  function automatic void chain_fault(int k, string text);
    if (fault[k] == "") begin
      fault[k] = text;
      $display("FAIL  chain %0d: %s", k, text);
    end
  endfunction

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] pulse;
    logic [CHAINS-1:0] driven;
    logic [CHAINS-1:0] expected;
    int drive_length;
    int step;

    if (!$value$plusargs("depth_limit=%d", depth_limit)) begin
      depth_limit = 4096;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = 0;
    end
    foreach (length[k]) begin
      length[k] = 0;
      inverted[k] = 1'b0;
      fault[k] = "";
      for (int p = 0; p < PATTERNS; p++) begin
        errors[k][p] = 0;
      end
    end
    $display("Scan shift: test_mode 1, scan_en 1, resets high, %0d chains, length limit %0d", CHAINS, depth_limit);

    // Flush zeros through every chain
    for (step = 0; step < depth_limit; step++) begin
      shift('0, seen);
    end
    shift('0, flushed);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(flushed[k])) begin
        chain_fault(k, $sformatf("scan_out is %b after %0d cycles of zeros", flushed[k], depth_limit));
      end
    end
    $display("Flushed %0d cycles of zeros, scan_out %b", depth_limit, flushed);

    // Send a single one and time its arrival at each output
    shift('1, seen);
    for (step = 1; step <= depth_limit + 1; step++) begin
      shift('0, seen);
      for (int k = 0; k < CHAINS; k++) begin
        if (fault[k] != "") begin
          continue;
        end
        if ($isunknown(seen[k])) begin
          chain_fault(k, $sformatf("scan_out is %b %0d cycles after the one", seen[k], step));
        end else if (length[k] == 0 && seen[k] != flushed[k]) begin
          length[k] = step;
          inverted[k] = flushed[k];
        end else if (length[k] != 0 && seen[k] != flushed[k]) begin
          chain_fault(k, $sformatf("the one lasts longer than a cycle (%0d cycles after it)", step));
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (fault[k] == "" && length[k] == 0) begin
        chain_fault(k, $sformatf("no response within %0d cycles", depth_limit));
      end else if (fault[k] == "" && inverted[k] != logic'(length[k] % 2)) begin
        chain_fault(k, $sformatf("%s at %0d flops, but every scan flop inverts",
          inverted[k] ? "inverted" : "not inverted", length[k]));
      end
    end

    // Size the patterns to the longest chain
    longest = 0;
    shortest = depth_limit;
    total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      shortest = length[k] < shortest ? length[k] : shortest;
      total += length[k];
    end
    drive_length = longest + MARGIN;
    $display("Measured lengths %0d to %0d, %0d flops in all", shortest, longest, total);

    // Shift each pattern through every chain at once and compare it at the outputs
    for (int p = 0; p < PATTERNS; p++) begin
      for (step = 0; step < drive_length + longest; step++) begin
        for (int k = 0; k < CHAINS; k++) begin
          driven[k] = step < drive_length ? pattern_bit(p, k, step) : 1'b0;
        end
        shift(driven, seen);
        for (int k = 0; k < CHAINS; k++) begin
          if (length[k] == 0) begin
            continue;
          end
          expected[k] = inverted[k];
          if (step - length[k] >= 0 && step - length[k] < drive_length) begin
            expected[k] = pattern_bit(p, k, step - length[k]) ^ inverted[k];
          end
          if (seen[k] !== expected[k]) begin
            errors[k][p]++;
            if (errors[k][p] <= MAX_PRINTED_ERRORS) begin
              $display("      chain %0d, %s bit %0d: scan_out %b, expected %b", k, pattern_name[p],
                step - length[k], seen[k], expected[k]);
            end
          end
        end
      end
      $display("Shifted %s pattern of %0d bits", pattern_name[p], drive_length);
    end

    // Report each chain
    $display("");
    $display("chain  length  polarity      alternating  walking  random  result");
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        if (errors[k][p] > 0) begin
          chain_fault(k, $sformatf("%0d bits of the %s pattern wrong", errors[k][p], pattern_name[p]));
        end
      end
      if (fault[k] != "") begin
        failed++;
      end
      $display("%5d  %6d  %s  %11d  %7d  %6d  %s", k, length[k], pad(length[k] == 0 ? "unknown" : inverted[k] ? "inverted" : "not inverted", 12),
        errors[k][0], errors[k][1], errors[k][2], fault[k] == "" ? "pass" : "FAIL");
    end
    $display("");

    // Require every scan flop of the netlist on a chain
    if (scan_flops > 0 && total != scan_flops) begin
      $display("FAIL  the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failed++;
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, %0d flops in all", CHAINS, shortest, longest, total);
    end else begin
      $error("SCAN SHIFT FAIL: %0d faults in %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
