.. ==========================================================================
.. R24_shift_hold_eco.rst : ECO with shift-mode hold and slew splits
.. ==========================================================================

==================================================
R24 Shift-Mode Hold and Slew in the ECO
==================================================

R23's base missed sign-off on two counts, both left by its ECO. Hold in
``shift`` failed at 55 endpoints at FF (worst -25.3 ps, from
``ring_in_beat[28]`` to the ring node's ``request_data[28]`` D pin), and 7
load pins of one net stood at up to 324 ps of slew against the Libraries'
320 ps. R24 runs the ECO again on R23's routed database
(``5_3_fillcell.odb``, byte for byte) with the flow of commit abe459f. The
tree, the global route and the detailed route are R23's.

Cause
-----

The ECO timed ``func`` alone. In ``shift`` the ring node is clocked from
the core tree through the clock mux, and the ring ports' budgets count from
the core's mean arrival. Read on sign-off's extraction of R23, the ring
node's 132 registers land at 385.6 to 389.0 ps at SS against a core mean
of 345.1 ps, and at 242.5 to 245.5 ps at FF against 214.0 ps, so 42 ps
and 30 ps late. The tree stage had read 12.5 ps late on its estimates
(DR33), because the estimate put the core registers 43 ps later than the
route does and the ring node's path only 13 ps later. The stage's log line
names the net of the last macro buffer instead of the mux's net, which is
``clknet_3_3_0_core_clk_regs`` on the free branch.

The slew misses are all on ``net18452``, a BUFx6f (``place18454``) at
x = 120 um that drives 22 of its 24 loads 52 to 68 um away. The flow's
extraction and sign-off's agree on the net (31.68 fF). ``repair_design`` in
the ECO times the violation on the extracted wires but plans its buffers on
its own estimate, and it left this net as it was.

A first fix took the ring node's D pins out of hold in ``shift``, as the
shift SDC already does for the core D pins that the ring node drives, since
no scan flop captures D in shift. A timing-only sign-off run on R23 with
that SDC (``signoff run --only timing``) brought hold in ``shift`` to
+5.07 ps but failed the check ``constrained``::

    fail port_hold: 49 ports are timed against a clock for setup, with hold cut
    (give an asynchronous one a set_max_delay): ring_in_beat[0], ...

The ``ring_in`` ports feed only ring node D pins in ``shift``, so the cut
left them with no hold check at all. That change was dropped.

Fix
---

The ECO now reads the ``shift`` constraints in a session of its own
(``eco_shift.tcl``, after the extraction), on the extracted parasitics of
both corners, and lists each endpoint under 6 ps of hold. The ECO session
then puts BUFx2 ahead of each listed pin until its earliest data arrival at
FF has grown to 12 ps of slack on the ECO's reading. The 12 ps are the
ECO's margin of 6 ps plus the 4.6 ps by which the ECO's two-corner session
read R23's worst ``shift`` path above sign-off's one-corner session (-20.7
against -25.3 ps at FF), rounded up. In ``func`` these paths run on
``ring_clk`` with a 4 ns budget in 10 ns, so the delay costs no setup.

After ``repair_design``, each load pin still over 288 ps (90% of 320 ps)
on the extracted wires has its net split: the loads more than 20 um from
the driver move behind a BUFx4f at their centroid.

ECO
---

The ECO's log::

    ECO shift: 66 endpoints under 6 ps of hold in shift, worst -20.72 ps
    ECO routed: setup worst -8.35 ps, 1 endpoints under 10 ps; hold worst -2.19 ps, 26 endpoints under 6 ps
    ECO: 26 load pins over 288 ps of slew after repair_design
    ECO: net18452 split, 22 of its loads behind eco_slew_1 at (58.7, 101.8) um
    ECO shift: 171 buffers ahead of the shift mode's hold endpoints, 0 endpoints left short
    ECO repaired: setup worst 14.42 ps, 0 endpoints under 10 ps; hold worst 6.00 ps, 0 endpoints under 6 ps
    ECO: 207 cells new, resized or moved (206 new), 304 nets to route again

Of the 26 pins over 288 ps, 22 were the loads of ``net18452`` and the
other four were left: three have no load beyond 20 um of their driver or
are an output port (``export_data[10]``), and the recount after the split
reads the new net with no wire, so it proves nothing (DR41). The ECO's
route stopped on DRT-1231 at the SE pin of
``u_wave_state.g_simd[2].g_slot[0].u_wave_slot.even_word[13]`` in its first
session (20 minutes) and at the SE pin of
``u_scalar_memory.g_order[12].address[0]`` in its second (24 minutes), as
R23's did. R23's third session had then stopped at the D pin of
``u_scalar_memory.g_simd[1].g_entry[0].data[84]``, and that pin was added
to the list by hand during the second session, to spare one session, so
the route of R24 is not exactly the one that ``make`` alone would give.

Sign-off
--------

The full sign-off run of R24's final database (``signoff run
signoff/sequencer.toml -j 8``, with the three pending rows of R23 still in
``signoff/pending``) ended SIGNOFF FAIL, and every item that failed was
either one of those rows or the record:

- ``pending/sequencer:slack``, ``pending/sequencer:electrical`` and
  ``pending/sequencer:goals``: nothing fails under the pending row, so the
  row must go. Hold in shift, the slew limit and the hold goal all passed.
- ``record``: the run's figures against ``runs/signoff.csv``, which then
  held R20's (release 1.0.1): cell area 11,878 against 12,497 um2, power
  29.162 against 30.801 mW, wire length 867,340 against 901,030 um.

Its figures: setup slack +16.3 ps, hold slack +5.07 ps (the worst of both
modes and both corners), cell area 11,878 um2, power 29.162 mW at TT on the
workload, 66,449 cells after synthesis. The rows were then removed
(commit e78bf91), and a second run with ``--record`` and no pending row
was cut off by a restart of the machine before it ended. The machine was
then replaced, and R24's build folder with its sign-off reports went with
it; the figures above are those read from the run's report before that.
R24 is therefore not a signed-off run: R25 rebuilds the same flow from a
clean checkout and signs it off (runs/R25_clean_base.rst).
