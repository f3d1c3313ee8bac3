Release 1.0: one make signoff and make handoff from an empty build
==================================================================

Both levels were built from an empty build folder in a fresh clone, then
signed off, checked and handed off, with one command each::

  make -j2 signoff     # both levels to GDS, both sign-off runs, own checks
  make handoff         # views of both levels into build/handoff

The run started at 03:18 UTC at e7ec9f0. At 04:18, while the top was in
its first ECO stage, the clone was moved to 50098fe, which changed the
routed ECO's antenna repair (``flow/eco_routed.tcl``), the top bench and
documents, and nothing that the partition's build or the top's earlier
stages read. The partition's routed ECO had run with the earlier script,
whose new repair acts only when the ECO adds antennas, and there it added
none (``antenna violations 0 -> 0``). The top's routed ECO and everything
after it ran at 50098fe. ``make signoff`` ended at 05:58 (160 minutes) and
``make handoff`` at 06:02 (163 minutes in all).

Verdicts
--------

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: lock,
                      frozen, rebuilt, levels, faults``
``prp``               ``SIGNOFF FAIL prp (not signed off): 27 passed; failed: clocks,
                      electrical, record; not applicable: lock, frozen, rebuilt,
                      faults``
====================  ==============================================================

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it. The top passed DRC, LVS, antenna, IR, grid,
routing, slack, crossings, equivalence, gate-level simulation, coverage,
mutants, power, goals and levels.

=============================  ==============  ==============
Figure                         ``prp_corr``    ``prp``
=============================  ==============  ==============
setup slack (slow)             +0.117 ns       +0.013 ns
hold slack (fast)              +0.060 ns       +0.057 ns
power (top workload)           21.89 mW        104.12 mW
IR drop, worst rail            0.10%           0.17%
synthesized cells              17,593          15,549
placed cells (final)           20,221          20,846
mutants, control               93.3%, 90.0%    86.7%, 90.0%
lines, branches covered        98.7%, 97.8%    98.1%, 97.1%
die area                       1,064,603 um2   6,038,882 um2
=============================  ==============  ==============

The top's three failed checks:

* ``clocks``: ``port_skew/func/slow_1p08V_125C/clk_host 1.1023 ns (at most
  0.5), u_host_link/in_port_valid_q_reg/CLK at 0.9514, mean 2.054``, and the
  same at the typical corner (0.710 ns). The host's free registers hang on
  the host root while its gated ones sit below the host wake gate and its
  tree, and nothing balanced the two in the host domain.
* ``electrical``: ``slew/func/slow_1p08V_125C 195 pins over; worst
  ANTENNA_281/A 2.992 ns (at most 2.507)``, the same in shift mode, and
  ``port_buffers: host_in_valid`` meets logic with no buffer. The ECO's
  electrical repair moved the kept clock cells' pins back onto the port's
  own net, so scan_en drove 43 gate pins and 210 antenna diodes directly,
  and its input buffering skipped a port with a kept load.
* ``record``: cell area (431,341 against 422,190 um2), power (104.12
  against 108.34 mW) and wire length (1.439 against 1.406 m) moved more than
  2% from ``runs/signoff.csv``, which the run did not rewrite.

Own checks
----------

``make signoff`` ran the own checks after both sign-off runs. Its ``make
checks`` stopped at the first failing check (the top's clocks) before the
top's idle power, flat timing, four-state, outline and proof ran, so these
were run on the same build afterwards with ``make -k checks
CHECK_STAGE=6_final``. The scan shift and hold closure ran in ``make
signoff`` itself.

========================================  =========================================================
Check                                     Result
========================================  =========================================================
clocks, partition                         pass: clk_core 1.896 to 2.342 ns slow, skew 0.586 ns
clocks, top                               fail: clk_core flat 2.295 to 3.575 ns, skew 1.279 ns;
                                          clk_host skew 1.393 ns; clk_smp 0.965 ns; clk_scan
                                          1.795 ns (slow, limit 0.7 ns)
hold-buffer area                          pass: partition 4.20%, top 2.75%
idle power, partition                     pass: 5.5% (2.273 of 41.554 mW)
idle power, top level alone               pass: 13.3% (1.971 of 14.818 mW), 3,376 registers
                                          mapped, 42 lockup latches
idle power, whole processor               6.1% (4 x 2.273 + 1.971 of 4 x 41.554 + 14.818 mW),
                                          from the two runs above
four-state reset                          pass at both levels (2,000 and 1,041 checks)
outline and channels                      pass: 3,008.64 by 2,007.18 um, channels 39.36 um
flat timing                               met in both modes at both corners
exception proof                           fail: exceptions 13 and 14 of the top's functional
                                          SDC (``rst_*_n`` to the reset synchronizers);
                                          pass on the same build once the proof paired the
                                          stages through their data feed
scan shift                                pass: 4 of 4 partition chains, 24 of 24 top chains
hold closure                              pass at both levels and modes (``runs/hold-closure.rst``)
========================================  =========================================================

Hand-off
--------

``make handoff`` built both levels' GDS, LEF, Liberty models (func and
shift at slow, typical and fast), netlists with and without supply pins,
SPEF, SDC and manifests into ``build/handoff/LEVEL``. The top's functional
models agree with the routed top's own timing within 0.0162 ns at the slow
corner and 0.0028 ns at the fast corner (tolerance 0.020 ns), for the
``fe_*``, ``host_in_*`` and ``host_out_*`` groups; ``scan_*`` has no
functional path.

The exception proof reads the placed top, where scan stitching by location
now feeds the sample reset synchronizer's first stage (its ``SCD`` pin) from
its own second stage. The proof reports that the stages no longer act as a
reset synchronizer under case analysis and that register state reaches the
clear pins. In functional mode ``SCE`` is 0, so the scan input is not
selected. The proof had paired the stages through that scan feed; it now
takes the data feed first and passes on the same build
(``runs/exception-proof.rst``).

What changed after the run
--------------------------

The failures have fixes in the flow that were not part of this run and
have not been signed off: the leaf balance now balances the host and sample
trees and closes the core domain's gap with delay cells (1449a81), the ECO
buffers the scan ports' kept clock-cell pins and every switching input port
(1449a81, 2d5e41e), ``make signoff`` records its figures (2d5e41e) and runs
every own check after a failure (the commit after it). On the first build's
placement the new balance converged in all three domains at the clock tree,
where idle power came to 14.2% of full load.

A development build then took that placement (synthesized before the
state-machine and Liberty changes, on the partition of the 9651207 build)
through routing, the ECO with the scan-port repair but without the port
buffer fix, and the routed ECO, and sign-off's clocks, electrical and slack
checks ran on it (``--only clocks,electrical,slack``):

=========================================  ======================  ======================
Item                                       Release 1.0             development build
=========================================  ======================  ======================
sign-off ``clocks``                        fail (host 1.102 ns)    pass, 13 of 13
scan_en slew, slow                         2.992 ns on 195 pins    within limits
``host_in_valid`` port buffer              missing                 missing (fix not in it)
capture SRAM ``B_DOUT[18]`` load, slow     60.68 fF                68.55 fF (limit 64)
top register skew, slow, func              1.279 ns                0.574 ns
core domain flat skew, slow, func          1.279 ns                0.793 ns (limit 0.7)
host and sample skew, slow, func           1.393, 0.965 ns         0.222, 0.395 ns
setup after the routed ECO                 +0.013 ns               +0.011 ns
=========================================  ======================  ======================

The flat core domain still misses 0.7 ns by 0.093 ns at the slow corner,
between the top's earliest register (3.041 ns) and the partitions' latest
(3.834 ns), since the leaf balance works on placement estimates and the
partitions' view. The development build had no DRC, LVS or full sign-off
run.
