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
  input  logic                         fetch_arriving,
  input  logic                         simd_dispatch,

  // Buffer reads of the SIMD asked now and landing now, the latter for
  // this wave or any wave of the SIMD
  input  logic                         reading_even,
  input  logic                         reading_odd,
  input  logic                         fill_even,
  input  logic                         fill_odd,
  input  logic                         landing_even,
  input  logic                         landing_odd,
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
  output logic                         need_even,
  output logic                         need_odd,
  output logic [1:0]                   rank_even,
  output logic [1:0]                   rank_odd,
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
  // register loads only from its own macro's fill bus, and an advance just
  // flips the head parity and frees the word that was consumed. A read
  // landing in the cycle of a jump belongs to the old stream and is dropped.
  logic even_valid;
  logic odd_valid;
  logic head_valid;
  logic next_valid;
  logic load_even;
  logic load_odd;
  logic even_clk;
  logic odd_clk;

  assign head_valid = head_parity ? odd_valid : even_valid;
  assign next_valid = head_parity ? even_valid : odd_valid;

  always_ff @(posedge clk) begin
    if (reset || launch) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b0;
    end else if (jump) begin
      even_valid <= load_even;
      odd_valid  <= load_odd;
    end else begin
      even_valid <= (even_valid & ~(advance & ~head_parity)) | fill_even | load_even;
      odd_valid  <= (odd_valid & ~(advance & head_parity)) | fill_odd | load_odd;
    end
  end

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (fill_even | load_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_word <= fill_data_even;
  end

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (fill_odd | load_odd),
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

  // A wave wants, in each word register, the head or the word after it in
  // the state that this cycle's issue or branch resolution leaves, so it
  // also asks in its dispatch and resolve cycles. A wanted word whose line
  // is being written now loads from the fill bus when no read of its macro
  // lands in this cycle, and is otherwise read once the line is in.
  localparam int OFFSET_BITS = COUNT_BITS + 1;

  logic                   request_hold;
  logic                   load_hold;
  logic                   even_now;
  logic                   odd_now;
  logic                   after_parity;
  logic                   even_missing;
  logic                   odd_missing;
  logic [OFFSET_BITS-1:0] even_line;
  logic [OFFSET_BITS-1:0] odd_line;
  logic [OFFSET_BITS-1:0] returned_lines;

  // An END, a launch, an out-of-window branch and a branch still
  // unresolved leave nothing to ask for.
  assign request_hold = ~active | launch | issue_end | base_reset | (branch_pending & ~branch_resolve);
  assign load_hold    = ~active | launch | issue_end | base_reset;

  assign even_now       = even_valid | fill_even;
  assign odd_now        = odd_valid | fill_odd;
  assign returned_lines = OFFSET_BITS'(returned);
  assign head_after_row = row_increment(head_row);

  // Wanted words and their lines. The word after an odd head is the first
  // word of the next line.
  always_comb begin
    if (jump) begin
      after_parity = branch_parity;
      even_missing = 1'b1;
      odd_missing  = 1'b1;
      even_line    = OFFSET_BITS'(branch_offset) + OFFSET_BITS'(branch_parity);
      odd_line     = OFFSET_BITS'(branch_offset);
      even_row     = branch_parity ? branch_after_row : branch_row;
      odd_row      = branch_row;
    end else if (advance) begin
      after_parity = ~head_parity;
      even_missing = ~head_parity | ~even_now;
      odd_missing  = head_parity | ~odd_now;
      even_line    = OFFSET_BITS'(head_offset) + OFFSET_BITS'(1);
      odd_line     = OFFSET_BITS'(head_offset) + OFFSET_BITS'(head_parity);
      even_row     = head_after_row;
      odd_row      = head_parity ? head_after_row : head_row;
    end else begin
      after_parity = head_parity;
      even_missing = ~even_now;
      odd_missing  = ~odd_now;
      even_line    = OFFSET_BITS'(head_offset) + OFFSET_BITS'(head_parity);
      odd_line     = OFFSET_BITS'(head_offset);
      even_row     = head_parity ? head_after_row : head_row;
      odd_row      = head_row;
    end
  end

  logic even_in_buffer;
  logic odd_in_buffer;
  logic even_written;
  logic odd_written;

  assign even_in_buffer = even_line < returned_lines;
  assign odd_in_buffer  = odd_line < returned_lines;
  assign even_written   = fetch_return & (even_line == returned_lines);
  assign odd_written    = fetch_return & (odd_line == returned_lines);

  assign need_even = ~request_hold & even_missing & even_in_buffer;
  assign need_odd  = ~request_hold & odd_missing & odd_in_buffer;
  assign load_even = ~load_hold & ~landing_even & even_missing & even_written;
  assign load_odd  = ~load_hold & ~landing_odd & odd_missing & odd_written;

  // Read classes
  //
  // Rank 0 is a word needed in this cycle: the head that a dispatch leaves
  // missing, kept until it is read, and the word after a branch in the
  // branch's dispatch, which becomes the head if the branch is not taken.
  // Rank 1 is the word after the head of a wave that advanced since the
  // SIMD's last dispatch, needed by its next dispatch if the wave wins the
  // next slot. Each winner adds at most one rank 0 or 1 read to a macro in
  // the five cycles from its dispatch to the next, so these reads are never
  // late. A taken branch's target and the word after it take rank 0 in the
  // jump cycle, which follows a dispatch and so meets no other rank 0 read,
  // then rank 1, and rank 0 again in the SIMD's next dispatch, since the
  // target's slot needs both by then. On a macro that the branch's own
  // dispatch read they would push a rank 1 read past its dispatch, and take
  // rank 2 instead. Rank 3 is any other word. A head still missing after a
  // branch resolved not taken had its line written too late for that slot.
  // It takes rank 3, since a rank 0 read in the resolution cycle would be
  // one more read than the SIMD's next dispatch leaves room for.
  logic       chained;
  logic       head_owed;
  logic       jump_owed;
  logic       branch_read_even;
  logic       branch_read_odd;
  logic       target_window;
  logic       head_due;
  logic       next_due;
  logic       target_due;
  logic       target_first;
  logic       next_first;
  logic       target_near;
  logic       head_kept;
  logic       next_kept;
  logic [1:0] near_rank;
  logic [1:0] head_rank;
  logic [1:0] next_rank;

  assign head_due     = (issued & ~issue_branch) | head_owed;
  assign next_due     = advance | (chained & ~simd_dispatch);
  assign target_due   = jump | jump_owed;
  assign target_first = jump & ~(branch_parity ? branch_read_odd : branch_read_even);
  assign next_first   = jump & ~(branch_parity ? branch_read_even : branch_read_odd);
  assign target_near  = target_due & target_window;
  assign head_kept    = after_parity ? branch_read_odd : branch_read_even;
  assign next_kept    = after_parity ? branch_read_even : branch_read_odd;
  assign near_rank    = simd_dispatch ? 2'd0 : 2'd1;

  always_ff @(posedge clk) begin
    if (reset || launch) begin
      chained          <= 1'b0;
      head_owed        <= 1'b0;
      jump_owed        <= 1'b0;
      branch_read_even <= 1'b0;
      branch_read_odd  <= 1'b0;
      target_window    <= 1'b0;
    end else begin
      chained          <= next_due;
      head_owed        <= head_due & (after_parity ? need_odd : need_even);
      jump_owed        <= target_due & ~issued;
      target_window    <= jump | (target_window & ~simd_dispatch);
      if (issue_branch) begin
        branch_read_even <= need_even;
        branch_read_odd  <= need_odd;
      end
    end
  end

  always_comb begin
    if (head_due || target_first) begin
      head_rank = 2'd0;
    end else if (target_near && !head_kept) begin
      head_rank = near_rank;
    end else if (target_due) begin
      head_rank = 2'd2;
    end else begin
      head_rank = 2'd3;
    end
    if (issue_branch || next_first) begin
      next_rank = 2'd0;
    end else if (next_due) begin
      next_rank = 2'd1;
    end else if (target_near && !next_kept) begin
      next_rank = near_rank;
    end else if (target_due) begin
      next_rank = 2'd2;
    end else begin
      next_rank = 2'd3;
    end
  end

  assign rank_even = after_parity ? next_rank : head_rank;
  assign rank_odd  = after_parity ? head_rank : next_rank;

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
  // SIMD that will be current. A wave that did not advance since the SIMD's
  // last dispatch also waits for the word after its head once that word's
  // line is in the buffer or being written, unless the word loads from the
  // write now. It also waits while a line of its own is at the cache port
  // and a read of the word's macro is asked now, since the read would take
  // the fill bus from the line's write in the select cycle and leave the
  // word to a rank 0 read at the dispatch beside another wave's. The
  // arbiter takes the readiness in the cycle before the SIMD's select, in
  // which no issue or branch resolution changes the wanted words, so the
  // word after the head is the wanted word of the other parity. With the
  // head in, a line at the port that is not yet written is that word's.
  logic next_in_buffer;
  logic next_arriving;
  logic next_load;

  assign next_in_buffer = head_parity ? (even_in_buffer | even_written) : (odd_in_buffer | odd_written);
  assign next_arriving  = fetch_arriving & (head_parity ? reading_even : reading_odd);
  assign next_load      = head_parity ? load_even : load_odd;
  assign head_ready     = active & head_valid & (chained | next_valid | next_load | ~(next_in_buffer | next_arriving));
  assign hazard_clear   = (valu_pending == 2'd0) & (hazard_countdown == 3'd0);
  assign end_ready      = standby & (vmem_count == '0) & (lds_count == '0) & (export_count == '0) & (valu_pending == 2'd0);

endmodule
