// ==========================================================================
// rlc_ring.sv            register ring segment and its crossings
// ==========================================================================

module rlc_ring (
  input  logic         ring_clk,
  input  logic         rst,

  input  logic         ring_in_sdata,
  input  logic         ring_in_shift,
  input  logic         ring_in_capture,
  input  logic         ring_in_update,
  output logic         ring_out_sdata,
  output logic         ring_out_shift,
  output logic         ring_out_capture,
  output logic         ring_out_update,

  output logic         cfg_request,
  output logic [3:0]   cfg_enables,
  output logic [5:0]   cfg_row_words,
  output logic         cfg_counter_clear,
  output logic         cfg_dict_off,
  input  logic         cfg_acknowledge,

  output logic         status_request,
  input  logic         status_acknowledge,
  input  logic [103:0] status_snapshot,

  input  logic         core_in_reset
);

  localparam logic [1:0] TRANSFER_IDLE    = 2'd0;
  localparam logic [1:0] TRANSFER_ARM     = 2'd1;
  localparam logic [1:0] TRANSFER_WAIT    = 2'd2;
  localparam logic [1:0] TRANSFER_RELEASE = 2'd3;

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------

  logic cfg_acknowledge_synced;
  logic status_acknowledge_synced;
  logic core_reset_synced;

  rlc_sync u_cfg_acknowledge_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (cfg_acknowledge),
    .q   (cfg_acknowledge_synced)
  );

  rlc_sync u_status_acknowledge_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (status_acknowledge),
    .q   (status_acknowledge_synced)
  );

  rlc_sync u_core_reset_sync (
    .clk (ring_clk),
    .rst (rst),
    .d   (core_in_reset),
    .q   (core_reset_synced)
  );

  // --------------------------------------------------------------------------
  // Ring ports
  // --------------------------------------------------------------------------

  logic input_sdata;
  logic input_shift;
  logic input_capture;
  logic input_update;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      input_sdata      <= 1'b0;
      input_shift      <= 1'b0;
      input_capture    <= 1'b0;
      input_update     <= 1'b0;
      ring_out_shift   <= 1'b0;
      ring_out_capture <= 1'b0;
      ring_out_update  <= 1'b0;
    end else begin
      input_sdata      <= ring_in_sdata;
      input_shift      <= ring_in_shift;
      input_capture    <= ring_in_capture;
      input_update     <= ring_in_update;
      ring_out_shift   <= input_shift;
      ring_out_capture <= input_capture;
      ring_out_update  <= input_update;
    end
  end

  // --------------------------------------------------------------------------
  // Segment
  // --------------------------------------------------------------------------

  logic [127:0] segment;
  logic [127:0] status_image;
  logic [103:0] status;
  logic [3:0]   enables;
  logic [5:0]   row_words;
  logic         dict_off;
  logic         controls_current;
  logic         update;

  assign status_image = {status[103:8], 6'd0, core_reset_synced, controls_current,
                         status[7:0], 4'd0, dict_off, 1'b0, row_words, enables};

  assign update = input_update && !input_shift && !input_capture;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      segment        <= '0;
      ring_out_sdata <= 1'b0;
    end else if (input_shift) begin
      segment        <= {segment[126:0], input_sdata};
      ring_out_sdata <= segment[127];
    end else if (input_capture) begin
      segment        <= status_image;
    end
  end

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  logic row_words_legal;
  logic transfer_pending;
  logic clear_pending;
  logic transfer_start;

  assign row_words_legal = segment[9:4] >= 6'd8 && segment[9:4] <= 6'd32;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      enables   <= '0;
      row_words <= 6'd32;
      dict_off  <= 1'b0;
    end else if (update) begin
      enables  <= segment[3:0];
      dict_off <= segment[11];
      if (row_words_legal) begin
        row_words <= segment[9:4];
      end
    end
  end

  // A transfer follows every update and every core reset, and one is owed
  // after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      transfer_pending <= 1'b1;
    end else if (update || core_reset_synced) begin
      transfer_pending <= 1'b1;
    end else if (transfer_start) begin
      transfer_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
    end else if (update && segment[10]) begin
      clear_pending <= 1'b1;
    end else if (transfer_start) begin
      clear_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Control transfer to the core
  // --------------------------------------------------------------------------

  logic [1:0] transfer_state;
  logic       transfer_done;

  assign transfer_start = transfer_state == TRANSFER_IDLE && transfer_pending
                          && !core_reset_synced && !cfg_acknowledge_synced;
  assign transfer_done  = transfer_state == TRANSFER_WAIT && cfg_acknowledge_synced
                          && !core_reset_synced;

  // The fields are loaded one cycle ahead of the request, so that they are
  // settled long before the core samples them.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      transfer_state <= TRANSFER_IDLE;
      cfg_request    <= 1'b0;
    end else begin
      case (transfer_state)
        TRANSFER_IDLE: begin
          if (transfer_start) begin
            transfer_state <= TRANSFER_ARM;
          end
        end
        TRANSFER_ARM: begin
          cfg_request    <= 1'b1;
          transfer_state <= TRANSFER_WAIT;
        end
        TRANSFER_WAIT: begin
          if (core_reset_synced || cfg_acknowledge_synced) begin
            cfg_request    <= 1'b0;
            transfer_state <= TRANSFER_RELEASE;
          end
        end
        default: begin
          if (!cfg_acknowledge_synced) begin
            transfer_state <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      cfg_enables       <= '0;
      cfg_row_words     <= 6'd32;
      cfg_counter_clear <= 1'b0;
      cfg_dict_off      <= 1'b0;
    end else if (transfer_start) begin
      cfg_enables       <= enables;
      cfg_row_words     <= row_words;
      cfg_counter_clear <= clear_pending;
      cfg_dict_off      <= dict_off;
    end
  end

  // An acknowledge seen while the core is in reset is ignored, and the
  // transfer is made again once the reset has ended.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      controls_current <= 1'b0;
    end else if (update || core_reset_synced) begin
      controls_current <= 1'b0;
    end else if (transfer_done) begin
      controls_current <= !transfer_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core
  // --------------------------------------------------------------------------

  logic status_take;

  assign status_take = status_request && status_acknowledge_synced && !core_reset_synced;

  // Requests follow one another for as long as the core is out of reset.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_synced && !core_reset_synced) begin
      status_request <= 1'b1;
    end else if (status_take) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      status <= '0;
    end else if (status_take) begin
      status <= status_snapshot;
    end
  end

endmodule
