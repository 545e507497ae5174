// ==========================================================================
// rlc_control.sv         direction control, counters and ring handshakes
// ==========================================================================

module rlc_control (
  input  logic            clk,
  input  logic            rst,

  input  logic            cfg_request,
  input  logic [3:0]      cfg_enables,
  input  logic [5:0]      cfg_row_words,
  input  logic            cfg_counter_clear,
  input  logic            cfg_dict_off,
  output logic            cfg_acknowledge,
  input  logic            status_request,
  output logic            status_acknowledge,
  output logic [103:0]    status_snapshot,
  output logic            core_in_reset,

  output logic [3:0]      dir_clear,
  output logic [3:0]      dir_run,
  output logic [3:0]      dir_stop,
  output logic [3:0][5:0] dir_row_words,
  output logic [3:0]      dir_running,
  input  logic [3:0]      dir_idle,
  input  logic [3:0]      stripe_start,

  input  logic [1:0]      frame_error,
  input  logic [1:0]      format_error,
  input  logic [1:0]      underrun,

  output logic [3:0]      gate_enable,
  output logic            dict_off
);

  localparam logic [1:0] STATE_OFF      = 2'd0;
  localparam logic [1:0] STATE_STARTING = 2'd1;
  localparam logic [1:0] STATE_RUNNING  = 2'd2;
  localparam logic [1:0] STATE_STOPPING = 2'd3;

  // --------------------------------------------------------------------------
  // Core reset towards the ring
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // --------------------------------------------------------------------------
  // Controls from the ring
  // --------------------------------------------------------------------------

  logic       cfg_request_synced;
  logic       cfg_take;
  logic       cfg_taken;
  logic       controls_held;
  logic [3:0] enables;
  logic [5:0] row_words;
  logic       counter_clear_held;
  logic       counter_clear;

  rlc_sync u_cfg_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_request),
    .q   (cfg_request_synced)
  );

  // The ring holds the fields steady while its request is high, so they are
  // taken on the first synchronized cycle of the request.
  assign cfg_take = cfg_request_synced && !cfg_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_acknowledge <= 1'b0;
      cfg_taken       <= 1'b0;
      controls_held   <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_request_synced;
      cfg_taken       <= cfg_take;
      if (cfg_take) begin
        controls_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enables            <= '0;
      counter_clear_held <= 1'b0;
      dict_off           <= 1'b0;
    end else if (cfg_take) begin
      enables            <= cfg_enables;
      counter_clear_held <= cfg_counter_clear;
      dict_off           <= cfg_dict_off;
    end
  end

  // Read only once controls_held is set
  always_ff @(posedge clk) begin
    if (cfg_take) begin
      row_words <= cfg_row_words;
    end
  end

  assign counter_clear = cfg_taken && counter_clear_held;

  // --------------------------------------------------------------------------
  // Direction state machines (enc0, enc1, dec0, dec1)
  // --------------------------------------------------------------------------

  logic [3:0][1:0] state;

  for (genvar d = 0; d < 4; d++) begin : g_direction
    logic [1:0] state_next;
    logic [1:0] clear_count;
    logic       clear_next;

    always_comb begin
      state_next = state[d];
      clear_next = dir_clear[d];
      case (state[d])
        STATE_OFF: begin
          if (enables[d] && controls_held) begin
            state_next = STATE_STARTING;
            clear_next = 1'b1;
          end
        end
        STATE_STARTING: begin
          if (dir_clear[d]) begin
            clear_next = clear_count != 2'd3;
          end else if (!enables[d]) begin
            state_next = STATE_STOPPING;
          end else if (stripe_start[d]) begin
            state_next = STATE_RUNNING;
          end
        end
        STATE_RUNNING: begin
          if (!enables[d]) begin
            state_next = STATE_STOPPING;
          end
        end
        default: begin
          if (dir_idle[d]) begin
            state_next = STATE_OFF;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[d]       <= STATE_OFF;
        dir_clear[d]   <= 1'b0;
        dir_run[d]     <= 1'b0;
        dir_stop[d]    <= 1'b0;
        dir_running[d] <= 1'b0;
      end else begin
        state[d]       <= state_next;
        dir_clear[d]   <= clear_next;
        dir_run[d]     <= state_next != STATE_OFF && !clear_next;
        dir_stop[d]    <= state_next == STATE_STOPPING;
        dir_running[d] <= state_next != STATE_OFF;
      end
    end

    // Clear cycles
    always_ff @(posedge clk) begin
      if (rst || !dir_clear[d]) begin
        clear_count <= '0;
      end else begin
        clear_count <= clear_count + 2'd1;
      end
    end

    // The row length of a run is the one held at its start
    always_ff @(posedge clk) begin
      if (state[d] == STATE_OFF && state_next == STATE_STARTING) begin
        dir_row_words[d] <= row_words;
      end
    end

    // The gate stays open through the whole core reset, so that every gated
    // register sees the reset, and then follows the state.
    always_ff @(posedge clk) begin
      if (rst) begin
        gate_enable[d] <= 1'b1;
      end else begin
        gate_enable[d] <= state_next != STATE_OFF;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Order of the status image: underrun, format and framing errors per lane
  logic [5:0]       counter_event;
  logic [5:0][15:0] counter;

  assign counter_event = {frame_error[1], format_error[1], underrun[1],
                          frame_error[0], format_error[0], underrun[0]};

  for (genvar c = 0; c < 6; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst || counter_clear) begin
        counter[c] <= '0;
      end else if (counter_event[c] && counter[c] != 16'hffff) begin
        counter[c] <= counter[c] + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot for the ring
  // --------------------------------------------------------------------------

  logic status_request_synced;
  logic status_take;

  rlc_sync u_status_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (status_request),
    .q   (status_request_synced)
  );

  assign status_take = status_request_synced && !status_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  // No reset: a core reset alone must leave the last snapshot to the ring.
  always_ff @(posedge clk) begin
    if (status_take && !rst) begin
      status_snapshot <= {counter, state};
    end
  end

endmodule
