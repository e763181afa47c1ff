// ============================================================================
// refill_scheduler.sv : read pick for one instruction buffer macro
// ============================================================================

module refill_scheduler
  import sequencer_pkg::*;
#(
  parameter  int WAVE_SLOTS = 8,
  parameter  int LINES      = 6,
  localparam int ROW_BITS   = $clog2(LINES)
) (
  input  logic [WAVE_SLOTS-1:0]                need_head,
  input  logic [WAVE_SLOTS-1:0]                need_next,
  input  logic [WAVE_SLOTS-1:0]                head_due,
  input  logic [WAVE_SLOTS-1:0][ROW_BITS-1:0]  word_row,
  output logic                                 read,
  output logic [IBUF_ADDR_BITS-1:0]            read_address,
  output logic [WAVE_SLOTS-1:0]                grant
);

  localparam int W = WAVE_SLOTS;

  // Lowest set request
  function automatic logic [W-1:0] lowest(input logic [W-1:0] requests);
    logic [W-1:0] below;

    for (int i = 0; i < W; i++) begin
      below[i] = |(requests & ((W'(1) << i) - W'(1)));
    end
    return requests & ~below;
  endfunction

  // Three groups, lowest slot first within each: heads that are due (the
  // wave dispatched or resolved a branch this cycle and lacks the head for
  // its SIMD's next select), then next words, then the other heads. A next
  // word is wanted at the latest by the wave's next dispatch, while the
  // other heads are of waves that are not ready.
  logic [W-1:0] need_due;
  logic [W-1:0] need_other;
  logic [W-1:0] due_first;
  logic [W-1:0] next_first;
  logic [W-1:0] other_first;
  logic         any_due;
  logic         any_next;

  assign need_due   = need_head & head_due;
  assign need_other = need_head & ~head_due;

  assign due_first   = lowest(need_due);
  assign next_first  = lowest(need_next);
  assign other_first = lowest(need_other);

  assign any_due      = |need_due;
  assign any_next     = |need_next;
  assign grant        = due_first
                      | (next_first & {W{~any_due}})
                      | (other_first & {W{~any_due & ~any_next}});
  assign read         = (|need_head) | any_next;

  // Word address of each wave
  logic [W-1:0][IBUF_ADDR_BITS-1:0] wave_address;

  for (genvar i = 0; i < W; i++) begin : g_address
    assign wave_address[i] = IBUF_ADDR_BITS'(i * LINES) + IBUF_ADDR_BITS'(word_row[i]);
  end

  always_comb begin
    read_address = '0;
    for (int i = 0; i < W; i++) begin
      read_address = read_address | (wave_address[i] & {IBUF_ADDR_BITS{grant[i]}});
    end
  end

endmodule
