// Output buffer

module edec_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        latent_write,
  input  logic [7:0]  latent_value,
  input  logic        latent_end,
  output logic        space,

  output logic        latent_valid,
  input  logic        latent_ready,
  output logic [63:0] latent_data,
  output logic        latent_last,

  output logic        empty
);

  localparam int QUEUE_DEPTH = 3;
  localparam int SPACE_LATENTS = 16;
  localparam int WORDS = 256;

  // Output-word register
  logic [63:0] word_data;
  logic [2:0]  word_position;
  logic [2:0]  word_position_next;
  logic        word_pending;
  logic        word_pending_last;
  logic        word_close;
  logic        word_clock;

  // Buffer pointers and last flags
  logic        write_go;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  stored_words_next;
  logic [WORDS-1:0] last_flags;
  logic        read_go;
  logic        inflight_valid;
  logic        inflight_odd;
  logic        inflight_last;

  // Macros
  logic        even_enable;
  logic        even_write;
  logic [6:0]  even_address;
  logic [63:0] even_read_data;
  logic        odd_enable;
  logic        odd_write;
  logic [6:0]  odd_address;
  logic [63:0] odd_read_data;

  // Drain queue ending in the latent port
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_kept;
  logic [QUEUE_DEPTH-1:0] queue_land;
  logic [QUEUE_DEPTH-1:0] queue_shift;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_clock;
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_last_above;
  logic        take;
  logic [63:0] landing_data;

  // Pack latents into the output word
  assign word_close = latent_write & ((word_position == 3'd7) | latent_end);
  assign word_position_next = word_close ? 3'd0 : (latent_write ? word_position + 3'd1 : word_position);

  edec_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (latent_write),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  // A new word clears its upper bytes, so a closed word is zero-padded.
  for (genvar i = 0; i < 8; i++) begin : g_byte
    always_ff @(posedge word_clock) begin
      if (word_position == 3'(i)) begin
        word_data[8*i +: 8] <= latent_value;
      end else if (word_position == 3'd0) begin
        word_data[8*i +: 8] <= 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_position <= 3'd0;
      word_pending <= 1'b0;
      word_pending_last <= 1'b0;
    end else begin
      word_position <= word_position_next;
      word_pending <= word_close;
      if (word_close) begin
        word_pending_last <= latent_end;
      end
    end
  end

  // Write closed words first
  assign write_go = word_pending;
  assign write_pointer_next = write_pointer + {8'd0, write_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      last_flags[write_pointer[7:0]] <= word_pending_last;
    end
  end

  // Drain while the queue has room
  assign read_go = (write_pointer != read_pointer) & ~queue_valid[QUEUE_DEPTH-1] & ~(queue_valid[QUEUE_DEPTH-2] & inflight_valid) & ~(write_go & (write_pointer[0] == read_pointer[0]));
  assign read_pointer_next = read_pointer + {8'd0, read_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      inflight_valid <= 1'b0;
      inflight_odd <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      inflight_valid <= read_go;
      if (read_go) begin
        inflight_odd <= read_pointer[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      inflight_last <= last_flags[read_pointer[7:0]];
    end
  end

  // Drive the even and odd macros
  assign even_enable = (write_go & ~write_pointer[0]) | (read_go & ~read_pointer[0]);
  assign even_write = write_go & ~write_pointer[0];
  assign even_address = (write_go & ~write_pointer[0]) ? write_pointer[7:1] : read_pointer[7:1];
  assign odd_enable = (write_go & write_pointer[0]) | (read_go & read_pointer[0]);
  assign odd_write = write_go & write_pointer[0];
  assign odd_address = (write_go & write_pointer[0]) ? write_pointer[7:1] : read_pointer[7:1];

  edec_sram_128x64 u_sram_o0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (word_data),
    .read_data    (even_read_data)
  );

  edec_sram_128x64 u_sram_o1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .chip_enable  (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (word_data),
    .read_data    (odd_read_data)
  );

  // Land read data in the queue
  assign landing_data = inflight_odd ? odd_read_data : even_read_data;
  assign take = latent_ready & queue_valid[0];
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

    if (k < QUEUE_DEPTH - 1) begin : g_shift_data
      always_ff @(posedge queue_clock[k]) begin
        if (queue_shift[k]) begin
          entry_data <= queue_data[k + 1];
        end else begin
          entry_data <= landing_data;
        end
      end
    end else begin : g_land_data
      always_ff @(posedge queue_clock[k]) begin
        entry_data <= landing_data;
      end
    end

    assign queue_data[k] = entry_data;
  end

  // Keep the last flags reset, since the first one drives a port.
  assign queue_last_above = {1'b0, queue_last[QUEUE_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_last <= '0;
    end else begin
      queue_valid <= queue_kept | queue_land;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        if (queue_shift[k]) begin
          queue_last[k] <= queue_last_above[k];
        end else if (queue_land[k]) begin
          queue_last[k] <= inflight_last;
        end
      end
    end
  end

  assign latent_valid = queue_valid[0];
  assign latent_data = queue_data[0];
  assign latent_last = queue_last[0];

  // Space counts a whole word for each of sixteen latents, since each of them may close a word.
  assign stored_words_next = write_pointer_next - read_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b1;
    end else begin
      space <= ({1'b0, stored_words_next} + {9'd0, (word_position_next != 3'd0) | word_close}) <= 10'(WORDS - SPACE_LATENTS);
    end
  end

  // Report an empty buffer
  assign empty = (word_position == 3'd0) & ~word_pending & (write_pointer == read_pointer) & ~inflight_valid & ~queue_valid[0];

endmodule
