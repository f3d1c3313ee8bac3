Release 1.4: fitted wire values, routed ECO on global routes, top RTL repairs
=============================================================================

Release 1.4 is made by one ``make -j2 signoff`` and then ``make handoff``
and ``make integration-tables`` from an empty build in a fresh clone at
0ed2ec4 placed beside the locked limits, so that sign-off's lock check runs.
Against release 1.3 it carries the wire values fitted to the kit's
extraction and the routed ECO on global-route estimates
(``runs/prp-rc-correlation.rst``), the free gate held in its fence with a
head delay for each fence, and the repairs of four faults in the top's RTL
(``runs/prp-rtl-repairs.rst``). The figures before and after are in
``runs/recovery-1.4-figures.rst``.

**The release is not signed off.** Sign-off passed at both levels and every
own script passed but one: the four-state simulation (Icarus) could not
read the top's RTL at 0ed2ec4. 23a4349 rewrites the two statements that it
stopped on without changing the logic; release 1.4.1
(``runs/release-1.4.1.rst``) is the clean run of that RTL, at 9c404bd, and
it is signed off.

The run
-------

``make -j2 signoff`` ran from 11:50 to 14:20 UTC (150 minutes, exit status
2, from the four-state check alone), ``make handoff`` and ``make
integration-tables`` after it, on a machine of 15 cores and 47 GB. A
development run of the top at 364c69f shared the machine until 13:55 and a
CI run from 13:53 to 14:06.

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
                               release 1.4     release 1.4     release 1.3     release 1.3
=============================  ==============  ==============  ==============  ==============
setup slack (slow)             +0.363 ns       +0.077 ns       +0.240 ns       +0.035 ns
hold slack (fast, func)        +0.066 ns       +0.059 ns       +0.062 ns       +0.053 ns
hold slack (fast, shift)       +0.070 ns       +0.067 ns       +0.066 ns       +0.053 ns
power (workload)               21.60 mW        102.33 mW       21.69 mW        101.76 mW
cell area                      290,641 um2     429,581 um2     290,495 um2     412,970 um2
placed cells                   19,847          21,162          19,839          20,126
static IR drop, ``VDD``        1.08 mV         2.25 mV         1.19 mV         3.57 mV
=============================  ==============  ==============  ==============  ==============

The top's worst setup path is the configuration unit's register decode
into ``u_config/cap_cfg_data[3]``. The last routed setup round predicted
+0.242 ns and the extraction gave +0.077 ns (``FLW-0973 ... error -0.165
ns``), so the top ends below the 0.15 ns that the round aims at, though
above release 1.3. The top's two functional rounds and its setup round
each fell back to placement estimates after ``RSZ-0074`` (``FLW-0976``);
every round of both levels routed without violations, and the partition's
rounds needed no fallback. Sign-off's count of the top's synthesized cells rose from
15,549 to 16,702 with the new arm, loss and report counts.

Own scripts
-----------

========================================  =========================================================
Own check                                 Result
========================================  =========================================================
clocks, both levels, both modes,          passed; slow corner: partition 0.172 ns skew, 1.734 ns
slow and fast corners                     insertion at most; top core flat 0.291 ns (3.606 to
                                          3.897 ns), sample 0.386, host 0.318, scan flat 0.586 ns
                                          (3.624 to 4.210 ns)
hold-buffer area                          passed: partition 2.48%, top 1.97%
idle power (strict)                       passed: partition 4.9%, top 11.1% (1.5619 of 14.0087 mW)
idle breakdown                            passed (a report), total 1.5619 mW against the plan's
                                          1.52 mW; three lines over their budget (below)
four-state reset                          partition passed (2,000 checks, no unknown); top
                                          **failed**: Icarus stopped on ``rtl/prp_replay.sv:570``
                                          ("Error in property_spec of concurrent assertion item")
outline and channels                      passed
exception proof                           passed
flat timing                               passed in both modes at both corners
scan shift                                passed: partition 4 of 4 chains, top 24 of 24
hold closure by class                     passed at both levels in both modes
handoff compare                           passed, 10 checks at each corner within 0.020 ns;
                                          largest difference 0.0171 ns (hold of
                                          ``host_out_data``, slow corner)
========================================  =========================================================

The four-state failure is a reading fault of the simulator, not of the
design: Icarus cannot parse the implication that the broadcast assertions
used at 0ed2ec4, nor, once past it, the copy of a whole unpacked array in
the LOST queue. 23a4349 writes both without them. On that commit the
four-state simulation of the top passes (1,041 checks, no unknown), the
bench passes, CI passed, and the flow's synthesis gives a netlist equal to
0ed2ec4's apart from its source-line attributes. A run of the top's flow
at 680c3f9 (the RTL of 23a4349) on this build's partition gave the same
final database (DEF equal byte for byte, GDS equal but for its date
records); sign-off and the own checks were not run on it
(``runs/prp-rtl-repairs.rst``).

Idle breakdown of the top (``checks/prp/idle_breakdown_6_final.log``):

=============================================  ==========  ==========  ==========
Line                                           mW          Budget, mW  Release 1.3
=============================================  ==========  ==========  ==========
sample domain                                  0.2512      0.26        0.2527
core free branch                               0.5166      0.51        0.5026
partitions' clock feed and its delay           0.2202      0.18        0.1781
host free registers, tree and delay            0.3154      0.32        0.3177
gates, hold cells on port data, logic          0.2585      0.25        0.2171
total                                          1.5619      1.52        1.4682
=============================================  ==========  ==========  ==========

The idle share fell from 11.19% to 11.15% only because the full load rose
(13.12 to 14.01 mW). The idle power itself rose by 0.094 mW, and three
lines are over the plan's budget: the partitions' clock feed with its head
delay for each fence (F2), the core free branch, and the delay and balance
cells with the logic.

What was not done
-----------------

The release is not signed off, as above; release 1.4.1 is its clean run at
9c404bd, signed off with the same figures. The routed ECO's last
setup round still predicts more slack than the extraction gives (0.165 ns
here). The idle power rose against release 1.3, as above.
