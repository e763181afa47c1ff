// ============================================================================
// test_programs.sv : programs and launches used by the bench runs
// ============================================================================

`timescale 1ns/1ps

package test_programs_pkg;

  import sequencer_model_pkg::*;
  import program_builder_pkg::*;
  import sequencer_bench_pkg::*;

  // VALUs of a loop that fills all but one line of the window, beside its
  // S_SUB and branch
  localparam int WINDOW_LOOP_VALUS = BUFFER_WORDS - 4;

  // VMEMs of the loop that runs beside it, one instruction shorter
  localparam int SECOND_LOOP_VMEMS = WINDOW_LOOP_VALUS - 1;

  int          launch_serial = 0;
  logic [47:0] next_program  = 48'h0000_0001_0000;

  // Program generators are class methods, compiled once
  class program_library;

    static function automatic logic [47:0] allocate(int bytes = 4096);
      logic [47:0] start = next_program;
      next_program = next_program + 48'(((bytes + 4095) / 4096) * 4096);
      return start;
    endfunction

    // Launch keys {y, x} are unique, so the first packet of a wave names it.
    static function automatic logic [95:0] descriptor(logic [47:0] start, logic [15:0] z = 16'd0);
      logic [15:0] x = 16'(launch_serial + 1);
      logic [15:0] y = 16'(random_range(0, 65535));
      launch_serial++;
      return {z, y, x, start};
    endfunction

    static function automatic logic [95:0] launch(logic [47:0] start, logic [15:0] z = 16'd0);
      logic [95:0] entry = descriptor(start, z);
      launch_waiting.push_back(entry);
      return entry;
    endfunction

    // Probe of a register's two halves through a VALU packet
    static function automatic void probe(program_builder builder, int register);
      void'(builder.salu_imm(OP_LSHR, 11, register, 32));
      void'(builder.valu(7, register, 11));
    endfunction

    // SCC made visible: the branch skips one of two VALU packets
    static function automatic void probe_scc(program_builder builder);
      logic [47:0] skip = builder.branch_forward(BRANCH_SCC1);
      void'(builder.valu(8, 0, 0, 1'b1, 32'h5CC0_0000));
      builder.patch(skip, builder.here);
      void'(builder.valu(9, 0, 0, 1'b1, 32'h5CC0_0001));
    endfunction

    // One export or LDS, then a wait for its completion
    static function automatic logic [47:0] sleeper_program(int unit = UNIT_EXPORT);
      program_builder builder = new(allocate());
      void'(builder.marker());
      if (unit == UNIT_LDS) begin
        void'(builder.lds());
        void'(builder.wait_counts(63, 0, 7));
      end else begin
        void'(builder.export_data());
        void'(builder.wait_counts(63, 15, 0));
      end
      void'(builder.end_program());
      return builder.start;
    endfunction

    // One scalar load, then a wait for its return
    static function automatic logic [47:0] load_sleeper_program();
      program_builder builder = new(allocate());
      void'(builder.marker());
      void'(builder.salu_imm(OP_LSHL, 3, 0, 12));
      void'(builder.sload(1'b0, 4, 3, 32'd0));
      void'(builder.wait_counts(63, 0, 7));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // Marker on the first or second word of a line, then END
    static function automatic logic [47:0] marker_program(bit odd_start);
      program_builder builder = new(allocate());
      if (odd_start) void'(builder.nop());
      void'(builder.marker());
      void'(builder.end_program());
      return builder.start + (odd_start ? 48'd8 : 48'd0);
    endfunction

    // Three VALUs and a taken branch fill two lines. The third line, which
    // is requested once the head reaches the second, holds VALUs that must
    // never issue. The target lies 16 lines past the third line, so the low
    // bits of its line distance from the base line, which are all that a
    // wave keeps of it, equal the third line's place in the window at any
    // slot count from 8 to 12.
    static function automatic logic [47:0] far_branch_program();
      program_builder builder = new(allocate());
      logic [47:0]    target  = builder.start + 48'h120;
      void'(builder.marker());
      void'(builder.valu(9, 0, 0, 1'b1, 32'h600D_0011));
      void'(builder.valu(9, 0, 0, 1'b1, 32'h600D_0012));
      void'(builder.branch(BRANCH_ALWAYS, target));
      void'(builder.valu(9, 0, 0, 1'b1, 32'hBAD3_0000));
      void'(builder.valu(9, 0, 0, 1'b1, 32'hBAD3_0001));
      builder.move_to(target);
      void'(builder.valu(9, 0, 0, 1'b1, 32'h600D_0013));
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic logic [47:0] short_program(int vector_count = 2);
      program_builder builder = new(allocate());
      void'(builder.marker());
      for (int index = 0; index < vector_count; index++) void'(builder.valu(3, 0, 12, 1'b1, 32'(index)));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // One instruction for each letter of a workload pattern: V VALU, N
    // no-operation class, c loop count, M VMEM, L LDS, E export, n branch
    // that is never taken, B the loop's branch.
    static function automatic void pattern_letter(program_builder builder, byte letter, int position, logic [47:0] loop);
      case (letter)
        "V":     void'(builder.valu(1 + position % 14, 2, 0, 1'b0, 32'd0, 5'(position)));
        "N":     void'(builder.nop(CLASS_NOP + position % 7));
        "c":     void'(builder.salu_imm(OP_SUB, 2, 2, 1));
        "M":     void'(builder.vmem(position % 16, 32'h0000_0100 + 32'(position)));
        "L":     void'(builder.lds(position % 16, 32'h0000_0200 + 32'(position)));
        "E":     void'(builder.export_data(position % 16, 32'h0000_0300 + 32'(position)));
        "n":     void'(builder.emit(encode(CLASS_BRANCH, 5 + position % 11, 0, 0, 0, 1'b0, 32'h0000_0002)));
        "B":     void'(builder.branch(BRANCH_SCC0, loop));
        default: fail($sformatf("bench: letter %c in a workload pattern", letter));
      endcase
    endfunction

    // The loop runs z + 1 times, z from the launch offsets, and with gated
    // set only once its first export has completed. It starts on a line, so
    // that 14 instructions fill the 7 lines that stay in the buffer window
    // at 8 slots, or with odd_start set on the second word of a line.
    static function automatic logic [47:0] loop_program(string pattern, bit gated = 1'b0, bit odd_start = 1'b0);
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      if (gated) begin
        void'(builder.export_data());
        void'(builder.wait_counts(63, 15, 0));
      end
      void'(builder.salu_imm(OP_LSHR, 2, 0, 32));
      builder.align_line();
      if (odd_start) void'(builder.nop());
      loop = builder.here;
      for (int position = 0; position < pattern.len(); position++) pattern_letter(builder, pattern[position], position, loop);
      void'(builder.end_program());
      return builder.start;
    endfunction

    // Straight-line code: the pattern repeated, with no branch
    static function automatic logic [47:0] straight_program(string pattern, int repeats);
      program_builder builder = new(allocate(8 * pattern.len() * repeats + 64));
      void'(builder.marker());
      for (int position = 0; position < pattern.len() * repeats; position++) begin
        pattern_letter(builder, pattern[position % pattern.len()], position, '0);
      end
      void'(builder.end_program());
      return builder.start;
    endfunction

    // S_MOV s2 = count, then a loop of VALUs, S_SUB s2 = s2 - 1 and
    // S_CBRANCH_SCC0 that runs count + 1 times from the buffer window. Each
    // VALU carries its place in the loop, from 1, in the reserved bits.
    static function automatic logic [47:0] window_loop_program(int count, bit odd_branch = 1'b1);
      program_builder builder = new(allocate());
      logic [47:0]    skip;
      logic [47:0]    loop;
      void'(builder.marker());
      void'(builder.move_imm(2, 32'(count)));

      // Branch from line 2 to the odd word of line 3 while line 4 is not
      // yet requested. The wait holds the head in line 2 until line 3 is in
      // the window, and the VALU after the target shows a word read from a
      // row that its line has not yet filled.
      if (odd_branch) begin
        void'(builder.export_data());
        void'(builder.nop());
        void'(builder.wait_counts(63, 15, 0));
        skip = builder.branch_forward(BRANCH_ALWAYS);
        void'(builder.valu(5, 0, 0, 1'b1, 32'h0000_0606));
        builder.patch(skip, builder.here);
        void'(builder.nop());
        void'(builder.valu(6, 0, 0, 1'b1, 32'h0000_0808));
      end

      builder.align_line();
      loop = builder.here;
      for (int place = 1; place <= WINDOW_LOOP_VALUS; place++) void'(builder.valu(place % 16, 2, 0, 1'b0, 32'd0, 5'(place)));
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // The same loop shape over VMEMs, one VMEM shorter, from the odd word
    // of a line. Each VMEM carries its place in the loop, from 1.
    static function automatic logic [47:0] second_loop_program(int count);
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      void'(builder.move_imm(2, 32'(count)));
      builder.align_line();
      void'(builder.nop());
      loop = builder.here;
      for (int place = 1; place <= SECOND_LOOP_VMEMS; place++) begin
        void'(builder.emit(encode(CLASS_VMEM, place % 16, 2, 3, 4, 1'b0, 32'h0000_0100 + 32'(place), 5'(place))));
      end
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // The same loop shape over VMEMs or LDSs of a given length, from the
    // even or odd word of a line. Each carries its place in the loop, from
    // 1, in the reserved bits.
    static function automatic logic [47:0] memory_loop_program(int unit, int length, bit odd_start, int count);
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      void'(builder.move_imm(2, 32'(count)));
      builder.align_line();
      if (odd_start) void'(builder.nop());
      loop = builder.here;
      for (int place = 1; place <= length; place++) begin
        if (unit == UNIT_VMEM) begin
          void'(builder.emit(encode(CLASS_VMEM, place % 16, 2, 3, 4, 1'b0, 32'h0000_0100 + 32'(place), 5'(place))));
        end else begin
          void'(builder.emit(encode(CLASS_LDS, place % 16, 5, 6, 7, 1'b1, 32'h0000_0200 + 32'(place), 5'(place))));
        end
      end
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // VALU and export letters in random order, for straight_program
    static function automatic string valu_export_pattern(int length, int valu_percent);
      string pattern = "";
      for (int position = 0; position < length; position++) begin
        pattern = {pattern, random_range(0, 99) < valu_percent ? "V" : "E"};
      end
      return pattern;
    endfunction

    // Random program over every class, with loads settled before their use
    // With branchy set, half of the draws are branches, loops and jumps
    static function automatic logic [47:0] random_program(int length, bit branchy = 1'b0);
      program_builder builder = new(allocate(16384));
      bit             pending [SGPR_COUNT];
      int             written = 0;
      int             targets [5] = '{2, 4, 5, 6, 7};
      void'(builder.marker());
      void'(builder.salu_imm(OP_LSHL, 3, 0, 12));
      foreach (pending[register]) pending[register] = 1'b0;
      for (int register = 1; register < SGPR_COUNT; register++) begin
        if (register != 3) void'(builder.move_imm(register, random_word()));
      end
      while (written < length) begin
        int choice = branchy && random_range(0, 1) ? random_range(72, 91) : random_range(0, 99);
        if (choice < 16) begin
          void'(builder.valu(random_range(0, 15), readable(pending), readable(pending), 1'(random_range(0, 1)),
                             random_word(), 5'(random_range(0, 31))));
          written++;
        end else if (choice < 36) begin
          random_scalar(builder, pending, targets);
          written++;
        end else if (choice < 44) begin
          int target = random_range(0, 1) ? 8 : 10;
          bit two    = 1'(random_range(0, 1));
          void'(builder.sload(two, target + (two ? 0 : random_range(0, 1)), 3, 32'(random_range(0, 511) * 8)));
          pending[target]     = 1'b1;
          pending[target + 1] = 1'b1;
          written++;
        end else if (choice < 52) begin
          void'(builder.vmem(random_range(0, 15), random_word()));
          written++;
        end else if (choice < 59) begin
          void'(builder.lds(random_range(0, 15), random_word()));
          written++;
        end else if (choice < 65) begin
          void'(builder.export_data(random_range(0, 15), random_word()));
          written++;
        end else if (choice < 72) begin
          int lgkm = random_range(0, 3);
          void'(builder.wait_counts(random_range(0, 4), lgkm, random_range(0, 3)));
          if (lgkm == 0) foreach (pending[register]) pending[register] = 1'b0;
          written++;
        end else if (choice < 80) begin
          logic [47:0] skip = builder.branch_forward(random_range(0, 7));
          int          count = random_range(1, 4);
          for (int index = 0; index < count; index++) begin
            if (random_range(0, 1)) random_scalar(builder, pending, targets);
            else void'(builder.valu(random_range(0, 15), readable(pending), readable(pending)));
          end
          builder.patch(skip, builder.here);
          written += count + 1;
        end else if (choice < 87) begin
          logic [47:0] loop;
          int          count = random_range(2, 12);
          void'(builder.move_imm(1, 32'(random_range(2, 4))));
          loop = builder.here;
          for (int index = 0; index < count; index++) begin
            case (random_range(0, 4))
              0:       void'(builder.valu(random_range(0, 15), readable(pending), readable(pending)));
              1:       random_scalar(builder, pending, targets);
              2:       void'(builder.vmem(random_range(0, 15), random_word()));
              3:       void'(builder.lds(random_range(0, 15), random_word()));
              default: void'(builder.export_data(random_range(0, 15), random_word()));
            endcase
          end
          void'(builder.salu_imm(OP_SUB, 1, 1, 1));
          void'(builder.salu_imm(OP_CMP_EQ, 0, 1, 0));
          void'(builder.branch(BRANCH_SCC0, loop));
          written += count + 4;
        end else if (choice < 92) begin
          logic [47:0] target = builder.here + 48'(random_range(24, 200) * 8);
          void'(builder.branch(BRANCH_ALWAYS, target));
          builder.move_to(target);
          written++;
        end else if (choice < 96) begin
          void'(builder.wait_counts(63, 0, 7));
          foreach (pending[register]) pending[register] = 1'b0;
          written++;
        end else begin
          void'(builder.nop(random_range(9, 15)));
          written++;
        end
      end
      if (random_range(0, 1)) void'(builder.wait_counts(0, 0, 0));
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic int readable(bit pending [SGPR_COUNT]);
      int register;
      do register = random_range(0, 15);
      while (register < SGPR_COUNT && pending[register]);
      return register;
    endfunction

    static function automatic void random_scalar(program_builder builder, bit pending [SGPR_COUNT], int targets [5]);
      int op     = random_range(0, 15);
      int target = targets[random_range(0, 4)];
      if (random_range(0, 2) == 0) void'(builder.salu_imm(op, target, readable(pending), random_word()));
      else void'(builder.salu(op, target, readable(pending), readable(pending)));
    endfunction

    static function automatic logic [47:0] dependent_program(int iterations);
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      void'(builder.move_imm(2, 32'(iterations)));
      loop = builder.here;
      void'(builder.valu(1, 2, 0));
      void'(builder.vmem());
      void'(builder.valu(2, 0, 2));
      void'(builder.lds());
      void'(builder.valu(3, 2, 2));
      void'(builder.export_data());
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.salu_imm(OP_CMP_EQ, 0, 2, 0));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.wait_counts(0, 0, 0));
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic logic [47:0] limit_program();
      program_builder builder = new(allocate());
      void'(builder.marker());
      for (int index = 0; index < 70; index++) void'(builder.vmem(1, 32'(index)));
      void'(builder.wait_counts(10, 15, 7));
      void'(builder.valu(1, 0, 0, 1'b1, 32'h0000_0010));
      void'(builder.wait_counts(0, 15, 7));
      for (int index = 0; index < 18; index++) void'(builder.lds(2, 32'(index)));
      void'(builder.wait_counts(63, 3, 7));
      void'(builder.valu(1, 0, 0, 1'b1, 32'h0000_0003));
      void'(builder.wait_counts(63, 0, 7));
      for (int index = 0; index < 9; index++) void'(builder.export_data(3, 32'(index)));
      void'(builder.wait_counts(63, 15, 2));
      void'(builder.valu(1, 0, 0, 1'b1, 32'h0000_0002));
      void'(builder.wait_counts(63, 15, 0));
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic logic [47:0] delayed_store_program();
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      void'(builder.move_imm(2, 32'd30));
      loop = builder.here;
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.salu_imm(OP_CMP_EQ, 0, 2, 0));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.vmem());
      void'(builder.lds());
      void'(builder.export_data());
      void'(builder.wait_counts(0, 0, 0));
      void'(builder.valu(4, 0, 0, 1'b1, 32'h0000_D0E5));
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic logic [47:0] store_end_program();
      program_builder builder = new(allocate());
      void'(builder.marker());
      void'(builder.vmem());
      void'(builder.end_program());
      return builder.start;
    endfunction

    // One operation of a unit, then END with no wait
    static function automatic logic [47:0] single_operation_program(int unit);
      program_builder builder = new(allocate());
      void'(builder.marker());
      case (unit)
        0:       void'(builder.vmem());
        1:       void'(builder.lds());
        default: void'(builder.export_data());
      endcase
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic logic [47:0] store_wait_program();
      program_builder builder = new(allocate());
      void'(builder.marker());
      void'(builder.vmem());
      void'(builder.wait_counts(0, 15, 7));
      void'(builder.valu(5, 0, 0, 1'b1, 32'h0000_0A17));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // Load, wait, and use in the next slot
    static function automatic logic [47:0] load_use_program(logic [31:0] offset);
      program_builder builder = new(allocate());
      void'(builder.marker());
      void'(builder.salu_imm(OP_LSHL, 3, 0, 12));
      void'(builder.sload(1'b1, 4, 3, offset));
      void'(builder.wait_counts(63, 0, 7));
      void'(builder.valu(6, 4, 5));
      void'(builder.salu(OP_ADD, 6, 4, 5));
      void'(builder.valu(6, 6, 4));
      void'(builder.sload(1'b0, 8, 3, offset + 32'd64));
      void'(builder.wait_counts(63, 0, 7));
      void'(builder.salu(OP_XOR, 7, 8, 6));
      void'(builder.valu(6, 7, 8));
      void'(builder.end_program());
      return builder.start;
    endfunction

    static function automatic logic [47:0] load_address(logic [95:0] entry, logic [31:0] offset);
      logic [63:0] base = {16'd0, entry[95:48]};
      return 48'(base << 12) + 48'($signed(offset));
    endfunction

    static function automatic void load_constant(program_builder builder, int register, logic [63:0] value);
      void'(builder.move_imm(register, value[63:32]));
      void'(builder.salu_imm(OP_LSHL, register, register, 32));
      void'(builder.move_imm(11, value[31:0]));
      void'(builder.salu_imm(OP_LSHL, 11, 11, 32));
      void'(builder.salu_imm(OP_LSHR, 11, 11, 32));
      void'(builder.salu(OP_OR, register, register, 11));
    endfunction

    static function automatic logic [47:0] scalar_program(int variant);
      program_builder builder = new(allocate(16384));
      logic [63:0]    values [8] = '{64'd0, 64'd1, 64'hFFFF_FFFF_FFFF_FFFF, 64'h7FFF_FFFF_FFFF_FFFF,
                                     64'h8000_0000_0000_0000, 64'h1234_5678_9ABC_DEF0, 64'd63, 64'h0000_0001_0000_0020};
      logic [47:0]    loop;
      logic [47:0]    far;
      logic [47:0]    back;
      logic [47:0]    skip;
      void'(builder.marker());

      // Operands
      for (int index = 0; index < 4; index++) load_constant(builder, 4 + index, values[(variant * 3 + index) % 8]);
      load_constant(builder, 8, values[(variant + 5) % 8]);
      load_constant(builder, 9, values[(variant + 6) % 8]);

      // Every operation, chained so that each reads the last result
      for (int op = 0; op < 16; op++) begin
        if (op == OP_SET_EXEC || op == OP_AND_SAVEEXEC) continue;
        void'(builder.salu(op, 2, 4 + op % 4, 8 + op % 2));
        probe(builder, 2);
        probe_scc(builder);
        void'(builder.salu_imm(op, 3, 2, 32'(-5 - variant - op)));
        void'(builder.salu(OP_ADD, 2, 3, 2));
        void'(builder.salu(OP_XOR, 10, 2, 3));
        void'(builder.valu(10, 10, 2));
        probe_scc(builder);
      end

      // Carry, borrow and signed compare into branches in the next slot
      void'(builder.salu(OP_ADD, 2, 6, 6));
      probe_scc(builder);
      void'(builder.salu(OP_SUB, 2, 4, 5));
      probe_scc(builder);
      void'(builder.salu(OP_CMP_LT, 0, 6, 7));
      probe_scc(builder);
      void'(builder.salu(OP_CMP_LTU, 0, 6, 7));
      probe_scc(builder);

      // Exec mask to the next packets and to branches
      void'(builder.salu(OP_SET_EXEC, 0, 5, 0));
      void'(builder.valu(11, 0, 0));
      void'(builder.vmem());
      void'(builder.salu(OP_AND_SAVEEXEC, 2, 7, 0));
      void'(builder.lds());
      void'(builder.valu(11, 2, 0));
      skip = builder.branch_forward(BRANCH_EXECZ);
      void'(builder.valu(12, 0, 0, 1'b1, 32'hE0EC_0001));
      builder.patch(skip, builder.here);
      void'(builder.salu(OP_GET_EXEC, 3, 0, 0));
      probe(builder, 3);
      void'(builder.move_imm(12, 32'd0));
      void'(builder.salu(OP_SET_EXEC, 0, 12, 0));
      void'(builder.export_data());
      skip = builder.branch_forward(BRANCH_EXECNZ);
      void'(builder.valu(12, 0, 0, 1'b1, 32'hE0EC_0002));
      builder.patch(skip, builder.here);
      void'(builder.salu_imm(OP_MOV, 3, 0, 32'hFFFF_FFFF));
      void'(builder.salu(OP_SET_EXEC, 0, 3, 0));
      void'(builder.valu(11, 3, 0));

      // Top register numbers: those below the file size keep what is
      // written, those past it read as zero and take no writes
      for (int register = 12; register < 16; register++) begin
        void'(builder.move_imm(register, 32'h1300_0000 + 32'(register * 257 + variant)));
      end
      for (int register = 12; register < 16; register++) begin
        void'(builder.valu(13, register, 27 - register));
        void'(builder.salu_imm(OP_ADD, 2, register, 32'h0000_0077));
        void'(builder.valu(13, 2, 0, 1'b0, 32'd0, 5'h1F));
      end
      void'(builder.salu(OP_CMP_EQ, 0, 15, 14));
      probe_scc(builder);

      // Loop inside the buffer window, then one larger than the window
      void'(builder.move_imm(2, 32'd3));
      loop = builder.here;
      void'(builder.valu(14, 2, 0));
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.salu_imm(OP_CMP_EQ, 0, 2, 0));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.move_imm(2, 32'd2));
      loop = builder.here;
      for (int index = 0; index < BUFFER_WORDS + 6; index++) void'(builder.valu(15, 2, 0, 1'b1, 32'(index)));
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.salu_imm(OP_CMP_EQ, 0, 2, 0));
      void'(builder.branch(BRANCH_SCC0, loop));

      // Branches that never take, and far jumps out of the window and back
      for (int op = 5; op < 16; op++) void'(builder.emit(encode(CLASS_BRANCH, op, 0, 0, 0, 1'b0, 32'h0000_0004)));
      void'(builder.valu(14, 0, 0, 1'b1, 32'hB0B0_0005));
      far = builder.here + 48'h800 + 48'(8 * variant);
      void'(builder.branch(BRANCH_ALWAYS, far));
      void'(builder.valu(14, 0, 0, 1'b1, 32'hDEAD_0001));
      back = builder.here;
      void'(builder.valu(14, 0, 0, 1'b1, 32'hB0B0_0007));
      void'(builder.end_program());
      builder.move_to(far);
      void'(builder.valu(14, 0, 0, 1'b1, 32'hB0B0_0006));
      void'(builder.branch(BRANCH_ALWAYS, back));
      void'(builder.valu(14, 0, 0, 1'b1, 32'hDEAD_0002));
      return builder.start;
    endfunction

    // With gated set, the loop starts only after an LDS strobe
    static function automatic logic [47:0] load_loop_program(bit gated = 1'b0);
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      if (gated) begin
        void'(builder.lds());
        void'(builder.wait_counts(63, 0, 7));
      end
      void'(builder.salu_imm(OP_LSHL, 3, 0, 12));
      void'(builder.salu_imm(OP_LSHR, 2, 0, 32));
      loop = builder.here;
      void'(builder.sload(1'b1, 4, 3, 32'h0000_0000));
      void'(builder.sload(1'b1, 6, 3, 32'h0000_0010));
      void'(builder.sload(1'b1, 8, 3, 32'h0000_0020));
      void'(builder.sload(1'b1, 10, 3, 32'h0000_0030));
      void'(builder.sload(1'b1, 4, 3, 32'h0000_0040));
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.salu_imm(OP_CMP_EQ, 0, 2, 0));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.wait_counts(63, 0, 7));
      void'(builder.valu(6, 4, 5));
      void'(builder.valu(6, 10, 11));
      void'(builder.end_program());
      return builder.start;
    endfunction

    // A wave that ends while the lines after its END are slow to return
    static function automatic logic [47:0] early_end_program(int slow);
      program_builder builder = new(allocate());
      void'(builder.marker());
      void'(builder.end_program());
      for (int index = 0; index < 2 * BUFFER_WORDS; index++) void'(builder.valu(9, 0, 0, 1'b1, 32'hBAD0_0000 + 32'(index)));
      for (int line = 1; line <= BUFFER_WORDS / 2 + 1; line++) fetch_line_latency[builder.start + 48'(16 * line)] = slow;
      return builder.start;
    endfunction

    // A wave that branches out of its window with the next lines in flight
    static function automatic logic [47:0] branch_away_program(int slow, bit backward, int condition);
      program_builder builder = new(allocate(16384));
      logic [47:0]    target = backward ? builder.start + 48'h1000 : builder.start + 48'h2008;
      logic [47:0]    far;
      logic [47:0]    jump;
      if (backward) begin
        builder.move_to(target);
        void'(builder.marker());
        void'(builder.valu(9, 0, 0, 1'b1, 32'h600D_0001));
        void'(builder.end_program());
        builder.move_to(builder.start + 48'h2000);
      end
      far = builder.here;
      if (!backward) begin
        builder.move_to(builder.start);
        far = builder.start;
      end
      void'(builder.marker());
      void'(builder.salu_imm(OP_CMP_LTU, 0, 0, 32'hFFFF_FFFF));
      jump = builder.branch_forward(condition);
      for (int index = 0; index < 2 * BUFFER_WORDS; index++) void'(builder.valu(9, 0, 0, 1'b1, 32'hBAD1_0000 + 32'(index)));
      void'(builder.end_program());
      for (int line = 1; line <= BUFFER_WORDS / 2 + 2; line++) fetch_line_latency[{jump[47:4], 4'b0} + 48'(16 * line)] = slow;
      if (backward) begin
        builder.patch(jump, target + 48'd8);
      end else begin
        builder.patch(jump, target);
        builder.move_to(target);
        void'(builder.valu(9, 0, 0, 1'b1, 32'h600D_0002));
        void'(builder.valu(9, 0, 0, 1'b1, 32'h600D_0003));
        void'(builder.end_program());
      end
      return far;
    endfunction

    static function automatic logic [47:0] holder_program(int length);
      program_builder builder = new(allocate());
      logic [47:0]    loop;
      void'(builder.marker());
      void'(builder.move_imm(2, 32'(length)));
      loop = builder.here;
      void'(builder.valu(5, 2, 0));
      void'(builder.salu_imm(OP_SUB, 2, 2, 1));
      void'(builder.salu_imm(OP_CMP_EQ, 0, 2, 0));
      void'(builder.branch(BRANCH_SCC0, loop));
      void'(builder.end_program());
      return builder.start;
    endfunction
  endclass

  // Short names for the tests
  function automatic logic [47:0] allocate(int bytes = 4096);
    return program_library::allocate(bytes);
  endfunction

  function automatic logic [95:0] launch(logic [47:0] start, logic [15:0] z = 16'd0);
    return program_library::launch(start, z);
  endfunction

  function automatic logic [47:0] sleeper_program(int unit = UNIT_EXPORT);
    return program_library::sleeper_program(unit);
  endfunction

  function automatic logic [47:0] load_sleeper_program();
    return program_library::load_sleeper_program();
  endfunction

  function automatic logic [47:0] marker_program(bit odd_start);
    return program_library::marker_program(odd_start);
  endfunction

  function automatic logic [47:0] far_branch_program();
    return program_library::far_branch_program();
  endfunction

  function automatic logic [47:0] short_program(int vector_count = 2);
    return program_library::short_program(vector_count);
  endfunction

  function automatic logic [47:0] loop_program(string pattern, bit gated = 1'b0, bit odd_start = 1'b0);
    return program_library::loop_program(pattern, gated, odd_start);
  endfunction

  function automatic logic [47:0] straight_program(string pattern, int repeats);
    return program_library::straight_program(pattern, repeats);
  endfunction

  function automatic logic [47:0] window_loop_program(int count, bit odd_branch = 1'b1);
    return program_library::window_loop_program(count, odd_branch);
  endfunction

  function automatic logic [47:0] second_loop_program(int count);
    return program_library::second_loop_program(count);
  endfunction

  function automatic logic [47:0] memory_loop_program(int unit, int length, bit odd_start, int count);
    return program_library::memory_loop_program(unit, length, odd_start, count);
  endfunction

  function automatic string valu_export_pattern(int length, int valu_percent);
    return program_library::valu_export_pattern(length, valu_percent);
  endfunction

  function automatic logic [47:0] random_program(int length, bit branchy = 1'b0);
    return program_library::random_program(length, branchy);
  endfunction

  function automatic logic [47:0] dependent_program(int iterations);
    return program_library::dependent_program(iterations);
  endfunction

  function automatic logic [47:0] limit_program();
    return program_library::limit_program();
  endfunction

  function automatic logic [47:0] delayed_store_program();
    return program_library::delayed_store_program();
  endfunction

  function automatic logic [47:0] store_end_program();
    return program_library::store_end_program();
  endfunction

  function automatic logic [47:0] single_operation_program(int unit);
    return program_library::single_operation_program(unit);
  endfunction

  function automatic logic [47:0] store_wait_program();
    return program_library::store_wait_program();
  endfunction

  function automatic logic [47:0] load_use_program(logic [31:0] offset);
    return program_library::load_use_program(offset);
  endfunction

  function automatic logic [47:0] load_address(logic [95:0] entry, logic [31:0] offset);
    return program_library::load_address(entry, offset);
  endfunction

  function automatic logic [47:0] scalar_program(int variant);
    return program_library::scalar_program(variant);
  endfunction

  function automatic logic [47:0] load_loop_program(bit gated = 1'b0);
    return program_library::load_loop_program(gated);
  endfunction

  function automatic logic [47:0] early_end_program(int slow);
    return program_library::early_end_program(slow);
  endfunction

  function automatic logic [47:0] branch_away_program(int slow, bit backward, int condition);
    return program_library::branch_away_program(slow, backward, condition);
  endfunction

  function automatic logic [47:0] holder_program(int length);
    return program_library::holder_program(length);
  endfunction

endpackage
