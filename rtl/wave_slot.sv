// ============================================================================
// wave_slot.sv : state of one wave slot
// ============================================================================

module wave_slot
  import sequencer_pkg::*;
#(
  parameter  int LINES      = 6,
  localparam int COUNT_BITS = $clog2(LINES + 1),
  localparam int ROW_BITS   = $clog2(LINES)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // Launch
  input  logic                         launch,
  input  logic [LINE_BITS-1:0]         launch_line,
  input  logic                         launch_parity,

  // Issue, one bit for the type the head won, and branch resolution
  input  logic [TYPES-1:0]             issue,
  input  logic                         salu_is_sload,
  input  logic                         salu_is_end,
  input  logic                         export_is_branch,
  input  logic                         branch_resolve,
  input  logic                         branch_taken,
  input  logic                         branch_within,
  input  logic [COUNT_BITS-1:0]        branch_offset,
  input  logic [ROW_BITS-1:0]          branch_row,
  input  logic [ROW_BITS-1:0]          branch_after_row,
  input  logic [LINE_BITS-1:0]         branch_line,
  input  logic                         branch_parity,

  // Fetch
  input  logic                         fetch_fire,
  input  logic [LINE_BITS-1:0]         fetch_new_base,
  input  logic                         fetch_return,
  input  logic                         simd_dispatch,

  // Buffer reads landing this cycle
  input  logic                         fill_even,
  input  logic                         fill_odd,
  input  logic [WORD_BITS-1:0]         fill_data_even,
  input  logic [WORD_BITS-1:0]         fill_data_odd,

  // Scalar results
  input  logic                         write_scc,
  input  logic                         scc_value,
  input  logic                         write_exec,
  input  logic [63:0]                  exec_value,
  input  logic                         exec_value_nonzero,

  // Counter events
  input  logic                         vmem_done,
  input  logic                         lds_done,
  input  logic                         export_done,
  input  logic                         load_done,
  input  logic                         valu_start,
  input  logic                         end_report,

  // Status and readiness terms
  output logic                         holds_wave,
  output logic                         end_ready,
  output logic                         head_ready,
  output logic                         hazard_clear,
  output logic [VMEM_COUNT_BITS-1:0]   vmem_count,
  output logic [LDS_COUNT_BITS-1:0]    lds_count,
  output logic [EXPORT_COUNT_BITS-1:0] export_count,

  // Head words and scalar state
  output logic [WORD_BITS-1:0]         even_word,
  output logic [WORD_BITS-1:0]         odd_word,
  output logic [63:0]                  exec_mask,
  output logic                         exec_full,
  output logic                         exec_nonzero,
  output logic                         scc,

  // Window
  output logic [LINE_BITS-1:0]         base_line,
  output logic [ROW_BITS-1:0]          base_row,
  output logic [COUNT_BITS-1:0]        head_offset,
  output logic                         head_parity,
  output logic [COUNT_BITS-1:0]        requested,
  output logic                         fetch_request,

  // Buffer read requests
  output logic                         need_head_even,
  output logic                         need_head_odd,
  output logic                         need_next_even,
  output logic                         need_next_odd,
  output logic                         head_due,
  output logic                         next_due,
  output logic [ROW_BITS-1:0]          even_row,
  output logic [ROW_BITS-1:0]          odd_row
);

  localparam logic [COUNT_BITS-1:0] LINE_LIMIT = COUNT_BITS'(LINES);
  localparam logic [ROW_BITS-1:0]   LAST_ROW   = ROW_BITS'(LINES - 1);

  function automatic logic [ROW_BITS-1:0] row_increment(input logic [ROW_BITS-1:0] row);
    return (row == LAST_ROW) ? '0 : row + ROW_BITS'(1);
  endfunction

  // ==========================================================================
  // Issue decode
  // ==========================================================================

  // The issue arbiter decodes the head once for each type's winner, so the
  // wave takes its head class from the type it won.
  logic issued;
  logic issue_valu;
  logic issue_vmem;
  logic issue_lds;
  logic issue_export;
  logic issue_branch;
  logic issue_end;

  assign issued       = |issue;
  assign issue_valu   = issue[TYPE_VALU];
  assign issue_vmem   = issue[TYPE_VMEM];
  assign issue_lds    = issue[TYPE_LDS] | (issue[TYPE_SALU] & salu_is_sload);
  assign issue_export = issue[TYPE_EXPORT] & ~export_is_branch;
  assign issue_branch = issue[TYPE_EXPORT] & export_is_branch;
  assign issue_end    = issue[TYPE_SALU] & salu_is_end;

  // ==========================================================================
  // Status
  // ==========================================================================

  logic active;
  logic standby;
  logic branch_pending;
  logic busy;
  logic jump;
  logic advance;
  logic base_reset;
  logic window_reset;

  assign busy         = issued | branch_pending;
  assign jump         = branch_resolve & branch_taken;
  assign advance      = (issued & ~issue_branch) | (branch_resolve & ~branch_taken);
  assign base_reset   = jump & ~branch_within;
  assign window_reset = launch | base_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      active         <= 1'b0;
      standby        <= 1'b0;
      branch_pending <= 1'b0;
    end else begin
      if (launch) begin
        active <= 1'b1;
      end else if (issue_end) begin
        active <= 1'b0;
      end
      if (issue_end) begin
        standby <= 1'b1;
      end else if (end_report) begin
        standby <= 1'b0;
      end
      if (issue_branch) begin
        branch_pending <= 1'b1;
      end else if (branch_resolve) begin
        branch_pending <= 1'b0;
      end
    end
  end

  assign holds_wave = active | standby;

  // ==========================================================================
  // Even and odd words
  // ==========================================================================

  // The head and the word after it have opposite parity, so each word
  // register loads only from its own macro, and an advance just flips the
  // head parity and frees the word that was consumed.
  logic even_valid;
  logic odd_valid;
  logic head_valid;
  logic even_clk;
  logic odd_clk;

  assign head_valid   = head_parity ? odd_valid : even_valid;

  always_ff @(posedge clk) begin
    if (reset || launch || jump) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b0;
    end else begin
      even_valid <= (even_valid & ~(advance & ~head_parity)) | fill_even;
      odd_valid  <= (odd_valid & ~(advance & head_parity)) | fill_odd;
    end
  end

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (fill_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word <= fill_data_even;
  end

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (fill_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_word <= fill_data_odd;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [COUNT_BITS-1:0] returned;
  logic [ROW_BITS-1:0]   head_row;
  logic [ROW_BITS-1:0]   head_after_row;
  logic                  drop;
  logic                  line_request;
  logic                  line_advance;
  logic                  window_enable;
  logic                  window_clk;
  logic                  base_line_clk;

  assign drop          = fetch_fire & (requested == LINE_LIMIT);
  assign line_request  = fetch_fire & ~drop;
  assign line_advance  = advance & head_parity;
  assign window_enable = launch | issued | branch_resolve | fetch_fire | fetch_return;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Launch, an out-of-window branch and a drop never meet in one wave, so
  // the base line takes one of three buses with no priority.
  clock_gate u_base_line_gate (
    .clk         (clk),
    .enable      (launch | base_reset | drop),
    .test_enable (scan_en),
    .gated_clk   (base_line_clk)
  );

  always_ff @(posedge base_line_clk) begin
    base_line <= (launch_line & {LINE_BITS{launch}})
               | (branch_line & {LINE_BITS{base_reset}})
               | (fetch_new_base & {LINE_BITS{drop}});
  end

  always_ff @(posedge window_clk) begin
    if (window_reset) begin
      base_row    <= '0;
      requested   <= '0;
      returned    <= '0;
      head_offset <= '0;
      head_row    <= '0;
      head_parity <= launch ? launch_parity : branch_parity;
    end else begin
      if (drop) begin
        base_row <= row_increment(base_row);
      end
      requested <= requested + COUNT_BITS'(line_request);
      returned  <= returned + COUNT_BITS'(fetch_return) - COUNT_BITS'(drop);
      if (jump) begin
        head_offset <= branch_offset;
        head_row    <= branch_row;
        head_parity <= branch_parity;
      end else begin
        head_offset <= head_offset + COUNT_BITS'(line_advance) - COUNT_BITS'(drop);
        head_parity <= head_parity ^ advance;
        if (line_advance) begin
          head_row <= head_after_row;
        end
      end
    end
  end

  // A line is requested while fewer than one line beyond the head's line is
  // requested. A full window first drops its oldest line, once that line
  // has returned and lies behind the head.
  assign fetch_request = active & ~busy
                       & ({1'b0, requested} <= {1'b0, head_offset} + (COUNT_BITS+1)'(1))
                       & ((requested != LINE_LIMIT) | ((head_offset != '0) & (returned != '0)));

  // ==========================================================================
  // Buffer read requests
  // ==========================================================================

  // A wave asks for the words that it lacks in the state that this cycle's
  // issue or branch resolution leaves, so it also asks in its dispatch and
  // resolve cycles. A head that this cycle's advance or jump leaves missing
  // is due: read now, it is in time for the SIMD's next select. The word
  // after an odd head is the first word of the next row.
  logic                request_hold;
  logic                even_now;
  logic                odd_now;
  logic                head_line;
  logic                after_line;
  logic                target_line;
  logic                target_after_line;

  // A branch's dispatch, an END, a launch, an out-of-window branch and a
  // branch still unresolved leave nothing to ask for.
  assign request_hold = ~active | launch | issue_branch | issue_end | base_reset
                      | (branch_pending & ~branch_resolve);

  assign even_now          = even_valid | fill_even;
  assign odd_now           = odd_valid | fill_odd;
  assign head_line         = head_offset < returned;
  assign after_line        = ({1'b0, head_offset} + (COUNT_BITS+1)'(1)) < {1'b0, returned};
  assign target_line       = branch_offset < returned;
  assign target_after_line = ({1'b0, branch_offset} + (COUNT_BITS+1)'(1)) < {1'b0, returned};

  // Requests in the three states that the cycle can leave
  logic [3:0] stay_need;
  logic [3:0] advance_need;
  logic [3:0] jump_need;
  logic [3:0] need;

  // Bits: head even, head odd, next even, next odd
  assign stay_need = {~head_parity & ~even_now & head_line,
                      head_parity & ~odd_now & head_line,
                      head_parity & ~even_now & after_line,
                      ~head_parity & ~odd_now & head_line};

  // The advance consumes the head, whose register then waits for the word
  // after the new head.
  assign advance_need = {head_parity & ~even_now & after_line,
                         ~head_parity & ~odd_now & head_line,
                         ~head_parity & after_line,
                         head_parity & after_line};

  assign jump_need = {~branch_parity & target_line,
                      branch_parity & target_line,
                      branch_parity & target_after_line,
                      ~branch_parity & target_line};

  assign head_after_row = row_increment(head_row);

  // The word after the head is missing after every advance and jump,
  // whether or not its line has returned.
  logic next_missing;

  always_comb begin
    if (request_hold) begin
      need         = 4'b0000;
      next_missing = 1'b0;
      even_row     = head_row;
      odd_row      = head_row;
    end else if (jump) begin
      need         = jump_need;
      next_missing = 1'b1;
      even_row     = branch_parity ? branch_after_row : branch_row;
      odd_row      = branch_row;
    end else if (advance) begin
      need         = advance_need;
      next_missing = 1'b1;
      even_row     = head_after_row;
      odd_row      = head_parity ? head_after_row : head_row;
    end else begin
      need         = stay_need;
      next_missing = head_parity ? ~even_now : ~odd_now;
      even_row     = head_parity ? head_after_row : head_row;
      odd_row      = head_row;
    end
  end

  assign need_head_even = need[3];
  assign need_head_odd  = need[2];
  assign need_next_even = need[1];
  assign need_next_odd  = need[0];

  // Read classes
  //
  // A head that an advance or a jump leaves missing with its line present
  // stays due until it is read. The word after the head is due from the
  // advance to the SIMD's next dispatch, which is the wave's next use of it
  // when it issues in consecutive slots, and also while its line is still
  // on the way. After a taken branch the target's next word is first used
  // a slot later, so it stays due from the jump through the SIMD's next
  // dispatch to the one after. The branch's own dispatch read nothing, so
  // reading the word early takes no cycle that the slot's other winners
  // need. A word still missing when its class runs out waits behind every
  // due read.
  logic head_owed;
  logic next_owed;
  logic next_later;

  assign head_due = advance | jump | head_owed;
  assign next_due = advance | jump | (next_owed & ~simd_dispatch) | (next_later & simd_dispatch);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_owed  <= 1'b0;
      next_owed  <= 1'b0;
      next_later <= 1'b0;
    end else begin
      head_owed  <= head_due & (need[3] | need[2]);
      next_owed  <= next_due & next_missing;
      next_later <= (jump | (next_later & ~simd_dispatch)) & next_missing;
    end
  end

  // ==========================================================================
  // Exec mask and SCC
  // ==========================================================================

  // Launch sets the full flag instead of the 64 mask bits. The issue
  // arbiter merges the flag after its winner select, once for each type.
  logic exec_clk;

  clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (write_exec),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    exec_mask    <= exec_value;
    exec_nonzero <= exec_value_nonzero;
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      exec_full <= 1'b1;
      scc       <= 1'b0;
    end else begin
      if (write_exec) begin
        exec_full <= 1'b0;
      end
      if (write_scc) begin
        scc <= scc_value;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Launch needs no clear: a slot is empty only after reset or after its
  // end report, which waits for every count to reach zero.
  logic [LDS_COUNT_BITS-1:0]    lds_after_load;
  logic                         vmem_lowered;
  logic                         lds_lowered;
  logic                         export_lowered;

  assign lds_after_load = lds_count - LDS_COUNT_BITS'(load_done);
  assign vmem_lowered   = vmem_done & (vmem_count != '0);
  assign lds_lowered    = lds_done & (lds_after_load != '0);
  assign export_lowered = export_done & (export_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      vmem_count   <= '0;
      lds_count    <= '0;
      export_count <= '0;
    end else begin
      vmem_count   <= vmem_count + VMEM_COUNT_BITS'(issue_vmem) - VMEM_COUNT_BITS'(vmem_lowered);
      lds_count    <= lds_after_load + LDS_COUNT_BITS'(issue_lds) - LDS_COUNT_BITS'(lds_lowered);
      export_count <= export_count + EXPORT_COUNT_BITS'(issue_export) - EXPORT_COUNT_BITS'(export_lowered);
    end
  end

  // ==========================================================================
  // VALU hazard
  // ==========================================================================

  logic [1:0] valu_pending;
  logic [2:0] hazard_countdown;

  always_ff @(posedge clk) begin
    if (reset) begin
      valu_pending     <= 2'd0;
      hazard_countdown <= 3'd0;
    end else begin
      valu_pending <= valu_pending + 2'(issue_valu) - 2'(valu_start);
      if (valu_start) begin
        hazard_countdown <= 3'(HAZARD_CYCLES);
      end else if (hazard_countdown != 3'd0) begin
        hazard_countdown <= hazard_countdown - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Readiness terms
  // ==========================================================================

  // The issue arbiter decodes the head and completes the readiness for the
  // SIMD that will be current.
  assign head_ready   = active & head_valid;
  assign hazard_clear = (valu_pending == 2'd0) & (hazard_countdown == 3'd0);
  assign end_ready    = standby & (vmem_count == '0) & (lds_count == '0) & (export_count == '0) & (valu_pending == 2'd0);

endmodule
