// Kunzum-EDEC top-level testbench

`timescale 1ns / 1ps

module edec_tb;

  import edec_pkg::*;

  // Limits
  localparam int LATENCY_LIMIT = 25;
  localparam int ACCESS_LIMIT = 12;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int READY_LIMIT = 16;
  localparam int STALL_LIMIT = 5000;
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_OUTPUTS = 4096;
  localparam int MAX_PRINTED_ERRORS = 30;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_SKEW_NS = 1.0;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_LATENT_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_CYCLES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4544_4543;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'hE;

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
  int errors = 0;
  bit finished = 1'b0;
  bit judge_outputs = 1'b0;
  int cycle = 0;
  int watchdog_cycles = 200000;

  // Case contents
  logic [128:0] record_memory [MAX_RECORDS];
  logic [64:0] word_memory [MAX_WORDS];
  logic [64:0] expected_memory [MAX_OUTPUTS];
  logic [31:0] summary [8];
  int record_total;
  int word_total;
  int output_total;
  int latent_count;
  int stream_total;
  int words_per_stream;
  int window_missed_latents;

  // Traffic state, updated by the port monitor
  bit abort_traffic = 1'b0;
  int output_index = 0;
  int record_transfers = 0;
  int word_transfers = 0;
  int first_record_cycle = -1;
  int first_word_cycle = -1;
  int first_valid_cycle = -1;
  int last_output_cycle = -1;
  int streams_done = 0;
  bit held_word_valid = 1'b0;
  logic [64:0] held_word;

  // APB completions seen by the monitor
  int apb_completions = 0;
  logic [31:0] apb_completed_data;
  bit apb_completed_error;
  realtime apb_completed_time;

  // APB results of the last access
  logic [31:0] apb_data;
  bit apb_error;
  bit apb_dropped;
  int apb_cycles;
  int access_clk_cycles;

  // Records reach the block before RUN is set, so passes issued then are not counted
  bit issued_before_run = 1'b0;

  // Counters read at the end of a case
  logic [31:0] counter [8];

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
      record_transfers = record_transfers + 1;
    end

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
      end else if ({latent_last, latent_data} !== expected_memory[output_index]) begin
        fail($sformatf("%s word %0d: got %h last %b, expected %h last %b", case_name, output_index,
                       latent_data, latent_last, expected_memory[output_index][63:0],
                       expected_memory[output_index][64]));
      end
      output_index = output_index + 1;
      last_output_cycle = cycle;
    end
  end

  always @(posedge apb_pclk) begin : apb_monitor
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

  task automatic load_case(string name);
    string folder;
    int misses;
    int missed;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < 8; i++)
      summary[i] = '1;
    for (int i = 0; i < MAX_RECORDS; i++)
      record_memory[i] = '1;
    for (int i = 0; i < MAX_WORDS; i++)
      word_memory[i] = '1;
    for (int i = 0; i < MAX_OUTPUTS; i++)
      expected_memory[i] = '1;
    $readmemh({folder, "summary.hex"}, summary);
    $readmemh({folder, "records.hex"}, record_memory);
    $readmemh({folder, "stream.hex"}, word_memory);
    $readmemh({folder, "latents.hex"}, expected_memory);

    record_total = int'(summary[0]);
    word_total = int'(summary[1]);
    output_total = int'(summary[2]);
    latent_count = int'(summary[6]);
    stream_total = int'(summary[7]);
    note($sformatf("case %s: %0d records, %0d stream words, %0d output words, %0d useful passes, %0d misses,",
                   name, summary[0], summary[1], summary[2], summary[3], summary[4]));
    note($sformatf("case %s: %0d latents, LATENT_COUNT %0d, %0d streams", name, summary[5], summary[6], summary[7]));

    // Check the files against each other
    if (summary[7] === '1 || summary[0] === '1) begin
      fail($sformatf("case %s: summary.hex missing or short", name));
      finish_run();
    end
    if (record_total < 1 || record_total > MAX_RECORDS - 1 || word_total < 2 || word_total > MAX_WORDS - 1 ||
        output_total < 1 || output_total > MAX_OUTPUTS - 1 || stream_total < 1 || latent_count < 1 ||
        latent_count >= (1 << LATENT_COUNT_BITS)) begin
      fail($sformatf("case %s: counts out of range", name));
      finish_run();
    end
    if (record_memory[record_total - 1] === '1 || record_memory[record_total] !== '1)
      fail($sformatf("case %s: records.hex does not hold %0d records", name, record_total));
    if (word_memory[word_total - 1] === '1 || word_memory[word_total] !== '1)
      fail($sformatf("case %s: stream.hex does not hold %0d words", name, word_total));
    if (expected_memory[output_total - 1] === '1 || expected_memory[output_total] !== '1)
      fail($sformatf("case %s: latents.hex does not hold %0d words", name, output_total));
    words_per_stream = (latent_count + 7) / 8;
    if (int'(summary[5]) != record_total || record_total != latent_count * stream_total ||
        output_total != words_per_stream * stream_total || summary[3] != summary[4] + summary[5])
      fail($sformatf("case %s: summary counts disagree", name));
    if (!word_memory[word_total - 1][64])
      fail($sformatf("case %s: the last stream word has no tlast", name));
    for (int i = 0; i < output_total; i++) begin
      if (expected_memory[i][64] != ((i % words_per_stream) == words_per_stream - 1))
        fail($sformatf("case %s: latent_last of expected word %0d", name, i));
    end
    if (latent_count % 8 != 0)
      for (int s = 0; s < stream_total; s++)
        if ((expected_memory[(s + 1) * words_per_stream - 1][63:0] >> (8 * (latent_count % 8))) != '0)
          fail($sformatf("case %s: stream %0d last word is not padded with zero bytes", name, s));

    // Recount the misses from the window rule and the expected symbols
    misses = 0;
    missed = 0;
    for (int n = 0; n < record_total && n < latent_count * stream_total; n++) begin
      int word;
      int position;
      logic [7:0] symbol;
      int latent_misses;
      word = (n / latent_count) * words_per_stream + (n % latent_count) / 8;
      position = (n % latent_count) % 8;
      symbol = expected_memory[word][8 * position +: 8] ^ 8'h80;
      latent_misses = window_misses(record_memory[n][127:0], int'(symbol));
      misses += latent_misses;
      if (latent_misses > 0)
        missed++;
    end
    window_missed_latents = missed;
    note($sformatf("case %s: %0d of %0d latents miss their first window (%0d%%), %0d misses from the window rule",
                   name, missed, record_total, missed * 100 / record_total, misses));
    if (misses != int'(summary[4]))
      fail($sformatf("case %s: summary gives %0d misses, the window rule %0d", name, summary[4], misses));
  endtask

  // Traffic
  task automatic start_case();
    abort_traffic = 1'b0;
    output_index = 0;
    record_transfers = 0;
    word_transfers = 0;
    first_record_cycle = -1;
    first_word_cycle = -1;
    first_valid_cycle = -1;
    last_output_cycle = -1;
  endtask

  // Offer records until the monitor has counted the given number of transfers
  task automatic drive_records(int last, int gap_pct, bit immediate = 1'b0);
    int offered;
    int waiting;
    offered = -1;
    waiting = 0;
    if (!immediate)
      clk_align();
    while (!abort_traffic) begin
      if (offered >= 0 && record_transfers > offered)
        offered = -1;
      if (record_transfers >= last)
        break;
      if (offered < 0) begin
        if (gap_pct > 0 && $urandom_range(99) < gap_pct) begin
          param_valid = 1'b0;
          param_data = noise128();
          param_last = 1'($urandom);
        end else begin
          offered = record_transfers;
          param_valid = 1'b1;
          param_data = record_memory[offered][127:0];
          param_last = record_memory[offered][128];
          waiting = 0;
        end
      end else if (waiting++ > STALL_LIMIT) begin
        fail($sformatf("record %0d not taken for %0d cycles", offered, STALL_LIMIT));
        break;
      end
      clk_align();
    end
    if (!abort_traffic) begin
      param_valid = 1'b0;
      param_data = noise128();
      param_last = 1'b0;
    end
  endtask

  task automatic drive_words(int last, int gap_pct, bit immediate = 1'b0);
    int offered;
    int waiting;
    offered = -1;
    waiting = 0;
    if (!immediate)
      clk_align();
    while (!abort_traffic) begin
      if (offered >= 0 && word_transfers > offered)
        offered = -1;
      if (word_transfers >= last)
        break;
      if (offered < 0) begin
        if (gap_pct > 0 && $urandom_range(99) < gap_pct) begin
          bs_tvalid = 1'b0;
          bs_tdata = noise64();
          bs_tlast = 1'($urandom);
        end else begin
          offered = word_transfers;
          bs_tvalid = 1'b1;
          bs_tdata = word_memory[offered][63:0];
          bs_tlast = word_memory[offered][64];
          waiting = 0;
        end
      end else if (waiting++ > STALL_LIMIT) begin
        fail($sformatf("bitstream word %0d not taken for %0d cycles", offered, STALL_LIMIT));
        break;
      end
      clk_align();
    end
    if (!abort_traffic) begin
      bs_tvalid = 1'b0;
      bs_tdata = noise64();
      bs_tlast = 1'b0;
    end
  endtask

  task automatic drain_outputs(int ready_pct, bit immediate = 1'b0);
    int seen;
    int waiting;
    seen = output_index;
    waiting = 0;
    if (!immediate)
      clk_align();
    while (output_index < output_total && !abort_traffic) begin
      latent_ready = ($urandom_range(99) < ready_pct);
      clk_align();
      if (output_index != seen) begin
        seen = output_index;
        waiting = 0;
      end else if (waiting++ > STALL_LIMIT) begin
        fail($sformatf("no output word for %0d cycles after word %0d", STALL_LIMIT, output_index));
        break;
      end
    end
    if (!abort_traffic)
      latent_ready = 1'b1;
  endtask

  task automatic run_traffic(int param_gap, int word_gap, int ready_pct, int word_delay, bit immediate = 1'b0);
    fork
      drive_records(record_total, param_gap, immediate);
      begin
        if (word_delay > 0) begin
          wait (record_transfers > 0 || abort_traffic);
          repeat (word_delay) @(posedge clk);
        end
        drive_words(word_total, word_gap, immediate && word_delay == 0);
      end
      drain_outputs(ready_pct, immediate);
    join
  endtask

  // Poll STATUS until the block is idle with the expected stream count
  // A decoder that has already started the next stream and waits for its word 0 may read STREAM_ACTIVE as 1
  function automatic bit status_idle(logic [31:0] status);
    return (status & ~32'h1) === (STATUS_IDLE | (32'(streams_done) << 16));
  endfunction

  task automatic wait_idle();
    logic [31:0] status;
    int poll;
    for (poll = 0; poll < 100; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status_idle(status))
        break;
      repeat (4) @(posedge apb_pclk);
    end
    if (poll == 100)
      fail($sformatf("block not idle: STATUS %h, expected %h", status, STATUS_IDLE | (32'(streams_done) << 16)));
    else if (status[0])
      note("STREAM_ACTIVE reads 1 with no stream word left");
  endtask

  task automatic read_counters();
    for (int i = 0; i < 8; i++)
      reg_read(ADDRESS_CYCLES + 12'(4 * i), counter[i]);
    note($sformatf("counters: CYCLES %0d ISSUED %0d USEFUL %0d DROPPED %0d HELD %0d STARVED %0d MISSES %0d LATENTS %0d",
                   counter[CYCLES], counter[ISSUED], counter[USEFUL], counter[DROPPED], counter[HELD],
                   counter[STARVED], counter[MISSES], counter[LATENTS]));
  endtask

  // Stop the counters, then check them against each other and the summary
  task automatic check_counters(input bit print_rate, input bit require_rate);
    longint covered;
    longint judged;
    real rate;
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
    if (longint'(counter[CYCLES]) < covered)
      fail("CYCLES is below USEFUL + HELD + STARVED");
    if (counter[USEFUL] !== summary[3])
      fail($sformatf("USEFUL %0d, reference %0d", counter[USEFUL], summary[3]));
    if (counter[MISSES] !== summary[4])
      fail($sformatf("MISSES %0d, reference %0d", counter[MISSES], summary[4]));
    if (counter[LATENTS] !== summary[5])
      fail($sformatf("LATENTS %0d, reference %0d", counter[LATENTS], summary[5]));

    judged = longint'(counter[CYCLES]) - longint'(counter[HELD]) - longint'(counter[STARVED]);
    if (judged <= 0) begin
      fail("no cycle left to judge the pass rate");
      rate = 0.0;
    end else begin
      rate = 100.0 * real'(counter[USEFUL]) / real'(judged);
    end
    if (print_rate)
      $display("FIGURE pass_rate_pct %0.2f", rate);
    note($sformatf("pass rate %0.2f%%: %0d useful passes in %0d cycles that are neither held nor starved", rate,
                   counter[USEFUL], judged));
    if (require_rate && longint'(counter[USEFUL]) < judged)
      fail($sformatf("pass rate %0.2f%% is below 100%%", rate));
    reg_read(ADDRESS_STATUS, value);
    if (!status_idle(value))
      fail($sformatf("STATUS %h when idle, expected %h", value, STATUS_IDLE | (32'(streams_done) << 16)));
  endtask

  // Allow each pass of the case a full miss penalty, and more under back-pressure
  task automatic extend_watchdog(int stall_pct);
    int limit;
    limit = cycle + 20000 + int'(summary[3]) * (40 + stall_pct) + record_total * 2;
    if (limit > watchdog_cycles)
      watchdog_cycles = limit;
  endtask

  // Decode the loaded case from the start of its traffic to the counter check
  task automatic decode_case(int param_gap, int word_gap, int ready_pct, int word_delay, bit print_rate,
                             bit require_rate);
    extend_watchdog(100 - ready_pct);
    start_case();
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
    reg_write(ADDRESS_CTRL, RUN | CLEAR);
    note($sformatf("decode %s", case_name));
    run_traffic(param_gap, word_gap, ready_pct, word_delay);
    note($sformatf("%s: %0d records, %0d words in, %0d output words checked", case_name, record_transfers,
                   word_transfers, output_index));
    streams_done += stream_total;
    wait_idle();
    check_counters(print_rate, require_rate);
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

  // Runs
  task automatic test_workload();
    watchdog_cycles = 60000;
    load_case("workload");
    decode_case(0, 0, 100, 0, 1'b1, 1'b1);
    $display("FIGURE cycles %0d", last_output_cycle - first_record_cycle + 1);
    check_quiet(50);
  endtask

  task automatic test_stress();
    watchdog_cycles = 80000;
    load_case("stress");
    if (window_missed_latents * 100 < 30 * record_total)
      fail($sformatf("stress case misses on only %0d of %0d latents", window_missed_latents, record_total));
    decode_case(25, 25, 50, 0, 1'b1, 1'b1);
    check_quiet(50);
  endtask

  task automatic test_single_case(string name, int param_gap, int word_gap, int ready_pct, bit print_rate);
    watchdog_cycles = 40000;
    load_case(name);
    decode_case(param_gap, word_gap, ready_pct, 0, print_rate, 1'b0);
    check_quiet(50);
  endtask

  // Check the three core ports open again after a reset and that the fresh case decodes
  task automatic decode_after_reset(int release_cycle);
    load_case("small");
    start_case();
    issued_before_run = 1'b1;
    fork
      run_traffic(0, 0, 100, 0, 1'b1);
      begin
        apb_access(1'b1, ADDRESS_LATENT_COUNT, 32'(latent_count), 1'b1);
        if (apb_dropped || (apb_error && apb_cycles != 1))
          fail($sformatf("first APB access after the reset: dropped %b error %b in %0d cycles", apb_dropped,
                         apb_error, apb_cycles));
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
    check_counters(1'b0, 1'b0);
    issued_before_run = 1'b0;
  endtask

  // Start the small case and stop it with a reset at a random point
  task automatic interrupt_small_case(bit apb, real core_ns, real apb_ns, output int release_cycle);
    int delay;
    load_case("small");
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
        #(random_offset(clk_period_ns));
        if (apb)
          apb_presetn = 1'b0;
        assert_core_reset();
        fork
          begin
            #(core_ns - 0.001);
            rst_n = 1'b1;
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

  task automatic test_reset_core();
    logic [31:0] value;
    int release_cycle;
    watchdog_cycles = 40000;

    // Access every kind of register while the core is held in reset
    note("APB accesses during a core reset");
    reg_write(ADDRESS_LATENT_COUNT, 32'h55);
    reg_write(ADDRESS_CTRL, RUN);
    @(posedge clk);
    #(random_offset(clk_period_ns));
    assert_core_reset();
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
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT reads %h after the core reset", value));
    reg_expect(ADDRESS_CTRL, '0, "CTRL after the core reset");

    // Reset at the minimum length in mid-traffic, three times
    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset in mid-traffic, round %0d", round));
      interrupt_small_case(1'b0, 4.0 * clk_period_ns, 0.0, release_cycle);
      if (round < 2) begin
        repeat ($urandom_range(30)) @(posedge clk);
        reg_read_settled(ADDRESS_LATENT_COUNT, value);
        if (value !== '0)
          fail($sformatf("LATENT_COUNT reads %h after the core reset", value));
      end
    end

    // Offer a transfer on every port and an APB access in the first cycle after the reset
    note("fresh small case from the first cycle after the reset");
    decode_after_reset(release_cycle);
    check_quiet(50);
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
    watchdog_cycles = 90000;
    load_case("stress");
    start_case();
    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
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

        // Reset in each cycle of an access, with accesses that change nothing
        for (int position = 0; position <= length + 2; position++) begin
          case (position % 4)
            0: interrupt_access(1'b0, ADDRESS_LATENT_COUNT, '0, position);
            1: interrupt_access(1'b1, ADDRESS_LATENT_COUNT, 32'(latent_count), position);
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
    note($sformatf("%s: %0d records, %0d words in, %0d output words checked", case_name, record_transfers,
                   word_transfers, output_index));
    streams_done += stream_total;
    wait_idle();
    check_counters(1'b0, 1'b1);
    check_quiet(50);

    // Interrupt writes of new values on the idle block and look for a replayed write
    note("APB reset sweep with writes of new values");
    previous = 32'(latent_count);
    for (int position = 0; position <= length + 2; position++) begin
      logic [31:0] interrupted;
      logic [31:0] written;
      interrupted = 32'h10000 + 32'(position * 16 + 1);
      written = 32'h20000 + 32'(position * 16 + 2);
      interrupt_access(1'b1, ADDRESS_LATENT_COUNT, interrupted, position);
      apb_access(1'b0, ADDRESS_LATENT_COUNT, '0, 1'b1);
      value = apb_data;
      if (apb_dropped || apb_error)
        fail($sformatf("first access after an APB reset in cycle %0d: error %b", position, apb_error));
      else if (value !== previous && value !== interrupted)
        fail($sformatf("LATENT_COUNT %h after a write of %h was interrupted in cycle %0d", value, interrupted,
                       position));
      reg_write(ADDRESS_LATENT_COUNT, written);
      repeat (10) @(posedge apb_pclk);
      reg_expect(ADDRESS_LATENT_COUNT, written, "LATENT_COUNT after an interrupted write and a new one");
      previous = written;
    end
  endtask

  // Assert rst_n in a given core cycle of an APB access and check how the access ends
  task automatic reset_during_access(bit write, int reset_cycle, logic [31:0] loaded);
    real offset;
    realtime started;
    realtime asserted;
    realtime completed;
    realtime deadline;
    logic [31:0] value;
    bit ready_at_assertion;
    offset = random_offset(clk_period_ns);
    ready_at_assertion = 1'b0;
    apb_align();
    started = $realtime - APB_SKEW_NS;
    asserted = started;
    fork
      apb_access(write, ADDRESS_LATENT_COUNT, 32'h0ABCD, 1'b1);
      begin
        repeat (reset_cycle) @(posedge clk);
        #(offset);
        asserted = $realtime;
        ready_at_assertion = apb_pready;
        assert_core_reset();
        #(4.0 * clk_period_ns - 0.001);
        rst_n = 1'b1;
      end
    join
    completed = apb_completed_time;

    // A pending access ends with an error by the second APB edge after the assertion, which allows a registered pready
    deadline = asserted + 2.0 * APB_PERIOD_NS;
    if (deadline < started + 2.0 * APB_PERIOD_NS)
      deadline = started + 2.0 * APB_PERIOD_NS;
    if (apb_dropped) begin
      fail("access dropped by a core reset");
    end else if (completed > asserted && !ready_at_assertion) begin
      if (!apb_error || (!write && apb_data !== '0))
        fail($sformatf("access pending at a core reset in cycle %0d ends with error %b data %h", reset_cycle,
                       apb_error, apb_data));
      if (completed > deadline + 0.01)
        fail($sformatf("access pending at a core reset in cycle %0d ends %0.3f ns after it", reset_cycle,
                       completed - asserted));
    end else if (completed > asserted && apb_error) begin
      if (!write && apb_data !== '0)
        fail($sformatf("error response with data %h to an access ending at a core reset", apb_data));
    end else if (apb_error || (!write && apb_data !== loaded)) begin
      fail($sformatf("access done before a core reset in cycle %0d: error %b data %h", reset_cycle, apb_error,
                     apb_data));
    end

    // A replayed write would show up here
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT %h after a core reset in cycle %0d of an access", value, reset_cycle));
  endtask

  task automatic test_reset_both();
    int release_cycle;
    int length;
    logic [31:0] value;
    watchdog_cycles = 150000;

    // Both resets together in mid-traffic, with three release orders
    note("both resets together in mid-traffic, released together");
    interrupt_small_case(1'b1, 2.0 * APB_PERIOD_NS, 2.0 * APB_PERIOD_NS, release_cycle);
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT reads %h after both resets", value));
    note("both resets together, rst_n released first");
    interrupt_small_case(1'b1, 4.0 * clk_period_ns, 2.0 * APB_PERIOD_NS, release_cycle);
    reg_read_settled(ADDRESS_LATENT_COUNT, value);
    if (value !== '0)
      fail($sformatf("LATENT_COUNT reads %h after both resets", value));
    note("both resets together, apb_presetn released first");
    interrupt_small_case(1'b1, 3.0 * APB_PERIOD_NS, 2.0 * APB_PERIOD_NS, release_cycle);
    decode_after_reset(release_cycle);
    check_quiet(50);

    // Assert rst_n in each core cycle of a core register access
    reg_write(ADDRESS_LATENT_COUNT, 32'h345);
    reg_read(ADDRESS_LATENT_COUNT, value);
    length = access_clk_cycles + 2 * $rtoi(APB_PERIOD_NS / clk_period_ns);
    note($sformatf("core reset in each of %0d core cycles of an APB access", length));
    for (int position = 0; position < length; position++) begin
      if (position % 2 == 1)
        reg_write(ADDRESS_LATENT_COUNT, 32'h345);
      reset_during_access(position % 2 == 0, position, 32'h345);
    end
    repeat (10) @(posedge apb_pclk);
    reg_expect(ADDRESS_LATENT_COUNT, '0, "LATENT_COUNT after the sweep");

    // Decode again after the sweep
    note("small case after the sweep");
    load_case("small");
    streams_done = 0;
    decode_case(0, 0, 100, 0, 1'b0, 1'b0);
    check_quiet(50);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] frozen;
    logic [11:0] unmapped [10];
    watchdog_cycles = 40000;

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

    // RW bits and widths
    note("read-write bits");
    reg_write(ADDRESS_LATENT_COUNT, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h000F_FFFF, "LATENT_COUNT width");
    reg_write(ADDRESS_LATENT_COUNT, 32'hFFFA_5A5A);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h000A_5A5A, "LATENT_COUNT pattern");
    reg_write(ADDRESS_LATENT_COUNT, 32'h0005_A5A5);
    reg_expect(ADDRESS_LATENT_COUNT, 32'h0005_A5A5, "LATENT_COUNT pattern");
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFC);
    reg_expect(ADDRESS_CTRL, '0, "CTRL unused bits");
    reg_write(ADDRESS_LATENT_COUNT, '0);
    reg_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDRESS_CTRL, RUN, "CTRL with RUN and CLEAR written");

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

    // Traffic with RUN at 0 starts no stream
    load_case("small");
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
    reg_expect(ADDRESS_STATUS, 32'h0000_0008, "STATUS with records and words held and RUN at 0");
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
      if ((value & ~32'h1) == 32'h0001_0006)
        break;
    end
    if ((value & ~32'h1) !== 32'h0001_0006)
      fail($sformatf("STATUS %h after the stream ends with its output held", value));
    note("drain the output");
    drain_outputs(40);
    streams_done = stream_total;
    wait_idle();
    issued_before_run = 1'b1;
    check_counters(1'b0, 1'b0);
    issued_before_run = 1'b0;

    // CLEAR leaves STREAMS_DONE alone
    reg_write(ADDRESS_CTRL, CLEAR);
    for (int i = 0; i < 8; i++)
      reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter after CLEAR");
    reg_read(ADDRESS_STATUS, value);
    if (!status_idle(value))
      fail($sformatf("STATUS %h after CLEAR", value));
    check_quiet(50);
  endtask

  task automatic test_streams();
    logic [31:0] value;
    watchdog_cycles = 40000;
    load_case("streams");

    note("back-to-back streams");
    decode_case(10, 10, 80, 0, 1'b0, 1'b0);
    check_quiet(20);

    note("late bitstream: records first, words 300 cycles later");
    decode_case(0, 0, 100, 300, 1'b0, 1'b0);
    check_quiet(20);

    // RUN at 0 lets the stream in progress finish and starts no other
    note("RUN cleared inside the first stream, after a core reset");
    @(posedge clk);
    #(random_offset(clk_period_ns));
    assert_core_reset();
    #(4.0 * clk_period_ns - 0.001);
    rst_n = 1'b1;
    start_case();
    reg_write_settled(ADDRESS_LATENT_COUNT, 32'(latent_count));
    drive_words(word_total, 0);
    repeat (100) @(posedge clk);
    reg_expect(ADDRESS_STATUS, 32'hA | (32'(streams_done) << 16), "STATUS with words waiting and RUN at 0");
    reg_write(ADDRESS_CTRL, RUN);
    fork
      drive_records(record_total, 90);
      begin
        reg_write(ADDRESS_CTRL, '0);
        wait (output_index >= words_per_stream);
        latent_ready = 1'b1;
        repeat (300) @(posedge clk);
        reg_read(ADDRESS_STATUS, value);
        if (value[31:16] != 16'(streams_done + 1) || value[0] !== 1'b0)
          fail($sformatf("STATUS %h after RUN was cleared inside a stream", value));
        if (output_index != words_per_stream)
          fail($sformatf("%0d output words after RUN was cleared, expected %0d", output_index, words_per_stream));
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
    watchdog_cycles = 20000;
    load_case("single");
    if (summary[4] != '0)
      fail("the single case misses its first window");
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
    check_counters(1'b0, 1'b0);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.741;
    clk_skew_ns = clk_period_ns / 4.0;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    void'($urandom(seed));
    $display("[0] %s: seed %0d, clk period %0.3f ns, cases in %s", test_name, seed, clk_period_ns, case_root);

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
      "edges": test_single_case("edges", 10, 10, 70, 1'b0);
      "malformed": test_single_case("malformed", 10, 10, 70, 1'b0);
      "short_groups": test_single_case("short_groups", 0, 0, 100, 1'b1);
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
