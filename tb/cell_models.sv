// ============================================================================
// cell_models.sv : library cells instantiated by the RTL wrappers
// ============================================================================

`timescale 1ns/1ps

// The kit's own models build their latch from a primitive table that the
// simulator does not run, so the stand-alone bench builds take these.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

module INVx2_ASAP7_75t_L (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_L (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
