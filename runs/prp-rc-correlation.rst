Estimated against routed parasitics
===================================

Release 1.3 closed the top at +0.035 ns of setup, and its worst paths, the
configuration unit's register decode, lost about 0.7 ns between global
route and the routed extraction. Every repair before routing trusts the
global-route estimate, so we measured where that estimate parts from what
routing builds, corrected it at the cause, and made the routed ECO time what
it changes on a routing too.

Method
------

``scripts/rc_correlation.tcl`` times a level at the slow corner in the
functional mode, once on the routed database (``5_2_route``, as detailed
routing left it) with the flow's extraction (the kit's OpenRCX rules, the
technology LEF's cut resistance, capacitance times 1.12, as sign-off reads
it), and once on the global-route database (``5_1_grt``), routed globally
again in the session with the flow's resources and estimated. The second
session follows the first one's worst paths pin by pin, so each stage (a
gate's delay and the wire delay after it) can be set beside its twin.
``scripts/rc_correlation.py`` joins the two and classes each driven net by
its bounding box, the layer that carries most of its routed wire, its
routed length against the bounding box, and whether it crosses a macro or a
fence edge or ends on an SRAM or partition pin. The study ran on release
1.3's build (55443bd) for the top's 200 worst setup endpoints (599 driven
nets) and the partition's 100 (247 nets).

What routing builds against the estimate
----------------------------------------

On the platform's wire values (``setRC.tcl``), the estimate read the top's
worst paths 1.30 ns better than the extraction (median over the 200), and
the worst one, ``u_config/arms_pending_q[0]`` to
``u_config/cap_cfg_data[3]``, at +0.973 ns where the extraction gave
-0.756 ns. The partition's estimate was 0.32 ns worse than its extraction.

=========================  ====  ===============  ===============  ===============
Top nets by main layer     Nets  Routed / est.    Routed / est.    Stage delay,
                                 length           load C           est. / routed (ns)
=========================  ====  ===============  ===============  ===============
Metal2                     258   0.64             0.86             52.0 / 50.0
Metal3                     267   0.76             0.93             66.9 / 65.6
Metal4                     10    0.83             1.00             3.7 / 3.8
Metal5                     64    0.94             1.66             36.4 / 56.3
=========================  ====  ===============  ===============  ===============

Routing made no net longer than global route had it (routed over estimated
length 0.55 to 0.94 in every class), took no detour around the SRAMs, the
fences or the spine (539 of the 599 nets routed within 1.2 times their
bounding box, four cross a macro), and laid the wire on the layers that
global route had chosen (Metal5 30,886 um routed against 30,442 um in the
global routes of the same nets). The loss is in the capacitance per micron.
The platform's values give Metal5 0.086 fF/um, about half of what the kit's
extraction gives there, and carry no corner factor, while sign-off reads the
slow corner's capacitance 12% over nominal:

=========================  ========================  ======================
Main layer (nets of 20 um  Estimate, platform        Routed extraction,
and more on the path)      values (fF/um)            slow (fF/um)
=========================  ========================  ======================
Metal2                     0.145                     0.178
Metal3                     0.154                     0.187
Metal4                     0.148                     0.177
Metal5                     0.092                     0.191
=========================  ========================  ======================

So the decode nets that global route lays on Metal5, 450 to 600 um long,
grew 2.1 to 2.3 times once routed. The three weak gates on the worst path
show it (routed extraction, slow corner):

::

  Fanout   Cap    Slew   Delay    Time   Description
     3    0.084  1.508   1.316   5.474 v u_config/_2526_/Y (sg13g2_nand4_1)
     1    0.067  1.006   1.200   6.674 ^ u_config/_2527_/Y (sg13g2_nor4_2)
     3    0.143  1.933   1.611  10.261 v u_config/_2571_/Y (sg13g2_nand3_1)
                                12.043   data arrival time
                                -0.756   slack (VIOLATED)

where the estimate had 62, 32 and 63 fF on the same nets. The platform's
resistance is also four to six times the extracted one (2.54 ohm/um on
Metal2 against 0.44), which made the estimate of long wires pessimistic and
hid part of the capacitance error in the partition.

The correction
--------------

``make wire-rc-fit`` extracts both levels' routed databases with the flow's
extraction, reads each net's routed length by layer
(``scripts/wire_lengths.tcl``), and fits one capacitance and one resistance
per micron to each routing layer by least squares over every routed net of
both levels (39,645 nets), with the technology LEF's 20 ohm for each via
(``scripts/wire_rc_fit.py``). It writes ``flow/wire_rc_values.tcl``:

==================  ==========================  ======================
Layer               Capacitance, nominal        Resistance (ohm/um)
                    (fF/um)
==================  ==========================  ======================
Metal2              0.126                       0.445
Metal3              0.156                       0.442
Metal4              0.142                       0.437
Metal5              0.161                       0.440
signal wire         0.151                       0.444
clock wire          0.149                       0.441
==================  ==========================  ======================

The median error of the fit on one net is 13.7%. Metal1 carries no routed
wire at either level and takes Metal2's values. ``flow/wire_rc.tcl`` applies
the set to each corner as sign-off reads its extraction (capacitance times
1.12 at the slow corner, 0.88 at the fast, nominal at the typical) and
replaces the platform's file in every estimating session of both levels:
the flow's stages, the views, the shift-mode legs, both ECOs and the own
checks. The clock balance had set Metal4's clock values of its own and now
takes the same clock wire values as every other session.

On the same global routes of release 1.3, re-estimated with the fitted
values:

=====================================  ==================  ==================
Estimate minus extraction (ns)         Platform values     Fitted values
=====================================  ==================  ==================
top, median of 200 worst paths         +1.296              +0.230
top, worst routed path                 +1.729              +0.584
partition, median of 100 worst paths   -0.315              -0.347
top Metal5 nets, routed / est. load C  1.66                1.06
=====================================  ==================  ==================

The top's Metal5 nets now agree within 6% on average. What is left has two
causes, and neither is a value that one set can fix:

* The top's worst decode nets run in the densest part of the band, around
  x = 1,580 to 1,740 um next to the spine, where the routed Metal5 nets of
  the paths extract at 0.24 to 0.28 fF/um at the slow corner against the
  fit's 0.180, from coupling to their neighbours. The estimate cannot see
  coupling.
* Global route counts short nets in whole routing cells, so nets under
  25 um are estimated 1.8 times as long as they are routed (routed over
  estimated length 0.55). That makes the partition's estimate about 0.3 ns
  pessimistic on its 40-stage paths and the top's short stages slightly so.

The aim was the worst paths' global-route slack within about 0.1 ns of the
routed extraction. The top's median of +0.230 ns and its worst path's
+0.584 ns miss it, so the top keeps its setup margin in the routed ECO,
whose prediction now holds (below).

The routed ECO on routed parasitics
-----------------------------------

``flow/eco_routed.tcl`` repaired on the extraction alone. What it changed
had no parasitics (EST-0027, wire-load models), and in release 1.3's first
functional round it predicted +0.072 ns at the slow corner and the
extraction after routing read -0.499 ns. Each round now routes every net
globally in its session, estimates them with the fitted values and reads
the extraction over the estimate (checked against the extraction's own
figures to 1 ps), so unchanged nets keep their extraction and changed nets
are timed on their global routes, rerouted as the repair goes. The global
route must not be in incremental mode while the repair runs: the first try
stopped with RSZ-0074 on a net that repair_design had just split. Each
round logs its prediction beside the extraction after routing (FLW-0973).

On a copy of release 1.3's routed top (``eco/5_3_fillcell.odb``, the input
of its ``5_6_eco_routed_func`` session), with the fitted values, 4 threads:

===================================  ==================  ==================
Functional round 1, slow corner      Release 1.3         This change
===================================  ==================  ==================
worst setup before the round (ns)    -0.175              -0.175
predicted after the repair (ns)      +0.072              +0.067
extraction after routing (ns)        -0.499              +0.082
error (ns)                           -0.571              +0.015
===================================  ==================  ==================

Hold at the fast corner was predicted within 2 ps. The shift session and a
second functional round were not part of this copy's comparison.

Development build
-----------------

Both levels were built again on the fitted values and the new routed ECO,
from the floorplan on (``make -f flow/flow.mk final-prp`` at a9efb86 with
the flow of 2e586be, 8 threads, then the top's setup round again at
d6024a5 with its margin raised, below). The partition ran the whole
sign-off (``SIGNOFF PASS``, 29 passed) and the top every sign-off check as
well (figures below from its ``slack`` check). Area, hold cells, clock
network, power and skew of both levels and the processor against release
1.3 are in ``runs/recovery-1.4-dev-figures.rst``, generated by
``scripts/recovery_figures.py`` on this build.

=============================================  ==============  ==============
Top (prp), slow corner, func                   Release 1.3     Development
=============================================  ==============  ==============
setup after placement repair (ns)              -5.226          -4.964
setup at the tree (ns)                         -0.878          -1.068
setup at global route (ns)                     +0.012          -0.183
setup after the first routing (extraction)     -0.756          -0.160
setup after the ECO's second routing           -0.175          -0.828
setup after the routed ECO (flow)              -0.530          +0.042
setup after the setup round (flow)             +0.035          +0.210
sign-off setup, slow (ns)                      +0.035          +0.210
sign-off hold, fast, func and shift (ns)       +0.053, +0.053  +0.055, +0.055
=============================================  ==============  ==============

=============================================  ==============  ==============
Partition (prp_corr)                           Release 1.3     Development
=============================================  ==============  ==============
setup at global route (ns)                     +0.008          +0.028
sign-off setup, slow (ns)                      +0.240          +0.363
sign-off hold, fast (ns)                       +0.062          +0.066
sign-off power (mW)                            21.69           21.6
=============================================  ==============  ==============

Global route now reads the top's decode paths as failing, where release 1.3
read them as met, and the repair at global route works on them (169
endpoints, ending at -0.190 ns on the core wake gate's enable). The two
routings of the same netlist still differ by up to 0.7 ns on the decode
paths (-0.160 after the first, -0.828 after the hold ECO's second), so the
estimate cannot carry the top's setup margin alone.

The routed ECO's rounds, prediction against the extraction after routing,
slow corner:

===============================================  ==========  ==========  ========
Round                                            Predicted   Extracted   Error
===============================================  ==========  ==========  ========
partition, functional                            +0.347      +0.365      +0.018
top, functional (margin 0.05 ns)                 +0.049      +0.042      -0.007
top, setup round (margin 0.1 ns)                 +0.121      +0.067      -0.054
top, setup round (margin 0.25 ns)                +0.147      +0.210      +0.064
===============================================  ==========  ==========  ========

Hold at the fast corner came within 2 ps in every round. Two rounds miss
the aim of 0.03 ns. In the first, the repair reached +0.121 ns on the
register decode, and the extraction put the worst path on the core wake
gate's enable at +0.067 ns, a path at +0.136 ns before the round whose
``u_host_link/_5286_`` and ``_5289_`` stages came out 0.068 ns slower;
which change of the round slowed them was not traced. Each round also
routes again the 410 to 460 nets whose wires the router cannot read back,
and 210 nets changed by more than 0.5 fF in that round, so part of every
round's result is a new routing that the repair could not foresee. In the
second, the repair stopped at +0.147 ns and the extraction read 0.064 ns
better: the estimate of the nets that it changed, most of them short, is
pessimistic by the routing-cell count described above. Sign-off read the
top at +0.210 ns, the flow's own figure.

The spread of the corrected estimate on this build, measured in the sixth
review with the same scripts: the top's 200 worst paths read 0.238 ns
worse on the estimate than on the extraction at the median (from -0.545 to
+0.521 ns), with the worst routed path (``in_word[17]`` to
``reg_rd_data[7]``) at +0.362 estimated against -0.160 ns; the partition's
read 0.442 ns worse at the median. The review traces the partition's
pessimism mainly to its Metal4 nets in the SRAM column, which extract at
0.111 fF/um against the fit's 0.153 at the slow corner, more than to the
short nets, which carry only 8.5 of its 218 ns of stage delay. One set of
values for both levels cannot serve both, which the job asks for, so the
aim of 0.1 ns stays missed.

The decode placed by query
--------------------------

On the development build the register read decode (the fan-in of
``reg_rd_data``, ``reg_rd_valid`` and ``peer_wr_data`` inside the
configuration unit, 421 gates from 308 registers) lies at x = 1,389 to
1,997 um (10th to 90th percentile) around the spine, and the 544 inbound
word registers that feed it at x = 2,403 to 2,980 um, so each path carries
600 to 1,000 um of wire. A run of the top from its floorplan (``exp3``, a
copy of the development build with flow/prp/post_pdn.tcl extended, 8
threads) put the 489 gates of that fan-in into a fence of 100.8 by
102.1 um above the west end of ``u_ref_ram1``, next to the host link:

==========================================  ============  ============
Top, slow corner, func (ns)                 Development   With fence
==========================================  ============  ============
setup at global route                       -0.183        -0.451
setup after the first routing               -0.160        -0.783
setup before the routed ECO                 -0.828        -0.512
==========================================  ============  ============

Global placement converged with the third fence. The routed ECO then
stopped on a crash of OpenROAD (signal 11 at the end of ``repair_timing``'s
passes, with global-route parasitics), so the run has no finished figure,
and the fence is not kept. The read mux's 308 inputs come from registers
placed by their consumers along the band, so moving the decode east
lengthens those paths as much as it shortens the inbound word's. The path
meets with margin in this floorplan after the routed rounds (+0.210 ns at
sign-off), so the register read was not pipelined.

Faults of the new routed ECO
----------------------------

Two more runs of the top met faults in the new routed ECO. In the decode
fence run the session crashed (signal 11) at the end of ``repair_timing``.
In a run that built each fence's free-branch delay from small cells only
(``f3``, not kept: its idle figure was not measured before this record),
``repair_design`` stopped with RSZ-0074 on ``u_host_link/in_read_q[3]``,
whose global route reached one of its two pins. The round now repairs on
placement estimates of the fitted values when that happens (FLW-0976,
ed93a0a). Run again on ``f3``'s database, it then crashed in detailed
routing's pin access (signal 11 in ``FlexPA``); without the session's own
``pin_access`` before its global route (0fc6c55) the same round routed
through. The development build above ran before both fixes and met neither
fault.
