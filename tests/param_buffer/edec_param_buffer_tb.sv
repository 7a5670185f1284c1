// Parameter buffer testbench

`timescale 1ns / 1ps

module edec_param_buffer_tb;

  import edec_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real SAMPLE_DELAY_NS = 0.25;
  localparam int RESET_CYCLES = 4;
  localparam int BANK_RECORDS = 256;
  localparam int GROUP_LIMIT = 256;
  localparam int END_SLOTS = 16;
  localparam int MAX_ERRORS = 20;

  // Records left in the port register and the skid buffer, the waiting one included, when a link that offers a
  // record in every cycle stalls. No stall leaves more than three.
  localparam int PORT_HELD = 2;
  localparam int PORT_HELD_LIMIT = 3;

  // Capacity part
  localparam int GROUP_LENGTHS [5] = '{1, 2, 8, 16, 256};
  localparam int STALL_CYCLES = 50;
  localparam int CAPACITY_TIMEOUT = 3000;

  // Random part
  localparam int DEFAULT_CYCLES = 2000000;
  localparam int QUIET_CYCLES = 16;
  localparam int PROGRESS_CYCLES = 250000;
  localparam int RESET_ODDS = 5000;
  localparam int STALL_REWIND_ODDS = 150;
  localparam int DRAIN_TIMEOUT = 4000;
  localparam int RECORD_SLOTS = 1024;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic param_valid = 1'b0;
  logic param_ready;
  logic [127:0] param_data = '0;
  logic param_last = 1'b0;
  logic record_valid;
  logic [127:0] record_data;
  logic [LOCATION_BITS-1:0] record_location;
  logic record_starved;
  logic record_take = 1'b0;
  logic rewind = 1'b0;
  logic [LOCATION_BITS-1:0] rewind_location = '0;
  logic retire = 1'b0;
  logic empty;

  edec_param_buffer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .param_valid     (param_valid),
    .param_ready     (param_ready),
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
    .empty           (empty)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // Results
  int cycle = 0;
  int errors = 0;
  string first_error = "";

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("PARAM BUFFER PASS");
      $finish;
    end
    $display("PARAM BUFFER FAIL: %s", first_error);
    $fatal(1, "%0d errors", errors);
  endfunction

  function automatic void fault(string text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endfunction

  // Reference model of the buffer
  // A record's location is the state of P before its read. P passes the records in the order and by the group
  // ends that W wrote them with, so the location equals the state of W before the record's write.
  int salt;
  int sent;
  int retired;
  int next_take;
  logic write_bank;
  logic [1:0][8:0] write_position;
  int group_records;
  int bank_records [2];
  int bank_ends [2];
  int bank_groups [2];
  logic [LOCATION_BITS-1:0] location_of [RECORD_SLOTS];
  bit end_of [RECORD_SLOTS];
  bit bank_of [RECORD_SLOTS];
  int cut_groups = 0;

  function automatic logic [127:0] record_value(int index);
    logic [31:0] number;
    number = 32'(index);
    return {number, 32'(salt), (number * 32'h9E37_79B9) ^ 32'(salt), ~number};
  endfunction

  function automatic void reference_reset();
    salt = $urandom();
    sent = 0;
    retired = 0;
    next_take = 0;
    write_bank = 1'b0;
    write_position = '0;
    group_records = 0;
    bank_records = '{0, 0};
    bank_ends = '{0, 0};
    bank_groups = '{0, 0};
  endfunction

  // Store one record accepted from the link
  function automatic void accept_record(bit last);
    int slot;
    bit closes;
    slot = sent % RECORD_SLOTS;
    closes = last || (group_records + 1 == GROUP_LIMIT);
    location_of[slot] = {write_bank, write_position[1], write_position[0]};
    end_of[slot] = closes;
    bank_of[slot] = write_bank;
    bank_records[write_bank]++;
    write_position[write_bank] = write_position[write_bank] + 9'd1;
    if (closes) begin
      if (!last) begin
        cut_groups++;
      end
      bank_ends[write_bank]++;
      bank_groups[write_bank]++;
      write_bank = ~write_bank;
      group_records = 0;
    end else begin
      group_records++;
    end
    sent++;
  endfunction

  function automatic void retire_record();
    int slot;
    slot = retired % RECORD_SLOTS;
    bank_records[bank_of[slot]]--;
    if (end_of[slot]) begin
      bank_ends[bank_of[slot]]--;
    end
    retired++;
  endfunction

  // Check the record that the front end takes
  function automatic void check_take();
    int slot;
    slot = next_take % RECORD_SLOTS;
    if (next_take >= sent) begin
      fault($sformatf("record %0d taken, but only %0d records were sent", next_take, sent));
    end else if (record_data !== record_value(next_take)) begin
      fault($sformatf("record %0d taken with data %h, expected %h", next_take, record_data, record_value(next_take)));
    end else if (record_location !== location_of[slot]) begin
      fault($sformatf("record %0d taken with location %h, expected %h", next_take, record_location, location_of[slot]));
    end
    next_take++;
  endfunction

  // Find the first accepted record that must wait for a release, given that every record before it is written.
  // A record waits while its bank holds 256 records that are not released, and a group's last record also while
  // its bank holds 16 groups that are not released.
  int wait_reason;

  function automatic int first_waiting();
    int later_records [2];
    int later_ends [2];
    int first;
    later_records = '{0, 0};
    later_ends = '{0, 0};
    first = sent;
    wait_reason = 0;
    for (int index = sent - 1; index >= retired; index--) begin
      int slot;
      int bank;
      int records_before;
      int ends_before;
      slot = index % RECORD_SLOTS;
      bank = bank_of[slot];
      records_before = bank_records[bank] - later_records[bank] - 1;
      ends_before = bank_ends[bank] - later_ends[bank] - int'(end_of[slot]);
      if (records_before >= BANK_RECORDS) begin
        first = index;
        wait_reason = 1;
      end else if (end_of[slot] && ends_before >= END_SLOTS) begin
        first = index;
        wait_reason = 2;
      end
      later_records[bank]++;
      if (end_of[slot]) begin
        later_ends[bank]++;
      end
    end
    return first;
  endfunction

  // Check the outputs after a clock edge
  function automatic void check_outputs();
    if ($isunknown({param_ready, record_valid, record_starved, empty})) begin
      fault($sformatf("unknown output: param_ready %b record_valid %b record_starved %b empty %b",
                      param_ready, record_valid, record_starved, empty));
    end else if (record_valid && $isunknown({record_data, record_location})) begin
      fault("record_valid is high with an unknown record_data or record_location");
    end
    if (empty !== (sent == retired)) begin
      fault($sformatf("empty is %b with %0d records accepted and %0d retired", empty, sent, retired));
    end
    if (record_valid && record_starved) begin
      fault("record_starved is high while record_valid is high");
    end
  endfunction

  // Reset with the inputs idle
  task automatic hold_reset();
    @(negedge clk);
    rst_n = 1'b0;
    param_valid = 1'b0;
    param_last = 1'b0;
    record_take = 1'b0;
    rewind = 1'b0;
    retire = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reference_reset();
  endtask

  // Count the records stored with no retire
  // From empty, groups of N records fill the end queues before the banks when N is below 16. The 32 groups of
  // the two queues hold 32 N records, and the next group, in bank 0, writes all but its last record, which waits:
  // 33 N - 1 records. Groups of 16 records or more that divide 256 fill both banks: 512 records. The port then
  // holds PORT_HELD more, so the link delivers 34, 67, 265, 514 and 514 records for N = 1, 2, 8, 16 and 256.
  // Takes do not release, so every stored record, and no held one, can then be read back.
  task automatic capacity_part();
    foreach (GROUP_LENGTHS[item]) begin
      int length;
      int stored;
      int low;
      int waited;
      int read;
      bit last;
      length = GROUP_LENGTHS[item];
      stored = (length < END_SLOTS) ? (2 * END_SLOTS + 1) * length - 1 : 2 * BANK_RECORDS;
      hold_reset();

      // Offer a record in every cycle until param_ready stays low
      low = 0;
      for (waited = 0; low < STALL_CYCLES && waited < CAPACITY_TIMEOUT; waited++) begin
        last = ((sent + 1) % length) == 0;
        param_valid = 1'b1;
        param_last = last;
        param_data = record_value(sent);
        #(SAMPLE_DELAY_NS);
        if ($isunknown(param_ready)) begin
          fault($sformatf("groups of %0d: param_ready is unknown", length));
        end else if (param_ready) begin
          accept_record(last);
          low = 0;
        end else begin
          low++;
        end
        @(negedge clk);
        cycle++;
      end
      $display("capacity: groups of %3d records, %3d records accepted with no retire, expected %3d",
               length, sent, stored + PORT_HELD);
      if (sent != stored + PORT_HELD) begin
        fault($sformatf("groups of %0d records: %0d records accepted with no retire, expected %0d",
                        length, sent, stored + PORT_HELD));
      end

      // Read every stored record back, while the link keeps offering
      low = 0;
      read = 0;
      for (waited = 0; low < STALL_CYCLES && waited < CAPACITY_TIMEOUT; waited++) begin
        if (param_ready !== 1'b0) begin
          fault($sformatf("groups of %0d records: param_ready is %b with the buffer full and no retire",
                          length, param_ready));
        end
        record_take = record_valid;
        if (record_valid) begin
          check_take();
          read++;
          low = 0;
        end else begin
          low++;
        end
        @(negedge clk);
        cycle++;
      end
      record_take = 1'b0;
      param_valid = 1'b0;
      $display("capacity: groups of %3d records, %3d records read back with no retire, expected %3d",
               length, read, stored);
      if (read != stored) begin
        fault($sformatf("groups of %0d records: %0d records read back with no retire, expected %0d",
                        length, read, stored));
      end
    end
  endtask

  // Drive random traffic
  // The front end takes records, and each taken record is judged after the pipeline's latency: it retires, or it
  // misses and P is rewound to it or to a later taken record. Records from R up to the rewound one still retire.
  int stall;
  int link_mode;
  int link_percent;
  int take_percent;
  int miss_percent;
  int latency;
  int phase_left;
  int link_length;
  int link_count;
  bit pending;
  bit offer_last;
  int reset_left;
  int quiet;
  int misses_of_head;
  int taken_cycle [$];
  bit checking = 1'b0;

  // Cases reached
  int takes = 0;
  int ignored_takes = 0;
  int retires = 0;
  int rewinds_oldest = 0;
  int rewinds_later = 0;
  int resets = 0;
  int resets_full = 0;
  int resets_end_valid = 0;
  int first_takes = 0;
  int waits_bank = 0;
  int waits_end_queue = 0;
  int most_unretired = 0;
  int full_cycles [2] = '{0, 0};
  bit first_take_due;

  always @(negedge clk) begin
    if (checking && rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (&dut.end_valid[bank]) begin
          full_cycles[bank]++;
        end
      end
    end
  end

  function automatic int new_link_length();
    case (link_mode)
      0: return 1;
      1: return $urandom_range(1, 4);
      2: return $urandom_range(1, 40);
      3: return 0;
      default: return $urandom_range(200, 600);
    endcase
  endfunction

  // Pick the settings of the next phase
  // Link mode 3 never raises param_last, so every group ends at its 256th record.
  function automatic void new_phase();
    stall = ($urandom_range(0, 2) == 0);
    link_mode = (stall && $urandom_range(0, 1) == 0) ? 0 : $urandom_range(0, 4);
    link_percent = ($urandom_range(0, 2) == 0) ? $urandom_range(20, 95) : 100;
    take_percent = ($urandom_range(0, 3) == 0) ? $urandom_range(10, 90) : 100;
    miss_percent = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(2, 30);
    latency = $urandom_range(16, 24);
    if (!stall) begin
      phase_left = $urandom_range(200, 2500);
    end else if (link_mode >= 3) begin
      phase_left = $urandom_range(600, 1500);
    end else begin
      phase_left = $urandom_range(60, 700);
    end
    link_length = new_link_length();
  endfunction

  function automatic bit end_queue_full_wrapped();
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_ends[bank] >= END_SLOTS && bank_groups[bank] > bank_ends[bank]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Start a core reset of RESET_CYCLES cycles
  function automatic void begin_reset();
    resets++;
    if (end_queue_full_wrapped()) begin
      resets_full++;
    end
    if ((&dut.end_valid[0]) || (&dut.end_valid[1])) begin
      resets_end_valid++;
    end
    rst_n = 1'b0;
    param_valid = 1'b0;
    param_last = 1'b0;
    record_take = 1'b0;
    rewind = 1'b0;
    retire = 1'b0;
    reset_left = RESET_CYCLES;
    reference_reset();
    pending = 1'b0;
    link_count = 0;
    quiet = 0;
    misses_of_head = 0;
    taken_cycle.delete();
    first_take_due = 1'b1;
  endfunction

  function automatic void start_rewind(int target);
    if (target == retired) begin
      rewinds_oldest++;
    end else begin
      rewinds_later++;
    end
    rewind = 1'b1;
    rewind_location = location_of[target % RECORD_SLOTS];
    while (taken_cycle.size() > target - retired) begin
      void'(taken_cycle.pop_back());
    end
    next_take = target;
  endfunction

  // Check progress after a quiet spell
  // With no accept, take, retire or rewind for QUIET_CYCLES cycles, every accepted record before the first one
  // that waits is written, and the records from that one on are held at the port.
  function automatic void check_quiet();
    int waiting;
    waiting = first_waiting();
    if (waiting < sent - PORT_HELD_LIMIT) begin
      fault($sformatf("%0d records accepted behind record %0d, which waits for a release", sent - waiting, waiting));
    end
    if (pending && waiting == sent) begin
      fault($sformatf("param_ready low for %0d cycles while no record waits for a release", QUIET_CYCLES));
    end
    if (!record_valid && next_take < waiting) begin
      fault($sformatf("record %0d is stored but not offered after %0d cycles", next_take, QUIET_CYCLES));
    end
    if (wait_reason == 1) begin
      waits_bank++;
    end
    if (wait_reason == 2) begin
      waits_end_queue++;
    end
  endfunction

  // Drive the inputs of one cycle
  function automatic void drive_cycle(bit link_on);
    bit active;
    active = 1'b0;
    rewind = 1'b0;
    retire = 1'b0;
    record_take = 1'b0;

    // Judge the oldest taken record
    if (!stall && taken_cycle.size() > 0 && cycle - taken_cycle[0] >= latency) begin
      if ($urandom_range(1, 100) <= miss_percent && misses_of_head < 3) begin
        misses_of_head++;
        if ($urandom_range(0, 3) == 0) begin
          start_rewind($urandom_range(retired, next_take - 1));
        end else begin
          start_rewind(retired);
        end
      end else begin
        retire = 1'b1;
        void'(taken_cycle.pop_front());
        retire_record();
        retires++;
        misses_of_head = 0;
        if (taken_cycle.size() > 0 && $urandom_range(1, 400) <= miss_percent) begin
          start_rewind($urandom_range(retired, next_take - 1));
        end
      end
      active = 1'b1;
    end else if (stall && taken_cycle.size() > 0 && $urandom_range(1, STALL_REWIND_ODDS) == 1) begin
      start_rewind($urandom_range(retired, next_take - 1));
      active = 1'b1;
    end

    // Take the head record, which a rewind in the same cycle cancels
    if (record_valid && $urandom_range(1, 100) <= take_percent) begin
      record_take = 1'b1;
      active = 1'b1;
      if (rewind) begin
        ignored_takes++;
      end else begin
        if (first_take_due) begin
          first_takes++;
          first_take_due = 1'b0;
        end
        check_take();
        takes++;
        taken_cycle.push_back(cycle);
      end
    end

    // Offer a record on the link and keep it until it is accepted
    if (link_on && !pending && $urandom_range(1, 100) <= link_percent) begin
      pending = 1'b1;
      link_count++;
      offer_last = (link_length != 0) && (link_count >= link_length);
      if (offer_last) begin
        link_count = 0;
        link_length = new_link_length();
      end
    end
    param_valid = pending;
    param_data = pending ? record_value(sent) : {$urandom(), $urandom(), $urandom(), $urandom()};
    param_last = pending ? offer_last : 1'($urandom_range(0, 1));

    if (active) begin
      quiet = 0;
    end
  endfunction

  // Accept the offered record if param_ready is high
  function automatic void sample_link();
    if ($isunknown(param_ready)) begin
      fault("param_ready is unknown");
    end else if (pending && param_ready) begin
      accept_record(offer_last);
      pending = 1'b0;
      quiet = 0;
      if (sent - retired > most_unretired) begin
        most_unretired = sent - retired;
      end
    end
  endfunction

  task automatic random_part(int cycles);
    int drained;
    $display("random: %0d cycles with random traffic, stalls, rewinds and core resets", cycles);
    checking = 1'b1;
    new_phase();
    @(negedge clk);
    begin_reset();
    for (int step = 1; step <= cycles; step++) begin
      @(negedge clk);
      cycle++;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left > 0) begin
          continue;
        end
        rst_n = 1'b1;
      end
      check_outputs();

      // Check after a quiet spell, and reset there now and then while an end queue is full and wrapped
      quiet++;
      if (quiet == QUIET_CYCLES) begin
        check_quiet();
        if (stall && end_queue_full_wrapped() && $urandom_range(0, 2) == 0) begin
          begin_reset();
          continue;
        end
      end

      // Start a new phase, with a reset now and then
      phase_left--;
      if (phase_left <= 0) begin
        new_phase();
        if ($urandom_range(0, 3) == 0) begin
          begin_reset();
          continue;
        end
      end
      if ($urandom_range(1, RESET_ODDS) == 1) begin
        begin_reset();
        continue;
      end

      drive_cycle(1'b1);
      #(SAMPLE_DELAY_NS);
      sample_link();

      if (step % PROGRESS_CYCLES == 0) begin
        $display("random: cycle %0d, %0d takes, %0d retires, %0d rewinds, %0d resets, full end queue cycles %0d and %0d",
                 step, takes, retires, rewinds_oldest + rewinds_later, resets, full_cycles[0], full_cycles[1]);
      end
    end

    // Drain the buffer with no new record, stall or miss
    while (reset_left > 0) begin
      @(negedge clk);
      cycle++;
      reset_left--;
    end
    rst_n = 1'b1;
    stall = 0;
    miss_percent = 0;
    take_percent = 100;
    drained = 0;
    for (int step = 0; step < DRAIN_TIMEOUT && drained < QUIET_CYCLES; step++) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      drive_cycle(1'b0);
      #(SAMPLE_DELAY_NS);
      sample_link();
      drained = (!pending && sent == retired) ? drained + 1 : 0;
    end
    record_take = 1'b0;
    retire = 1'b0;
    rewind = 1'b0;
    param_valid = 1'b0;
    @(negedge clk);
    check_outputs();
    if (drained < QUIET_CYCLES) begin
      fault($sformatf("not drained after %0d cycles: %0d records accepted, %0d retired", DRAIN_TIMEOUT, sent, retired));
    end
    checking = 1'b0;

    // Report coverage
    $display("random: %0d takes (%0d in a rewind cycle, ignored), %0d retires, %0d rewinds to R, %0d to a later record",
             takes, ignored_takes, retires, rewinds_oldest, rewinds_later);
    $display("random: %0d core resets, %0d with a full and wrapped end queue, %0d with every slot of a bank valid",
             resets, resets_full, resets_end_valid);
    $display("random: %0d resets followed by a checked take, %0d groups ended at 256 records, at most %0d records unretired",
             first_takes, cut_groups, most_unretired);
    $display("random: quiet stalls with a record waiting for a full bank %0d, for a full end queue %0d",
             waits_bank, waits_end_queue);
    $display("random: cycles with every end-queue slot valid: bank 0 %0d, bank 1 %0d", full_cycles[0], full_cycles[1]);
    if (full_cycles[0] == 0 || full_cycles[1] == 0) begin
      fault("coverage: an end queue never had every slot valid");
    end
    if (resets_full == 0 || resets_end_valid == 0) begin
      fault("coverage: no core reset while an end queue was full and wrapped");
    end
    if (waits_bank == 0 || waits_end_queue == 0) begin
      fault("coverage: no stall on a full bank and on a full end queue");
    end
    if (cut_groups == 0) begin
      fault("coverage: no group ended at 256 records");
    end
    if (rewinds_oldest == 0 || rewinds_later == 0 || ignored_takes == 0) begin
      fault("coverage: no rewind to R, to a later record, or with a take");
    end
    if (first_takes < resets / 2) begin
      fault("coverage: too few resets followed by a checked take");
    end
  endtask

  initial begin
    string part;
    int seed;
    int cycles;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DEFAULT_CYCLES;
    end
    void'($urandom(seed));
    $display("Parameter buffer testbench: part %s, seed %0d", part, seed);
    if (part != "all" && part != "capacity" && part != "random") begin
      fault($sformatf("unknown part %s", part));
      finish_bench();
    end
    reference_reset();

    if (part == "all" || part == "capacity") begin
      capacity_part();
    end
    if (errors == 0 && (part == "all" || part == "random")) begin
      random_part(cycles);
    end
    finish_bench();
  end

endmodule
