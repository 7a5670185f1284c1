--- a/tb/edec_tb.sv
+++ b/tb/edec_tb.sv
@@ -49,6 +49,15 @@
   // Words that the output side may read ahead of the port: the drain read, the drain register, the port register
   localparam int DRAIN_AHEAD = 3;
 
+  // rANS states, each used by every fourth latent
+  localparam int STATES = 4;
+
+  // Clear sweep: apb_pclk edges from the reference edge to the access, clk cycles that the last record moves
+  // over, and apb_pclk edges that the chosen phase keeps clear of a clk edge
+  localparam int PROBE_EDGES = 3;
+  localparam int PROBE_SHIFTS = 256;
+  localparam int PHASE_EDGES = 24;
+
   // Two streams of 969 latents make 244 output words, and the last latent of each starts a word of its own.
   // With the output held, 16 SRAM words stay free until the last latent is written and fewer remain after it,
   // so every latent passes the compare stage before the array holds.
@@ -71,6 +80,8 @@
   localparam logic [31:0] BITSTREAM_EMPTY = 32'h4;
   localparam logic [31:0] OUTPUT_EMPTY = 32'h8;
   localparam logic [31:0] COUNT_PENDING = 32'h10;
+  localparam logic [31:0] OVERREAD = 32'h20;
+  localparam logic [31:0] ONE_STREAM_DONE = 32'h0001_0000;
 
   // Counter order in the register map, from CYCLES at 0x010
   localparam int CYCLES = 0;
@@ -189,6 +200,7 @@
   int stream_record_end [MAX_STREAMS];
   int stream_word_end [MAX_STREAMS];
   int stream_output_end [MAX_STREAMS];
+  bit stream_whole [MAX_STREAMS];
   int record_total;
   int word_total;
   int output_total;
@@ -200,6 +212,7 @@
   longint plan_cost;
   longint padded_stream_cost;
   bit plan_short_groups;
+  bit plan_overreads;
   int shortest_group;
   int stall_limit = STALL_BASE;
 
@@ -229,6 +242,7 @@
   int first_valid_cycle = -1;
   int last_output_cycle = -1;
   int streams_done = 0;
+  bit overread = 1'b0;
   bit held_word_valid = 1'b0;
   logic [64:0] held_word;
 
@@ -462,6 +476,10 @@
     apb_penable = 1'b0;
     apb_paddr = 12'($urandom);
     apb_pwdata = $urandom;
+
+    // Follow a clear that the core took
+    if (write && !apb_dropped && !apb_error && address[11:2] == ADDRESS_CTRL[11:2] && (value & CLEAR) != '0)
+      clear_status();
   endtask
 
   task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
@@ -537,6 +555,12 @@
     reg_access_settled(1'b0, address, '0, value);
   endtask
 
+  // Follow a clear or a core reset in the model of STATUS
+  function automatic void clear_status();
+    streams_done = 0;
+    overread = 1'b0;
+  endfunction
+
   // Resets
   task automatic check_core_ports_closed(string when);
     if (param_ready !== 1'b0 || bs_tready !== 1'b0 || latent_valid !== 1'b0)
@@ -548,7 +572,7 @@
     rst_n = 1'b0;
     #0.001;
     check_core_ports_closed("at core reset assertion");
-    streams_done = 0;
+    clear_status();
   endtask
 
   task automatic assert_apb_reset();
@@ -584,7 +608,7 @@
     clk_align();
     rst_n = 1'b1;
     repeat (4) @(posedge apb_pclk);
-    streams_done = 0;
+    clear_status();
     reg_read_settled(ADDRESS_CTRL, value);
     if (value !== '0)
       fail($sformatf("CTRL reads %h after the initial reset", value));
@@ -789,6 +813,7 @@
     expect_latents = 0;
     plan_cost = 0;
     padded_stream_cost = 0;
+    plan_overreads = 1'b0;
     clear_shaping();
   endfunction
 
@@ -873,6 +898,7 @@
     stream_record_end[stream_total] = record_total;
     stream_word_end[stream_total] = word_total;
     stream_output_end[stream_total] = output_total;
+    stream_whole[stream_total] = latents == case_stream_latents[s] && padding == 0;
     if (stream_total == 0) begin
       latent_count = latents;
       plan_name = case_name;
@@ -924,9 +950,66 @@
     stream_record_end[stream_total] = record_total;
     stream_word_end[stream_total] = word_total;
     stream_output_end[stream_total] = output_total;
+    stream_whole[stream_total] = stream_whole[p];
     stream_total++;
   endfunction
 
+  // A record whose first window holds symbol 0, with all weight on component 0 and its mean at the bottom
+  function automatic logic [127:0] low_record();
+    logic [127:0] record;
+    record = noise128();
+    record[35:0] = {24'd0, 12'd4095};
+    record[51:36] = 16'h8000;
+    return record;
+  endfunction
+
+  // Append latents past the end of the last stream of the plan, which then reads beyond its bs_tlast word
+  // A whole stream leaves every state at 65,536. Slot 0 then decodes symbol 0 in any record, and its frequency,
+  // below 65,536, renormalizes with a halfword of zero, from the unused end of the tlast word or from past it.
+  // So the first latent past the end on each state decodes -128, and four of them read past the tlast word.
+  function automatic void plan_add_overread(int extra, bit low);
+    int s;
+    int position;
+    logic [127:0] record;
+    s = stream_total - 1;
+    if (s < 0 || !stream_whole[s] || extra < 1 || extra > STATES || record_total + extra >= MAX_RECORDS ||
+        output_total + 1 >= MAX_OUTPUTS) begin
+      fail($sformatf("plan: %0d latents past the end need a whole stream ahead of them", extra));
+      return;
+    end
+    for (int j = 0; j < extra; j++) begin
+      record = low ? low_record() : noise128();
+      record_memory[record_total] = {1'b0, record};
+      record_misses[record_total] = window_misses(record, 0);
+
+      // Start a word of its own, or fill the stream's last word
+      position = stream_latents[s] % 8;
+      if (position == 0) begin
+        expected_memory[output_total - 1][64] = 1'b0;
+        expected_memory[output_total] = {1'b1, 64'd0};
+        output_cost[output_total] = 0;
+        output_latents[output_total] = 0;
+        output_total++;
+      end
+      expected_memory[output_total - 1][8 * position +: 8] = 8'h80;
+      output_cost[output_total - 1] += 1 + MISS_CYCLES * record_misses[record_total];
+      output_latents[output_total - 1]++;
+
+      expect_latents++;
+      expect_misses += longint'(record_misses[record_total]);
+      expect_useful += 1 + longint'(record_misses[record_total]);
+      plan_cost += 1 + MISS_CYCLES * record_misses[record_total];
+      stream_latents[s]++;
+      record_total++;
+    end
+    stream_record_end[s] = record_total;
+    stream_output_end[s] = output_total;
+    stream_whole[s] = 1'b0;
+    if (s == 0)
+      latent_count = stream_latents[0];
+    plan_overreads = 1'b1;
+  endfunction
+
   function automatic void plan_full_case();
     plan_clear();
     for (int s = 0; s < case_stream_total; s++)
@@ -1257,9 +1340,9 @@
     join
   endtask
 
-  // Poll STATUS until the block is idle with the expected stream count
+  // Poll STATUS until the block is idle with the expected stream count and flag
   function automatic logic [31:0] idle_status();
-    return STATUS_IDLE | (32'(streams_done) << 16);
+    return STATUS_IDLE | (overread ? OVERREAD : '0) | (32'(streams_done) << 16);
   endfunction
 
   task automatic wait_idle();
@@ -1365,6 +1448,8 @@
     note($sformatf("%s: %0d records, %0d words in, %0d output words checked", plan_name, record_transfers,
                    word_transfers, output_index));
     streams_done += stream_total;
+    if (plan_overreads)
+      overread = 1'b1;
     wait_idle();
     check_counters(print_rate, require_rate, !plan_short_groups);
   endtask
@@ -1417,7 +1502,9 @@
   endtask
 
   // Start the small case and stop it with a reset at a random point
-  task automatic interrupt_small_case(bit apb, real core_ns, real apb_ns, output int release_cycle, input real lead_ns = 0.0);
+  // With keep_status, RUN is written without CLEAR, so the reset finds STATUS as the cases before left it.
+  task automatic interrupt_small_case(bit apb, real core_ns, real apb_ns, output int release_cycle, input real lead_ns = 0.0,
+                                      input bit keep_status = 1'b0);
     int delay;
     load_case("small", 1'b1);
     plan_full_case();
@@ -1425,8 +1512,10 @@
     plan_watchdog(50);
     start_case();
     reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
-    reg_write(ADDRESS_CTRL, RUN | CLEAR);
-    delay = $urandom_range(40, 260);
+    reg_write(ADDRESS_CTRL, keep_status ? RUN : RUN | CLEAR);
+
+    // Reset within 80 cycles of the first record when STATUS is kept, before 64 records and their gaps are in
+    delay = keep_status ? $urandom_range(40, 80) : $urandom_range(40, 260);
     fork
       run_traffic(20, 20, 50, 0);
       begin
@@ -1434,6 +1523,8 @@
         repeat (delay) @(posedge clk);
         note($sformatf("reset with %0d records, %0d words in and %0d output words out", record_transfers,
                        word_transfers, output_index));
+        if (keep_status && output_index >= output_total)
+          fail("core reset after the stream has ended, not in mid-traffic");
         abort_traffic = 1'b1;
         @(posedge clk);
         if (lead_ns > 0.0)
@@ -1558,9 +1649,9 @@
         fail($sformatf("plan: output word %0d equals the last word", i));
     plan_watchdog(100);
     start_case();
-    base = streams_done;
     reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
     reg_write(ADDRESS_CTRL, RUN | CLEAR);
+    base = streams_done;
     latent_ready = 1'b0;
     fork
       drive_records(record_total, 0);
@@ -1642,13 +1733,27 @@
     settle_core_reset(core_release_time, '0, 1'b0, "count and flag after the core reset");
     reg_expect(ADDRESS_CTRL, '0, "CTRL after the core reset");
 
+    // Set OVERREAD and count a stream, which the first reset in mid-traffic must clear
+    note("small case with 4 latents past its end, leaving OVERREAD set and one stream counted");
+    load_case("small", 1'b1);
+    plan_clear();
+    plan_add_stream(0, case_latent_count);
+    plan_add_overread(STATES, 1'b0);
+    plan_finish();
+    decode_plan(0, 0, 100, 0, 1'b0, 1'b0);
+    check_quiet(20);
+
     // Reset at the minimum length in mid-traffic, three times
     for (int round = 0; round < 3; round++) begin
+      string what;
+      what = "count and flag after a core reset in mid-traffic";
+      if (round == 0)
+        what = "STATUS after a core reset in mid-traffic with OVERREAD and STREAMS_DONE set";
       note($sformatf("core reset in mid-traffic, round %0d", round));
-      interrupt_small_case(1'b0, core_reset_ns, 0.0, release_cycle);
+      interrupt_small_case(1'b0, core_reset_ns, 0.0, release_cycle, 0.0, round == 0);
       if (round < 2) begin
         repeat ($urandom_range(30)) @(posedge clk);
-        settle_core_reset(core_release_time, '0, 1'b0, "count and flag after a core reset in mid-traffic");
+        settle_core_reset(core_release_time, '0, 1'b0, what);
       end
     end
 
@@ -2214,16 +2319,42 @@
     check_counters(1'b0, 1'b0, 1'b0);
     issued_before_run = 1'b0;
 
-    // CLEAR leaves STREAMS_DONE alone
+    // Clear STREAMS_DONE with a count pending, which stays
+    note("CLEAR with one stream counted and a count pending");
+    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
+    reg_expect(ADDRESS_STATUS, idle_status() | COUNT_PENDING, "STATUS with one stream counted and a count pending");
     reg_write(ADDRESS_CTRL, CLEAR);
     for (int i = 0; i < 8; i++)
       reg_expect(ADDRESS_CYCLES + 12'(4 * i), '0, "counter after CLEAR");
     reg_read(ADDRESS_STATUS, value);
-    if (value !== idle_status())
-      fail($sformatf("STATUS %h after CLEAR", value));
+    if (value !== (idle_status() | COUNT_PENDING))
+      fail($sformatf("STATUS %h after CLEAR, expected %h", value, idle_status() | COUNT_PENDING));
+    reg_expect(ADDRESS_LATENT_COUNT, 32'(latent_count), "LATENT_COUNT after CLEAR");
     check_quiet(50);
 
+    // Count again from zero, with the stream taking the pending count
+    note("stream after CLEAR, counted from zero");
+    plan_full_case();
+    plan_finish();
+    plan_watchdog(100);
+    start_case();
+    reg_write(ADDRESS_CTRL, RUN);
+    run_traffic(0, 0, 100, 0);
+    streams_done += stream_total;
+    wait_idle();
+    check_counters(1'b0, 1'b0, !plan_short_groups);
+
+    // Clear with RUN set, which CTRL keeps
+    reg_write(ADDRESS_CTRL, RUN | CLEAR);
+    reg_expect(ADDRESS_STATUS, idle_status(), "STATUS after CLEAR with RUN set");
+    reg_expect(ADDRESS_CTRL, RUN, "CTRL after CLEAR with RUN set");
+    reg_write(ADDRESS_CTRL, '0);
+    check_quiet(20);
+
     test_count_schedule();
+
+    note("CTRL.CLEAR against the end of a stream, swept over clk cycles");
+    sweep_clear(1'b0);
   endtask
 
 
@@ -2250,7 +2381,6 @@
     plan_finish();
     plan_watchdog(100);
     start_case();
-    base = streams_done;
     each_streams = 0;
     for (int i = 0; i < case_count_steps && case_counts[i][63:60] != 4'd3; i++)
       if (case_counts[i][63:60] == 4'd2 && case_counts[i][51:20] != '0)
@@ -2262,6 +2392,7 @@
 
     // RUN stays 0 until the first count is pending, so passes are issued before the counters run
     reg_write(ADDRESS_CTRL, CLEAR);
+    base = streams_done;
     issued_before_run = 1'b1;
     started = 0;
     each = 1'b0;
@@ -2516,6 +2647,305 @@
     plan_finish();
     decode_plan(10, 10, 70, 0, 1'b0, 1'b0);
     check_quiet(50);
+
+    test_overread();
+    note("CTRL.CLEAR against a renormalization past the tlast word, swept over clk cycles");
+    sweep_clear(1'b1);
+  endtask
+
+  // A stream that reads past its tlast word sets OVERREAD, which stays set until CLEAR
+  task automatic test_overread();
+    note("malformed stream: the malformed case with 4 latents past its end, random records for them");
+    load_case("malformed", 1'b1);
+    plan_clear();
+    plan_add_stream(0, case_latent_count);
+    plan_add_overread(STATES, 1'b0);
+    plan_finish();
+    decode_plan(10, 10, 70, 0, 1'b0, 1'b0);
+    check_quiet(50);
+
+    // Check the flag after an APB reset
+    note("APB reset with OVERREAD set");
+    pulse_apb_reset(2.0 * APB_PERIOD_NS);
+    reg_expect(ADDRESS_STATUS, idle_status(), "STATUS with OVERREAD set after an APB reset");
+
+    // Check it after a well-formed stream decoded without CLEAR
+    note("well-formed stream with OVERREAD set, RUN written without CLEAR");
+    load_case("small", 1'b1);
+    plan_full_case();
+    plan_finish();
+    plan_watchdog(100);
+    start_case();
+    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
+    reg_write(ADDRESS_CTRL, RUN);
+    run_traffic(10, 10, 70, 0);
+    note($sformatf("%s: %0d records, %0d words in, %0d output words checked", plan_name, record_transfers,
+                   word_transfers, output_index));
+    streams_done += stream_total;
+    wait_idle();
+    check_quiet(20);
+
+    // Clear the flag and the stream count together
+    note("CLEAR with OVERREAD set and two streams counted");
+    reg_write(ADDRESS_CTRL, RUN | CLEAR);
+    reg_expect(ADDRESS_STATUS, idle_status(), "STATUS after CLEAR with OVERREAD set");
+    reg_expect(ADDRESS_CTRL, RUN, "CTRL after CLEAR with OVERREAD set");
+    reg_write(ADDRESS_CTRL, '0);
+  endtask
+
+  // Clear sweep
+  // Each trial resets the core, starts the single case's stream and holds back its last record. It then takes a
+  // reference apb_pclk edge at a chosen clk phase, releases the record a given number of clk cycles after that
+  // edge, and starts a STATUS read or a CTRL write with CLEAR a fixed number of apb_pclk edges after it. The
+  // block and both clocks stand in the same relation in every trial, so a read and a write at one shift are
+  // taken in the same clk cycle, and one more shift moves the stream's end, and the renormalization past its
+  // tlast word, one cycle later against that cycle.
+  int probe_phase_ps;
+  int probe_tolerance_ps;
+  logic [31:0] probe_seen [PROBE_SHIFTS];
+  bit probe_done [PROBE_SHIFTS];
+
+  // Choose the clk phase at the reference edge that keeps it and the next edges farthest from a clk edge
+  function automatic void choose_probe_phase();
+    int period_ps;
+    int step_ps;
+    int margin;
+    int best;
+    int distance;
+    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
+    step_ps = $rtoi(APB_PERIOD_NS * 1000.0 + 0.5) % period_ps;
+    best = -1;
+    for (int phase = 0; phase < period_ps; phase++) begin
+      margin = period_ps;
+      for (int n = 0; n < PHASE_EDGES; n++) begin
+        distance = ((phase - n * step_ps) % period_ps + period_ps) % period_ps;
+        if (distance > period_ps - distance)
+          distance = period_ps - distance;
+        if (distance < margin)
+          margin = distance;
+      end
+      if (margin > best) begin
+        best = margin;
+        probe_phase_ps = phase;
+      end
+    end
+    probe_tolerance_ps = best / 2;
+  endfunction
+
+  // Time from now to the next rising clk edge, in ps
+  function automatic int clk_phase_ps();
+    longint period_ps;
+    longint now_ps;
+    period_ps = longint'($rtoi(clk_period_ns * 1000.0 + 0.5));
+    now_ps = longint'($realtime * 1000.0 + 0.5);
+    return int'(((period_ps - period_ps / 2 - now_ps) % period_ps + period_ps) % period_ps);
+  endfunction
+
+  // Wait for an apb_pclk edge at the chosen clk phase
+  task automatic wait_probe_edge();
+    int offset;
+    bit found;
+    found = 1'b0;
+    for (int edges = 0; edges < 1000 && !found; edges++) begin
+      @(posedge apb_pclk);
+      offset = clk_phase_ps() - probe_phase_ps;
+      found = offset >= -probe_tolerance_ps && offset <= probe_tolerance_ps;
+    end
+    if (!found)
+      fail("no apb_pclk edge at the chosen clk phase in 1000 edges");
+  endtask
+
+  // Run one trial and read STATUS once the block is idle again
+  task automatic clear_trial(bit write, int shift, output logic [31:0] probe, output logic [31:0] status);
+    logic [31:0] waiting;
+    int poll;
+    core_reset_idle($sformatf("count and flag after the core reset ahead of shift %0d", shift));
+    plan_watchdog(100);
+    start_case();
+    record_limit = record_total - 1;
+    latent_ready = 1'b1;
+    probe = '0;
+    reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
+    reg_write(ADDRESS_CTRL, RUN);
+    fork
+      drive_records(record_total, 0);
+      drive_words(word_total, 0);
+      begin
+
+        // Wait until the stream waits for its last record, with the output side empty if no latent came before it
+        waiting = STREAM_ACTIVE | PARAM_EMPTY | BITSTREAM_EMPTY | (record_total == 1 ? OUTPUT_EMPTY : '0);
+        for (poll = 0; poll < POLL_LIMIT; poll++) begin
+          reg_read(ADDRESS_STATUS, status);
+          if (status === waiting)
+            break;
+        end
+        if (poll == POLL_LIMIT)
+          fail($sformatf("shift %0d: STATUS %h while the stream waits for its last record, expected %h", shift, status,
+                         waiting));
+
+        // Release the record and start the access from one reference edge
+        repeat (4) @(posedge apb_pclk);
+        wait_probe_edge();
+        fork
+          begin
+            @(posedge clk);
+            repeat (shift) @(posedge clk);
+            #(clk_skew_ns / 2.0);
+            record_limit = record_total;
+          end
+          begin
+            repeat (PROBE_EDGES) @(posedge apb_pclk);
+            #(APB_SKEW_NS);
+            apb_access(write, write ? ADDRESS_CTRL : ADDRESS_STATUS, RUN | CLEAR, 1'b1);
+            if (apb_dropped || apb_error || apb_cycles > ACCESS_LIMIT)
+              fail($sformatf("shift %0d: %s ends with dropped %b pslverr %b in %0d access cycles", shift,
+                             access_kind(write), apb_dropped, apb_error, apb_cycles));
+            probe = apb_data;
+          end
+        join
+      end
+    join
+
+    // Take the output word, then wait for the idle block
+    for (poll = 0; poll < STALL_BASE && output_index < output_total; poll++)
+      @(posedge clk);
+    if (output_index != output_total)
+      fail($sformatf("shift %0d: %0d of %0d output words", shift, output_index, output_total));
+    for (poll = 0; poll < POLL_LIMIT; poll++) begin
+      reg_read(ADDRESS_STATUS, status);
+      if ((status & 32'hF) === STATUS_IDLE)
+        break;
+    end
+  endtask
+
+  // Read at one shift and check that the read is one that the stream allows
+  // The stream's end follows the renormalization past its end, or meets it, so a read that sees the end also
+  // sees the flag.
+  task automatic read_probe(int shift, bit past_end);
+    logic [31:0] probe;
+    logic [31:0] status;
+    logic [31:0] allowed;
+    clear_trial(1'b0, shift, probe, status);
+    probe_seen[shift] = probe;
+    probe_done[shift] = 1'b1;
+    allowed = STREAM_ACTIVE | STATUS_IDLE | (past_end ? OVERREAD : '0) | ONE_STREAM_DONE;
+    if ((probe & ~allowed) != '0 || probe[16] === probe[0] || (probe[16] && past_end && !probe[5]))
+      fail($sformatf("shift %0d: STATUS read %h around the end of the stream", shift, probe));
+    streams_done = 1;
+    overread = past_end;
+    if (status !== idle_status())
+      fail($sformatf("shift %0d: STATUS %h after a read, expected %h", shift, status, idle_status()));
+    note($sformatf("clear sweep, shift %0d: read STATUS %h, then %h", shift, probe, status));
+  endtask
+
+  // Find the last shift at which a read sees the stream's end, or the flag, by bisection
+  task automatic bisect_probe(bit flag, bit past_end, output int last);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = PROBE_SHIFTS - 1;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      if (!probe_done[middle])
+        read_probe(middle, past_end);
+      if (flag ? probe_seen[middle][5] : probe_seen[middle][16])
+        low = middle;
+      else
+        high = middle;
+    end
+    last = low;
+  endtask
+
+  task automatic sweep_clear(bit past_end);
+    logic [31:0] probe;
+    logic [31:0] status;
+    int last_end;
+    int last_set;
+    int first;
+    int final_shift;
+    int end_offset;
+    int set_offset;
+    bit [2:0] end_cases;
+    bit [2:0] set_cases;
+    string events;
+    extend_watchdog(400000);
+
+    // Plan the single case's stream, with a latent past its end if asked
+    load_case("single", 1'b1);
+    if (case_word_total != 2)
+      fail($sformatf("the single case has %0d words, expected a stream without halfwords", case_word_total));
+    plan_clear();
+    plan_add_stream(0, 1);
+    if (past_end)
+      plan_add_overread(1, 1'b1);
+    plan_finish();
+    choose_probe_phase();
+    note($sformatf("clear sweep: LATENT_COUNT %0d, reference apb_pclk edge %0d ps ahead of a clk edge, within %0d ps",
+                   latent_count, probe_phase_ps, probe_tolerance_ps));
+    foreach (probe_done[i])
+      probe_done[i] = 1'b0;
+
+    // Bracket the shifts: a read sees the end at the first and nothing at the last
+    read_probe(0, past_end);
+    read_probe(PROBE_SHIFTS - 1, past_end);
+    if (!probe_seen[0][16] || probe_seen[PROBE_SHIFTS - 1][16] || probe_seen[PROBE_SHIFTS - 1][5]) begin
+      fail($sformatf("clear sweep: reads at shifts 0 and %0d give %h and %h, which do not bracket the stream's end",
+                     PROBE_SHIFTS - 1, probe_seen[0], probe_seen[PROBE_SHIFTS - 1]));
+      return;
+    end
+
+    // Find where the core takes the access against the end and the set
+    bisect_probe(1'b0, past_end, last_end);
+    last_set = last_end;
+    if (past_end) begin
+      bisect_probe(1'b1, past_end, last_set);
+      note($sformatf("clear sweep: reads see the stream's end up to shift %0d and OVERREAD up to shift %0d", last_end,
+                     last_set));
+    end else begin
+      note($sformatf("clear sweep: reads see the stream's end up to shift %0d", last_end));
+    end
+    if (last_set < last_end)
+      fail($sformatf("clear sweep: reads see the stream's end up to shift %0d, OVERREAD only up to %0d", last_end,
+                     last_set));
+
+    // Write CLEAR from two cycles before the end to two after the set, reading again at each shift
+    end_cases = '0;
+    set_cases = '0;
+    first = last_end - 1 < 0 ? 0 : last_end - 1;
+    final_shift = (last_set > last_end ? last_set : last_end) + 3;
+    if (final_shift > PROBE_SHIFTS - 1)
+      final_shift = PROBE_SHIFTS - 1;
+    for (int shift = first; shift <= final_shift; shift++) begin
+      read_probe(shift, past_end);
+      if (probe_seen[shift][16] !== (shift <= last_end) || (past_end && probe_seen[shift][5] !== (shift <= last_set)))
+        fail($sformatf("clear sweep, shift %0d: read STATUS %h again, the bisection gave the end up to %0d and the set up to %0d",
+                       shift, probe_seen[shift], last_end, last_set));
+
+      // Judge the write by the cycle of the end, and of the set, against the cycle of the clear
+      clear_trial(1'b1, shift, probe, status);
+      end_offset = shift - last_end - 1;
+      set_offset = shift - last_set - 1;
+      streams_done = end_offset > 0 ? 1 : 0;
+      overread = past_end && set_offset > 0;
+      events = $sformatf("the end %0d cycles", end_offset);
+      if (past_end)
+        events = $sformatf("the end %0d and the set %0d cycles", end_offset, set_offset);
+      if (status !== idle_status())
+        fail($sformatf("clear sweep, shift %0d: STATUS %h after the stream, expected %h with %s after the clear", shift,
+                       status, idle_status(), events));
+      note($sformatf("clear sweep, shift %0d: %s after the clear, STATUS %h", shift, events, status));
+      if (end_offset >= -1 && end_offset <= 1)
+        end_cases[end_offset + 1] = 1'b1;
+      if (set_offset >= -1 && set_offset <= 1)
+        set_cases[set_offset + 1] = 1'b1;
+    end
+    if (end_cases != 3'b111 || (past_end && set_cases != 3'b111))
+      fail($sformatf("clear sweep: cases covered one before, same and one after: end %b, set %b", end_cases, set_cases));
+    else if (past_end)
+      note("clear sweep: writes covered the end and the set one cycle before, in and one cycle after the clear's cycle");
+    else
+      note("clear sweep: writes covered the end one cycle before, in and one cycle after the clear's cycle");
   endtask
 
   task automatic test_short_groups();
@@ -2567,9 +2997,9 @@
     start_case();
     record_limit = 0;
     word_limit = 0;
-    base = streams_done;
     reg_write(ADDRESS_LATENT_COUNT, '0);
     reg_write(ADDRESS_CTRL, RUN | CLEAR);
+    base = streams_done;
     fork
       run_traffic(0, 0, 100, 0);
       begin
@@ -2614,11 +3044,11 @@
     plan_finish();
     plan_watchdog(100);
     start_case();
-    base = streams_done;
     record_limit = stream_record_end[0];
     word_limit = stream_word_end[0];
     reg_write(ADDRESS_LATENT_COUNT, 32'(stream_latents[0]));
     reg_write(ADDRESS_CTRL, RUN | CLEAR);
+    base = streams_done;
     fork
       run_traffic(0, 0, 100, 0);
       begin
@@ -2681,12 +3111,12 @@
     plan_finish();
     plan_watchdog(100);
     start_case();
-    base = streams_done;
     refused = refused_words;
     record_limit = 0;
     issued_before_run = 1'b1;
     reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
     reg_write(ADDRESS_CTRL, CLEAR);
+    base = streams_done;
     fork
       run_traffic(0, 0, 100, 0);
       begin
@@ -2941,9 +3371,9 @@
     plan_finish();
     plan_watchdog(100);
     start_case();
-    base = streams_done;
     reg_write(ADDRESS_LATENT_COUNT, 32'(latent_count));
     reg_write(ADDRESS_CTRL, RUN | CLEAR);
+    base = streams_done;
     latent_ready = 1'b0;
     fork
       drive_records(record_total, 0);
