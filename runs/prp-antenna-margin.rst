Antenna margin after detailed routing, and the top's setup round
================================================================

The fault
---------

On the build of b617321 (``runs/prp-antenna-gds.rst``) the top's GDS broke
the kit's antenna rule on one net by ``scripts/antenna_gds``:
``cap_rd_addr[1]`` at ``hold5562/A``, 203.2 against 200 from Metal3, where
``check_antennas`` on the routed database read 199.36. Every repair after
detailed routing kept no margin: the flow's route step ran the stock
``repair_antennas`` only on nets over 200, and the routed ECO repaired only
when its count rose. The repair after global routing keeps 30%, but on
detailed routes ``repair_antennas -ratio_margin`` finds nothing: with 10, 30
and 60 on the top's routed database of b617321 it reported no net, while
``check_antennas`` put 8 pins over 180 (a session that read
``5_route.odb``, ran ``check_antennas -verbose`` and the three repairs).

How far the two counts differ
-----------------------------

A copy of the strict deck with the limit of Ant.b lowered from 200 to 100
(a survey only, not a check of the project) ran on both GDS files of
b617321, and each marker's gate was matched to its cell and layer in
``check_antennas -verbose`` on the same level's ``6_final.odb``:

============================================  ==========  ==================  ==========
Pin (b617321)                                 GDS count   ``check_antennas``  Excess
============================================  ==========  ==================  ==========
top ``hold5562/A``, Metal3                    203.22      199.36              1.94%
top ``u_config/_4004_``, Metal4               199.02      198.55              0.24%
top ``u_replay/_2266_``, Metal4               196.38      195.66              0.37%
top clock gate ``SCE``, Metal2                195.78      194.86              0.47%
top ``u_capture/arm_count_q[7]_reg``, Metal2  152.35      148.82              2.37%
partition ``u_profile/row0[48]_reg``, Metal2  198.89      197.94              0.48%
partition ``u_profile/ram_addr[4]_reg``,      184.63      183.67              0.52%
Metal4
============================================  ==========  ==================  ==========

On the 112 markers of the top's own cells at 140 or more, the GDS count lay
0.24% to 2.37% above ``check_antennas``; on the partition's 45, 0.24% to
0.52%. A margin of 10% (every pin at 180 or less by ``check_antennas``)
holds four times the largest. Four markers at the top lie on gates inside
two capture SRAMs, at 148.9 where ``check_antennas`` reads 31.5 and 35.8
for the SRAM pins, since an SRAM's LEF leaves its own metal out: the
margin cannot see those, and the diodes at the SRAM inputs, placed before
global routing, stand for them. The other 45 markers at the top lie inside
the partitions.

The change (f390013)
--------------------

``repair_antenna_margin`` (``flow/pin_diodes.tcl``) reads
``check_antennas -verbose`` for every net and takes each pin whose ratio on
any layer exceeds 90% of the limit that ``check_antennas`` applies there. Each
gets an ``sg13g2_antennanp`` at the free row site nearest to the pin's
column in the row below its cell (the row above in a second pass), fixed
there and named after its pin (``antenna_pin``), and its net loses its
wires and is routed again; up to three passes, then a warning
(``FLW-0985``) for any pin still over. It runs:

- after the flow's own detailed routing and its stock repair, in the base
  and ``eco`` variants (``flow/post_detail_route.tcl`` as
  ``POST_DETAIL_ROUTE_TCL``);
- at the end of each round of the routed ECO (``flow/eco_routed.tcl``), in
  place of the stock repair that ran only when the count rose, and once
  more after the rounds for nets that no round routed;
- and the routed ECO now stops the flow on any antenna violation left at
  its end, not only on a rise.

Trials on the databases of b617321, before the release run:

- On the routed top, a first version put each diode in the pin's own row.
  It cleared 7 of 8 pins, but the clock gate's ``SCE`` (net ``net5741``)
  rose from 194.86 to 221.48 and 223.58 over three passes: the net's new
  route ran 190 um of Metal2 down to the pin, and each diode beside the
  cell was joined to it by Metal3, the layer that runs across. With the
  diode in the row below, in the pin's column, one pass cleared all 8
  pins (8 diodes, 678 s for the first version's three passes).
- The partition's routed ECO (func) on the ``eco`` variant's database
  placed 11 diodes in its round and left no pin over 180; setup +0.256 ns
  and hold +0.049 ns after it, as before. The shift round with the margin
  set to 25% in a scratch copy of the flow placed 8 diodes in one pass.

The release run at f390013
--------------------------

One ``make -j2 signoff`` from an empty build in a fresh clone at f390013
beside the locked limits, from 18:05 UTC on 26 December 2026, on a machine
of 15 cores and 47 GB that also ran CI (until 18:23), the trials above and,
from 20:43, the rebuild below; then ``make handoff`` and ``make
integration-tables`` on the same build.

The partition's sign-off ran beside the top's flow and the top's after
it; ``make signoff`` then ran the own checks.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen,
                      rebuilt, levels, faults, record``
``prp``               ``SIGNOFF FAIL prp (not signed off): 26 passed; failed:
                      routing, lvs, parasitics, slack; not applicable: frozen,
                      rebuilt, faults, record``
====================  ==============================================================

=============================  ====================  ====================
Figure (sign-off)              ``prp_corr``          ``prp``
=============================  ====================  ====================
setup slack (slow)             +0.225 ns (+0.256)    -0.179 ns (+0.121)
hold slack (fast, func)        +0.065 ns (+0.066)    +0.049 ns (+0.057)
hold slack (fast, shift)       +0.075 ns (+0.077)    +0.049 ns (+0.057)
power (workload)               21.62 mW (21.62)      102.39 mW (102.43)
cell area                      294,675 um2           437,604 um2
                               (294,591)             (436,884)
placed cells                   20,577 (20,562)       22,602 (22,533)
static IR drop, ``VDD``        1.18 mV               1.67 mV
DRC                            clean                 clean
=============================  ====================  ====================

The figures of the build of b617321 are in brackets. The top's four
failures have one cause, its setup round (below): ``slack`` fails on setup,
-0.179 ns from ``u_host_link/in_word[17]_reg`` to
``u_config/peer_wr_data[43]_reg`` (5 of 7,476 endpoints, 0.785 ns in all),
and ``routing``, ``lvs`` and ``parasitics`` each fail on one open net,
``u_config/net5829``, which ``u_config/rebuffer5830/X`` does not join to
``u_config/_4014_/A``. Sign-off's ``antenna`` check passed at both levels,
as did ``drc``, ``electrical``, ``power``, ``ir`` and the top's
``levels``.

Own scripts on the build (``make signoff``'s own steps, then ``make
handoff`` and ``make integration-tables``):

========================================  =========================================================
Own check                                 Result
========================================  =========================================================
GDS antenna (``scripts/antenna_gds``)     passed at both levels: ``prp_corr`` 31 rules, 0 markers
                                          (deck ran in 399 s); ``prp`` 31 rules, 0 markers (999 s)
clocks, both levels, both modes,          passed; slow corner: partition 0.172 ns skew, 1.739 ns
slow and fast corners                     insertion at most; top core flat 0.310 ns (3.517 to
                                          3.827 ns), sample 0.338, host 0.308, scan flat 0.464 ns
                                          (3.743 to 4.207 ns)
hold-buffer area                          passed: partition 2.44%, top 1.90%
idle power (strict)                       passed: partition 4.9%, top 11.1% (1.5580 of 14.0207 mW)
idle breakdown                            passed (a report), total 1.5580 mW against the plan's
                                          1.52 mW
four-state reset                          passed: partition 2,000 checks, top 1,041 checks, no
                                          unknown
outline and channels                      passed
exception proof                           passed
scan shift                                passed: partition 4 of 4 chains, top 24 of 24; the two
                                          broken-chain inputs each failed one chain
flat timing                               failed in both modes at both corners: the driver of the
                                          open net, ``u_config/rebuffer5830/X``, has no parasitics
hold closure by class                     partition passed in both modes; top failed in both: one
                                          loaded net without parasitics (the open net)
hand-off                                  failed: the top's slow functional model stops on the
                                          open net (``no parasitics on loaded net
                                          u_config/net5829``)
integration tables                        failed, nothing written: no manifest of the top's
                                          hand-off
recovery figures                          written (``build/checks/recovery_figures.rst``)
========================================  =========================================================

``make signoff`` exited with status 2, as did ``make handoff`` and ``make
integration-tables``. Every failure of the top traces to its setup round.
The integration notes' tables therefore stay those of release 1.4.1.

Diodes that the margin placed, by stage (``FLW-0984``):

==============================================  ==============  ==============
Stage                                           ``prp_corr``    ``prp``
==============================================  ==============  ==============
route step (``5_2_route``, base)                8 (3 passes)    14 (3 passes)
route step of the ``eco`` variant               9 (2 passes)    6 (3 passes)
routed ECO, functional round                    0               1 (2 passes)
routed ECO, shift round                         0               0
setup round (top)                               not run         0
==============================================  ==============  ==============

In three stages a pass found a pin that the passes before had made worse
by routing it or its neighbours again, and the next pass cleared it: the
top's ``fanout4974/A`` at 1,255 after the base route's first pass, the top's
``u_config/_5520_/A2`` at 205.86 in the ``eco`` variant, and the
partition's ``u_profile/_1270_/A`` at 305.22. The highest ratio that
``check_antennas`` reads on the final databases is 174.60 in the partition
and 174.95 at the top, against 180.

The top's setup round
---------------------

The top's setup round (``5_8_eco_setup_func``) repaired on placement
estimates after ``RSZ-0074`` (``FLW-0976``), predicted +0.256 ns and read
-0.179 ns on the extraction after routing, against +0.043 ns at its input
(``FLW-0973`` error -0.435 ns); the stage runs one round. Its routing also
left one net open: ``u_config/net5829``, from the repair's new buffer
``u_config/rebuffer5830``, which the round's own checks do not look for
(it counts routing violations, not opens). Neither net nor buffer is in
the round's input. Sign-off read both.

The change (22e1f8f): ``flow/prp/eco_setup_keep.sh`` reads the round's
summary (``FLW-0949``) and prints ``keep`` or ``drop``; on ``drop`` the
stage skips its shift round and passes its input (``5_7_eco_routed.odb``,
repaired in both modes by the routed ECO before it) on as its output. The
script fails on a missing log or on a log without the summary (tried: exit
1 on both); on the logs of f390013, b617321 and the routed ECO's functional
round it printed ``drop`` (0.043 -> -0.179), ``keep`` (0.087 -> 0.122) and
``keep`` (-0.419 -> 0.043).

The top rebuilt at 22e1f8f
--------------------------

A fresh clone at 22e1f8f was given a copy of the release run's build
(without its top sign-off and own checks). ``make final-prp`` kept every
stage by its inputs' content up to the top's routed ECO and ran the top's
setup stage and final stage again: the round ran as before (0.043 ->
-0.179 ns) and was dropped, and the final stage ran on the routed ECO's
output. The top's sign-off then ran by its command (``signoff run
signoff/prp.toml -j 8 --record``, as ``make signoff`` runs it), against
the partition's sign-off of the release run. A first run was stopped after
20 checks, once ``electrical`` had failed; it ran again in full from 21:12,
followed by ``make handoff`` and the rest of ``make signoff``'s own steps.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp``               ``SIGNOFF FAIL prp (not signed off): 29 passed; failed:
                      electrical; not applicable: frozen, rebuilt, faults, record``
====================  ==============================================================

Setup slack +0.043 ns, hold +0.049 ns (fast, both modes), 102.39 mW,
437,492 um2, 22,598 placed cells, 1.67 mV of static drop; ``routing``,
``lvs``, ``parasitics``, ``slack``, ``drc`` and ``antenna`` passed. The one
failure: a pin over the slew limit in both modes,
``u_ref_ram1/u_macro/A_DIN[7]`` at 0.6002 ns against 0.5952 ns, on net
``net5339``, which the hold cell ``hold5340`` (``sg13g2_dlygate4sd3_1``)
drives into the SRAM pin, a ``load_slew4182`` buffer and the pin's diode.
The routed ECO's shift round had left it (``FLW-0949 shift: ... slew 0 ->
1``): that round repairs only hold, and the setup round's
``repair_design`` had mended it in the builds before. ``make handoff``
passed on this build (hand-off comparison passed, 10 checks at each
corner within 0.020 ns), and ``scripts/antenna_gds`` on its top GDS, run
beside it on a copy of the file, found 0 markers in 31 rules (1,041 s).
The rest of ``make signoff``'s own steps then passed on this build
(``make -k checks CHECK_STAGE=6_final``, ``make scan-sim``, ``make
hold-closure``, ``make recovery-figures``, each exit status 0), and so
did ``make handoff`` again and ``make integration-tables``: the GDS antenna
check at both levels (``prp`` 0 markers, deck ran in 970 s), clocks (top
core flat 0.310 ns skew, 3.517 to 3.827 ns; scan flat 0.464 ns at the slow
corner), hold-buffer area (2.44% and 1.90%), idle power (4.9% and 11.1%,
1.5580 of 14.0218 mW at the top), four-state reset, outline, exception
proof, flat timing in both modes at both corners, scan shift (4 of 4 and
24 of 24 chains) and hold closure at both levels in both modes. The tables
that ``make integration-tables`` wrote on this build were not taken into
the integration notes, since the build is not signed off.

The change (371d741): in place of a dropped round the stage runs a
functional round on its input with no setup target (``ECO_SETUP_MARGIN``
of -100), which repairs the electrical rules and hold, and then its shift
round on that.

The top rebuilt at 371d741
--------------------------

A fresh clone at 371d741 was given a copy of the 22e1f8f build's
databases, and ``make final-prp`` ran the top's setup and final stages
again. The setup round was dropped as before; the electrical-only round
(``5_8_eco_electrical_func``) fell back to placement estimates after
``RSZ-0074``, changed 2 nets (1 cell new or moved, 3 neighbour nets and
469 unreadable wires routed again) and mended the functional slew miss,
but the extraction after its routing read the functional setup at
-0.139 ns (from +0.043, ``FLW-0949``), and the shift round after it still
counted one slew miss (``slew 1 -> 1``, 0 nets changed). Its sign-off was
not run, since the flow's figures already miss. 371d741 is reverted at
70b7740, so the head's flow is 22e1f8f's.

What the three attempts show
----------------------------

The antenna margin holds in every layout (the GDS check passed on the top
of f390013 and of 22e1f8f and on the partition, 0 markers each), and it
did not move the partition's closure. The top's closure after its routed
ECO is what misses: each round of the routed ECO routes again the nets
whose wires the router cannot read back (469 to 511 a round here) and the
edited cells' neighbours, and the configuration decode's worst paths move
with them by more than the round's prediction allows (-0.435 ns in the
setup round, -0.182 ns in a round that changed two nets), while the
routed ECO's shift round, which repairs hold only, can leave a slew miss
that only a functional round mends. Next steps that these runs point to:
route the unreadable nets once, before the rounds, so that a round
routes only what it changes; repair the electrical rules in the shift
round too; and look for open nets after each round's routing.

Pictures
--------

``runs/prp_corr_routed.png`` and ``runs/prp_routed.png`` were drawn by
``make routed-images`` from the build of 22e1f8f (the partition's layout
is the release run's).
