Top: second ECO round on the routed database
============================================

The whole sign-off run of the top on the 9651207 build ended ``SIGNOFF
OPEN`` on two items of the host link at the slow corner: 319.5 fF at
``u_host_link/in_word[3]_reg/Q`` (limit 300 fF) and -0.030 ns from
``out_words_q[483]`` to ``host_out_data[3]``. The first ECO
(``flow/eco_hold.tcl``) repairs on its own figures and then routes the whole
level again, and that route moved both items past their limits. We added
the stage ``eco-routed-LEVEL`` (``flow/eco_routed.tcl``) between ``eco`` and
``final``. It extracts the routed database as sign-off does (kit rules, the
technology LEF's via resistance, capacitance times 1.12 at the slow corner
and 0.88 at the fast one), repairs on that extraction and routes only the
nets that changed. A second round runs while anything still misses.

The stage was developed on a copy of the top's ``5_route.odb`` (byte for
byte the ``eco`` variant's ``5_3_fillcell.odb``, which the stage reads) in
the variant ``ecodev``, with 8 threads. Both sessions were run by hand with
the stage's variables, followed by ``do-finish do-gds`` in the variant and
``signoff run <copy of signoff/prp.toml on the variant> --only
timing,electrical -j 4 --out build/signoff/ecodev``.

What went wrong on the way
--------------------------

Detailed routing on the database read back from disk stopped before its
first pass, each time on a different subset of about 35 nets::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2317.2, 924.53) end=(2317.92, 925.26), layer Metal2 on net net678

Decoding those nets showed a two-point path that ends in an extended point
at an off-grid pin (most at the SRAMs' pin rows, y = 924.53, 952.98 and
1209.6 um) and a second path on the same layer from its other end. The
router joins the extended point to the far end of the second path. A rule
for this pattern found 451 nets on the input, among them all 101 nets that
the router named in five attempts, and the stage now takes their wires off
before it routes. Each round writes about 415 such nets again, so each
round routes them again too.

Extraction in the ECO session itself encodes every wire anew. The router
then saw the whole level as broken::

  [INFO DRT-0199]   Number of violations = 171014.
  Short              0      2   7442      1  68642  14825   9191
  Min Area           0      0  48912      0   9516   2919     65

Each database is therefore extracted by a second openroad session that the
stage starts, and the ECO session only reads the SPEF. The figures then
equal sign-off's exactly (setup -0.030 ns and hold +0.241 ns at the slow
corner). With extraction in the session they had read -0.030 ns as
-0.068 ns and shown 98 slew violations on ``scan_en``. We did not find out
why.

The first complete run repaired electrical rules with the scan ports'
constants lifted, as ``flow/eco_hold.tcl`` does. That buffered ``scan_en``
and ``scan_mode`` again, and their new wires passed the diodes that the
flow had placed for them. ``check_antennas`` then found both nets over the
limit (a cumulative ratio of up to 587 against 200 on ``scan_en``, where the
input had no violation). An automatic ``repair_antennas`` put 484 diodes
on them, and that run was stopped. The stage now repairs with the
constants in place, which leaves the scan nets as they were.

Two more tool faults: ``sta::max_fanout_violation_count`` crashes in
``CheckFanouts::check`` on this database, so the stage counts violators
from ``report_check_types``, and ``repair_timing`` on read parasitics warns
``EST-0027`` and times every net that it touches without wire. In round 1
it read +0.241 ns after resizing one gate on the failing path, and the
extraction after routing read -0.088 ns at three new end points of the host
link (``in_read_gray_q[1]``, ``in_word[28]``, ``in_word[29]``). Round 2
repaired them.

Result
------

The functional session (rounds 1 and 2)::

  [INFO FLW-0947] func round 1: 20142 cells locked, 10 cells new or moved, 20 nets changed, 19 neighbour nets and 450 unreadable wires unrouted
  [INFO FLW-0947] func round 2: 20151 cells locked, 0 cells new or moved, 1 nets changed, 0 neighbour nets and 414 unreadable wires unrouted
  [INFO FLW-0949] func: worst setup -0.030 -> 0.242 ns, worst hold 0.038 -> 0.057 ns, slew 0 -> 0, capacitance 1 -> 0, fanout 3 -> 0, 21 nets changed, 0 routing violations, antenna violations 0 -> 0

The shift session found nothing to repair (setup +0.382 ns, hold +0.082
ns) and passed the database on unchanged. Sign-off on the result::

  PASS  electrical   19 of 19 items passed, 57 s
  PASS  slack        42 of 42 items passed, 57 s
  figures: period_ns=8.333 setup_slack_ns=0.24248 hold_slack_ns=0.070785 ...
  SIGNOFF PARTIAL prp-ecodev (not signed off): 8 passed; not run: ...

=======================================  ===========================  =====================  ====================
Figure                                   sign-off, 9651207            ECO, before            sign-off, after ECO
=======================================  ===========================  =====================  ====================
setup, func, slow                        -0.030 ns                    -0.030 ns              +0.242 ns
setup, shift, slow                       -0.030 ns                    not read               +0.382 ns
hold, func, fast                         +0.050 ns                    +0.038 ns (see below)  +0.071 ns
hold, shift, fast                        +0.090 ns                    not read               +0.098 ns
capacitance over the limit               1 pin, 319.5 fF              1 pin                  none
fanout over 8 in the STA report          3 drivers                    3 drivers              none
electrical check                         fail (1 pin)                 not run                pass, 19 of 19
=======================================  ===========================  =====================  ====================

The three fanout drivers count antenna diodes, which sign-off's electrical
check sets aside, so they did not fail it. The ECO reads hold with 0.2 ns
more uncertainty at the 73 registers behind
input ports (``flow/port_hold.tcl``), so its fast-corner hold lies below
sign-off's. The stage changed 21 nets and added 9 cells (7 repair buffers,
2 hold buffers). It fails with ``FLW-0950`` when setup, hold, an electrical
rule, the router's violation report or the antenna count is worse than it
may be. Run with ``ECO_ROUNDS=0`` on the input, it stopped so::

  [ERROR FLW-0950] func: ECO on the routed database leaves violations (setup, electrical rules)

Partition
---------

The same two sessions ran on a copy of the partition's ``5_route.odb`` in
its own variant ``ecodev``, followed by ``do-finish do-gds`` and sign-off's
timing and electrical checks on a copy of ``signoff/prp_corr.toml``. One
round sufficed, and the shift session changed nothing::

  [INFO FLW-0949] func: worst setup 0.037 -> 0.051 ns, worst hold -0.003 -> 0.056 ns, slew 0 -> 0, capacitance 0 -> 0, fanout 1 -> 0, 26 nets changed, 0 routing violations, antenna violations 0 -> 0

===========================  ====================  ====================
Figure                       sign-off, 9651207     sign-off, after ECO
===========================  ====================  ====================
setup, func, slow            +0.015 ns             +0.030 ns
hold, func, fast             +0.018 ns             +0.068 ns
hold, shift, fast            +0.032 ns             +0.071 ns
electrical check             pass                  pass, 19 of 19
===========================  ====================  ====================

At the partition the ECO reads setup about 0.021 ns better than sign-off
does, both before (0.037 against 0.015 ns) and after (0.051 against
0.030 ns). Its 0.05 ns setup margin covers that, but the cause was not
found. The partition has no metal fill in its database, so fill is not it.

Not run
-------

DRC, LVS, sign-off's antenna, routing, grid and IR checks and a whole
sign-off run were not run on the result, and ``signoff/pending`` still
lists both items. The ``make`` target ``eco-routed-prp`` itself was not run
(it writes into ``base``). At the partition only the timing and electrical
checks ran as well. After those runs the stage changed only in comments, one variable name,
and an error for a missing router report. The final file then ran twice on
the top: with ``ECO_ROUNDS=0`` on the input it stopped with ``FLW-0950``,
and the shift session on the result passed.

Since then, slack and electrical misses that the two rounds leave are a
warning (``FLW-0960``) and not an error, so that a level still reaches its
GDS and sign-off judges them. Router and antenna faults still stop the
stage with ``FLW-0950``. The warning path has not been run.

On the top rebuilt with wake gates, the first round brought the antenna
count from 1 to 3 and the stage stopped. Each round now runs the kit's
antenna repair on what the new wires broke and routes again, at most three
times, as the flow's own route step does. On that build the first round
then found 3 antenna violations, inserted 3 diodes and ended with none, and
setup went from -0.010 to +0.037 ns. Three capture SRAM outputs stayed at
0.07 pF against their 0.06 pF limit (``B_DOUT[18]``, ``[19]``, ``[20]``),
which repair could not take below the limit.
