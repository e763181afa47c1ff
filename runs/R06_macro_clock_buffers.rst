.. ==========================================================================
.. R06_macro_clock_buffers.rst : macro clock hook-up and port hold
.. ==========================================================================

==================================================
R06 Macro Clock Buffers on R04
==================================================

The clock-tree stage ran on a copy of R04's placed database (6 threads),
first without repair, so that the tree and the macro hook-up could be read
before any buffer was added. The register tree itself was sound.

==========================  ===============  ===============
Clock pins                  slow, ps         fast, ps
==========================  ===============  ===============
Registers (core_clk)        400 to 466       200 to 240
Clock gates                 294 to 388       147 to 194
Ring node (ring_clk)        120 to 140       60 to 70
==========================  ===============  ===============

Cause of the R05 hold misses. The hook of R05 hung each macro's clock pins
on the leaf net of the register nearest the macro's centre. Three
instruction-buffer macros landed on one leaf, whose buffer then drove 168 fF
over the macro edge::

    168.2   86.9   27.0  265.5 ^ clkbuf_leaf_218_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
           390.1  170.1  435.6 ^ u_instruction_buffer.u_ibuf_simd3_even.u_macro/wclk
                           -190.9   slack (VIOLATED)

The macro clock arrived 200 ps after its data sources, and no number of
hold buffers at 50 ps of macro hold time plus derate could close that.

Fix. Each macro now gets a BUFx12 of its own at its clock pins, fed from
the net above the leaf buffer nearest those pins, and legalized before any
estimate (flow/scripts/cts_repair.tcl).

==========================  ===============  ===============
Macro clock pins            before           after
==========================  ===============  ===============
Arrival, slow               476 to 689 ps    442 to 478 ps
Arrival, fast               249 to 418 ps    225 to 250 ps
Worst macro hold            -237 ps          -43.6 ps
Hold TNS before repair      -83,267 ps       -30,370 ps
==========================  ===============  ===============

The repair that followed was stopped after 4,370 iterations and 5,382
buffers, with TNS at -3,957 ps and no longer moving. Its worst endpoint for
the last 3,000 iterations was the first SI of a chain, driven straight by
a ``scan_in`` port::

    4370 |  0 | 5382 | 0 | +2.7% | -32.249 | -3957.490 | u_register_ring.u_ring_registers.scratch[23]$_SDFFE_PN0P_/SI

The ports are buffered at the start of global placement, before the chains
are stitched, so ``scan_in`` had no buffer behind which a delay could be
put. The stitch now inserts one. Of the 3,931 endpoints below zero hold
slack before repair, 3,106 were SI pins, 469 D pins (476 paths start at
input ports, since the port budgets count from the mean arrival and a
register clocked 47 ps after it needs that much delay) and 350 macro pins.
Whether the input-port paths other than ``scan_in`` are what stopped the
repair was not established here; the next full run shows it.
