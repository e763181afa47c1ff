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
  input  logic [WAVE_SLOTS-1:0]                next_due,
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

  // Four groups, lowest slot first within each: due heads, due next words,
  // other heads, other next words (wave_slot.sv gives the classes). A due
  // word is one that a wave issuing in consecutive slots needs by the
  // SIMD's next dispatch, while the others belong to waves that are not
  // ready or have skipped a slot.
  logic [W-1:0] head_now;
  logic [W-1:0] next_now;
  logic [W-1:0] head_later;
  logic [W-1:0] next_later;
  logic         any_head_now;
  logic         any_next_now;
  logic         any_head_later;

  assign head_now   = need_head & head_due;
  assign next_now   = need_next & next_due;
  assign head_later = need_head & ~head_due;
  assign next_later = need_next & ~next_due;

  assign any_head_now   = |head_now;
  assign any_next_now   = |next_now;
  assign any_head_later = |head_later;

  assign grant = lowest(head_now)
               | (lowest(next_now) & {W{~any_head_now}})
               | (lowest(head_later) & {W{~any_head_now & ~any_next_now}})
               | (lowest(next_later) & {W{~any_head_now & ~any_next_now & ~any_head_later}});
  assign read  = (|need_head) | (|need_next);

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
