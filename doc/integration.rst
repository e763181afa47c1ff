.. ==========================================================================
.. integration.rst : notes for placing the sequencer in the compute unit
.. ==========================================================================

=========================
Integration Notes
=========================

1 Placement in the Compute Unit
===============================

The block is an L-shaped hard macro. The north-east notch of its bounding
box is left free for the instruction and scalar caches that two compute
units share. The die of the abstract is the full box. The LEF abstract's
obstructions cover the L on every routing layer and leave the notch free on
every layer, with no pin in it, so the caches can be placed and routed
there. The SIMD row lies along the south edge, the
vector-memory, LDS and export units to the east below the notch, and the
dispatcher, completion strobes and register ring to the west.

The block is to be delivered in the reduced outline, which the table
compares with the base outline that it replaces. In release 1.0.1 (tag
``v1.0.1``) both outlines are signed off: the base outline by run R19
(the databases of R15), the reduced outline by run R20 on the final
database of R19 (the routed design of R18), with setup +14.0 ps at SS and
hold +2.7 ps at FF. Its views are written by
``make -f mk/reduced.mk handoff-reduced`` from that final database.

========================  ===========================  ===============================
Quantity                  Base outline                 Reduced outline
========================  ===========================  ===============================
Box                       253.44 x 158.4 um            253.44 x 145.728 um
Die, in the base frame    (0, 0) to (253.44, 158.4)    (0, 12.672) to (253.44, 158.4)
Notch                     88.704 x 63.36 um, from      unchanged
                          (164.736, 95.04)
L outline                 34,524.6 um2                 31,313.0 um2
========================  ===========================  ===============================

The reduced block keeps the base block's frame, and its DEF gives the die
in that frame. Its LEF abstract is 253.44 by 145.728 um with ORIGIN
0 -12.672, so the placement point is the south-west corner of the reduced
box. The block is placed at the base block's placement point
moved 12.672 um along the block's own y axis, in the base orientation (at
R0, the base point plus (0, 12.672) um). Every pin of the north, east, west
and notch edges then lies where the base pin lay, and the south edge meets
the SIMD row.

2 Outline Change
================

After base closure the SIMD row grew and took a strip of 12.672 um along the
whole south edge. The reduced outline is built from the base's final
database with the netlist frozen, and the list below gives what changed.

* The die loses the strip at the south. The notch, the north, east and west
  edges and their pins are unchanged.
* The SIMD issue pins move up by exactly 12.672 um with the edge, keeping
  their x positions, their order, layer M5 and pitch of 0.24 um.
* The rows of the strip are removed. The first row is base row 47 at
  y = 13.77 um, and every other row, rail and routing track keeps its base
  place.
* The power grid is built again by the base's own script on the new core.
  Above the first row every strap, rail and via is where it was, and the
  supply pins remain the M9 straps at their base x positions.
* Inside the block the four SGPR banks move up by 8.64 um, and the cells of
  the south band (below y = 45 um in the base frame), among them the SIMD
  packet registers behind the south pins, are pressed into the kept rows at
  about 0.7 of their base height, keeping their x and their order
  (specification, section 9.6). Every other cell keeps its place unless
  timing repair resizes it. None of this is seen at the block's boundary.
* Timing repair adds buffers and changes sizes and Vt only. Registers keep
  their names and the scan chains are those of the base.

3 Ports by Edge
===============

Pins are placed by script at a fixed order and pitch. The table gives the
edge and layers of each interface.

=============================  ===========================  =========
Interface                      Edge                         Layers
=============================  ===========================  =========
``simd0_`` to ``simd3_``       south, simd0 westmost        M5
``scache_``                    notch floor                  M5
``fetch_``                     notch west wall              M4, M6
``vmem_``, ``lds_``,           east, below the notch        M4, M6
``export_``
``launch_``, ``done_``,        west                         M4, M6
``ring_in_``, ``ring_out_``,
clocks, resets, test
=============================  ===========================  =========

The next table gives the pin placement of the reduced outline, in the base
frame. First and last are the x of the pin centres on the south edge and
the notch floor, and the y elsewhere. Within a group the pins run in order
of name and bit, and pins on M4 and M6 alternate.

.. include:: integration_pins.rst

Supply pins are the block's M9 straps. M8 and M9 belong to the power grid,
and signals use M2 to M7.

4 Clocks
========

Both clocks enter on the west edge. The table gives their periods.

=============  ========  ===========  =======================================
Clock          ``func``  ``shift``    Registers
=============  ========  ===========  =======================================
``core_clk``   1.25 ns   10 ns        all but the ring node
``ring_clk``   10 ns     not used     the ring node, in ``func`` only
=============  ========  ===========  =======================================

The clocks are asynchronous to each other in ``func``. The block has its own
clock tree, and its port budgets count from the mean arrival of the clock at
its own registers, so the partner's clock must be balanced to that arrival.
Port registers are not behind a clock gate, except the launch queue
entries, which take ``launch_data`` directly.

5 Timing Budgets
================

Each port's external delay is the part of the cycle that the specification
gives to the logic outside the block. The table gives the values, counted
from the mean clock arrival at the block's registers.

=====================================  =================  =================
Ports                                  External delay     Clock
=====================================  =================  =================
``simd*``                              450 ps             core_clk
``fetch_*``, ``scache_*``              500 ps             core_clk
``vmem_*``, ``lds_*``, ``export_*``    550 ps             core_clk
``done_*``                             600 ps (input)     core_clk
``launch_*``                           650 ps             core_clk
``scan_in*``, ``scan_out*``            500 ps             core_clk
``ring_in_*``, ``ring_out_*``          4,000 ps           ring_clk
=====================================  =================  =================

Every output comes from a register, and no path runs from an input to an
output, so the partner may rely on the whole remaining budget. The budgets
are those of the base outline. The SIMD packet registers moved with the
south pins, so the SIMD ports keep their 450 ps.

6 Resets
========

``core_rst_n`` is shared by the block, the four SIMDs and the vector-memory,
LDS and export units of the same compute unit. Each partner must pass it
through two ``core_clk`` flip-flops, as the block does, so that issue credits
and completion strobes restart together and no transfer completes on the
edge at which one side enters reset. ``cache_rst_n`` must be the reset of the
shared instruction and scalar caches, asserted only while ``core_rst_n`` is
asserted. ``ring_rst_n`` is the ring's own reset. Each reset pulse must last
at least three cycles of its clock. The three resets enter on the west edge.

7 Partner Obligations
=====================

The list below gives what the block expects of its partners.

* A SIMD returns one credit when it starts a packet, and writes the
  packet's VGPR results in cycle c + 7 at the latest, where c is the cycle
  of that credit. A memory packet of the same wave can reach its port in
  cycle c + 8.
* The vector-memory, LDS and export units return one credit for each packet
  taken, and one completion strobe for each packet completed.
* The caches return in request order and never withhold a return once the
  request is taken.
* The ring master keeps at most one access in flight.

8 Test
======

Scan shifts at 100 MHz on ``core_clk`` through 8 chains with ``test_mode`` and
``scan_en`` at 1. The chains invert. The reset synchronizer flip-flops are
not on the chains, so the resets must be held inactive during shift. The
test ports (``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``)
are on the west edge. In ``func`` the scan ports have a budget of 500 ps, and
in ``shift`` every port has 40% of the shift period. The reduced outline
keeps the base's chains, in the same order.

9 Timing Models
===============

The Liberty views are written from the routed database with extracted
parasitics, one corner a session, in ``func`` with ``scan_en`` held at 0.
Port arcs whose paths pass through no macro rest on the kit's slow, typical
and fast cell views.

The twelve register-file macros have a typical view only, which sign-off
reads at every corner with a 10% derate. Every figure that rests on a path
through a macro (the macros' read and write timing, their hold margins, the
block's slack on those paths) is therefore an estimate. The power and the
static IR drop are estimates too, since they count each macro at its stated
power.

The model gives the clock insertion delay of the routed tree. A model
written before detailed routing carries estimated parasitics and is a
planning view only.
