First placement at LAGS 32 and the choice of LAGS
=================================================

Both levels were synthesized and placed at ``LAGS = 32`` (flow at commit
6700289), with scan flops swapped in, the clock gates in place, 5% derates
and the locked uncertainties, at the slow corner with estimated placement
parasitics and ideal clocks.

Cell counts
-----------

=====================================  ===========
Count (prp_corr)                       Cells
=====================================  ===========
synthesis, all cells                   21,124
synthesis, logic, no buffers or ties   20,170
ABC buffers                            906
first placement, all cells             24,070
of which buffers                       1,742
of which ties                          2,158
=====================================  ===========

The top synthesized to 14,394 logic cells and placed with 14,226. A lag of
the partition costs about 312 logic cells (12,350 mapped cells at 24 lags and
17,332 at 40 in a quick mapping without buffers).

Decision
--------

The specification sets ``LAGS`` between 24 and 40 so that the partition
comes nearest 16,000 placed cells. At 32 it placed at 24,070, and every lag
less takes about 350 placed cells off, so 24 (about 21,300 placed cells) is
the nearest allowed value. It costs eight more passes an eight-peer occasion:
the testbench measured 34,910 occasion cycles at 32 and 51,463 at 24 (bench
runs at commits 064b0cd and after the change), both inside the 60,000-cycle
slot, and a pass of 2,086 and 2,078 cycles.

The 2,158 tie cells are one per tied pin (the reset pins of flops without a
reset and the SRAMs' BIST inputs). They are about 5% of the partition's cell
area and are left as an open item.

Timing at placement
-------------------

============  ========  ==========  =======
Clock         Level     WNS (ns)    TNS
============  ========  ==========  =======
clk_core      prp_corr  +0.146      0
clk_core      prp       +0.006      0
clk_host      prp       +0.424      0
clk_smp       prp       +14.92      0
============  ========  ==========  =======

The target at this stage is a WNS no worse than 5% of the period (-0.42 ns
on clk_core), so both levels meet it. Hold is not judged before the tree.
The top's path-delay group stood at -1.54 ns: the bound of 2.5 ns from
``rst_core_n`` to each partition's reset pin met a 3.39 ns setup arc in the
partition's view, which was written with ``scan_mode`` free and so includes
the scan-mode reset bypass. That is left to the constraints of the next run.

Floorplan
---------

The outline derived from the synthesized areas (52% in the partitions, 50%
at the top, 3:2) was a die of 3,104.64 by 2,071.44 um, partitions of 1,522.56
by 763.56 um, a centre channel of 39.36 um and a band of 521.64 um. Placed
utilization was 54.4% in the partition and 52.6% at the top. The floorplan
check passed 10 of 10 items on the partition and 30 of 30 on the top.

Not run: the clock tree, routing, and any sign-off check beyond the bench.
