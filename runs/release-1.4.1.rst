Release 1.4.1: release 1.4's design signed off from an empty build
===================================================================

Release 1.4.1 is made by one ``make -j2 signoff`` and then ``make handoff``
and ``make integration-tables`` from an empty build in a fresh clone at
9c404bd placed beside the locked limits, so that sign-off's lock check runs.
Its design is release 1.4's (``runs/release-1.4.rst``): the RTL of
23a4349, which writes two statements of release 1.4's top RTL (0ed2ec4) in
a form that Icarus reads, with the same logic, and the flow, constraints
and tests of release 1.4. Commits after 23a4349 and up to 9c404bd change
only documents and run records.

**The release is signed off.** Sign-off passed at both levels with the lock
check, and every own script passed, the top's four-state simulation among
them.

The run
-------

``make -j2 signoff`` ran from 16:29 to 18:44 UTC on 25 December 2026 (135
minutes, exit status 0), then ``make handoff`` (exit status 0, hand-off
comparison passed) and ``make integration-tables`` on the same build, on a
machine of 15 cores and 47 GB that ran nothing else. The working tree stayed
equal to the commit through the run: sign-off's ``--record`` wrote
``runs/signoff.csv`` unchanged, and the hand-off manifests record a clean
tree.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen,
                      rebuilt, levels, faults, record``
``prp``               ``SIGNOFF PASS prp: 30 passed; not applicable: frozen,
                      rebuilt, faults, record``
====================  ==============================================================

The lock check passed at both levels, and the top's ``levels`` check
passed. Sign-off's figures (``signoff/LEVEL/report.json``), which equal
release 1.4's at every digit:

=============================  ==============  ==============
Figure                         ``prp_corr``    ``prp``
=============================  ==============  ==============
setup slack (slow)             +0.363 ns       +0.077 ns
hold slack (fast, func)        +0.066 ns       +0.059 ns
hold slack (fast, shift)       +0.070 ns       +0.067 ns
power (workload)               21.60 mW        102.33 mW
cell area                      290,641 um2     429,581 um2
placed cells                   19,847          21,162
synthesized cells              17,593          16,702
static IR drop, ``VDD``        1.08 mV         2.25 mV
=============================  ==============  ==============

The top's worst setup path is the configuration unit's register decode into
``u_config/cap_cfg_data``. The routed ECO's last functional round predicted
+0.242 ns and the extraction gave +0.077 ns (``FLW-0973 ... error -0.165
ns``); the top's functional and setup rounds fell back to placement
estimates after ``RSZ-0074`` (``FLW-0976``), as in release 1.4, and every
round of both levels routed without violations.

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
four-state reset                          passed: partition 2,000 checks, top 1,041 checks, no
                                          unknown at either level
outline and channels                      passed
floorplan and utilization, both levels    passed: partition 17 checks, utilization 53.5%; top 38
                                          checks, utilization 52.9% (targets 52% and 50%, -2/+6);
                                          run on this build after its sign-off by ``make
                                          check-floorplan-prp_corr check-floorplan-prp``
exception proof                           passed
flat timing                               passed in both modes at both corners
scan shift                                passed: partition 4 of 4 chains, top 24 of 24; the two
                                          broken-chain inputs (the scan inputs of two flops
                                          swapped; one tied low) each failed one chain
hold closure by class                     passed at both levels in both modes
handoff compare                           passed, 10 checks at each corner within 0.020 ns;
                                          largest difference 0.0171 ns (hold of
                                          ``host_out_data[5]``, slow corner)
========================================  =========================================================

Idle breakdown of the top (``checks/prp/idle_breakdown_6_final.log``):

=============================================  ==========  ==========
Line                                           mW          Budget, mW
=============================================  ==========  ==========
sample domain                                  0.2512      0.26
core free branch                               0.5166      0.51
partitions' clock feed and its delay           0.2202      0.18
host free registers, tree and delay            0.3154      0.32
gates, hold cells on port data, logic          0.2585      0.25
total                                          1.5619      1.52
=============================================  ==========  ==========

Against release 1.4's build
---------------------------

``make recovery-figures`` read this build against release 1.4's build
(0ed2ec4), which was still at hand on the machine: every figure of the
partition, the top and the whole processor is equal
(``runs/recovery-1.4.1-figures.rst``). The final databases (``6_final.odb``)
and netlists of both levels are equal byte for byte to release 1.4's, and
the GDS of both levels differ only in their date records (``BGNLIB``, and
``BGNSTR`` of each structure), as a record-by-record comparison of the
streams read. The routed pictures ``runs/prp_corr_routed.png`` and
``runs/prp_routed.png`` were drawn from this build by ``make
routed-images`` and are equal pixel for pixel to release 1.4's.

ECOs and metal changes
----------------------

The layout of both levels is made by the flow alone. The routed ECO
(``flow/eco_routed.tcl``, with ``flow/prp/eco_setup.mk`` for the top's
setup round) is a scripted stage of the flow that runs in every build, and
no hand ECO or metal patch has been made on any layout of this project, so
no such script or patch lies outside the flow.

What is not met
---------------

The release meets the sign-off bars and the requirements' targets; what it
leaves open is listed in the README's open items. In this run: the top's
idle power is 1.5619 mW against the plan's budget of 1.52 mW, with three
budget lines over (above), though the share, 11.15% of full load, is within
the 15% target; and the top's setup margin, +0.077 ns, is below the 0.15 ns
that the routed ECO's last round aims at, since that round's prediction was
0.165 ns above the extraction.
