Release 1.2: one clean run after the power and area recovery
============================================================

Release 1.2 is made by one ``make -j2 signoff`` and then ``make handoff``
from an empty build in a fresh clone placed beside the locked limits, so
that sign-off's lock check runs. The changes against release 1.1 are in
``runs/recovery-1.2.rst``.

Release 1.2 is the third run, at 3bbc799, which signed off both levels and
passed every own script. The first two runs failed or were stopped at the
top and are kept below with their causes.

First run, 86d705a
------------------

The clone at 86d705a ran from 20:38 to 23:30 UTC (171 minutes, with other
runs on the machine), and ``make handoff`` and ``make integration-tables``
followed by 23:33.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen,
                      rebuilt, levels, faults, record``
``prp``               ``SIGNOFF FAIL prp (not signed off): 29 passed; failed:
                      electrical; not applicable: frozen, rebuilt, faults, record``
====================  ==============================================================

The lock check passed at both levels. The top's one miss::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cap_ram1/u_macro/B_DOUT[20] 64.39 fF (at most 64)

The flow's routed ECO had read that pin under its limit, so it was not
buffered. repair_design keeps its 10% capacitance margin only on cells that
it can size, and the macro-output buffering checked the bare limit. The fix
(7111c1e) holds every SRAM output to its Liberty limit less the same 10%
before the buffering; the partition's worst SRAM output read 53.02 fF in
sign-off, under the new 57.6 fF, and its routed ECO buffered none in a
development rerun, with the same slacks.

Every other check of the run passed:

=============================  ==============  ==============
Figure                         ``prp_corr``    ``prp``
=============================  ==============  ==============
setup slack (slow)             +0.101 ns       +0.130 ns
hold slack (fast)              +0.048 ns       +0.056 ns
power (top workload)           21.68 mW        101.88 mW
cell area                      290,390 um2     410,760 um2
=============================  ==============  ==============

========================================  =========================================================
Own check                                 Result
========================================  =========================================================
clocks, both levels, both modes           passed (core flat 0.572 ns, sample 0.384, host 0.221,
                                          scan flat 0.572 ns at the slow corner)
hold-buffer area                          passed: partition 2.29%, top 2.13%
idle power                                passed: partition 5.1%, top 14.6%, processor 5.7%
flat timing                               passed in both modes at both corners; hold into the
                                          partitions +0.475 ns and out of them +0.606 ns in func
                                          mode at the fast corner
outline, exception proof                  passed
========================================  =========================================================

Second run, 7111c1e
-------------------

A new clone at 7111c1e started from an empty build at 22:20 UTC and signed
off the partition again (``SIGNOFF PASS prp_corr: 29 passed``). The top's
routed ECO held 192 SRAM outputs to 57.6 fF and still buffered only
``B_DOUT[18]``, as in the first run::

  [INFO FLW-0963] 192 SRAM outputs held to their capacitance limit less 10%
  [INFO FLW-0961] 1 macro outputs over their capacitance limit buffered with sg13g2_buf_4

So the flow reads ``B_DOUT[20]`` (one flop at the end of a long net) under
57.6 fF, where sign-off reads 64.39 fF: sign-off's slow corner takes 1.12
times the extracted capacitance (its ``corners`` note on the kit's
extraction rules). The run was stopped at the top's final stage, before its
sign-off, since the routed database held that net as the first run's had.
The margin on SRAM outputs is 15% at da475a1, which covers the factor with
3% to spare.

The 15% margin did not reach the pin either: a development rerun of the
top's routed ECO from the first run's build, at da475a1, still buffered one
output. With both corners loaded, ``report_check_types -max_capacitance
-violators`` lists no violator there, while its ``-verbose`` form gives
``B_DOUT[20]`` over the limit at the slow corner, and the pin limits that
da475a1 set never entered the check. At 8b5a9fd the routed ECO reads each
SRAM output's total capacitance at the slow corner from ``report_net`` and
buffers those over the limit less its 10% margin. The same rerun from the
first run's build then buffered 5 of 192 outputs in the routed ECO and one
more in the setup round, with setup +0.153 ns and hold +0.046 ns on the
flow's extraction, and sign-off's ``electrical``, ``slack`` and ``clocks``
checks passed on that database (``signoff run signoff/prp.toml --only
electrical,slack,clocks``, 19 of 19, 42 of 42 and 13 of 13). That rerun is
not a release: release 1.2 still needs one clean run from empty at the
commit that holds this fix.


Third run, 3bbc799: release 1.2
-------------------------------

Release 1.2 is the third run. A fresh clone at 3bbc799 (which holds the fix
of 8b5a9fd) beside the locked limits, with ``build`` linked to an empty
folder, ran ``make -j2 signoff`` from 02:52:57 to 05:14:35 UTC (141
minutes, exit status 0), then ``make handoff`` (exit 0, 05:17:45) and
``make integration-tables`` (exit 0, 05:17:47): 144 minutes in all, on a
machine of 15 cores and 47 GB with no other run beside it.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen,
                      rebuilt, levels, faults, record``
``prp``               ``SIGNOFF PASS prp: 30 passed; not applicable: frozen,
                      rebuilt, faults, record``
====================  ==============================================================

The lock check (``lock``) passed at both levels, and the top's ``levels``
check passed. The top's routed ECO buffered the SRAM outputs that it read
over their limit less 10% at the slow corner, five in the hold round and
one in the setup round::

  [INFO FLW-0963] 192 SRAM outputs checked against their capacitance limit less 10%, 5 over
  [INFO FLW-0961] 5 macro outputs over their capacitance limit buffered with sg13g2_buf_4
  [INFO FLW-0963] 192 SRAM outputs checked against their capacitance limit less 10%, 1 over
  [INFO FLW-0961] 1 macro outputs over their capacitance limit buffered with sg13g2_buf_4

Sign-off's figures (``signoff/LEVEL/report.json``):

=============================  ==============  ==============
Figure                         ``prp_corr``    ``prp``
=============================  ==============  ==============
setup slack (slow, func)       +0.101 ns       +0.153 ns
hold slack (fast, func)        +0.048 ns       +0.054 ns
hold slack (fast, shift)       +0.070 ns       +0.066 ns
power (top workload)           21.68 mW        101.89 mW
cell area                      290,395 um2     410,826 um2
utilization (sign-off)         56.4%           87.4%
static IR drop, ``VDD``        1.17 mV         2.19 mV
static IR drop, ``VSS``        0.73 mV         0.99 mV
=============================  ==============  ==============

The partition's figures equal the first run's to the last digit, since the
flow runs at a fixed thread count and nothing of the partition changed.
The top gained six SRAM output buffers (area +69 um2), and its setup slack
rose from +0.130 to +0.153 ns. Sign-off's utilization counts the macros
with the cells; the plan's figure for the placed cells is under "Sizing".

Every own script passed in the same ``make signoff``:

========================================  =========================================================
Own check                                 Result
========================================  =========================================================
clocks, both levels, both modes,          passed; slow corner: partition 0.592 ns skew, 2.317 ns
slow and fast corners                     insertion at most; top core flat 0.572 ns (3.005 to
                                          3.577 ns), sample 0.383, host 0.221, scan flat 0.572 ns
                                          (3.215 to 3.787 ns)
hold-buffer area                          passed: partition 408 cells, 2.29%; top 535 cells, 2.13%
idle power (strict)                       passed: partition 5.1% (2.1830 of 43.1764 mW), top 14.6%
                                          (1.9391 of 13.2994 mW); processor 5.7%
idle breakdown                            passed (a report; no budget line fails it), total
                                          1.9391 mW; see below
four-state reset                          passed: partition 2,000 checks, top 1,041, no unknown
outline and channels                      passed: 3,008.64 by 2,007.18 um, channels 39.36 um
exception proof                           passed
flat timing                               passed in both modes at both corners, with no loaded
                                          driver unannotated (9,707 unloaded)
scan shift                                passed: partition 4 of 4 chains, top 24 of 24, and the
                                          check failed on its swapped and cut chains as it must
hold closure by class                     passed at both levels in both modes
recovery figures                          written; ``runs/recovery-1.2-figures.rst``
========================================  =========================================================

The idle breakdown of this run still carried the plan's first idle budget
(1.90 mW in all, with the balance cells of every branch on the last line),
so it marked the core free branch, the host line and the last line over.
The plan had been derived again before the run (2.0 mW, each running
branch's balance and delay cells in its own line). The script now takes
the plan's table; run again on the same build after the release, it gives:

=============================================  ==========  ==========
Line                                           mW          Budget, mW
=============================================  ==========  ==========
sample domain                                  0.2541      0.30
core free branch                               0.7864      0.80
partitions' clock feed and its delay           0.3139      0.30 (over)
host free registers, tree and delay            0.3550      0.35 (over)
gates, hold cells on port data, logic          0.2297      0.25
total                                          1.9391      2.00
=============================================  ==========  ==========

``make handoff`` wrote both levels' views into ``build/handoff`` and
compared the top's functional models with the routed top (10 checks at the
slow and 10 at the fast corner, all within 0.020 ns; the largest difference
was 0.0023 ns, setup of ``host_in_ready`` at the slow corner). Each
manifest gives the commit as ``3bbc799... dirty``: ``make signoff`` writes
its record into ``runs/signoff.csv``, and in the clone that file was the
only one changed when the views were written. The record was committed
after the run, with the routed pictures that ``make routed-images`` drew
from the same databases. ``make integration-tables`` wrote the pin tables
that ``doc/integration.rst`` now gives.
