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
  input  logic [WAVE_SLOTS-1:0]                need,
  input  logic [WAVE_SLOTS-1:0][1:0]           rank,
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

  // Lowest rank first, lowest slot within a rank
  logic [3:0][W-1:0] by_rank;
  logic [3:0]        any_request;

  for (genvar r = 0; r < 4; r++) begin : g_class
    for (genvar i = 0; i < W; i++) begin : g_wave
      assign by_rank[r][i] = need[i] & (rank[i] == 2'(r));
    end
    assign any_request[r] = |by_rank[r];
  end

  assign grant = lowest(by_rank[0])
               | (lowest(by_rank[1]) & {W{~any_request[0]}})
               | (lowest(by_rank[2]) & {W{~any_request[0] & ~any_request[1]}})
               | (lowest(by_rank[3]) & {W{~any_request[0] & ~any_request[1] & ~any_request[2]}});
  assign read  = |need;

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
