Clock estimate against the routed top
=====================================

Run: ``scripts/clock_estimate.tcl`` on release 1.0's routed top
(``6_final.odb`` and its ``6_final.spef``, built at 50098fe; see
release-1.0.rst), slow corner, functional mode. The probe compares each core
register's late clock arrival under the routed extraction with its arrival
under ``estimate_parasitics -placement``, once with the platform's clock wire
values and once with each metal layer's values.

Why
---

The top's clock balance (``flow/prp/post_cts.tcl``) delays early leaves until
every core register, the partitions' registers behind their clock pins among
them, lies within a window of the latest. It runs on placement estimates. A
development build after release 1.0 (window 0.55 ns) came out with the flat
core domain at 0.793 ns against the 0.7 ns skew limit: the top's earliest
registers, each behind a balance buffer, arrived at 3.041 ns, while the
estimate had put every leaf above 3.508 ns.

Result
------

Estimated minus extracted late clock arrival, in ns::

    clock_rc   registers     min      p5  median     p95     max  partition_pins
    platform     2441   0.238   0.273   0.355   0.439   0.463  0.244 0.242 0.246 0.244
    Metal2       2441   0.356   0.407   0.487   0.594   0.619  0.317 0.316 0.319 0.317
    Metal3       2441   0.304   0.344   0.395   0.472   0.577  0.271 0.270 0.271 0.269
    Metal4       2441   0.156   0.163   0.189   0.231   0.390  0.166 0.165 0.166 0.164
    Metal5       2441  -0.225  -0.197  -0.164  -0.095  -0.068  -0.015 -0.016 -0.010 -0.012

With the platform's values (2.49 ohm and 0.145 fF a micron) the registers'
error spreads over 0.17 ns (5th to 95th percentile) and lies 0.11 ns above
the partition pins' error at the median, so leaves balanced on the estimate
come out early against the partitions once routed. Metal4's values give the
smallest spread (0.07 ns) and put the registers' median error within
0.025 ns of the pins'. A uniform offset does not matter to the balance; the
spread and the offset between registers and pins do.

What changed
------------

``flow/prp/clock_balance.tcl`` sets ``set_wire_rc -clock -layer Metal4``
before any balance step, in both the tree step and the shift-mode step. The
core window for the top's registers went from 0.55 to 0.45 ns, a partition's
pin is held to its own registers' span (0.53 ns behind the pin), and the free
branch's head delay now aims within
0.2 ns of the latest register, so that its idle leaves need no balance
buffer. The effect on the routed top is recorded with the next build.
