// Parameter buffer

module edec_param_buffer
  import edec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         param_valid,
  output logic         param_ready,
  input  logic [127:0] param_data,
  input  logic         param_last,

  output logic         record_valid,
  output logic [127:0] record_data,
  output logic [LOCATION_BITS-1:0] record_location,
  output logic         record_starved,
  input  logic         record_take,

  input  logic         rewind,
  input  logic [LOCATION_BITS-1:0] rewind_location,
  input  logic         retire,

  output logic         empty
);

  // Port registers
  logic         port_valid_sampled;
  logic         ready_delayed;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_clock;

  // Skid buffer
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [127:0] skid_head_data;
  logic         skid_head_last;
  logic [127:0] skid_tail_data;
  logic         skid_tail_last;
  logic [1:0]   skid_load;
  logic [1:0]   skid_clock;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_push_slot;

  // Pointers as a bank and a position in each bank, each position an address with a wrap bit above it
  localparam int POSITION_BITS = 9;

  logic                          write_bank;
  logic [1:0][POSITION_BITS-1:0] write_position;
  logic [7:0]                    write_address;
  logic [7:0]                    write_count;
  logic                          read_bank;
  logic [1:0][POSITION_BITS-1:0] read_position;
  logic                          release_bank;
  logic [1:0][POSITION_BITS-1:0] release_position;
  logic [1:0]                    bank_full;
  logic [1:0]                    read_at_write;
  logic [1:0]                    read_flag;
  logic [1:0]                    release_flag;

  // End queue of each bank: the addresses of the last records of the bank's groups that are written and not
  // released, oldest at the head. Head and tail wrap at the slot count, so it is a power of two.
  localparam int SLOT_BITS = 4;
  localparam int END_SLOTS = 1 << SLOT_BITS;

  logic [1:0][END_SLOTS-1:0][7:0] end_address;
  logic [1:0][END_SLOTS-1:0]      end_valid;
  logic [1:0][SLOT_BITS-1:0]      end_head;
  logic [1:0][SLOT_BITS-1:0]      end_tail;
  logic [1:0]                     end_full;
  logic [1:0]                     end_push;
  logic [1:0]                     end_pop;
  logic [1:0][END_SLOTS-1:0]      end_load;
  logic [1:0][END_SLOTS-1:0]      end_clock;

  // Write side
  logic         source_valid;
  logic [127:0] source_data;
  logic         source_last;
  logic         write_last;
  logic         write_allowed;
  logic         write_go;

  // Read side
  logic         read_stored;
  logic         queue_room;
  logic         sram_read;
  logic         forward_read;
  logic         read_go;
  logic         read_last;
  logic         release_last;
  logic         inflight_valid;
  logic         inflight_forward;
  logic         inflight_bank;
  logic [LOCATION_BITS-1:0] inflight_location;
  logic [127:0] forward_data;
  logic         forward_clock;
  logic         writer_waiting;
  logic         slot_starved;
  logic         inflight_starved;
  logic         landed_starved;

  // Macros
  logic [1:0]   bank_read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_read_data [2];

  // Record queue
  logic [1:0]   queue_valid;
  logic [1:0]   queue_kept;
  logic [1:0]   queue_land;
  logic [1:0]   queue_shift;
  logic [1:0]   queue_load;
  logic [1:0]   queue_clock;
  logic [127:0] head_data;
  logic [LOCATION_BITS-1:0] head_location;
  logic [127:0] next_data;
  logic [LOCATION_BITS-1:0] next_location;
  logic         take;
  logic [127:0] landing_data;

  assign write_address = write_position[write_bank][7:0];

  // Sample the port
  edec_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (param_ready),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= param_data;
    port_last <= param_last;
  end

  // The valid input is sampled unqualified so that no gate sits at the pin.
  always_ff @(posedge clk) begin
    port_valid_sampled <= param_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= param_ready;
    end
  end

  assign port_valid = port_valid_sampled & ready_delayed;

  // Pick the oldest record for the write
  assign source_valid = (skid_count != 2'd0) | port_valid;
  assign source_data = (skid_count != 2'd0) ? skid_head_data : port_data;
  assign source_last = (skid_count != 2'd0) ? skid_head_last : port_last;

  // Close a group at 256 records
  assign write_last = source_last | (write_count == 8'd255);

  // Compare positions and look up group ends in each bank, so that the pointer's bank selects only the results.
  // The written records of a bank have distinct addresses, so P is at a group end when any valid slot holds its
  // address. R's group ends in order, so R is at one when the head slot holds its address.
  for (genvar b = 0; b < 2; b++) begin : g_compare
    assign bank_full[b] = (write_position[b][7:0] == release_position[b][7:0]) & (write_position[b][8] != release_position[b][8]);
    assign read_at_write[b] = read_position[b] == write_position[b];
    assign end_full[b] = end_valid[b][end_tail[b]];

    always_comb begin
      read_flag[b] = 1'b0;
      for (int s = 0; s < END_SLOTS; s++) begin
        read_flag[b] = read_flag[b] | (end_valid[b][s] & (end_address[b][s] == read_position[b][7:0]));
      end
    end

    assign release_flag[b] = end_valid[b][end_head[b]] & (end_address[b][end_head[b]] == release_position[b][7:0]);
  end

  // Check write permission against the write bank's release pointer, and a group's last record against the
  // write bank's end queue
  assign write_allowed = ~bank_full[write_bank] & ~(write_last & end_full[write_bank]);

  // The read pointer reaches the write pointer only in the write bank, so only that bank's positions decide.
  assign read_stored = (read_bank != write_bank) | ~read_at_write[read_bank];

  // Find the group ends at P and R
  assign read_last = forward_read ? write_last : read_flag[read_bank];
  assign release_last = release_flag[release_bank];

  // The room counts the read in flight and a take in this cycle, so two entries carry a record a cycle.
  assign take = record_take & queue_valid[0] & ~rewind;
  assign queue_room = (~queue_valid[1] & (~queue_valid[0] | ~inflight_valid | take)) | (queue_valid[1] & take & ~inflight_valid);
  assign sram_read = queue_room & read_stored;

  // Arbitrate each bank, read first
  assign write_go = source_valid & write_allowed & ~(sram_read & (read_bank == write_bank));

  // Forward a record written now
  assign forward_read = queue_room & ~read_stored & write_go;
  assign read_go = sram_read | forward_read;

  // Update the skid buffer
  assign skid_pop = write_go & (skid_count != 2'd0);
  assign skid_push = port_valid & ~(write_go & (skid_count == 2'd0));
  assign skid_count_next = skid_count - {1'b0, skid_pop} + {1'b0, skid_push};
  assign skid_push_slot = (skid_count - {1'b0, skid_pop}) != 2'd0;
  assign skid_load[0] = (skid_pop & (skid_count == 2'd2)) | (skid_push & ~skid_push_slot);
  assign skid_load[1] = skid_push & skid_push_slot;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    edec_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load[i]),
      .test_enable (scan_en),
      .gated_clock (skid_clock[i])
    );
  end

  always_ff @(posedge skid_clock[0]) begin
    if (skid_pop & (skid_count == 2'd2)) begin
      skid_head_data <= skid_tail_data;
      skid_head_last <= skid_tail_last;
    end else begin
      skid_head_data <= port_data;
      skid_head_last <= port_last;
    end
  end

  always_ff @(posedge skid_clock[1]) begin
    skid_tail_data <= port_data;
    skid_tail_last <= port_last;
  end

  // Ready assumes a record in every cycle in which it was high, so the skid buffer has room for the record in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      param_ready <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      param_ready <= ({1'b0, skid_count_next} + {2'd0, param_ready}) <= 3'd1;
    end
  end

  // Step the write pointer, and change banks after a group's last record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_position <= '0;
      write_count <= 8'd0;
    end else if (write_go) begin
      write_position[write_bank] <= write_position[write_bank] + 1'b1;
      if (write_last) begin
        write_bank <= ~write_bank;
        write_count <= 8'd0;
      end else begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  // Queue the address of a group's last record in its bank, and take it off the head when R passes it
  for (genvar b = 0; b < 2; b++) begin : g_ends
    assign end_push[b] = write_go & write_last & (write_bank == 1'(b));
    assign end_pop[b] = retire & release_last & (release_bank == 1'(b));

    for (genvar s = 0; s < END_SLOTS; s++) begin : g_slot
      logic [7:0] slot_address;

      assign end_load[b][s] = end_push[b] & (end_tail[b] == SLOT_BITS'(s));

      edec_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (end_load[b][s]),
        .test_enable (scan_en),
        .gated_clock (end_clock[b][s])
      );

      always_ff @(posedge end_clock[b][s]) begin
        slot_address <= write_address;
      end

      assign end_address[b][s] = slot_address;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_valid[b] <= '0;
        end_head[b] <= '0;
        end_tail[b] <= '0;
      end else begin
        end_valid[b] <= (end_valid[b] | end_load[b]) & ~(END_SLOTS'(end_pop[b]) << end_head[b]);
        if (end_push[b]) begin
          end_tail[b] <= end_tail[b] + 1'b1;
        end
        if (end_pop[b]) begin
          end_head[b] <= end_head[b] + 1'b1;
        end
      end
    end
  end

  // Step the read pointer, or restore the whole read state on a rewind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_position <= '0;
    end else if (rewind) begin
      {read_bank, read_position} <= rewind_location;
    end else if (read_go) begin
      read_position[read_bank] <= read_position[read_bank] + 1'b1;
      if (read_last) begin
        read_bank <= ~read_bank;
      end
    end
  end

  // Step the release pointer on each retired latent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_bank <= 1'b0;
      release_position <= '0;
    end else if (retire) begin
      release_position[release_bank] <= release_position[release_bank] + 1'b1;
      if (release_last) begin
        release_bank <= ~release_bank;
      end
    end
  end

  // Drive both banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = sram_read & (read_bank == 1'(b));
    assign bank_write[b] = write_go & (write_bank == 1'(b));
    assign bank_enable[b] = bank_read[b] | bank_write[b];
    assign bank_address[b] = bank_read[b] ? read_position[b][7:0] : write_position[b][7:0];
  end

  edec_sram_256x64 u_sram_p0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (source_data[63:0]),
    .read_data    (bank_read_data[0][63:0])
  );

  edec_sram_256x64 u_sram_p1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (source_data[127:64]),
    .read_data    (bank_read_data[0][127:64])
  );

  edec_sram_256x64 u_sram_p2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (source_data[63:0]),
    .read_data    (bank_read_data[1][63:0])
  );

  edec_sram_256x64 u_sram_p3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (source_data[127:64]),
    .read_data    (bank_read_data[1][127:64])
  );

  // Hold a forwarded record for one cycle, so that it lands when SRAM data would.
  edec_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_read),
    .test_enable (scan_en),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_data <= source_data;
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
      inflight_forward <= 1'b0;
      inflight_bank <= 1'b0;
    end else begin
      inflight_valid <= read_go & ~rewind;
      if (read_go) begin
        inflight_forward <= forward_read;
        inflight_bank <= read_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_location <= {read_bank, read_position};
    end
  end

  // Land the record in the queue
  assign landing_data = inflight_forward ? forward_data : bank_read_data[inflight_bank];
  assign queue_kept = take ? {1'b0, queue_valid[1]} : queue_valid;
  assign queue_land = inflight_valid ? ({queue_kept[0], 1'b1} & ~queue_kept) : 2'b00;
  assign queue_shift = {1'b0, take & queue_valid[1]};
  assign queue_load = queue_shift | queue_land;

  for (genvar k = 0; k < 2; k++) begin : g_queue
    edec_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gated_clock (queue_clock[k])
    );
  end

  always_ff @(posedge queue_clock[0]) begin
    if (queue_shift[0]) begin
      head_data <= next_data;
      head_location <= next_location;
    end else begin
      head_data <= landing_data;
      head_location <= inflight_location;
    end
  end

  always_ff @(posedge queue_clock[1]) begin
    next_data <= landing_data;
    next_location <= inflight_location;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid <= queue_kept | queue_land;
    end
  end

  // Present the head record
  assign record_valid = queue_valid[0];
  assign record_data = head_data;
  assign record_location = head_location;

  // Tag a read slot that finds nothing to read
  // A record still on its way in leaves the tag set. One that waits for the write permission clears it, so the
  // bubbles behind that record count as lost throughput rather than starved.
  assign writer_waiting = source_valid & ~write_go;
  assign slot_starved = ~rewind & ~read_go & ~read_stored & ~writer_waiting;

  // Move the tag along with the read, so that it meets the queue head that the slot would have filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_starved <= 1'b1;
      landed_starved <= 1'b1;
    end else begin
      inflight_starved <= slot_starved;
      landed_starved <= inflight_starved;
    end
  end

  // Report starvation and an empty buffer
  assign record_starved = ~queue_valid[0] & landed_starved;
  assign empty = (release_bank == write_bank) & (release_position == write_position) & ~port_valid & (skid_count == 2'd0);

endmodule
