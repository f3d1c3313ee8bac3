Release 1.1: clean make signoff after the clock and port fixes
==============================================================

Both levels were built from an empty build folder in a fresh clone at
0155cef and signed off with one command (``make -j2 signoff``). The run
started at 08:39 UTC and ended at 10:58 (139 minutes) with the partition
signed off and the top one setup path short. After two fixes at 41f35a1 the
same command ran again on that build from 12:01 to 13:17 (76 minutes) and
gave ``SIGNOFF PASS`` at both levels with every own check passing
(``make signoff`` exit 0). ``make handoff`` followed on the same build.

First run, 0155cef
------------------

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 28 passed; not applicable: lock,
                      frozen, rebuilt, levels, faults, record``
``prp``               ``SIGNOFF FAIL prp (not signed off): 28 passed; failed: slack;
                      not applicable: lock, frozen, rebuilt, faults, record``
====================  ==============================================================

The top passed clocks (all port-register windows), electrical (scan_en,
port buffers, the capture SRAM outputs), DRC, LVS, antenna, IR, crossings,
equivalence, gate-level simulation, coverage and mutants. Its one miss::

  fail setup/func/slow_1p08V_125C: -0.03238 ns (at least 0), host_out_ready to
  u_host_link/remaining_q[2]_reg/D; 1 of 7306 endpoints miss, by 0.03238 ns in all

The routed ECO had read +0.010 ns on its own extraction and stopped, since
its second round aims only at zero.

=============================  ==============  ==============
Figure                         ``prp_corr``    ``prp``
=============================  ==============  ==============
setup slack (slow)             +0.027 ns       -0.032 ns
hold slack (fast)              +0.061 ns       +0.047 ns
power (top workload)           21.89 mW        105.63 mW
IR drop, worst rail            0.10%           0.20%
synthesized cells              17,593          15,549
placed cells (final)           20,211          20,883
mutants, control               93.3%, 90.0%    86.7%, 90.0%
lines, branches covered        98.7%, 97.8%    98.1%, 97.1%
=============================  ==============  ==============

Own checks of the first run
---------------------------

========================================  =========================================================
Check                                     Result
========================================  =========================================================
clocks, partition                         pass: clk_core 1.753 to 2.342 ns slow, skew 0.589 ns
clocks, top, slow                         pass: core flat 3.284 to 3.820 ns (0.536 ns), sample
                                          0.495 ns, host 0.268 ns, scan flat 0.555 ns
hold-buffer area                          pass: partition 4.20%, top 1.62%
idle power, partition                     pass: 5.5% (2.274 of 41.557 mW)
idle power, top                           did not run: the two levels' runs compiled the
                                          bench in one folder at once and the top's compile
                                          was killed
four-state reset, outline, flat timing    pass
exception proof                           pass
scan shift                                pass: 4 of 4 partition chains, 24 of 24 top chains
hold closure                              pass at both levels and modes
utilization (placed)                      partition 53.5%, top 51.9% (``make check-floorplan-*``)
========================================  =========================================================

Against the development build before it, the clock estimate on Metal4
values (``runs/prp-clock-estimate.rst``) took the flat core domain from
0.793 to 0.536 ns, and the macro-output buffer took the capture SRAM's
``B_DOUT[18]`` off its limit (``1 macro outputs over their capacitance
limit buffered``).

Second run, 41f35a1
-------------------

Two fixes followed: a top-only stage ``eco-setup-prp`` that runs the routed
ECO once more with 0.1 ns of setup margin, and ``flock`` around the
idle-power runs. The clone was moved to 41f35a1 and ``make -j2 signoff``
run again on the same build. It kept every stage whose inputs were
unchanged (the whole partition and the top up to its routed ECO) and reran
the new stage, the top's final stage, both sign-off runs with ``--record``
and the own checks. The new stage changed 11 nets, with no routing or
antenna violation, and moved the top's own reading of setup from +0.010 to
+0.143 ns::

  [INFO FLW-0949] func: worst setup 0.010 -> 0.143 ns, worst hold 0.041 -> 0.041 ns, ...
    11 nets changed, 0 routing violations, antenna violations 0 -> 0

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 28 passed; not applicable: lock,
                      frozen, rebuilt, levels, faults, record``
``prp``               ``SIGNOFF PASS prp: 29 passed; not applicable: lock, frozen,
                      rebuilt, faults, record``
====================  ==============================================================

The lock check is not applicable in the clone, which has no copy of the
locked limits beside it, and record is not applicable in a run that writes
``runs/signoff.csv`` (committed from this run).

=============================  ==============  ==============
Figure                         ``prp_corr``    ``prp``
=============================  ==============  ==============
setup slack (slow)             +0.027 ns       +0.143 ns
hold slack (fast)              +0.061 ns       +0.047 ns
power (top workload)           21.89 mW        105.63 mW
IR drop, worst rail            0.10%           0.20%
synthesized cells              17,593          15,549
placed cells (final)           20,211          20,883
cell area                      296,304 um2     434,142 um2
mutants, control               93.3%, 90.0%    86.7%, 90.0%
lines, branches covered        98.7%, 97.8%    98.1%, 97.1%
=============================  ==============  ==============

Own checks of the second run
----------------------------

========================================  =========================================================
Check                                     Result
========================================  =========================================================
clocks, partition                         pass: clk_core 1.753 to 2.342 ns slow, skew 0.589 ns
clocks, top, slow, func                   pass: core flat 3.284 to 3.820 ns (0.536 ns), sample
                                          1.457 to 1.951 ns (0.495 ns), host 2.216 to 2.485 ns
                                          (0.269 ns)
clocks, top, slow, shift                  pass: scan flat 3.561 to 4.116 ns (0.555 ns)
hold-buffer area                          pass: partition 4.20%, top 1.62%
idle power, partition                     pass: 5.5% (2.274 of 41.557 mW)
idle power, top level alone               pass: 13.4% (2.173 of 16.256 mW), 3,376 registers
                                          mapped, 42 lockup latches
idle power, whole processor               6.2% (4 x 2.274 + 2.173 of 4 x 41.557 + 16.256 mW),
                                          from the two runs above
four-state reset, outline, flat timing    pass (outline 3,008.64 by 2,007.18 um, channels
                                          39.36 um; flat timing met in both modes)
exception proof                           pass
scan shift                                pass: 4 of 4 partition chains, 24 of 24 top chains
hold closure                              pass at both levels and modes (``runs/hold-closure.rst``)
utilization (placed, first run's build)   partition 53.5%, top 51.9% (``make check-floorplan-*``)
========================================  =========================================================

Hand-off
--------

``make handoff`` then built both levels' GDS, LEF, Liberty models (func and
shift at slow, typical and fast), netlists with and without supply pins,
SPEF, SDC and manifests into ``build/handoff/LEVEL`` from the same build,
and ended at 13:22. The top's functional models agree with the routed top's
own timing within 0.0114 ns at the slow corner (hold of
``host_out_data[15]``), against a tolerance of 0.020 ns, for the ``fe_*``,
``host_in_*`` and ``host_out_*`` groups (``handoff_compare: passed, 10
checks compared`` at the slow and the fast corner). ``scan_*`` has no
functional path.

What stays weak
---------------

* The top's leaf balance builds its delay pass by pass, so some leaves sit
  behind chains of up to five ``sg13g2_buf_8`` (308 clock-network cells,
  5,006 um2, in the top's tree). The gated leaves stop in idle, and idle
  power stays at 13.4%, but one sized delay cell a leaf would be smaller.
* The margin between the flow's routed ECO and sign-off was 0.042 ns on the
  missed input path. The setup round keeps 0.1 ns for it; the top's setup
  in sign-off is now +0.143 ns.
* The sample domain's spread is 0.495 ns and the flat scan domain's
  0.555 ns against 0.7 ns.
* Mutants at ``--seed 3`` at the top were not drawn again
  (``runs/function-mutants.rst``).
