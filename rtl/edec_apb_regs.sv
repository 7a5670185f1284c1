// APB registers and counters

module edec_apb_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        run,
  output logic [19:0] latent_count,
  output logic        count_ready,
  input  logic        stream_start,

  input  logic        event_issued,
  input  logic        event_useful,
  input  logic        event_dropped,
  input  logic        event_held,
  input  logic        event_starved,
  input  logic        event_miss,
  input  logic        event_latent,
  input  logic        event_stream_done,
  input  logic        stream_active,
  input  logic        param_empty,
  input  logic        bitstream_empty,
  input  logic        output_empty
);

  localparam logic [31:0] ID_VALUE = 32'h4544_4543;
  localparam int REGISTERS = 12;
  localparam int COUNTERS = 8;

  // Register indexes
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_LATENT_COUNT = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_CYCLES = 4'd4;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK_LOW,
    APB_WAIT_ACK
  } apb_state_t;

  // APB side
  logic        apb_rst_n;
  logic        core_alive;
  logic        acknowledge_seen;
  apb_state_t  apb_state;
  logic        start;
  logic        capture;
  logic        capture_clock;
  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic [19:0] request_data;
  logic        address_mapped;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        pready_reg;
  logic        response_clock;

  // Core side
  logic        request_seen;
  logic        armed;
  logic        acknowledge;
  logic        accept;
  logic        accept_write;
  logic        clear;
  logic        count_write;
  logic        count_refused;
  logic        count_pending;
  logic        count_each;
  logic [31:0] read_value;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        read_clock;
  logic        control_clock;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_enable;
  logic [COUNTERS-1:0] counter_clock;
  logic [15:0] streams_done;
  logic        streams_clock;

  // Synchronize the APB reset into the APB clock
  edec_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The core reset feeds the response and the handshake as data, none of which it resets, so its assertion is
  // synchronized as well as its release. rst_n must therefore last two apb_pclk cycles to be seen here.
  edec_reset_state_sync u_core_alive_sync (
    .clk       (apb_pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive)
  );

  edec_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Start on select, but not in the access cycle in which an access completes. An access whose setup phase fell in
  // the two edges after apb_presetn is released is then taken up in its access phase.
  assign start = apb_psel & ~(apb_penable & pready_reg);
  assign capture = (apb_state == APB_IDLE) & start;
  assign address_mapped = apb_paddr[11:2] < 10'(REGISTERS);

  // Capture the access
  edec_clock_gate u_capture_gate (
    .clk         (apb_pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    request_index <= apb_paddr[5:2];
    request_write <= apb_pwrite;
    request_data <= apb_pwdata[19:0];
  end

  // Answer ID, errors and finished handshakes
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    case (apb_state)
      APB_IDLE: begin
        if (start) begin
          if (apb_paddr[11:2] == 10'(INDEX_ID)) begin
            respond = 1'b1;
            respond_data = ID_VALUE;
          end else if (!address_mapped || !core_alive) begin
            respond = 1'b1;
            respond_error = 1'b1;
          end
        end
      end
      APB_WAIT_ACK_LOW: begin
        if (!core_alive) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
      end
      APB_WAIT_ACK: begin
        if (!core_alive) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end else if (acknowledge_seen) begin
          respond = 1'b1;
          respond_error = core_error;
          respond_data = core_read_data;
        end
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  // Step the request handshake
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start && !respond) begin
            if (acknowledge_seen) begin
              apb_state <= APB_WAIT_ACK_LOW;
            end else begin
              apb_state <= APB_WAIT_ACK;
              request <= 1'b1;
            end
          end
        end
        APB_WAIT_ACK_LOW: begin
          if (respond) begin
            apb_state <= APB_IDLE;
          end else if (!acknowledge_seen) begin
            apb_state <= APB_WAIT_ACK;
            request <= 1'b1;
          end
        end
        APB_WAIT_ACK: begin
          if (respond) begin
            apb_state <= APB_IDLE;
            request <= 1'b0;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // Register the response also while the APB side is in reset, so that an access whose setup phase falls on the
  // last edge of the reset completes in its first access cycle. The reset gate on apb_pready hides it until then.
  always_ff @(posedge apb_pclk) begin
    pready_reg <= respond;
    if (respond) begin
      apb_pslverr <= respond_error;
    end else if (!apb_rst_n) begin
      apb_pslverr <= 1'b0;
    end
  end

  edec_clock_gate u_response_gate (
    .clk         (apb_pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    apb_prdata <= respond_data;
  end

  assign apb_pready = pready_reg & apb_rst_n;

  // Bring the request into the core clock
  edec_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // A request still up from before the reset is never accepted.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (accept) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign accept = armed & request_seen & ~acknowledge;
  assign accept_write = accept & request_write;
  assign clear = accept_write & (request_index == INDEX_CTRL) & request_data[1];
  assign count_write = accept_write & (request_index == INDEX_LATENT_COUNT);
  assign count_refused = count_write & count_pending;

  // Write the control registers
  edec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~core_rst_n | accept_write),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      count_each <= 1'b0;
      latent_count <= 20'd0;
    end else begin
      if (request_index == INDEX_CTRL) begin
        run <= request_data[0];
        count_each <= request_data[2];
      end
      if (request_index == INDEX_LATENT_COUNT && !count_pending) begin
        latent_count <= request_data[19:0];
      end
    end
  end

  // Hold a written count pending until a stream takes it. A write in the cycle of the take is judged by the old
  // flag, and a zero count is never pending, since no stream could take it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count_pending <= 1'b0;
    end else if (count_write && !count_pending) begin
      count_pending <= (request_data[19:0] != 20'd0);
    end else if (stream_start) begin
      count_pending <= 1'b0;
    end
  end

  // With COUNT_EACH set, a stream waits for a count of its own, so that a count written late never applies
  // to the stream before the one it was meant for
  assign count_ready = ~count_each | count_pending;

  // Count events while running
  assign counter_event = {event_latent, event_miss, event_starved, event_held, event_dropped, event_useful, event_issued, 1'b1};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_enable[i] = ~core_rst_n | clear | (run & counter_event[i]);

    edec_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable[i]),
      .test_enable (scan_en),
      .gated_clock (counter_clock[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clock[i]) begin
      if (!core_rst_n || clear) begin
        count <= 32'd0;
      end else if (run && counter_event[i]) begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // Count finished streams since the core reset
  edec_clock_gate u_streams_gate (
    .clk         (clk),
    .enable      (~core_rst_n | event_stream_done),
    .test_enable (scan_en),
    .gated_clock (streams_clock)
  );

  always_ff @(posedge streams_clock) begin
    if (!core_rst_n) begin
      streams_done <= 16'd0;
    end else begin
      streams_done <= streams_done + 16'd1;
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (request_index >= INDEX_CYCLES) begin
      read_value = counter[3'(request_index - INDEX_CYCLES)];
    end else begin
      case (request_index)
        INDEX_CTRL: read_value = {29'd0, count_each, 1'b0, run};
        INDEX_LATENT_COUNT: read_value = {12'd0, latent_count};
        INDEX_STATUS: read_value = {streams_done, 11'd0, count_pending, output_empty, bitstream_empty, param_empty,
                                    stream_active};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Capture the read value
  edec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    core_read_data <= request_write ? 32'd0 : read_value;
    core_error <= count_refused;
  end

endmodule
