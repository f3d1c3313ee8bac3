Partition rebuilt with the sign-off fixes
=========================================

The partition was placed again with the stitching that now gates its chain
outputs with ``scan_mode`` (commit 2882c0b), and taken through the tree,
routing, GDS and views with the fixes of ``prp_corr-route-first.rst``
(flow at commit c83110f). ``signoff run signoff/prp_corr.toml --record``
was then run on it.

Flow
----

The placement's second repair put 281 buffers into the scan-enable net and
one other. The tree step split one clock net over eight loads and gave the
168 input-port registers 0.2 ns more hold margin::

  [INFO FLW-0911] Split 1 clock nets over 8 loads
  [INFO FLW-0912] Hold margin of 0.2 ns more at 168 port registers

Each SRAM clock now sits on a leaf of its output registers::

  [INFO FLW-0906] u_prof_ram0/u_macro: A_CLK on clknet_leaf_111_clk_gated_regs, next to 5 output registers on clknet_leaf_111_clk_gated_regs

Global routing again had no overflow, with 25 antenna diodes. Setup at
global route read -0.079 ns. Detailed routing went from 783 violations to
none.

=============================  ===============  ===============
Routed partition, slow corner  first route      this route
=============================  ===============  ===============
insertion, func (ns)           1.890 - 2.450    1.908 - 2.349
skew, func (ns)                0.559            0.442
insertion, fast (ns)           0.847 - 1.102    0.859 - 1.036
view's clock paths (ns)        1.369 - 2.073    1.498 - 1.953
hold buffers (% of area)       2.52             3.83
placed cells, no fill          not kept         20,065
=============================  ===============  ===============

Sign-off
--------

Gate-level simulation, power, IR drop, clocks, routing, antenna and LVS
now pass, and so do the scan-enable slew and the clock fanout. Four items
fail::

  fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
  fail hold/func/fast_1p32V_m40C: -0.008081 ns (at least 0), u_power/power_value[20]_reg/Q to u_prof_ram1/u_macro/A_DIN[52]; 6 of 3491 endpoints miss
  fail output_hold/shift/fast_1p32V_m40C: -0.25796 ns (at least 0), u_power/drain_magnitude_i[10]_reg/Q to scan_out[1]; 2 of 40 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.042642 ns (at least 0), scan_in[0] to u_front/u_reset_sync/sync_stage1_q_reg/SCD; 1 of 3215 endpoints miss

The chain outputs' AND gates are added after the placement buffers the
ports, so three of them drive their ports directly. The placement hook now
puts a buffer at every output port whose driver is not one. ``scan_in``
was left out of the port registers' extra hold margin, which now covers it.
These two changes are committed but not yet run. The remaining hold misses
(-0.008 ns into the SRAM and -0.26 ns on the scan_out path in shift mode)
are listed in ``signoff/pending`` with their figures.

DRC passed on both routes (1,510 s and 1,407 s). Static IR drop was 0.10%
(1.2 mV) against 1.25%, at 21.75 mW of workload power. At sign-off setup
slack was +0.310 ns (func, slow), clock latency 1.90 ns, clock skew 0.49 ns
and port skew 0.34 ns.
