// rANS decoder and hold register

module edec_rans
  import edec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Registers
  input  logic                          run,
  input  logic [LATENT_COUNT_BITS-1:0]  latent_count,
  input  logic                          count_ready,
  output logic                          stream_start,

  // Bitstream buffer
  input  logic                          word_valid,
  input  logic [63:0]                   word_data,
  input  logic                          word_last,
  output logic                          word_take,

  // Output buffer
  input  logic                          space,
  output logic                          latent_write,
  output logic [7:0]                    latent_value,
  output logic                          latent_end,

  // Parameter buffer
  output logic                          retire,

  // Compare stage
  output logic [31:0]                   state_value,
  output logic [1:0]                    state_index,
  output logic                          stream_last,
  input  logic                          judge,
  input  logic                          judge_hit,
  input  logic                          next_pass_valid,
  input  logic                          pass_valid,
  input  logic [7:0]                    pass_symbol,
  input  logic [15:0]                   pass_frequency,
  input  logic [15:0]                   pass_slot,
  input  logic [15:0]                   pass_low_edge,
  input  logic [15:0]                   pass_state_high,
  input  logic [1:0]                    pass_state_index,
  input  logic                          pass_last,

  // Front end
  input  logic                          reissue_wait,

  output logic                          hold,

  output logic                          event_latent,
  output logic                          event_stream_done,
  output logic                          stream_active
);

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STATES_HIGH,
    DECODE,
    DISCARD
  } phase_t;

  phase_t phase;
  logic decoding;

  assign decoding = (phase == DECODE);

  // Start a stream by taking its word 0
  assign stream_start = (phase == STREAM_IDLE) & word_valid & run & (latent_count != '0) & count_ready;
  assign stream_active = (phase != STREAM_IDLE);

  // Latent counter within the stream
  logic count_clock;
  logic [LATENT_COUNT_BITS-1:0] latents_left;

  edec_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (stream_start | judge_hit | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n) begin
      latents_left <= '0;
      state_index <= 2'd0;
    end else if (stream_start) begin
      latents_left <= latent_count;
      state_index <= 2'd0;
    end else begin
      latents_left <= latents_left - 1'b1;
      state_index <= state_index + 2'd1;
    end
  end

  assign stream_last = (latents_left == LATENT_COUNT_BITS'(1));

  // Decoder stage valid bits
  logic hold_delayed;
  logic take_pass;
  logic valid_a;
  logic valid_b;
  logic last_b;
  logic stream_finish;

  // The compare register holds its pass under hold, so take it only in the cycle after it loads
  assign take_pass = pass_valid & ~hold_delayed;
  assign stream_finish = valid_b & last_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      latent_write <= 1'b0;
    end else begin
      valid_a <= take_pass;
      valid_b <= valid_a;
      latent_write <= valid_b;
    end
  end

  // States
  logic [3:0][31:0] state;
  logic [3:0] state_write;
  logic [31:0] updated_state;
  logic [1:0] index_b;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      state_write[i] = valid_b & (index_b == 2'(i));
    end
    if (stream_start) begin
      state_write[1:0] = 2'b11;
    end
    if (phase == STATES_HIGH) begin
      state_write[3:2] = {2{word_valid}};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_state
    logic state_clock;
    logic [31:0] value;

    edec_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_write[i]),
      .test_enable (scan_en),
      .gated_clock (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (decoding) begin
        value <= updated_state;
      end else begin
        value <= word_data[32*(i%2) +: 32];
      end
    end

    assign state[i] = value;
  end

  assign state_value = state[state_index];

  // Cycle 17: frequency times each byte of x >> 16, and the offset within the bin
  logic stage_a_clock;
  logic [23:0] product_low_a;
  logic [23:0] product_high_a;
  logic [15:0] offset_a;
  logic [7:0] symbol_a;
  logic [1:0] index_a;
  logic last_a;

  edec_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (take_pass),
    .test_enable (scan_en),
    .gated_clock (stage_a_clock)
  );

  always_ff @(posedge stage_a_clock) begin
    product_low_a <= pass_frequency * pass_state_high[7:0];
    product_high_a <= pass_frequency * pass_state_high[15:8];
    offset_a <= pass_slot - pass_low_edge;
    symbol_a <= pass_symbol;
    index_a <= pass_state_index;
    last_a <= pass_last;
  end

  // Cycle 18: sum the products and the offset within the bin
  logic stage_b_clock;
  logic [31:0] sum_b;
  logic [7:0] symbol_b;

  edec_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (scan_en),
    .gated_clock (stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    sum_b <= 32'(product_low_a) + {product_high_a, 8'h00} + 32'(offset_a);
    symbol_b <= symbol_a;
    index_b <= index_a;
    last_b <= last_a;
  end

  // Cycle 19: renormalize and write the state
  logic [2:0] current_count;
  logic [63:0] current_word;
  logic [15:0] halfword;
  logic renormalize;
  logic consume;

  assign renormalize = (sum_b[31:16] == 16'h0000);
  assign consume = valid_b & renormalize;

  // Read zero past the end of the stream
  assign halfword = (current_count == 3'd0) ? 16'h0000 : current_word[15:0];
  assign updated_state = renormalize ? {sum_b[15:0], halfword} : sum_b;

  // Cycle 20: latent to the output-word register
  logic latent_clock;

  edec_clock_gate u_latent_gate (
    .clk         (clk),
    .enable      (valid_b),
    .test_enable (scan_en),
    .gated_clock (latent_clock)
  );

  always_ff @(posedge latent_clock) begin
    latent_value <= symbol_b ^ 8'h80;
    latent_end <= last_b;
  end

  assign retire = latent_write;
  assign event_latent = latent_write;

  // Halfword queue: current word, next word and the buffer's head word
  logic [63:0] next_word;
  logic next_valid;
  logic tail_seen;
  logic current_empty;
  logic advance;
  logic load_from_next;
  logic load_from_word;
  logic shift_current;
  logic load_next;

  always_comb begin
    case (phase)
      STREAM_IDLE: word_take = stream_start;
      STATES_HIGH: word_take = word_valid;
      DECODE:      word_take = word_valid & ~next_valid & ~tail_seen;
      DISCARD:     word_take = word_valid;
    endcase
  end

  assign current_empty = (current_count == 3'd0);
  assign advance = decoding & (current_empty | (consume & (current_count == 3'd1)));
  assign load_from_next = advance & next_valid;
  assign load_from_word = advance & ~next_valid & word_take;
  assign shift_current = decoding & consume & ~advance;
  assign load_next = decoding & word_take & ~load_from_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_count <= 3'd0;
      next_valid <= 1'b0;
      tail_seen <= 1'b0;
    end else if (phase == STATES_HIGH) begin
      current_count <= 3'd0;
      next_valid <= 1'b0;
      tail_seen <= word_valid & word_last;
    end else if (~decoding | stream_finish) begin
      current_count <= 3'd0;
      next_valid <= 1'b0;
    end else begin
      if (load_from_next | load_from_word) begin
        current_count <= 3'd4;
      end else if (advance) begin
        current_count <= 3'd0;
      end else if (shift_current) begin
        current_count <= current_count - 3'd1;
      end
      if (load_next) begin
        next_valid <= 1'b1;
      end else if (load_from_next) begin
        next_valid <= 1'b0;
      end
      if (word_take & word_last) begin
        tail_seen <= 1'b1;
      end
    end
  end

  logic current_word_clock;
  logic next_word_clock;

  edec_clock_gate u_current_word_gate (
    .clk         (clk),
    .enable      (load_from_next | load_from_word | shift_current),
    .test_enable (scan_en),
    .gated_clock (current_word_clock)
  );

  always_ff @(posedge current_word_clock) begin
    if (load_from_next) begin
      current_word <= next_word;
    end else if (load_from_word) begin
      current_word <= word_data;
    end else begin
      current_word <= {16'h0000, current_word[63:16]};
    end
  end

  edec_clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      (load_next),
    .test_enable (scan_en),
    .gated_clock (next_word_clock)
  );

  always_ff @(posedge next_word_clock) begin
    next_word <= word_data;
  end

  // Stream control
  logic tail_arrived;

  assign tail_arrived = tail_seen | (word_valid & word_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= STREAM_IDLE;
    end else begin
      case (phase)
        STREAM_IDLE: begin
          if (stream_start) begin
            phase <= STATES_HIGH;
          end
        end
        STATES_HIGH: begin
          if (word_valid) begin
            phase <= DECODE;
          end
        end
        DECODE: begin
          if (stream_finish) begin
            phase <= (tail_seen | (word_take & word_last)) ? STREAM_IDLE : DISCARD;
          end
        end
        DISCARD: begin
          if (word_valid & word_last) begin
            phase <= STREAM_IDLE;
          end
        end
      endcase
    end
  end

  assign event_stream_done = (decoding & stream_finish & (tail_seen | (word_take & word_last)))
                           | ((phase == DISCARD) & word_valid & word_last);

  // Hold decision for the next cycle
  logic states_ready;
  logic [3:0] halfwords;
  logic [3:0] in_flight;
  logic halfwords_short;
  logic hold_next;

  // Treat a pass judged in this cycle as the stream's last possible hit
  assign states_ready = decoding
                      & ((latents_left > LATENT_COUNT_BITS'(1)) | (stream_last & ~judge));

  assign halfwords = 4'(current_count) + (next_valid ? 4'd4 : 4'd0) + ((word_valid & ~tail_seen) ? 4'd4 : 4'd0);
  assign in_flight = 4'(take_pass) + 4'(valid_a) + 4'(valid_b);
  assign halfwords_short = ~tail_arrived & (halfwords < in_flight + 4'd2);

  assign hold_next = ~space | reissue_wait | (next_pass_valid & (~states_ready | halfwords_short));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_delayed <= 1'b0;
    end else begin
      hold <= hold_next;
      hold_delayed <= hold;
    end
  end

endmodule
