// Four-state reset testbench

`timescale 1ns / 100fs

module edec_reset_tb;

  localparam real CLK_PERIOD_NS = 0.741;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 2.3;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam real SETTLE_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CORE_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 2;
  localparam int START_CYCLES = 4;
  localparam int IDLE_APB_CYCLES = 32;
  localparam int ACCESS_TIMEOUT = 40;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_LATENT_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4544_4543;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_000E;

  // Outputs under check, in port order
  localparam int OUTPUTS = 9;
  localparam int PARAM_READY = 0;
  localparam int BS_TREADY = 1;
  localparam int LATENT_VALID = 2;
  localparam int LATENT_LAST = 3;
  localparam int LATENT_DATA = 4;
  localparam int APB_PREADY = 5;
  localparam int APB_PSLVERR = 6;
  localparam int APB_PRDATA = 7;
  localparam int SCAN_OUT = 8;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic param_ready;
  logic bs_tready;
  logic latent_valid;
  logic [63:0] latent_data;
  logic latent_last;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [23:0] scan_out;

  edec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .param_valid  (1'b0),
    .param_ready  (param_ready),
    .param_data   (128'd0),
    .param_last   (1'b0),
    .bs_tvalid    (1'b0),
    .bs_tready    (bs_tready),
    .bs_tdata     (64'd0),
    .bs_tlast     (1'b0),
    .latent_valid (latent_valid),
    .latent_ready (1'b0),
    .latent_data  (latent_data),
    .latent_last  (latent_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  // Free-running clocks, asynchronous to each other
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  // Check state
  bit assert_core_reset;
  bit assert_apb_reset;
  bit core_in_reset;
  bit apb_in_reset;
  bit core_checking;
  bit apb_checking;
  int faults [OUTPUTS];
  int failed;
  real core_reset_ns;
  bit data_unknown_while_idle [OUTPUTS];
  string output_name [OUTPUTS] = '{"param_ready", "bs_tready", "latent_valid", "latent_last", "latent_data",
    "apb_pready", "apb_pslverr", "apb_prdata", "scan_out"};
  string output_rule [OUTPUTS] = '{"0 or 1, 0 in reset", "0 or 1, 0 in reset", "0 or 1, 0 in reset", "0 or 1",
    "x only while latent_valid is 0", "0 or 1, 0 in reset", "0 or 1", "x only while apb_pready is 0",
    "0 while test_mode is 0"};

  // Pad a table cell on the right
  function automatic string pad(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // Count a fault and print the first few of each output
  function automatic void output_fault(int index, string text);
    faults[index]++;
    if (faults[index] <= 3) begin
      $display("FAIL  %0.3f ns: %s %s", $realtime, output_name[index], text);
    end
  endfunction

  // Require a control output to be 0 or 1, and 0 while its domain is in reset
  function automatic void check_control(int index, logic value, bit in_reset);
    if ($isunknown(value)) begin
      output_fault(index, $sformatf("is %b%s", value, in_reset ? " in reset" : ""));
    end else if (in_reset && value !== 1'b0) begin
      output_fault(index, "is 1 in reset");
    end
  endfunction

  // Allow unknown data only while its qualifier is low
  function automatic void check_data(int index, logic [63:0] value, logic qualifier, string qualifier_name);
    if ($isunknown(value)) begin
      if (qualifier !== 1'b0) begin
        output_fault(index, $sformatf("has unknown bits while %s is %b", qualifier_name, qualifier));
      end else begin
        data_unknown_while_idle[index] = 1'b1;
      end
    end
  endfunction

  function automatic void check_core(bit in_reset);
    check_control(PARAM_READY, param_ready, in_reset);
    check_control(BS_TREADY, bs_tready, in_reset);
    check_control(LATENT_VALID, latent_valid, in_reset);
    if (!in_reset) begin
      check_control(LATENT_LAST, latent_last, 1'b0);
      check_data(LATENT_DATA, latent_data, latent_valid, "latent_valid");
    end
  endfunction

  function automatic void check_apb(bit in_reset);
    check_control(APB_PREADY, apb_pready, in_reset);
    if (!in_reset) begin
      check_control(APB_PSLVERR, apb_pslverr, 1'b0);
      check_data(APB_PRDATA, {32'd0, apb_prdata}, apb_pready, "apb_pready");
    end
  endfunction

  // Require every scan output to be 0, since test_mode is 0 throughout
  function automatic void check_scan_out();
    if (scan_out !== '0) begin
      output_fault(SCAN_OUT, $sformatf("is %b", scan_out));
    end
  endfunction

  // Check the scan outputs from power-up on, at every change and in every core cycle
  always @(scan_out) begin
    if ($realtime > 0) begin
      check_scan_out();
    end
  end

  always @(negedge clk) begin
    check_scan_out();
  end

  // Sample each domain's outputs in the middle of its cycle
  always @(negedge clk) begin
    if (core_in_reset || core_checking) begin
      check_core(core_in_reset);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_in_reset || apb_checking) begin
      check_apb(apb_in_reset);
    end
  end

  // Read one register, sampling the response in the middle of the cycle
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic error;
    bit done;

    @(posedge apb_pclk);
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    done = 1'b0;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && !done; cycle++) begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        value = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
      @(posedge apb_pclk);
      #(DRIVE_DELAY_NS);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!done) begin
      $display("FAIL  read of %s: no apb_pready within %0d cycles", name, ACCESS_TIMEOUT);
      failed++;
    end else if (value !== expected || error !== 1'b0) begin
      $display("FAIL  read of %s: %h with apb_pslverr %b, expected %h without error", name, value, error, expected);
      failed++;
    end else begin
      $display("Read %s: %h", name, value);
    end
  endtask

  initial begin
    assert_core_reset = !$test$plusargs("no_core_reset");
    assert_apb_reset = !$test$plusargs("no_apb_reset");
    failed = 0;
    foreach (faults[i]) begin
      faults[i] = 0;
      data_unknown_while_idle[i] = 1'b0;
    end
    $display("Reset simulation from an unknown state: clk %0.3f ns, apb_pclk %0.1f ns, rst_n %s, apb_presetn %s",
      CLK_PERIOD_NS, APB_PERIOD_NS, assert_core_reset ? "asserted" : "never asserted",
      assert_apb_reset ? "asserted" : "never asserted");

    // Run the clocks from the unknown state
    repeat (START_CYCLES) @(posedge clk);

    // Assert both resets between clock edges, and require the handshake outputs to fall at once
    #(DRIVE_DELAY_NS);
    rst_n = !assert_core_reset;
    apb_presetn = !assert_apb_reset;
    #(SETTLE_NS);
    $display("Asserted the resets at %0.3f ns", $realtime - SETTLE_NS);
    if (assert_core_reset) begin
      core_in_reset = 1'b1;
      check_core(1'b1);
    end
    if (assert_apb_reset) begin
      apb_in_reset = 1'b1;
      check_apb(1'b1);
    end

    // Release each reset after its minimum length, then check its domain's outputs at every cycle. rst_n lasts
    // 4 clk cycles and 4 apb_pclk cycles, whichever is longer.
    core_reset_ns = real'(CORE_RESET_CYCLES) * CLK_PERIOD_NS;
    if (core_reset_ns < real'(CORE_RESET_APB_CYCLES) * APB_PERIOD_NS)
      core_reset_ns = real'(CORE_RESET_APB_CYCLES) * APB_PERIOD_NS;
    fork
      begin
        if (assert_core_reset) begin
          #(core_reset_ns - SETTLE_NS);
          rst_n = 1'b1;
          core_in_reset = 1'b0;
          $display("Released rst_n at %0.3f ns after %0.1f ns, at least %0d clk and %0d apb_pclk cycles", $realtime,
                   core_reset_ns, CORE_RESET_CYCLES, CORE_RESET_APB_CYCLES);
        end
        core_checking = 1'b1;
      end
      begin
        if (assert_apb_reset) begin
          #(APB_RESET_CYCLES * APB_PERIOD_NS - SETTLE_NS);
          apb_presetn = 1'b1;
          apb_in_reset = 1'b0;
          $display("Released apb_presetn at %0.3f ns after %0d apb_pclk cycles", $realtime, APB_RESET_CYCLES);
        end
        apb_checking = 1'b1;
      end
    join

    // Stay idle, then read a register of each domain
    repeat (IDLE_APB_CYCLES) @(posedge apb_pclk);
    $display("Idle for %0d apb_pclk cycles after the resets", IDLE_APB_CYCLES);
    apb_read(ADDRESS_ID, ID_VALUE, "ID");
    apb_read(ADDRESS_STATUS, STATUS_IDLE, "STATUS");
    apb_read(ADDRESS_CTRL, '0, "CTRL");
    apb_read(ADDRESS_LATENT_COUNT, '0, "LATENT_COUNT");
    repeat (4) @(posedge apb_pclk);

    // Report each output
    $display("");
    $display("output        rule                            faults  last value");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s  %s  %6d  %s%s", pad(output_name[i], 12), pad(output_rule[i], 30), faults[i],
        i == PARAM_READY ? $sformatf("%b", param_ready) :
        i == BS_TREADY ? $sformatf("%b", bs_tready) :
        i == LATENT_VALID ? $sformatf("%b", latent_valid) :
        i == LATENT_LAST ? $sformatf("%b", latent_last) :
        i == LATENT_DATA ? $sformatf("%h", latent_data) :
        i == APB_PREADY ? $sformatf("%b", apb_pready) :
        i == APB_PSLVERR ? $sformatf("%b", apb_pslverr) :
        i == APB_PRDATA ? $sformatf("%h", apb_prdata) : $sformatf("%h", scan_out),
        data_unknown_while_idle[i] ? " (unknown while idle)" : "");
      failed += faults[i];
    end
    $display("");

    if (failed == 0) begin
      $display("RESET SIM PASS: every control output is 0 or 1 from the reset on, data is unknown only while idle, and scan_out is 0 throughout");
    end else begin
      $error("RESET SIM FAIL: %0d faults", failed);
    end
    $finish;
  end

endmodule
