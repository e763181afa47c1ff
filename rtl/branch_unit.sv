// ============================================================================
// branch_unit.sv : branch condition, target and window redirect
// ============================================================================

module branch_unit
  import sequencer_pkg::*;
#(
  parameter  int WAVE_SLOTS = 8,
  localparam int COUNT_BITS = count_bits(WAVE_SLOTS),
  localparam int ROW_BITS   = row_bits(WAVE_SLOTS)
) (
  input  logic                    clk,
  input  logic                    reset,

  // Dispatch, cycle n + 1
  input  logic                    dispatch,
  input  logic [5:0]              dispatch_wave,
  input  logic [WORD_BITS-1:0]    dispatch_word,
  input  logic                    dispatch_scc,
  input  logic                    dispatch_exec_nonzero,
  input  logic [LINE_BITS-1:0]    dispatch_base_line,
  input  logic [ROW_BITS-1:0]     dispatch_base_row,
  input  logic [COUNT_BITS-1:0]   dispatch_head_offset,
  input  logic                    dispatch_head_parity,
  input  logic [COUNT_BITS-1:0]   dispatch_requested,

  // Resolution, cycle n + 2
  output logic                    resolve,
  output logic [5:0]              resolve_wave,
  output logic                    taken,
  output logic                    in_window,
  output logic                    cancel,
  output logic [COUNT_BITS-1:0]   offset,
  output logic [ROW_BITS-1:0]     row,
  output logic [ROW_BITS-1:0]     after_row,
  output logic [LINE_BITS-1:0]    line,
  output logic                    parity
);

  localparam int LINES = lines_per_wave(WAVE_SLOTS);

  // ==========================================================================
  // Condition and target
  // ==========================================================================

  // The step counts words from the first word of the base line, so half of
  // it is the target's line distance from the base line, and the window
  // check needs no wide subtraction.
  logic                 condition;
  logic [17:0]          step;
  logic [LINE_BITS-1:0] target_line;

  always_comb begin
    case (word_op(dispatch_word))
      BRANCH_ALWAYS: condition = 1'b1;
      BRANCH_SCC0:   condition = ~dispatch_scc;
      BRANCH_SCC1:   condition = dispatch_scc;
      BRANCH_EXECZ:  condition = ~dispatch_exec_nonzero;
      BRANCH_EXECNZ: condition = dispatch_exec_nonzero;
      default:       condition = 1'b0;
    endcase
  end

  assign step        = 18'({dispatch_head_offset, dispatch_head_parity})
                     + 18'd1
                     + {{2{dispatch_word[15]}}, dispatch_word[15:0]};
  assign target_line = dispatch_base_line + {{(LINE_BITS-17){step[17]}}, step[17:1]};

  // ==========================================================================
  // Resolution register
  // ==========================================================================

  logic                  taken_q;
  logic [17:0]           step_q;
  logic [ROW_BITS-1:0]   base_row_q;
  logic [COUNT_BITS-1:0] requested_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      resolve <= 1'b0;
    end else begin
      resolve <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    resolve_wave <= dispatch_wave;
    taken_q      <= condition;
    step_q       <= step;
    line         <= target_line;
    base_row_q   <= dispatch_base_row;
    requested_q  <= dispatch_requested;
  end

  // ==========================================================================
  // Window redirect
  // ==========================================================================

  logic [16:0]       distance;
  logic [ROW_BITS:0] row_sum;

  assign distance  = step_q[17:1];
  assign in_window = (distance[16:COUNT_BITS] == '0) & (distance[COUNT_BITS-1:0] < requested_q);
  assign offset    = distance[COUNT_BITS-1:0];
  assign row_sum   = (ROW_BITS+1)'(base_row_q) + (ROW_BITS+1)'(offset);
  assign row       = (row_sum >= (ROW_BITS+1)'(LINES)) ? ROW_BITS'(row_sum - (ROW_BITS+1)'(LINES)) : ROW_BITS'(row_sum);
  assign after_row = (row == ROW_BITS'(LINES - 1)) ? '0 : row + ROW_BITS'(1);
  assign parity    = step_q[0];
  assign taken     = taken_q;
  assign cancel    = resolve & taken_q & ~in_window;

endmodule
