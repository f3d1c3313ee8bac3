First routed partition and its sign-off run
===========================================

The partition was taken from its tree through global and detailed routing,
fill, GDS and its three timing views, and ``signoff run
signoff/prp_corr.toml`` was run on it (flow at commit e09ac16).

Routing
-------

Global routing had no overflow, with Metal2 the fullest layer::

  Metal2           65466         31672           48.38%             0 /  0 /  0
  Total           537227         92517           17.22%             0 /  0 /  0

Setup after the repair at global route was +0.013 ns on ``clk_core``.
``repair_antennas -ratio_margin 30`` placed 12 diodes and left no violation.
Detailed routing converged in its first optimization pass (8 violations,
then 0) in about a minute, and the router's antenna check found nothing.

Sign-off
--------

These checks passed: lock, design, size, structure, bench, equiv, crossings,
placement, parasitics, corners, grid, coverage, antenna, macros, clocks,
constrained, exceptions, sdc, routing, mutants and lvs. These failed::

  fail slew/func/slow_1p08V_125C: 1613 pins over; worst u_profile/row0[61]_reg/SCE 31.51 ns (at most 2.507)
  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk_core_regs/X 32 (at most 8)
  fail hold/func/fast_1p32V_m40C: -0.14603 ns (at least 0), prof_rd_valid to u_front/readout_write[0]_reg/D; 25 of 3491 endpoints miss
  fail removal/shift/fast_1p32V_m40C: -0.024286 ns (at least 0), rst_core_n to u_front/readout_read[1]_reg/RESET_B; 3 of 86 endpoints miss
  fail final/test=workload: ... ERROR at cycle 17: scan_out is 1000 in functional mode

Diagnosis and fixes
-------------------

``scan_en`` reached all 1,609 SCE pins unbuffered. The SDC holds it at 0,
and the placement's repair skips a net under case analysis. The placement
hook now lifts the constant while it repairs the design again, which put 281
buffers into the scan-enable and one other net. The kept clock gate's test
enable stays on the port's own net, because a do-not-touch pin can't take a
buffer in front of it (RSZ-3006).

The root buffer of the ungated branch drove 33 buffers, which the tree
builder does not split. ``flow/clock_fanout.tcl`` now gives every clock net
over eight loads copies of its driver, eight loads each.

Input hold at the fast corner came from the tree's spread. Routed, the
registers spread over 0.56 ns instead of 0.30, the mean arrival that the
port budgets count from moved away from the late front-end registers, and
the flow's 0.06 ns margin was not enough. The flow now repairs the 168
registers behind input ports with 0.2 ns more hold uncertainty, in its own
constraints only.

The SRAM clock pins, hung one buffer above their leaf, arrived 0.11 ns
before the earliest register once routed, so the view's shortest clock path
was 1.369 ns against a longest of 2.073 ns. At the top that spread alone
nearly fills the 0.7 ns skew limit. Each SRAM clock now goes onto the leaf
itself, or onto a copy of the leaf's buffer where the leaf is full, which
gave 1.487 and 2.054 ns.

``scan_out`` toggles in functional mode because the chain stitching gates
the chain outputs with ``scan_mode`` only at the top level, while the RTL's
``assign scan_out = 4'd0`` is replaced by the chains in the partition. That
belongs to the stitching script and is listed as open. It also stopped the
power and IR-drop checks, which run the workload on the final netlist.

=============================  ===============  ===============
Routed partition               first route      after the fixes
=============================  ===============  ===============
setup WNS, slow (ns)           +0.473           see the table
hold WNS, fast (ns)            -0.146           see the table
insertion, slow (ns)           1.890 - 2.450    see the table
hold buffers (% of area)       2.52             see the table
=============================  ===============  ===============

DRC of this GDS was still running when the partition was rebuilt with the
fixes, so its result is not recorded here.
