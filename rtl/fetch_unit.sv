// ============================================================================
// fetch_unit.sv : fetch arbiter, tag queue and instruction returns
// ============================================================================

module fetch_unit
  import sequencer_pkg::*;
#(
  parameter  int WAVE_SLOTS = 8,
  localparam int COUNT_BITS = count_bits(WAVE_SLOTS),
  localparam int ROW_BITS   = row_bits(WAVE_SLOTS)
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         cache_reset,
  input  logic                                         scan_en,

  // Wave windows
  input  logic [SIMDS*WAVE_SLOTS-1:0]                  fetch_request,
  input  logic [SIMDS*WAVE_SLOTS-1:0][LINE_BITS-1:0]   base_line,
  input  logic [SIMDS*WAVE_SLOTS-1:0][ROW_BITS-1:0]    base_row,
  input  logic [SIMDS*WAVE_SLOTS-1:0][COUNT_BITS-1:0]  requested,

  // Fetch cancels of an END and of a branch out of the window
  input  logic                                         end_cancel,
  input  logic [5:0]                                   end_cancel_wave,
  input  logic                                         branch_cancel,
  input  logic [5:0]                                   branch_cancel_wave,

  // Window updates
  output logic [SIMDS*WAVE_SLOTS-1:0]                  fetch_fire,
  output logic [LINE_BITS-1:0]                         fetch_new_base,
  output logic [SIMDS*WAVE_SLOTS-1:0]                  fetch_return,
  output logic [SIMDS*WAVE_SLOTS-1:0]                  fetch_arriving,

  // Buffer write
  output logic                                         buffer_write,
  output logic [1:0]                                   buffer_write_simd,
  output logic [IBUF_ADDR_BITS-1:0]                    buffer_write_address,
  output logic [127:0]                                 buffer_write_data,

  // Cache port
  output logic                                         fetch_req_valid,
  output logic [47:0]                                  fetch_req_addr,
  input  logic                                         fetch_req_ready,
  input  logic                                         fetch_ret_valid,
  input  logic [127:0]                                 fetch_ret_data,
  output logic                                         fetch_ret_ready,
  output logic                                         draining
);

  localparam int W      = WAVE_SLOTS;
  localparam int WAVES  = SIMDS * W;
  localparam int LINES  = lines_per_wave(W);
  localparam int DEPTH  = 16;

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  logic [WAVES-1:0]   pick_q;
  logic               pick_valid_q;
  logic [WAVES-1:0]   after_last;
  logic [WAVES-1:0]   candidates;
  logic [WAVES-1:0]   upper;
  logic [WAVES-1:0]   pick_next;
  logic               pick_eligible;
  logic               fire;
  logic               pick_leave;
  logic               request_free;
  logic [4:0]         tag_count;

  assign pick_eligible = |(pick_q & fetch_request);
  assign request_free  = ~fetch_req_valid | fetch_req_ready;
  assign fire          = pick_valid_q & pick_eligible & request_free & (tag_count != 5'(DEPTH)) & ~draining;
  assign pick_leave    = ~pick_valid_q | fire | ~pick_eligible;

  // The wave in the fire stage is masked, since its window changes only at
  // the edge on which it fires.
  assign candidates = fetch_request & ~(pick_q & {WAVES{pick_valid_q}});
  assign upper      = candidates & after_last;
  assign pick_next  = (upper != '0) ? (upper & (~upper + WAVES'(1))) : (candidates & (~candidates + WAVES'(1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q <= 1'b0;
    end else if (pick_leave) begin
      pick_valid_q <= |candidates;
    end
  end

  logic pick_clk;
  logic last_clk;

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_leave),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_q <= pick_next;
  end

  // Waves above the last one sent come first.
  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (reset | fire),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (reset) begin
      after_last <= '0;
    end else begin
      after_last <= ~((pick_q << 1) - WAVES'(1));
    end
  end

  // ==========================================================================
  // Fire: line address, buffer row and window update
  // ==========================================================================

  logic [LINE_BITS-1:0]      pick_base_line;
  logic [ROW_BITS-1:0]       pick_base_row;
  logic [COUNT_BITS-1:0]     pick_requested;
  logic [5:0]                pick_wave;
  logic [ROW_BITS:0]         row_sum;
  logic [ROW_BITS-1:0]       pick_row;
  logic [IBUF_ADDR_BITS-1:0] pick_address;

  always_comb begin
    pick_base_line = '0;
    pick_base_row  = '0;
    pick_requested = '0;
    pick_wave      = '0;
    pick_address   = '0;
    for (int i = 0; i < WAVES; i++) begin
      pick_base_line = pick_base_line | (base_line[i] & {LINE_BITS{pick_q[i]}});
      pick_base_row  = pick_base_row | (base_row[i] & {ROW_BITS{pick_q[i]}});
      pick_requested = pick_requested | (requested[i] & {COUNT_BITS{pick_q[i]}});
      pick_wave      = pick_wave | ({2'(i / W), 4'(i % W)} & {6{pick_q[i]}});
      pick_address   = pick_address | (IBUF_ADDR_BITS'((i % W) * LINES) & {IBUF_ADDR_BITS{pick_q[i]}});
    end
  end

  // No more lines than the window holds are requested, so one subtraction
  // wraps the row.
  assign row_sum  = (ROW_BITS+1)'(pick_base_row) + (ROW_BITS+1)'(pick_requested);
  assign pick_row = (row_sum >= (ROW_BITS+1)'(LINES)) ? ROW_BITS'(row_sum - (ROW_BITS+1)'(LINES)) : ROW_BITS'(row_sum);

  assign fetch_fire     = pick_q & {WAVES{fire}};
  assign fetch_new_base = pick_base_line + LINE_BITS'(1);

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic fetch_req_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_req_valid_q <= 1'b0;
    end else if (fire) begin
      fetch_req_valid_q <= 1'b1;
    end else if (fetch_req_ready) begin
      fetch_req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      fetch_req_addr <= {pick_base_line + LINE_BITS'(pick_requested), 4'd0};
    end
  end

  assign fetch_req_valid = fetch_req_valid_q & ~reset;
  assign fetch_ret_ready = ~reset;

  // ==========================================================================
  // Tag queue
  // ==========================================================================

  logic [DEPTH-1:0][5:0]                tag_wave;
  logic [DEPTH-1:0][IBUF_ADDR_BITS-1:0] tag_address;
  logic [DEPTH-1:0]                     tag_cancel;
  logic [4:0]                           tag_head;
  logic [4:0]                           tag_tail;
  logic                                 return_taken;
  logic                                 tag_pop;

  // At most one END and one branch cancel in a cycle
  function automatic logic cancelled(input logic [5:0] wave);
    return (end_cancel & (wave == end_cancel_wave)) | (branch_cancel & (wave == branch_cancel_wave));
  endfunction

  assign return_taken = fetch_ret_valid & fetch_ret_ready;
  assign tag_pop      = return_taken & ~draining;
  assign tag_count    = tag_tail - tag_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      tag_head <= tag_head + 5'(tag_pop);
      tag_tail <= tag_tail + 5'(fire);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_tag
    logic                      push;
    logic                      tag_clk;
    logic [5:0]                wave;
    logic [IBUF_ADDR_BITS-1:0] address;

    assign push = fire & (tag_tail[3:0] == 4'(e));

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      wave    <= pick_wave;
      address <= pick_address + IBUF_ADDR_BITS'(pick_row);
    end

    assign tag_wave[e]    = wave;
    assign tag_address[e] = address;

    always_ff @(posedge clk) begin
      if (push) begin
        tag_cancel[e] <= 1'b0;
      end else if (cancelled(tag_wave[e])) begin
        tag_cancel[e] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // In-flight count and drain
  // ==========================================================================

  // Only the cache reset clears the count, because the shared cache still
  // owes the returns of requests taken before a core reset.
  logic [4:0] in_flight;
  logic       request_taken;

  assign request_taken = fetch_req_valid & fetch_req_ready;

  always_ff @(posedge clk) begin
    if (cache_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(request_taken) - 5'(return_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b1;
    end else if (in_flight == 5'd0) begin
      draining <= 1'b0;
    end
  end

  // ==========================================================================
  // Return register and buffer write
  // ==========================================================================

  logic [3:0]   head_index;
  logic         return_valid_q;
  logic         return_cancel_q;
  logic [5:0]   return_wave_q;

  assign head_index = tag_head[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= tag_pop;
    end
  end

  // The return fields are read only in the cycle after a pop, so they load
  // on every edge. A cancel on the edge that pops the tag still applies to
  // its return.
  always_ff @(posedge clk) begin
    return_wave_q        <= tag_wave[head_index];
    return_cancel_q      <= tag_cancel[head_index] | cancelled(tag_wave[head_index]);
    buffer_write_address <= tag_address[head_index];
    buffer_write_data    <= fetch_ret_data;
  end

  assign buffer_write      = return_valid_q & ~return_cancel_q;
  assign buffer_write_simd = return_wave_q[5:4];

  // A line taken at the port now is written in the next cycle. The waves'
  // readiness looks ahead to it, cancelled or not.
  for (genvar i = 0; i < WAVES; i++) begin : g_return
    assign fetch_return[i]   = buffer_write & (return_wave_q == {2'(i / W), 4'(i % W)});
    assign fetch_arriving[i] = tag_pop & (tag_wave[head_index] == {2'(i / W), 4'(i % W)});
  end

endmodule
