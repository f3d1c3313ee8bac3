Partition clock tree: depth, SRAM clocks and shift-mode hold
============================================================

The partition's tree was first built with the flow's settings
(``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE = 100``). Latencies below are
late arrivals at the slow corner with the SDC's derates and placement
parasitics, as ``scripts/check_clocks.tcl`` and a per-group count read them.

Depth
-----

The gated tree came out 10 to 11 buffers deep, and the front end, which
the tree builder balances to it with delay buffers, landed later still::

  [INFO CTS-0098] Clock net "clk_gated_regs"
  [INFO CTS-0099]  Sinks 1590
  [INFO CTS-0102]  Path depth 10 - 11
  [INFO CTS-0036]  inserted 33 delay buffers

The 2.7 ns limit within a partition was missed by 0.24 ns. The gated
registers cover about 660 by 715 um, so most of the depth was the trunk's
buffers every 100 um. Three trees were built on the same placement:

=====================================  ========  ========  ===========  =============
Settings                               Depth     Front     Gated regs   Clock cells
=====================================  ========  ========  ===========  =============
distance 100 um, diameter 50 um        10 - 11   2.92 ns   2.54-2.74    591
distance 200 um, diameter 50 um        6 - 7     2.51-2.54 2.12-2.32    544
distance 200 um, diameter 100 um       5 - 6     2.41-2.44 2.15-2.29    320
=====================================  ========  ========  ===========  =============

The last is now in ``flow/common.mk`` for both levels. The front end still
arrives about 0.15 ns after the gated registers, which the tree builder's
delay buffers decide, and is inside the skew limit.

SRAM clocks
-----------

The tree builder gave the two profile SRAMs a branch of their own, balanced
to the registers (2.19 ns). ``flow/sram_clocks.tcl`` now moves each A_CLK
onto the net one buffer above the leaf that clocks most of the SRAM's output
registers, which puts it at 2.03 and 2.05 ns, a buffer before its registers,
and removes the empty branch::

  [INFO FLW-0906] u_prof_ram0/u_macro: A_CLK on clknet_5_31_0_clk_gated_regs, next to 8 output registers on clknet_leaf_108_clk_gated_regs

Shift-mode hold
---------------

The flow repaired hold with the functional constraints only, which hold
``scan_en`` low. In shift mode 79 endpoints then missed hold at the fast
corner (-0.69 ns WNS): shift paths into SCD and the scan-mode reset bypass.
A second repair in shift mode inside the same session failed at the top,
because the functional constraints' reference pins can't be removed from a
session::

  Error: cts.tcl, 90 host_in_valid already has an input delay with a reference pin, which OpenSTA can't replace or unset

It now runs in a session of its own (``flow/shift_hold.tcl``) after the tree
step. In the partition it first moved the reset synchronizer's removal
checks (-0.77 ns) onto the rst_core_n wire, and the functional 1.5 ns bound
on that wire then failed by 0.71 ns. The synchronizer's output is bypassed
in scan mode, so ``prp_corr_shift.sdc`` and ``prp_shift.sdc`` drop those
removal checks with a written reason, as the functional mode does.

Result after the tree step
--------------------------

=======================  =========  =========  =========  =========
Partition, 4_cts         func slow  func fast  shift slow shift fast
=======================  =========  =========  =========  =========
insertion (ns)           2.145-2.440 1.042-1.225 2.145-2.440 1.042-1.225
skew (ns)                0.295      0.182      0.295      0.182
setup WNS (ns)           -0.027     +1.071     +13.31     +16.67
hold WNS (ns)            +0.156     +0.060     +0.374     +0.061
=======================  =========  =========  =========  =========

The repair inserted 309 hold buffers in functional mode and 16 in shift
mode. Hold buffers were 1.8% of the standard-cell area by
``scripts/check_hold_buffers.tcl`` after the functional repair.
