.. ==========================================================================
.. R10_core_ended_chains.rst : chains that end on core registers, to global route
.. ==========================================================================

====================================================
R10 Chains Ending on Core Registers, to Global Route
====================================================

The frozen RTL of commit 2fcd14c ran again from the floorplan with the
stitch of commit a584fdd (each chain takes the ring node's registers
first and ends on the core's, and every scan_out has its own BUFx4), at 8
threads, on R08's synthesis (whose inputs did not change). It stopped at
global route because this record landed before detailed routing could end
(about 3.75 hours in R08).

Figures
-------

==========================================  ==============  ==============
Figure                                      R08             R10
==========================================  ==============  ==============
Floorplan to global placement               ---             about 4 minutes
Chains, lockup latches                      1,951-1,952, 2  1,951-1,952, 2
HPWL after detailed placement               639,896 um      639,524 um
Delay buffers of the tree's balancer        ---             38
Hold endpoints under 15 ps after the tree   3,752           3,870
Hold buffers after the tree                 5,423           5,392 (the 7% bound)
Hold buffers at global route                155             10
Setup WNS after repair at global route      +0.942 ps       +0.661 ps
Global route overflow, usage                0, 38.3%        0, 39.65%
Cells after global route                    76,966          77,394
SLVT share after global route               0.5%            0.6%
==========================================  ==============  ==============

Timing of the global-routed database
------------------------------------

Read in one session a mode with parasitics estimated from the global
route, by a script outside the flow:

- functional mode: setup +0.54 ps at the slow corner (``u_branch_unit.line[38]``),
  hold +6.35 ps at the slow corner and +4.63 ps at the fast one;
- shift mode: hold -535.5 ps at the slow corner and -315.7 ps at the fast
  one. The tree builder again put a chain of buffers (23 up to the first
  cell that is not a buffer) ahead of the ring node's clock mux, so the
  ring node is clocked about half a nanosecond after the core. With the
  ring node first in the chains, the worst paths are now the scan inputs
  into the first ring node registers (``request_data[24]`` and ``[31]``
  SI), followed by the acknowledge synchronizer as in R08. These are
  paths from ports, which the ECO's shift study counts since commit
  3be00ed.
- clock pins over 55 ps at the slow corner: 61, worst 190 ps at
  ``even_word[24]`` of SIMD 0 slot 7, on estimated clock wires.

What it shows
-------------

The new chain order costs nothing in placement, hold repair or routing
demand. The shift-mode problem of the ring node's clock is the tree
builder's, not the chain order's, and remains for the ECO stage or for a
tree that keeps the mux's test input out of its balancer.
