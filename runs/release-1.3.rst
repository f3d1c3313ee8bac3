Release 1.3: one clean run with the fenced free branches
========================================================

Release 1.3 is made by one ``make -j2 signoff`` and then ``make handoff``
and ``make integration-tables`` from an empty build in a fresh clone at
55443bd placed beside the locked limits, so that sign-off's lock check runs.
The design changes against release 1.2 are in ``runs/prp-idle-margin.rst``
and the figures before and after in ``runs/recovery-1.3.rst``.

The run
-------

``make -j2 signoff`` ran from 17:39:36 to 20:31:13 UTC (172 minutes, exit
status 0), ``make handoff`` to 20:33:55 (exit 0) and ``make
integration-tables`` to 20:33:56 (exit 0), on a machine of 15 cores and
47 GB. A CI run in another clone shared the machine for the first 13
minutes.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen,
                      rebuilt, levels, faults, record``
``prp``               ``SIGNOFF PASS prp: 30 passed; not applicable: frozen,
                      rebuilt, faults, record``
====================  ==============================================================

The lock check passed at both levels, and the top's ``levels`` check
passed. Sign-off's figures (``signoff/LEVEL/report.json``):

=============================  ==============  ==============  ==============  ==============
Figure                         ``prp_corr``    ``prp``         ``prp_corr``    ``prp``
                               release 1.3     release 1.3     release 1.2     release 1.2
=============================  ==============  ==============  ==============  ==============
setup slack (slow)             +0.240 ns       +0.035 ns       +0.101 ns       +0.153 ns
hold slack (fast, func)        +0.062 ns       +0.053 ns       +0.048 ns       +0.054 ns
hold slack (fast, shift)       +0.066 ns       +0.053 ns       +0.070 ns       +0.066 ns
power (workload)               21.69 mW        101.76 mW       21.68 mW        101.89 mW
cell area                      290,495 um2     412,970 um2     290,395 um2     410,826 um2
placed cells                   19,839          20,126          19,836          19,817
static IR drop, ``VDD``        1.19 mV         3.57 mV         1.17 mV         2.19 mV
=============================  ==============  ==============  ==============  ==============

The top's worst setup path fell from +0.153 to +0.035 ns. It is one of the
configuration unit's register decode paths, which lose about 0.7 ns
between global route and the routed extraction on this floorplan, and the
routed ECO's setup round brought it from -0.530 to +0.035 ns on the flow's
extraction (``runs/prp-idle-margin.rst``). That is met, but it is the
thinnest path of the release and below release 1.2's, which the work set
out to keep. The partition's setup rose from +0.101 to +0.240 ns with its
root gate beside the clock pin.

Own scripts
-----------

Every own script passed in the same ``make signoff``:

========================================  =========================================================
Own check                                 Result
========================================  =========================================================
clocks, both levels, both modes,          passed; slow corner: partition 0.562 ns skew, 2.127 ns
slow and fast corners                     insertion at most; top core flat 0.609 ns (3.074 to
                                          3.684 ns), sample 0.297, host 0.384, scan flat 0.625 ns
                                          (3.264 to 3.890 ns)
hold-buffer area                          passed: partition 2.38%, top 2.13%
idle power (strict)                       passed: partition 5.1% (2.1896 of 43.1994 mW), top 11.2%
                                          (1.4682 of 13.1227 mW)
idle breakdown                            passed (a report), total 1.4682 mW against the plan's
                                          1.52 mW; no line over its budget
four-state reset                          passed: partition 2,000 checks, top 1,041, no unknown
outline and channels                      passed: 3,008.64 by 2,007.18 um, channels 39.36 um
exception proof                           passed
flat timing                               passed in both modes at both corners
scan shift                                passed: partition 4 of 4 chains, top 24 of 24
hold closure by class                     passed at both levels in both modes
handoff compare                           passed, 10 checks at each corner within 0.020 ns;
                                          largest difference 0.0064 ns (hold of
                                          ``host_out_data``, slow corner)
========================================  =========================================================

The scan domain's flat span in shift mode at the slow corner is 0.625 ns,
against 0.915 ns in the development build that the fifth review read (F1):
the scan legs now carry 6 and 4 ``sg13g2_dlygate4sd1_1`` cells and put the
sample and host registers 0.13 ns before the core mean at the tree stage.

Idle breakdown of the top (``checks/prp/idle_breakdown_6_final.log``):

=============================================  ==========  ==========
Line                                           mW          Budget, mW
=============================================  ==========  ==========
sample domain                                  0.2527      0.26
core free branch                               0.5026      0.51
partitions' clock feed and its delay           0.1781      0.18
host free registers, tree and delay            0.3177      0.32
gates, hold cells on port data, logic          0.2171      0.25
total                                          1.4682      1.52
=============================================  ==========  ==========

What was not done
-----------------

The free gate still leaves its fence in the tree stage (fifth review, F2,
open). The top's worst setup is below release 1.2's, as above. The
routed ECO's repair still predicts more slack than the extraction then
gives (``runs/prp-idle-margin.rst``).
