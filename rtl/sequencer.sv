// ============================================================================
// sequencer.sv : wave sequencer and scalar unit
// ============================================================================

module sequencer
  import sequencer_pkg::*;
#(
  parameter int WAVE_SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         cache_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         launch_valid,
  input  logic [95:0]  launch_data,
  output logic         launch_ready,
  output logic         launch_end_valid,
  output logic [5:0]   launch_end_id,
  input  logic         done_vmem_valid,
  input  logic [5:0]   done_vmem_id,
  input  logic         done_lds_valid,
  input  logic [5:0]   done_lds_id,
  input  logic         done_export_valid,
  input  logic [5:0]   done_export_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_beat,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_beat,
  output logic         simd0_valid,
  output logic [191:0] simd0_data,
  input  logic         simd0_credit,
  output logic         simd1_valid,
  output logic [191:0] simd1_data,
  input  logic         simd1_credit,
  output logic         simd2_valid,
  output logic [191:0] simd2_data,
  input  logic         simd2_credit,
  output logic         simd3_valid,
  output logic [191:0] simd3_data,
  input  logic         simd3_credit,
  output logic         vmem_valid,
  output logic [159:0] vmem_data,
  input  logic         vmem_credit,
  output logic         lds_valid,
  output logic [159:0] lds_data,
  input  logic         lds_credit,
  output logic         export_valid,
  output logic [127:0] export_data,
  input  logic         export_credit,
  output logic         fetch_req_valid,
  output logic [47:0]  fetch_req_addr,
  input  logic         fetch_req_ready,
  input  logic         fetch_ret_valid,
  input  logic [127:0] fetch_ret_data,
  output logic         fetch_ret_ready,
  output logic         scache_req_valid,
  output logic [63:0]  scache_req_data,
  input  logic         scache_req_ready,
  input  logic         scache_ret_valid,
  input  logic [127:0] scache_ret_data,
  output logic         scache_ret_ready
);

  localparam int W          = WAVE_SLOTS;
  localparam int WAVES      = SIMDS * W;
  localparam int COUNT_BITS = count_bits(W);
  localparam int ROW_BITS   = row_bits(W);

  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_reset;
  logic cache_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_node_clk;

  clock_mux u_ring_clock_mux (
    .clock_0   (ring_clk),
    .clock_1   (core_clk),
    .select    (test_mode),
    .clock_out (ring_node_clk)
  );

  reset_control u_reset_control (
    .core_clk        (core_clk),
    .ring_clk        (ring_node_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .cache_rst_n     (cache_rst_n),
    .core_reset      (core_reset),
    .cache_reset     (cache_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  logic [1:0]                         phase;

  // Wave state
  logic [WAVES-1:0]                        holds_wave;
  logic [WAVES-1:0]                        end_ready;
  logic [WAVES-1:0]                        head_ready;
  logic [WAVES-1:0]                        hazard_clear;
  logic [WAVES-1:0][VMEM_COUNT_BITS-1:0]   vmem_count;
  logic [WAVES-1:0][LDS_COUNT_BITS-1:0]    lds_count;
  logic [WAVES-1:0][EXPORT_COUNT_BITS-1:0] export_count;
  logic [WAVES-1:0][WORD_BITS-1:0]         even_word;
  logic [WAVES-1:0][WORD_BITS-1:0]         odd_word;
  logic [WAVES-1:0][63:0]                  exec_mask;
  logic [WAVES-1:0]                        exec_full;
  logic [WAVES-1:0]                        exec_nonzero;
  logic [WAVES-1:0]                        scc;
  logic [WAVES-1:0][LINE_BITS-1:0]         base_line;
  logic [WAVES-1:0][ROW_BITS-1:0]          base_row;
  logic [WAVES-1:0][COUNT_BITS-1:0]        head_offset;
  logic [WAVES-1:0]                        head_parity;
  logic [WAVES-1:0][COUNT_BITS-1:0]        requested;
  logic [WAVES-1:0]                        fetch_request;
  logic [WAVES-1:0]                        need_even;
  logic [WAVES-1:0]                        need_odd;
  logic [WAVES-1:0][1:0]                   rank_even;
  logic [WAVES-1:0][1:0]                   rank_odd;
  logic [WAVES-1:0][ROW_BITS-1:0]          even_row;
  logic [WAVES-1:0][ROW_BITS-1:0]          odd_row;

  // Launch and end
  logic                               launch;
  logic [1:0]                         launch_simd;
  logic [3:0]                         launch_slot;
  logic [LINE_BITS-1:0]               launch_line;
  logic                               launch_parity;
  logic [SGPR_ADDR_BITS-1:0]          launch_address;
  logic [63:0]                        launch_offsets;
  logic [WAVES-1:0]                   end_report;
  logic                               launch_enable;

  // Dispatch
  logic [WAVES-1:0][TYPES-1:0]        issue;
  logic                               salu_is_sload;
  logic                               salu_is_end;
  logic                               export_is_branch;
  logic                               valu_dispatch;
  logic [1:0]                         valu_dispatch_simd;
  logic [3:0]                         valu_dispatch_slot;
  logic                               salu_dispatch;
  logic [3:0]                         salu_dispatch_slot;
  logic [WORD_BITS-1:0]               salu_dispatch_word;
  logic [63:0]                        salu_dispatch_exec;
  logic                               end_cancel;
  logic [5:0]                         end_cancel_wave;
  logic                               branch_dispatch;
  logic [5:0]                         branch_dispatch_wave;
  logic [WORD_BITS-1:0]               branch_dispatch_word;
  logic                               branch_dispatch_scc;
  logic                               branch_dispatch_exec_nonzero;
  logic [LINE_BITS-1:0]               branch_dispatch_base_line;
  logic [ROW_BITS-1:0]                branch_dispatch_base_row;
  logic [COUNT_BITS-1:0]              branch_dispatch_head_offset;
  logic                               branch_dispatch_head_parity;
  logic [COUNT_BITS-1:0]              branch_dispatch_requested;
  logic [TYPES-1:0]                   issue_event;
  logic [SIMDS-1:0]                   simd_valid;
  logic [SIMDS-1:0][191:0]            simd_data;

  // Branch resolution
  logic                               branch_resolve;
  logic [5:0]                         branch_wave;
  logic                               branch_taken;
  logic                               branch_within;
  logic                               branch_cancel;
  logic [COUNT_BITS-1:0]              branch_offset;
  logic [ROW_BITS-1:0]                branch_row;
  logic [ROW_BITS-1:0]                branch_after_row;
  logic [LINE_BITS-1:0]               branch_line;
  logic                               branch_parity;

  // Fetch and buffers
  logic [WAVES-1:0]                   fetch_fire;
  logic [LINE_BITS-1:0]               fetch_new_base;
  logic [WAVES-1:0]                   fetch_return;
  logic [WAVES-1:0]                   fetch_arriving;
  logic                               buffer_write;
  logic [1:0]                         buffer_write_simd;
  logic [IBUF_ADDR_BITS-1:0]          buffer_write_address;
  logic [127:0]                       buffer_write_data;
  logic [WAVES-1:0]                   fill_even;
  logic [WAVES-1:0]                   fill_odd;
  logic [SIMDS-1:0]                   reading_even;
  logic [SIMDS-1:0]                   reading_odd;
  logic [SIMDS-1:0]                   landing_even;
  logic [SIMDS-1:0]                   landing_odd;
  logic [SIMDS-1:0][WORD_BITS-1:0]    fill_data_even;
  logic [SIMDS-1:0][WORD_BITS-1:0]    fill_data_odd;
  logic                               fetch_draining;

  // Scalar unit
  logic                               source0_read;
  logic [SGPR_ADDR_BITS-1:0]          source0_address;
  logic                               source1_read;
  logic [SGPR_ADDR_BITS-1:0]          source1_address;
  logic                               operand0_read;
  logic [SGPR_ADDR_BITS-1:0]          operand0_address;
  logic                               operand1_read;
  logic [SGPR_ADDR_BITS-1:0]          operand1_address;
  logic [63:0]                        source0_data;
  logic [63:0]                        source1_data;
  logic [31:0]                        operand0_data;
  logic [31:0]                        operand1_data;
  logic                               alu_write;
  logic [SGPR_ADDR_BITS-1:0]          alu_address;
  logic [63:0]                        alu_data;
  logic [5:0]                         result_wave;
  logic                               write_scc;
  logic                               scc_value;
  logic                               write_exec;
  logic [63:0]                        exec_value;
  logic                               exec_value_nonzero;
  logic                               sload_reserve;
  logic                               sload_push;
  logic [3:0]                         sload_slot;
  logic [3:0]                         sload_dest;
  logic                               sload_pair;
  logic [47:0]                        sload_address;
  logic [SIMDS-1:0]                   sload_free;
  logic                               load_write_first;
  logic [SGPR_ADDR_BITS-1:0]          load_address_first;
  logic [63:0]                        load_data_first;
  logic                               load_write_second;
  logic [SGPR_ADDR_BITS-1:0]          load_address_second;
  logic [63:0]                        load_data_second;
  logic                               load_done;
  logic [5:0]                         load_wave;
  logic                               scache_draining;

  // Ring events
  logic                               event_launch;
  logic                               event_end;
  logic [5:0]                         active_waves;

  // ==========================================================================
  // Wave launch
  // ==========================================================================

  wave_launch #(
    .WAVE_SLOTS (W)
  ) u_wave_launch (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .phase            (phase),
    .launch_enable    (launch_enable),
    .launch_valid     (launch_valid),
    .launch_data      (launch_data),
    .launch_ready     (launch_ready),
    .launch_end_valid (launch_end_valid),
    .launch_end_id    (launch_end_id),
    .holds_wave       (holds_wave),
    .end_ready        (end_ready),
    .end_report       (end_report),
    .launch           (launch),
    .launch_simd      (launch_simd),
    .launch_slot      (launch_slot),
    .launch_line      (launch_line),
    .launch_parity    (launch_parity),
    .launch_address   (launch_address),
    .launch_offsets   (launch_offsets),
    .event_launch     (event_launch),
    .event_end        (event_end),
    .active_waves     (active_waves)
  );

  // ==========================================================================
  // Fetch and instruction buffers
  // ==========================================================================

  fetch_unit #(
    .WAVE_SLOTS (W)
  ) u_fetch_unit (
    .clk                  (core_clk),
    .reset                (core_reset),
    .cache_reset          (cache_reset),
    .scan_en              (scan_en),
    .fetch_request        (fetch_request),
    .base_line            (base_line),
    .base_row             (base_row),
    .requested            (requested),
    .end_cancel           (end_cancel),
    .end_cancel_wave      (end_cancel_wave),
    .branch_cancel        (branch_cancel),
    .branch_cancel_wave   (branch_wave),
    .fetch_fire           (fetch_fire),
    .fetch_new_base       (fetch_new_base),
    .fetch_return         (fetch_return),
    .fetch_arriving       (fetch_arriving),
    .buffer_write         (buffer_write),
    .buffer_write_simd    (buffer_write_simd),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .fetch_req_valid      (fetch_req_valid),
    .fetch_req_addr       (fetch_req_addr),
    .fetch_req_ready      (fetch_req_ready),
    .fetch_ret_valid      (fetch_ret_valid),
    .fetch_ret_data       (fetch_ret_data),
    .fetch_ret_ready      (fetch_ret_ready),
    .draining             (fetch_draining)
  );

  instruction_buffer #(
    .WAVE_SLOTS (W)
  ) u_instruction_buffer (
    .clk                  (core_clk),
    .reset                (core_reset),
    .buffer_write         (buffer_write),
    .buffer_write_simd    (buffer_write_simd),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .need_even            (need_even),
    .need_odd             (need_odd),
    .rank_even            (rank_even),
    .rank_odd             (rank_odd),
    .even_row             (even_row),
    .odd_row              (odd_row),
    .fill_even            (fill_even),
    .fill_odd             (fill_odd),
    .reading_even         (reading_even),
    .reading_odd          (reading_odd),
    .landing_even         (landing_even),
    .landing_odd          (landing_odd),
    .fill_data_even       (fill_data_even),
    .fill_data_odd        (fill_data_odd)
  );

  // ==========================================================================
  // Wave state
  // ==========================================================================

  wave_state #(
    .WAVE_SLOTS (W)
  ) u_wave_state (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .launch             (launch),
    .launch_simd        (launch_simd),
    .launch_slot        (launch_slot),
    .launch_line        (launch_line),
    .launch_parity      (launch_parity),
    .phase              (phase),
    .issue              (issue),
    .salu_is_sload      (salu_is_sload),
    .salu_is_end        (salu_is_end),
    .export_is_branch   (export_is_branch),
    .valu_dispatch      (valu_dispatch),
    .valu_dispatch_simd (valu_dispatch_simd),
    .valu_dispatch_slot (valu_dispatch_slot),
    .simd_credit        ({simd3_credit, simd2_credit, simd1_credit, simd0_credit}),
    .branch_resolve     (branch_resolve),
    .branch_wave        (branch_wave),
    .branch_taken       (branch_taken),
    .branch_within      (branch_within),
    .branch_offset      (branch_offset),
    .branch_row         (branch_row),
    .branch_after_row   (branch_after_row),
    .branch_line        (branch_line),
    .branch_parity      (branch_parity),
    .fetch_fire         (fetch_fire),
    .fetch_new_base     (fetch_new_base),
    .fetch_return       (fetch_return),
    .fetch_arriving     (fetch_arriving),
    .fill_even          (fill_even),
    .fill_odd           (fill_odd),
    .reading_even       (reading_even),
    .reading_odd        (reading_odd),
    .landing_even       (landing_even),
    .landing_odd        (landing_odd),
    .fill_data_even     (fill_data_even),
    .fill_data_odd      (fill_data_odd),
    .result_wave        (result_wave),
    .write_scc          (write_scc),
    .scc_value          (scc_value),
    .write_exec         (write_exec),
    .exec_value         (exec_value),
    .exec_value_nonzero (exec_value_nonzero),
    .done_vmem_valid    (done_vmem_valid),
    .done_vmem_id       (done_vmem_id),
    .done_lds_valid     (done_lds_valid),
    .done_lds_id        (done_lds_id),
    .done_export_valid  (done_export_valid),
    .done_export_id     (done_export_id),
    .load_done          (load_done),
    .load_wave          (load_wave),
    .end_report         (end_report),
    .holds_wave         (holds_wave),
    .end_ready          (end_ready),
    .head_ready         (head_ready),
    .hazard_clear       (hazard_clear),
    .vmem_count         (vmem_count),
    .lds_count          (lds_count),
    .export_count       (export_count),
    .even_word          (even_word),
    .odd_word           (odd_word),
    .exec_mask          (exec_mask),
    .exec_full          (exec_full),
    .exec_nonzero       (exec_nonzero),
    .scc                (scc),
    .base_line          (base_line),
    .base_row           (base_row),
    .head_offset        (head_offset),
    .head_parity        (head_parity),
    .requested          (requested),
    .fetch_request      (fetch_request),
    .need_even          (need_even),
    .need_odd           (need_odd),
    .rank_even          (rank_even),
    .rank_odd           (rank_odd),
    .even_row           (even_row),
    .odd_row            (odd_row)
  );

  // ==========================================================================
  // Issue arbiter
  // ==========================================================================

  issue_arbiter #(
    .WAVE_SLOTS (W)
  ) u_issue_arbiter (
    .clk                          (core_clk),
    .reset                        (core_reset),
    .head_ready                   (head_ready),
    .hazard_clear                 (hazard_clear),
    .vmem_count                   (vmem_count),
    .lds_count                    (lds_count),
    .export_count                 (export_count),
    .sload_free                   (sload_free),
    .even_word                    (even_word),
    .odd_word                     (odd_word),
    .exec_mask                    (exec_mask),
    .exec_full                    (exec_full),
    .exec_nonzero                 (exec_nonzero),
    .scc                          (scc),
    .base_line                    (base_line),
    .base_row                     (base_row),
    .head_offset                  (head_offset),
    .head_parity                  (head_parity),
    .requested                    (requested),
    .launch                       (launch),
    .launch_simd                  (launch_simd),
    .launch_slot                  (launch_slot),
    .simd_credit                  ({simd3_credit, simd2_credit, simd1_credit, simd0_credit}),
    .vmem_credit                  (vmem_credit),
    .lds_credit                   (lds_credit),
    .export_credit                (export_credit),
    .phase                        (phase),
    .issue                        (issue),
    .salu_is_sload                (salu_is_sload),
    .salu_is_end                  (salu_is_end),
    .export_is_branch             (export_is_branch),
    .valu_dispatch                (valu_dispatch),
    .valu_dispatch_simd           (valu_dispatch_simd),
    .valu_dispatch_slot           (valu_dispatch_slot),
    .salu_dispatch                (salu_dispatch),
    .salu_dispatch_slot           (salu_dispatch_slot),
    .salu_dispatch_word           (salu_dispatch_word),
    .salu_dispatch_exec           (salu_dispatch_exec),
    .end_cancel                   (end_cancel),
    .end_cancel_wave              (end_cancel_wave),
    .branch_dispatch              (branch_dispatch),
    .branch_dispatch_wave         (branch_dispatch_wave),
    .branch_dispatch_word         (branch_dispatch_word),
    .branch_dispatch_scc          (branch_dispatch_scc),
    .branch_dispatch_exec_nonzero (branch_dispatch_exec_nonzero),
    .branch_dispatch_base_line    (branch_dispatch_base_line),
    .branch_dispatch_base_row     (branch_dispatch_base_row),
    .branch_dispatch_head_offset  (branch_dispatch_head_offset),
    .branch_dispatch_head_parity  (branch_dispatch_head_parity),
    .branch_dispatch_requested    (branch_dispatch_requested),
    .operand0_read                (operand0_read),
    .operand0_address             (operand0_address),
    .operand1_read                (operand1_read),
    .operand1_address             (operand1_address),
    .operand0_data                (operand0_data),
    .operand1_data                (operand1_data),
    .simd_valid                   (simd_valid),
    .simd_data                    (simd_data),
    .vmem_valid                   (vmem_valid),
    .vmem_data                    (vmem_data),
    .lds_valid                    (lds_valid),
    .lds_data                     (lds_data),
    .export_valid                 (export_valid),
    .export_data                  (export_data),
    .issue_event                  (issue_event)
  );

  assign simd0_valid = simd_valid[0];
  assign simd1_valid = simd_valid[1];
  assign simd2_valid = simd_valid[2];
  assign simd3_valid = simd_valid[3];
  assign simd0_data  = simd_data[0];
  assign simd1_data  = simd_data[1];
  assign simd2_data  = simd_data[2];
  assign simd3_data  = simd_data[3];

  // ==========================================================================
  // Scalar unit
  // ==========================================================================

  sgpr_file u_sgpr_file (
    .clk                 (core_clk),
    .reset               (core_reset),
    .source0_read        (source0_read),
    .source0_address     (source0_address),
    .source1_read        (source1_read),
    .source1_address     (source1_address),
    .operand0_read       (operand0_read),
    .operand0_address    (operand0_address),
    .operand1_read       (operand1_read),
    .operand1_address    (operand1_address),
    .launch_write        (launch),
    .launch_address      (launch_address),
    .launch_data         (launch_offsets),
    .load_write_first    (load_write_first),
    .load_address_first  (load_address_first),
    .load_data_first     (load_data_first),
    .load_write_second   (load_write_second),
    .load_address_second (load_address_second),
    .load_data_second    (load_data_second),
    .alu_write           (alu_write),
    .alu_address         (alu_address),
    .alu_data            (alu_data),
    .source0_data        (source0_data),
    .source1_data        (source1_data),
    .operand0_data       (operand0_data),
    .operand1_data       (operand1_data)
  );

  scalar_alu #(
    .WAVE_SLOTS (W)
  ) u_scalar_alu (
    .clk                (core_clk),
    .reset              (core_reset),
    .phase              (phase),
    .dispatch           (salu_dispatch),
    .dispatch_slot      (salu_dispatch_slot),
    .dispatch_word      (salu_dispatch_word),
    .dispatch_exec      (salu_dispatch_exec),
    .sload_reserve      (sload_reserve),
    .source0_read       (source0_read),
    .source0_address    (source0_address),
    .source1_read       (source1_read),
    .source1_address    (source1_address),
    .source0_data       (source0_data),
    .source1_data       (source1_data),
    .alu_write          (alu_write),
    .alu_address        (alu_address),
    .alu_data           (alu_data),
    .result_wave        (result_wave),
    .write_scc          (write_scc),
    .scc_value          (scc_value),
    .write_exec         (write_exec),
    .exec_value         (exec_value),
    .exec_value_nonzero (exec_value_nonzero),
    .sload_push         (sload_push),
    .sload_slot         (sload_slot),
    .sload_dest         (sload_dest),
    .sload_pair         (sload_pair),
    .sload_address      (sload_address)
  );

  branch_unit #(
    .WAVE_SLOTS (W)
  ) u_branch_unit (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .dispatch              (branch_dispatch),
    .dispatch_wave         (branch_dispatch_wave),
    .dispatch_word         (branch_dispatch_word),
    .dispatch_scc          (branch_dispatch_scc),
    .dispatch_exec_nonzero (branch_dispatch_exec_nonzero),
    .dispatch_base_line    (branch_dispatch_base_line),
    .dispatch_base_row     (branch_dispatch_base_row),
    .dispatch_head_offset  (branch_dispatch_head_offset),
    .dispatch_head_parity  (branch_dispatch_head_parity),
    .dispatch_requested    (branch_dispatch_requested),
    .resolve               (branch_resolve),
    .resolve_wave          (branch_wave),
    .taken                 (branch_taken),
    .in_window             (branch_within),
    .cancel                (branch_cancel),
    .offset                (branch_offset),
    .row                   (branch_row),
    .after_row             (branch_after_row),
    .line                  (branch_line),
    .parity                (branch_parity)
  );

  scalar_memory #(
    .WAVE_SLOTS (W)
  ) u_scalar_memory (
    .clk                 (core_clk),
    .reset               (core_reset),
    .cache_reset         (cache_reset),
    .scan_en             (scan_en),
    .phase               (phase),
    .reserve             (sload_reserve),
    .entry_free          (sload_free),
    .push                (sload_push),
    .push_slot           (sload_slot),
    .push_dest           (sload_dest),
    .push_pair           (sload_pair),
    .push_address        (sload_address),
    .load_write_first    (load_write_first),
    .load_address_first  (load_address_first),
    .load_data_first     (load_data_first),
    .load_write_second   (load_write_second),
    .load_address_second (load_address_second),
    .load_data_second    (load_data_second),
    .load_done           (load_done),
    .load_wave           (load_wave),
    .scache_req_valid    (scache_req_valid),
    .scache_req_data     (scache_req_data),
    .scache_req_ready    (scache_req_ready),
    .scache_ret_valid    (scache_ret_valid),
    .scache_ret_data     (scache_ret_data),
    .scache_ret_ready    (scache_ret_ready),
    .draining            (scache_draining)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  register_ring #(
    .WAVE_SLOTS (W)
  ) u_register_ring (
    .ring_clk        (ring_node_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_beat    (ring_in_beat),
    .ring_out_valid  (ring_out_valid),
    .ring_out_beat   (ring_out_beat),
    .event_valu      (issue_event[TYPE_VALU]),
    .event_salu      (issue_event[TYPE_SALU]),
    .event_vmem      (issue_event[TYPE_VMEM]),
    .event_lds       (issue_event[TYPE_LDS]),
    .event_export    (issue_event[TYPE_EXPORT]),
    .event_launch    (event_launch),
    .event_end       (event_end),
    .active_waves    (active_waves),
    .slot_active     (holds_wave),
    .fetch_draining  (fetch_draining),
    .scache_draining (scache_draining),
    .launch_enable   (launch_enable)
  );

endmodule
