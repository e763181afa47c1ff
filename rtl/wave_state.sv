// ============================================================================
// wave_state.sv : wave slots, completion strobes and VALU queues
// ============================================================================

module wave_state
  import sequencer_pkg::*;
#(
  parameter  int WAVE_SLOTS = 8,
  localparam int COUNT_BITS = count_bits(WAVE_SLOTS),
  localparam int ROW_BITS   = row_bits(WAVE_SLOTS)
) (
  input  logic                                               clk,
  input  logic                                               reset,
  input  logic                                               scan_en,

  // Launch
  input  logic                                               launch,
  input  logic [1:0]                                         launch_simd,
  input  logic [3:0]                                         launch_slot,
  input  logic [LINE_BITS-1:0]                               launch_line,
  input  logic                                               launch_parity,

  // Dispatch
  input  logic [1:0]                                         phase,
  input  logic [SIMDS*WAVE_SLOTS-1:0][TYPES-1:0]             issue,
  input  logic                                               salu_is_sload,
  input  logic                                               salu_is_end,
  input  logic                                               export_is_branch,
  input  logic                                               valu_dispatch,
  input  logic [1:0]                                         valu_dispatch_simd,
  input  logic [3:0]                                         valu_dispatch_slot,
  input  logic [SIMDS-1:0]                                   simd_credit,

  // Branch resolution
  input  logic                                               branch_resolve,
  input  logic [5:0]                                         branch_wave,
  input  logic                                               branch_taken,
  input  logic                                               branch_within,
  input  logic [COUNT_BITS-1:0]                              branch_offset,
  input  logic [ROW_BITS-1:0]                                branch_row,
  input  logic [ROW_BITS-1:0]                                branch_after_row,
  input  logic [LINE_BITS-1:0]                               branch_line,
  input  logic                                               branch_parity,

  // Fetch
  input  logic [SIMDS*WAVE_SLOTS-1:0]                        fetch_fire,
  input  logic [LINE_BITS-1:0]                               fetch_new_base,
  input  logic [SIMDS*WAVE_SLOTS-1:0]                        fetch_return,
  input  logic [SIMDS*WAVE_SLOTS-1:0]                        fetch_arriving,

  // Buffer reads
  input  logic [SIMDS*WAVE_SLOTS-1:0]                        fill_even,
  input  logic [SIMDS*WAVE_SLOTS-1:0]                        fill_odd,
  input  logic [SIMDS-1:0]                                   reading_even,
  input  logic [SIMDS-1:0]                                   reading_odd,
  input  logic [SIMDS-1:0]                                   landing_even,
  input  logic [SIMDS-1:0]                                   landing_odd,
  input  logic [SIMDS-1:0][WORD_BITS-1:0]                    fill_data_even,
  input  logic [SIMDS-1:0][WORD_BITS-1:0]                    fill_data_odd,

  // Scalar results
  input  logic [5:0]                                         result_wave,
  input  logic                                               write_scc,
  input  logic                                               scc_value,
  input  logic                                               write_exec,
  input  logic [63:0]                                        exec_value,
  input  logic                                               exec_value_nonzero,

  // Completions
  input  logic                                               done_vmem_valid,
  input  logic [5:0]                                         done_vmem_id,
  input  logic                                               done_lds_valid,
  input  logic [5:0]                                         done_lds_id,
  input  logic                                               done_export_valid,
  input  logic [5:0]                                         done_export_id,
  input  logic                                               load_done,
  input  logic [5:0]                                         load_wave,
  input  logic [SIMDS*WAVE_SLOTS-1:0]                        end_report,

  // Wave outputs
  output logic [SIMDS*WAVE_SLOTS-1:0]                        holds_wave,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        end_ready,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        head_ready,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        hazard_clear,
  output logic [SIMDS*WAVE_SLOTS-1:0][VMEM_COUNT_BITS-1:0]   vmem_count,
  output logic [SIMDS*WAVE_SLOTS-1:0][LDS_COUNT_BITS-1:0]    lds_count,
  output logic [SIMDS*WAVE_SLOTS-1:0][EXPORT_COUNT_BITS-1:0] export_count,
  output logic [SIMDS*WAVE_SLOTS-1:0][WORD_BITS-1:0]         even_word,
  output logic [SIMDS*WAVE_SLOTS-1:0][WORD_BITS-1:0]         odd_word,
  output logic [SIMDS*WAVE_SLOTS-1:0][63:0]                  exec_mask,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        exec_full,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        exec_nonzero,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        scc,
  output logic [SIMDS*WAVE_SLOTS-1:0][LINE_BITS-1:0]         base_line,
  output logic [SIMDS*WAVE_SLOTS-1:0][ROW_BITS-1:0]          base_row,
  output logic [SIMDS*WAVE_SLOTS-1:0][COUNT_BITS-1:0]        head_offset,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        head_parity,
  output logic [SIMDS*WAVE_SLOTS-1:0][COUNT_BITS-1:0]        requested,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        fetch_request,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        need_even,
  output logic [SIMDS*WAVE_SLOTS-1:0]                        need_odd,
  output logic [SIMDS*WAVE_SLOTS-1:0][1:0]                   rank_even,
  output logic [SIMDS*WAVE_SLOTS-1:0][1:0]                   rank_odd,
  output logic [SIMDS*WAVE_SLOTS-1:0][ROW_BITS-1:0]          even_row,
  output logic [SIMDS*WAVE_SLOTS-1:0][ROW_BITS-1:0]          odd_row
);

  localparam int W     = WAVE_SLOTS;
  localparam int LINES = lines_per_wave(W);

  // ==========================================================================
  // Completion strobes
  // ==========================================================================

  logic       vmem_done_q;
  logic       lds_done_q;
  logic       export_done_q;
  logic [5:0] vmem_done_id_q;
  logic [5:0] lds_done_id_q;
  logic [5:0] export_done_id_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      vmem_done_q   <= 1'b0;
      lds_done_q    <= 1'b0;
      export_done_q <= 1'b0;
    end else begin
      vmem_done_q   <= done_vmem_valid;
      lds_done_q    <= done_lds_valid;
      export_done_q <= done_export_valid;
    end
  end

  always_ff @(posedge clk) begin
    vmem_done_id_q   <= done_vmem_id;
    lds_done_id_q    <= done_lds_id;
    export_done_id_q <= done_export_id;
  end

  // ==========================================================================
  // Unstarted VALU packets of each SIMD, in select order
  // ==========================================================================

  logic [SIMDS*W-1:0] valu_start;

  for (genvar s = 0; s < SIMDS; s++) begin : g_valu_queue
    logic [1:0]      count;
    logic [1:0][3:0] entry;
    logic            push;
    logic            pop;

    assign push = valu_dispatch & (valu_dispatch_simd == 2'(s));
    assign pop  = simd_credit[s] & (count != 2'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 2'd0;
      end else begin
        count <= count + 2'(push) - 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        entry[0] <= (count == 2'd1) ? valu_dispatch_slot : entry[1];
      end else if (push && count == 2'd0) begin
        entry[0] <= valu_dispatch_slot;
      end
      if (push && count == (pop ? 2'd2 : 2'd1)) begin
        entry[1] <= valu_dispatch_slot;
      end
    end

    for (genvar i = 0; i < W; i++) begin : g_start
      assign valu_start[s*W + i] = pop & (entry[0] == 4'(i));
    end
  end

  // ==========================================================================
  // Wave slots
  // ==========================================================================

  // SIMD s dispatches its winners in the cycle after its select, when the
  // issue arbiter's phase is s + 1.
  logic [SIMDS-1:0] simd_dispatch;

  for (genvar s = 0; s < SIMDS; s++) begin : g_dispatch
    assign simd_dispatch[s] = (phase == 2'(s + 1));
  end

  for (genvar s = 0; s < SIMDS; s++) begin : g_simd
    for (genvar i = 0; i < W; i++) begin : g_slot
      localparam logic [5:0] ID = {2'(s), 4'(i)};

      wave_slot #(
        .LINES (LINES)
      ) u_wave_slot (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .launch             (launch && launch_simd == 2'(s) && launch_slot == 4'(i)),
        .launch_line        (launch_line),
        .launch_parity      (launch_parity),
        .issue              (issue[s*W + i]),
        .salu_is_sload      (salu_is_sload),
        .salu_is_end        (salu_is_end),
        .export_is_branch   (export_is_branch),
        .branch_resolve     (branch_resolve && branch_wave == ID),
        .branch_taken       (branch_taken),
        .branch_within      (branch_within),
        .branch_offset      (branch_offset),
        .branch_row         (branch_row),
        .branch_after_row   (branch_after_row),
        .branch_line        (branch_line),
        .branch_parity      (branch_parity),
        .fetch_fire         (fetch_fire[s*W + i]),
        .fetch_new_base     (fetch_new_base),
        .fetch_return       (fetch_return[s*W + i]),
        .fetch_arriving     (fetch_arriving[s*W + i]),
        .simd_dispatch      (simd_dispatch[s]),
        .fill_even          (fill_even[s*W + i]),
        .fill_odd           (fill_odd[s*W + i]),
        .reading_even       (reading_even[s]),
        .reading_odd        (reading_odd[s]),
        .landing_even       (landing_even[s]),
        .landing_odd        (landing_odd[s]),
        .fill_data_even     (fill_data_even[s]),
        .fill_data_odd      (fill_data_odd[s]),
        .write_scc          (write_scc && result_wave == ID),
        .scc_value          (scc_value),
        .write_exec         (write_exec && result_wave == ID),
        .exec_value         (exec_value),
        .exec_value_nonzero (exec_value_nonzero),
        .vmem_done          (vmem_done_q && vmem_done_id_q == ID),
        .lds_done           (lds_done_q && lds_done_id_q == ID),
        .export_done        (export_done_q && export_done_id_q == ID),
        .load_done          (load_done && load_wave == ID),
        .valu_start         (valu_start[s*W + i]),
        .end_report         (end_report[s*W + i]),
        .holds_wave         (holds_wave[s*W + i]),
        .end_ready          (end_ready[s*W + i]),
        .head_ready         (head_ready[s*W + i]),
        .hazard_clear       (hazard_clear[s*W + i]),
        .vmem_count         (vmem_count[s*W + i]),
        .lds_count          (lds_count[s*W + i]),
        .export_count       (export_count[s*W + i]),
        .even_word          (even_word[s*W + i]),
        .odd_word           (odd_word[s*W + i]),
        .exec_mask          (exec_mask[s*W + i]),
        .exec_full          (exec_full[s*W + i]),
        .exec_nonzero       (exec_nonzero[s*W + i]),
        .scc                (scc[s*W + i]),
        .base_line          (base_line[s*W + i]),
        .base_row           (base_row[s*W + i]),
        .head_offset        (head_offset[s*W + i]),
        .head_parity        (head_parity[s*W + i]),
        .requested          (requested[s*W + i]),
        .fetch_request      (fetch_request[s*W + i]),
        .need_even          (need_even[s*W + i]),
        .need_odd           (need_odd[s*W + i]),
        .rank_even          (rank_even[s*W + i]),
        .rank_odd           (rank_odd[s*W + i]),
        .even_row           (even_row[s*W + i]),
        .odd_row            (odd_row[s*W + i])
      );
    end
  end

endmodule
