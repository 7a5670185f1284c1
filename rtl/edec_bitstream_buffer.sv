// Bitstream buffer

module edec_bitstream_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        bs_tvalid,
  output logic        bs_tready,
  input  logic [63:0] bs_tdata,
  input  logic        bs_tlast,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_take,

  output logic        empty
);

  localparam int QUEUE_DEPTH = 3;

  // Port registers
  logic        port_valid_sampled;
  logic        ready_delayed;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_clock;

  // Skid buffer
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [63:0] skid_head_data;
  logic        skid_head_last;
  logic [63:0] skid_tail_data;
  logic        skid_tail_last;
  logic [1:0]  skid_load;
  logic [1:0]  skid_clock;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_push_slot;

  // Write side
  logic        source_valid;
  logic [63:0] source_data;
  logic        source_last;
  logic        write_go;
  logic [9:0]  write_pointer;
  logic        full;
  logic [511:0] last_flags;

  // Read side
  logic [9:0]  read_pointer;
  logic        read_go;
  logic        inflight_valid;
  logic        inflight_odd;
  logic        inflight_last;

  // Macros
  logic        even_enable;
  logic        even_write;
  logic [7:0]  even_address;
  logic [63:0] even_read_data;
  logic        odd_enable;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [63:0] odd_read_data;

  // Word queue towards the decoder
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_kept;
  logic [QUEUE_DEPTH-1:0] queue_land;
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_shift;
  logic [QUEUE_DEPTH-1:0] queue_clock;
  logic        take;
  logic [63:0] landing_data;

  // Sample the port
  edec_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (bs_tready),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= bs_tdata;
    port_last <= bs_tlast;
  end

  // The valid input is sampled unqualified so that no gate sits at the pin.
  always_ff @(posedge clk) begin
    port_valid_sampled <= bs_tvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= bs_tready;
    end
  end

  assign port_valid = port_valid_sampled & ready_delayed;

  // Pick the oldest word for the write
  assign source_valid = (skid_count != 2'd0) | port_valid;
  assign source_data = (skid_count != 2'd0) ? skid_head_data : port_data;
  assign source_last = (skid_count != 2'd0) ? skid_head_last : port_last;

  // Check for space in the buffer
  assign full = (write_pointer[9] != read_pointer[9]) & (write_pointer[8:0] == read_pointer[8:0]);

  // Prefetch while the queue has room
  assign read_go = (write_pointer != read_pointer) & ~queue_valid[QUEUE_DEPTH-1] & ~(queue_valid[QUEUE_DEPTH-2] & inflight_valid);

  // Arbitrate each macro, read first
  assign write_go = source_valid & ~full & ~(read_go & (read_pointer[0] == write_pointer[0]));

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

  // Ready assumes a word in every cycle in which it was high, so the skid buffer has room for the word in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      bs_tready <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      bs_tready <= ({1'b0, skid_count_next} + {2'd0, bs_tready}) <= 3'd1;
    end
  end

  // Write a word and its last flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
    end else if (write_go) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      last_flags[write_pointer[8:0]] <= source_last;
    end
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      inflight_valid <= 1'b0;
      inflight_odd <= 1'b0;
    end else begin
      inflight_valid <= read_go;
      if (read_go) begin
        read_pointer <= read_pointer + 10'd1;
        inflight_odd <= read_pointer[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_last <= last_flags[read_pointer[8:0]];
    end
  end

  // Drive the even and odd macros
  assign even_enable = (read_go & ~read_pointer[0]) | (write_go & ~write_pointer[0]);
  assign even_write = write_go & ~write_pointer[0];
  assign even_address = (read_go & ~read_pointer[0]) ? read_pointer[8:1] : write_pointer[8:1];
  assign odd_enable = (read_go & read_pointer[0]) | (write_go & write_pointer[0]);
  assign odd_write = write_go & write_pointer[0];
  assign odd_address = (read_go & read_pointer[0]) ? read_pointer[8:1] : write_pointer[8:1];

  edec_sram_256x64 u_sram_b0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (source_data),
    .read_data    (even_read_data)
  );

  edec_sram_256x64 u_sram_b1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (source_data),
    .read_data    (odd_read_data)
  );

  // Land read data in the queue
  assign landing_data = inflight_odd ? odd_read_data : even_read_data;
  assign take = word_take & queue_valid[0];
  assign queue_kept = take ? {1'b0, queue_valid[QUEUE_DEPTH-1:1]} : queue_valid;
  assign queue_land = inflight_valid ? ({queue_kept[QUEUE_DEPTH-2:0], 1'b1} & ~queue_kept) : '0;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    if (k < QUEUE_DEPTH - 1) begin : g_shift
      assign queue_shift[k] = take & queue_valid[k + 1];
    end else begin : g_end
      assign queue_shift[k] = 1'b0;
    end

    assign queue_load[k] = queue_shift[k] | queue_land[k];

    edec_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_load[k]),
      .test_enable (scan_en),
      .gated_clock (queue_clock[k])
    );

    logic [63:0] entry_data;
    logic        entry_last;

    if (k < QUEUE_DEPTH - 1) begin : g_shift_data
      always_ff @(posedge queue_clock[k]) begin
        if (queue_shift[k]) begin
          entry_data <= queue_data[k + 1];
          entry_last <= queue_last[k + 1];
        end else begin
          entry_data <= landing_data;
          entry_last <= inflight_last;
        end
      end
    end else begin : g_land_data
      always_ff @(posedge queue_clock[k]) begin
        entry_data <= landing_data;
        entry_last <= inflight_last;
      end
    end

    assign queue_data[k] = entry_data;
    assign queue_last[k] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_kept | queue_land;
    end
  end

  // Present the oldest word
  assign word_valid = queue_valid[0];
  assign word_data = queue_data[0];
  assign word_last = queue_last[0];

  // Report an empty buffer
  assign empty = ~port_valid & (skid_count == 2'd0) & (write_pointer == read_pointer) & ~inflight_valid & ~queue_valid[0];

endmodule
