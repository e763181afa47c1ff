// ============================================================================
// ring_registers.sv : core side of the ring crossing and registers
// ============================================================================

module ring_registers #(
  parameter int WAVE_SLOTS = 8
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    request,
  input  logic                    request_write,
  input  logic [5:0]              request_address,
  input  logic [31:0]             request_data,
  output logic                    acknowledge,
  output logic [31:0]             response_data,
  output logic                    response_error,
  input  logic                    event_valu,
  input  logic                    event_salu,
  input  logic                    event_vmem,
  input  logic                    event_lds,
  input  logic                    event_export,
  input  logic                    event_launch,
  input  logic                    event_end,
  input  logic [5:0]              active_waves,
  input  logic [4*WAVE_SLOTS-1:0] slot_active,
  input  logic                    fetch_draining,
  input  logic                    scache_draining,
  output logic                    launch_enable
);

  localparam logic [31:0] IDENTITY  = 32'h5EC0_0000 + 32'(256 * WAVE_SLOTS) + 32'd1;
  localparam int          COUNTERS  = 8;
  localparam logic [2:0]  ARM_DELAY = 3'd7;

  logic                request_sync;
  logic [2:0]          arm_cycles;
  logic                armed;
  logic                take;
  logic                access_valid;
  logic                access_write;
  logic [5:0]          access_address;
  logic [31:0]         access_data;
  logic                control_write;
  logic                scratch_write;
  logic                counter_clear;
  logic                count_enable;
  logic [31:0]         scratch;
  logic [6:0]          event_strobe;
  logic [COUNTERS-1:0] counter_strobe;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         slot_word [4];
  logic [31:0]         read_value;
  logic                read_mapped;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // After a core reset the side is armed only once it has seen the request
  // low, so a request left up from before the reset is not served twice.
  //
  // The ring node can raise a request on the first ring_clk edge after the
  // core reset starts, before its copy of the reset shows it, and drops it
  // one ring cycle later. After a short reset that request reaches
  // request_sync only after the release, so arming waits ARM_DELAY cycles.
  // With the shortest reset of 3 cycles this covers one ring_clk period (8
  // cycles) from the start of the reset plus the synchronizer, so such a
  // request is seen up and is never taken.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arm_cycles <= ARM_DELAY;
    end else if (arm_cycles != 3'd0) begin
      arm_cycles <= arm_cycles - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (arm_cycles == 3'd0 && !request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = armed & request_sync & ~acknowledge & ~access_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  // Request fields, held by the ring node while the request is up
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Response, held while acknowledge is up
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      response_data  <= read_value;
      response_error <= ~read_mapped;
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  assign control_write = access_valid & access_write & (access_address == 6'h01);
  assign scratch_write = access_valid & access_write & (access_address == 6'h03);
  assign counter_clear = control_write & access_data[2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      launch_enable <= 1'b1;
      count_enable  <= 1'b1;
    end else if (control_write) begin
      launch_enable <= access_data[0];
      count_enable  <= access_data[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= access_data;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Event pulses are registered here, next to the counters, since they come
  // from the arbiter across the block.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_strobe <= 7'd0;
    end else begin
      event_strobe <= {event_end, event_launch, event_export, event_lds, event_vmem, event_salu, event_valu};
    end
  end

  assign counter_strobe = {event_strobe[6:5], 1'b1, event_strobe[4:0]};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (core_reset || counter_clear) begin
        counter[index] <= 32'd0;
      end else if (count_enable && counter_strobe[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================

  for (genvar simd = 0; simd < 4; simd++) begin : g_slot_word
    assign slot_word[simd] = 32'(slot_active[simd*WAVE_SLOTS +: WAVE_SLOTS]);
  end

  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    case (access_address)
      6'h00:   read_value = IDENTITY;
      6'h01:   read_value = {30'd0, count_enable, launch_enable};
      6'h02:   read_value = {22'd0, scache_draining, fetch_draining, 2'd0, active_waves};
      6'h03:   read_value = scratch;
      6'h04:   read_value = counter[0];
      6'h05:   read_value = counter[1];
      6'h06:   read_value = counter[2];
      6'h07:   read_value = counter[3];
      6'h08:   read_value = counter[4];
      6'h09:   read_value = counter[5];
      6'h0A:   read_value = counter[6];
      6'h0B:   read_value = counter[7];
      6'h10:   read_value = slot_word[0];
      6'h11:   read_value = slot_word[1];
      6'h12:   read_value = slot_word[2];
      6'h13:   read_value = slot_word[3];
      default: read_mapped = 1'b0;
    endcase
  end

endmodule
