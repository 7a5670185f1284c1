// Kunzum-EDEC top-level testbench

`timescale 1ns / 1ps

module edec_tb;

  import edec_pkg::*;

  // Limits
  localparam int LATENCY_LIMIT = 25;
  localparam int ACCESS_LIMIT = 12;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int READY_LIMIT = 16;
  localparam int POLL_LIMIT = 200;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_OUTPUTS = 4096;
  localparam int MAX_STREAMS = 1024;
  localparam int MAX_CASE_STREAMS = 64;
  localparam int MAX_COUNT_STEPS = 64;
  localparam int MAX_PRINTED_ERRORS = 30;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_SKEW_NS = 1.0;

  // Core reset: at least 4 clk and 4 apb_pclk cycles long. The APB side has seen a fall or a release after the
  // third apb_pclk edge that follows it, and an access that meets the fall has apb_pready high from the fourth
  // edge at the latest, so the master sees it end by the fifth.
  localparam int CORE_RESET_CLK_CYCLES = 4;
  localparam int CORE_RESET_APB_CYCLES = 4;
  localparam int RESET_SEEN_EDGES = 3;
  localparam int RESET_END_EDGES = 5;

  // Cycle budgets, scaled by the passes and misses of each case
  localparam int MISS_CYCLES = 20;
  localparam int STREAM_START_CYCLES = 8;
  localparam int STALL_BASE = 2000;
  localparam int WATCHDOG_BASE = 20000;
  localparam int STREAM_CONTROL_CYCLES = 2000;

  // Block sizes that the traffic shaping aims at
  localparam int GROUP_LIMIT = 256;
  localparam int FULL_RATE_GROUP = 12;
  localparam int BITSTREAM_WORDS = 512;
  localparam int OUTPUT_WORDS = 256;
  localparam int PREFILL_STALL = 200;
  localparam int QUIET_CYCLES = 40;
  localparam int QUIET_LIMIT = 300;

  // Words that the output side may read ahead of the port: the drain read, the drain register, the port register
  localparam int DRAIN_AHEAD = 3;

  // Two streams of 969 latents make 244 output words, and the last latent of each starts a word of its own.
  // With the output held, 16 SRAM words stay free until the last latent is written and fewer remain after it,
  // so every latent passes the compare stage before the array holds.
  localparam int FULL_BUFFER_LATENTS = 8 * 121 + 1;
  localparam int FULL_HOLD_CYCLES = 300;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_LATENT_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CYCLES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4544_4543;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] COUNT_EACH = 32'h4;
  localparam logic [31:0] STATUS_IDLE = 32'hE;
  localparam logic [31:0] STREAM_ACTIVE = 32'h1;
  localparam logic [31:0] PARAM_EMPTY = 32'h2;
  localparam logic [31:0] BITSTREAM_EMPTY = 32'h4;
  localparam logic [31:0] OUTPUT_EMPTY = 32'h8;
  localparam logic [31:0] COUNT_PENDING = 32'h10;

  // Counter order in the register map, from CYCLES at 0x010
  localparam int CYCLES = 0;
  localparam int ISSUED = 1;
  localparam int USEFUL = 2;
  localparam int DROPPED = 3;
  localparam int HELD = 4;
  localparam int STARVED = 5;
  localparam int MISSES = 6;
  localparam int LATENTS = 7;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic param_valid = 1'b0;
  logic param_ready;
  logic [127:0] param_data = '0;
  logic param_last = 1'b0;
  logic latent_valid;
  logic latent_ready = 1'b0;
  logic [63:0] latent_data;
  logic latent_last;
  logic bs_tvalid = 1'b0;
  logic bs_tready;
  logic [63:0] bs_tdata = '0;
  logic bs_tlast = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  edec dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .param_valid(param_valid),
    .param_ready(param_ready),
    .param_data(param_data),
    .param_last(param_last),
    .latent_valid(latent_valid),
    .latent_ready(latent_ready),
    .latent_data(latent_data),
    .latent_last(latent_last),
    .bs_tvalid(bs_tvalid),
    .bs_tready(bs_tready),
    .bs_tdata(bs_tdata),
    .bs_tlast(bs_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  string case_root;
  string case_name;
  int seed;
  real clk_period_ns;
  real clk_skew_ns;
  real core_reset_ns;
  int errors = 0;
  bit finished = 1'b0;
  bit judge_outputs = 1'b0;
  int cycle = 0;
  int watchdog_cycles = WATCHDOG_BASE;

  // Case files as loaded
  logic [128:0] case_records [MAX_RECORDS];
  logic [64:0] case_words [MAX_WORDS];
  logic [64:0] case_expected [MAX_OUTPUTS];
  int case_misses [MAX_RECORDS];
  int case_stream_word [MAX_CASE_STREAMS + 1];
  int case_stream_latents [MAX_CASE_STREAMS];
  int case_stream_record [MAX_CASE_STREAMS + 1];
  int case_stream_output [MAX_CASE_STREAMS + 1];
  logic [63:0] case_counts [MAX_COUNT_STEPS];
  int case_count_steps;
  logic [31:0] summary [8];
  int case_record_total;
  int case_word_total;
  int case_output_total;
  int case_latent_count;
  int case_stream_total;
  int window_missed_latents;

  // Traffic plan: streams taken from the loaded cases, in the order they are sent
  string plan_name;
  logic [128:0] record_memory [MAX_RECORDS];
  int record_misses [MAX_RECORDS];
  logic [64:0] word_memory [MAX_WORDS];
  bit word_ends_stream [MAX_WORDS];
  logic [64:0] expected_memory [MAX_OUTPUTS];
  int output_cost [MAX_OUTPUTS];
  int output_latents [MAX_OUTPUTS];
  int stream_latents [MAX_STREAMS];
  int stream_record_end [MAX_STREAMS];
  int stream_word_end [MAX_STREAMS];
  int stream_output_end [MAX_STREAMS];
  int record_total;
  int word_total;
  int output_total;
  int stream_total;
  int latent_count;
  longint expect_useful;
  longint expect_misses;
  longint expect_latents;
  longint plan_cost;
  longint padded_stream_cost;
  bit plan_short_groups;
  int shortest_group;
  int stall_limit = STALL_BASE;

  // Traffic shaping, set per decode after the plan is built
  int record_spacing_min;
  int record_spacing_max;
  bit record_gap_after_miss;
  int word_spacing_min;
  int word_spacing_max;
  int tlast_delay_min;
  int tlast_delay_max;
  int stream_end_drop;
  bit hold_idle_data;

  // Traffic state, updated by the drivers and the port monitor
  bit abort_traffic = 1'b0;
  int record_limit = 0;
  int word_limit = 0;
  int record_waiting = 0;
  int output_index = 0;
  int record_transfers = 0;
  int word_transfers = 0;
  int refused_words = 0;
  int first_record_cycle = -1;
  int last_record_cycle = -1;
  int first_word_cycle = -1;
  int first_valid_cycle = -1;
  int last_output_cycle = -1;
  int streams_done = 0;
  bit held_word_valid = 1'b0;
  logic [64:0] held_word;

  // Output words kept for a later check in place of the check on arrival
  bit collect_outputs = 1'b0;
  logic [64:0] collected [MAX_OUTPUTS];

  // APB completions seen by the monitor
  int apb_completions = 0;
  logic [31:0] apb_completed_data;
  bit apb_completed_error;
  realtime apb_completed_time;
  realtime apb_first_edge = -1.0;

  // APB results of the last access
  logic [31:0] apb_data;
  bit apb_error;
  bit apb_dropped;
  int apb_cycles;
  realtime apb_setup_edge;
  int access_clk_cycles;

  // Records reach the block before RUN is set, so passes issued then are not counted
  bit issued_before_run = 1'b0;

  // Counters read at the end of a case
  logic [31:0] counter [8];
  real pass_rate;

  // Reporting
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("[%0d] %s: no errors", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS)
      $display("ERROR [%0d] %0.3f ns: %s", cycle, $realtime, message);
    if (errors >= 200)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic logic [127:0] noise128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] noise64();
    return {$urandom, $urandom};
  endfunction

  // Return a random point inside a clock period, away from both edges
  function automatic real random_offset(real period);
    int steps;
    steps = $rtoi(period * 1000.0) - 20;
    return (10.0 + real'($urandom_range(steps))) / 1000.0;
  endfunction

  // Clocks
  task automatic run_core_clock();
    int period_ps;
    int high_ps;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #(random_offset(APB_PERIOD_NS));
    forever begin
      #(APB_PERIOD_NS / 2.0) apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_pclk = 1'b0;
    end
  endtask

  // Check every core-side transfer and the output word rules
  always @(posedge clk) begin : core_monitor
    cycle = cycle + 1;
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    if (judge_outputs) begin
      if ($isunknown({param_ready, bs_tready, latent_valid}))
        fail("param_ready, bs_tready or latent_valid is unknown");
      if (!rst_n && (param_ready || bs_tready || latent_valid))
        fail($sformatf("port open during core reset: param_ready %b bs_tready %b latent_valid %b",
                       param_ready, bs_tready, latent_valid));
      if (latent_valid && $isunknown({latent_last, latent_data}))
        fail("latent_data or latent_last is unknown while latent_valid is high");
      if (rst_n && held_word_valid && (!latent_valid || {latent_last, latent_data} !== held_word))
        fail($sformatf("output word %0d changed or withdrawn before it was taken", output_index));
    end
    held_word_valid = rst_n && latent_valid && !latent_ready;
    held_word = {latent_last, latent_data};

    if (param_valid && param_ready) begin
      if (record_transfers == 0)
        first_record_cycle = cycle;
      last_record_cycle = cycle;
      record_transfers = record_transfers + 1;
    end

    if (bs_tvalid && !bs_tready)
      refused_words = refused_words + 1;

    if (bs_tvalid && bs_tready) begin
      if (word_transfers == 0)
        first_word_cycle = cycle;
      word_transfers = word_transfers + 1;
    end

    if (latent_valid && first_valid_cycle < 0)
      first_valid_cycle = cycle;

    if (latent_valid && latent_ready) begin
      if (output_index >= output_total) begin
        fail($sformatf("unexpected output word %0d: %h last %b", output_index, latent_data, latent_last));
      end else if (collect_outputs) begin
        collected[output_index] = {latent_last, latent_data};
      end else if ({latent_last, latent_data} !== expected_memory[output_index]) begin
        fail($sformatf("%s word %0d: got %h last %b, expected %h last %b", plan_name, output_index,
                       latent_data, latent_last, expected_memory[output_index][63:0],
                       expected_memory[output_index][64]));
      end
      output_index = output_index + 1;
      last_output_cycle = cycle;
    end
  end

  always @(posedge apb_pclk) begin : apb_monitor
    if (apb_first_edge < 0.0)
      apb_first_edge = $realtime;
    if (apb_presetn && apb_psel && apb_penable && apb_pready) begin
      apb_completions = apb_completions + 1;
      apb_completed_data = apb_prdata;
      apb_completed_error = apb_pslverr;
      apb_completed_time = $realtime;
    end
    if (judge_outputs) begin
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
      if (!apb_presetn && apb_pready)
        fail("apb_pready high during APB reset");
      if (apb_psel && apb_penable && apb_pready && $isunknown({apb_pslverr, apb_prdata}))
        fail("apb_pslverr or apb_prdata is unknown at the end of an access");
    end
  end

  // Count core cycles spent in the current APB access
  bit access_active = 1'b0;
  always @(posedge clk) begin : access_timer
    if (access_active)
      access_clk_cycles = access_clk_cycles + 1;
  end

  // Drive inputs a fixed time after the edge, which the monitors sample at
  task automatic clk_align();
    @(posedge clk);
    #(clk_skew_ns);
  endtask

  task automatic apb_align();
    @(posedge apb_pclk);
    #(APB_SKEW_NS);
  endtask

  // APB master, which starts at once after an APB reset and otherwise after the next edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            input bit immediate = 1'b0);
    int completions;
    if (!immediate)
      apb_align();
    apb_data = '0;
    apb_error = 1'b0;
    apb_dropped = 1'b0;
    apb_cycles = 0;
    access_clk_cycles = 0;
    access_active = 1'b1;
    completions = apb_completions;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? value : $urandom;
    apb_align();
    apb_setup_edge = $realtime - APB_SKEW_NS;
    if (!apb_presetn) begin
      apb_dropped = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        apb_align();
        if (apb_completions != completions) begin
          apb_cycles++;
          apb_error = apb_completed_error;
          apb_data = apb_completed_data;
          break;
        end
        if (!apb_presetn) begin
          apb_dropped = 1'b1;
          break;
        end
        apb_cycles++;
        if (apb_cycles >= ACCESS_TIMEOUT) begin
          fail($sformatf("APB access to %h gets no apb_pready", address));
          apb_dropped = 1'b1;
          break;
        end
      end
    end
    access_active = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, '0);
    if (apb_dropped || apb_error)
      fail($sformatf("read of %h: dropped %b pslverr %b", address, apb_dropped, apb_error));
    if (apb_cycles > ACCESS_LIMIT)
      fail($sformatf("read of %h took %0d access cycles", address, apb_cycles));
    value = apb_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    apb_access(1'b1, address, value);
    if (apb_dropped || apb_error)
      fail($sformatf("write of %h: dropped %b pslverr %b", address, apb_dropped, apb_error));
    if (apb_cycles > ACCESS_LIMIT)
      fail($sformatf("write of %h took %0d access cycles", address, apb_cycles));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic string access_kind(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Make one access of a back-to-back sequence, starting the first one after the next edge
  // A read compares its data with value.
  task automatic chained_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                                input bit error, input bit first);
    apb_access(write, address, value, !first);
    if (apb_dropped || apb_error != error || apb_cycles > ACCESS_LIMIT)
      fail($sformatf("back-to-back %s of %h: dropped %b pslverr %b in %0d access cycles", access_kind(write),
                     address, apb_dropped, apb_error, apb_cycles));
    else if (!write && apb_data !== value)
      fail($sformatf("back-to-back read of %h returns %h, expected %h", address, apb_data, value));
  endtask

  // Access a core register just after a core reset, while the APB side may still see the core in reset
  task automatic reg_access_settled(input bit write, input logic [11:0] address, input logic [31:0] value,
                                    output logic [31:0] result);
    int attempt;
    for (attempt = 0; attempt < 12; attempt++) begin
      apb_access(write, address, value);
      if (apb_dropped)
        fail($sformatf("access to %h dropped", address));
      if (!apb_error)
        break;
      if (apb_cycles != 1)
        fail($sformatf("error response to %h after %0d access cycles, not in the first", address, apb_cycles));
      if (!write && apb_data !== '0)
        fail($sformatf("error response to %h with read data %h", address, apb_data));
    end
    if (apb_error)
      fail($sformatf("access to %h still refused %0d accesses after the core reset", address, attempt));
    if (apb_cycles > ACCESS_LIMIT)
      fail($sformatf("access to %h took %0d access cycles", address, apb_cycles));
    result = apb_data;
  endtask

  task automatic reg_write_settled(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access_settled(1'b1, address, value, ignored);
  endtask

  task automatic reg_read_settled(input logic [11:0] address, output logic [31:0] value);
    reg_access_settled(1'b0, address, '0, value);
  endtask

  // Resets
  task automatic check_core_ports_closed(string when);
    if (param_ready !== 1'b0 || bs_tready !== 1'b0 || latent_valid !== 1'b0)
      fail($sformatf("%s: param_ready %b bs_tready %b latent_valid %b", when, param_ready, bs_tready,
                     latent_valid));
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    #0.001;
    check_core_ports_closed("at core reset assertion");
    streams_done = 0;
  endtask

  task automatic assert_apb_reset();
    apb_presetn = 1'b0;
    #0.001;
    if (apb_pready !== 1'b0)
      fail("apb_pready not low at APB reset assertion");
  endtask

  // Pulse apb_presetn for exactly the given length, from a random point of the current cycle
  task automatic pulse_apb_reset(real length_ns);
    @(posedge apb_pclk);
    #(random_offset(APB_PERIOD_NS));
    assert_apb_reset();
    #(length_ns - 0.001);
    apb_presetn = 1'b1;
  endtask

  task automatic apply_initial_reset();
    logic [31:0] value;
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #0.001;
    judge_outputs = 1'b1;
    check_core_ports_closed("initial reset");
    fork
      repeat (8) @(posedge clk);
      repeat (3) @(posedge apb_pclk);
    join
    apb_align();
    apb_presetn = 1'b1;
    clk_align();
    rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);
    streams_done = 0;
    reg_read_settled(ADDRESS_CTRL, value);
    if (value !== '0)
      fail($sformatf("CTRL reads %h after the initial reset", value));
  endtask

  // Case files
  function automatic int window_misses(logic [127:0] record, int symbol);
    int weight [3];
    int mean [3];
    int heaviest;
    int rounded;
    int base;
    int misses;
    for (int i = 0; i < 3; i++) begin
      weight[i] = int'(record[12 * i +: 12]);
      mean[i] = int'($signed(record[36 + 16 * i +: 16]));
    end
    heaviest = 0;
    for (int i = 1; i < 3; i++)
      if (weight[i] > weight[heaviest])
        heaviest = i;
    rounded = ((mean[heaviest] + 128) >>> 8) + 128;
    if (rounded < 0)
      rounded = 0;
    if (rounded > 255)
      rounded = 255;
    base = rounded - (COLUMNS - 2) / 2;
    if (base < 0)
      base = 0;
    if (base > 257 - COLUMNS)
      base = 257 - COLUMNS;
    misses = 0;
    while (misses < 300) begin
      if (symbol < base) begin
        base = base - (COLUMNS - 1);
        if (base < 0)
          base = 0;
      end else if (symbol > base + COLUMNS - 2) begin
        base = base + (COLUMNS - 1);
        if (base > 257 - COLUMNS)
          base = 257 - COLUMNS;
      end else begin
        break;
      end
      misses++;
    end
    return misses;
  endfunction

  task automatic load_case(string name, bit quiet = 1'b0);
    string folder;
    int misses;
    int missed;
    int streams;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < 8; i++)
      summary[i] = '1;
    for (int i = 0; i < MAX_RECORDS; i++)
      case_records[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      case_words[i] = '1;
    for (int i = 0; i < MAX_OUTPUTS; i++)
      case_expected[i] = '1;
    $readmemh({folder, "summary.hex"}, summary);
    $readmemh({folder, "records.hex"}, case_records);
    $readmemh({folder, "stream.hex"}, case_words);
    $readmemh({folder, "latents.hex"}, case_expected);

    case_record_total = int'(summary[0]);
    case_word_total = int'(summary[1]);
    case_output_total = int'(summary[2]);
    case_latent_count = int'(summary[6]);
    case_stream_total = int'(summary[7]);
    if (!quiet) begin
      note($sformatf("case %s: %0d records, %0d stream words, %0d output words, %0d useful passes, %0d misses,",
                     name, summary[0], summary[1], summary[2], summary[3], summary[4]));
      note($sformatf("case %s: %0d latents, LATENT_COUNT %0d, %0d streams", name, summary[5], summary[6],
                     summary[7]));
    end

    // Check the files against each other
    if (summary[7] === '1 || summary[0] === '1) begin
      fail($sformatf("case %s: summary.hex missing or short", name));
      finish_run();
    end
    if (case_record_total < 1 || case_record_total > MAX_RECORDS - 1 || case_word_total < 2 ||
        case_word_total > MAX_WORDS - 1 || case_output_total < 1 || case_output_total > MAX_OUTPUTS - 1 ||
        case_stream_total < 1 || case_stream_total > MAX_CASE_STREAMS || case_latent_count < 0 ||
        case_latent_count >= (1 << LATENT_COUNT_BITS)) begin
      fail($sformatf("case %s: counts out of range", name));
      finish_run();
    end

    // Stream lengths: one count for all, or the counts that the streams take in the case's schedule
    case_count_steps = 0;
    if (case_latent_count == 0) begin
      int streams_taken;
      for (int i = 0; i < MAX_COUNT_STEPS; i++)
        case_counts[i] = '1;
      $readmemh({folder, "counts.hex"}, case_counts);
      streams_taken = 0;
      while (case_count_steps < MAX_COUNT_STEPS && case_counts[case_count_steps] !== '1) begin
        if (case_counts[case_count_steps][63:60] == 4'd2 && case_counts[case_count_steps][51:20] != '0 &&
            streams_taken < case_stream_total)
          case_stream_latents[streams_taken++] = int'(case_counts[case_count_steps][39:20]);
        case_count_steps++;
      end
      if (streams_taken != case_stream_total)
        fail($sformatf("case %s: counts.hex starts %0d streams, summary %0d", name, streams_taken, case_stream_total));
    end else begin
      for (int s = 0; s < case_stream_total; s++)
        case_stream_latents[s] = case_latent_count;
    end
    case_stream_record[0] = 0;
    case_stream_output[0] = 0;
    for (int s = 0; s < case_stream_total; s++) begin
      if (case_stream_latents[s] < 1) begin
        fail($sformatf("case %s: stream %0d has no latents", name, s));
        finish_run();
      end
      case_stream_record[s + 1] = case_stream_record[s] + case_stream_latents[s];
      case_stream_output[s + 1] = case_stream_output[s] + (case_stream_latents[s] + 7) / 8;
    end
    if (case_records[case_record_total - 1] === '1 || case_records[case_record_total] !== '1)
      fail($sformatf("case %s: records.hex does not hold %0d records", name, case_record_total));
    if (case_words[case_word_total - 1] === '1 || case_words[case_word_total] !== '1)
      fail($sformatf("case %s: stream.hex does not hold %0d words", name, case_word_total));
    if (case_expected[case_output_total - 1] === '1 || case_expected[case_output_total] !== '1)
      fail($sformatf("case %s: latents.hex does not hold %0d words", name, case_output_total));
    if (int'(summary[5]) != case_record_total || case_record_total != case_stream_record[case_stream_total] ||
        case_output_total != case_stream_output[case_stream_total] || summary[3] != summary[4] + summary[5])
      fail($sformatf("case %s: summary counts disagree", name));
    if (!case_words[case_word_total - 1][64])
      fail($sformatf("case %s: the last stream word has no tlast", name));
    for (int s = 0; s < case_stream_total; s++) begin
      for (int i = case_stream_output[s]; i < case_stream_output[s + 1]; i++)
        if (case_expected[i][64] != (i == case_stream_output[s + 1] - 1))
          fail($sformatf("case %s: latent_last of expected word %0d", name, i));
      if (case_stream_latents[s] % 8 != 0 &&
          (case_expected[case_stream_output[s + 1] - 1][63:0] >> (8 * (case_stream_latents[s] % 8))) != '0)
        fail($sformatf("case %s: stream %0d last word is not padded with zero bytes", name, s));
    end

    // Split the bitstream at tlast, which word 0 of a stream ignores
    streams = 0;
    case_stream_word[0] = 0;
    for (int i = 0; i < case_word_total; i++)
      if (case_words[i][64] && i > case_stream_word[streams] && streams < MAX_CASE_STREAMS) begin
        streams++;
        case_stream_word[streams] = i + 1;
      end
    if (streams != case_stream_total || case_stream_word[streams] != case_word_total)
      fail($sformatf("case %s: stream.hex holds %0d streams, summary %0d", name, streams, case_stream_total));

    // Recount the misses from the window rule and the expected symbols
    misses = 0;
    missed = 0;
    for (int s = 0; s < case_stream_total; s++) begin
      for (int n = case_stream_record[s]; n < case_stream_record[s + 1]; n++) begin
        int word;
        int position;
        logic [7:0] symbol;
        word = case_stream_output[s] + (n - case_stream_record[s]) / 8;
        position = (n - case_stream_record[s]) % 8;
        symbol = case_expected[word][8 * position +: 8] ^ 8'h80;
        case_misses[n] = window_misses(case_records[n][127:0], int'(symbol));
        misses += case_misses[n];
        if (case_misses[n] > 0)
          missed++;
      end
    end
    window_missed_latents = missed;
    if (!quiet)
      note($sformatf("case %s: %0d of %0d latents miss their first window (%0d%%), %0d misses from the window rule",
                     name, missed, case_record_total, missed * 100 / case_record_total, misses));
    if (misses != int'(summary[4]))
      fail($sformatf("case %s: summary gives %0d misses, the window rule %0d", name, summary[4], misses));
  endtask

  // Traffic plan
  function automatic void clear_shaping();
    record_spacing_min = 0;
    record_spacing_max = 0;
    record_gap_after_miss = 1'b1;
    word_spacing_min = 0;
    word_spacing_max = 0;
    tlast_delay_min = 0;
    tlast_delay_max = 0;
    stream_end_drop = 0;
    hold_idle_data = 1'b0;
  endfunction

  function automatic void plan_clear();
    record_total = 0;
    word_total = 0;
    output_total = 0;
    stream_total = 0;
    latent_count = 0;
    expect_useful = 0;
    expect_misses = 0;
    expect_latents = 0;
    plan_cost = 0;
    padded_stream_cost = 0;
    clear_shaping();
  endfunction

  // Append the first latents of stream s of the loaded case
  // A stream cut short decodes its first latents as in full and leaves the rest of its halfwords unused.
  function automatic void plan_add_stream(int s, int latents, int padding = 0, bit tlast_on_word0 = 1'b0);
    int record_first;
    int word_first;
    int outputs;
    longint stream_cost;
    longint stream_misses;
    if (s >= case_stream_total || latents < 1 || latents > case_stream_latents[s]) begin
      fail($sformatf("plan: stream %0d of %s with %0d latents does not exist", s, case_name, latents));
      return;
    end
    outputs = (latents + 7) / 8;
    if (record_total + latents >= MAX_RECORDS || stream_total >= MAX_STREAMS || output_total + outputs >= MAX_OUTPUTS ||
        word_total + case_stream_word[s + 1] - case_stream_word[s] + padding >= MAX_WORDS) begin
      fail("plan: out of space");
      return;
    end

    // Records
    record_first = case_stream_record[s];
    stream_misses = 0;
    stream_cost = longint'(STREAM_START_CYCLES);
    for (int j = 0; j < latents; j++) begin
      record_memory[record_total] = case_records[record_first + j];
      record_misses[record_total] = case_misses[record_first + j];
      stream_misses += longint'(case_misses[record_first + j]);
      stream_cost += 1 + MISS_CYCLES * case_misses[record_first + j];
      record_total++;
    end

    // Bitstream words, with noise words ahead of a moved tlast
    word_first = word_total;
    for (int w = case_stream_word[s]; w < case_stream_word[s + 1]; w++) begin
      word_memory[word_total] = case_words[w];
      word_ends_stream[word_total] = 1'b0;
      word_total++;
    end
    if (padding > 0) begin
      word_memory[word_total - 1][64] = 1'b0;
      for (int i = 0; i < padding; i++) begin
        word_memory[word_total] = {1'b0, noise64()};
        word_ends_stream[word_total] = 1'b0;
        word_total++;
      end
      word_memory[word_total - 1][64] = 1'b1;
      if (stream_cost > padded_stream_cost)
        padded_stream_cost = stream_cost;
    end
    if (tlast_on_word0)
      word_memory[word_first][64] = 1'b1;
    word_ends_stream[word_total - 1] = 1'b1;

    // Expected words, the last one padded with zero bytes above the stream's last latent
    for (int i = 0; i < outputs; i++) begin
      logic [63:0] value;
      int used;
      int cost;
      value = case_expected[case_stream_output[s] + i][63:0];
      used = latents - 8 * i;
      if (used > 8)
        used = 8;
      if (used < 8)
        value = value & ((64'd1 << (8 * used)) - 64'd1);
      cost = (i == 0) ? STREAM_START_CYCLES : 0;
      for (int j = 8 * i; j < 8 * i + used; j++)
        cost += 1 + MISS_CYCLES * case_misses[record_first + j];
      expected_memory[output_total] = {i == outputs - 1, value};
      output_cost[output_total] = cost;
      output_latents[output_total] = used;
      output_total++;
    end

    expect_latents += longint'(latents);
    expect_misses += stream_misses;
    expect_useful += longint'(latents) + stream_misses;
    plan_cost += stream_cost;
    stream_latents[stream_total] = latents;
    stream_record_end[stream_total] = record_total;
    stream_word_end[stream_total] = word_total;
    stream_output_end[stream_total] = output_total;
    if (stream_total == 0) begin
      latent_count = latents;
      plan_name = case_name;
    end else if (plan_name != case_name) begin
      plan_name = "mixed";
    end
    stream_total++;
  endfunction

  // Append a copy of stream p of the plan
  function automatic void plan_copy_stream(int p);
    int record_first;
    int word_first;
    int output_first;
    longint stream_misses;
    record_first = p == 0 ? 0 : stream_record_end[p - 1];
    word_first = p == 0 ? 0 : stream_word_end[p - 1];
    output_first = p == 0 ? 0 : stream_output_end[p - 1];
    if (record_total + stream_latents[p] >= MAX_RECORDS || stream_total >= MAX_STREAMS ||
        output_total + stream_output_end[p] - output_first >= MAX_OUTPUTS ||
        word_total + stream_word_end[p] - word_first >= MAX_WORDS) begin
      fail("plan: out of space");
      return;
    end
    stream_misses = 0;
    for (int i = record_first; i < stream_record_end[p]; i++) begin
      record_memory[record_total] = record_memory[i];
      record_misses[record_total] = record_misses[i];
      stream_misses += longint'(record_misses[i]);
      plan_cost += 1 + MISS_CYCLES * record_misses[i];
      record_total++;
    end
    for (int i = word_first; i < stream_word_end[p]; i++) begin
      word_memory[word_total] = word_memory[i];
      word_ends_stream[word_total] = word_ends_stream[i];
      word_total++;
    end
    for (int i = output_first; i < stream_output_end[p]; i++) begin
      expected_memory[output_total] = expected_memory[i];
      output_cost[output_total] = output_cost[i];
      output_latents[output_total] = output_latents[i];
      output_total++;
    end
    expect_latents += longint'(stream_latents[p]);
    expect_misses += stream_misses;
    expect_useful += longint'(stream_latents[p]) + stream_misses;
    plan_cost += longint'(STREAM_START_CYCLES);
    stream_latents[stream_total] = stream_latents[p];
    stream_record_end[stream_total] = record_total;
    stream_word_end[stream_total] = word_total;
    stream_output_end[stream_total] = output_total;
    stream_total++;
  endfunction

  function automatic void plan_full_case();
    plan_clear();
    for (int s = 0; s < case_stream_total; s++)
      plan_add_stream(s, case_stream_latents[s]);
  endfunction

  // Close groups at the pattern's lengths in turn, where a group of 256 without a mark ends on its count
  int pattern_length [8];
  bit pattern_marked [8];

  function automatic void regroup_pattern(int count);
    int position;
    int length;
    position = 0;
    length = 0;
    for (int i = 0; i < record_total; i++) begin
      length++;
      record_memory[i][128] = 1'b0;
      if (length == pattern_length[position]) begin
        record_memory[i][128] = pattern_marked[position];
        length = 0;
        position = (position + 1) % count;
      end
    end
  endfunction

  function automatic void regroup_uniform(int length);
    pattern_length[0] = length;
    pattern_marked[0] = 1'b1;
    regroup_pattern(1);
  endfunction

  // Groups of one or two records that end on a latent that misses wherever one comes
  function automatic void regroup_on_misses();
    int length;
    length = 0;
    for (int i = 0; i < record_total; i++) begin
      length++;
      record_memory[i][128] = (record_misses[i] > 0) || length == 2;
      if (record_memory[i][128])
        length = 0;
    end
  endfunction

  // Close the last group, then size the stall limit from the two costliest neighbouring groups
  // A record of group g + 2 may wait until group g has been released, so one wait can last
  // through the decode of two groups with all their misses.
  function automatic void plan_finish();
    int length;
    longint group_cost;
    longint previous_cost;
    longint worst;
    record_memory[record_total - 1][128] = 1'b1;
    length = 0;
    group_cost = 0;
    previous_cost = 0;
    worst = 0;
    shortest_group = GROUP_LIMIT;
    for (int i = 0; i < record_total; i++) begin
      length++;
      group_cost += 1 + MISS_CYCLES * record_misses[i];
      if (record_memory[i][128] || length == GROUP_LIMIT) begin
        if (i != record_total - 1 && length < shortest_group)
          shortest_group = length;
        if (previous_cost + group_cost > worst)
          worst = previous_cost + group_cost;
        previous_cost = group_cost;
        group_cost = 0;
        length = 0;
      end
    end
    plan_short_groups = shortest_group < FULL_RATE_GROUP;
    stall_limit = STALL_BASE + int'(worst) + int'(padded_stream_cost);
    note($sformatf("plan: %0d streams, %0d records, %0d words, %0d output words, %0d passes, %0d misses",
                   stream_total, record_total, word_total, output_total, expect_useful, expect_misses));
    note($sformatf("plan: shortest group %0d records, stall limit %0d cycles", shortest_group, stall_limit));
  endfunction

  // Allow every pass, miss, gap and stream hand-over of the plan, and more under back-pressure
  task automatic plan_watchdog(int ready_pct, bit paced = 1'b0);
    longint budget;
    longint limit;
    budget = 2 * plan_cost + longint'(record_total) * (longint'(record_spacing_max) + 1) +
             longint'(word_total) * (longint'(word_spacing_max) + 1) +
             longint'(stream_total) * (longint'(tlast_delay_max) + longint'(STREAM_CONTROL_CYCLES));
    if (paced)
      budget += 2 * plan_cost + longint'(output_total) * QUIET_LIMIT;
    limit = longint'(cycle) + longint'(WATCHDOG_BASE) + budget * 100 / longint'(ready_pct);
    if (limit > longint'(watchdog_cycles))
      watchdog_cycles = int'(limit);
  endtask

  task automatic extend_watchdog(int length);
    if (cycle + length > watchdog_cycles)
      watchdog_cycles = cycle + length;
  endtask

  // Traffic
  task automatic start_case();
    abort_traffic = 1'b0;
    output_index = 0;
    record_transfers = 0;
    word_transfers = 0;
    record_limit = record_total;
    word_limit = word_total;
    record_waiting = 0;
    first_record_cycle = -1;
    last_record_cycle = -1;
    first_word_cycle = -1;
    first_valid_cycle = -1;
    last_output_cycle = -1;
  endtask

  // Offer records until the monitor has counted the given number of transfers
  task automatic drive_records(int last, int gap_pct, bit immediate = 1'b0);
    int offered;
    int spacing;
    bit gap;
    offered = -1;
    spacing = 0;
    record_waiting = 0;
    if (!immediate)
      clk_align();
    while (!abort_traffic) begin
      if (offered >= 0 && record_transfers > offered) begin
        if (record_spacing_max > 0 && (record_gap_after_miss || record_misses[offered] == 0))
          spacing = $urandom_range(record_spacing_max, record_spacing_min);
        offered = -1;
        record_waiting = 0;
      end
      if (record_transfers >= last)
        break;
      if (offered < 0) begin
        gap = record_transfers >= record_limit || spacing > 0;
        if (!gap && gap_pct > 0 && $urandom_range(99) < gap_pct)
          gap = record_gap_after_miss || record_transfers == 0 || record_misses[record_transfers - 1] == 0;
        if (spacing > 0)
          spacing--;
        if (gap) begin
          param_valid = 1'b0;
          if (!hold_idle_data) begin
            param_data = noise128();
            param_last = 1'($urandom);
          end
        end else begin
          offered = record_transfers;
          param_valid = 1'b1;
          param_data = record_memory[offered][127:0];
          param_last = record_memory[offered][128];
        end
      end else if (record_waiting++ > stall_limit) begin
        fail($sformatf("record %0d not taken for %0d cycles", offered, stall_limit));
        break;
      end
      clk_align();
    end
    if (!abort_traffic) begin
      param_valid = 1'b0;
      if (!hold_idle_data) begin
        param_data = noise128();
        param_last = 1'b0;
      end
    end
  endtask

  task automatic drive_words(int last, int gap_pct, bit immediate = 1'b0);
    int offered;
    int waiting;
    int spacing;
    int delayed;
    bit gap;
    offered = -1;
    waiting = 0;
    spacing = 0;
    delayed = -1;
    if (!immediate)
      clk_align();
    while (!abort_traffic) begin
      if (offered >= 0 && word_transfers > offered) begin
        offered = -1;
        if (word_spacing_max > 0)
          spacing = $urandom_range(word_spacing_max, word_spacing_min);
      end
      if (word_transfers >= last)
        break;
      if (offered < 0 && tlast_delay_max > 0 && word_ends_stream[word_transfers] && delayed != word_transfers) begin
        delayed = word_transfers;
        spacing += $urandom_range(tlast_delay_max, tlast_delay_min);
      end
      if (offered < 0) begin
        gap = word_transfers >= word_limit || spacing > 0 || (gap_pct > 0 && $urandom_range(99) < gap_pct);
        if (spacing > 0)
          spacing--;
        if (gap) begin
          bs_tvalid = 1'b0;
          if (!hold_idle_data) begin
            bs_tdata = noise64();
            bs_tlast = 1'($urandom);
          end
        end else begin
          offered = word_transfers;
          bs_tvalid = 1'b1;
          bs_tdata = word_memory[offered][63:0];
          bs_tlast = word_memory[offered][64];
          waiting = 0;
        end
      end else if (waiting++ > stall_limit) begin
        fail($sformatf("bitstream word %0d not taken for %0d cycles", offered, stall_limit));
        break;
      end
      clk_align();
    end
    if (!abort_traffic) begin
      bs_tvalid = 1'b0;
      if (!hold_idle_data) begin
        bs_tdata = noise64();
        bs_tlast = 1'b0;
      end
    end
  endtask

  // Take output words at random, and drop latent_ready as a stream's last word appears if asked
  task automatic drain_outputs(int ready_pct, bit immediate = 1'b0);
    int seen;
    int waiting;
    int drop;
    int dropped_word;
    seen = output_index;
    waiting = 0;
    drop = 0;
    dropped_word = -1;
    if (!immediate)
      clk_align();
    while (output_index < output_total && !abort_traffic) begin
      if (stream_end_drop > 0 && latent_valid === 1'b1 && latent_last === 1'b1 && dropped_word != output_index) begin
        dropped_word = output_index;
        drop = $urandom_range(stream_end_drop, 1);
      end
      if (drop > 0) begin
        latent_ready = 1'b0;
        drop--;
      end else begin
        latent_ready = ($urandom_range(99) < ready_pct);
      end
      clk_align();
      if (output_index != seen) begin
        seen = output_index;
        waiting = 0;
      end else if (waiting++ > stall_limit) begin
        fail($sformatf("no output word for %0d cycles after word %0d", stall_limit, output_index));
        break;
      end
    end
    if (!abort_traffic)
      latent_ready = 1'b1;
  endtask

  // Hold the output until the parameter link backs up, then take words in pairs
  // Each word taken lets a burst of latents past the compare stage until the output buffer's space falls
  // again, about 9 cycles later. The second word of a pair follows 7 to 11 cycles after the first, which
  // leaves space low for roughly 1 to 5 cycles. Each retired latent lets the stalled link take one more
  // record, so the next pair waits for a record and then for a quiet link, when space is low again.
  task automatic drain_paced();
    int seen;
    int waiting;
    int ahead;
    int deadline;
    int target;
    int takes;
    int prefill_records;
    prefill_records = 0;
    for (int i = 0; i < output_total && i < OUTPUT_WORDS + 2; i++)
      prefill_records += output_latents[i];
    clk_align();
    latent_ready = 1'b0;
    while (!abort_traffic && !(record_transfers >= prefill_records && record_waiting >= PREFILL_STALL) &&
           !(record_transfers == record_total && cycle - last_record_cycle > PREFILL_STALL))
      clk_align();
    note($sformatf("output held: %0d records in, link waiting %0d cycles, %0d words out", record_transfers,
                   record_waiting, output_index));
    takes = 0;
    while (output_index < output_total && !abort_traffic) begin
      seen = output_index;
      waiting = 0;
      latent_ready = 1'b1;
      while (output_index == seen && !abort_traffic) begin
        clk_align();
        if (waiting++ > stall_limit) begin
          fail($sformatf("no output word for %0d cycles after word %0d", stall_limit, output_index));
          abort_traffic = 1'b1;
        end
      end
      latent_ready = 1'b0;
      takes++;
      ahead = output_index + OUTPUT_WORDS;
      if (ahead >= output_total)
        ahead = output_total - 1;
      deadline = cycle + 2 * output_cost[ahead] + QUIET_LIMIT;
      if (takes % 2 == 1) begin
        repeat ($urandom_range(10, 6))
          clk_align();
      end else begin
        target = record_transfers + 1;
        while (!abort_traffic && record_transfers < target && record_transfers < record_total && cycle < deadline)
          clk_align();
        while (!abort_traffic && cycle - last_record_cycle < QUIET_CYCLES && cycle < deadline)
          clk_align();
      end
    end
    latent_ready = 1'b1;
  endtask

  task automatic run_traffic(int param_gap, int word_gap, int ready_pct, int word_delay, bit immediate = 1'b0,
                             bit paced = 1'b0);
    fork
      drive_records(record_total, param_gap, immediate);
      begin
        if (word_delay > 0) begin
          wait (record_transfers > 0 || abort_traffic);
          repeat (word_delay) @(posedge clk);
        end
        drive_words(word_total, word_gap, immediate && word_delay == 0);
      end
      if (paced)
        drain_paced();
      else
        drain_outputs(ready_pct, immediate);
    join
  endtask

  // Poll STATUS until the block is idle with the expected stream count
  function automatic logic [31:0] idle_status();
    return STATUS_IDLE | (32'(streams_done) << 16);
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    int poll;
    for (poll = 0; poll < 100; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status === idle_status())
        break;
      repeat (4) @(posedge apb_pclk);
    end
    if (poll == 100)
      fail($sformatf("block not idle: STATUS %h, expected %h", status, idle_status()));
  endtask

  // Poll STATUS until STREAMS_DONE and STREAM_ACTIVE show the given values
  task automatic wait_streams(int done, bit active, string what);
    logic [31:0] status;
    int poll;
    for (poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[31:16] == 16'(done) && status[0] == active)
        break;
    end
    if (poll == POLL_LIMIT)
      fail($sformatf("%s: STATUS %h, expected STREAMS_DONE %0d and STREAM_ACTIVE %b", what, status, done, active));
  endtask

  task automatic read_counters();
    for (int i = 0; i < 8; i++)
      reg_read(ADDRESS_CYCLES + 12'(4 * i), counter[i]);
    note($sformatf("counters: CYCLES %0d ISSUED %0d USEFUL %0d DROPPED %0d HELD %0d STARVED %0d MISSES %0d LATENTS %0d",
                   counter[CYCLES], counter[ISSUED], counter[USEFUL], counter[DROPPED], counter[HELD],
                   counter[STARVED], counter[MISSES], counter[LATENTS]));
  endtask

  // Stop the counters, then check them against each other and the plan
  task automatic check_counters(input bit print_rate, input bit require_rate, input bit exact);
    longint covered;
    longint judged;
    logic [31:0] value;
    reg_write(ADDRESS_CTRL, '0);
    read_counters();
    if (issued_before_run) begin
      if (longint'(counter[ISSUED]) > longint'(counter[USEFUL]) + longint'(counter[DROPPED]))
        fail("ISSUED exceeds USEFUL + DROPPED");
    end else if (longint'(counter[ISSUED]) != longint'(counter[USEFUL]) + longint'(counter[DROPPED])) begin
      fail("ISSUED differs from USEFUL + DROPPED");
    end
    if (longint'(counter[USEFUL]) != longint'(counter[LATENTS]) + longint'(counter[MISSES]))
      fail("USEFUL differs from LATENTS + MISSES");
    covered = longint'(counter[USEFUL]) + longint'(counter[HELD]) + longint'(counter[STARVED]);
    if (exact && longint'(counter[CYCLES]) != covered)
      fail($sformatf("CYCLES %0d differs from USEFUL + HELD + STARVED = %0d by %0d", counter[CYCLES], covered,
                     longint'(counter[CYCLES]) - covered));
    if (longint'(counter[CYCLES]) < covered)
      fail("CYCLES is below USEFUL + HELD + STARVED");
    if (longint'(counter[USEFUL]) != expect_useful)
      fail($sformatf("USEFUL %0d, reference %0d", counter[USEFUL], expect_useful));
    if (longint'(counter[MISSES]) != expect_misses)
      fail($sformatf("MISSES %0d, reference %0d", counter[MISSES], expect_misses));
    if (longint'(counter[LATENTS]) != expect_latents)
      fail($sformatf("LATENTS %0d, reference %0d", counter[LATENTS], expect_latents));

    judged = longint'(counter[CYCLES]) - longint'(counter[HELD]) - longint'(counter[STARVED]);
    if (judged <= 0) begin
      fail("no cycle left to judge the pass rate");
      pass_rate = 0.0;
    end else begin
      pass_rate = 100.0 * real'(counter[USEFUL]) / real'(judged);
    end
    if (print_rate)
      $display("FIGURE pass_rate_pct %0.2f", pass_rate);
    if (exact)
      note($sformatf("pass rate %0.2f%%: %0d useful passes in %0d cycles that are neither held nor starved, exact",
                     pass_rate, counter[USEFUL], judged));
    else
      note($sformatf("pass rate %0.2f%%: %0d useful passes in %0d cycles that are neither held nor starved",
                     pass_rate, counter[USEFUL], judged));
    if (require_rate && longint'(counter[USEFUL]) < judged)
      fail($sformatf("pass rate %0.2f%% is below 100%%", pass_rate));
    reg_read(ADDRESS_STATUS, value);
    if (value !== idle_status())
      fail($sformatf("STATUS %h when idle, expected %h", value, idle_status()));
  endtask

  // Decode the plan from the start of its traffic to the counter check
  // RUN is set before the first record, so the counters must add up exactly unless short groups cost
  // cycles that are neither held nor starved.
  task automatic decode_plan(int param_gap, int word_gap, int ready_pct, int word_delay, bit print_rate,
                             bit require_rate, bit paced = 1'b0);
    plan_watchdog(ready_pct, paced);
    if (paced)
      stall_limit = 2 * stall_limit;
    start_case();
    for (int s = 1; s < stream_total; s++)
      if (stream_latents[s] != latent_count)
        fail("plan: streams of different lengths need their own LATENT_COUNT writes");
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    note($sformatf("decode %s plan: LATENT_COUNT %0d", plan_name, latent_count));
    run_traffic(param_gap, word_gap, ready_pct, word_delay, 1'b0, paced);
    note($sformatf("%s: %0d records, %0d words in, %0d output words checked", plan_name, record_transfers,
                   word_transfers, output_index));
    streams_done += stream_total;
    wait_idle();
    check_counters(print_rate, require_rate, !plan_short_groups);
  endtask

  // Make sure no word follows the last expected one
  task automatic check_quiet(int length);
    int seen;
    seen = output_index;
    latent_ready = 1'b1;
    repeat (length) @(posedge clk);
    if (output_index != seen)
      fail("output words after the end of the case");
  endtask

  // Check the three core ports open again after a reset and that the fresh case decodes
  task automatic decode_after_reset(int release_cycle);
    load_case("small");
    plan_full_case();
    plan_finish();
    plan_watchdog(100);
    start_case();
    issued_before_run = 1'b1;
    fork
      run_traffic(0, 0, 100, 0, 1'b1);
      begin
        apb_access(1'b1, ADDRESS_LATENT_COUNT, 32'(latent_count), 1'b1);
        if (apb_dropped || (apb_error && apb_cycles != 1))
          fail($sformatf("first APB access after the reset: dropped %b error %b in %0d cycles", apb_dropped,
                         apb_error, apb_cycles));
        if (apb_error && apb_setup_edge > apb_edge_after(core_release_time, RESET_SEEN_EDGES) + 0.001)
          fail($sformatf("first APB access after the reset, its setup phase %0.3f ns after the release, ends with pslverr",
                         apb_setup_edge - core_release_time));

        // Write the count again only if the first write was refused, since a second write while it is pending
        // would be refused too
        if (apb_error)
          reg_write_settled(ADDRESS_LATENT_COUNT, 32'(latent_count));
        reg_write_settled(ADDRESS_CTRL, RUN | CLEAR);
      end
    join
    if (first_record_cycle - release_cycle > READY_LIMIT || first_word_cycle - release_cycle > READY_LIMIT)
      fail($sformatf("first record %0d and word %0d cycles after the reset ends", first_record_cycle - release_cycle,
                     first_word_cycle - release_cycle));
    note($sformatf("after the reset: first record in %0d cycles, first word in %0d", first_record_cycle - release_cycle,
                   first_word_cycle - release_cycle));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;
  endtask

  // Start the small case and stop it with a reset at a random point
  task automatic interrupt_small_case(bit apb, real core_ns, real apb_ns, output int release_cycle, input real lead_ns = 0.0);
    int delay;
    load_case("small", 1'b1);
    plan_full_case();
    plan_finish();
    plan_watchdog(50);
    start_case();
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    delay = $urandom_range(40, 260);
    fork
      run_traffic(20, 20, 50, 0);
      begin
        wait (record_transfers > 0);
        repeat (delay) @(posedge clk);
        note($sformatf("reset with %0d records, %0d words in and %0d output words out", record_transfers,
                       word_transfers, output_index));
        abort_traffic = 1'b1;
        @(posedge clk);
        if (lead_ns > 0.0)
          #(clk_period_ns - lead_ns);
        else
          #(random_offset(clk_period_ns));
        if (apb)
          apb_presetn = 1'b0;
        assert_core_reset();
        fork
          begin
            #(core_ns - 0.001);
            rst_n = 1'b1;
            core_release_time = $realtime;
            param_valid = 1'b0;
            bs_tvalid = 1'b0;
            latent_ready = 1'b1;
          end
          begin
            if (apb) begin
              #(apb_ns - 0.001);
              apb_presetn = 1'b1;
            end
          end
        join
      end
    join
    release_cycle = cycle;
  endtask

  // Test mode with scan_en low, as in scan capture
  // Records follow each other by 80 to 100 cycles, longer than a latent takes with its misses, and the five
  // words by 8 to 16 once the stream can start. Each SRAM read then comes after the write of the word that it
  // reads and before any later write, so the last registered write data is that word and the case decodes as
  // in functional mode. The data stays on each bus between transfers, because a read is also an enabled
  // access and registers whatever write data the buffer presents.
  task automatic test_mode_capture();
    int release_cycle;
    note("test_mode high and scan_en low: core reset taken straight from its port");
    load_case("small", 1'b1);
    plan_full_case();
    plan_finish();
    record_spacing_min = 80;
    record_spacing_max = 100;
    word_spacing_min = 8;
    word_spacing_max = 16;
    hold_idle_data = 1'b1;
    plan_watchdog(100);
    start_case();
    record_limit = 1;
    word_limit = 1;
    issued_before_run = 1'b1;
    clk_align();
    test_mode = 1'b1;
    @(posedge clk);
    #(random_offset(clk_period_ns));
    assert_core_reset();
    #(core_reset_ns - 0.001);
    clk_align();
    rst_n = 1'b1;
    release_cycle = cycle;

    // Offer a record, a word and an APB access at once, and the rest of the case once RUN is set
    fork
      run_traffic(0, 0, 100, 0, 1'b1);
      begin
        apb_access(1'b0, ADDRESS_LATENT_COUNT, '0, 1'b1);
        if (apb_dropped || apb_error || apb_data !== '0)
          fail($sformatf("first access after a core reset in test mode: dropped %b error %b data %h", apb_dropped,
                         apb_error, apb_data));
        reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
        reg_write(ADDRESS_CTRL, RUN | CLEAR);
        word_limit = word_total;
        repeat (100) @(posedge clk);
        record_limit = record_total;
      end
    join
    if (first_record_cycle != release_cycle + 1 || first_word_cycle != release_cycle + 1)
      fail($sformatf("test mode: first record %0d and first word %0d cycles after the reset ends, expected 1",
                     first_record_cycle - release_cycle, first_word_cycle - release_cycle));
    note($sformatf("%s in test mode: %0d records, %0d words in, %0d output words checked", plan_name,
                   record_transfers, word_transfers, output_index));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;
    check_quiet(20);

    // The APB reset also comes straight from its port, so ID answers in the first access cycle after it
    note("test_mode high: APB reset taken straight from its port");
    pulse_apb_reset(2.0 * APB_PERIOD_NS);
    apb_access(1'b0, ADDRESS_ID, '0, 1'b1);
    if (apb_dropped || apb_error || apb_data !== ID_VALUE || apb_cycles != 1)
      fail($sformatf("ID after an APB reset in test mode: dropped %b error %b data %h in %0d access cycles",
                     apb_dropped, apb_error, apb_data, apb_cycles));
    reg_expect(ADDRESS_LATENT_COUNT, 32'(latent_count), "LATENT_COUNT after an APB reset in test mode");
    clk_align();
    test_mode = 1'b0;
  endtask

  // Drain in test mode the output words of a decode made in functional mode
  // Every stream is one word long and the last two words are equal, so the last write to either output SRAM
  // holds the same data. Once test_mode is high, each word read from the SRAMs must come out as that data.
  task automatic test_mode_output_bypass();
    int base;
    int ahead;
    int replaced;
    logic [63:0] bypass;
    note("output words decoded with the output held, then drained with test_mode high");
    plan_clear();
    load_case("streams", 1'b1);
    for (int s = 0; s < case_stream_total; s++)
      plan_add_stream(s, 8);
    load_case("workload", 1'b1);
    for (int s = 0; s < case_stream_total; s++)
      plan_add_stream(s, 8);
    plan_copy_stream(stream_total - 1);
    plan_finish();
    bypass = expected_memory[output_total - 1][63:0];
    for (int i = 0; i < output_total - 2; i++)
      if (expected_memory[i][63:0] === bypass)
        fail($sformatf("plan: output word %0d equals the last word", i));
    plan_watchdog(100);
    start_case();
    base = streams_done;
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    latent_ready = 1'b0;
    fork
      drive_records(record_total, 0);
      drive_words(word_total, 0);
    join
    wait_streams(base + stream_total, 1'b0, "streams decoded with the output held");

    // Drain with test_mode high
    clk_align();
    test_mode = 1'b1;
    collect_outputs = 1'b1;
    drain_outputs(100);
    collect_outputs = 1'b0;
    clk_align();
    test_mode = 1'b0;

    // Words read ahead before test_mode rose keep their data, and every later one carries the bypass data
    ahead = 0;
    while (ahead < output_total && collected[ahead] === expected_memory[ahead])
      ahead++;
    replaced = 0;
    for (int i = ahead; i < output_total; i++) begin
      if (collected[i] !== {expected_memory[i][64], bypass})
        fail($sformatf("test mode: output word %0d is %h last %b, expected the last word written, %h last %b", i,
                       collected[i][63:0], collected[i][64], bypass, expected_memory[i][64]));
      if (expected_memory[i][63:0] !== bypass)
        replaced++;
    end
    if (ahead > DRAIN_AHEAD)
      fail($sformatf("test mode: %0d output words come out unchanged, at most %0d were read ahead", ahead,
                     DRAIN_AHEAD));
    note($sformatf("test mode: %0d words read ahead, %0d of %0d words replaced by the last word written", ahead,
                   replaced, output_total));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, !plan_short_groups);
    check_quiet(20);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int release_cycle;
    extend_watchdog(40000);

    // Access every kind of register while the core is held in reset, once the APB side has seen it
    note("APB accesses during a core reset");
    reg_write(ADDRESS_LATENT_COUNT, 32'h55);
    reg_write(ADDRESS_CTRL, RUN);
    reg_expect(ADDRESS_STATUS, idle_status() | COUNT_PENDING, "STATUS with a count pending before the core reset");
    @(posedge clk);
    #(random_offset(clk_period_ns));
    assert_core_reset();
    apb_access(1'b0, ADDRESS_ID, '0);
    if (apb_error || apb_data !== ID_VALUE || apb_cycles != 1)
      fail($sformatf("ID as the core reset falls: error %b data %h in %0d cycles", apb_error, apb_data, apb_cycles));
    repeat (RESET_SEEN_EDGES) @(posedge apb_pclk);
    apb_access(1'b0, ADDRESS_ID, '0);
    if (apb_error || apb_data !== ID_VALUE || apb_cycles != 1)
      fail($sformatf("ID during core reset: error %b data %h in %0d cycles", apb_error, apb_data, apb_cycles));
    apb_access(1'b0, ADDRESS_LATENT_COUNT, '0);
    if (!apb_error || apb_data !== '0 || apb_cycles != 1)
      fail($sformatf("LATENT_COUNT read during core reset: error %b data %h in %0d cycles", apb_error, apb_data,
                     apb_cycles));
    apb_access(1'b1, ADDRESS_LATENT_COUNT, 32'h777);
    if (!apb_error || apb_cycles != 1)
      fail($sformatf("LATENT_COUNT write during core reset: error %b in %0d cycles", apb_error, apb_cycles));
    apb_access(1'b0, ADDRESS_CYCLES, '0);
    if (!apb_error || apb_data !== '0 || apb_cycles != 1)
      fail($sformatf("CYCLES read during core reset: error %b data %h in %0d cycles", apb_error, apb_data,
                     apb_cycles));
    apb_access(1'b0, 12'h100, '0);
    if (!apb_error || apb_data !== '0)
      fail("unmapped read during core reset completes without error");
    repeat (4) @(posedge clk);
    check_core_ports_closed("during core reset");
    clk_align();
    rst_n = 1'b1;
    core_release_time = $realtime;
    settle_core_reset(core_release_time, '0, 1'b0, "count and flag after the core reset");
    reg_expect(ADDRESS_CTRL, '0, "CTRL after the core reset");

    // Reset at the minimum length in mid-traffic, three times
    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset in mid-traffic, round %0d", round));
      interrupt_small_case(1'b0, core_reset_ns, 0.0, release_cycle);
      if (round < 2) begin
        repeat ($urandom_range(30)) @(posedge clk);
        settle_core_reset(core_release_time, '0, 1'b0, "count and flag after a core reset in mid-traffic");
      end
    end

    // Offer a transfer on every port and an APB access in the first cycle after the reset
    note("fresh small case from the first cycle after the reset");
    decode_after_reset(release_cycle);
    check_quiet(50);

    test_mode_capture();
    test_mode_output_bypass();
  endtask

  // Interrupt an APB access with apb_presetn in the given APB cycle of the access
  task automatic interrupt_access(bit write, logic [11:0] address, logic [31:0] value, int reset_cycle);
    real offset;
    offset = random_offset(APB_PERIOD_NS - APB_SKEW_NS);
    apb_align();
    fork
      apb_access(write, address, value, 1'b1);
      begin
        repeat (reset_cycle) @(posedge apb_pclk);
        #(offset);
        assert_apb_reset();
        #(2.0 * APB_PERIOD_NS - 0.001);
        apb_presetn = 1'b1;
      end
    join
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] previous;
    int length;
    load_case("stress");
    plan_full_case();
    plan_finish();
    plan_watchdog(50);
    start_case();
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));

    // The APB reset leaves the count and its flag alone
    note("APB reset with a count pending");
    pulse_apb_reset(2.0 * APB_PERIOD_NS);
    reg_expect(ADDRESS_STATUS, idle_status() | COUNT_PENDING, "STATUS with a count pending after an APB reset");
    reg_expect(ADDRESS_LATENT_COUNT, 32'(latent_count), "LATENT_COUNT pending after an APB reset");
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    reg_read(ADDRESS_LATENT_COUNT, value);
    length = apb_cycles;
    note($sformatf("a core register access takes %0d access cycles", length));

    fork
      run_traffic(25, 25, 50, 0);
      begin
        wait (output_index > 4);

        // Reset the idle APB side, then access in the first cycle after
        note("APB reset with the bus idle");
        pulse_apb_reset(2.0 * APB_PERIOD_NS);
        apb_access(1'b0, ADDRESS_LATENT_COUNT, '0, 1'b1);
        if (apb_dropped || apb_error || apb_data !== 32'(latent_count))
          fail($sformatf("first access after an APB reset: error %b data %h", apb_error, apb_data));
        reg_read(ADDRESS_STATUS, value);
        if ((value & COUNT_PENDING) != '0)
          fail($sformatf("STATUS %h after an APB reset, with the count taken by the first stream", value));

        // Reset in each cycle of an access, with accesses that change nothing
        for (int position = 0; position <= length + 2; position++) begin
          case (position % 4)
            0: interrupt_access(1'b0, ADDRESS_LATENT_COUNT, '0, position);
            1: interrupt_access(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, position);
            2: interrupt_access(1'b0, ADDRESS_STATUS, '0, position);
            default: interrupt_access(1'b1, ADDRESS_CTRL, RUN, position);
          endcase
          if (!apb_dropped && apb_error)
            fail($sformatf("access interrupted in cycle %0d ends with pslverr", position));
          apb_access(1'b0, ADDRESS_LATENT_COUNT, '0, 1'b1);
          if (apb_dropped || apb_error || apb_data !== 32'(latent_count))
            fail($sformatf("first access after an APB reset in cycle %0d: error %b data %h", position, apb_error,
                           apb_data));
          reg_expect(ADDRESS_CTRL, RUN, "CTRL after an APB reset");
        end
        note($sformatf("APB reset sweep done with %0d of %0d output words out", output_index, output_total));
      end
    join
    note($sformatf("%s: %0d records, %0d words in, %0d output words checked", plan_name, record_transfers,
                   word_transfers, output_index));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b1, !plan_short_groups);
    check_quiet(50);
    extend_watchdog(40000);

    // Interrupt writes of new values on the idle block and look for a replayed write
    note("APB reset sweep with writes of new values to CTRL");
    for (int position = 0; position <= length + 2; position++) begin
      logic [31:0] interrupted;
      previous = (position % 2 == 1) ? RUN : '0;
      interrupted = previous ^ RUN;
      reg_write(ADDRESS_CTRL, previous);
      interrupt_access(1'b1, ADDRESS_CTRL, interrupted, position);
      apb_access(1'b0, ADDRESS_CTRL, '0, 1'b1);
      value = apb_data;
      if (apb_dropped || apb_error)
        fail($sformatf("first access after an APB reset in cycle %0d: error %b", position, apb_error));
      else if (value !== previous && value !== interrupted)
        fail($sformatf("CTRL %h after a write of %h was interrupted in cycle %0d", value, interrupted, position));
      reg_write(ADDRESS_CTRL, previous);
      repeat (10) @(posedge apb_pclk);
      reg_expect(ADDRESS_CTRL, previous, "CTRL after an interrupted write and a new one");
    end

    // A write while a count is pending changes nothing, also when an APB reset cuts it short
    note("APB reset sweep with LATENT_COUNT writes while a count is pending");
    reg_write(ADDRESS_CTRL, '0);
    reg_write(ADDRESS_LATENT_COUNT, 32'h0002_0001);
    for (int position = 0; position <= length + 2; position++) begin
      interrupt_access(1'b1, ADDRESS_LATENT_COUNT, 32'h0003_0000 + 32'(position), position);
      if (!apb_dropped && !apb_error)
        fail($sformatf("LATENT_COUNT write with a count pending, APB reset in cycle %0d, ends without pslverr",
                       position));
      reg_expect(ADDRESS_LATENT_COUNT, 32'h0002_0001, "LATENT_COUNT after a refused write cut by an APB reset");
      reg_expect(ADDRESS_STATUS, idle_status() | COUNT_PENDING, "STATUS after a refused write cut by an APB reset");
    end
  endtask

  // Rising apb_pclk edges after a time, the first one strictly after it
  function automatic realtime apb_edge_after(realtime at, int count);
    realtime first;
    first = apb_first_edge;
    if (at >= first)
      first = first + APB_PERIOD_NS * real'($rtoi((at - first) / APB_PERIOD_NS + 1.0e-6) + 1);
    return first + APB_PERIOD_NS * real'(count - 1);
  endfunction

  // Judge how a core-register access ended against a core reset that fell and rose at the given times
  // A read returns earlier if the core took it ahead of the reset, and later if it took it after the release.
  function automatic void judge_access(string name, bit write, logic [31:0] earlier, logic [31:0] later,
                                       realtime setup_edge,
                                       realtime completed, bit error, logic [31:0] data, int cycles,
                                       realtime fallen, realtime released);
    realtime limit;
    if (completed < fallen) begin
      if (error || (!write && data !== earlier))
        fail($sformatf("%s done before the core reset: pslverr %b data %h, expected %h", name, error, data, earlier));
    end else if (setup_edge > released) begin
      if (error && setup_edge > apb_edge_after(released, RESET_SEEN_EDGES) + 0.001)
        fail($sformatf("%s with its setup phase %0.3f ns after the release ends with pslverr", name,
                       setup_edge - released));
      else if (error && (cycles != 1 || data !== '0))
        fail($sformatf("%s after the release: error response in access cycle %0d with data %h", name, cycles, data));
      else if (!error && !write && data !== later)
        fail($sformatf("%s after the release reads %h, expected %h", name, data, later));
    end else if (setup_edge > apb_edge_after(fallen, RESET_SEEN_EDGES) + 0.001) begin
      if (!error || cycles != 1 || data !== '0)
        fail($sformatf("%s while the APB side sees the core reset: pslverr %b data %h in %0d access cycles", name,
                       error, data, cycles));
    end else begin
      limit = apb_edge_after(fallen, RESET_END_EDGES);
      if (limit < setup_edge + APB_PERIOD_NS)
        limit = setup_edge + APB_PERIOD_NS;
      if (completed > limit + 0.001)
        fail($sformatf("%s pending at the core reset ends %0.3f ns after it, %0.3f ns late", name,
                       completed - fallen, completed - limit));
      if (error && data !== '0)
        fail($sformatf("%s ends with pslverr and read data %h", name, data));
      if (!error && setup_edge > fallen)
        fail($sformatf("%s whose setup phase comes after the core reset ends without error", name));
      if (!error && !write && data !== earlier)
        fail($sformatf("%s ends without error at a core reset with data %h, expected %h", name, data, earlier));
    end
  endfunction

  // After a core reset, the accesses whose setup phase comes before the APB side has seen the release may end
  // with pslverr, and the first one after them is taken. Check LATENT_COUNT and its flag against what they hold.
  task automatic settle_core_reset(realtime released, logic [31:0] count, bit pending, string what);
    realtime limit;
    int attempt;
    limit = apb_edge_after(released, RESET_SEEN_EDGES) + 0.001;
    for (attempt = 0; attempt < 4; attempt++) begin
      apb_access(1'b0, ADDRESS_LATENT_COUNT, '0);
      if (!apb_error)
        break;
      if (apb_setup_edge > limit)
        fail($sformatf("%s: access with its setup phase %0.3f ns after the release ends with pslverr", what,
                       apb_setup_edge - released));
      if (apb_cycles != 1 || apb_data !== '0)
        fail($sformatf("%s: error response in access cycle %0d with data %h", what, apb_cycles, apb_data));
    end
    if (apb_error)
      fail($sformatf("%s: accesses still end with pslverr", what));
    else if (apb_data !== count)
      fail($sformatf("%s: LATENT_COUNT reads %h, expected %h", what, apb_data, count));
    reg_expect(ADDRESS_STATUS, idle_status() | (pending ? COUNT_PENDING : '0), what);
  endtask

  // Keep a reset's edge 3 ps away from a clk edge, where the port monitor would race the reset gating
  function automatic bit near_clk_edge();
    int period_ps;
    longint phase_ps;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    phase_ps = longint'($realtime * 1000.0 + 0.5) % longint'(period_ps);
    return phase_ps < 3 || phase_ps > longint'(period_ps - 3) || (phase_ps > longint'(period_ps - period_ps / 2 - 3) &&
           phase_ps < longint'(period_ps - period_ps / 2 + 3));
  endfunction

  // Pulse rst_n for the minimum length, starting a given time from now
  realtime core_fall_time;
  realtime core_release_time;

  task automatic pulse_core_reset(realtime delay);
    #(delay);
    if (near_clk_edge())
      #(0.003);
    core_fall_time = $realtime;
    assert_core_reset();
    #(core_reset_ns - 0.001);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Assert rst_n in a given core cycle of a core-register access from an idle bus
  task automatic reset_during_access(bit write, int reset_cycle);
    realtime setup;
    realtime completed;
    logic [31:0] value;
    value = 32'h0340 + 32'(reset_cycle);
    if (!write)
      reg_write(ADDRESS_LATENT_COUNT, value);
    apb_align();
    fork
      apb_access(write, ADDRESS_LATENT_COUNT, value, 1'b1);
      begin
        repeat (reset_cycle) @(posedge clk);
        pulse_core_reset(random_offset(clk_period_ns));
      end
    join
    judge_access($sformatf("%s in core cycle %0d", access_kind(write), reset_cycle), write, value, '0, apb_setup_edge,
                 apb_completed_time, apb_error, apb_data, apb_cycles, core_fall_time, core_release_time);
    settle_core_reset(core_release_time, '0, 1'b0, $sformatf("after a core reset in core cycle %0d", reset_cycle));
  endtask

  // Assert rst_n at one phase of one apb_pclk cycle against two back-to-back accesses: a read of STATUS from an
  // idle bus, and a read or write of LATENT_COUNT whose setup phase follows its end at once, while the
  // acknowledge of the first may still be high. Cycle 0 is the STATUS read's setup phase.
  task automatic reset_against_pair(bit write, int reset_cycle, real offset, logic [31:0] value);
    logic [31:0] status;
    logic [31:0] count;
    realtime base;
    realtime first_setup;
    realtime first_completed;
    bit first_error;
    logic [31:0] first_data;
    int first_cycles;
    bit pending;
    if (!write)
      reg_write(ADDRESS_LATENT_COUNT, value);
    status = idle_status() | (write ? '0 : COUNT_PENDING);
    count = write ? '0 : value;
    apb_align();
    base = $realtime - APB_SKEW_NS;
    fork
      begin
        apb_align();
        apb_align();
        apb_access(1'b0, ADDRESS_STATUS, '0, 1'b1);
        first_setup = apb_setup_edge;
        first_completed = apb_completed_time;
        first_error = apb_error;
        first_data = apb_data;
        first_cycles = apb_cycles;
        apb_access(write, ADDRESS_LATENT_COUNT, value, 1'b1);
      end
      pulse_core_reset(base + APB_PERIOD_NS * real'(2 + reset_cycle) + offset - $realtime);
    join
    judge_access("STATUS read", 1'b0, status, STATUS_IDLE, first_setup, first_completed, first_error, first_data, first_cycles,
                 core_fall_time, core_release_time);
    judge_access($sformatf("back-to-back %s", access_kind(write)), write, count, '0, apb_setup_edge, apb_completed_time,
                 apb_error, apb_data, apb_cycles, core_fall_time, core_release_time);

    // A write taken after the release leaves its count pending, which another core reset clears
    pending = write && !apb_error && apb_setup_edge > core_release_time;
    settle_core_reset(core_release_time, pending ? value : '0, pending,
                      $sformatf("after a core reset in cycle %0d at %0.3f ns", reset_cycle, offset));
    if (pending) begin
      apb_align();
      pulse_core_reset(random_offset(APB_PERIOD_NS - APB_SKEW_NS));
      settle_core_reset(core_release_time, '0, 1'b0, "after a core reset that clears a pending count");
    end
  endtask

  // Sweep the fall of rst_n across every apb_pclk cycle of the two accesses, at phases across each period and
  // just ahead of each edge
  task automatic reset_phase_sweep();
    real offsets [10];
    int errors_before;
    int first;
    foreach (offsets[i])
      offsets[i] = i < 7 ? APB_PERIOD_NS * (real'(i) + 0.5) / 7.0 : APB_PERIOD_NS - 0.001 * real'(1 + 49 * (i - 7));
    first = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int reset_cycle = -1; reset_cycle <= 10; reset_cycle++) begin
        errors_before = errors;
        foreach (offsets[i]) begin
          reset_against_pair(kind == 1, reset_cycle, offsets[i], 32'h0500 + 32'(first));
          first++;
        end
        note($sformatf("core reset in cycle %0d of a STATUS read and a back-to-back %s, at %0d phases: %0d errors",
                       reset_cycle, access_kind(kind == 1), $size(offsets), errors - errors_before));
      end
    end
  endtask

  task automatic test_reset_both();
    int release_cycle;
    int length;
    logic [31:0] value;
    extend_watchdog(300000);

    // Both resets together in mid-traffic, with three release orders
    note("both resets together in mid-traffic, released together");
    interrupt_small_case(1'b1, core_reset_ns, core_reset_ns, release_cycle);
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT reads %h after both resets", value));
    note("both resets together, rst_n released first");
    interrupt_small_case(1'b1, core_reset_ns, core_reset_ns + APB_PERIOD_NS, release_cycle);
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT reads %h after both resets", value));
    note("both resets together, apb_presetn released first");
    interrupt_small_case(1'b1, core_reset_ns + APB_PERIOD_NS, 2.0 * APB_PERIOD_NS, release_cycle);
    decode_after_reset(release_cycle);
    check_quiet(50);

    // Assert rst_n in each core cycle of a core register access
    reg_read(ADDRESS_STATUS, value);
    length = access_clk_cycles + 2 * $rtoi(APB_PERIOD_NS / clk_period_ns);
    note($sformatf("core reset in each of %0d core cycles of an APB access", length));
    for (int position = 0; position < length; position++)
      reset_during_access(position % 2 == 0, position);
    repeat (10) @(posedge apb_pclk);
    reg_expect(ADDRESS_LATENT_COUNT, '0, "LATENT_COUNT after the sweep");

    // Assertion at phases across each apb_pclk cycle, and close to its sampling edge
    note("core reset at 10 phases of each apb_pclk cycle of back-to-back accesses, 1 to 99 ps ahead of an edge among them");
    reset_phase_sweep();
    note("rst_n asserted 1 ps ahead of a clk edge in mid-traffic, with the port inputs left as they were");
    interrupt_small_case(1'b0, core_reset_ns, 0.0, release_cycle, 0.001);
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT reads %h after a core reset ahead of a clk edge", value));

    // Decode again after the sweep
    note("small case after the sweep");
    load_case("small");
    plan_full_case();
    plan_finish();
    streams_done = 0;
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(50);
  endtask

  // A LATENT_COUNT write while a count is pending ends with pslverr and changes neither the count nor the flag
  task automatic expect_refused_count(logic [31:0] value, logic [31:0] count);
    logic [31:0] status;
    apb_access(1'b1, ADDRESS_LATENT_COUNT, value);
    if (apb_dropped || !apb_error || apb_cycles > ACCESS_LIMIT)
      fail($sformatf("LATENT_COUNT write of %h with a count pending: dropped %b pslverr %b in %0d access cycles", value,
                     apb_dropped, apb_error, apb_cycles));
    reg_expect(ADDRESS_LATENT_COUNT, count, "LATENT_COUNT after a refused write");
    reg_read(ADDRESS_STATUS, status);
    if ((status & COUNT_PENDING) == '0)
      fail($sformatf("STATUS %h after a refused LATENT_COUNT write", status));
  endtask

  // Pulse the core reset for its minimum length on an idle block and settle after it
  task automatic core_reset_idle(string what);
    apb_align();
    pulse_core_reset(random_offset(APB_PERIOD_NS - APB_SKEW_NS));
    settle_core_reset(core_release_time, '0, 1'b0, what);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] frozen;
    logic [11:0] unmapped [10];
    extend_watchdog(40000);

    // Reset values
    note("reset values");
    apb_access(1'b0, ADDRESS_ID, '0);
    if (apb_error || apb_data !== ID_VALUE || apb_cycles != 1)
      fail($sformatf("ID: error %b data %h in %0d access cycles", apb_error, apb_data, apb_cycles));
    reg_expect(ADDRESS_CTRL, '0, "CTRL reset value");
    reg_expect(ADDRESS_LATENT_COUNT, '0, "LATENT_COUNT reset value");
    reg_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS after reset");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter reset value");

    // Byte address bits 1:0 are ignored
    reg_expect(12'h003, ID_VALUE, "ID at offset 0x003");
    reg_write(12'h00A, 32'h0001_2345);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h0001_2345, "LATENT_COUNT written at offset 0x00A");

    // The count and its flag in each state: pending, refused writes, both resets, a zero count
    note("LATENT_COUNT and COUNT_PENDING");
    reg_expect(ADDRESS_STATUS, STATUS_IDLE | COUNT_PENDING, "STATUS with a count written");
    expect_refused_count(32'hFFFF_FFFF, 32'h0001_2345);
    expect_refused_count('0, 32'h0001_2345);
    pulse_apb_reset(2.0 * APB_PERIOD_NS);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h0001_2345, "LATENT_COUNT pending after an APB reset");
    reg_expect(ADDRESS_STATUS, STATUS_IDLE | COUNT_PENDING, "STATUS with a count pending after an APB reset");
    core_reset_idle("count and flag after a core reset with a count pending");
    reg_write(ADDRESS_LATENT_COUNT, '0);
    reg_expect(ADDRESS_LATENT_COUNT, '0, "LATENT_COUNT after a zero write");
    reg_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS after a zero write");

    // A count is judged on bits 19:0, so a write with only bits 31:20 set is a zero count
    reg_write(ADDRESS_LATENT_COUNT, 32'hFFF0_0000);
    reg_expect(ADDRESS_LATENT_COUNT, '0, "LATENT_COUNT after a write with only bits 31:20 set");
    reg_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS after a write with only bits 31:20 set");
    pulse_apb_reset(2.0 * APB_PERIOD_NS);
    reg_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS with no count pending after an APB reset");

    // Widths of the count, with a core reset to clear the flag between writes
    note("read-write bits");
    reg_write(ADDRESS_LATENT_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h000F_FFFF, "LATENT_COUNT width");
    core_reset_idle("count and flag after a core reset");
    reg_write(ADDRESS_LATENT_COUNT, 32'hFFFA_5A5A);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h000A_5A5A, "LATENT_COUNT pattern");
    core_reset_idle("count and flag after a core reset");
    reg_write(ADDRESS_LATENT_COUNT, 32'h0005_A5A5);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h0005_A5A5, "LATENT_COUNT pattern");
    core_reset_idle("count and flag after a core reset");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFF8);
    reg_expect(ADDRESS_CTRL, '0, "CTRL unused bits");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDRESS_CTRL, COUNT_EACH, "CTRL with COUNT_EACH written");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_CTRL, RUN | COUNT_EACH, "CTRL with RUN, CLEAR and COUNT_EACH written");
    core_reset_idle("CTRL after a core reset");
    reg_expect(ADDRESS_CTRL, '0, "CTRL after a core reset");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    pulse_apb_reset(2.0 * APB_PERIOD_NS);
    reg_expect(ADDRESS_CTRL, RUN | COUNT_EACH, "CTRL after an APB reset");

    // Counters move while RUN is 1 and stop when it is 0
    note("counters");
    reg_read(ADDRESS_CYCLES, value);
    reg_read(ADDRESS_CYCLES, frozen);
    if (frozen <= value)
      fail($sformatf("CYCLES does not move while RUN is 1: %0d then %0d", value, frozen));
    reg_write(ADDRESS_CTRL, '0);
    read_counters();
    if (longint'(counter[CYCLES]) < longint'(counter[HELD]) + longint'(counter[STARVED]) ||
        counter[CYCLES] == '0)
      fail("CYCLES below HELD + STARVED with no traffic");
    if (counter[ISSUED] != '0 || counter[USEFUL] != '0 || counter[DROPPED] != '0 || counter[MISSES] != '0 ||
        counter[LATENTS] != '0)
      fail("pass counters moved without traffic");
    repeat (5) @(posedge apb_pclk);
    reg_expect(ADDRESS_CYCLES, counter[CYCLES], "CYCLES while RUN is 0");

    // Writes to read-only registers change nothing and complete without error
    note("read-only registers");
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
      reg_write(ADDRESS_CYCLES + 12'(4 * i), 32'h5A5A_5A5A);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDRESS_STATUS, STATUS_IDLE, "STATUS after a write");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), counter[i], "counter after a write");

    // CLEAR with RUN at 0
    reg_write(ADDRESS_CTRL, CLEAR);
    reg_expect(ADDRESS_CTRL, '0, "CTRL after CLEAR");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter after CLEAR");

    // Unmapped offsets, including aliases of the registers in the upper address bits
    note("unmapped offsets");
    reg_write(ADDRESS_LATENT_COUNT, 32'h0000_0123);
    unmapped = '{12'h030, 12'h034, 12'h03C, 12'h040, 12'h0FC, 12'h104, 12'h208, 12'h404, 12'h808, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0);
      if (!apb_error || apb_data !== '0 || apb_dropped || apb_cycles > ACCESS_LIMIT)
        fail($sformatf("read of unmapped %h: error %b data %h", unmapped[i], apb_error, apb_data));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF);
      if (!apb_error || apb_dropped || apb_cycles > ACCESS_LIMIT)
        fail($sformatf("write of unmapped %h: error %b", unmapped[i], apb_error));
    end
    reg_expect(ADDRESS_CTRL, '0, "CTRL after unmapped writes");
    reg_expect(ADDRESS_LATENT_COUNT, 32'h0000_0123, "LATENT_COUNT after unmapped writes");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter after unmapped writes");

    // Back-to-back accesses, each setup phase right after the access phase that completes the previous one, with
    // LATENT_COUNT writes refused while the count written above is pending
    note("back-to-back accesses");
    chained_access(1'b0, ADDRESS_LATENT_COUNT, 32'h0000_0123, 1'b0, 1'b1);
    chained_access(1'b1, ADDRESS_LATENT_COUNT, 32'h0005_0F0F, 1'b1, 1'b0);
    chained_access(1'b0, ADDRESS_LATENT_COUNT, 32'h0000_0123, 1'b0, 1'b0);
    chained_access(1'b0, ADDRESS_ID, ID_VALUE, 1'b0, 1'b0);
    chained_access(1'b1, ADDRESS_LATENT_COUNT, 32'h000A_BCDE, 1'b1, 1'b0);
    chained_access(1'b0, 12'h030, '0, 1'b1, 1'b0);
    chained_access(1'b0, ADDRESS_LATENT_COUNT, 32'h0000_0123, 1'b0, 1'b0);
    chained_access(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b0, 1'b0);
    chained_access(1'b0, ADDRESS_STATUS, STATUS_IDLE | COUNT_PENDING, 1'b0, 1'b0);
    chained_access(1'b1, 12'h104, 32'hFFFF_FFFF, 1'b1, 1'b0);
    chained_access(1'b0, ADDRESS_CTRL, '0, 1'b0, 1'b0);
    chained_access(1'b1, ADDRESS_LATENT_COUNT, 32'h0000_0123, 1'b1, 1'b0);
    chained_access(1'b0, ADDRESS_LATENT_COUNT, 32'h0000_0123, 1'b0, 1'b0);
    chained_access(1'b0, ADDRESS_CYCLES, '0, 1'b0, 1'b0);
    core_reset_idle("count and flag after a core reset with a count pending");

    // Traffic with RUN at 0 starts no stream
    load_case("small");
    plan_full_case();
    plan_finish();
    plan_watchdog(40);
    start_case();
    note("traffic with RUN at 0");
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    latent_ready = 1'b0;
    fork
      drive_records(record_total, 0);
      drive_words(word_total - 1, 0);
    join
    repeat (300) @(posedge clk);
    if (first_valid_cycle >= 0)
      fail("an output word appeared while RUN is 0");
    reg_expect(ADDRESS_STATUS, OUTPUT_EMPTY | COUNT_PENDING, "STATUS with records and words held and RUN at 0");
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter while RUN is 0");

    // The stream starts but cannot finish without its last word
    note("RUN with the last bitstream word held back");
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    repeat (400) @(posedge clk);
    reg_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[31:16] !== '0)
      fail($sformatf("STATUS %h inside a stream that waits for its last word", value));
    reg_read(ADDRESS_CYCLES + 12'(4 * USEFUL), value);
    if (value == '0)
      fail("USEFUL does not move inside a stream");

    // Finish the stream with the output held, then drain it
    drive_words(word_total, 0);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDRESS_STATUS, value);
      if (value === (PARAM_EMPTY | BITSTREAM_EMPTY | 32'h0001_0000))
        break;
    end
    if (value !== (PARAM_EMPTY | BITSTREAM_EMPTY | 32'h0001_0000))
      fail($sformatf("STATUS %h after the stream ends with its output held", value));
    note("drain the output");
    drain_outputs(40);
    streams_done = stream_total;
    wait_idle();
    issued_before_run = 1'b1;
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;

    // CLEAR leaves STREAMS_DONE alone
    reg_write(ADDRESS_CTRL, CLEAR);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter after CLEAR");
    reg_read(ADDRESS_STATUS, value);
    if (value !== idle_status())
      fail($sformatf("STATUS %h after CLEAR", value));
    check_quiet(50);

    test_count_schedule();
  endtask


  // Follow the LATENT_COUNT schedule of the counts case against its back-to-back streams of 1,000, 600, 1,024,
  // 300 and 300 latents, and then with COUNT_EACH set, 100 and 37. The records and the words of the first five
  // streams are sent at once, so each stream's word 0 waits at the head of the bitstream buffer while the stream
  // ahead runs, and each count written for the next stream must be read back before the stream ahead ends. The
  // words of the last two streams follow once COUNT_EACH is set, since with it at 0 they would reuse the count.
  task automatic test_count_schedule();
    int base;
    int started;
    int each_streams;
    logic [31:0] status;
    logic [63:0] step;
    bit refused;
    bit pending;
    bit each;
    bit waiting;
    logic [31:0] value;
    logic [31:0] count;
    note("LATENT_COUNT schedule of back-to-back streams of 1000, 600, 1024, 300 and 300 latents, then 100 and 37");
    load_case("counts");
    plan_full_case();
    plan_finish();
    plan_watchdog(100);
    start_case();
    base = streams_done;
    each_streams = 0;
    for (int i = 0; i < case_count_steps && case_counts[i][63:60] != 4'd3; i++)
      if (case_counts[i][63:60] == 4'd2 && case_counts[i][51:20] != '0)
        each_streams++;
    word_limit = stream_word_end[each_streams - 1];
    reg_read(ADDRESS_STATUS, status);
    if ((status & COUNT_PENDING) != '0)
      fail($sformatf("STATUS %h ahead of the schedule", status));

    // RUN stays 0 until the first count is pending, so passes are issued before the counters run
    reg_write(ADDRESS_CTRL, CLEAR);
    issued_before_run = 1'b1;
    started = 0;
    each = 1'b0;
    waiting = 1'b0;
    fork
      run_traffic(0, 0, 100, 0);
      for (int i = 0; i < case_count_steps && !abort_traffic; i++) begin
        step = case_counts[i];
        refused = step[56];
        pending = step[52];
        value = step[51:20];
        count = 32'(step[19:0]);
        case (step[63:60])
          4'd2: begin
            if (started == 0) begin
              reg_write(ADDRESS_CTRL, RUN | CLEAR);
              note($sformatf("RUN set, stream 0 takes %0d latents", value));
            end
            if (value != '0) begin
              wait_stream_started(base + started);
              started++;
            end else begin

              // With COUNT_EACH set and no count pending, the next stream waits for its count
              wait_streams(base + started, 1'b0, "streams ahead of a stream without a count");
              repeat (200) @(posedge clk);
              reg_expect(ADDRESS_STATUS, OUTPUT_EMPTY | (32'(base + started) << 16),
                         "STATUS with a stream waiting for its count");
              if (output_index != stream_output_end[started - 1])
                fail($sformatf("%0d output words with stream %0d waiting for its count", output_index, started));
              note($sformatf("stream %0d waits for a count of its own", started));
              waiting = 1'b1;
            end
          end
          4'd3: begin
            each = value[0];
            reg_write(ADDRESS_CTRL, RUN | (each ? COUNT_EACH : '0));
            reg_expect(ADDRESS_CTRL, RUN | (each ? COUNT_EACH : '0), "CTRL with COUNT_EACH written");
            word_limit = word_total;
            note($sformatf("COUNT_EACH %b with %0d streams started", each, started));
          end
          default: begin

            // A write that the model takes waits until the stream ahead has taken its count
            if (!refused && started > 0)
              wait_count_taken(started - 1);
            apb_access(1'b1, ADDRESS_LATENT_COUNT, value);
            if (apb_dropped || apb_error != refused || apb_cycles > ACCESS_LIMIT)
              fail($sformatf("LATENT_COUNT write of %h, step %0d: pslverr %b, expected %b", value, i, apb_error,
                             refused));
            reg_expect(ADDRESS_LATENT_COUNT, count, $sformatf("LATENT_COUNT after step %0d", i));
            // The model takes steps one by one, but a stream that waits for its count takes a new one at once, so
            // the flag has fallen by the time STATUS is read
            if (waiting && !refused) begin
              pending = 1'b0;
              waiting = 1'b0;
            end
            reg_read(ADDRESS_STATUS, status);
            if (status[4] !== pending)
              fail($sformatf("STATUS %h after step %0d, COUNT_PENDING expected %b", status, i, pending));
            if (!each && started > 0 && (status[31:16] != 16'(base + started - 1) || status[0] !== 1'b1))
              fail($sformatf("STATUS %h after step %0d: stream %0d ended before the write was read back", status, i,
                             started - 1));
            note($sformatf("LATENT_COUNT write of %h %s with %0d streams started, count %0d, COUNT_PENDING %b", value,
                           refused ? "refused" : "taken", started, count, pending));
          end
        endcase
      end
    join
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;
    reg_expect(ADDRESS_LATENT_COUNT, 32'(stream_latents[stream_total - 1]), "LATENT_COUNT after the streams");
    check_quiet(20);
  endtask

  // Poll STATUS until the given stream has started, or has already finished
  task automatic wait_stream_started(int stream);
    logic [31:0] status;
    int poll;
    for (poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[31:16] > 16'(stream) || (status[31:16] == 16'(stream) && status[0] === 1'b1))
        break;
    end
    if (poll == POLL_LIMIT)
      fail($sformatf("stream %0d does not start: STATUS %h", stream, status));
  endtask

  // Poll STATUS until COUNT_PENDING is 0 while the given stream runs
  task automatic wait_count_taken(int running);
    logic [31:0] status;
    int poll;
    for (poll = 0; poll < POLL_LIMIT; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if ((status & COUNT_PENDING) == '0)
        break;
    end
    if (poll == POLL_LIMIT)
      fail($sformatf("COUNT_PENDING still 1 while stream %0d should run: STATUS %h", running, status));
  endtask

  task automatic test_workload();
    load_case("workload");
    plan_full_case();
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b1, 1'b1);
    $display("FIGURE cycles %0d", last_output_cycle - first_record_cycle + 1);
    check_quiet(50);
  endtask

  task automatic test_stress();
    load_case("stress");
    if (window_missed_latents * 100 < 30 * case_record_total)
      fail($sformatf("stress case misses on only %0d of %0d latents", window_missed_latents, case_record_total));
    plan_full_case();
    plan_finish();

    // Model scenario: latent n missing with n + 1 right behind
    record_gap_after_miss = 1'b0;

    // Model scenario: miss while the record queue is full
    // The link runs far ahead of a decoder that misses this often, so the queue is full at nearly every miss.
    note("random back-pressure and gaps, no link gap after a latent that misses");
    decode_plan(25, 25, 50, 0, 1'b1, 1'b1);
    check_quiet(50);

    // Misses while the output buffer holds the array
    note("output buffer at its limit: workload streams 0 and 1 fill it, stress stream 0 decodes word by word");
    plan_clear();
    load_case("workload", 1'b1);
    plan_add_stream(0, case_latent_count);
    plan_add_stream(1, case_latent_count);
    load_case("stress", 1'b1);
    plan_add_stream(0, case_latent_count);
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b0, 1'b1, 1'b1);
    check_quiet(50);

    // Model scenario: miss judged as latent_ready falls
    // Stream 0 of workload hits on its first five latents and misses on its sixth. Cut to 6 latents and
    // sent with the output buffer at its limit, its sixth latent is judged as the buffer's space falls.
    note("streams of 6 latents with the output buffer at its limit, every third one missing on its last latent");
    plan_clear();
    load_case("streams", 1'b1);
    plan_add_stream(1, 6);
    plan_add_stream(3, 6);
    plan_add_stream(4, 6);
    plan_add_stream(6, 6);
    load_case("workload", 1'b1);
    plan_add_stream(0, 6);
    for (int r = 0; r < 70; r++)
      for (int p = 0; p < 4; p++)
        plan_copy_stream(p);
    for (int r = 0; r < 40; r++) begin
      plan_copy_stream(4);
      plan_copy_stream(r % 4);
      plan_copy_stream((r + 1) % 4);
    end
    regroup_uniform(64);
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b0, 1'b1, 1'b1);
    check_quiet(50);
  endtask

  task automatic test_edges();
    load_case("edges");
    plan_full_case();
    plan_finish();
    decode_plan(10, 10, 70, 0, 1'b0, 1'b0);
    check_quiet(50);

    // Model scenario: group of 256 records without param_last
    note("groups of 256 records that end on their count, each followed by another group");
    load_case("workload", 1'b1);
    plan_clear();
    plan_add_stream(0, case_latent_count);
    pattern_length = '{256, 256, 40, 256, 216, 0, 0, 0};
    pattern_marked = '{0, 0, 1, 1, 1, 0, 0, 0};
    regroup_pattern(5);
    plan_finish();
    decode_plan(10, 10, 70, 0, 1'b0, 1'b0);
    check_quiet(50);

    // A group ends on its 256th record or on param_last, whichever comes first, so a longer run of records
    // without param_last spans banks. The 257th record of a group closed by param_last is a group of its own.
    note("param_last after 257, 256, 300 and 600 records, and 520 records without it, link never idle");
    load_case("workload", 1'b1);
    plan_clear();
    plan_add_stream(0, case_latent_count);
    plan_add_stream(1, case_latent_count);
    pattern_length = '{257, 256, 300, 600, 520, 115, 0, 0};
    pattern_marked = '{1, 1, 1, 1, 0, 1, 0, 0};
    regroup_pattern(6);
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(50);

    note("the same groups with random gaps and back-pressure");
    regroup_pattern(6);
    plan_finish();
    decode_plan(20, 10, 60, 0, 1'b0, 1'b0);
    check_quiet(50);

    // With RUN at 0 nothing is released, so the records taken show where the groups end. A group of 600
    // records ends on its 256th record and again on its 512th, so both banks fill before the block waits.
    note("a group of 600 records fills both banks while RUN is 0");
    test_group_split();
  endtask

  task automatic test_group_split();
    int seen;
    int polls;
    load_case("workload", 1'b1);
    plan_clear();
    plan_add_stream(0, case_latent_count);
    pattern_length = '{600, 424, 0, 0, 0, 0, 0, 0};
    pattern_marked = '{1, 1, 0, 0, 0, 0, 0, 0};
    regroup_pattern(2);
    plan_finish();
    plan_watchdog(100);
    start_case();
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, CLEAR);
    issued_before_run = 1'b1;
    fork
      run_traffic(0, 0, 100, 0);
      begin
        seen = -1;
        for (polls = 0; polls < 20 && record_transfers != seen; polls++) begin
          seen = record_transfers;
          repeat (100) @(posedge clk);
        end
        note($sformatf("%0d records taken with RUN at 0", record_transfers));
        if (record_transfers < 2 * GROUP_LIMIT || record_transfers > 2 * GROUP_LIMIT + 4)
          fail($sformatf("%0d records taken with RUN at 0 from a group of 600, expected 512 to 516 in two banks",
                         record_transfers));
        reg_write(ADDRESS_CTRL, RUN);
      end
    join
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;
    check_quiet(50);
  endtask

  task automatic test_malformed();
    load_case("malformed");
    plan_full_case();
    plan_finish();
    decode_plan(10, 10, 70, 0, 1'b0, 1'b0);
    check_quiet(50);
  endtask

  task automatic test_short_groups();
    int lengths [8];
    load_case("short_groups");
    plan_full_case();
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b1, 1'b1);
    check_quiet(50);

    // Model scenario: groups of 1 to 16 records
    // Each bank is a circular buffer, so a group starts where its bank's previous group ended and every length
    // runs at the full rate.
    lengths = '{1, 2, 4, 8, 9, 10, 12, 16};
    foreach (lengths[i]) begin
      note($sformatf("groups of %0d records", lengths[i]));
      plan_full_case();
      regroup_uniform(lengths[i]);
      plan_finish();
      decode_plan(0, 0, 100, 0, 1'b0, 1'b1);
      $display("[%0d] groups of %0d records: pass rate %0.2f%%", cycle, lengths[i], pass_rate);
    end
    check_quiet(50);

    // Model scenario: misses on a group's last latents
    note("groups of 1 or 2 records that end on a latent that misses, link never idle");
    load_case("stress", 1'b1);
    plan_clear();
    plan_add_stream(0, 192);
    regroup_on_misses();
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(50);
  endtask

  // Stream start rules, with the word 0 and records of each stream released by the test
  task automatic test_stream_start();
    int base;
    load_case("streams", 1'b1);
    plan_clear();
    plan_add_stream(0, case_latent_count);
    for (int pair = 0; pair < 4; pair++) begin
      plan_add_stream(2 * pair, 1);
      plan_add_stream(2 * pair + 1, 5);
    end
    regroup_uniform(64);
    plan_finish();
    plan_watchdog(100);
    start_case();
    record_limit = 0;
    word_limit = 0;
    base = streams_done;
    reg_write(ADDRESS_LATENT_COUNT, '0);
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    fork
      run_traffic(0, 0, 100, 0);
      begin
        note("RUN at 1 and LATENT_COUNT at 0: the first stream waits");
        record_limit = stream_record_end[0];
        word_limit = stream_word_end[0];
        repeat (300) @(posedge clk);
        reg_expect(ADDRESS_STATUS, OUTPUT_EMPTY | (32'(base) << 16), "STATUS with LATENT_COUNT at 0");
        if (output_index != 0)
          fail("an output word appeared while LATENT_COUNT is 0");
        reg_write(ADDRESS_LATENT_COUNT, 32'(stream_latents[0]));
        wait_streams(base + 1, 1'b0, "first stream after LATENT_COUNT was written");

        // Model scenario: back-to-back streams of 1 then 5 latents
        // LATENT_COUNT 1 is written between streams and 5 while the stream of 1 waits for its record, which
        // is then sent right ahead of the five records of the next stream.
        for (int pair = 0; pair < 4; pair++) begin
          int first;
          first = 1 + 2 * pair;
          wait_streams(base + first, 1'b0, "streams ahead of the pair finished");
          reg_write(ADDRESS_LATENT_COUNT, 32'(stream_latents[first]));
          word_limit = stream_word_end[first + 1];
          wait_streams(base + first, 1'b1, "stream of 1 latent started");
          if (output_index != stream_output_end[first - 1])
            fail($sformatf("%0d output words before the stream of 1 latent has a record", output_index));
          reg_write(ADDRESS_LATENT_COUNT, 32'(stream_latents[first + 1]));
          record_limit = stream_record_end[first + 1];
        end
      end
    join
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, !plan_short_groups);
    check_quiet(20);

    // RUN at 0 between streams keeps the next stream from starting
    note("RUN cleared between streams, LATENT_COUNT 13 written before the next word 0");
    plan_clear();
    plan_add_stream(3, case_latent_count);
    plan_add_stream(4, 13);
    regroup_uniform(64);
    plan_finish();
    plan_watchdog(100);
    start_case();
    base = streams_done;
    record_limit = stream_record_end[0];
    word_limit = stream_word_end[0];
    reg_write(ADDRESS_LATENT_COUNT, 32'(stream_latents[0]));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    fork
      run_traffic(0, 0, 100, 0);
      begin
        wait_streams(base + 1, 1'b0, "first stream finished");
        reg_write(ADDRESS_CTRL, '0);
        reg_write(ADDRESS_LATENT_COUNT, 32'(stream_latents[1]));
        record_limit = record_total;
        word_limit = word_total;
        repeat (300) @(posedge clk);
        reg_expect(ADDRESS_STATUS, OUTPUT_EMPTY | COUNT_PENDING | (32'(base + 1) << 16),
                   "STATUS with the next stream sent and RUN at 0");
        if (output_index != stream_output_end[0])
          fail($sformatf("%0d output words while RUN is 0, expected %0d", output_index, stream_output_end[0]));
        reg_write(ADDRESS_CTRL, RUN);
        wait_streams(base + 2, 1'b0, "stream of 13 latents finished after RUN was set");
      end
    join
    streams_done += stream_total;
    wait_idle();
    issued_before_run = 1'b1;
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;
    check_quiet(20);
  endtask

  // Misses on each stream's last latent, with the next stream's records right behind in the array
  // The reissued pass of a stream's last latent waits behind passes of the next stream, which are stale and
  // must drain although the next stream's states are not loaded yet.
  task automatic test_stream_tails();
    note("tails: every stream's last latent misses, the next stream's records right behind, link never idle");
    load_case("tails");
    plan_full_case();
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(20);

    note("tails: each tlast word 20 to 120 cycles late, so the halfword queue runs short behind a missed last latent");
    plan_full_case();
    plan_finish();
    tlast_delay_min = 20;
    tlast_delay_max = 120;
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(20);

    note("tails: random gaps and back-pressure");
    plan_full_case();
    plan_finish();
    decode_plan(15, 15, 60, 0, 1'b0, 1'b0);
    check_quiet(20);
  endtask

  // Fill the bitstream buffer and the array with RUN at 0, then set RUN
  // Every latent of these cases renormalizes, so the first latents of each stream need halfwords at once,
  // while the stream's tlast word already sits in the buffer's SRAM and later words are still written to it.
  task automatic decode_prefilled(string name);
    int base;
    int refused;
    load_case(name);
    plan_full_case();
    plan_finish();
    plan_watchdog(100);
    start_case();
    base = streams_done;
    refused = refused_words;
    record_limit = 0;
    issued_before_run = 1'b1;
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, CLEAR);
    fork
      run_traffic(0, 0, 100, 0);
      begin
        wait (word_transfers == word_total || (word_transfers >= BITSTREAM_WORDS && refused_words > refused + 50) ||
              abort_traffic);
        note($sformatf("%s: %0d of %0d words in the bitstream buffer, %0d stream ends among them", name, word_transfers,
                       word_total, count_stream_ends(word_transfers)));
        record_limit = record_total;
        repeat (200) @(posedge clk);
        reg_expect(ADDRESS_STATUS, OUTPUT_EMPTY | COUNT_PENDING | (32'(base) << 16),
                   "STATUS with words and records waiting for RUN");
        reg_write(ADDRESS_CTRL, RUN);
      end
    join
    note($sformatf("%s: %0d records, %0d words in, %0d output words checked", name, record_transfers, word_transfers,
                   output_index));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, 1'b0);
    issued_before_run = 1'b0;
    check_quiet(20);
  endtask

  function automatic int count_stream_ends(int words);
    int ends;
    ends = 0;
    for (int i = 0; i < words; i++)
      if (word_ends_stream[i])
        ends++;
    return ends;
  endfunction

  task automatic test_prefilled_bitstream();
    note("dense: four streams of 114 words wholly in the bitstream buffer before RUN, two more written while decoding");
    decode_prefilled("dense");
    note("long: a stream of 527 words, whose tlast enters the buffer with 512 words still ahead of it");
    decode_prefilled("long");
  endtask

  task automatic test_streams();
    logic [31:0] value;
    int refused;
    load_case("streams");

    // Model scenario: stream ending as latent_ready falls
    note("back-to-back streams, latent_ready low for 1 to 5 cycles from each last word, tlast on some word 0");
    plan_clear();
    for (int s = 0; s < case_stream_total; s++)
      plan_add_stream(s, case_latent_count, 0, s % 2 == 1);
    plan_finish();
    stream_end_drop = 5;
    decode_plan(10, 10, 80, 0, 1'b0, 1'b0);
    check_quiet(20);

    note("late bitstream: records first, words 300 cycles later");
    plan_full_case();
    plan_finish();
    decode_plan(0, 0, 100, 300, 1'b0, 1'b0);
    check_quiet(20);

    // Model scenario: halfwords left over fill the bitstream buffer
    // The records of each long stream wait until bs_tready has been low for 100 cycles.
    note("streams 2 and 5 carry more words than the bitstream buffer holds ahead of their tlast");
    plan_clear();
    for (int s = 0; s < case_stream_total; s++)
      plan_add_stream(s, case_latent_count, (s == 2 || s == 5) ? BITSTREAM_WORDS + 88 : 0);
    plan_finish();
    plan_watchdog(100);
    start_case();
    record_limit = stream_record_end[1];
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    fork
      run_traffic(0, 0, 100, 0);
      begin
        for (int s = 2; s < stream_total; s += 3) begin
          wait (word_transfers > stream_word_end[s - 1] || abort_traffic);
          refused = refused_words;
          wait (refused_words > refused + 100 || abort_traffic);
          note($sformatf("bitstream buffer full with %0d words of stream %0d in", word_transfers - stream_word_end[s - 1], s));
          record_limit = s + 3 < stream_total ? stream_record_end[s + 2] : record_total;
        end
      end
    join
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, !plan_short_groups);
    check_quiet(20);

    // Model scenario: halfword queue empty, late bs_tlast
    note("small stream six times, words 20 to 80 cycles apart and each tlast word 50 to 300 cycles late");
    load_case("small", 1'b1);
    plan_clear();
    for (int r = 0; r < 6; r++)
      plan_add_stream(0, case_latent_count);
    plan_finish();
    word_spacing_min = 20;
    word_spacing_max = 80;
    tlast_delay_min = 50;
    tlast_delay_max = 300;
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(20);

    test_stream_start();
    test_stream_tails();
    test_prefilled_bitstream();

    // Model scenario: stream ending as latent_ready falls
    // Model scenario: miss judged as latent_ready falls
    // Model scenario: first latent of a stream misses
    // Each stream is cut to 6 latents, so it ends with its output word. With the output buffer at its limit,
    // the latents of one word pass the compare stage after each take, and the sixth is judged about as the
    // buffer's space falls. Stream 0 of workload misses on that latent, and stream 2 of streams, stream 1
    // of stress and stream 0 of edges on their first.
    note("streams of 6 latents with the output buffer at its limit, taken one word at a time");
    plan_clear();
    load_case("streams", 1'b1);
    plan_add_stream(1, 6);
    plan_add_stream(3, 6);
    plan_add_stream(4, 6);
    plan_add_stream(5, 6);
    plan_add_stream(6, 6);
    plan_add_stream(2, 6);
    load_case("workload", 1'b1);
    plan_add_stream(0, 6);
    load_case("stress", 1'b1);
    plan_add_stream(1, 6);
    load_case("edges", 1'b1);
    plan_add_stream(0, 6);
    for (int r = 0; r < 56; r++)
      for (int p = 0; p < 5; p++)
        plan_copy_stream(p);
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < 5; p++) begin
        plan_copy_stream(p);
        plan_copy_stream(6);
        plan_copy_stream(p < 2 ? p + 2 : p - 2);
        plan_copy_stream(5 + (p + r) % 4);
        plan_copy_stream(p < 4 ? p + 1 : 0);
      end
    regroup_uniform(64);
    plan_finish();
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0, 1'b1);
    check_quiet(20);

    // RUN at 0 lets the stream in progress finish and starts no other
    note("RUN cleared inside the first stream, after a core reset");
    load_case("streams", 1'b1);
    plan_full_case();
    plan_finish();
    plan_watchdog(100);
    @(posedge clk);
    #(random_offset(clk_period_ns));
    assert_core_reset();
    #(core_reset_ns - 0.001);
    rst_n = 1'b1;
    start_case();
    reg_write_settled(ADDRESS_LATENT_COUNT, 32'(latent_count));
    drive_words(word_total, 0);
    repeat (100) @(posedge clk);
    reg_expect(ADDRESS_STATUS, PARAM_EMPTY | OUTPUT_EMPTY | COUNT_PENDING | (32'(streams_done) << 16),
               "STATUS with words waiting and RUN at 0");
    reg_write(ADDRESS_CTRL, RUN);
    fork
      drive_records(record_total, 90);
      begin
        reg_write(ADDRESS_CTRL, '0);
        wait (output_index >= stream_output_end[0]);
        latent_ready = 1'b1;
        repeat (300) @(posedge clk);
        reg_read(ADDRESS_STATUS, value);
        if (value[31:16] != 16'(streams_done + 1) || value[0] !== 1'b0)
          fail($sformatf("STATUS %h after RUN was cleared inside a stream", value));
        if (output_index != stream_output_end[0])
          fail($sformatf("%0d output words after RUN was cleared, expected %0d", output_index,
                         stream_output_end[0]));
        reg_write(ADDRESS_CTRL, RUN);
      end
      drain_outputs(100);
    join
    streams_done += stream_total;
    wait_idle();
    check_quiet(20);
  endtask

  task automatic test_latency();
    int latency;
    load_case("single");
    if (summary[4] != '0)
      fail("the single case misses its first window");
    plan_full_case();
    plan_finish();
    plan_watchdog(100);
    start_case();
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    latent_ready = 1'b1;
    drive_words(word_total, 0);
    repeat (200) @(posedge clk);
    if (first_valid_cycle >= 0)
      fail("an output word appeared before the record");
    note("record to an idle block");
    fork
      drive_records(record_total, 0);
      drain_outputs(100);
    join
    latency = first_valid_cycle - first_record_cycle;
    $display("FIGURE latency_cycles %0d", latency);
    note($sformatf("latency from the record transfer to latent_valid: %0d cycles, limit %0d", latency, LATENCY_LIMIT));
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY_LIMIT));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, 1'b1);

    // Model scenario: starved tag with single records
    // Model scenario: latent n missing with n + 1 right behind
    note("single records separated by 1 to 10 idle cycles, none after a latent that misses");
    load_case("small", 1'b1);
    plan_full_case();
    plan_finish();
    record_spacing_min = 1;
    record_spacing_max = 10;
    record_gap_after_miss = 1'b0;
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    load_case("streams", 1'b1);
    plan_full_case();
    plan_finish();
    record_spacing_min = 1;
    record_spacing_max = 10;
    record_gap_after_miss = 1'b0;
    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(50);

    test_full_output_idle();
  endtask

  // Hold the output until both streams are decoded, so the array holds while the link has no record
  // Every such cycle counts as held, and none as starved, since a starved cycle is one that is not held.
  task automatic test_full_output_idle();
    int base;
    logic [31:0] earlier [8];
    logic [31:0] later [8];
    longint held;
    longint starved;
    longint elapsed;
    note("output held until two streams fill the output buffer, then the link stays idle");
    load_case("workload", 1'b1);
    plan_clear();
    plan_add_stream(0, FULL_BUFFER_LATENTS);
    plan_add_stream(1, FULL_BUFFER_LATENTS);
    plan_finish();
    plan_watchdog(100);
    start_case();
    base = streams_done;
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    latent_ready = 1'b0;
    fork
      drive_records(record_total, 0);
      drive_words(word_total, 0);
    join
    wait_streams(base + stream_total, 1'b0, "both streams decoded with the output held");
    if (output_index != 0)
      fail($sformatf("%0d output words taken while latent_ready is low", output_index));

    // Read the counters around an idle stretch, each pair inside the CYCLES pair
    reg_read(ADDRESS_CYCLES, earlier[CYCLES]);
    reg_read(ADDRESS_CYCLES + 12'(4 * HELD), earlier[HELD]);
    reg_read(ADDRESS_CYCLES + 12'(4 * STARVED), earlier[STARVED]);
    repeat (FULL_HOLD_CYCLES) @(posedge clk);
    reg_read(ADDRESS_CYCLES + 12'(4 * STARVED), later[STARVED]);
    reg_read(ADDRESS_CYCLES + 12'(4 * HELD), later[HELD]);
    reg_read(ADDRESS_CYCLES, later[CYCLES]);
    held = longint'(later[HELD]) - longint'(earlier[HELD]);
    starved = longint'(later[STARVED]) - longint'(earlier[STARVED]);
    elapsed = longint'(later[CYCLES]) - longint'(earlier[CYCLES]);
    note($sformatf("full output buffer, link idle: %0d cycles, %0d held, %0d starved", elapsed, held, starved));
    if (starved != 0)
      fail($sformatf("STARVED moves by %0d while the output buffer holds the array", starved));
    if (held < longint'(FULL_HOLD_CYCLES))
      fail($sformatf("HELD moves by %0d in %0d idle cycles with the output buffer full", held, FULL_HOLD_CYCLES));
    if (held + starved > elapsed)
      fail($sformatf("HELD and STARVED move by %0d in %0d cycles", held + starved, elapsed));

    // Drain and check the counters of the whole case
    drain_outputs(100);
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b0, !plan_short_groups);
    check_quiet(50);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.741;
    clk_skew_ns = clk_period_ns / 4.0;
    core_reset_ns = real'(CORE_RESET_CLK_CYCLES) * clk_period_ns;
    if (core_reset_ns < real'(CORE_RESET_APB_CYCLES) * APB_PERIOD_NS)
      core_reset_ns = real'(CORE_RESET_APB_CYCLES) * APB_PERIOD_NS;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    void'($urandom(seed));
    $display("[0] %s: seed %0d, clk period %0.3f ns, cases in %s", test_name, seed, clk_period_ns, case_root);
    clear_shaping();

    fork
      run_core_clock();
      run_apb_clock();
    join_none
    apply_initial_reset();
    note("reset done");

    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "apb": test_apb();
      "streams": test_streams();
      "edges": test_edges();
      "malformed": test_malformed();
      "short_groups": test_short_groups();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
