// ============================================================================
// sequencer_tb.sv : self-checking top-level testbench of the sequencer
// ============================================================================

`timescale 1ns/1ps

module sequencer_tb;

  import sequencer_model_pkg::*;
  import program_builder_pkg::*;
  import sequencer_bench_pkg::*;
  import test_programs_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period = 1.25;
  real  ring_period = RING_PERIOD;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ring_rst_n  = 1'b0;
  logic cache_rst_n = 1'b0;
  logic test_mode   = 1'b0;
  logic scan_en     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_rst_n) core_release_time = $realtime;

  // The ring clock starts at an odd phase, since the clocks are asynchronous.
  initial begin
    #3.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design and partners
  // ==========================================================================

  logic         launch_valid;
  logic [95:0]  launch_data;
  logic         launch_ready;
  logic         launch_end_valid;
  logic [5:0]   launch_end_id;
  logic         done_vmem_valid;
  logic [5:0]   done_vmem_id;
  logic         done_lds_valid;
  logic [5:0]   done_lds_id;
  logic         done_export_valid;
  logic [5:0]   done_export_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_beat;
  logic         ring_out_valid;
  logic [47:0]  ring_out_beat;
  logic         simd0_valid;
  logic [191:0] simd0_data;
  logic         simd0_credit;
  logic         simd1_valid;
  logic [191:0] simd1_data;
  logic         simd1_credit;
  logic         simd2_valid;
  logic [191:0] simd2_data;
  logic         simd2_credit;
  logic         simd3_valid;
  logic [191:0] simd3_data;
  logic         simd3_credit;
  logic         vmem_valid;
  logic [159:0] vmem_data;
  logic         vmem_credit;
  logic         lds_valid;
  logic [159:0] lds_data;
  logic         lds_credit;
  logic         export_valid;
  logic [127:0] export_data;
  logic         export_credit;
  logic         fetch_req_valid;
  logic [47:0]  fetch_req_addr;
  logic         fetch_req_ready;
  logic         fetch_ret_valid;
  logic [127:0] fetch_ret_data;
  logic         fetch_ret_ready;
  logic         scache_req_valid;
  logic [63:0]  scache_req_data;
  logic         scache_req_ready;
  logic         scache_ret_valid;
  logic [127:0] scache_ret_data;
  logic         scache_ret_ready;
  logic [7:0]   scan_out;

  sequencer dut (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .cache_rst_n       (cache_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .launch_valid      (launch_valid),
    .launch_data       (launch_data),
    .launch_ready      (launch_ready),
    .launch_end_valid  (launch_end_valid),
    .launch_end_id     (launch_end_id),
    .done_vmem_valid   (done_vmem_valid),
    .done_vmem_id      (done_vmem_id),
    .done_lds_valid    (done_lds_valid),
    .done_lds_id       (done_lds_id),
    .done_export_valid (done_export_valid),
    .done_export_id    (done_export_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_beat      (ring_in_beat),
    .ring_out_valid    (ring_out_valid),
    .ring_out_beat     (ring_out_beat),
    .simd0_valid       (simd0_valid),
    .simd0_data        (simd0_data),
    .simd0_credit      (simd0_credit),
    .simd1_valid       (simd1_valid),
    .simd1_data        (simd1_data),
    .simd1_credit      (simd1_credit),
    .simd2_valid       (simd2_valid),
    .simd2_data        (simd2_data),
    .simd2_credit      (simd2_credit),
    .simd3_valid       (simd3_valid),
    .simd3_data        (simd3_data),
    .simd3_credit      (simd3_credit),
    .vmem_valid        (vmem_valid),
    .vmem_data         (vmem_data),
    .vmem_credit       (vmem_credit),
    .lds_valid         (lds_valid),
    .lds_data          (lds_data),
    .lds_credit        (lds_credit),
    .export_valid      (export_valid),
    .export_data       (export_data),
    .export_credit     (export_credit),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_addr    (fetch_req_addr),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_ret_valid   (fetch_ret_valid),
    .fetch_ret_data    (fetch_ret_data),
    .fetch_ret_ready   (fetch_ret_ready),
    .scache_req_valid  (scache_req_valid),
    .scache_req_data   (scache_req_data),
    .scache_req_ready  (scache_req_ready),
    .scache_ret_valid  (scache_ret_valid),
    .scache_ret_data   (scache_ret_data),
    .scache_ret_ready  (scache_ret_ready)
  );

  simd_model #(.INDEX(0)) simd0 (.core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(simd0_valid), .packet_data(simd0_data), .credit(simd0_credit));
  simd_model #(.INDEX(1)) simd1 (.core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(simd1_valid), .packet_data(simd1_data), .credit(simd1_credit));
  simd_model #(.INDEX(2)) simd2 (.core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(simd2_valid), .packet_data(simd2_data), .credit(simd2_credit));
  simd_model #(.INDEX(3)) simd3 (.core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(simd3_valid), .packet_data(simd3_data), .credit(simd3_credit));

  memory_unit_model #(.UNIT(UNIT_VMEM)) vmem_unit (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(vmem_valid), .packet_data(vmem_data),
    .credit(vmem_credit), .done_valid(done_vmem_valid), .done_id(done_vmem_id));
  memory_unit_model #(.UNIT(UNIT_LDS)) lds_unit (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(lds_valid), .packet_data(lds_data),
    .credit(lds_credit), .done_valid(done_lds_valid), .done_id(done_lds_id));
  memory_unit_model #(.UNIT(UNIT_EXPORT)) export_unit (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .packet_valid(export_valid), .packet_data({32'd0, export_data}),
    .credit(export_credit), .done_valid(done_export_valid), .done_id(done_export_id));

  cache_model #(.REQUEST_BITS(48), .SCALAR(1'b0)) fetch_cache (
    .core_clk(core_clk), .cache_rst_n(cache_rst_n),
    .request_valid(fetch_req_valid), .request_data(fetch_req_addr), .request_ready(fetch_req_ready),
    .return_valid(fetch_ret_valid), .return_data(fetch_ret_data), .return_ready(fetch_ret_ready));
  cache_model #(.REQUEST_BITS(64), .SCALAR(1'b1)) scalar_cache (
    .core_clk(core_clk), .cache_rst_n(cache_rst_n),
    .request_valid(scache_req_valid), .request_data(scache_req_data), .request_ready(scache_req_ready),
    .return_valid(scache_ret_valid), .return_data(scache_ret_data), .return_ready(scache_ret_ready));

  dispatcher_model dispatcher (
    .core_clk(core_clk), .launch_valid(launch_valid), .launch_data(launch_data), .launch_ready(launch_ready));

  // With test_mode set the ring node runs on core_clk, and so does its master
  logic ring_master_clk;

  assign ring_master_clk = test_mode ? core_clk : ring_clk;

  ring_master ring (
    .ring_clk(ring_master_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_beat(ring_in_beat),
    .ring_out_valid(ring_out_valid), .ring_out_beat(ring_out_beat));

  // ==========================================================================
  // Earliest slots of the oldest waves
  // ==========================================================================

  // Selects are read back from the packets (VALU at n + 6, VMEM and export
  // at n + 2), and credits are counted as the select sees them: a credit
  // pulse counts from the next cycle's select on.
  bit          oldest_watch = 1'b0;
  stamp_list   valu_selects [SIMD_COUNT];
  stamp_list   valu_credits [SIMD_COUNT];
  stamp_list   vmem_selects;
  stamp_list   vmem_credits;
  stamp_list   lds_selects;
  stamp_list   lds_credits;
  stamp_list   export_selects;
  stamp_list   export_credits;
  int          valu_winner [longint];
  int          vmem_winner [longint];
  int          lds_winner [longint];
  int          export_winner [longint];
  longint      oldest_select [SIMD_COUNT];
  int          oldest_place [SIMD_COUNT];
  bit          oldest_wrapped [SIMD_COUNT];
  int          oldest_checked [SIMD_COUNT];
  int          oldest_late [SIMD_COUNT];
  longint      oldest_subtract [SIMD_COUNT];
  longint      oldest_branch [SIMD_COUNT];
  longint      second_select [SIMD_COUNT];
  int          second_place [SIMD_COUNT];
  bit          second_wrapped [SIMD_COUNT];
  int          second_passes [SIMD_COUNT];
  int          second_checked [SIMD_COUNT];
  int          second_late [SIMD_COUNT];
  logic [47:0] fetch_taken [$];
  longint      line_return [logic [47:0]];
  bit          first_watch = 1'b0;
  longint      first_select [int];
  logic [47:0] first_start [int];
  stamp_list   wave_valus [int];

  function automatic void oldest_clear();
    vmem_selects   = new();
    vmem_credits   = new();
    lds_selects    = new();
    lds_credits    = new();
    export_selects = new();
    export_credits = new();
    valu_winner.delete();
    vmem_winner.delete();
    lds_winner.delete();
    export_winner.delete();
    fetch_taken.delete();
    line_return.delete();
    first_select.delete();
    first_start.delete();
    wave_valus.delete();
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      valu_selects[simd] = new();
      valu_credits[simd] = new();
      oldest_select[simd]   = 0;
      oldest_place[simd]    = 0;
      oldest_wrapped[simd]  = 1'b0;
      oldest_checked[simd]  = 0;
      oldest_late[simd]     = 0;
      oldest_subtract[simd] = -1;
      oldest_branch[simd]   = -1;
      second_select[simd]   = 0;
      second_place[simd]    = 0;
      second_wrapped[simd]  = 1'b0;
      second_passes[simd]   = 0;
      second_checked[simd]  = 0;
      second_late[simd]     = 0;
    end
  endfunction

  function automatic int simd_credits_at(int simd, longint cycle);
    return SIMD_CREDITS - valu_selects[simd].up_to(cycle - 1) + valu_credits[simd].up_to(cycle - 1);
  endfunction

  function automatic int vmem_credits_at(longint cycle);
    return UNIT_CREDITS - vmem_selects.up_to(cycle - 1) + vmem_credits.up_to(cycle - 1);
  endfunction

  function automatic int lds_credits_at(longint cycle);
    return UNIT_CREDITS - lds_selects.up_to(cycle - 1) + lds_credits.up_to(cycle - 1);
  endfunction

  function automatic int export_credits_at(longint cycle);
    return UNIT_CREDITS - export_selects.up_to(cycle - 1) + export_credits.up_to(cycle - 1);
  endfunction

  // The lookup goes through exists() alone, since a read of a missing key
  // would add it.
  function automatic int winner_at(ref int winners [longint], input longint cycle);
    int id = -1;
    if (winners.exists(cycle)) id = winners[cycle];
    return id;
  endfunction

  function automatic string wave_label(int id);
    return $sformatf("wave %0d.%0d", id >> 4, id & 15);
  endfunction

  // Slot 0 of each SIMD holds its oldest wave, which runs the window loop.
  // Once the loop has wrapped, all its lines have returned, so each VALU is
  // due in the SIMD's next slot after the one before it. The first VALU of
  // a pass is due 16 cycles after the last one of the pass before: S_SUB
  // in the next slot, the branch in the slot after, which sees its SCC, and
  // the target 8 cycles after the taken branch. Only a missing SIMD credit,
  // or a missing export credit for the branch, may put a select later.
  function automatic void oldest_valu(int simd, int place, longint select);
    int     previous = oldest_place[simd];
    int     oldest   = 16 * simd;
    longint earliest;
    longint branch   = -1;
    string  detail;

    // The S_SUB follows the last VALU in the next slot, since slot 0 is
    // the oldest wave and the SALU type has no credit.
    if (place == WINDOW_LOOP_VALUS) oldest_subtract[simd] = select + 4;

    if (!oldest_wrapped[simd]) begin
      oldest_wrapped[simd] = place == 1 && previous == WINDOW_LOOP_VALUS;
      oldest_select[simd]  = select;
      oldest_place[simd]   = place;
      return;
    end

    // Earliest slot
    if (place == previous + 1) begin
      earliest = oldest_select[simd] + 4;
    end else begin
      branch = oldest_select[simd] + 8;
      while (export_credits_at(branch) <= 0) branch += 4;
      earliest = branch + 8;
      oldest_branch[simd] = branch;
    end
    while (simd_credits_at(simd, earliest) <= 0) earliest += 4;
    oldest_checked[simd]++;

    // Late select, and the waves that took the types instead
    if (select > earliest) begin
      int valu_taker   = winner_at(valu_winner, earliest);
      int export_taker = branch >= 0 ? winner_at(export_winner, branch) : -1;
      oldest_late[simd]++;
      detail = valu_taker >= 0 ? $sformatf("the VALU went to %s", wave_label(valu_taker)) : "no VALU was selected";
      if (export_taker >= 0 && (export_taker >> 4) == simd) begin
        detail = {detail, $sformatf(", and in the branch's earliest slot (cycle %0d) the export type went to %s",
                                    branch, wave_label(export_taker))};
      end
      fail($sformatf("%s selected VALU %0d of its loop in cycle %0d, %0d cycles after its earliest slot in cycle %0d (VALU %0d in cycle %0d), where %s",
                     wave_label(oldest), place, select, select - earliest, earliest, previous, oldest_select[simd], detail));
      if (branch < 0 && valu_taker >= 0) begin
        fail($sformatf("SIMD %0d selected the VALU of %s in cycle %0d over the older %s, which was ready for it",
                       simd, wave_label(valu_taker), earliest, wave_label(oldest)));
      end
    end
    oldest_select[simd] = select;
    oldest_place[simd]  = place;
  endfunction

  // Slot 1 of each SIMD runs a VMEM loop one slot shorter than the window
  // loop, from the odd word of a line. It gains a slot in each pass until
  // its S_SUB meets the S_SUB of slot 0, which takes the SALU type, and
  // from then on both waves issue words of the same parity in the same
  // slots, so their heads fall due on one macro in the same cycles. Each
  // VMEM is due in the SIMD's next slot after the one before it. The first
  // VMEM of a pass is due 16 cycles after the last one of the pass before,
  // or 20 cycles when slot 0 takes the S_SUB's slot. Only a missing VMEM
  // credit may put a select later, and for the branch a missing export
  // credit or slot 0's branch in the same slot.
  function automatic void second_vmem(int simd, int place, longint select);
    int     previous = second_place[simd];
    int     second   = 16 * simd + 1;
    longint earliest;
    longint subtract;
    longint branch   = -1;
    string  detail;

    // Checks start at the first pass that begins after slot 0 has wrapped
    if (!second_wrapped[simd]) begin
      if (place == 1 && previous == SECOND_LOOP_VMEMS) second_passes[simd]++;
      second_wrapped[simd] = place == 1 && previous == SECOND_LOOP_VMEMS && oldest_wrapped[simd];
      second_select[simd]  = select;
      second_place[simd]   = place;
      return;
    end

    // Earliest slot
    if (place == previous + 1) begin
      earliest = second_select[simd] + 4;
    end else begin
      subtract = second_select[simd] + 4;
      if (subtract == oldest_subtract[simd]) subtract += 4;
      branch = subtract + 4;
      while (export_credits_at(branch) <= 0 || branch == oldest_branch[simd]) branch += 4;
      earliest = branch + 8;
    end
    while (vmem_credits_at(earliest) <= 0) earliest += 4;
    second_checked[simd]++;

    // Late select, and the wave that took the type instead
    if (select > earliest) begin
      int vmem_taker = winner_at(vmem_winner, earliest);
      second_late[simd]++;
      detail = vmem_taker >= 0 ? $sformatf("the VMEM went to %s", wave_label(vmem_taker)) : "no VMEM was selected";
      fail($sformatf("%s selected VMEM %0d of its loop in cycle %0d, %0d cycles after its earliest slot in cycle %0d (VMEM %0d in cycle %0d), where %s",
                     wave_label(second), place, select, select - earliest, earliest, previous, second_select[simd], detail));
      if (branch < 0 && vmem_taker >= 0) begin
        fail($sformatf("SIMD %0d selected the VMEM of %s in cycle %0d over the older %s, which was ready for it",
                       simd, wave_label(vmem_taker), earliest, wave_label(second)));
      end
    end
    second_select[simd] = select;
    second_place[simd]  = place;
  endfunction

  // Memory loops in the young slots, beside straight-line VALU and export
  // waves in the older ones. A watched wave holds the oldest loop of its
  // type on its SIMD, so no other wave can take the type from it. From its
  // second pass on the whole loop is in the buffer, and each memory
  // instruction after the first of a pass is due in the SIMD's next slot
  // after the one before it, unless the unit has no credit or the wave's
  // counter is at its maximum. The first of a pass is not checked, since
  // the branch before it can lose the export type to an older wave.
  bit          loop_watch = 1'b0;
  bit          loop_watched [WAVE_IDS];
  int          loop_unit [WAVE_IDS];
  int          loop_expected [WAVE_IDS];
  longint      loop_select [WAVE_IDS];
  int          loop_place [WAVE_IDS];
  int          loop_passes [WAVE_IDS];
  int          loop_checked [WAVE_IDS];
  int          loop_late [WAVE_IDS];

  function automatic void loop_clear();
    oldest_clear();
    for (int id = 0; id < WAVE_IDS; id++) begin
      loop_watched[id]  = 1'b0;
      loop_unit[id]     = UNIT_VMEM;
      loop_expected[id] = 0;
      loop_select[id]   = 0;
      loop_place[id]    = 0;
      loop_passes[id]   = 0;
      loop_checked[id]  = 0;
      loop_late[id]     = 0;
    end
  endfunction

  // Credit of the unit, and the wave's count: its issues before the
  // select less the strobes in time
  function automatic bit loop_ready_at(int id, int issued, longint cycle);
    int unit    = loop_unit[id];
    int credits = unit == UNIT_VMEM ? vmem_credits_at(cycle) : lds_credits_at(cycle);
    int count   = issued - board.slots[id].strobes_up_to(unit, cycle - 3);
    int limit   = unit == UNIT_VMEM ? VMEM_LIMIT : LGKM_LIMIT;
    return credits > 0 && count < limit;
  endfunction

  function automatic void loop_memory(int id, int place, longint select);
    int     unit     = loop_unit[id];
    int     previous = loop_place[id];
    string  name     = unit == UNIT_VMEM ? "VMEM" : "LDS";
    int     issued;
    int     taker;
    longint earliest;
    string  detail;

    if (place == 1) loop_passes[id]++;
    if (loop_passes[id] < 2 || place != previous + 1) begin
      loop_select[id] = select;
      loop_place[id]  = place;
      return;
    end

    // Earliest slot, with this packet already on the scoreboard
    issued   = board.slots[id].sent[EVENT_VMEM + unit] - 1;
    earliest = loop_select[id] + 4;
    while (!loop_ready_at(id, issued, earliest)) earliest += 4;
    loop_checked[id]++;

    // Late select, and the wave that took the type instead
    if (select > earliest) begin
      taker = unit == UNIT_VMEM ? winner_at(vmem_winner, earliest) : winner_at(lds_winner, earliest);
      loop_late[id]++;
      detail = taker >= 0 ? $sformatf("the %s went to %s", name, wave_label(taker)) : $sformatf("no %s was selected", name);
      fail($sformatf("%s selected %s %0d of its loop in cycle %0d, %0d cycles after its earliest slot in cycle %0d (%s %0d in cycle %0d), where %s",
                     wave_label(id), name, place, select, select - earliest, earliest, name, previous, loop_select[id], detail));
    end
    loop_select[id] = select;
    loop_place[id]  = place;
  endfunction

  // Watched loops. A wave that issued in the SIMD's previous slot is ready
  // for its head in its next slot, so a VALU, VMEM or LDS packet that
  // directly follows a packet of the same wave is due 4 cycles after it.
  // Only an older wave taking the type, a missing credit, the wave's
  // counter at its maximum or the VGPR rule may put it later. The place of
  // each instruction in its loop comes from its word. Exports are not
  // judged, since a branch takes the export type without a packet. Checks
  // start in the second pass of each loop, once all its lines are in.
  localparam logic [31:0] MARKER_IMMEDIATE = 32'h4D41_524B;

  bit     chain_watch = 1'b0;
  bit     chain_watched [WAVE_IDS];
  int     chain_place [WAVE_IDS];
  longint chain_select [WAVE_IDS];
  int     chain_passes [WAVE_IDS];
  int     chain_launch [WAVE_IDS];
  int     chain_checked;
  int     chain_late;

  function automatic void chain_clear();
    oldest_clear();
    chain_checked = 0;
    chain_late    = 0;
    for (int id = 0; id < WAVE_IDS; id++) begin
      chain_watched[id] = 1'b0;
      chain_place[id]   = -1;
      chain_select[id]  = -1;
      chain_passes[id]  = 0;
      chain_launch[id]  = -1;
    end
  endfunction

  function automatic int older_winner(ref int winners [longint], input longint cycle, input int id);
    int taker = winner_at(winners, cycle);
    if (taker >= 0 && chain_launch[taker] < chain_launch[id]) return taker;
    return -1;
  endfunction

  function automatic void chain_step(int id, int kind, int place, longint select);
    wave_tracker wave  = board.slots[id];
    int          simd  = id >> 4;
    int          unit  = kind - EVENT_VMEM;
    longint      due   = chain_select[id] + 4;
    int          taker = -1;
    bit          held  = 1'b0;
    string       name;
    string       detail;

    if (wave == null) return;
    chain_launch[id] = wave.launch.number;
    if (place >= 0 && place <= chain_place[id]) chain_passes[id]++;
    if (!chain_watched[id] || place < 0 || place != chain_place[id] + 1 || chain_passes[id] < 1 || kind == EVENT_EXPORT) begin
      chain_place[id]  = place;
      chain_select[id] = select;
      return;
    end
    chain_checked++;

    // Reasons for a later slot
    if (kind == EVENT_VALU) begin
      name  = "VALU";
      taker = older_winner(valu_winner, due, id);
      held  = simd_credits_at(simd, due) <= 0;
    end else begin
      port_event valu  = wave.valu_events.size() > 0 ? wave.valu_events[wave.valu_events.size() - 1] : null;
      int        count = wave.sent[kind] - 1 - wave.strobes_up_to(unit, due - 3);
      name  = unit == UNIT_VMEM ? "VMEM" : "LDS";
      taker = unit == UNIT_VMEM ? older_winner(vmem_winner, due, id) : older_winner(lds_winner, due, id);
      held  = (unit == UNIT_VMEM ? vmem_credits_at(due) : lds_credits_at(due)) <= 0
           || count >= (unit == UNIT_VMEM ? VMEM_LIMIT : LGKM_LIMIT)
           || (valu != null && (valu.credit_cycle < 0 || valu.credit_cycle > due - 6));
    end

    if (select > due && taker < 0 && !held) begin
      int other = kind == EVENT_VALU ? winner_at(valu_winner, due) : unit == UNIT_VMEM ? winner_at(vmem_winner, due) : winner_at(lds_winner, due);
      chain_late++;
      detail = other >= 0 ? $sformatf("the %s went to the younger %s", name, wave_label(other)) : $sformatf("no %s was selected", name);
      fail($sformatf("%s selected the %s at place %0d of its loop in cycle %0d, %0d cycles after its slot in cycle %0d, having issued place %0d in the slot before, where %s",
                     wave_label(id), name, place, select, select - due, due, chain_place[id], detail));
    end
    chain_place[id]  = place;
    chain_select[id] = select;
  endfunction

  function automatic void watch_oldest(longint cycle, logic [3:0] simd_valid, logic [191:0] simd_data [SIMD_COUNT],
                                       logic [3:0] simd_credit);
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      if (simd_credit[simd]) valu_credits[simd].add(cycle);
    end
    if (vmem_credit) vmem_credits.add(cycle);
    if (lds_credit) lds_credits.add(cycle);
    if (export_credit) export_credits.add(cycle);
    if (vmem_valid === 1'b1) begin
      vmem_selects.add(cycle - 2);
      vmem_winner[cycle - 2] = int'(vmem_data[63:58]);
    end
    if (lds_valid === 1'b1) begin
      lds_selects.add(cycle - 2);
      lds_winner[cycle - 2] = int'(lds_data[63:58]);
    end
    if (export_valid === 1'b1) begin
      export_selects.add(cycle - 2);
      export_winner[cycle - 2] = int'(export_data[63:58]);
    end

    // Return cycle of each line, since lines return in request order
    if (fetch_ret_valid && fetch_ret_ready === 1'b1 && fetch_taken.size() > 0) line_return[fetch_taken.pop_front()] = cycle;
    if (fetch_req_valid === 1'b1 && fetch_req_ready === 1'b1) fetch_taken.push_back(fetch_req_addr);
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      if (simd_valid[simd] === 1'b1) begin
        int id    = int'(simd_data[simd][63:58]);
        int place = int'(simd_data[simd][36:32]);
        valu_selects[simd].add(cycle - 6);
        valu_winner[cycle - 6] = id;
        if (first_watch && !first_select.exists(id) && board.slots[id] != null) begin
          first_select[id] = cycle - 6;
          first_start[id]  = board.slots[id].launch.descriptor[47:0];
          wave_valus[id]   = new();
        end
        if (first_watch && wave_valus.exists(id)) wave_valus[id].add(cycle - 6);
        if (oldest_watch && id == 16 * simd && place > 0) oldest_valu(simd, place, cycle - 6);
      end
    end

    // VMEMs go after the VALUs, since slot 0's branch is known only from
    // its next VALU, which can arrive in the same cycle as slot 1's first
    // VMEM of a pass.
    if (vmem_valid === 1'b1) begin
      int id    = int'(vmem_data[63:58]);
      int place = int'(vmem_data[36:32]);
      if (oldest_watch && (id & 15) == 1 && place > 0) second_vmem(id >> 4, place, cycle - 2);
      if (loop_watch && loop_watched[id] && loop_unit[id] == UNIT_VMEM && place > 0) loop_memory(id, place, cycle - 2);
    end
    if (lds_valid === 1'b1) begin
      int id    = int'(lds_data[63:58]);
      int place = int'(lds_data[36:32]);
      if (loop_watch && loop_watched[id] && loop_unit[id] == UNIT_LDS && place > 0) loop_memory(id, place, cycle - 2);
    end

    // Places of watched loops, once every winner of the cycle is known
    if (chain_watch) begin
      for (int simd = 0; simd < SIMD_COUNT; simd++) begin
        if (simd_valid[simd] === 1'b1) begin
          int place = simd_data[simd][31:0] == MARKER_IMMEDIATE ? -1 : int'(simd_data[simd][36:32]);
          chain_step(int'(simd_data[simd][63:58]), EVENT_VALU, place, cycle - 6);
        end
      end
      if (vmem_valid === 1'b1) chain_step(int'(vmem_data[63:58]), EVENT_VMEM, int'(vmem_data[31:0]) - 'h100, cycle - 2);
      if (lds_valid === 1'b1) chain_step(int'(lds_data[63:58]), EVENT_LDS, int'(lds_data[31:0]) - 'h200, cycle - 2);
      if (export_valid === 1'b1) chain_step(int'(export_data[63:58]), EVENT_EXPORT, int'(export_data[31:0]) - 'h300, cycle - 2);
    end
  endfunction

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  localparam int HELD_COUNT = 10;

  logic         core_meta  = 1'b0;
  logic         core_sync  = 1'b0;
  logic         cache_meta = 1'b0;
  logic         cache_sync = 1'b0;
  bit           was_in_reset = 1'b1;
  bit           was_cache_reset = 1'b1;
  logic [191:0] held_value [HELD_COUNT];
  bit           held_seen  [HELD_COUNT];
  bit           fetch_waiting = 1'b0;
  logic [47:0]  fetch_waiting_addr = '0;
  bit           scache_waiting = 1'b0;
  logic [63:0]  scache_waiting_data = '0;
  longint       scache_first_valid = 0;
  longint       reset_count = 0;

  // Port activity, for the workload window
  longint       valu_total = 0;
  longint       vmem_total = 0;
  longint       lds_total = 0;
  longint       export_total = 0;
  longint       sload_total = 0;
  longint       fetch_requests = 0;
  longint       end_total = 0;
  logic [47:0]  loop_starts [$];
  longint       loop_fetches = 0;

  initial begin
    foreach (held_value[index]) begin
      held_value[index] = '0;
      held_seen[index]  = 1'b0;
    end
  end

  function automatic void check_held(int index, logic valid, logic [191:0] value, string name);
    if (valid === 1'b1) begin
      held_value[index] = value;
      held_seen[index]  = 1'b1;
    end else if (held_seen[index] && value !== held_value[index]) begin
      fail($sformatf("%s changed from %h to %h with its valid low", name, held_value[index], value));
      held_value[index] = value;
    end
  endfunction

  // No transfer completes on an edge at which the block is in reset.
  function automatic void check_gated();
    string seen = "";
    if (launch_ready !== 1'b0)     seen = {seen, " launch_ready"};
    if (launch_end_valid !== 1'b0) seen = {seen, " launch_end_valid"};
    if (simd0_valid !== 1'b0)      seen = {seen, " simd0_valid"};
    if (simd1_valid !== 1'b0)      seen = {seen, " simd1_valid"};
    if (simd2_valid !== 1'b0)      seen = {seen, " simd2_valid"};
    if (simd3_valid !== 1'b0)      seen = {seen, " simd3_valid"};
    if (vmem_valid !== 1'b0)       seen = {seen, " vmem_valid"};
    if (lds_valid !== 1'b0)        seen = {seen, " lds_valid"};
    if (export_valid !== 1'b0)     seen = {seen, " export_valid"};
    if (fetch_req_valid !== 1'b0)  seen = {seen, " fetch_req_valid"};
    if (fetch_ret_ready !== 1'b0)  seen = {seen, " fetch_ret_ready"};
    if (scache_req_valid !== 1'b0) seen = {seen, " scache_req_valid"};
    if (scache_ret_ready !== 1'b0) seen = {seen, " scache_ret_ready"};
    if (seen != "") fail($sformatf("in core reset, at an edge where the block's reset acts:%s not low", seen));
  endfunction

  // Port trace for debugging, with +trace
  bit trace = 1'b0;

  function automatic void trace_cycle(longint cycle);
    if (simd0_valid) $display("TRACE %0d simd0 %h", cycle, simd0_data);
    if (simd1_valid) $display("TRACE %0d simd1 %h", cycle, simd1_data);
    if (simd2_valid) $display("TRACE %0d simd2 %h", cycle, simd2_data);
    if (simd3_valid) $display("TRACE %0d simd3 %h", cycle, simd3_data);
    if (simd0_credit || simd1_credit || simd2_credit || simd3_credit) begin
      $display("TRACE %0d credit simd %b", cycle, {simd3_credit, simd2_credit, simd1_credit, simd0_credit});
    end
    if (vmem_valid) $display("TRACE %0d vmem %h", cycle, vmem_data);
    if (lds_valid) $display("TRACE %0d lds %h", cycle, lds_data);
    if (export_valid) $display("TRACE %0d export %h", cycle, export_data);
    if (vmem_credit || lds_credit || export_credit) $display("TRACE %0d credit units %b", cycle, {export_credit, lds_credit, vmem_credit});
    if (done_vmem_valid) $display("TRACE %0d done vmem %0d", cycle, done_vmem_id);
    if (done_lds_valid) $display("TRACE %0d done lds %0d", cycle, done_lds_id);
    if (done_export_valid) $display("TRACE %0d done export %0d", cycle, done_export_id);
    if (fetch_req_valid && fetch_req_ready) $display("TRACE %0d fetch request %h", cycle, fetch_req_addr);
    if (fetch_ret_valid && fetch_ret_ready) $display("TRACE %0d fetch return %h", cycle, fetch_ret_data);
    if (scache_req_valid && scache_req_ready) $display("TRACE %0d scache request %h", cycle, scache_req_data);
    if (scache_ret_valid && scache_ret_ready) $display("TRACE %0d scache return %h", cycle, scache_ret_data);
    if (launch_valid && launch_ready) $display("TRACE %0d launch %h", cycle, launch_data);
    if (launch_end_valid) $display("TRACE %0d end %0d", cycle, launch_end_id);
  endfunction

  function automatic void observe_cycle(longint cycle);
    logic [3:0]   simd_valid;
    logic [191:0] simd_data [SIMD_COUNT];
    logic [3:0]   simd_credit;
    simd_valid     = {simd3_valid, simd2_valid, simd1_valid, simd0_valid};
    simd_data[0]   = simd0_data;
    simd_data[1]   = simd1_data;
    simd_data[2]   = simd2_data;
    simd_data[3]   = simd3_data;
    simd_credit    = {simd3_credit, simd2_credit, simd1_credit, simd0_credit};

    // Control outputs are known and the return ports are open
    if ($isunknown({launch_ready, launch_end_valid, simd_valid, vmem_valid, lds_valid, export_valid,
                    fetch_req_valid, fetch_ret_ready, scache_req_valid, scache_ret_ready})) begin
      fail("a valid or ready output is unknown out of reset");
    end
    if (fetch_ret_ready !== 1'b1) fail("fetch_ret_ready is low out of core reset");
    if (scache_ret_ready !== 1'b1) fail("scache_ret_ready is low out of core reset");
    if (cycle == 0 && launch_ready !== 1'b1) fail("launch_ready is low in the first cycle after the core reset");

    // Data outputs hold while their valid is low
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      check_held(simd, simd_valid[simd], simd_data[simd], $sformatf("simd%0d_data", simd));
    end
    check_held(4, vmem_valid, 192'(vmem_data), "vmem_data");
    check_held(5, lds_valid, 192'(lds_data), "lds_data");
    check_held(6, export_valid, 192'(export_data), "export_data");
    check_held(7, fetch_req_valid, 192'(fetch_req_addr), "fetch_req_addr");
    check_held(8, scache_req_valid, 192'(scache_req_data), "scache_req_data");
    check_held(9, launch_end_valid, 192'(launch_end_id), "launch_end_id");

    // Requests stay until taken
    if (fetch_waiting && (fetch_req_valid !== 1'b1 || fetch_req_addr !== fetch_waiting_addr)) begin
      fail($sformatf("fetch request %h withdrawn or changed before it was taken", fetch_waiting_addr));
    end
    if (scache_waiting && (scache_req_valid !== 1'b1 || scache_req_data !== scache_waiting_data)) begin
      fail($sformatf("scalar-cache request %h withdrawn or changed before it was taken", scache_waiting_data));
    end
    if (scache_req_valid === 1'b1 && !scache_waiting) scache_first_valid = cycle;
    fetch_waiting       = fetch_req_valid === 1'b1 && fetch_req_ready !== 1'b1;
    fetch_waiting_addr  = fetch_req_addr;
    scache_waiting      = scache_req_valid === 1'b1 && scache_req_ready !== 1'b1;
    scache_waiting_data = scache_req_data;

    // Returns owed from before a core reset go first
    if (fetch_req_valid === 1'b1 && board.fetch_owed > 0) begin
      fail($sformatf("fetch_req_valid raised with %0d returns from before the core reset still owed", board.fetch_owed));
    end
    if (scache_req_valid === 1'b1 && board.scache_owed() > 0) begin
      fail($sformatf("scache_req_valid raised with %0d returns from before the core reset still owed", board.scache_owed()));
    end

    // Credits and completions
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      if (simd_credit[simd]) board.simd_credit(simd, cycle);
    end
    if (vmem_credit) board.unit_credit(UNIT_VMEM);
    if (lds_credit) board.unit_credit(UNIT_LDS);
    if (export_credit) board.unit_credit(UNIT_EXPORT);
    if (done_vmem_valid) board.completion(UNIT_VMEM, int'(done_vmem_id), cycle);
    if (done_lds_valid) board.completion(UNIT_LDS, int'(done_lds_id), cycle);
    if (done_export_valid) board.completion(UNIT_EXPORT, int'(done_export_id), cycle);

    // Returns
    if (fetch_ret_valid && fetch_ret_ready === 1'b1) board.fetch_return();
    if (scache_ret_valid && scache_ret_ready === 1'b1) board.scache_return(cycle);

    // Issue packets and requests, in the order of their select cycles
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      if (simd_valid[simd] === 1'b1) begin
        board.simd_packet(simd, simd_data[simd], cycle);
        valu_total++;
      end
    end
    if (scache_req_valid === 1'b1 && scache_req_ready === 1'b1) begin
      board.scache_request(scache_req_data, cycle, scache_first_valid);
      sload_total++;
    end
    if (fetch_req_valid === 1'b1 && fetch_req_ready === 1'b1) begin
      board.fetch_request(fetch_req_addr, cycle);
      fetch_requests++;
      foreach (loop_starts[index]) if (fetch_req_addr >= loop_starts[index] && fetch_req_addr < loop_starts[index] + 48'h1000) loop_fetches++;
    end
    if (vmem_valid === 1'b1) begin
      board.unit_packet(UNIT_VMEM, vmem_data, cycle);
      vmem_total++;
    end
    if (lds_valid === 1'b1) begin
      board.unit_packet(UNIT_LDS, lds_data, cycle);
      lds_total++;
    end
    if (export_valid === 1'b1) begin
      board.unit_packet(UNIT_EXPORT, {32'd0, export_data}, cycle);
      export_total++;
    end

    // Wave end and launch
    if (launch_end_valid === 1'b1) begin
      board.wave_end(int'(launch_end_id), cycle);
      end_total++;
    end
    if (launch_valid && launch_ready === 1'b1) board.launch_taken(launch_data, cycle);

    // Selects of the watched waves
    if (oldest_watch || loop_watch || first_watch || chain_watch) watch_oldest(cycle, simd_valid, simd_data, simd_credit);
  endfunction

  always @(posedge core_clk) begin
    automatic bit in_reset       = !core_sync;
    automatic bit cache_in_reset = !cache_sync;
    core_edges++;
    if (core_edges >= 3) begin
      if (in_reset) begin
        check_gated();
        if (!was_in_reset) begin
          board.core_reset();
          reset_count++;
          foreach (held_seen[index]) held_seen[index] = 1'b0;
          fetch_waiting  = 1'b0;
          scache_waiting = 1'b0;
        end
        if (cache_in_reset && !was_cache_reset) board.cache_reset();
      end else begin
        if (trace) trace_cycle(core_cycle);
        observe_cycle(core_cycle);
      end
    end
    was_in_reset    = in_reset;
    was_cache_reset = cache_in_reset;
    core_running    = !in_reset && core_edges >= 3;
    core_cycle      = in_reset ? 0 : core_cycle + 1;
    core_meta  <= core_rst_n;
    core_sync  <= core_meta;
    cache_meta <= cache_rst_n;
    cache_sync <= cache_meta;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  longint watchdog_cycles = 20000;

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit idle();
    return board.live_waves() == 0 && board.launches.size() == 0 && launch_waiting.size() == 0 && !launch_valid;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (!idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!idle()) begin
      fail($sformatf("%s: %0d waves and %0d launches still pending after %0d cycles", what,
                     board.live_waves(), board.launches.size() + launch_waiting.size(), limit));
      board.check_idle(what);
    end
  endtask

  task automatic wait_until_bound(int count, int limit, string what);
    int waited = 0;
    while (board.live_waves() < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (board.live_waves() < count) fail($sformatf("%s: only %0d of %0d waves started", what, board.live_waves(), count));
  endtask

  task automatic wait_until_ended(int count, int limit, string what);
    int waited = 0;
    while (board.live_waves() > count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (board.live_waves() > count) fail($sformatf("%s: %0d waves still bound, %0d expected", what, board.live_waves(), count));
  endtask

  // Lines are matched to their returns in request order, so the watch of
  // selects and returns starts with no fetch in flight.
  task automatic watch_from_quiet(string what);
    int waited = 0;
    while (board.fetch_in_flight > 0 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (board.fetch_in_flight > 0) fail($sformatf("%s: %0d fetches still in flight", what, board.fetch_in_flight));
    oldest_clear();
    first_watch = 1'b1;
  endtask

  function automatic void first_clear();
    first_select.delete();
    first_start.delete();
    wave_valus.delete();
  endfunction

  // Every slot but one of each SIMD holds a sleeper, parked on an export
  // whose completion the bench holds back. A wave is placed in the lowest
  // free slot, so the open slot first takes a wave parked on an LDS, which
  // is let go once every slot is bound.
  task automatic park_around(int open_slot, string what);
    logic [47:0] sleeper = sleeper_program();
    logic [47:0] keeper  = sleeper_program(UNIT_LDS);

    unit_done_stall[UNIT_EXPORT] = 1'b1;
    unit_done_stall[UNIT_LDS]    = 1'b1;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(slot == open_slot ? keeper : sleeper));
    end
    wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 2000, what);
    unit_done_stall[UNIT_LDS] = 1'b0;
    wait_until_ended(SIMD_COUNT * (WAVE_SLOTS - 1), 2000, what);

    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        if (slot == open_slot && board.slots[16 * simd + slot] != null) begin
          fail($sformatf("%s: slot %0d of SIMD %0d is not free", what, slot, simd));
        end
        if (slot != open_slot && board.slots[16 * simd + slot] == null) begin
          fail($sformatf("%s: slot %0d of SIMD %0d holds no parked wave", what, slot, simd));
        end
      end
    end
  endtask

  task automatic unpark(string what);
    unit_done_stall[UNIT_EXPORT] = 1'b0;
    wait_idle(2000, what);
  endtask

  task automatic wait_running();
    int waited = 0;
    while (!core_running && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Core reset, optionally with the cache or ring reset, held for a number
  // of core cycles; driven between edges, synchronous to core_clk. A launch
  // given here is offered once the reset acts, so that the block sees it in
  // its first cycle out of reset.
  task automatic core_reset(int length, bit with_cache = 1'b0, bit with_ring = 1'b0, logic [47:0] start = '0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (with_cache) cache_rst_n = 1'b0;
    if (with_ring) ring_rst_n = 1'b0;
    for (int cycle = 0; cycle < length; cycle++) begin
      if (cycle == 3 && start != 0) void'(launch(start));
      @(negedge core_clk);
    end
    core_rst_n  = 1'b1;
    cache_rst_n = 1'b1;
    if (with_ring) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic power_up();
    core_rst_n  = 1'b0;
    cache_rst_n = 1'b0;
    ring_rst_n  = 1'b0;
    cycles(12);
    core_rst_n  = 1'b1;
    cache_rst_n = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1'b1;
    wait_running();
    repeat (3) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  task automatic ring_transfer(int kind, int address, logic [31:0] data, output ring_access access, input int hops = 0);
    access         = new();
    access.kind    = kind;
    access.address = address;
    access.data    = data;
    access.hops    = hops;
    access.sent    = 1'b0;
    access.done    = 1'b0;
    access.dropped = 1'b0;
    access.reply   = '0;
    ring_queue.push_back(access);
    while (!access.done) @(posedge ring_master_clk);
    @(negedge core_clk);
  endtask

  task automatic ring_write(int address, logic [31:0] data, bit expect_error = 1'b0);
    ring_access access;
    ring_transfer(1, address, data, access);
    if (!access.dropped && access.reply[45] !== expect_error) begin
      fail($sformatf("ring write of %h to register %h: reply %h, error bit expected %b", data, address, access.reply, expect_error));
    end
    if (expect_error || access.dropped) return;
    void'(board.registers.write(address, data));

    // Port statistics follow the counters only when a clear lands on an idle block
    if (address == REG_CONTROL) begin
      if (data[2]) begin
        board.clear_statistics();
        board.counts_valid = data[1] && idle();
        board.clear_low    = access.sent_core_cycle;
        board.clear_high   = access.reply_core_cycle;
      end else if (!data[1]) begin
        board.counts_valid = 1'b0;
      end
    end
  endtask

  task automatic ring_read(int address, output logic [31:0] data, output bit error);
    ring_access access;
    ring_transfer(0, address, 32'd0, access);
    data  = access.reply[31:0];
    error = access.reply[45] || access.dropped;
  endtask

  // Read one register and judge it against the model and the port statistics
  task automatic check_register(int address);
    logic [31:0] value;
    bit          error;
    snapshot_t   opening;
    snapshot_t   closing;
    opening = board.snapshot(core_cycle, launch_waiting.size() + (launch_valid ? 1 : 0));
    ring_read(address, value, error);
    cycles(8);
    closing = board.snapshot(core_cycle, launch_waiting.size() + (launch_valid ? 1 : 0));
    board.judge_register(address, value, error, opening, closing);
  endtask

  // Every size in the bench follows WAVE_SLOTS, so a block of another size
  // stops the run before any check can mislead.
  task automatic check_size();
    logic [31:0] value;
    bit          error;
    string       reply = "";
    ring_read(REG_ID, value, error);
    if (error) reply = " with an error reply";
    if (error || value !== ID_VALUE) begin
      $display("ERROR: the bench is built for WAVE_SLOTS = %0d (ID %h); the block's ID reads %h%s, which is WAVE_SLOTS = %0d",
               WAVE_SLOTS, ID_VALUE, value, reply, int'((value - 32'h5EC0_0001) / 256));
      $display("BENCH FAIL: size mismatch");
      $finish;
    end
  endtask

  task automatic check_all_registers();
    check_register(REG_ID);
    check_register(REG_CONTROL);
    check_register(REG_STATUS);
    check_register(REG_SCRATCH);
    for (int address = REG_VALU_COUNT; address <= REG_END_COUNT; address++) check_register(address);
    for (int simd = 0; simd < SIMD_COUNT; simd++) check_register(REG_SLOTS + simd);
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================


  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  localparam int WORKLOAD_WINDOW      = 2000;
  localparam int WORKLOAD_LOOP_CYCLES = 4000;
  localparam int FILLER_LENGTH        = 800;
  localparam int ANCHOR_POSITION      = 5;

  // A wave is given one letter per instruction (see pattern_letter). An
  // entry that starts with = is straight-line code, and one that starts
  // with ^ a loop that waits for its first export, whose completion the
  // bench holds until every wave has sent its first packet. Commas
  // separate the slots, oldest first, and semicolons separate mixes, which
  // take the SIMDs in equal shares, SIMD 0 first.
  //
  // In the dedicated mix each loop takes 15 slots, its 14 instructions and
  // the slot lost after its branch. The first loop issues VALU in 11 of
  // them. Each of the next four has a single VALU instruction, which can
  // only issue in one of the other four slots, so it holds that wave's
  // phase to the first loop. Together the five loops issue in every VALU,
  // VMEM and LDS slot and in all SALU and export slots but the five lost
  // after branches, which the straight-line waves of never-taken branches
  // and NOPs fill. The eighth wave waits behind them.
  localparam string DEDICATED_MIX = {"VVVVcVVVVVNVVB,MMLMLMLMLMLVcB,MLMLMLMMLMVcnB,LMLLVcNnEEEENB,EEENMLLMLNVcNB,",
                                     "=n,=N,=N"};

  // In the shared mix seven loops of two instructions of each type issue
  // in consecutive slots from the buffer, while a straight-line wave of the
  // same instructions takes about half of each type's slots and its lines
  // return to the SIMD every few cycles.
  localparam string SHARED_MIX = {"VcMLEVNMLB,VcMLEVNMLB,VcMLEVNMLB,VcMLEVNMLB,VcMLEVNMLB,VcMLEVNMLB,VcMLEVNMLB,",
                                  "=VcMLEVNMLn"};

  // From 10 slots the window holds loops of 8 instructions. VALU, VMEM and
  // LDS each get two loops of six instructions of the type, and the younger
  // one issues in the three slots that the older loses to its S_SUB, its
  // branch and the slot after it. A NOP loop and an export loop come next,
  // then straight-line NOP and export waves in the remaining slots. The
  // loops are gated, since the older VALU loops would take every VALU slot
  // before the younger waves had sent their first packet.
  localparam string PAIRED_MIX = "^VVVVVVcB,^VVVVVVcB,^MMMMMMcB,^MMMMMMcB,^LLLLLLcB,^LLLLLLcB,^NNNNNNcB,^EEEEEEcB";

  function automatic string default_waves();
    string waves = PAIRED_MIX;
    if (WAVE_SLOTS == 8) return {DEDICATED_MIX, ";", SHARED_MIX};
    for (int slot = 8; slot < WAVE_SLOTS; slot++) waves = {waves, slot % 2 == 0 ? ",=N" : ",=E"};
    return waves;
  endfunction

  // List split at a separator
  function automatic void split(string text, byte separator, ref string parts [$]);
    string part = "";
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == separator) begin
        parts.push_back(part);
        part = "";
      end else begin
        part = {part, text.substr(position, position)};
      end
    end
  endfunction

  // VALU packet of the first loop from a given place in it
  function automatic bit anchor_packet(int simd);
    logic         valid [SIMD_COUNT];
    logic [191:0] data [SIMD_COUNT];
    valid = '{simd0_valid, simd1_valid, simd2_valid, simd3_valid};
    data  = '{simd0_data, simd1_data, simd2_data, simd3_data};
    return valid[simd] === 1'b1 && data[simd][61:58] == 4'd0 && data[simd][36:32] == 5'(ANCHOR_POSITION);
  endfunction

  task automatic test_workload();
    string       waves = default_waves();
    string       mixes [$];
    logic [47:0] starts [SIMD_COUNT][WAVE_SLOTS];
    logic [15:0] iterations [SIMD_COUNT][WAVE_SLOTS];
    longint      valu_before;
    longint      vmem_before;
    longint      lds_before;
    longint      export_before;
    longint      end_before;
    longint      fetch_before;
    longint      valu_window;
    longint      vmem_window;
    longint      lds_window;
    longint      export_window;
    real         valu_rate;
    real         vmem_rate;
    real         lds_rate;
    real         export_port_rate;
    real         salu_rate;
    real         export_rate;
    logic [31:0] counts [REG_END_COUNT + 1];
    bit          error;
    bit          parked [SIMD_COUNT] = '{default: 1'b0};
    int          waited = 0;
    bit          hold_exports = 1'b0;

    // Programs of each mix, and the SIMDs that run it
    void'($value$plusargs("waves=%s", waves));
    split(waves, ";", mixes);
    foreach (mixes[mix]) begin
      string       entries [$];
      logic [47:0] mix_starts [WAVE_SLOTS];
      logic [15:0] mix_iterations [WAVE_SLOTS];
      split(mixes[mix], ",", entries);
      if (entries.size() != WAVE_SLOTS) fail($sformatf("workload: %0d waves for %0d slots", entries.size(), WAVE_SLOTS));
      for (int slot = 0; slot < WAVE_SLOTS && slot < entries.size(); slot++) begin
        string entry = entries[slot];
        if (entry[0] == "=") begin
          entry = entry.substr(1, entry.len() - 1);
          mix_starts[slot]     = straight_program(entry, FILLER_LENGTH / entry.len());
          mix_iterations[slot] = 16'd0;
        end else begin
          bit gated = entry[0] == "^";
          if (gated) entry = entry.substr(1, entry.len() - 1);
          hold_exports = hold_exports || gated;
          mix_starts[slot]     = loop_program(entry, gated);
          mix_iterations[slot] = 16'(WORKLOAD_LOOP_CYCLES / (4 * (entry.len() + 1)));
          loop_starts.push_back(mix_starts[slot]);
        end
      end
      for (int simd = 0; simd < SIMD_COUNT; simd++) begin
        if (simd * mixes.size() / SIMD_COUNT == mix) begin
          starts[simd]     = mix_starts;
          iterations[simd] = mix_iterations;
        end
      end
    end

    foreach (unit_done_min[unit]) begin
      unit_done_min[unit] = 16;
      unit_done_max[unit] = 16;
    end
    unit_done_min[UNIT_EXPORT] = 8;
    unit_done_max[UNIT_EXPORT] = 8;
    fetch_latency_min = 8;
    fetch_latency_max = 8;

    // Round-robin placement puts launch n in SIMD n mod 4
    unit_done_stall[UNIT_EXPORT] = hold_exports;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(starts[simd][slot], iterations[simd][slot]));
    end
    wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 2000, "workload launch");
    unit_done_stall[UNIT_EXPORT] = 1'b0;
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        if (board.slots[16 * simd + slot] == null || board.slots[16 * simd + slot].launch.descriptor[47:0] != starts[simd][slot]) begin
          fail($sformatf("workload: slot %0d of SIMD %0d does not hold its wave of the mix", slot, simd));
        end
      end
    end
    cycles(300);

    // Phase alignment of the dedicated mix, which every SIMD goes through
    // whatever its mix. Each SIMD holds its credits from the cycle in which
    // the first loop's VALU packet of place 5 arrives, so that this loop
    // parks at place 7, 8 or 9 and every other loop parks at its VALU
    // instruction. Once the credits return, the anchored loops take the
    // first loop's free VALU slots in age order.
    while (!(parked[0] && parked[1] && parked[2] && parked[3]) && waited < 400) begin
      cycles(1);
      waited++;
      for (int simd = 0; simd < SIMD_COUNT; simd++) begin
        if (!parked[simd] && anchor_packet(simd)) begin
          simd_stall[simd] = 1'b1;
          parked[simd]     = 1'b1;
        end
      end
    end
    if (waited >= 400) fail("workload: the first loop of some SIMD never reached its anchor place");
    cycles(200);
    foreach (simd_stall[simd]) simd_stall[simd] = 1'b0;
    cycles(200);

    // Counters cleared at the start of the window and frozen at its end
    ring_write(REG_CONTROL, 32'h7);
    cycles(8);
    valu_before   = valu_total;
    vmem_before   = vmem_total;
    lds_before    = lds_total;
    export_before = export_total;
    end_before    = end_total;
    fetch_before  = loop_fetches;
    cycles(WORKLOAD_WINDOW);
    valu_window      = valu_total - valu_before;
    vmem_window      = vmem_total - vmem_before;
    lds_window       = lds_total - lds_before;
    export_window    = export_total - export_before;
    valu_rate        = real'(valu_window) / WORKLOAD_WINDOW;
    vmem_rate        = real'(vmem_window) / WORKLOAD_WINDOW;
    lds_rate         = real'(lds_window) / WORKLOAD_WINDOW;
    export_port_rate = real'(export_window) / WORKLOAD_WINDOW;
    if (end_total != end_before) fail("workload: waves ended inside the measurement window");
    if (loop_fetches != fetch_before) begin
      fail($sformatf("workload: %0d fetch requests for loop lines inside the window, where every loop fits its buffer",
                     loop_fetches - fetch_before));
    end
    cycles(8);
    ring_write(REG_CONTROL, 32'h1);
    for (int address = REG_VALU_COUNT; address <= REG_END_COUNT; address++) begin
      ring_read(address, counts[address], error);
      if (error) fail($sformatf("workload: read of counter %h failed", address));
    end
    if (counts[REG_CYCLE_COUNT] < WORKLOAD_WINDOW) begin
      fail($sformatf("workload: CYCLE_COUNT %0d is shorter than the port window", counts[REG_CYCLE_COUNT]));
      counts[REG_CYCLE_COUNT] = WORKLOAD_WINDOW;
    end
    salu_rate   = real'(counts[REG_SALU_COUNT]) / real'(counts[REG_CYCLE_COUNT]);
    export_rate = real'(counts[REG_EXPORT_COUNT]) / real'(counts[REG_CYCLE_COUNT]);

    // The counters agree with the ports, and branches add to the exports
    if (real'(counts[REG_VALU_COUNT]) / real'(counts[REG_CYCLE_COUNT]) - valu_rate > 0.01 ||
        valu_rate - real'(counts[REG_VALU_COUNT]) / real'(counts[REG_CYCLE_COUNT]) > 0.01) begin
      fail($sformatf("workload: VALU_COUNT rate %0.4f against %0.4f at the ports",
                     real'(counts[REG_VALU_COUNT]) / real'(counts[REG_CYCLE_COUNT]), valu_rate));
    end
    if (real'(counts[REG_VMEM_COUNT]) / real'(counts[REG_CYCLE_COUNT]) - vmem_rate > 0.01 ||
        vmem_rate - real'(counts[REG_VMEM_COUNT]) / real'(counts[REG_CYCLE_COUNT]) > 0.01) begin
      fail($sformatf("workload: VMEM_COUNT rate %0.4f against %0.4f at the port",
                     real'(counts[REG_VMEM_COUNT]) / real'(counts[REG_CYCLE_COUNT]), vmem_rate));
    end
    if (export_port_rate - export_rate > 0.01) begin
      fail($sformatf("workload: EXPORT_COUNT rate %0.4f below %0.4f exports at the port", export_rate, export_port_rate));
    end

    $display("NOTE: workload window of %0d cycles: %0d VALU, %0d VMEM, %0d LDS and %0d export packets; over %0d counted cycles %0d SALU and %0d export-type issues",
             WORKLOAD_WINDOW, valu_window, vmem_window, lds_window, export_window,
             counts[REG_CYCLE_COUNT], counts[REG_SALU_COUNT], counts[REG_EXPORT_COUNT]);
    $display("FIGURE valu_issues_per_cycle %0.3f", valu_rate);
    $display("FIGURE salu_issues_per_cycle %0.3f", salu_rate);
    $display("FIGURE vmem_issues_per_cycle %0.3f", vmem_rate);
    $display("FIGURE lds_issues_per_cycle %0.3f", lds_rate);
    $display("FIGURE export_issues_per_cycle %0.3f", export_rate);

    ring_write(REG_CONTROL, 32'h3);
    wait_idle(20000, "workload drain");
  endtask

  // ==========================================================================
  // Oldest waves in their earliest slots
  // ==========================================================================

  localparam int OLDEST_COUNT   = 120;
  localparam int STREAM_REPEATS = 167;

  // One window loop per SIMD in slot 0 and a shorter VMEM loop in slot 1,
  // beside streams of VMEM, LDS and export instructions in every other
  // slot, so that lines return to each SIMD in most cycles while the loops
  // issue from the buffer.
  task automatic test_ready_slots();
    fetch_latency_min = 1;
    fetch_latency_max = 4;
    foreach (unit_done_min[unit]) begin
      unit_done_min[unit] = 1;
      unit_done_max[unit] = 3;
    end
    ready_slots_pass(1'b1);
    idle_heads();
    fetch_latency_min = 1;
    fetch_latency_max = 4;
    ready_slots_pass(1'b0);
    memory_loops_pass();
    for (int run = 1; run <= RANDOM_LOOP_RUNS; run++) random_loops_pass(RANDOM_LOOP_SEED + run);
    for (int run = 0; run < EVEN_LOOP_RUNS; run++) even_loops_pass(EVEN_LOOP_SEEDS[run]);
    for (int run = 0; run < STEP_RUNS; run++) step_loops_pass(run);
  endtask

  // Slot 0 of each SIMD runs the VALU loop, and the other slots run the
  // memory and export stream. With second set, slot 1 runs the VMEM loop
  // instead of a stream, and slot 0 starts with a branch to an odd word.
  task automatic ready_slots_pass(bit with_second);
    logic [47:0] loop    = window_loop_program(OLDEST_COUNT, with_second);
    logic [47:0] second  = second_loop_program(OLDEST_COUNT);
    logic [47:0] stream  = straight_program("MLE", STREAM_REPEATS);
    int          streams = with_second ? WAVE_SLOTS - 2 : WAVE_SLOTS - 1;
    oldest_clear();
    oldest_watch = 1'b1;

    for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(loop));
    if (with_second) for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(second));
    for (int wave = 0; wave < SIMD_COUNT * streams; wave++) void'(launch(stream));
    wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 2000, "ready_slots launch");
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      if (board.slots[16 * simd] == null || board.slots[16 * simd].launch.descriptor[47:0] != loop) begin
        fail($sformatf("ready_slots: slot 0 of SIMD %0d does not hold the loop", simd));
      end
      if (with_second && (board.slots[16 * simd + 1] == null || board.slots[16 * simd + 1].launch.descriptor[47:0] != second)) begin
        fail($sformatf("ready_slots: slot 1 of SIMD %0d does not hold the VMEM loop", simd));
      end
    end
    wait_idle(30000, "ready_slots");

    // Slot 0 is checked from its second pass and slot 1 from its first pass
    // after that, each through its last
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      int second_expected = (OLDEST_COUNT + 1 - second_passes[simd]) * SECOND_LOOP_VMEMS - 1;
      $display("NOTE: %s: %0d loop VALUs checked, %0d late", wave_label(16 * simd), oldest_checked[simd], oldest_late[simd]);
      if (with_second) begin
        $display("NOTE: %s: %0d loop VMEMs checked from pass %0d, %0d late", wave_label(16 * simd + 1), second_checked[simd],
                 second_passes[simd] + 1, second_late[simd]);
      end
      if (oldest_checked[simd] != OLDEST_COUNT * WINDOW_LOOP_VALUS - 1) begin
        fail($sformatf("ready_slots: %0d loop VALUs of %s checked, expected %0d", oldest_checked[simd],
                       wave_label(16 * simd), OLDEST_COUNT * WINDOW_LOOP_VALUS - 1));
      end
      if (with_second && (second_passes[simd] < 1 || second_checked[simd] != second_expected)) begin
        fail($sformatf("ready_slots: %0d loop VMEMs of %s checked from pass %0d, expected %0d", second_checked[simd],
                       wave_label(16 * simd + 1), second_passes[simd] + 1, second_expected));
      end
    end

    oldest_watch = 1'b0;
  endtask

  // Each slot in turn is left open beside parked waves and takes new waves
  // whose marker is on the odd or the even word of a line. An odd marker's
  // word after it comes in the next line. With the other waves parked no
  // read lands on the fill buses, so each wanted word loads with its line's
  // write and takes no buffer read, and the marker must be selected in
  // the first slot of its SIMD 3 cycles or more after its line returned.
  // Four fixed line latencies put the return in each cycle of a slot.
  task automatic idle_heads();
    watch_from_quiet("ready_slots idle heads");
    for (int open_slot = 0; open_slot < WAVE_SLOTS; open_slot++) begin
      int checked  = 0;
      int late     = 0;
      int earliest = 1000;
      int latest   = 0;

      park_around(open_slot, "ready_slots parking");
      for (int odd = 1; odd >= 0; odd--) begin
        for (int latency = 1; latency <= 4; latency++) begin
          fetch_latency_min = latency;
          fetch_latency_max = latency;
          first_heads(open_slot, 1'(odd), checked, late, earliest, latest);
        end
      end
      unpark("ready_slots idle heads");
      $display("NOTE: ready_slots idle heads in slot %0d: %0d first VALUs checked, selected %0d to %0d cycles after their line returned, %0d late",
               open_slot, checked, earliest, latest, late);
    end
    first_watch = 1'b0;
  endtask

  task automatic first_heads(int open_slot, bit odd_start, ref int checked, ref int late, ref int earliest_wait, ref int latest_wait);
    int    waited = 0;
    string parity = "even";

    if (odd_start) parity = "odd";

    // One program for each wave, so that each line has its own return
    first_clear();
    for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(marker_program(odd_start)));
    while (first_select.size() < SIMD_COUNT && waited < 300) begin
      cycles(1);
      waited++;
    end

    // Earliest slot from the return of the line
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      int          id = 16 * simd + open_slot;
      logic [47:0] line;
      longint      earliest;
      if (!first_select.exists(id)) begin
        fail($sformatf("%s selected no VALU in %0d cycles after its launch, with every other wave of its SIMD parked",
                       wave_label(id), waited));
        continue;
      end
      line = first_start[id] & ~48'hF;
      if (!line_return.exists(line)) begin
        fail($sformatf("ready_slots: no return seen for line %h of %s", line, wave_label(id)));
        continue;
      end
      earliest = line_return[line] + 3;
      while ((earliest - first_select[id]) % 4 != 0) earliest++;
      while (simd_credits_at(simd, earliest) <= 0) earliest += 4;
      checked++;
      if (first_select[id] - line_return[line] < earliest_wait) earliest_wait = int'(first_select[id] - line_return[line]);
      if (first_select[id] - line_return[line] > latest_wait) latest_wait = int'(first_select[id] - line_return[line]);
      if (first_select[id] > earliest) begin
        late++;
        fail($sformatf("%s selected its first VALU (%s word) in cycle %0d, %0d cycles after its earliest slot in cycle %0d, its line returned in cycle %0d, with every other wave of its SIMD parked",
                       wave_label(id), parity, first_select[id], first_select[id] - earliest, earliest,
                       line_return[line]));
      end
    end
    wait_until_ended(SIMD_COUNT * (WAVE_SLOTS - 1), 300, "ready_slots idle heads");
  endtask

  // ==========================================================================
  // Memory loops beside straight-line waves
  // ==========================================================================

  localparam int STRAIGHT_LENGTH    = 900;
  localparam int MEMORY_LOOP_LENGTH = BUFFER_WORDS - 5 < 10 ? BUFFER_WORDS - 5 : 10;
  localparam int MEMORY_LOOP_SEED   = 4099;
  localparam int RANDOM_LOOP_SEED   = 5100;
  localparam int RANDOM_LOOP_RUNS   = 4;
  localparam int EVEN_LOOP_LENGTH   = BUFFER_WORDS - 4 < 8 ? BUFFER_WORDS - 4 : 8;
  localparam int EVEN_LOOP_SEEDS [2] = '{6549, 7012};

  // The second seed's loops do not all start within the launch wait at 12
  // slots, where the straight-line waves take the first slots, so it runs
  // at 8 slots only.
  localparam int EVEN_LOOP_RUNS     = WAVE_SLOTS == 8 ? 2 : 1;

  // Passes for most of the straight-line run. The straight-line waves take
  // about 5.6 cycles for each instruction of one SIMD's share, and a pass
  // beside them about 4 cycles for each instruction and 5 more.
  function automatic int loop_count(int straight_total, int length);
    return straight_total * STRAIGHT_LENGTH * 5 / (16 * (length + 5));
  endfunction

  // Slots 0 to WAVE_SLOTS - 4 run VALUs and exports, three to two, whose
  // lines return to each SIMD every few cycles. The three young slots run
  // loops from the odd word of a line: VMEM, LDS, then VMEM again, which
  // only issues in the slots that the older VMEM loop leaves free. At 12
  // slots the window holds 10 words, so each loop has 5 instructions of
  // its type instead of 10.
  task automatic memory_loops_pass();
    logic [47:0] starts [SIMD_COUNT][WAVE_SLOTS];
    int          straight [SIMD_COUNT] = '{default: WAVE_SLOTS - 3};
    int          count = loop_count(SIMD_COUNT * (WAVE_SLOTS - 3), MEMORY_LOOP_LENGTH);

    random_seed(MEMORY_LOOP_SEED);
    fetch_latency_min = 21;
    fetch_latency_max = 48;
    loop_clear();
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      int young = straight[simd];
      for (int slot = 0; slot < young; slot++) starts[simd][slot] = straight_program(valu_export_pattern(STRAIGHT_LENGTH, 60), 1);
      starts[simd][young]     = memory_loop_program(UNIT_VMEM, MEMORY_LOOP_LENGTH, 1'b1, count);
      starts[simd][young + 1] = memory_loop_program(UNIT_LDS, MEMORY_LOOP_LENGTH, 1'b1, count);
      starts[simd][young + 2] = memory_loop_program(UNIT_VMEM, MEMORY_LOOP_LENGTH, 1'b1, count);
      loop_watch_wave(16 * simd + young, UNIT_VMEM, MEMORY_LOOP_LENGTH, count);
      loop_watch_wave(16 * simd + young + 1, UNIT_LDS, MEMORY_LOOP_LENGTH, count);
    end
    memory_loops_run(starts, straight, "ready_slots memory loops");
  endtask

  // The same shape from a seed: two or three loops at the young end of
  // each SIMD, each of VMEMs or LDSs, 6 to 12 long as the window allows,
  // from an even or odd word, and a random mix in the straight-line waves.
  // Only the oldest loop of each type on a SIMD is watched.
  task automatic random_loops_pass(int seed);
    logic [47:0] starts [SIMD_COUNT][WAVE_SLOTS];
    int          straight [SIMD_COUNT];
    int          straight_total = 0;
    string       shape = "";

    random_seed(seed);
    fetch_latency_min = 4;
    fetch_latency_max = 52;
    loop_clear();
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      straight[simd] = WAVE_SLOTS - random_range(2, 3);
      straight_total += straight[simd];
    end
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      bit watched [UNIT_COUNT] = '{default: 1'b0};
      for (int slot = 0; slot < straight[simd]; slot++) begin
        starts[simd][slot] = straight_program(valu_export_pattern(STRAIGHT_LENGTH, random_range(30, 80)), 1);
      end
      shape = {shape, $sformatf(" SIMD %0d", simd)};
      for (int slot = straight[simd]; slot < WAVE_SLOTS; slot++) begin
        int unit    = random_range(0, 1) ? UNIT_LDS : UNIT_VMEM;
        bit odd     = 1'(random_range(0, 1));
        int longest = BUFFER_WORDS - 4 - int'(odd) < 12 ? BUFFER_WORDS - 4 - int'(odd) : 12;
        int length  = random_range(longest < 6 ? longest : 6, longest);
        int count   = loop_count(straight_total, length);
        starts[simd][slot] = memory_loop_program(unit, length, odd, count);
        if (!watched[unit]) loop_watch_wave(16 * simd + slot, unit, length, count);
        watched[unit] = 1'b1;
        shape = {shape, $sformatf(" %s%0d%s", unit == UNIT_VMEM ? "M" : "L", length, odd ? "o" : "e")};
      end
    end
    $display("NOTE: ready_slots random loops, seed %0d:%s", seed, shape);
    memory_loops_run(starts, straight, $sformatf("ready_slots random loops %0d", seed));
  endtask

  // The memory_loops_pass shape with every loop from the even word of a
  // line, lines back 12 to 15 cycles after their request, and the LDS loop
  // in the youngest slot. A straight-line wave that skipped a slot can be
  // selected before the word after its head is read. Its dispatch then asks
  // for its new head in the same cycle as a loop that issues in consecutive
  // slots, and the lower slot gets the macro. The youngest slot loses every
  // such tie, so the watched LDS loop is placed there. At 12 slots each loop
  // has 6 instructions of its type, as many as the window holds.
  task automatic even_loops_pass(int seed);
    logic [47:0] starts [SIMD_COUNT][WAVE_SLOTS];
    int          straight [SIMD_COUNT] = '{default: WAVE_SLOTS - 3};
    int          count = loop_count(SIMD_COUNT * (WAVE_SLOTS - 3), EVEN_LOOP_LENGTH);

    random_seed(seed);
    fetch_latency_min = 12;
    fetch_latency_max = 15;
    loop_clear();
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      int young = straight[simd];
      for (int slot = 0; slot < young; slot++) starts[simd][slot] = straight_program(valu_export_pattern(STRAIGHT_LENGTH, 60), 1);
      starts[simd][young]     = memory_loop_program(UNIT_VMEM, EVEN_LOOP_LENGTH, 1'b0, count);
      starts[simd][young + 1] = memory_loop_program(UNIT_VMEM, EVEN_LOOP_LENGTH, 1'b0, count);
      starts[simd][young + 2] = memory_loop_program(UNIT_LDS, EVEN_LOOP_LENGTH, 1'b0, count);
      loop_watch_wave(16 * simd + young, UNIT_VMEM, EVEN_LOOP_LENGTH, count);
      loop_watch_wave(16 * simd + young + 2, UNIT_LDS, EVEN_LOOP_LENGTH, count);
    end
    $display("NOTE: ready_slots even loops, seed %0d", seed);
    memory_loops_run(starts, straight, $sformatf("ready_slots even loops %0d", seed));
  endtask

  // ==========================================================================
  // Loops in step
  // ==========================================================================

  localparam int STEP_LENGTH = BUFFER_WORDS - 3;
  localparam int STEP_PASSES = 30;
  localparam int STEP_RUNS   = 19;
  localparam int STEP_HOLD   = 2400;

  // Five loops on each SIMD, oldest first, each STEP_LENGTH words long from
  // the even (e) or odd (o) word of a line, so that a pass with the slot
  // lost after its branch takes an even number of slots. Each loop fits
  // beside the older ones at exactly one offset without sharing a type in
  // any slot, and a loop that starts elsewhere slips a slot at each type
  // it loses until it reaches that offset. The five then issue words of
  // one parity in the same slots, and in some slots all five ask one macro
  // for their next words, so that the youngest loop's word is read in the
  // SIMD's next dispatch. In set X that loop then branches, and in set Z
  // it loses its next type to an older loop and skips a slot. Sets Y and U
  // do the same for the second youngest loop while the youngest branches.
  // In set W a straight-line wave below the loops issues in the slots that
  // they leave free just before and after such a slot.
  function automatic string step_set(byte name);
    string sets [5];
    case (STEP_LENGTH)
      13: sets = '{"EMELENVVVcNNBe,MLLMEELLcLELBo,LLEMMcNMNLLMBo,MMNEMLcMNENNBe,cMVVVVVVVVVVBe",
                   "EMELENVVVcNNBe,MLLMEELLcLELBo,LLEMMcNMNLLMBo,MMNEMLcMNENNBe,cMVVVVVVNVVVBe",
                   "NNMcMMMNNMLEBe,MNcLNLEMNLNLBe,LLEEELEEEEcMBo,VVVVVVVVVcVVBe,MLNcMLLMMLMLBo",
                   "LMMLELNcNLLMBe,MELNMLMEEEVcBo,MVNVVNNcLMMEBe,cEVNVVVVNVVVBo,EMLLMMLcLMELBo",
                   "EcLMEMENLLVNBe,NMMLLMMMENcMBo,MEMcLMNLLNNLBo,VVVVVVVVVNVcBo,NEcEELMLLLMVBe"};
      11: sets = '{"MMNcVVNNNMBe,EMEcENLELLBo,MMLcMEMMELBe,McLLMLNLLEBo,VVVVVcVVVVBe",
                   "MMNcVVNNNMBe,EMEcENLELLBo,MMLcMEMMELBe,McLLMLNLLEBo,VVVVVcVVNVBe",
                   "MENLLMcNEMBe,LMLMEcEEMEBo,NLcNLLMMVVBo,NLMLLcMNVNBe,MVVVVVVVVcBo",
                   "LNMMcLEELMBe,MLENMcMMLNBe,NMELMcLEVVBo,LNMLMcLNEEBo,NcVVVVVVVNBo",
                   "MEEMLcNEEEBe,MMLELEcLMMBo,MLLcNLLNLLBo,VVNVVVVVcNBe,MMLVVVNcNMBo"};
      9:  sets = '{"NLNEEMcLBe,EMLMLVNcBo,LMNLMcNLBo,EcLEMMMMBe,VcVVVVVVBe",
                   "NLNEEMcLBe,EMLMLVNcBo,LMNLMcNLBo,EcLEMMMMBe,VcVVVVNVBe",
                   "LMMcLEMEBe,NEcMEEVVBo,NLLcMLLMBe,NLVVVVVcBe,LMMLMNLcBo",
                   "cLENELMMBe,MMLLVVcNBo,LEcNELMLBe,VNVVcVVVBo,cLENMMMNBo",
                   "EcNNNMLLBe,cELLELEEBe,NMMLMcVVBo,cMMMMLLVBo,VVVcVVVVBo"};
      default: sets = '{"cNEMMVBe,LcMNLEBo,cMLVVVBo,LLMVVcBo,MELMLcBe",
                        "cNEMMVBe,LcMNLEBo,cMLVVVBo,LLMVVcBo,MELMEcBe",
                        "LLMLcNBe,MEMcMLBo,cMMLLMBo,VcNNEVBe,VcVVVVBo",
                        "LLLcEMBe,NMLcELBo,NVVVcVBe,MELMMcBo,cVNVVVBo",
                        "LcLNMLBe,cLNLEEBe,MEMcLNBo,MLMLcMBo,VVVVcVBo"};
    endcase
    case (name)
      "X":     return sets[0];
      "Z":     return sets[1];
      "Y":     return sets[2];
      "U":     return sets[3];
      default: return sets[4];
    endcase
  endfunction

  // Letters of the straight-line wave of set W. They take the types that
  // the loops leave free around that slot and one more, so that the wave
  // issues an odd number of words in each pass and meets the slot on both
  // word parities.
  function automatic string step_filler();
    case (STEP_LENGTH)
      13, 11:  return "VVM";
      9:       return "LLM";
      default: return "V";
    endcase
  endfunction

  // Runs: the set, then the slots from 0 (L a loop, W the straight-line
  // wave, H a wave that waits for a scalar load through the run, - a slot
  // left free)
  localparam string STEP_LAYOUTS [STEP_RUNS] = '{"X LLLLL", "X -LLLLL", "X --LLLLL", "X ---LLLLL",
                                                 "Z LLLLL", "Z -LLLLL", "Z --LLLLL", "Z ---LLLLL",
                                                 "Y LLLLL", "U LLLLL",
                                                 "W WLLLLL", "W LWLLLL", "W LLWLLL", "W LLLWLL", "W LLLLWL",
                                                 "W LLLLHWL", "W LLLLHHWL", "W LLLHWLL", "W LLLHHWLL"};

  // Every other slot first takes a wave parked on an export whose
  // completion the bench holds, so that the loops land in their slots.
  // The parked waves end once every loop is bound, and the straight-line
  // waves then fill the W slots, below which the H waves stay bound.
  task automatic step_loops_pass(int run);
    string       layout           = STEP_LAYOUTS[run].substr(2, STEP_LAYOUTS[run].len() - 1);
    string       entries [$];
    logic [47:0] loops [$];
    logic [47:0] sleeper          = sleeper_program();
    logic [47:0] holder           = load_sleeper_program();
    logic [47:0] filler           = straight_program(step_filler(), STEP_PASSES);
    int          load_latency_min = scache_latency_min;
    int          load_latency_max = scache_latency_max;
    int          placed           = 0;
    int          parked           = 0;
    string       what             = $sformatf("ready_slots loops in step, set %s in slots %s", STEP_LAYOUTS[run].substr(0, 0), layout);

    split(step_set(STEP_LAYOUTS[run][0]), ",", entries);
    foreach (entries[index]) begin
      string entry = entries[index];
      if (entry.len() != STEP_LENGTH + 1) fail($sformatf("bench: loop %s in step set is not %0d long", entry, STEP_LENGTH));
      loops.push_back(loop_program(entry.substr(0, entry.len() - 2), 1'b0, entry[entry.len() - 1] == "o"));
    end
    fetch_latency_min  = 1;
    fetch_latency_max  = 4;
    scache_latency_min = STEP_HOLD;
    scache_latency_max = STEP_HOLD;
    chain_clear();

    // Loops in their slots
    unit_done_stall[UNIT_EXPORT] = 1'b1;
    for (int slot = 0; slot < layout.len(); slot++) begin
      for (int simd = 0; simd < SIMD_COUNT; simd++) begin
        if (layout[slot] == "L") void'(launch(loops[placed], 16'(STEP_PASSES - 1)));
        else if (layout[slot] == "H") void'(launch(holder));
        else void'(launch(sleeper));
      end
      if (layout[slot] == "L") placed++;
      if (layout[slot] == "-" || layout[slot] == "W") parked++;
    end
    if (placed != entries.size()) fail($sformatf("bench: layout %s of step set %s has %0d loops", layout, STEP_LAYOUTS[run], placed));
    wait_until_bound(SIMD_COUNT * layout.len(), 2000, {what, " launch"});
    placed = 0;
    for (int slot = 0; slot < layout.len(); slot++) begin
      if (layout[slot] != "L") continue;
      for (int simd = 0; simd < SIMD_COUNT; simd++) begin
        int id = 16 * simd + slot;
        chain_watched[id] = 1'b1;
        if (board.slots[id] == null || board.slots[id].launch.descriptor[47:0] != loops[placed]) begin
          fail($sformatf("%s: slot %0d of SIMD %0d does not hold its loop", what, slot, simd));
        end
      end
      placed++;
    end
    chain_watch = 1'b1;
    unit_done_stall[UNIT_EXPORT] = 1'b0;

    // Straight-line waves in the W slots
    wait_until_ended(SIMD_COUNT * (layout.len() - parked), 2000, what);
    for (int slot = 0; slot < layout.len(); slot++) begin
      if (layout[slot] != "W") continue;
      for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(filler));
    end

    wait_idle(30000, what);
    chain_watch        = 1'b0;
    scache_latency_min = load_latency_min;
    scache_latency_max = load_latency_max;
    $display("NOTE: %s: %0d selects after a packet of the same wave in the slot before checked, %0d late", what, chain_checked, chain_late);
    if (chain_checked == 0) fail($sformatf("%s: no select checked", what));
  endtask

  function automatic void loop_watch_wave(int id, int unit, int length, int count);
    loop_watched[id]  = 1'b1;
    loop_unit[id]     = unit;
    loop_expected[id] = count * (length - 1);
  endfunction

  // Launches slot by slot, so that slot order is age order on each SIMD
  task automatic memory_loops_run(logic [47:0] starts [SIMD_COUNT][WAVE_SLOTS], int straight [SIMD_COUNT], string what);
    longint start         = core_cycle;
    longint straight_done = -1;
    longint loops_done    = -1;
    int     waited        = 0;

    loop_watch = 1'b1;
    for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
      for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(starts[simd][slot]));
    end
    wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 2000, {what, " launch"});
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        if (board.slots[16 * simd + slot] == null || board.slots[16 * simd + slot].launch.descriptor[47:0] != starts[simd][slot]) begin
          fail($sformatf("%s: slot %0d of SIMD %0d does not hold its wave", what, slot, simd));
        end
      end
    end

    // End of the straight-line waves and of the watched loops
    while (!idle() && waited < 150000) begin
      bit straight_live = 1'b0;
      bit loops_live    = 1'b0;
      cycles(1);
      waited++;
      for (int simd = 0; simd < SIMD_COUNT; simd++) begin
        for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
          if (board.slots[16 * simd + slot] == null) continue;
          if (slot < straight[simd]) straight_live = 1'b1;
          if (loop_watched[16 * simd + slot]) loops_live = 1'b1;
        end
      end
      if (!straight_live && straight_done < 0) straight_done = core_cycle;
      if (!loops_live && loops_done < 0) loops_done = core_cycle;
    end
    wait_idle(1, what);
    loop_watch = 1'b0;
    $display("NOTE: %s: from cycle %0d the straight-line waves ended by cycle %0d, the watched loops by cycle %0d and the last wave by cycle %0d",
             what, start, straight_done, loops_done, core_cycle);

    // Each watched wave from its second pass through its last
    for (int id = 0; id < WAVE_IDS; id++) begin
      string name = loop_unit[id] == UNIT_VMEM ? "VMEM" : "LDS";
      if (!loop_watched[id]) continue;
      $display("NOTE: %s: %0d loop %ss checked from pass 2, %0d late", wave_label(id), loop_checked[id], name, loop_late[id]);
      if (loop_checked[id] != loop_expected[id]) begin
        fail($sformatf("%s: %0d loop %ss of %s checked, expected %0d", what, loop_checked[id], name, wave_label(id), loop_expected[id]));
      end
    end
  endtask

  // ==========================================================================
  // Core reset alone, in mid-traffic
  // ==========================================================================

  task automatic random_traffic(ref logic [47:0] programs [$], input int count);
    for (int wave = 0; wave < count; wave++) void'(launch(programs[random_range(0, programs.size() - 1)]));
  endtask

  // Hold the request port, then drop core_rst_n so that the request is
  // offered on the given edge after the fall: 2 is the last edge before the
  // block's reset acts, 3 the first edge at which it acts.
  task automatic reset_on_request(bit scalar, int offer_edge, int length);
    int     waited = 0;
    longint taken_before;
    string  port_name;
    string  outcome;
    if (scalar) scache_ready_stall = 1'b1;
    else fetch_ready_stall = 1'b1;
    @(negedge core_clk);
    while (((scalar ? scache_req_valid : fetch_req_valid) !== 1'b1) && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 400) $display("NOTE: no %s request to hold at the reset", scalar ? "scalar-cache" : "fetch");
    taken_before = scalar ? sload_total : fetch_requests;
    core_rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= length; edge_number++) begin
      if (edge_number == offer_edge - 1) begin
        if (scalar) scache_ready_stall = 1'b0;
        else fetch_ready_stall = 1'b0;
      end
      if (edge_number == offer_edge) begin
        if (scalar) scache_ready_stall = 1'b1;
        else fetch_ready_stall = 1'b1;
      end
      @(negedge core_clk);
    end
    port_name = scalar ? "scalar-cache" : "fetch";
    outcome   = (scalar ? sload_total : fetch_requests) == taken_before ? "not taken" : "taken";
    $display("NOTE: %s request offered on edge %0d of the reset was %s", port_name, offer_edge, outcome);
    if (waited < 400 && offer_edge == 2 && (scalar ? sload_total : fetch_requests) == taken_before) begin
      fail("the request offered on the last edge before the block's reset acts was not taken");
    end
    core_rst_n = 1'b1;
    fetch_ready_stall  = 1'b0;
    scache_ready_stall = 1'b0;
  endtask

  task automatic test_reset_core();
    logic [47:0] programs [$];
    for (int index = 0; index < 8; index++) programs.push_back(random_program(50));
    fetch_latency_min  = 6;
    fetch_latency_max  = 30;
    scache_latency_min = 6;
    scache_latency_max = 40;
    foreach (unit_done_max[unit]) unit_done_max[unit] = 30;

    // Fetch request taken on the last edge before the block's reset acts,
    // with slow returns owed and a launch waiting through the reset
    random_traffic(programs, 24);
    cycles(200);
    fetch_latency_min  = 150;
    fetch_latency_max  = 150;
    scache_latency_min = 120;
    scache_latency_max = 120;
    random_traffic(programs, 4);
    cycles(30);
    reset_on_request(1'b0, 2, 6);
    fetch_latency_min  = 6;
    fetch_latency_max  = 30;
    scache_latency_min = 6;
    scache_latency_max = 40;
    void'(launch(programs[0]));
    wait_running();
    check_register(REG_STATUS);
    random_traffic(programs, 12);
    cycles(400);

    // Fetch request offered on the first reset edge, which must not take it
    reset_on_request(1'b0, 3, 5);
    void'(launch(programs[1]));
    wait_running();
    random_traffic(programs, 12);
    cycles(300);

    // Scalar-cache request taken on the last edge, and one offered on the first
    scache_latency_min = 80;
    scache_latency_max = 80;
    reset_on_request(1'b1, 2, 4);
    scache_latency_min = 6;
    scache_latency_max = 40;
    void'(launch(programs[2]));
    wait_running();
    check_register(REG_STATUS);
    random_traffic(programs, 12);
    cycles(300);
    reset_on_request(1'b1, 3, 4);
    void'(launch(programs[3]));
    wait_running();
    random_traffic(programs, 8);
    cycles(250);

    // Short pulse in mid-traffic, with the dispatcher presenting through it
    void'(launch(programs[4]));
    core_reset(3);
    void'(launch(programs[5]));
    wait_running();
    random_traffic(programs, 10);
    wait_idle(6000, "traffic after the core resets");
    check_all_registers();
  endtask

  // ==========================================================================
  // Ring reset alone, and the cache reset with the core reset
  // ==========================================================================

  task automatic test_reset_ring_cache();
    logic [47:0] programs [$];
    ring_access  access;
    logic [31:0] value;
    bit          error;
    real         offsets [3] = '{12.3, 23.7, 41.1};
    for (int index = 0; index < 8; index++) programs.push_back(random_program(50));
    fetch_latency_max  = 20;
    scache_latency_max = 30;
    ring_background_percent = 30;

    // Ring reset alone at three phases of a read, then a read in the first
    // ring cycle after it; the core runs on
    random_traffic(programs, 20);
    ring_write(REG_SCRATCH, 32'hC0DE_0001);
    foreach (offsets[index]) begin
      access = new();
      access.kind    = 0;
      access.address = REG_SCRATCH;
      access.data    = 32'd0;
      access.hops    = 0;
      access.done    = 1'b0;
      access.dropped = 1'b0;
      ring_queue.push_back(access);
      while (!access.sent) @(posedge ring_clk);
      #(offsets[index]);
      ring_rst_n = 1'b0;
      #(35.0);
      @(negedge ring_clk);
      if (access.done && !access.dropped && (access.reply[45] || access.reply[31:0] !== 32'hC0DE_0001)) begin
        fail($sformatf("read before the ring reset replied %h", access.reply));
      end
      access = new();
      access.kind    = 0;
      access.address = REG_SCRATCH;
      access.data    = 32'd0;
      access.hops    = 0;
      access.done    = 1'b0;
      access.dropped = 1'b0;
      ring_queue.push_back(access);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      while (!access.done) @(posedge ring_clk);
      if (access.dropped || access.reply[45] || access.reply[31:0] !== 32'hC0DE_0001) begin
        fail($sformatf("first read after the ring reset: reply %h, dropped %b", access.reply, access.dropped));
      end
      random_traffic(programs, 4);
      cycles(60);
    end

    // Ring reset during a write: the write may or may not land
    access = new();
    access.kind    = 1;
    access.address = REG_SCRATCH;
    access.data    = 32'hC0DE_0002;
    access.hops    = 0;
    access.done    = 1'b0;
    access.dropped = 1'b0;
    ring_queue.push_back(access);
    while (!access.sent) @(posedge ring_clk);
    #(17.9);
    ring_rst_n = 1'b0;
    #(31.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_read(REG_SCRATCH, value, error);
    if (error || (value !== 32'hC0DE_0001 && value !== 32'hC0DE_0002)) begin
      fail($sformatf("read after a ring reset during a write: error %b data %h", error, value));
    end
    board.registers.scratch = value;
    wait_idle(6000, "traffic across the ring resets");
    check_all_registers();

    // Core and cache reset with fetches and loads outstanding: the caches
    // drop what they owe and the block must not wait for it
    random_traffic(programs, 24);
    cycles(150);
    fetch_latency_min  = 200;
    fetch_latency_max  = 200;
    scache_latency_min = 200;
    scache_latency_max = 200;
    random_traffic(programs, 4);
    cycles(40);
    core_reset(5, 1'b1, 1'b0, programs[0]);
    fetch_latency_min  = 6;
    fetch_latency_max  = 20;
    scache_latency_min = 6;
    scache_latency_max = 30;
    wait_running();
    check_register(REG_STATUS);
    wait_until_bound(1, 150, "first wave after the core and cache reset");
    random_traffic(programs, 12);
    wait_idle(5000, "traffic after the core and cache reset");

    // Core and ring reset without the cache reset: the counts are kept and
    // the old returns discarded
    random_traffic(programs, 24);
    cycles(150);
    fetch_latency_min  = 120;
    fetch_latency_max  = 120;
    scache_latency_min = 100;
    scache_latency_max = 100;
    random_traffic(programs, 4);
    cycles(40);
    core_reset(6, 1'b0, 1'b1, programs[1]);
    fetch_latency_min  = 6;
    fetch_latency_max  = 20;
    scache_latency_min = 6;
    scache_latency_max = 30;
    wait_running();
    check_register(REG_STATUS);
    check_register(REG_SCRATCH);
    random_traffic(programs, 12);
    wait_idle(6000, "traffic after the core and ring reset");
    check_all_registers();
  endtask

  // ==========================================================================
  // Credits, held packets and the VGPR write latency
  // ==========================================================================

  task automatic hold_simd(int simd, int length);
    simd_stall[simd] = 1'b1;
    cycles(length);
    simd_stall[simd] = 1'b0;
  endtask

  task automatic test_credits();
    logic [47:0] dependent = dependent_program(6);
    logic [47:0] programs [$];
    for (int index = 0; index < 6; index++) programs.push_back(random_program(40));

    // SIMDs that hold packets before starting them
    foreach (simd_hold_max[simd]) simd_hold_max[simd] = 14;
    for (int wave = 0; wave < 16; wave++) void'(launch(dependent));
    random_traffic(programs, 8);
    cycles(300);

    // One SIMD stops: two packets at most go out without credits
    hold_simd(1, 60);
    cycles(100);
    hold_simd(3, 40);
    wait_idle(6000, "held SIMDs");

    // Credit pulses with no packet out must not raise the count
    foreach (simd_hold_max[simd]) simd_hold_max[simd] = 0;
    cycles(20);
    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      board.spurious_expected[simd] += 2;
      simd_spurious[simd] = 2;
    end
    cycles(10);
    foreach (simd_stall[simd]) simd_stall[simd] = 1'b1;
    for (int wave = 0; wave < 8; wave++) void'(launch(dependent));
    cycles(120);
    foreach (simd_stall[simd]) simd_stall[simd] = 1'b0;

    // Each unit stops taking packets: eight at most go out
    cycles(100);
    unit_take_stall[UNIT_VMEM] = 1'b1;
    cycles(80);
    unit_take_stall[UNIT_VMEM] = 1'b0;
    unit_take_stall[UNIT_LDS]  = 1'b1;
    cycles(80);
    unit_take_stall[UNIT_LDS]    = 1'b0;
    unit_take_stall[UNIT_EXPORT] = 1'b1;
    cycles(80);
    unit_take_stall[UNIT_EXPORT] = 1'b0;
    wait_idle(6000, "held units");

    // Slow takes and caches that push back
    foreach (unit_take_max[unit]) unit_take_max[unit] = 6;
    fetch_ready_percent  = 40;
    scache_ready_percent = 40;
    foreach (simd_hold_max[simd]) simd_hold_max[simd] = 10;
    for (int wave = 0; wave < 12; wave++) void'(launch(dependent));
    random_traffic(programs, 12);
    wait_idle(8000, "back-pressure");
    check_all_registers();
  endtask

  // ==========================================================================
  // Counter limits, waits, wave end with a late strobe, load returns
  // ==========================================================================

  task automatic test_counters();
    logic [47:0] limits  = limit_program();
    logic [47:0] delayed = delayed_store_program();
    logic [47:0] sleeper = sleeper_program();
    logic [47:0] storer  = store_end_program();
    logic [47:0] waiter  = store_wait_program();
    logic [95:0] entry;

    // Every counter held at its maximum, then released in steps
    foreach (unit_done_stall[unit]) unit_done_stall[unit] = 1'b1;
    foreach (unit_done_max[unit]) unit_done_max[unit] = 12;
    void'(launch(limits));
    void'(launch(limits));
    cycles(500);
    unit_done_stall[UNIT_VMEM] = 1'b0;
    cycles(300);
    unit_done_stall[UNIT_LDS] = 1'b0;
    cycles(200);
    unit_done_stall[UNIT_EXPORT] = 1'b0;
    wait_idle(3000, "counter limits");

    // Stray strobes, for an empty slot and for a wave whose counts are zero
    unit_done_shuffle[UNIT_VMEM] = 1'b1;
    void'(launch(delayed));
    wait_until_bound(1, 200, "delayed store");
    begin
      int live = board.some_live_wave();
      board.strays_expected[UNIT_VMEM]++;
      unit_stray_id[UNIT_VMEM] = live;
      cycles(3);
      board.strays_expected[UNIT_LDS]++;
      unit_stray_id[UNIT_LDS] = live;
      cycles(3);
      board.strays_expected[UNIT_EXPORT]++;
      unit_stray_id[UNIT_EXPORT] = live ^ 16;
      cycles(3);
      board.strays_expected[UNIT_VMEM]++;
      unit_stray_id[UNIT_VMEM] = 6'h39;
    end
    wait_idle(2000, "stray strobes");

    // A wave ends with a store and no wait while every slot is full; its
    // slot is relaunched only after the store's late strobe
    unit_done_stall[UNIT_EXPORT] = 1'b1;
    unit_done_stall[UNIT_VMEM]   = 1'b1;
    for (int wave = 0; wave < SIMD_COUNT * WAVE_SLOTS - 1; wave++) void'(launch(sleeper));
    void'(launch(storer));
    wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 1500, "full slots");
    void'(launch(waiter));
    void'(launch(waiter));
    void'(launch(waiter));
    cycles(300);
    unit_done_stall[UNIT_VMEM] = 1'b0;
    cycles(150);
    unit_done_stall[UNIT_EXPORT] = 1'b0;
    wait_idle(3000, "relaunch after a late strobe");

    // Three waves become ready to end in one cycle: the ends are reported
    // one per cycle, lowest wave id first
    foreach (unit_done_stall[unit]) unit_done_stall[unit] = 1'b1;
    for (int unit = 0; unit < UNIT_COUNT; unit++) void'(launch(single_operation_program(unit)));
    cycles(150);
    board.end_log.delete();
    foreach (unit_done_stall[unit]) unit_done_stall[unit] = 1'b0;
    wait_idle(500, "simultaneous ends");
    if (board.end_log.size() != 3) fail($sformatf("%0d of 3 simultaneous ends reported", board.end_log.size()));
    else if (board.end_log[0] > board.end_log[1] || board.end_log[1] > board.end_log[2]) begin
      fail($sformatf("simultaneous ends reported in the order %0d, %0d, %0d", board.end_log[0], board.end_log[1], board.end_log[2]));
    end

    // Load returns arriving in each phase of the slot
    for (int wave = 0; wave < 16; wave++) begin
      logic [31:0] offset = 32'(random_range(0, 200) * 8);
      logic [47:0] start  = load_use_program(offset);
      entry = launch(start);
      scache_line_latency[load_address(entry, offset)]          = 3 + (wave / 4) % 4;
      scache_line_latency[load_address(entry, offset + 32'd64)] = 4 + wave % 4;
    end
    wait_idle(3000, "load returns in each phase");
    scache_ready_percent = 50;
    for (int wave = 0; wave < 16; wave++) begin
      logic [31:0] offset = 32'(random_range(0, 200) * 8);
      void'(launch(load_use_program(offset)));
    end
    wait_idle(3000, "load returns with back-pressure");
    $display("NOTE: scalar-load returns by phase of the SIMD's slot: %0d %0d %0d %0d",
             board.return_phases[0], board.return_phases[1], board.return_phases[2], board.return_phases[3]);
    foreach (board.return_phases[phase]) begin
      if (board.return_phases[phase] == 0) fail($sformatf("no scalar-load return arrived in phase %0d of a slot", phase));
    end
    check_all_registers();
  endtask

  // ==========================================================================
  // Scalar unit: bypass, SCC, exec and branches
  // ==========================================================================

  task automatic test_scalar();
    logic [47:0] programs [4];
    foreach (programs[variant]) programs[variant] = scalar_program(variant);
    for (int wave = 0; wave < 16; wave++) begin
      // Start addresses with the low bits set, and one on an odd word
      logic [47:0] start = programs[wave % 4];
      if (wave == 5) start = start | 48'd5;
      void'(launch(start));
    end
    wait_idle(8000, "scalar programs");
    begin
      program_builder builder = new(allocate());
      void'(builder.nop());
      void'(builder.marker());
      void'(builder.valu(3, 0, 0, 1'b1, 32'h0DD0_0001));
      void'(builder.end_program());
      void'(launch(builder.start + 48'd8));
      void'(launch(builder.start + 48'd15));
    end
    wait_idle(1000, "odd-word start");
    check_all_registers();
  endtask

  // ==========================================================================
  // Every slot full, scalar loads in a loop on one SIMD, launches queued
  // ==========================================================================

  task automatic test_launch_full();
    logic [47:0] looper  = load_loop_program();
    logic [47:0] gated   = load_loop_program(1'b1);
    logic [47:0] sleeper = sleeper_program();
    longint      loads_before;
    longint      salu_window;
    logic [31:0] counts [2];
    bit          error;
    int          simd = -1;
    longint      end_before;
    int          waited;

    // One loop per group of four launches, so that round-robin placement
    // puts every loop on one SIMD; the first loop waits for an LDS strobe.
    scache_latency_min = 1;
    scache_latency_max = 1;
    unit_done_stall[UNIT_EXPORT] = 1'b1;
    unit_done_stall[UNIT_LDS]    = 1'b1;
    for (int group = 0; group < WAVE_SLOTS; group++) begin
      void'(launch(group == 0 ? gated : looper, group == 0 ? 16'd2 : 16'd10));
      void'(launch(sleeper));
      void'(launch(sleeper));
      void'(launch(sleeper));
    end
    wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 1500, "full slots");
    simd = board.simd_of_program(looper);

    // Two launches queue behind the full slots, and a third must wait at the
    // port. The first takes the slot of the gated loop when it ends, while
    // the other loops keep loading.
    void'(launch(looper, 16'd4));
    void'(launch(looper, 16'd4));
    void'(launch(looper, 16'd4));
    cycles(100);
    end_before = end_total;
    unit_done_stall[UNIT_LDS] = 1'b0;
    waited = 0;
    while (end_total == end_before && waited < 1500) begin
      cycles(1);
      waited++;
    end
    if (end_total == end_before) fail("the gated load loop never ended");
    waited = 0;
    while (board.launches.size() + launch_waiting.size() > 2 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (waited >= 200) fail("a queued launch did not start within 200 cycles of a slot freeing");

    // Scalar issue rate of the loading SIMD
    ring_write(REG_CONTROL, 32'h7);
    loads_before = board.stat_sload_per_simd[simd < 0 ? 0 : simd];
    cycles(800);
    salu_window = board.stat_sload_per_simd[simd < 0 ? 0 : simd] - loads_before;
    ring_write(REG_CONTROL, 32'h1);
    ring_read(REG_SALU_COUNT, counts[0], error);
    ring_read(REG_CYCLE_COUNT, counts[1], error);
    ring_write(REG_CONTROL, 32'h3);
    $display("NOTE: SIMD %0d sent %0d scalar loads in 800 cycles; SALU_COUNT %0d in %0d cycles",
             simd, salu_window, counts[0], counts[1]);
    if (real'(salu_window) / 800.0 < 0.15) begin
      fail($sformatf("scalar loads of SIMD %0d: %0.3f per cycle, below 0.6 of a slot", simd, real'(salu_window) / 800.0));
    end
    if (counts[1] == 0 || real'(counts[0]) / real'(counts[1]) < 0.24) begin
      fail($sformatf("SALU issues %0d in %0d cycles, below one per slot of the loading SIMD", counts[0], counts[1]));
    end

    // Slow returns, so that every SIMD's four load entries are in use
    scache_latency_min = 24;
    scache_latency_max = 40;
    unit_done_stall[UNIT_EXPORT] = 1'b0;
    for (int wave = 0; wave < 16; wave++) void'(launch(looper, 16'd3));
    wait_idle(8000, "load loops");
    check_all_registers();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // A read of SCRATCH with the core reset dropped some time after the node
  // takes the request. The reply must carry the error bit when the reset
  // meets the access, and the pattern when it is good.
  task automatic ring_read_across_reset(real delay, int length, logic [31:0] pattern);
    ring_access access = new();
    realtime    fall;
    realtime    rise;
    realtime    take;
    realtime    settled;
    bit         error;
    ring_write(REG_SCRATCH, pattern);
    access.kind    = 0;
    access.address = REG_SCRATCH;
    access.data    = 32'd0;
    access.hops    = 0;
    access.done    = 1'b0;
    access.dropped = 1'b0;
    ring_queue.push_back(access);
    while (!access.sent) @(posedge ring_clk);
    take = access.sent_time + ring_period;
    #(delay);
    @(negedge core_clk);
    fall = $realtime;
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
    rise = $realtime;
    settled = rise + 3.0 * core_period;
    while (!access.done) @(posedge ring_clk);
    if (access.dropped) begin
      fail($sformatf("read with the core reset %0.1f ns after it was taken got no reply", fall - take));
    end else begin
      error = access.reply[45];
      $display("NOTE: core reset %0.1f to %0.1f ns after the node took a read, reply at %0.1f ns: error %b data %h",
               fall - take, rise - take, access.reply_time - take, error, access.reply[31:0]);
      if (!error && fall <= take + 4.0 * ring_period && rise > take) begin
        fail($sformatf("read met a core reset (%0.1f to %0.1f ns after the node took it, reply at %0.1f) and replied without error, data %h",
                       fall - take, rise - take, access.reply_time - take, access.reply[31:0]));
      end else if (error && (settled < take || fall > access.reply_time)) begin
        fail($sformatf("read clear of the core reset (%0.1f ns after the node took it) replied with an error", fall - take));
      end else if (!error && settled >= take && access.reply[31:0] !== pattern) begin
        fail($sformatf("good reply to a read that met a core reset carries %h, expected %h", access.reply[31:0], pattern));
      end
    end
    // ID first: a stale acknowledge of the read above would carry SCRATCH
    wait_running();
    check_register(REG_ID);
    check_register(REG_SCRATCH);
  endtask

  // A write to SCRATCH with a short core reset that starts before or after
  // the node takes it, so that the node's request to the core may still be
  // up when the reset ends. A write that ends with an error reply is never
  // performed after the reset, so SCRATCH then reads 0. The next access
  // must be served normally, so ID is read first.
  task automatic ring_write_across_reset(real delay, int length, logic [31:0] pattern);
    ring_access access = new();
    realtime    fall;
    realtime    rise;
    realtime    take;
    logic [31:0] value;
    bit          error;
    ring_write(REG_SCRATCH, ~pattern);
    access.kind    = 1;
    access.address = REG_SCRATCH;
    access.data    = pattern;
    access.hops    = 0;
    access.done    = 1'b0;
    access.dropped = 1'b0;
    ring_queue.push_back(access);
    while (!access.sent) begin
      @(posedge ring_clk);
      #0.01;
    end
    take = access.sent_time + ring_period;
    #(take + delay - $realtime);
    @(negedge core_clk);
    fall = $realtime;
    core_rst_n = 1'b0;
    cycles(length);
    core_rst_n = 1'b1;
    rise = $realtime;
    while (!access.done) @(posedge ring_clk);
    if (access.dropped) begin
      fail($sformatf("write with a core reset from %0.1f ns after it was taken got no reply", fall - take));
    end else if (!access.reply[45] && rise > take && fall <= take + 4.0 * ring_period) begin
      fail($sformatf("write met a core reset (%0.1f to %0.1f ns after the node took it, reply at %0.1f) and replied without error",
                     fall - take, rise - take, access.reply_time - take));
    end
    wait_running();
    check_register(REG_ID);
    ring_read(REG_SCRATCH, value, error);
    $display("NOTE: core reset %0.1f to %0.1f ns after the node took a write, reply error %b; SCRATCH then reads %h",
             fall - take, rise - take, access.reply[45], value);
    if (error || (value !== 32'd0 && value !== pattern)) begin
      fail($sformatf("SCRATCH reads %h (error %b) after a write of %h met a core reset, expected 0 or the written value",
                     value, error, pattern));
    end else if (access.reply[45] && value !== 32'd0) begin
      fail($sformatf("SCRATCH reads %h after a write that met a core reset (%0.1f to %0.1f ns after the node took it) and replied with an error: the write was performed after the reset",
                     value, fall - take, rise - take));
    end
    board.registers.scratch = value;
  endtask

  // With test_mode set and scan_en clear the ring node runs on core_clk.
  // The clock is switched with the ring node in reset and both clocks low.
  task automatic switch_ring_clock(logic mode);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    @(negedge core_clk);
    test_mode = mode;
    repeat (4) @(negedge ring_master_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_master_clk);
  endtask

  task automatic ring_on_core_clock();
    logic [47:0] short_start = short_program(2);
    logic [31:0] value;
    bit          error;
    int          ring_before;
    switch_ring_clock(1'b1);
    ring_reply_fixed = 1'b0;
    ring_before = int'(ring_edges);
    check_register(REG_ID);
    ring_write(REG_SCRATCH, 32'hC10C_0C0E);
    check_register(REG_SCRATCH);
    ring_write(REG_CONTROL, 32'h7);
    for (int wave = 0; wave < 6; wave++) void'(launch(short_start));
    wait_idle(1000, "traffic with the ring node on core_clk");
    check_all_registers();
    $display("NOTE: ring accesses with test_mode set took %0d ring node cycles", int'(ring_edges) - ring_before);
    switch_ring_clock(1'b0);
    ring_reply_fixed = 1'b1;
    check_register(REG_ID);
    check_register(REG_SCRATCH);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit          error;
    ring_access  access;
    logic [47:0] short_start = short_program(3);
    logic [47:0] sleeper     = sleeper_program();
    int          taken;
    int          read_only [7] = '{REG_ID, REG_STATUS, REG_VALU_COUNT, REG_CYCLE_COUNT, REG_END_COUNT, REG_SLOTS, REG_SLOTS + 3};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0001};

    ring_background_percent = 30;
    check_all_registers();

    // Unlisted addresses and read-only registers
    for (int address = 'h0C; address < 'h40; address += 3) begin
      if (!board.registers.known_address(address)) begin
        ring_write(address, 32'hFFFF_FFFF, 1'b1);
        check_register(address);
      end
    end
    foreach (read_only[index]) begin
      ring_write(read_only[index], 32'h0000_0000);
      check_register(read_only[index]);
    end
    foreach (patterns[index]) begin
      ring_write(REG_SCRATCH, patterns[index]);
      check_register(REG_SCRATCH);
    end
    check_register(REG_CONTROL);

    // A second request while the node is busy is refused at once
    ring_write(REG_SCRATCH, 32'h1234_5678);
    begin
      ring_access probe_access = new();
      probe_access.kind    = 1;
      probe_access.address = REG_SCRATCH;
      probe_access.data    = 32'h8765_4321;
      probe_access.hops    = 0;
      probe_access.done    = 1'b0;
      probe_access.dropped = 1'b0;
      ring_busy_probe = probe_access;
      ring_read(REG_SCRATCH, value, error);
      if (error || value !== 32'h1234_5678) fail($sformatf("read with a request refused beside it: error %b data %h", error, value));
      while (!probe_access.done) @(posedge ring_clk);
      check_register(REG_SCRATCH);
    end

    // Waves holding slots, then the counters once they are done
    unit_done_stall[UNIT_EXPORT] = 1'b1;
    for (int wave = 0; wave < 7; wave++) void'(launch(sleeper));
    for (int wave = 0; wave < 12; wave++) void'(launch(short_start));
    cycles(300);
    for (int simd = 0; simd < SIMD_COUNT; simd++) check_register(REG_SLOTS + simd);
    check_register(REG_STATUS);
    unit_done_stall[UNIT_EXPORT] = 1'b0;
    wait_idle(2000, "ring traffic");
    check_all_registers();

    // Launch enable and count enable
    ring_write(REG_CONTROL, 32'h0);
    check_register(REG_CONTROL);
    taken = int'(board.stat_launch);
    void'(launch(short_start));
    void'(launch(short_start));
    cycles(40);
    for (int cycle = 0; cycle < 80; cycle++) begin
      if (launch_ready !== 1'b0) begin
        fail("launch_ready high with launch enable 0");
        break;
      end
      cycles(1);
    end
    if (board.stat_launch != taken) fail("a launch was taken with launch enable 0");
    ring_read(REG_CYCLE_COUNT, value, error);
    cycles(50);
    begin
      logic [31:0] later;
      ring_read(REG_CYCLE_COUNT, later, error);
      if (later !== value) fail($sformatf("CYCLE_COUNT moved from %0d to %0d with count enable 0", value, later));
    end
    ring_write(REG_CONTROL, 32'h1);
    wait_idle(1000, "launch enable");
    ring_write(REG_CONTROL, 32'h7);
    check_register(REG_CONTROL);
    check_all_registers();

    // Core reset at each phase of a read, then a good read in the first ring
    // cycle after it; short pulses too
    ring_background_percent = 20;
    for (int step = 0; step < 15; step++) ring_read_across_reset(4.0 * step + 0.3, 6, 32'hAB00_0000 + 32'(step));
    for (int step = 0; step < 6; step++) ring_read_across_reset(7.0 * step + 1.1, 3 + step % 2, 32'hCD00_0000 + 32'(step));
    for (int step = 0; step < 3; step++) ring_read_across_reset(15.0 * step + 2.0, 40, 32'hEF00_0000 + 32'(step));

    // Short resets around the node taking a write, with the request up
    // through the whole reset in some of them
    for (int step = 0; step < 14; step++) ring_write_across_reset(1.25 * step - 7.5, 3 + step % 2, 32'h5EED_0000 + 32'(step));

    // Short resets once the write's request is up, before and after the
    // core has done the write and while its acknowledge crosses back
    for (int step = 0; step < 10; step++) ring_write_across_reset(10.0 + 2.0 * step, 3 + step % 2, 32'h5EED_0100 + 32'(step));

    // A request taken while the core is in reset
    begin
      ring_access during = new();
      during.kind    = 0;
      during.address = REG_ID;
      during.data    = 32'd0;
      during.hops    = 0;
      during.done    = 1'b0;
      during.dropped = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cycles(4);
      ring_queue.push_back(during);
      while (!during.done) @(posedge ring_clk);
      if (!during.dropped && !during.reply[45]) fail("read taken during a core reset replied without error");
      core_rst_n = 1'b1;
      wait_running();
      check_register(REG_ID);
    end

    // Ring node on core_clk in test mode
    ring_on_core_clock();

    // Traffic once more after the resets
    for (int wave = 0; wave < 8; wave++) void'(launch(short_start));
    wait_idle(2000, "traffic after ring tests");
    check_all_registers();
  endtask

  // ==========================================================================
  // Cancelled fetches
  // ==========================================================================

  localparam int RESOLVE_LATENCY_LOW  = 2;
  localparam int RESOLVE_LATENCY_HIGH = 8;

  // A taken branch out of the window restarts the window on its target line
  // in its resolve cycle, 2 cycles after its select. A line of the old
  // window written in that cycle must not reach the new head. Each slot in
  // turn is left open beside parked waves and runs far branch waves at fixed
  // line latencies over a range, so that their third line returns in every
  // cycle around the resolution. With the rest of its SIMD parked
  // and every credit back, the branch is selected in the slot after the
  // VALU before it, and a return in the cycle after the branch's select is
  // written in its resolve cycle.
  task automatic resolve_returns();
    bit hit [int];

    watch_from_quiet("fetch_cancel far branches");
    for (int open_slot = 0; open_slot < WAVE_SLOTS; open_slot++) begin
      string found = "";

      park_around(open_slot, "fetch_cancel parking");
      for (int latency = RESOLVE_LATENCY_LOW; latency <= RESOLVE_LATENCY_HIGH; latency++) begin
        fetch_latency_min = latency;
        fetch_latency_max = latency;
        first_clear();
        for (int simd = 0; simd < SIMD_COUNT; simd++) void'(launch(far_branch_program()));
        wait_until_bound(SIMD_COUNT * WAVE_SLOTS, 500, "fetch_cancel far branches");
        wait_until_ended(SIMD_COUNT * (WAVE_SLOTS - 1), 500, "fetch_cancel far branches");

        for (int simd = 0; simd < SIMD_COUNT; simd++) begin
          int          id = 16 * simd + open_slot;
          logic [47:0] line;
          longint      branch;
          if (!wave_valus.exists(id) || wave_valus[id].count() < 3) begin
            fail($sformatf("fetch_cancel: %s selected fewer than 3 VALUs before its far branch", wave_label(id)));
            continue;
          end
          line   = first_start[id] + 48'h20;
          branch = wave_valus[id].stamps[2] + 4;
          if (line_return.exists(line) && line_return[line] == branch + 1) begin
            hit[id] = 1'b1;
            if (found != "") found = {found, ","};
            found = {found, $sformatf(" %s at latency %0d", wave_label(id), latency)};
          end
        end
      end
      unpark("fetch_cancel far branches");
      $display("NOTE: fetch_cancel far branches in slot %0d, third line written in the resolve cycle:%s", open_slot, found);
    end
    first_watch = 1'b0;

    for (int simd = 0; simd < SIMD_COUNT; simd++) begin
      for (int slot = 0; slot < WAVE_SLOTS; slot++) begin
        if (!hit.exists(16 * simd + slot)) begin
          fail($sformatf("fetch_cancel: the third line of %s was never written in the resolve cycle of its far branch at latencies %0d to %0d",
                         wave_label(16 * simd + slot), RESOLVE_LATENCY_LOW, RESOLVE_LATENCY_HIGH));
        end
      end
    end
  endtask

  task automatic test_fetch_cancel();
    logic [47:0] holder = holder_program(120);
    logic [47:0] other  = short_program(4);
    int          ended;
    int          conditions [3] = '{BRANCH_ALWAYS, BRANCH_SCC1, BRANCH_EXECNZ};
    fetch_latency_min = 4;
    fetch_latency_max = 10;

    // The ended wave's slot goes to a new wave while its fetches are still
    // out; the returns must be dropped
    for (int round = 0; round < 3; round++) begin
      logic [47:0] early = early_end_program(150 + 60 * round);
      void'(launch(early));
      void'(launch(holder));
      void'(launch(holder));
      void'(launch(holder));
      ended = int'(end_total);
      while (end_total == ended) cycles(1);
      void'(launch(other));
      void'(launch(short_program(2)));
      wait_idle(3000, "relaunch over cancelled fetches");
    end

    // Branches out of the window with sequential lines in flight
    foreach (conditions[index]) begin
      int condition = conditions[index];
      void'(launch(branch_away_program(120, 1'b0, condition)));
      void'(launch(branch_away_program(90, 1'b1, condition)));
      void'(launch(holder));
      void'(launch(branch_away_program(30 + 7 * index, 1'b0, condition)));
    end
    wait_idle(4000, "branches out of the window");
    resolve_returns();

    // Random fetch latencies, so that returns meet taken branches
    fetch_latency_min = 2;
    fetch_latency_max = 40;
    for (int wave = 0; wave < 24; wave++) void'(launch(random_program(40)));
    wait_idle(6000, "random programs with slow fetches");
    check_all_registers();
  endtask

  // ==========================================================================
  // Random programs and partners
  // ==========================================================================

  task automatic test_random(int seed);
    logic [47:0] programs [$];
    int          sampled [8] = '{REG_VALU_COUNT, REG_VMEM_COUNT, REG_LDS_COUNT, REG_LAUNCH_COUNT, REG_END_COUNT,
                                 REG_CYCLE_COUNT, REG_SCRATCH, REG_ID};
    for (int index = 0; index < 16; index++) programs.push_back(random_program(random_range(30, 90), seed % 3 == 0));
    foreach (simd_hold_max[simd]) simd_hold_max[simd] = random_range(0, 8);
    foreach (unit_done_max[unit]) begin
      unit_done_min[unit]     = random_range(1, 6);
      unit_done_max[unit]     = random_range(6, 60);
      unit_take_max[unit]     = random_range(0, 4);
      unit_done_shuffle[unit] = 1'(random_range(0, 1));
    end
    fetch_latency_min    = random_range(2, 6);
    fetch_latency_max    = random_range(8, 40);
    scache_latency_min   = random_range(1, 6);
    scache_latency_max   = random_range(6, 50);
    fetch_ready_percent  = random_range(60, 100);
    scache_ready_percent = random_range(60, 100);
    ring_background_percent = 25;

    // Bursts larger than the slots, so that every slot runs random code
    for (int round = 0; round < 3; round++) begin
      random_traffic(programs, random_range(40, 52));
      for (int step = 0; step < 6; step++) begin
        cycles(random_range(50, 250));
        check_register(sampled[random_range(0, 7)]);
      end
      if (seed % 3 == 2 && round == 1) begin
        core_reset(random_range(3, 8));
        wait_running();
      end
    end
    wait_idle(15000, "random programs");
    check_all_registers();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    int    seed;
    bench_defaults();
    launch_serial = 0;
    next_program  = 48'h0000_0001_0000;
    test = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    trace = $test$plusargs("trace");
    trace_on = trace;
    random_seed(seed);
    board = new();
    case (test)
      "workload":    watchdog_cycles = 30000;
      "ready_slots": watchdog_cycles = 1000000;
      "ring":        watchdog_cycles = 40000;
      default:       watchdog_cycles = 40000;
    endcase
    power_up();
    check_size();
    case (test)
      "workload":         test_workload();
      "reset_core":       test_reset_core();
      "reset_ring_cache": test_reset_ring_cache();
      "credits":          test_credits();
      "counters":         test_counters();
      "scalar":           test_scalar();
      "launch_full":      test_launch_full();
      "ring":             test_ring();
      "fetch_cancel":     test_fetch_cancel();
      "random":           test_random(seed);
      "ready_slots":      test_ready_slots();
      default:            fail($sformatf("unknown test %s", test));
    endcase
    cycles(20);
    board.check_idle("end of run");
    $display("NOTE: %0d VALU packets, %0d wave ends, %0d core resets, %0d core cycles",
             board.total_valu, board.total_end, reset_count, core_edges);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    @(posedge core_clk);
    while (core_edges < watchdog_cycles) @(posedge core_clk);
    $display("ERROR: watchdog, no verdict after %0d core cycles", watchdog_cycles);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
