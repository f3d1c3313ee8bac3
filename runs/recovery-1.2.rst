Release 1.2: power and area taken back from closure
===================================================

Release 1.1 closed timing with two costs that this release takes back. The
top's leaf balance built its delay a pass at a time, leaving 1,248 balance
cells (26,541 um2) in the top's tree, and the partition met the full 0.7 ns
skew limit at every data port with 0.2 ns of extra hold margin, which put
762 hold cells into each copy. Two changes replace them:

* The window balance puts one sized delay in front of each group of early
  loads, walking the tree from the root (``flow/prp/clock_balance.tcl``,
  plan section "Clock budgets"). The idle branches are sized down before any
  delay is chosen, which had set the core window 0.37 ns late.
* The partition's minimum port budgets come from what that structure
  guarantees (-0.3 ns at the inputs and -0.4 ns at the outputs, from -0.6
  and -0.7), with 0.1 ns of extra hold margin at the tree and none in the
  routed ECOs (plan section "Partition port budgets").

Both idle-power checks now hold tie outputs constant. Without that, the tie
cells carried the default activity (0.159 mW of the top's idle in release
1.1), so release 1.1 is measured again with the same script for the
"before" column: top 12.6% (2.036 of 16.135 mW), partition 5.1% (2.187 of
43.257 mW).

Before and after
----------------

The full tables, with the source of every figure, are in
``runs/recovery-1.2-figures.rst`` (``scripts/recovery_figures.py`` on
release 1.2's build at 3bbc799, against the figures that the same script
read from release 1.1's build and wrote at 3bbc799). The processor is four
partitions and the top.

=====================================  ===============  ===============  ===============
Figure                                 ``prp_corr``     ``prp``          processor
=====================================  ===============  ===============  ===============
standard-cell area, um2                296,304 ->       434,142 ->       1,619,359 ->
                                       290,395          410,826          1,572,404
hold cells                             762 -> 408       432 -> 535       3,480 -> 2,167
hold-cell area, um2                    12,436 -> 6,663  7,054 -> 8,736   56,798 -> 35,386
clock-network cells                    340 -> 340       2,395 -> 1,267   3,755 -> 2,627
clock-network area, um2                14,045 ->        65,248 ->        121,429 ->
                                       14,045           40,748           96,929
balance cells in the clock network     0 -> 0           1,248 -> 127     1,248 -> 127
full-load power, mW (typical)          43.26 -> 43.18   16.14 -> 13.30   189.16 -> 186.01
idle power, mW                         2.187 -> 2.183   2.036 -> 1.939   10.78 -> 10.67
idle share                             5.1% -> 5.1%     12.6% -> 14.6%   5.7% -> 5.7%
clk_core skew (slow), ns               0.589 -> 0.592   flat 0.536 -> 0.572
clk_scan skew (slow), ns               0.589 -> 0.592   flat 0.555 -> 0.572
clk_smp, clk_host skew (slow), ns      -                0.495 -> 0.383, 0.269 -> 0.221
worst setup (slow), ns                 0.027 -> 0.101   0.143 -> 0.153   0.027 -> 0.101
worst hold (fast), ns                  0.061 -> 0.048   0.047 -> 0.054   0.047 -> 0.048
=====================================  ===============  ===============  ===============

The processor's standard-cell area fell by 46,955 um2 (2.9%), its hold cells
by 1,313 and its balance cells by 1,121, and every level still meets setup,
hold, skew and idle power. No sign-off figure was lost: both levels' setup
slack rose, the partition's hold slack fell by 0.013 ns to +0.048 ns, and
the flat domains stay within 0.7 ns. The first clean build (86d705a)
differed from the release only at the top, by the six SRAM output buffers
that the release's routed ECO added (``runs/release-1.2.rst``).

The top's hold cells rose by 103, all of them and more in the SRAM input
class (129 to 262, ``runs/hold-closure.rst``): an SRAM's write inputs need
about 0.3 ns of hold at the fast corner, and an SRAM clock pin hangs on its
output registers' leaf, which the window balance now brings into the same
window as the registers that write it. The worst SRAM input now captures
0.096 ns after its launch, where release 1.1 captured it 0.174 ns before. The scan, crossing and host classes took
fewer cells than before. The top's idle share rose from 12.6% to 14.6% although
its idle power fell, because full load fell more: the 1,100 balance buffers
that went were on gated branches, which switch at full load only. The
plan's idle budget was set against about 17 mW of full load and is derived
again from the measured 13.3 mW (plan section "Power, drop and hold
budgets"). By line of that budget, with each free branch's balance and
delay cells counted in its line, the routed top draws in idle
(``scripts/idle_breakdown.tcl`` on release 1.2's build, run again after
the release with the plan's budget lines, ``runs/release-1.2.rst``):

============================================  ==========  ==========
Line                                          mW          Budget, mW
============================================  ==========  ==========
sample domain                                 0.254       0.3
core free branch (72 registers, 37 buffers)   0.786       0.8
partitions' clock feed with its delay         0.314       0.3
host free registers, tree and delay           0.355       0.35
gates, hold cells on port data, logic         0.230       0.25
total                                         1.939       2.0
============================================  ==========  ==========

The partitions' feed and the host line lie 0.014 and 0.005 mW over their
lines, within the total. The core free branch is the largest line, over
the first budget of 0.5 mW at its cause: its 72 registers draw 0.35 mW, and its tree spans the die because
the synchronizers and enables sit beside their units. The host free branch
holds every free register to the 0.25 ns port window, though only one of
them is a port register; a wider window for the others would save about
0.02 mW (estimated, not run). Neither was changed in this release.
