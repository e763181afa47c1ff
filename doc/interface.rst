.. ==========================================================================
.. interface.rst : ports, protocols and registers of the sequencer
.. ==========================================================================

=================================
Wave Sequencer Interface
=================================

1 Overview
==========

The sequencer block is the wavefront sequencer and scalar unit of one GPU
compute unit. It takes waves from the workgroup dispatcher, fetches their
instructions, issues up to five instructions per cycle to the four SIMDs and
to the vector-memory, LDS and export units, and executes scalar instructions
itself. This document gives everything that is seen at the ports and in the
ring-visible registers. Internal structure is in the specification.

Sizes follow the parameter ``WAVE_SLOTS`` (W, 8 in the delivered block, 8 to
12 accepted). The derived sizes are given in the table below.

==========================  ======================  =========  =========  =========
Quantity                    Rule                    W = 8      W = 10     W = 12
==========================  ======================  =========  =========  =========
Waves in the block          4 W                     32         40         48
Scalar registers per wave   floor(128 / W)          16         12         10
Buffer lines per wave       floor(64 / W)           8          6          5
Buffer words per wave       2 floor(64 / W)         16         12         10
==========================  ======================  =========  =========  =========

A wave is named by a 6-bit wave id, ``{simd[1:0], slot[3:0]}``, where slot
runs from 0 to W - 1.

2 Clocks, Resets and Cycle Numbering
=====================================

2.1 Clocks
----------

The block has two clocks. Every port except the ring ports is synchronous to
``core_clk``. The ring ports are synchronous to ``ring_clk``.

=========  ===========  ===========  ================================
Clock      ``func``     ``shift``    Ports
=========  ===========  ===========  ================================
core_clk   1.25 ns      10 ns        all but ``ring_in_*``, ``ring_out_*``
ring_clk   10 ns        not used     ``ring_in_*``, ``ring_out_*``
=========  ===========  ===========  ================================

The two clocks are asynchronous in ``func``. In ``shift`` (``test_mode`` = 1)
the ring node is clocked from ``core_clk``.

2.2 Slots
---------

Cycles of ``core_clk`` are counted from the first cycle after the core reset
is released inside the block (section 2.3). SIMD k owns every cycle n with
n mod 4 = k. Such a cycle is the start of a slot of SIMD k. Only SIMD k's
waves can be selected in its cycles.

2.3 Resets
----------

The table lists the reset inputs. All are active low and may be asserted at
any time, with no relation to either clock.

=============  ===============================================================
Port           Resets
=============  ===============================================================
core_rst_n     every ``core_clk`` register of the block except the in-flight
               counts of the two cache ports
ring_rst_n     the ring node
cache_rst_n    the in-flight counts of the instruction-fetch and scalar-cache
               ports
=============  ===============================================================

Each reset passes through two flip-flops of its own clock before it acts.
Assertion and release of ``core_rst_n`` and ``cache_rst_n`` are both
synchronous to ``core_clk``, so the block enters and leaves reset on a clock
edge. Assertion of ``ring_rst_n`` is asynchronous and its release synchronous
to ``ring_clk``. A reset pulse must last at least 3 cycles of its clock.

The partners share resets as the table below states. A partner that shares
``core_rst_n`` must also pass it through two ``core_clk`` flip-flops, so that
both sides of each port enter reset on the same edge.

==============================================  ===============================
Partner                                         Reset
==============================================  ===============================
SIMDs 0 to 3                                    core_rst_n
Vector-memory, LDS and export units             core_rst_n
Instruction cache and scalar data cache         cache_rst_n (shared by two
                                                compute units)
Workgroup dispatcher                            its own reset
Ring master and the other ring nodes            ring_rst_n
==============================================  ===============================

``cache_rst_n`` may be asserted only while ``core_rst_n`` is asserted. At
power-up all three resets are asserted together.

**Core reset alone.** Every wave ends without a wave-end report. The launch
queue, the issue credits, the wait counters and the ring-visible registers
return to their reset values. The synchronized core reset gates every valid,
ready and credit output of the ``core_clk`` ports low in the same cycle in
which the logic behind it is reset, so no transfer completes on an edge at
which either side is in reset. The in-flight counts of the fetch and
scalar-cache ports are kept. After the reset, the block accepts and discards
as many returns as each count shows before it sends a new request on that
port. A ring access to a core register that meets a core reset ends with an
error reply (section 7.3).

**Ring reset alone.** The ring node drops the access in flight without a
reply. The core runs on. The core side of the ring crossing finishes its
handshake, and the ring node starts no new core access until the core side
is idle.

**Cache reset.** The in-flight counts of both cache ports are cleared. The
caches owe no returns after their own reset.

2.4 Test Ports
--------------

``test_mode`` and ``scan_en`` are held at 0 in ``func``. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the eight scan chains, which shift at 100 MHz on
``core_clk`` with ``test_mode`` = 1 and ``scan_en`` = 1. The chains invert,
because the library's scan flip-flop has only an inverted output.

3 Port List
===========

Every port is listed below, grouped by interface. Direction is seen from the
block.

==================  =====  =====  ==================================================
Port                Dir    Width  Function
==================  =====  =====  ==================================================
core_clk            in     1      core clock
ring_clk            in     1      ring clock
core_rst_n          in     1      core reset
ring_rst_n          in     1      ring reset
cache_rst_n         in     1      reset of the shared caches
test_mode           in     1      test mode
scan_en             in     1      scan shift enable
scan_in             in     8      scan chain inputs
scan_out            out    8      scan chain outputs
launch_valid        in     1      wave launch request
launch_data         in     96     wave launch descriptor
launch_ready        out    1      launch accepted when valid and ready
launch_end_valid    out    1      wave-end report
launch_end_id       out    6      id of the ended wave
done_vmem_valid     in     1      vector-memory completion strobe
done_vmem_id        in     6      wave id of that completion
done_lds_valid      in     1      LDS completion strobe
done_lds_id         in     6      wave id of that completion
done_export_valid   in     1      export completion strobe
done_export_id      in     6      wave id of that completion
ring_in_valid       in     1      ring beat valid (``ring_clk``)
ring_in_beat        in     48     ring beat (``ring_clk``)
ring_out_valid      out    1      ring beat valid (``ring_clk``)
ring_out_beat       out    48     ring beat (``ring_clk``)
simdK_valid         out    1      SIMD K packet valid (K = 0 to 3)
simdK_data          out    192    SIMD K packet
simdK_credit        in     1      SIMD K credit return
vmem_valid          out    1      vector-memory packet valid
vmem_data           out    160    vector-memory packet
vmem_credit         in     1      vector-memory credit return
lds_valid           out    1      LDS packet valid
lds_data            out    160    LDS packet
lds_credit          in     1      LDS credit return
export_valid        out    1      export packet valid
export_data         out    128    export packet
export_credit       in     1      export credit return
fetch_req_valid     out    1      instruction fetch request
fetch_req_addr      out    48     fetch byte address, 16-byte aligned
fetch_req_ready     in     1      request taken when valid and ready
fetch_ret_valid     in     1      fetch return valid
fetch_ret_data      in     128    two instruction words
fetch_ret_ready     out    1      return taken when valid and ready
scache_req_valid    out    1      scalar load request
scache_req_data     out    64     scalar load request
scache_req_ready    in     1      request taken when valid and ready
scache_ret_valid    in     1      scalar load return valid
scache_ret_data     in     128    two 64-bit registers
scache_ret_ready    out    1      return taken when valid and ready
==================  =====  =====  ==================================================

Every output is driven by a register, gated only by the synchronized reset
of its domain. No path runs combinationally from an input to an output. A
data output (``*_data``, ``*_addr``, ``launch_end_id``, ``ring_out_beat``)
changes only in a cycle in which its valid is high, and holds its value
otherwise. Its value before the first valid after a reset is not defined.

4 Instruction Set
=================

4.1 Word Format
---------------

Instructions are 64-bit words at 8-byte aligned byte addresses. A 16-byte
line holds two words, the lower address in bits 63:0. The fields are given in
the table below.

=========  ======  =========================================================
Bits       Field   Use
=========  ======  =========================================================
63:58      wave    zero in memory; every packet carries the wave id here
57:54      class   instruction class (section 4.2)
53:50      op      operation within the class
49:46      sdst    scalar destination register
45:42      ssrc0   scalar source register 0
41:38      ssrc1   scalar source register 1
37         imm     source 1 is the immediate
36:32      ---     reserved, passed on unchanged
31:0       imm32   immediate, branch offset or wait thresholds
=========  ======  =========================================================

Register numbers at or above floor(128 / W) read as zero and are not
written.

4.2 Classes and Issue Types
---------------------------

Each class belongs to one of the five issue types. The table gives the
classes.

=====  ========  ===========  =====================================================
Code   Class     Issue type   Action
=====  ========  ===========  =====================================================
0      VALU      VALU         packet to the wave's SIMD with two scalar operands
1      SALU      SALU         64-bit scalar operation (section 4.3)
2      SLOAD     SALU         scalar load of one or two registers
3      VMEM      VMEM         packet to the vector-memory unit, vector-memory count + 1
4      LDS       LDS          packet to the LDS unit, LDS/scalar-memory count + 1
5      EXPORT    EXPORT       packet to the export unit, export count + 1
6      BRANCH    EXPORT       branch (section 4.4)
7      WAIT      SALU         waits for the counters (section 4.5)
8      END       SALU         ends the wave (section 5.6)
9-15   NOP       SALU         no operation
=====  ========  ===========  =====================================================

The export issue type carries both exports and branches. Figures that count
export issues count both.

4.3 Scalar Operations
---------------------

Source 0 (A) is SGPR[ssrc0]. Source 1 (B) is SGPR[ssrc1], or the immediate
sign-extended to 64 bits when ``imm`` is set. The SCC bit and the exec mask
belong to each wave. The table lists the operations of class SALU.

====  ================  =========================  =================================
Op    Name              Result to SGPR[sdst]       SCC and exec
====  ================  =========================  =================================
0     S_MOV             B                          unchanged
1     S_ADD             A + B                      SCC = carry out of bit 63
2     S_SUB             A - B                      SCC = borrow (A < B unsigned)
3     S_AND             A & B                      SCC = result != 0
4     S_OR              A | B                      SCC = result != 0
5     S_XOR             A ^ B                      SCC = result != 0
6     S_LSHL            A << B[5:0]                SCC = result != 0
7     S_LSHR            A >> B[5:0]                SCC = result != 0
8     S_ASHR            A >>> B[5:0]               SCC = result != 0
9     S_CMP_EQ          not written                SCC = (A == B)
10    S_CMP_LT          not written                SCC = (A < B), signed
11    S_CMP_LTU         not written                SCC = (A < B), unsigned
12    S_GET_EXEC        exec                       unchanged
13    S_SET_EXEC        not written                exec = A
14    S_AND_SAVEEXEC    exec before the operation  exec = exec & A, SCC = new exec != 0
15    S_NOP             not written                unchanged
====  ================  =========================  =================================

A scalar load (class SLOAD) reads 8-byte address A[47:0] + imm32 (sign
extended) from the scalar data cache. Op bit 0 set loads two registers,
SGPR[sdst] and SGPR[sdst + 1], from the return's bits 63:0 and 127:64. Op bit
0 clear loads SGPR[sdst] from bits 63:0. The load raises the wave's
LDS/scalar-memory count by one, and the count falls when the last register
of the return is written.

4.4 Branches
------------

A branch's target is the branch's own address + 8 + 8 x imm32[15:0] (signed).
The table lists the conditions.

====  ==================  ==============================
Op    Name                Taken when
====  ==================  ==============================
0     S_BRANCH            always
1     S_CBRANCH_SCC0      SCC = 0
2     S_CBRANCH_SCC1      SCC = 1
3     S_CBRANCH_EXECZ     exec = 0
4     S_CBRANCH_EXECNZ    exec != 0
5-15  ---                 never
====  ==================  ==============================

4.5 Waits and Counters
----------------------

Each wave has three counters: vector memory (0 to 63), LDS/scalar memory (0
to 15) and export (0 to 7). A WAIT instruction is ready to issue only when
vector memory <= imm32[5:0], LDS/scalar memory <= imm32[11:8] and export <=
imm32[14:12]. A VMEM, LDS, SLOAD or EXPORT instruction is not ready while its
counter is at its maximum. A completion strobe or a scalar-load write lowers
the named wave's counter by one. The outcomes where these meet are given in
section 8.

5 Issue Rules
=============

5.1 Order and Rate
------------------

Each wave issues its instructions in program order, at most one in each slot
of its SIMD. In every cycle the block selects, for each issue type, the
oldest ready wave of the current SIMD, where age is the order of launch.
Throughput is one VALU issue per cycle across the block and one issue of
each other type, whenever the current SIMD has a ready wave of each type and
the credits allow it.

A wave is ready for its head instruction's issue type when:

* its head word is in the wave's register (below),
* it also holds the word after its head, or loads it with its line's write
  in cycle n - 1, when that word's line returned by cycle n - 2 or returns
  in cycle n - 1 while a read of that word's macro is asked; a wave that
  issued in the SIMD's previous slot (a taken branch there does not count)
  is exempt,
* a WAIT head's thresholds are met, and the head's counter is below its
  maximum,
* a VMEM, LDS or EXPORT head has no VALU packet of the same wave that the
  SIMD has not yet started, and the credit of the last one returned in
  time (section 5.3 and below),
* the port of its type has a credit, and for SLOAD a scalar-load buffer
  entry is free.

For a select in cycle n, the head's line must have returned by cycle n - 3
when the head loads with the line's write, and its word must otherwise have
been read by n - 3 (below). A completion strobe must arrive by n - 3, a
scalar-load return by n - 7 when no earlier return of the same SIMD waits
to be written, and the credit of the wave's last VALU packet by n - 6.

Each wave holds its head word and the word after it, one in a register for
each parity, from the SIMD's two instruction-buffer macros (even and odd
words). The words that a wave wants are judged on the state that the
cycle's dispatch or branch resolution leaves. A line that returns in cycle
r is written into the buffer in cycle r + 1. In that cycle each macro's
fill bus to the waves of the line's SIMD carries the line's word for that
macro, unless a read of the macro lands then, and a wanted word on the bus
is loaded and is in the wave's register for the selects from cycle r + 3.
A wanted word that is not loaded is read from its macro from cycle r + 2,
and a word read in cycle g is in the register for the selects from g + 3.
Each macro serves one read per cycle, lowest rank first and lowest slot
first within a rank, with the ranks of the table below. An advance is a
dispatch or a branch resolved not taken.

====  =====================================================================
Rank  Read
====  =====================================================================
0     the head that a dispatch left missing, until it is read; the word
      after a branch, in the branch's dispatch; a taken branch's target and
      the word after it, in the resolution cycle and in the SIMD's next
      dispatch
1     the word after the head of a wave that advanced since the SIMD's
      previous dispatch, until the SIMD's next dispatch; a taken branch's
      target and the word after it, between the resolution cycle and the
      SIMD's next dispatch
2     a taken branch's target or the word after it at other times, and
      always on the macro that the branch's dispatch read
3     any other word, a head still missing after a branch resolved not
      taken among them
====  =====================================================================

Each winner of a slot adds at most one read of ranks 0 and 1 to each
macro between its dispatch and the SIMD's next dispatch. A line written in
that time releases at most one more of these reads in each cycle, since the
block writes one line per cycle, so they fit the five cycles from one
dispatch to the next. A wave that issued in the SIMD's previous slot is
therefore ready for its head in its next slot, whatever the other waves of
its SIMD do, when the head's line returned by cycle n - 5 and its waits,
counters, credits and the VGPR rule allow it. Reads of ranks 2 and 3 wait
while their macro has reads of ranks 0 and 1, and this specification gives
no bound for that wait. They serve heads after a launch, a line return or
a branch out of the window, waves that skipped a slot, and a taken branch
whose dispatch read its target's macro.

5.2 Credits
-----------

An issue port sends a packet only while it holds a credit, and each packet
uses one. The partner returns one credit with a one-cycle pulse on its
credit input. The counts at reset are given in the table below.

==================  ===========  ================================================
Port                Credits      Credit returned
==================  ===========  ================================================
simdK               2            when the SIMD starts executing the packet
vmem, lds, export   8            when the unit has taken the packet into its queue
==================  ===========  ================================================

A SIMD starts its packets in the order received. A credit pulse before any
packet has used that credit is a protocol error, and the block's count does
not rise above its reset value.

5.3 VGPR Write Latency
----------------------

For a VALU packet whose credit pulse is in cycle c, the SIMD must write
the result into its VGPRs in cycle c + 7 at the latest. A VMEM, LDS or
EXPORT packet of the same wave reaches its port in cycle c + 8 at the
earliest, so memory, LDS and export reads see the new value. A SIMD that
holds a packet before starting it therefore delays the wave's memory
instructions, not the correctness of their data.

5.4 Timing at the Ports
-----------------------

Each issued instruction reaches its port a fixed number of cycles after its
select cycle n, as the table shows.

==================  =======================  ====================================
Instruction         Packet at the port       Scalar effects
==================  =======================  ====================================
VALU                cycle n + 6              ---
VMEM, LDS, EXPORT   cycle n + 2              counter raised from n + 2
SALU                ---                      SGPR written at the end of n + 5
SLOAD               request queued at n + 5  ---
BRANCH              ---                      next instruction in slot n + 4
                                             when not taken and the next word's
                                             line returned by cycle n - 1,
                                             in slot n + 8 when taken, the
                                             lines of the target and the word
                                             after it returned by cycle n + 1
                                             and the branch's dispatch read no
                                             word, otherwise as the reads of
                                             section 5.1 allow
==================  =======================  ====================================

A scalar result, SCC or exec mask is seen by the same wave's instruction in
its next slot (cycle n + 4), including the scalar operands of a VALU packet
and the exec mask of every packet.

5.5 Launch
----------

The dispatcher presents a wave with ``launch_valid`` and ``launch_data``. The
block takes it when ``launch_valid`` and ``launch_ready`` are both high at a
clock edge, into a two-entry queue. ``launch_ready`` is low while the queue is
full, while the launch enable of the CONTROL register is 0, and in reset.
The descriptor is given in the table below.

========  =========================================================
Bits      Field
========  =========================================================
47:0      start address (byte address; bits 2:0 are ignored)
63:48     x offset
79:64     y offset
95:80     z offset
========  =========================================================

The block places the oldest queued wave in the lowest free slot of the SIMD
after the one that took the last wave (SIMD 0 for the first wave after a
core reset), in round-robin order over SIMDs with a free slot. It writes
SGPR 0 of the new wave with ``{16'b0, z, y, x}``, sets the exec mask to all
ones, SCC to 0 and the counters to 0, and starts fetching at the start
address. Other SGPRs of the wave hold unknown values until written.

5.6 Wave End
------------

An END instruction stops the wave. The wave keeps its slot, in standby,
until its three counters are zero and it has no VALU packet that its SIMD has
not started. Then the block pulses ``launch_end_valid`` for one cycle with
``launch_end_id``, and the slot is free from the next cycle. At most one end
is reported per cycle; where several waves are waiting, the lowest wave id
goes first. Instruction fetches still in flight for the ended wave are
cancelled: their returns are taken and discarded.

6 Packets and Requests
======================

6.1 Issue Packets
-----------------

Each packet is valid for one cycle. The table gives the layouts.

=========  ===========  =========================================================
Port       Bits         Field
=========  ===========  =========================================================
simdK      63:0         instruction word, wave id in bits 63:58
simdK      127:64       exec mask
simdK      159:128      operand 0: SGPR[ssrc0][31:0]
simdK      191:160      operand 1: SGPR[ssrc1][31:0], or imm32 when imm is set
vmem, lds  63:0         instruction word, wave id in bits 63:58
vmem, lds  127:64       exec mask
vmem, lds  159:128      tag: count of packets sent on this port since reset
                        before this one (0 for the first), modulo 2^32
export     63:0         instruction word, wave id in bits 63:58
export     127:64       exec mask
=========  ===========  =========================================================

6.2 Instruction Fetch
---------------------

A request carries a 16-byte aligned byte address. Returns come in request
order, one line per request, with the word at the lower address in bits
63:0. The block sends a request only when the line has a reserved place in
its buffer and fewer than 16 requests are in flight, so ``fetch_ret_ready``
is high whenever the block is out of core reset. Once raised,
``fetch_req_valid`` and ``fetch_req_addr`` stay until the request is taken.

6.3 Scalar Data Cache
---------------------

A request holds the byte address in bits 47:0 and, in bit 48, 1 for a
two-register load. Bits 63:49 are zero. Returns come in request order, with
the first register in bits 63:0 and the second in bits 127:64. The block
sends a request only with a free entry for its return, and holds at most 4
loads of each SIMD in flight. ``scache_ret_ready`` is high whenever the block
is out of core reset. Once raised, ``scache_req_valid`` and
``scache_req_data`` stay until the request is taken.

6.4 Completion Strobes
----------------------

Each strobe is a one-cycle valid with a wave id. ``done_vmem`` lowers the
vector-memory count, ``done_lds`` the LDS/scalar-memory count and
``done_export`` the export count of the named wave. The unit must send one
strobe for each packet it took, in any order across waves.

7 Register Ring
===============

7.1 Beats
---------

The ring carries one 48-bit beat per ``ring_clk`` cycle. A node takes each
beat from ``ring_in`` and, one cycle later, drives a beat on ``ring_out``.
The beat format is given in the table below.

========  ==========  ===========================================================
Bits      Field       Use
========  ==========  ===========================================================
47:46     kind        0 read request, 1 write request, 2 read reply, 3 write reply
45        error       set in a reply that failed
44:38     hops        requests only: nodes still to pass
37:32     address     register address
31:0      data        write data, or read data in a read reply
========  ==========  ===========================================================

A request with hops greater than 0 is passed on with hops lowered by one. A
request with hops equal to 0 is for this node, which removes it and later
sends the reply in a cycle in which no other beat leaves the node. Replies
from other nodes are passed on unchanged. The ring master keeps at most one
access in flight. A request that reaches this node while it is still serving
one is answered at once with an error reply and is not executed. A request
on ``ring_in`` in the cycle in which the node's previous reply is on
``ring_out``, or later, is served.

7.2 Registers
-------------

The registers lie in the ``core_clk`` domain and are 32 bits wide. The table
lists them. An address not listed gives an error reply and has no effect.
Writes to read-only registers are ignored and replied to without error.

=======  ============  ======  ========================================================
Address  Name          Access  Contents
=======  ============  ======  ========================================================
0x00     ID            RO      0x5EC0_0000 + 256 x W + 1
0x01     CONTROL       RW      bit 0 launch enable (reset 1), while 0
                               ``launch_ready`` is low and waves already queued
                               are still placed; bit 1 count enable (reset 1);
                               bit 2 write 1 to clear the counters (reads 0)
0x02     STATUS        RO      bits 5:0 waves holding a slot, standby included;
                               bit 8 fetch draining; bit 9 scalar-cache draining
0x03     SCRATCH       RW      free for software (reset 0)
0x04     VALU_COUNT    RO      VALU issues
0x05     SALU_COUNT    RO      SALU issues
0x06     VMEM_COUNT    RO      VMEM issues
0x07     LDS_COUNT     RO      LDS issues
0x08     EXPORT_COUNT  RO      EXPORT issue type, branches included
0x09     CYCLE_COUNT   RO      ``core_clk`` cycles
0x0A     LAUNCH_COUNT  RO      waves placed in a slot
0x0B     END_COUNT     RO      wave ends reported
0x10-13  SLOTS_K       RO      bit i set while slot i of SIMD K holds a wave
=======  ============  ======  ========================================================

Bits not listed read 0, and writes to them are ignored. The counters count
while count enable is 1, wrap at 2^32, and are cleared by a core reset or by
CONTROL bit 2.

7.3 Crossing and Reset
----------------------

A register access crosses to ``core_clk`` by a request and acknowledge
handshake. The reply leaves the node 6 ``ring_clk`` cycles after the request
was on ``ring_in``, or in the first later cycle in which no other beat leaves
the node, and the node passes other beats meanwhile. An error reply caused by
a core reset leaves at the same time. The 6 cycles hold for a ``ring_clk``
period longer than 4 ``core_clk`` periods, because the core side raises its
acknowledge on the fourth ``core_clk`` edge after the request rises, and the
node samples it one ``ring_clk`` period after raising the request. With a
shorter period the reply leaves later.

If the core reset is asserted, or has been asserted at any time since the
request arrived, the access ends with a reply that has the error bit set. A
write that ends this way is never performed after the reset. Either it took
effect before the reset, which then cleared it, or it did not take effect. A
core reset that starts in the last ``ring_clk`` cycle before the reply leaves
may or may not set the error bit. A request that arrives while
``core_rst_n`` is low gets the error reply. A request that the node takes
within 2 ``ring_clk`` cycles after ``core_rst_n`` rises is served normally,
and its reply may leave up to 2 cycles late. Later accesses are served
normally.

The core side takes a request only after it has seen the request low at
least 7 ``core_clk`` cycles after the core reset was released. This covers
one ``ring_clk`` period, the synchronizer and a cycle of margin, so it holds
for a ring period of at most 8 core cycles, which the clock periods of
section 2.1 meet. In ``shift`` mode the node runs on ``core_clk``.

A reply echoes the request's address, has kind = request kind + 2 and hops
= 0, and carries zero data in a write reply and in every error reply.

8 Meeting Requests
==================

Wherever two requests can meet on one register, counter or resource, the
outcome is given in the table below.

==========================================================  ===================================================
Case                                                        Outcome
==========================================================  ===================================================
SALU result and a read of the same SGPR by the same wave    the read sees the result (bypass)
in its next slot
Launch write and scalar-load write in one bank              never in one cycle: each has its own cycle of the
                                                            slot
Scalar-load write and a waiting instruction                 the wait ends only after the last register is
                                                            written
Completion strobe and scalar-load write on the LDS/scalar   both lower the count, in the same cycle
memory count
Completion strobe and an issue raising the same count       the count moves by the difference
Completion strobe for a wave in standby                     lowers its count; the end is reported once all
                                                            counts are zero
Completion strobe for a count of 0 or an empty slot         ignored (a partner error)
Two waves ending in one cycle                               reported one per cycle, lowest wave id first
Wave end and launch wanting the same slot                   the launch takes the slot from the cycle after the
                                                            end report
Fetch return for a cancelled request                        taken and discarded
Branch taken and a fetch return for the same wave in one    the return is discarded when it belongs to the old
cycle                                                       window
Ring access and core reset                                  error reply (section 7.3)
Ring request while the node is busy                         error reply at once, not executed
VALU packet held by the SIMD and a later VMEM, LDS or       the later instruction waits (section 5.3)
EXPORT of the same wave
==========================================================  ===================================================
