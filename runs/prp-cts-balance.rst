Top clock tree: balance to the partitions and the scan legs
==========================================================

The top's tree was built on placement, with the partitions' views written
from their tree (internal latency 1.643 to 2.057 ns at the slow corner).
Figures are from ``scripts/check_clocks.tcl`` with placement parasitics and
the SDC's derates, slow corner.

Stock tree
----------

=========================  ===============  ========  ======
clk_core, func             insertion (ns)   skew      result
=========================  ===============  ========  ======
top registers              3.582 - 4.292    0.710     FAIL
partition pins             1.792 - 1.882    0.090     PASS
flat, with the views       3.435 - 4.292    0.857     FAIL
clk_scan, shift, flat      2.978 - 5.130    2.152     FAIL
=========================  ===============  ========  ======

The tree builder balances the top's registers to the partitions' longest
latency, and left a few leaves of ranging early (3.58 ns). In shift mode
clk_scan reached the sample and host trees about 2 ns before the core tree
and the partitions: the core registers arrived at 4.79 to 5.13 ns, the
host registers at 2.98 to 3.07 ns. Each root multiplexer (a kept
sg13g2_mux2_2) also drove the wire to its tree's root, 0.55 ns at the slow
corner for the core.

Changes
-------

``flow/prp/post_cts.tcl`` now puts an sg13g2_buf_16 at each clock pin and
at each root multiplexer's output, and then delays every core sink that
lies more than 0.55 ns below the latest one by a buffer in front of it, a
pass at a time. A partition's pin counts with its view's shortest and
longest latency. ``insert_buffer`` crashed on the clock nets (signal 11),
so the script edits the database. It first buffered whole leaf nets, which
delayed a trunk net that also carries a register by 1.25 ns; it now moves
only the early sinks.

``flow/prp/shift_hold.tcl`` delays the scan leg (A1) of the sample and host
multiplexers with sg13g2_dlygate4sd1_1 cells until the registers behind them
reach the core domain's mean, before the shift-mode hold repair::

  [INFO FLW-0909] u_clocks/u_smp_clock_mux/u_cell: 8 cells of sg13g2_dlygate4sd1_1 on the scan leg, registers at 4.243 ns against 4.217
  [INFO FLW-0909] u_clocks/u_host_clock_mux/u_cell: 8 cells of sg13g2_dlygate4sd1_1 on the scan leg, registers at 4.071 ns against 4.217

Result
------

=========================  ===============  ========  ======
After the changes          insertion (ns)   skew      result
=========================  ===============  ========  ======
clk_core top registers     3.653 - 4.179    0.526     PASS
clk_core flat              3.653 - 4.179    0.526     PASS
clk_smp registers          2.198 - 2.340    0.143     PASS
clk_host registers         1.550 - 1.690    0.140     PASS
clk_scan flat              3.975 - 4.502    0.526     PASS
clk_core flat, fast        1.751 - 2.160    0.409     PASS
clk_scan flat, fast        1.978 - 2.386    0.409     PASS
=========================  ===============  ========  ======

Setup and hold were met in both modes at both corners after the tree
(func: +0.025 ns setup slow, +0.051 ns hold fast; shift: +0.254 and
+0.051). The repair inserted 248 hold buffers in functional mode and 40 in
shift mode, 1.2% of the standard-cell area.

These figures rest on the views of the partition's tree, not the routed
partition. The routed views widen the partition's own spread, which is
what moved the SRAM clocks onto their leaves (``prp_corr-route-first.rst``).
