Top rebuilt with wake gates: idle power and clock structure
===========================================================

The top's idle power was 46.3% of its full load on the routed 9651207 build,
with most of it in clock trees that ran in idle (``runs/prp-idle-power.rst``).
The RTL now has the wake gates of the plan (``doc/plan.rst``, "Wake gates"),
and the flow builds the top's balancing delay as chains below the gates
instead of the tree builder's delay buffers. This record follows the top
from synthesis to the clock tree on the unchanged partition build, with
the flow at 85320ce and ``flow/common.mk`` and ``flow/synth.tcl`` as at
b6a14e9 (kit Liberty, state machines re-encoded), so that the partition
was not built again.

Cell counts
-----------

===========================  ======
Count (``prp``)              Cells
===========================  ======
synthesis, all cells         15,620
placed, after repair         17,319
after the clock tree         19,929
===========================  ======

Clock tree
----------

Without ``-no_insertion_delay`` the tree builder had put 115 ``sg13g2_buf_16``
delay buffers above every top sink. Now it builds no balancing delay, and
its gated branch of 2,375 sinks arrives at 3.240 ns on its own, against a
partition mean of 3.035 ns, so the chain at the wake gate has no cells. The
free branch of 72 registers gets two ``sg13g2_dlygate4sd3_1``::

  [INFO FLW-0923] u_clocks/u_core_wake_gate/u_cell: 0 cells of sg13g2_dlygate4sd3_1, 2375 sinks at 3.240 ns against 3.035
  [INFO FLW-0923] u_clocks/u_core_free_gate/u_cell: 2 cells of sg13g2_dlygate4sd3_1, 72 sinks at 3.386 ns against 3.578
  [INFO FLW-0925] clknet_4_0__leaf_core_free_clk: 28 of 29 clock buffers made smaller, load slew at most 0.18 ns
  [INFO FLW-0925] clknet_4_0__leaf_smp_clk: 22 of 22 clock buffers made smaller, load slew at most 0.18 ns
  [INFO FLW-0925] clknet_3_0__leaf_host_clk: 10 of 10 clock buffers made smaller, load slew at most 0.18 ns

Clock buffers by branch (the ungated ones run in idle):

=====================================  ===================  ==================
Branch                                 9651207 build        wake gates, sized
=====================================  ===================  ==================
core root, ungated                     159                  12
core free branch                       none                 29 and 2 delay
host root, ungated                     55                   10
sample root, ungated                   51                   22
behind the unit and row gates          960                  1,326
between wake gates and unit gates      none                 182
=====================================  ===================  ==================

Idle power
----------

Measured with ``scripts/idle_power`` as it stood at b6a14e9 (95% mapping
tolerance) on each clock-tree database, typical corner, placement
parasitics::

  python3 scripts/idle_power --db build/prp/results/ihp-sg13g2/prp/base/4_cts.odb \
    --sdc constraints/prp_func.sdc --scope dut --partition-views build/prp_corr/views --work WORK

=======================================  ========  =========  =======
Database                                 Idle, mW  Full, mW   Ratio
=======================================  ========  =========  =======
9651207 build, clock tree                9.30      20.14      46.2%
wake gates, first tree                   3.44      16.58      20.7%
wake gates, free branch delayed, sized   2.05      15.19      13.5%
=======================================  ========  =========  =======

In the first tree the free branch drew 1.57 mW in idle in 94 buffers for its
72 registers: 29 of the tree builder's ``sg13g2_buf_16`` and 64
``sg13g2_buf_8`` that the leaf balance put in front of most of its leaves,
which arrived just under its window. Delaying the whole branch at its head
to 0.3 ns before the latest register took the leaf buffers away, and sizing
the free, host and sample branches to a load slew of 0.18 ns took the rest
down. In the last tree the idle power is spread over the core root and the
partitions' feed (0.32 mW), the free branch (0.45 mW buffers, 0.35 mW
registers), the host root (0.25 mW), the sample domain (0.23 mW) and logic
(0.31 mW, mostly the idle host bus at the input buffers).

Host link placement
-------------------

We tried to hold the host link in an inclusive region at the east end of
the band, so that its FIFO rows would lie next to the host pins. With one
box of 213,000 um2 for its 110,000 um2 of cells, global placement diverged
at an overflow of 0.17 and fell back to a snapshot (GPL-0998). With an
L-shaped region of two boxes it diverged again, and detailed placement then
failed (DPL-0036) on input and fanout buffers that the repair had put
beside the region and that were not its members. The region is not used,
and the host link's two misses are left to the routed ECO.

Not checked
-----------

Routing, extraction, the slow and fast corners and sign-off of this build
are not in this record. The idle figures rest on placement parasitics.
