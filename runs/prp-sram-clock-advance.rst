SRAM write clocks ahead of their writers (development runs, not kept)
======================================================================

The top's SRAM input class takes 262 hold cells in release 1.2
(``runs/hold-closure.rst``): an SRAM write input needs 0.27 to 0.43 ns of
hold at the fast corner, and the window balance clocks each SRAM in the
same window as its writers. Two development runs of the top tried to carry
the class with the clock instead, on a copy of release 1.2's build with the
partition and the top's placement unchanged (``make final-prp`` from the
top's tree stage, 8 threads). The change was a step in the top's clock
balance that moves each SRAM's write clock pin (``A_CLK`` of the 1P and 2P
SRAMs) up its own branch, through buffers and delay cells but never above a
clock gate, to the first net with room under the fanout limit whose arrival
lies 0.6 ns (slow corner, about 0.35 ns fast) before the pin's own, keeping
only moves that gain at least 0.3 ns once the new wire is estimated. It is
not in the flow: neither run paid.

Attempt 1, after the window balance
-----------------------------------

The pins of both reference SRAMs moved about 0.65 ns up the replay branch,
those of both capture SRAMs 0.3 and 0.6 ns onto the capture gate's own net,
and the peer SRAM's stayed (its move gained 0.045 ns). The run reached GDS.

==================================  ===============  ===============
Figure (top, routed)                release 1.2      attempt 1
==================================  ===============  ===============
hold cells                          535 (8,736 um2)  501 (8,181 um2)
standard-cell area, um2             410,825.5        410,546.1
sign-off setup slack (slow)         +0.153 ns        +0.119 ns
sign-off hold slack (fast)          +0.054 ns        +0.052 ns
``clk_smp`` skew, registers (slow)  0.383 ns         0.622 ns
``clk_scan`` skew, flat (slow)      0.572 ns         0.622 ns
==================================  ===============  ===============

Figures from ``scripts/check_hold_buffers.tcl`` and
``scripts/check_clocks.tcl`` on the routed database, and from ``signoff run
signoff/prp.toml --only electrical,slack,clocks`` (all three passed). The
34 hold cells saved cost 0.034 ns of setup (the worst path moved to a reset
link into the host link) and most of the sample domain's skew margin: the
capture SRAMs' pins, joined to the gate's net after the balance, slowed the
registers behind it by up to 0.26 ns.

Attempt 2, before the window balance
------------------------------------

The same moves before the window balance let it see the new loads. The
tree stage then inserted 377 hold cells (release 1.2: 427), but the sample
domain's balance needed two delay cells where one had served (1.19 ns
against 0.63 ns on its root, 76 delay groups against 61), which adds to the
idle power of a branch that runs in idle. After routing, the wake gate's
enable path (``u_clocks/u_core_wake_gate/u_cell/GATE``) stood at -0.187 ns,
and the routed ECO's setup repair stopped with ``RSZ-0074`` (no global
route for a net of ``u_clocks``), so the run ended without a final
database.

What limits it
--------------

The capture SRAMs' write clocks can move only onto the capture gate's net,
which drives the whole capture branch, so any move there shifts the sample
domain; the reference SRAMs gain 0.65 ns on their branch at no visible
cost. A third attempt would move only the reference SRAMs (26 of the hold
cells in front of SRAM pins sit at ``u_ref_ram1``) and leave the capture
SRAMs and the balance as they are; not run.
