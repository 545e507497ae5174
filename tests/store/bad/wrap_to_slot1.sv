// ==========================================================================
// wrap_to_slot1.sv               pointer wraps to slot 1
// ==========================================================================

module rlc_enc_store #(
  parameter int SLOTS = 8
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             write,
  input  logic             keep,
  input  logic [127:0]     write_data,
  output logic [SLOTS-1:0] port_slot,
  input  logic [SLOTS-1:0] e1_slot,
  input  logic [SLOTS-1:0] e2_slot,
  input  logic [SLOTS-1:0] e3_slot,
  output logic [127:0]     e1_word,
  output logic [127:0]     e2_word,
  output logic [127:0]     e3_word
);

  // ------------------------------------------------------------------------
  // Fill pointer
  // ------------------------------------------------------------------------

  // The port word of a cycle stands in the slot of the fill pointer. A kept
  // word moves the pointer on, so that the next input word lands in a free
  // slot. A word that is not kept is written over by the next one.
  logic [SLOTS-1:0] fill;
  logic [SLOTS-1:0] fill_next;

  // Fault: wrap to slot 1
  assign fill_next = keep ? (fill[SLOTS-1] ? SLOTS'(2) : {fill[SLOTS-2:0], 1'b0}) : fill;
  assign port_slot = fill;

  always_ff @(posedge clk) begin
    if (clear) begin
      fill <= SLOTS'(1);
    end else begin
      fill <= fill_next;
    end
  end

  // ------------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------------

  // Nothing stands between the pixel inputs and the slots. Each slot loads
  // only in the cycles in which it is the one to be filled.
  logic [SLOTS-1:0][127:0] slot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (write && fill_next[s]) begin
        slot[s] <= write_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------------

  always_comb begin
    e1_word = '0;
    e2_word = '0;
    e3_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      e1_word = e1_word | ({128{e1_slot[s]}} & slot[s]);
      e2_word = e2_word | ({128{e2_slot[s]}} & slot[s]);
      e3_word = e3_word | ({128{e3_slot[s]}} & slot[s]);
    end
  end

endmodule
