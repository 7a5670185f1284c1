// Core reset against APB accesses at many phases

`timescale 1ns / 1ps

module edec_reset_phase_tb;

  // clk period of the grade under test: +clk_period_ns=0.667 for the 1.5 GHz grade, else the specification's 741 ps
  real clk_period_ns = 0.741;
  initial void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 2.3;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int CORE_RESET_CLK_CYCLES = 4;
  localparam int CORE_RESET_APB_CYCLES = 4;
  localparam int APB_RESET_CYCLES = 2;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int SETTLE_ACCESSES = 6;
  localparam int MAX_PRINTED = 40;

  // Limits of the specification: an access that meets the fall has apb_pready high from the fourth apb_pclk edge
  // after it at the latest, so the master sees it end by the fifth, and the APB side has seen a release after the
  // third edge that follows it
  localparam int COMPLETION_EDGES = 4;
  localparam int RELEASE_EDGES = 3;

  // Cycles of the access in which rst_n falls, counted from the setup phase (0), and its phases in each cycle
  localparam int FIRST_CYCLE = -2;
  localparam int LAST_CYCLE = 5;
  localparam int COARSE_STEPS = 40;
  localparam real EDGE_OFFSETS [10] = '{0.001, 0.010, 0.030, 9.900, 9.920, 9.950, 9.970, 9.990, 9.995, 9.999};

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4544_4543;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_000E;
  localparam logic [31:0] RUN = 32'h1;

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
  logic [31:0] apb_pwdata = '0;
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
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  // Free-running clocks, asynchronous to each other
  initial begin
    #0;
    forever #(clk_period_ns / 2) clk = ~clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  // Results
  int faults = 0;
  int printed = 0;
  int error_endings = 0;
  int good_endings = 0;
  int settle_errors = 0;
  bit checking = 1'b0;
  string context_text = "initial reset";

  function automatic void fault(string text);
    faults++;
    if (printed < MAX_PRINTED) begin
      printed++;
      $display("FAIL  %0.3f ns, %s: %s", $realtime, context_text, text);
    end
  endfunction

  // Completions and unknown outputs, sampled at each apb_pclk edge as the bus master does
  int completions = 0;
  realtime completed_at;
  logic [31:0] completed_data;
  logic completed_error;

  always @(posedge apb_pclk) begin
    if (checking && $isunknown(apb_pready))
      fault("apb_pready is unknown at an apb_pclk edge");
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      if (checking && $isunknown({apb_pslverr, apb_prdata}))
        fault($sformatf("access ends with apb_pslverr %b and apb_prdata %h", apb_pslverr, apb_prdata));
      completions++;
      completed_at = $realtime;
      completed_data = apb_prdata;
      completed_error = apb_pslverr;
    end
  end

  // APB master: the setup phase starts after the next edge
  realtime setup_edge;
  realtime ended_at;
  logic [31:0] access_data;
  logic access_error;
  bit access_done;
  int access_cycles;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value);
    int seen;
    @(posedge apb_pclk);
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : 32'h5A5A_A5A5;
    @(posedge apb_pclk);
    setup_edge = $realtime;
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    seen = completions;
    access_done = 1'b0;
    for (access_cycles = 1; access_cycles <= ACCESS_TIMEOUT; access_cycles++) begin
      @(posedge apb_pclk);
      #(DRIVE_DELAY_NS);
      if (completions != seen) begin
        access_done = 1'b1;
        break;
      end
    end
    ended_at = completed_at;
    access_data = completed_data;
    access_error = completed_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!access_done)
      fault($sformatf("access to %h gets no apb_pready in %0d cycles", address, ACCESS_TIMEOUT));
  endtask

  // An access that must complete without error
  task automatic expect_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                               input string name);
    apb_access(write, address, value);
    if (access_done && access_error)
      fault($sformatf("%s ends with apb_pslverr", name));
    else if (access_done && !write && access_data !== value)
      fault($sformatf("%s reads %h, expected %h", name, access_data, value));
  endtask

  // Pulse rst_n for the minimum length at a given time
  real core_reset_ns;
  realtime fall_time;
  realtime release_time;

  task automatic pulse_core_reset(realtime at);
    if (at < $realtime)
      $fatal(1, "RESET PHASE FAIL: reset placed in the past");
    #(at - $realtime);
    fall_time = $realtime;
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // Rising apb_pclk edges counted from a time, the first one strictly after it
  function automatic realtime edge_after(realtime at, int count);
    realtime first;
    first = APB_PHASE_NS + APB_PERIOD_NS / 2.0;
    if (at >= first)
      first = first + APB_PERIOD_NS * real'($rtoi((at - first) / APB_PERIOD_NS) + 1);
    return first + APB_PERIOD_NS * real'(count - 1);
  endfunction

  // After the release, accesses may end with apb_pslverr until the APB side has seen it, and then the core
  // takes them with the register at its reset value
  task automatic settle_after_reset(bit write_tested);
    realtime limit;
    int attempt;
    limit = edge_after(release_time, RELEASE_EDGES);
    for (attempt = 0; attempt < SETTLE_ACCESSES; attempt++) begin
      apb_access(1'b0, ADDRESS_CTRL, '0);
      if (!access_done)
        return;
      if (!access_error)
        break;
      settle_errors++;
      if (setup_edge > limit + 0.001)
        fault($sformatf("access with its setup phase %0.3f ns after the release ends with apb_pslverr",
                        setup_edge - release_time));
      if (access_cycles != 1 || access_data !== '0)
        fault($sformatf("error response after the release in access cycle %0d with data %h", access_cycles,
                        access_data));
    end
    if (access_error) begin
      fault("accesses still end with apb_pslverr after the release");
    end else if (access_data !== '0) begin
      fault($sformatf("CTRL reads %h after the core reset%s", access_data,
                      write_tested ? ", so the interrupted write was replayed" : ""));
    end
    expect_access(1'b0, ADDRESS_STATUS, STATUS_IDLE, "STATUS after the core reset");
  endtask

  // One case: an access whose setup phase is in a known cycle, and rst_n falling at a given time against it
  task automatic reset_against_access(bit write, int cycle_index, real offset);
    realtime start;
    realtime fall_at;
    realtime deadline;
    logic [31:0] expected;

    // Load the register under test, and leave a different value in the core's read data
    if (!write)
      expect_access(1'b1, ADDRESS_CTRL, RUN, "CTRL write ahead of the read");
    expect_access(1'b0, ADDRESS_STATUS, STATUS_IDLE, "STATUS ahead of the access");
    expected = write ? '0 : RUN;

    // Start the access three edges on, so that the fall can come before its setup phase
    @(posedge apb_pclk);
    start = $realtime;
    fall_at = start + 3.0 * APB_PERIOD_NS + APB_PERIOD_NS * real'(cycle_index) + offset;
    fork
      begin
        repeat (2) @(posedge apb_pclk);
        apb_access(write, ADDRESS_CTRL, RUN);
      end
      pulse_core_reset(fall_at);
    join
    if (!access_done)
      return;

    // Judge the ending against the fall
    deadline = edge_after(fall_time, COMPLETION_EDGES + 1);
    if (deadline < setup_edge + APB_PERIOD_NS)
      deadline = setup_edge + APB_PERIOD_NS;
    if (ended_at < fall_time) begin
      if (access_error || access_data !== expected)
        fault($sformatf("access done before the fall ends with apb_pslverr %b and data %h", access_error,
                        access_data));
    end else begin
      if (ended_at > deadline + 0.001)
        fault($sformatf("access ends %0.3f ns after the fall, %0.3f ns after its limit", ended_at - fall_time,
                        ended_at - deadline));
      if (access_error) begin
        error_endings++;
        if (access_data !== '0)
          fault($sformatf("error response with read data %h", access_data));
      end else begin
        good_endings++;
        if (fall_time < setup_edge)
          fault("access whose setup phase comes after the fall ends without error");
        if (access_data !== expected)
          fault($sformatf("access ends without error and with data %h, expected %h", access_data, expected));
      end
    end

    // Wait for the release if the access ended first, then check the next accesses
    wait (rst_n === 1'b1);
    settle_after_reset(write);
  endtask

  initial begin
    real offsets [COARSE_STEPS + 10];
    int cases;
    int cycle_faults;
    int cycle_errors;
    int cycle_good;

    core_reset_ns = real'(CORE_RESET_CLK_CYCLES) * clk_period_ns;
    if (core_reset_ns < real'(CORE_RESET_APB_CYCLES) * APB_PERIOD_NS)
      core_reset_ns = real'(CORE_RESET_APB_CYCLES) * APB_PERIOD_NS;
    for (int i = 0; i < COARSE_STEPS; i++)
      offsets[i] = APB_PERIOD_NS * (real'(i) + 0.5) / real'(COARSE_STEPS);
    foreach (EDGE_OFFSETS[i])
      offsets[COARSE_STEPS + i] = EDGE_OFFSETS[i];
    $display("Core reset against APB accesses: clk %0.3f ns, apb_pclk %0.1f ns, rst_n low for %0.1f ns", clk_period_ns,
             APB_PERIOD_NS, core_reset_ns);
    $display("rst_n falls in cycles %0d to %0d of each access, at %0d phases of apb_pclk", FIRST_CYCLE, LAST_CYCLE,
             COARSE_STEPS + 10);

    // Reset both domains from the unknown start
    repeat (4) @(posedge clk);
    #(0.05);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    release_time = $realtime;
    repeat (RELEASE_EDGES + 1) @(posedge apb_pclk);
    checking = 1'b1;
    expect_access(1'b0, ADDRESS_ID, ID_VALUE, "ID after the resets");
    expect_access(1'b0, ADDRESS_STATUS, STATUS_IDLE, "STATUS after the resets");

    // Sweep the fall across the read and the write
    cases = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int cycle_index = FIRST_CYCLE; cycle_index <= LAST_CYCLE; cycle_index++) begin
        cycle_faults = faults;
        cycle_errors = error_endings;
        cycle_good = good_endings;
        foreach (offsets[i]) begin
          context_text = $sformatf("%s, fall in cycle %0d at %0.3f ns", kind == 1 ? "write" : "read", cycle_index,
                                   offsets[i]);
          reset_against_access(kind == 1, cycle_index, offsets[i]);
          cases++;
        end
        $display("%s, fall in cycle %2d: %0d phases, %0d end with apb_pslverr, %0d without, %0d faults",
                 kind == 1 ? "write" : "read ", cycle_index, $size(offsets), error_endings - cycle_errors,
                 good_endings - cycle_good, faults - cycle_faults);
      end
    end
    repeat (4) @(posedge apb_pclk);

    $display("%0d cases: %0d accesses end with apb_pslverr, %0d without error, %0d error responses after a release",
             cases, error_endings, good_endings, settle_errors);
    if (faults == 0)
      $display("RESET PHASE PASS: every access that meets a core reset ends correctly or with apb_pslverr");
    else
      $error("RESET PHASE FAIL: %0d faults", faults);
    $finish;
  end

endmodule
