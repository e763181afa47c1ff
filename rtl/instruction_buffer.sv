// ============================================================================
// instruction_buffer.sv : buffer macros and head refill schedulers
// ============================================================================

module instruction_buffer
  import sequencer_pkg::*;
#(
  parameter  int WAVE_SLOTS = 8,
  localparam int ROW_BITS   = row_bits(WAVE_SLOTS)
) (
  input  logic                                      clk,
  input  logic                                      reset,

  // Fetch returns
  input  logic                                      buffer_write,
  input  logic [1:0]                                buffer_write_simd,
  input  logic [IBUF_ADDR_BITS-1:0]                 buffer_write_address,
  input  logic [127:0]                              buffer_write_data,

  // Refill requests
  input  logic [SIMDS*WAVE_SLOTS-1:0]               need_even,
  input  logic [SIMDS*WAVE_SLOTS-1:0]               need_odd,
  input  logic [SIMDS*WAVE_SLOTS-1:0][1:0]          rank_even,
  input  logic [SIMDS*WAVE_SLOTS-1:0][1:0]          rank_odd,
  input  logic [SIMDS*WAVE_SLOTS-1:0][ROW_BITS-1:0] even_row,
  input  logic [SIMDS*WAVE_SLOTS-1:0][ROW_BITS-1:0] odd_row,

  // Reads landing this cycle
  output logic [SIMDS*WAVE_SLOTS-1:0]               fill_even,
  output logic [SIMDS*WAVE_SLOTS-1:0]               fill_odd,
  output logic [SIMDS-1:0]                          reading_even,
  output logic [SIMDS-1:0]                          reading_odd,
  output logic [SIMDS-1:0]                          landing_even,
  output logic [SIMDS-1:0]                          landing_odd,
  output logic [SIMDS-1:0][WORD_BITS-1:0]           fill_data_even,
  output logic [SIMDS-1:0][WORD_BITS-1:0]           fill_data_odd
);

  localparam int W     = WAVE_SLOTS;
  localparam int LINES = lines_per_wave(W);

  // ==========================================================================
  // Refill schedulers, one for each macro
  // ==========================================================================

  // Each wave asks each macro for at most one word, the head or the word
  // after it, and ranks the request (wave_slot.sv).
  logic [SIMDS-1:0]                      read_even;
  logic [SIMDS-1:0]                      read_odd;
  logic [SIMDS-1:0][IBUF_ADDR_BITS-1:0]  read_address_even;
  logic [SIMDS-1:0][IBUF_ADDR_BITS-1:0]  read_address_odd;
  logic [SIMDS*W-1:0]                    grant_even;
  logic [SIMDS*W-1:0]                    grant_odd;

  for (genvar s = 0; s < SIMDS; s++) begin : g_scheduler
    refill_scheduler #(
      .WAVE_SLOTS (W),
      .LINES      (LINES)
    ) u_refill_even (
      .need         (need_even[s*W +: W]),
      .rank         (rank_even[s*W +: W]),
      .word_row     (even_row[s*W +: W]),
      .read         (read_even[s]),
      .read_address (read_address_even[s]),
      .grant        (grant_even[s*W +: W])
    );

    refill_scheduler #(
      .WAVE_SLOTS (W),
      .LINES      (LINES)
    ) u_refill_odd (
      .need         (need_odd[s*W +: W]),
      .rank         (rank_odd[s*W +: W]),
      .word_row     (odd_row[s*W +: W]),
      .read         (read_odd[s]),
      .read_address (read_address_odd[s]),
      .grant        (grant_odd[s*W +: W])
    );
  end

  assign reading_even = read_even;
  assign reading_odd  = read_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_even    <= '0;
      fill_odd     <= '0;
      landing_even <= '0;
      landing_odd  <= '0;
    end else begin
      fill_even    <= grant_even;
      fill_odd     <= grant_odd;
      landing_even <= read_even;
      landing_odd  <= read_odd;
    end
  end

  // ==========================================================================
  // Buffer macros
  // ==========================================================================

  logic [SIMDS-1:0]        write_simd;
  logic [SIMDS-1:0][63:0]  data_even;
  logic [SIMDS-1:0][63:0]  data_odd;

  // A fill bus with no read landing carries the line being written, which
  // the line's own wave may load instead of reading it later.
  for (genvar s = 0; s < SIMDS; s++) begin : g_write
    assign write_simd[s]     = buffer_write & (buffer_write_simd == 2'(s));
    assign fill_data_even[s] = landing_even[s] ? data_even[s][WORD_BITS-1:0] : buffer_write_data[WORD_BITS-1:0];
    assign fill_data_odd[s]  = landing_odd[s] ? data_odd[s][WORD_BITS-1:0] : buffer_write_data[64 +: WORD_BITS];
  end

  ib_ram u_ibuf_simd0_even (
    .clk           (clk),
    .read_enable   (read_even[0]),
    .read_address  (read_address_even[0]),
    .read_data     (data_even[0]),
    .write_enable  (write_simd[0]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0])
  );

  ib_ram u_ibuf_simd0_odd (
    .clk           (clk),
    .read_enable   (read_odd[0]),
    .read_address  (read_address_odd[0]),
    .read_data     (data_odd[0]),
    .write_enable  (write_simd[0]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64])
  );

  ib_ram u_ibuf_simd1_even (
    .clk           (clk),
    .read_enable   (read_even[1]),
    .read_address  (read_address_even[1]),
    .read_data     (data_even[1]),
    .write_enable  (write_simd[1]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0])
  );

  ib_ram u_ibuf_simd1_odd (
    .clk           (clk),
    .read_enable   (read_odd[1]),
    .read_address  (read_address_odd[1]),
    .read_data     (data_odd[1]),
    .write_enable  (write_simd[1]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64])
  );

  ib_ram u_ibuf_simd2_even (
    .clk           (clk),
    .read_enable   (read_even[2]),
    .read_address  (read_address_even[2]),
    .read_data     (data_even[2]),
    .write_enable  (write_simd[2]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0])
  );

  ib_ram u_ibuf_simd2_odd (
    .clk           (clk),
    .read_enable   (read_odd[2]),
    .read_address  (read_address_odd[2]),
    .read_data     (data_odd[2]),
    .write_enable  (write_simd[2]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64])
  );

  ib_ram u_ibuf_simd3_even (
    .clk           (clk),
    .read_enable   (read_even[3]),
    .read_address  (read_address_even[3]),
    .read_data     (data_even[3]),
    .write_enable  (write_simd[3]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[63:0])
  );

  ib_ram u_ibuf_simd3_odd (
    .clk           (clk),
    .read_enable   (read_odd[3]),
    .read_address  (read_address_odd[3]),
    .read_data     (data_odd[3]),
    .write_enable  (write_simd[3]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data[127:64])
  );

endmodule
