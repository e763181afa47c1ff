.. ==========================================================================
.. spec.rst : specification of the wave sequencer block
.. ==========================================================================

====================================
Wave Sequencer Specification
====================================

1 Design
========

The block is the wavefront sequencer and scalar unit of one GPU compute unit
in ASAP7, clocked at 800 MHz at the slow corner (SS, 0.63 V, 100 C). It
launches waves from the workgroup dispatcher, fetches and buffers their
instructions, selects up to five instructions per cycle for the four SIMDs
and the vector-memory, LDS and export units, and executes scalar
instructions itself. The accelerator has 120 compute units, each with one
sequencer.

Each SIMD holds ``WAVE_SLOTS`` waves of 64 work-items and accepts one
instruction every four cycles. SIMD k owns the cycles n with n mod 4 = k, so
exactly one SIMD is current in every cycle.

The design takes three ideas from the soft SIMT processor of *FGPU: An
SIMT-Architecture for FPGAs*, section FGPU Architecture, where the compute
vector, the wavefront scheduler and the runtime memory are described. These
are the 64-item wave issued over a multi-cycle cadence, in-order issue per
wave with standby while memory operations are outstanding, and launch-time
writes of index offsets into registers. Its double-clocked register files do
not apply here.

The ports, the instruction set, the registers and the outcome of every
meeting of requests are given in the interface specification
(doc/interface.rst). This document gives the structure behind them.

The block is implemented flat as one sign-off level, ``sequencer``. The
outline change that follows base closure is signed off as
``sequencer_reduced``.

2 Units
=======

The table lists the modules of each unit. Each module is one file under
rtl/.

=====================  =============================  ==========================================================
Unit                   Modules                        Contents
=====================  =============================  ==========================================================
Wave launch            wave_launch                    two-entry launch queue, slot allocation, SGPR 0 write
                                                      request, wave-end report
Fetch and instruction  fetch_unit,                    fetch arbiter, in-order tag queue with cancel bits,
buffers                instruction_buffer,            in-flight counts, 8 buffer macros, per-SIMD refill
                       refill_scheduler,              reads, per-wave window, base line and even and odd
                       wave_state, wave_slot          word registers
Issue arbiter          issue_arbiter                  head decode and readiness for the next SIMD, age
                                                      matrix per SIMD, five oldest-first selects, credit
                                                      counters, dispatch and packet registers
Scalar unit            sgpr_file, scalar_alu,         4 SGPR bank macros on a fixed schedule, bypass, 64-bit
                       branch_unit, scalar_memory     ALU, branch resolution, scalar-cache requests and return
                                                      buffers
Register ring          register_ring                  ring node on ``ring_clk``, request and acknowledge
                                                      crossing, control, status and counter registers
Common                 sequencer_pkg, reset_control,  constants and decode, reset synchronizers, wrappers of
                       synchronizer, reset_sync,      the library's clock gate and of the macros
                       clock_gate, clock_mux,
                       ib_ram, sgpr_bank
=====================  =============================  ==========================================================

``WAVE_SLOTS`` (W) is the sizing parameter. Words per wave in the
instruction buffer are 2 floor(64 / W), and SGPRs per wave are
floor(128 / W). The delivered block has W = 8, the value in the accepted
range whose synthesized size comes nearest the planned 50,000 cells (section
9).

3 Issue Pipeline
================

3.1 Stages
----------

A slot of SIMD k that starts at cycle n runs through the stages below. E(c)
denotes the clock edge at the end of cycle c. A macro operation "at E(c)" is
sampled by the macro at that edge; read data is valid during cycle c + 1.

=======  ==========  ====================================================================
Cycle    Stage       Work
=======  ==========  ====================================================================
n - 1    Ready       readiness of SIMD k's waves for each issue type, registered at E(n-1)
n        Select      for each type, the oldest ready wave with a credit; credits updated;
                     winners registered at E(n)
n + 1    Dispatch    winners' heads muxed; VMEM, LDS and EXPORT packets registered at
                     E(n+1); counters raised; SALU source 0 read at E(n+1); branch
                     condition and target registered
n + 2    Read 1      SALU source 1 read at E(n+2); launch write at E(n+2); branch
                     redirect applied at E(n+2)
n + 3    Read 2      VALU operand 0 read at E(n+3); scalar-load first register written
n + 4    Execute     64-bit ALU; result, SCC and exec registered at E(n+4); VALU operand
                     1 read at E(n+4); scalar-load second register written; scalar-load
                     address queued
n + 5    Write       ALU result written at E(n+5); SIMD packet registered at E(n+5)
n + 6    Out         SIMD packet at the port
=======  ==========  ====================================================================

Each bank therefore takes its four reads at E(n+1) to E(n+4) and its four
writes (launch, first load register, second load register, ALU result) at
E(n+2) to E(n+5) of its own SIMD's slots. These windows tile time without
overlap: at every edge each bank has exactly one read and one write.

3.2 Bypass
----------

A wave may issue again in its SIMD's next slot, at n + 4. Its source 0 read
at E(n+5) meets the ALU write of the same edge and returns the old value, so
each bank holds the address and data of its last ALU write, and a source
read that matches that address takes the held data. Source 1 at E(n+6) and
the VALU operands at E(n+7) and E(n+8) read the bank after the write. SCC
and exec, registered at E(n+4), are seen by the dispatch of the next slot at
n + 5.

Launch writes go to a slot that holds no wave, and scalar-load writes are
followed by a fall of the wave's LDS/scalar-memory count at the edge of the
last write. A WAIT that depends on the load is selected no earlier than the
next slot, so neither write needs a bypass.

3.3 Readiness and Select
------------------------

Readiness is computed one cycle ahead for the SIMD that will be current, so
the select sees only registered readiness, the credit counters and the age
matrix. The arbiter decodes the heads of that SIMD's slots itself, one
decoder serving the four SIMDs in turn. For each slot it takes the word of
the head's parity, the wave's three counters, its head-valid flag and its
VALU hazard flag, and registers the readiness for each type together with
the branch, scalar-load and END flags of the head. Counter changes that
arrive in cycle n - 1 are seen one slot later, which only delays an issue.

At dispatch each winner is told the type it won, with the branch flag of
the export winner and the scalar-load and END flags of the scalar winner.
The wave updates its counters and status from these, so it holds no decoded
head of its own.

Age is kept as a W x W matrix per SIMD. Bit (j, i) is set when wave j was
launched before wave i. The winner of a type is the candidate i for which no
older candidate j exists. At most one wave of a SIMD holds a given head, so a
wave wins at most one type.

The credit counters add the credit inputs directly, without an input
register, so that a credit returned in cycle n + 7 is used by the select in
n + 8. Each SIMD port then needs two credits for one VALU issue per slot.
Completion strobes are registered before they lower a counter.

3.4 VGPR Hazard
---------------

A VMEM, LDS or EXPORT instruction reads VGPRs that an older VALU instruction
of the same wave may still be writing. Each SIMD keeps a queue of the wave
slots of its VALU packets that it has not yet started, in select order. A
credit pulse pops the oldest entry, lowers that wave's count of unstarted
VALU packets and loads its countdown with the VGPR write latency. A VMEM,
LDS or EXPORT head is ready only with no unstarted VALU packet and the
countdown at zero, so its packet reaches the port no earlier than 8 cycles
after the credit pulse. Other waves fill those slots.

4 Wave State
============

4.1 Per Wave
------------

Each wave slot (module ``wave_slot``) holds the state in the table below.
The wave has no PC register. The head's word address is the base line plus
the head's line offset, with the head parity as its lowest bit. The groups
marked gated are clocked through their own clock gate, enabled only when the
group loads.

============================  =========  =======================================================
State                         Gated      Contents
============================  =========  =======================================================
Status                        no         empty, active, or standby after END; branch pending
Window                        yes        head parity, head line offset, head row, base row,
                                         lines requested, lines returned
Base line                     yes        line address of the window's first line (44 bits)
Even word                     yes        the wave's word from the even macro, and its valid bit
Odd word                      yes        the wave's word from the odd macro, and its valid bit
Exec mask                     yes        64 bits, a nonzero flag, and a full flag that stands for
                                         all ones from launch until the first exec write
SCC                           no         1 bit
Counters                      no         vector memory (6 bits), LDS/scalar memory (4), export (3)
VALU hazard                   no         unstarted VALU packets, countdown
============================  =========  =======================================================

4.2 Even and Odd Words
----------------------

A wave issues only its head. The head and the word after it have opposite
parity, so each wave holds one register for an even word and one for an odd
word, and the head parity says which of them is the head. Each register
loads from its SIMD's fill bus of the same parity. When the head issues, the
head parity flips at E(n+1), the other register becomes the head, and the
consumed register is free for the word after it. After a branch the head
waits for the resolution at E(n+2).

Each SIMD's two buffer macros hold its even and odd words, and each can
serve one read per cycle. A wave wants the head and the word after it on the
state that the cycle's issue or branch resolution leaves. Each macro's read
data reaches the waves of its SIMD on a fill bus, one word a cycle. In a
cycle in which no read lands, the bus carries the same half of the line
being written into the buffer, and the line's wave loads a wanted word from
it, so a launch, a line return or a branch out of the window often needs no
read. Every other wanted word is read once its line is in the buffer, and a
refill scheduler for each macro picks one wave of its SIMD every cycle by
the ranks of the interface specification (section 5.1). The word after an
odd head is the first word of the next row, so each wave gives each
scheduler the row of the word it asks for. The read data is written into the
register of its parity at the following edge.

Ranks 0 and 1 are never late. Take one macro and a select in cycle n. At the
dispatch E(n+1) at most one read of the previous slot is still owed, for a
wave that the select took again or for one whose head's line was written at
E(n), and it is the only rank 0 read of that cycle. That wave's next read
falls on the other macro, since consecutive words alternate parity. Every
other winner adds at most one read of rank 0 or 1 to this macro: the word
after its new head from E(n+1), or for a branch the word after it at E(n+1),
the word after the fall-through from E(n+2) or one target word from E(n+2).
A wave that did not advance since the previous dispatch is selected only
when it holds the word after its head, loads it at E(n-1), or that word's
line is written at E(n) and loads then or is written later, so its dispatch
adds no read of the previous slot. The readiness looks ahead to a line at
the cache port for this, since a read asked at E(n-1) takes the fill bus at
E(n). A read is released once its line is in the buffer, and the block
writes one line per cycle, so after E(n+1) at most one of these reads is
released in each cycle. The reads keep rank 1, or rank 0 at E(n+5), from
their release, so the scheduler serves one of them in every cycle while any
is pending. At most five of them thus fall in the five cycles E(n+1) to
E(n+5), no more than k in the last k cycles, and all are done by E(n+5). A
read done at E(n+5) is the single owed read of the next slot. A head still
missing when a branch resolves not taken at E(n+2) was not released by
E(n+1), would be one read too many, and takes rank 3. A branch whose
dispatch read this macro gives its target word here rank 2, since that read
already took the branch's share of the cycles.

Each wave keeps six flags for the ranks: advanced since the SIMD's last
dispatch, a head still owed, target words still owed, inside the target's
window (from the jump to the SIMD's next dispatch), and the macro that a
branch's dispatch read (one flag for each parity, held until the next
branch). The same advanced flag exempts the wave from the wait for the word
after its head.

4.3 Window
----------

A wave's part of the buffer is a circular window of L = floor(64 / W) lines
(rows slot x L to slot x L + L - 1 of both macros). A line is fetched when
fewer than one line beyond the head's line has been requested. When all L
lines are requested, the oldest line is dropped to make room, but only once it
has returned and lies behind the head's line. A loop of up to L - 1 lines
(14 instructions at W = 8) therefore stays in the window, and its backward
branch hits without a refetch.

The base line changes on a launch, on a branch out of the window and on a
drop. These never meet in one wave, so the base line takes one of three
inputs with no priority.

A taken branch whose target line is within the requested lines moves the head
there. Any other taken branch resets the window to the target line, and the
wave's fetches in flight are cancelled.

5 Fetch
=======

The fetch arbiter picks one wave per cycle, in round-robin order over the
waves that need a line, while fewer than 16 requests are in flight and no
drain is under way. The line is reserved in the wave's window when it is
picked, and its tag (wave, row, cancel bit) joins an in-order queue of 16
entries. Cancels come from an END at dispatch and from a branch out of the
window at its resolution, at most one of each per cycle, and each queued tag
compares its wave with both. A cancel sets the cancel bit of every queued tag of the wave,
including a request still waiting for ``fetch_req_ready``, which is sent all
the same. A return pops the oldest tag. It is registered and written into
both macros of the wave's SIMD at the next edge, and the wave's count of
returned lines rises at that edge, unless the tag was cancelled.

The count of requests in flight rises when a request is taken and falls when
a return is taken. Only ``cache_rst_n`` clears it. When the core reset ends
with a non-zero count, the port drains: it takes and discards returns and
sends no request until the count is zero. The scalar-cache port keeps its own
count and drain in the same way.

6 Scalar Unit
=============

6.1 Banks
---------

Each SIMD has one bank of 128 x 64 bits (``sgpr_bank``). Wave i's SGPR r is at
address i x floor(128 / W) + r. The four readers and four writers of a bank
take the fixed edges of section 3.1. The bank of SIMD k serves only SIMD k's
slots, so the four banks work in turn and one ALU serves them all.

6.2 ALU and Branches
--------------------

The 64-bit ALU executes the operations of the interface specification's
section 4.3 at n + 4. Its result, SCC and exec mask are registered at E(n+4).
For a scalar load it adds the immediate to source 0 and queues the request.

The branch unit resolves at most one branch per cycle. At dispatch it
takes the wave's SCC and exec mask and computes the condition, the target
line, and the target's word position counted from the first word of the
base line, which are registered at E(n+1). Half of that position is the
target's line distance from the base line, so the window check needs no
wide subtraction. At E(n+2) the wave either refills its head normally, moves
its head within the window, or resets the window to the target line and
cancels its fetches.

6.3 Scalar Loads
----------------

Each SIMD has a return buffer of 4 entries. An SLOAD is selected only with a
free entry, which it reserves. Requests wait in a queue of 16 in front of
the scalar-cache port. Each queued request keeps its address, its pair bit
and the buffer entry that takes its return, and the entry keeps the slot and
destination. A return moves into its SIMD's buffer. The bank writes the
oldest entry of its buffer at the two load-write edges of the next slot of
its SIMD, and the wave's count falls at the second edge.

7 Launch and Wave End
=====================

The launch queue holds two waves. Its oldest entry is placed in the lowest
empty slot of the next SIMD, in round-robin order, that has one. The write of
SGPR 0 takes the launch write edge of that SIMD's next slot. At the same edge
the wave becomes active: PC, window, head, counters, SCC and the exec mask are
set, and the wave becomes the youngest in its SIMD's age matrix.

An END moves the wave to standby and cancels its fetches. A wave in standby
with all counters at zero and no unstarted VALU packet is reported on
``launch_end_valid``, lowest wave id first, one per cycle, and its slot is
empty from the next cycle.

8 Clocks, Resets and Modes
==========================

The block has two clocks. The table gives their periods.

=========  =========  ===================  ===========================
Clock      ``func``   ``shift``            Registers
=========  =========  ===================  ===========================
core_clk   1.25 ns    10 ns                all but the ring node
ring_clk   10 ns      muxed to core_clk    ring node
=========  =========  ===================  ===========================

Uncertainty is 38 ps for setup and 8 ps for hold in both modes, with 5% OCV
on cells and nets and 10% on the macros, whose views are typical only. The
clocks are asynchronous in ``func``. In ``shift`` (``test_mode`` = 1,
``scan_en`` = 1) the wrapper ``clock_mux`` clocks the ring node from
``core_clk``, so every chain shifts on one clock at 100 MHz.

The ring crossing is a request and acknowledge handshake through two-flop
synchronizers, with address and data held stable while the request is up.
The reset synchronizers are listed below.

====================  ==========  =====================  ========================================
Synchronized reset    Clock       Input                  Assertion and release
====================  ==========  =====================  ========================================
core reset            core_clk    core_rst_n             both synchronous
cache reset           core_clk    cache_rst_n            both synchronous
ring reset            ring node   ring_rst_n             asynchronous, released on the clock
core reset at ring    ring node   core_rst_n             asynchronous, released on the clock
====================  ==========  =====================  ========================================

The core reset asserts on a clock edge as well as releasing on one, so the
cache handshakes and the in-flight counts that depend on them are decided
on the same edge by both sides. The ring node's copy of the core reset
asserts at once, so a core reset pulse shorter than a ``ring_clk`` period
still ends a ring access with the error reply. All other flip-flops take
their synchronized reset synchronously, because the library's scan flip-flop
has no asynchronous reset. Every valid, ready and credit output is gated
with its domain's synchronized reset.

Clock gates (wrapper ``clock_gate``, the library's ICG cell) sit on each
wave slot's window, base line, even word, odd word and exec mask, and on the
entries of the launch queue, the fetch tag queue, the scalar-load request
queue and the scalar-load return buffers, and on the fetch pick registers.
Each is enabled only when its group loads, with ``scan_en`` as test enable.
Port registers are not gated, so their clock arrival stays near the tree's
mean. The exceptions are the two launch queue entries, which are the first
registers of ``launch_data``.

The tree of ``core_clk`` is built from the placement, with its targets set
from the sign-off limits. The sign-off limit on clock pin slew is 60 ps at
the typical corner, where extracted slews were 0.93 of the slow corner's
(R08), so about 64 ps at the slow corner. The tree is built to 50 ps at the
slow corner on placement estimates and held to 55 ps on global-route
estimates, which leaves about 9 ps for extraction. The table gives the
targets and how each is met.

=========================  ================  =============================================
Item                       Target (SS)       Means
=========================  ================  =============================================
Clock pin slew             50 ps placed,     leaf clusters of at most 12 sinks within
                           55 ps routed      30 um; slow pins get a larger driver, or a
                                             copy of their leaf buffer
Skew among core registers  50 ps             each clock gate drives its registers,
                                             copied for groups over 30 um or 12
                                             registers; gates balanced as the
                                             builder's sinks, the free branch offset
                                             by whole buffers, leaf drivers sized to
                                             the core's mean, early gates delayed;
                                             nets above the leaves at double spacing
                                             on M4 to M7
Insertion delay            450 ps            BUFx8 leaf buffers, BUFx4 and BUFx8 in the
                                             tree, BUFx16f at each root, wires
                                             estimated on M5
Ring node in ``shift``     the core's mean   mux input hung on the built tree
                           arrival, 0 to
                           +8 ps late
=========================  ================  =============================================

The tree and hold recovery of release 1.1 has the targets below at both
levels, beside the sign-off limits, which stay as they are. Release 1.0.1
is the starting point (R15 and R18, read in R21).

=========================  ================  ==================  =========================
Item                       Release 1.0.1     Target              Where it is judged
=========================  ================  ==================  =========================
Skew, core registers, SS   94.1 / 92.0 ps    at most 50 ps       tree report, extracted
Hold buffers, all stages   4,490 / 4,773     at most 2,000       ``make tree-count``
Standard-cell area         12,497 / 12,524   at most 12,250 /    sign-off ``cell_area_um2``
                           um2               12,280 um2
Power, TT, workload        30.80 / 30.85 mW  at most 30.0 mW     sign-off ``power_mw``
Clock routing rule         none              double spacing      the flow's tree stage
                                             above the leaves
Hold, every mode, corner   +1.5 / +2.7 ps    at least +3 ps      sign-off ``hold_slack_ns``
=========================  ================  ==================  =========================

The skew target is 4% of the period. A register clocked late on the tree
needs that lateness as data delay from a port whose minimum input delay is
0, and in R15 those D pins took 1,693 hold buffers, so half the skew takes
a share of them away. The hold buffer target is less than half of R15's,
which the shift links that the stitch split (R21) and the port D pins
account for. The area target takes 247 um2 from R15's, less than the 872
um2 that its BUFx16f tree buffers held, and the power target takes 0.8 mW
from its 30.80 mW, against 8.6 mW in the tree buffers. The hold target
leaves 3 ps for the difference between the flow's and sign-off's
extraction at FF. The insertion target keeps the 5% derates on the
unshared part of the tree near 20 ps.

Each clock gate drives its registers' clock pins directly, with no tree
below it, so that its output is a leaf net. Release 1.0.1 let the builder
build a subtree below each gate, whose top buffer it takes from its root
buffer: 2,720 of its 2,732 tree buffers were BUFx16f (872 um2), and the
routing rule on the gated subtrees' top nets made detailed routing four
times slower (R21, R22). A gate whose registers spread over more than
30 um (the sum of their spans in x and y) or number more than 12 gets a
copy (same enable, test enable and clock) for each group of them, found by
k-means on their places, with at least 4 registers a group; a group that
k-means leaves larger than 14 is split again. Each gate is an ICGx4, moved
to the centroid of its registers before the tree is built. The gated
registers are held off the gates' outputs while the tree is built, so that
the builder balances the gates' clock pins as sinks against the free
registers, and are connected again afterwards; they then land one gate
delay after the free registers, 20 to 60 ps at SS by load. The timer's
graph is built again after each change of connections in that stage,
because pins connected again after the builder ran read no slew and keep
their old arrival until then. Gate outputs over the slew target are mended
first (next gate size). The free registers' branch, the highest tree net
above them with no gate below it, then takes a BUFx16f ahead of its driver
while that brings the free and gated means closer, about 25 ps a buffer.
Every cell that drives register clock pins only, a gate or a leaf buffer of
the core tree, is then sized one step a round, up to five rounds, towards
the mean of all core registers, while its registers land more than 5 ps
off it: gates among ICGx1, ICGx2, ICGx3, ICGx4, ICGx5 and ICGx8DC, leaf
buffers among BUFx4, BUFx6f, BUFx8, BUFx12 and BUFx16f. A smaller size that
puts a clock pin over 50 ps is taken back and kept. Every clock net that
drives no register, latch or macro clock pin, which is every net above the
leaves, routes at twice the minimum spacing, to cut its coupling and its
delay's spread after routing, and on M4 to M7, where its wires are
estimated; a net of R15's tree left on all layers took 58.8 ps of wire delay
where the estimate had 31.9 ps (R21). The leaf nets keep M2 to M7 for their
pins on M1. The builder's own rule, applied to the gated subtrees' top
nets while their buffers stood in clusters, made those parts of the die 10
to 40 times slower to route (R12), so the rule is set by the flow after
the tree, on the nets above the leaves.

The 12 macros are kept off the tree while it is built and are then clocked each by a BUFx12 of its own at its clock pins, fed from
the core tree net nearest those pins whose arrival lands the pins 20 ps
before the core's mean arrival. A macro whose pins still land more than
15 ps after that target is hung again on the nearest net earlier by its
miss.

In ``shift`` the ring node's registers exchange data with core registers
and the ports, whose budgets count from the core's mean arrival. The mux
input ``u_ring_clock_mux.u_clock_select/B1`` is therefore kept off the tree
while it is built, so that the tree builder does not balance it with delay
buffers, and is then connected to the core tree net nearest to it whose
arrival, plus the mux and the ring node's subtree, lands the ring node on
the core's mean arrival. Delay buffers (BUFx2) beside the mux make up any
shortfall of more than 8 ps. In ``func`` the mux passes ``ring_clk`` and the
connection carries no clock.

The stage reads that landing on estimated wires. In R23 it read the ring
node 12.5 ps after the core's mean, and sign-off on the extracted route
measured 42 ps at SS and 30 ps at FF: the estimate put the core registers
43 ps later than the route does (a mean of 387.9 ps in the stage, 345 ps at
sign-off) and the ring node's path only 13 ps later, so the window of the
table above is missed (review row DR33). The ECOs on the routed
databases of both outlines therefore read the ``shift`` constraints too,
each in a session of its own on the extracted parasitics, and each endpoint under its hold margin in
``shift`` takes BUFx2s ahead of it until its earliest data arrival at FF has
grown to 12 ps of slack on the ECO's reading. That is the ECO's 6 ps plus
4.6 ps, by which the ECO's session (both corners at once, so another
reference register for the port budgets) read R23's worst ``shift`` path
above sign-off (one corner per session). In R23 these were the ring node's D pins fed from
the ``ring_in`` ports (55 under 0 at FF, worst -25.3 ps), whose budgets
count from the core's mean while the ring node's clock lands later; in
``func`` those paths run on ``ring_clk`` with a 4 ns budget in 10 ns.

Hold is repaired after the tree to 8 ps and at global route to 5 ps at
every corner, with repair bounded at 7% of the cells in buffers (about
5,600, the most that repair could place to any effect in R08) and one
BUFx2 put before each endpoint it leaves under 5 ps. Hold repair after the
tree and at global route may use the library's delay cell HB4xp67, which
the platform keeps from every other repair. The ECOs on the routed
databases and the reduced outline's repairs keep the platform's list and
repair hold with BUFx2, because a weak cell inserted after routing once
failed slew there. The ECOs on the routed databases of both outlines
split any net whose loads stay over 288 ps of slew (90% of the Libraries' 320 ps) after the
platform's slew repair: the loads more than 20 um from the driver move
behind a BUFx4f at their centroid. The platform's repair times the slew on
the extracted wires but plans its buffers on its own estimate, and in R23 it
left a BUFx6f 52 to 68 um from 22 of its loads at 324 ps. At FF it gives about 29 ps into a small load against 11 ps
for a BUFx2, in 1.4 times the area. In R15, D pins fed from input ports
took 1,693 of the 4,490 hold buffers, about three each, because their
minimum input delay of 0 counts from the clock of a reference register
whose path shares only the root with theirs, so the 5% derates act on the
whole insertion delay of both.

The builder hangs the clock gates at depths 8 to 10 of the free tree, so
in R15 gated groups landed up to 50 ps apart at SS while the registers of
each group stayed within a few ps (R21). Once every other change to the
tree is in (macro buffers, ring node, slow clock pins), the leaf drivers
are sized for two more rounds, and a gate whose registers still land more
than 12 ps before the core registers' mean arrival takes a BUFx2 ahead of
its clock pin, up to three, with the mean taken again each round. A BUFx2
there moves its group about 18 to 25 ps at SS. Moving gates to other free
tree nets was tried in R22 and helped little.

Scan uses 8 chains balanced within 1%, stitched by placement after global
placement. The library's scan flip-flop has only an inverted output, so
chains invert. The eight reset synchronizer flip-flops stay out of the
chains. ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are
ports of the RTL.

After the tree is built, each chain is ordered again within its runs of
core registers: a link stays on the leaf net of the register before it
while any register of that leaf is left, then goes to the nearest register
below the lowest clock branch that the two share at the same height above
their leaves, then to the nearest.
Chain membership and lengths, both ends of each chain, every lockup latch
with its two neighbours, the ring node's run and every segment (a run of
registers where each feeds only the next one's D) stay as the stitch of
placement left them. The placement's order is kept in
``scan_chains_place.tsv`` and the final one in ``scan_chains.tsv``. In
R15, whose chains were stitched against the RTL's 228 gates before the
tree copied them, links between two gates or two copies of one gate were
12% of the links and 82% of the negative SI endpoints after the tree
(R21); a link on one leaf has no skew.

Within a chain the registers of one clock root stay together, and every
chain ends on core registers, so every ``scan_out`` is driven from
``core_clk`` in both modes through a BUFx4 of its own. A lockup latch (DLLx1, transparent low) stands at each change of
root, on the clock of the run before it. A chain that holds ring node
registers starts on one core register, so that ``scan_in`` meets a
register of its own clock, then takes the ring node's run between two
lockup latches and ends on the rest of the core's registers. A latch at
the head of such a chain missed hold against ``scan_in`` on either clock:
on the ring node's it cut hold between the clocks (R13), and on
``core_clk`` it hung on a late leaf and missed by 64 ps (R14).

9 Size and Floorplan
====================

9.1 Size
--------

The table gives the synthesized size at each accepted value of
``WAVE_SLOTS``, from a flat mapping of the RTL of the area round onto the
library's LVT cells (12 macros included, buffers excluded). The flow's own
synthesis of the delivered block at W = 8 (commit ee0ae56, run R30) gives
73,094 cells including buffers, 15,817 flip-flops and 228 clock gates, in
13,297 um2 with the macros, and 43.3% of the L at the floorplan.

==========  ========  ===========  ============
W           Cells     Flip-flops   Clock gates
==========  ========  ===========  ============
8           52,350    15,512       228
9           56,286    16,653       248
10          60,761    17,782       268
11          64,427    18,915       288
12          69,004    20,052       308
==========  ========  ===========  ============

W = 8 comes nearest the planned 50,000 cells, and the block is 5% over that
estimate there. Most of the size is per-wave state held in flip-flops (two
instruction words, the exec mask, the window and its base line, the
counters), and all of it serves the function.

9.2 Outline
-----------

The outline is an L in a box of width W_box and height H with W_box = 1.6 H.
The notch is the north-east corner, 0.35 W_box by 0.40 H. Cells and rows
keep a margin of 1.08 um (four rows) from every edge, the notch edges
included, so the L core is 1.376 H^2 - 5.616 H + 4.67 um2.

After the scan swap, standard cells take 10,954 um2 and the 12 macros
2,996 um2. A starting utilization of 42% then needs an L core of 33,214 um2
and H = 157.4 um. H is rounded to a multiple of 2.4 um, so that the 8% strip
of the outline change is a whole number of 0.192 um steps, the common pitch
of M4 and M6. The table gives the result.

=============================  ===============================
Quantity                       Value
=============================  ===============================
Box                            253.44 x 158.4 um
Notch                          88.704 x 63.36 um, from (164.736, 95.04)
L core (rows)                  33,606 um2
Utilization at the floorplan   41.4%
Strip of the outline change    12.672 um (66 x 0.192 um)
South keep-out                 17.672 um
=============================  ===============================

The notch holds the shared caches, so it has no row, cell, wire, strap or
fill of the block. It carries a hard placement blockage and routing
blockages on M1 to M9.

9.3 Macros
----------

The 8 buffer macros stand along the north edge of the north-west arm in four
mirrored pairs, one pair per SIMD with simd0 westmost. The west macro of a
pair is mirrored (MY), so the pins of both face a 10 um channel between
them. The 4 SGPR banks stand at the south centre in two mirrored pairs, 19.44
um above the south edge and clear of the keep-out, with a 24 um gap for the
scalar ALU and bypass between the pairs. Every macro lies on the row and
site grid, with its M4 pins on track. The outline change moves the banks up
by 8.64 um (section 9.6).

9.4 Pins
--------

Pins are placed by script on tracks, at a fixed order and pitch. The table
gives the pattern.

===========================  =============  ===========  ==================================
Group                        Edge           Layers       Pitch
===========================  =============  ===========  ==================================
simd0 to simd3               south          M5           0.24 um, each group centred on
                                                         its quarter of the edge
scache                       notch floor    M5           0.24 um
fetch                        notch wall     M4, M6       0.192 um, layers alternating
vmem, lds, export            east           M4, M6       0.16 um, layers alternating
launch, done, ring, clocks,  west           M4, M6       0.192 um, layers alternating
resets, test
===========================  =============  ===========  ==================================

No west or east pin and no macro lies within the south keep-out, so the
outline change moves no pin but the south pins.

9.5 Power Grid
--------------

M1 and M2 carry the rails along the rows. M5 and M6 carry straps at a 5.4 um
pitch, joined to the macros' M4 supply pins. M7 straps stand at 10.8 um, and
M8 and M9 straps, 1.6 um wide, at 10.8 um. The M9 straps are the block's
supply pins. Nothing of the grid enters the notch.

9.6 Reduced Outline
-------------------

After base closure the SIMD row of the compute unit takes a strip of
12.672 um (0.08 H) along the whole south edge. The block is then built again
from the base's final database with its netlist frozen. The rows of the
strip are removed, the SGPR banks move up, the cells of the south band are
placed again in the kept rows, and only buffering, sizing and Vt swaps
follow. The table gives the reduced figures beside the base ones.

=============================  ===========================  ================================
Quantity                       Base                         Reduced
=============================  ===========================  ================================
Box                            253.44 x 158.4 um            253.44 x 145.728 um
Die, in the base frame         (0, 0) to (253.44, 158.4)    (0, 12.672) to (253.44, 158.4)
Notch                          88.704 x 63.36 um, from      unchanged
                               (164.736, 95.04)
L outline                      34,524.6 um2                 31,313.0 um2
First row                      y = 1.08 um                  y = 13.77 um (base row 47)
SGPR banks                     y = 19.44 to 53.04 um        y = 28.08 to 61.68 um
L core (rows)                  33,606 um2                   30,418 um2
Utilization                    41.4% at the floorplan       51.5% of the L core once the
                                                            band is placed again, before
                                                            repair (R18)
=============================  ===========================  ================================

The reduced die is 253.44 x 145.728 um = 36,933.30432 um2. Its goal is
that area rounded up at the second decimal, at most 36,933.31 um2, so that
this box meets it and any larger outline, even by one 0.192 um step of
either side (27.98 um2 more at the least), fails it. Rounded down, as the goal
first stood (36,933.3 um2), it was 0.004 um2 under the box it was meant to
pass.

The strip is 46.93 rows of 0.27 um, so the new edge does not fall on a row
boundary. Every kept row stays at its base place and orientation, and the
first row is the lowest base row that keeps at least the base margin of
1.08 um from the new edge. That is base row 47 at y = 13.77 um, 1.098 um
above the edge, and rows 0 to 46 are removed. No row moves (the rows
beside the SGPR banks are only cut again around them), so the M1 and M2
rails, the straps above the first row and every routing track keep their
base places. The strip is 264 M4
tracks and 198 M6 tracks, so the new edge also keeps the base edge's track
phase on both pin layers.

Below the SGPR banks the strip leaves 4.59 um of rows between the first
row and the banks' halo, against 17.28 um in the base. Moved up by the row
shift and then to the nearest free site, the strip's cells (the SIMD packet registers and
their logic) packed those rows to about twice their base density, and the
nets that pass below the banks were routed at about twice their length on
M2 and M3, which cost 196 ps of setup slack after detailed routing (run
R17). So the outline change does two things to the placement:

- The four SGPR banks move up by 8.64 um, the smallest shift that is a whole
  number of rows (32) and of M4 tracks (45), so that each bank stays on the
  row grid with its M4 pins on track. The rows below them then keep
  13.23 um. The rows from the banks' old lower halo to their new upper halo
  are cut again around the banks' new places. Cells in the banks' new
  places move to the nearest free site, taps there go, and the banks' nets
  are routed again.
- The south band, every placed cell below y = 45 um in the base frame, is
  pressed into the kept rows below that height: a cell at height y moves to
  13.77 + (y - 1.08) x (45 - 13.77 - h) / (45 - 1.08 - h) um, where h is its
  height, and in the columns of the banks the band ends at the banks' halo
  (1.08 um below the bank) before and after the move. Every cell keeps its
  x and its order from south to north, so the base placement, the clock
  tree's leaves and the SIMD packet registers along their pins keep their
  arrangement at about 0.7 of the band's base height. The legalizer then
  moves each cell to the nearest free site.

The nets of every moved cell and of the banks lose their wires and are
routed again. Every other cell and wire keeps its base place.

The reduced database and its DEF keep the base frame. The die runs from
(0, 12.672) to (253.44, 158.4) um, and every pin on the north, east, west and
notch edges keeps its base coordinates. The south pins keep their x, their
order, layer M5 and pitch of 0.24 um, and lie 12.672 um higher than in the
base. The LEF abstract is 253.44 by 145.728 um with ORIGIN 0 -12.672, so its
placement point is the south-west corner of the reduced box, and its shapes
are the base frame's less the strip in y.

The integrator places the reduced block at the base block's placement point
moved 12.672 um along the block's own y axis, in the base's orientation (at
R0, the base point plus (0, 12.672) um). Every kept pin then lies where the
base pin lay, the notch and its caches are unchanged, and the south edge
meets the grown SIMD row. The SIMD issue ports of the four SIMDs move up by
the same 12.672 um, and their pins keep the base's x positions. No other
partner sees a change.

The supply bumps belong to the compute unit and stay where they are. With
the frame kept, each feed point keeps its coordinates. The VDD bumps are
centred at y = 25, 75 and 125 um and the VSS bumps at y = 50, 100 and 150 um,
50 um apart in x, and each 16 um bump feeds the M9 straps of its net under
it at three points a strap. The lowest VDD bumps span y = 17 to 33 um, above
the first row, so the strip held no bump, and the reduced grid is fed at the
same 54 VDD and 48 VSS points as the base. The M9 straps keep their x
positions and end at the first row. The static drop of the reduced block is
judged against the same limit of 2.5% per rail.

10 Timing Budgets
=================

At the slow corner the period of 1,250 ps leaves about 1,060 ps of logic
after 38 ps of setup uncertainty, 5% derates and the flip-flop overheads. A
macro read costs about 240 ps with its 10% derate. The table gives each
port's internal budget, the period less the external delay and the setup
uncertainty.

===================================  ================  ================
Ports                                External delay    Internal budget
===================================  ================  ================
``simd*``                            450 ps            762 ps
``fetch_*``, ``scache_*``            500 ps            712 ps
``vmem_*``, ``lds_*``, ``export_*``  550 ps            662 ps
``done_*``                           600 ps            612 ps
``launch_*``                         650 ps            562 ps
``ring_in_*``, ``ring_out_*``        4,000 ps          5,962 ps
===================================  ================  ================

Every output is a register and every wide input is registered first, so each
budget holds one wire and one or two gates.

Setup is repaired to a margin of 20 ps at every stage before routing. In
R08 the worst setup slack was +0.9 ps on global-route estimates and
-14.4 ps after extraction, a loss of 15.3 ps, to which 5 ps is added for
the spread between runs. Hold keeps the margins of section 8, since R08
lost 3.8 ps of hold between global route (+5 ps) and extraction (+1.2 ps at
the fast corner). Slew and capacitance are repaired to 20% below the
Liberty limits (256 ps against the 320 ps limit), since R08, repaired to
the limit itself, had 169 pins over 320 ps after extraction. Placed timing at the slow
corner, with scan flip-flops, clock gates, derates and uncertainty in, must
come within 5% of the period (-62 ps) before routing starts. LVT is the base
threshold voltage, and SLVT is held to 25% of the cells.

11 Verification
===============

The testbench is self-checking and written from the interface
specification. A transaction-level reference model (model/sequencer_model.sv)
holds each wave's architectural state, runs its program in order, and
predicts every packet, request, wave end and register reply, which the
bench compares per wave at the ports. The bench has 12 runs, listed in
design.json. The workload run keeps every SIMD supplied with ready waves of
all five issue types and prints the issue rate of each type over its steady
window, and its activity gives the power figures. On two SIMDs its waves
loop over all five types and issue in consecutive slots while a
straight-line wave of the same SIMD brings lines in. The ready_slots run
gives the oldest wave of each SIMD a loop of VALUs inside its window while
the other waves run straight-line memory and export code, and fails when a
loop instruction is selected later than the earliest slot of interface
sections 5.1 and 5.4 that its credits allow, or when a younger wave takes
its type in that slot. It runs seven passes. In the first, the oldest wave
starts with a taken branch to an odd word, and the next wave runs a loop
of VMEMs that falls into step with it, so that both ask for words of one
parity in the same cycles, and is checked in the same way. In the second,
each slot in turn is left free beside parked waves and takes waves whose
first VALU is on an odd or an even word, with lines returning 1 to 4
cycles after each request, and each first VALU must be selected in the
first slot at least 3 cycles after its line returned. The third has the
VALU loop alone beside seven straight-line waves. The fourth runs straight-line VALU and export waves
in all but the three youngest slots of each SIMD, whose lines return 21 to
48 cycles after each request, and loops of VMEMs, LDSs and VMEMs from an
odd word in those three slots. The oldest loop of each type on each SIMD is
checked as the VALU loop is. The fifth draws the same shape four times from
fixed seeds, with two or three VMEM or LDS loops of random length and
start, and lines returning 4 to 52 cycles after each request. The sixth
has the fourth pass's shape with loops of VMEMs, VMEMs and LDSs from an
even word and lines returning 12 to 15 cycles after each request, so that
straight-line waves that skipped a slot issue beside loops that issue in
consecutive slots, and the LDS loop is in the youngest slot, which loses
every tie of a lowest-slot-first order. It runs from two fixed seeds, the
second of which selects a straight-line wave while the word after its head
is being written. The seventh runs five loops on
each SIMD that fall into step on one word parity, in sets that make the
youngest loops branch or skip a slot while a read is still owed, and
checks that every VALU, VMEM and LDS that follows one of the same wave
in the previous slot is selected 4 cycles later unless an older wave,
a credit, a counter or the VGPR rule holds it. ``make
bench-slots12`` builds the bench with the block and the model at 12 slots
and runs ready_slots and the workload. The fetch_cancel run also takes, in each
slot in turn, a wave whose taken branch out of its window resolves in the
cycle in which a line of its old window is written, over a range of fixed
line latencies, and the model fails any word of that line that issues.

The project's own scripts cover what the sign-off command does not measure:
a four-state reset simulation in Icarus on the synthesized netlist and on
each level's final netlist with ``scan_en`` and ``test_mode`` at 0, where
every valid, ready and credit output must be known through and after reset
(tests/reset_x; ``scan_out`` carries chain data and is not judged), a shift through
every scan chain (tests/scan_shift), the SLVT share (flow/scripts/check_vt.tcl),
clock insertion and skew (flow/scripts/check_clocks.tcl), and the floorplan,
pin and scan targets of the placed design (flow/scripts/check_floorplan.tcl).
