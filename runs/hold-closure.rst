Hold closure by class on the routed levels
==========================================

We split the fast-corner hold of both routed levels by the kind of endpoint,
to see which classes the flow closed with its tree, which with placement and
which with hold cells. The figures come from ``scripts/hold_closure.tcl`` on
the build of both levels with the flow at 9651207, read through sign-off's
export of each final database and sign-off's fast-corner SPEF of that build
(``build/signoff/LEVEL/layout/final.odb`` and
``build/signoff/LEVEL/parasitics/fast_1p32V_m40C.spef``), with the kit's
fast Liberty of the cells and SRAMs and the partition's fast view at the
top::

  make hold-closure-prp_corr hold-closure-prp HOLD_DIR=build/hold-closure-dev

Each level and mode is one OpenROAD session. All four passed the script's
own checks: every loaded net annotated, every register clocked, and every
class that the level has matched and timed.

Classes
-------

An endpoint goes to the first class in this order that fits its pin or the
start of its worst hold path. A hold cell (``hold<N>``, as hold repair names
them) is charged to the timed endpoint with the least slack among those it
feeds. A cell whose endpoints have no hold check in the mode is charged by
the pin alone, which is how SRAM inputs get cells in shift mode.

===========================  ===================================================================  ========
Class                        Endpoints                                                            Levels
===========================  ===================================================================  ========
scan chains, lockup latches  ``SCD`` pins, lockup latches, ``scan_in`` and ``scan_out`` paths     both
reset                        reset synchronizer registers, removal checks fed by them or a reset  both
                             port
crossings, synchronizers     synchronizer first stages, registers of the ``[[crossing]]`` lists   top
SRAM inputs                  pins of the SRAM macros, with the two-port write side listed apart   both
partition ports              ``u_corr*`` pins at the top, and in the partition its data inputs'   both
                             registers and its outputs
host and front-end ports     paths from or to ``host_*`` and ``fe_*``                             top
rest                         everything else                                                      both
===========================  ===================================================================  ========

The crossing paths themselves carry ``set_false_path -hold``, so the
crossing class holds only the local paths into synchronizer stages and
crossing registers. Every SRAM is disabled in scan mode, and its inputs have
no hold check there.

In the tables, launch and capture are the clock arrivals of the class's
worst path at its start and end (for a port, at the reference pin of its
delay), in ns. Skew is capture minus launch, so a positive skew costs hold
margin, and data is the arrival minus launch. "On path" counts the hold cells
on that worst path.

Partition ``prp_corr``
----------------------

Functional mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       1,605      +0.120  147    2400.5  0.745   0.883    0.138   0.138  0
reset                             87         +0.167  4      65.3    0.881   1.000    0.119   0.125  0
SRAM inputs                       280        -0.001  235    3837.5  0.746   0.882    0.136   0.441  0
partition ports                   121        +0.030  269    4392.7  0.757   0.765    0.008   0.788  2
rest                              1,520      +0.139  191    3119.0  0.741   0.862    0.121   0.122  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

Shift mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       1,613      +0.102  155    2531.1  0.749   0.765    0.016   0.868  1
reset                             87         +0.167  4      65.3    0.881   1.000    0.119   0.125  0
SRAM inputs                       0          (none)  204    3331.2
partition ports                   121        +0.030  269    4392.7  0.757   0.765    0.008   0.788  2
rest                              1,520      +0.139  214    3494.5  0.741   0.862    0.121   0.122  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

The partition holds 846 hold cells (13,814.8 um2) and no other delay cell.
Its ports took the most. The input budgets allow the top's register to be
0.6 ns early, the flow repairs port registers with 0.2 ns more
(``flow/port_hold.tcl``), and an output must hold 0.7 ns past the mean
arrival, so each port path needs close to 0.8 ns of delay. The worst port
path shows it, with two ``sg13g2_dlygate4sd3_1`` cells after the
``prof_rd_data[0]`` register::

     0.2466    1.1298 v hold4036/X (sg13g2_dlygate4sd3_1)
     0.3365    1.5356 v hold4037/X (sg13g2_dlygate4sd3_1)
     0.7000    1.5147   output external delay
     0.0297   slack (MET)

The profile SRAM inputs were closed by buffers against the clock structure.
Each SRAM clock pin hangs on the leaf of its output registers
(``flow/sram_clocks.tcl``), which on the worst path is 0.136 ns later than
the leaf of the register that drives the input, and the macro's own hold
time is 0.34 ns at this corner. The worst input, ``u_prof_ram1``
``A_DIN[32]``, has no hold cell and misses by 0.6 ps with the kit's Liberty
(see below). Scan, reset and the rest were closed by placement. Their worst paths run from a flop straight into a
neighbour (chains are stitched by location), the clock-to-output delay
(0.12 to 0.14 ns) just covers the skew between two leaves, and the hold
cells of these classes sit on the paths with larger skew. The one lockup
latch joins the chain between the ungated front end and the gated tree. In
shift mode the worst scan path is ``scan_out[1]`` against its -0.7 ns output
budget, closed by a hold cell.

Top ``prp``
-----------

Functional mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       3,406      +0.072  76     1241.0  1.271   1.509    0.238   0.137  0
reset                             1,562      +0.161  0      0.0     0.585   0.674    0.089   0.120  0
crossings, synchronizers          1,205      +0.112  7      114.3   0.572   0.667    0.095   0.131  0
SRAM inputs                       269        +0.033  184    3004.6  1.284   1.383    0.099   0.331  0
partition ports                   216        +1.043  0      0.0     1.308   0.822    -0.486  0.164  0
host and front-end ports          99         +0.160  119    1943.2  0.578   0.572    -0.006  0.203  0
rest                              2,062      +0.055  28     457.2   1.320   1.660    0.339   0.299  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

The two-port SRAMs' write side (port A on ``clk_smp``) has 86 of the SRAM
endpoints, worst +0.068 ns at ``u_cap_ram1`` ``A_DIN[22]``.

Shift mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       3,454      +0.072  78     1273.7  1.365   1.614    0.249   0.137  0
reset                             1,562      +0.161  0      0.0     1.472   1.666    0.194   0.120  0
crossings, synchronizers          1,205      +0.112  7      114.3   1.459   1.659    0.200   0.131  0
SRAM inputs                       0          (none)  176    2874.0
partition ports                   216        +1.043  0      0.0     1.402   0.927    -0.475  0.164  0
host and front-end ports          100        +0.151  120    1959.6  1.465   1.468    0.003   0.203  0
rest                              2,061      +0.055  33     538.9   1.415   1.765    0.350   0.299  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

The top holds 414 hold cells (6,760.5 um2). Its 16 other delay cells
(``sg13g2_dlygate4sd1_1``, 232.2 um2) are on the clock, in the scan legs of
the sample and host root multiplexers (``flow/prp/shift_hold.tcl``).

The partition ports were closed by the clock structure and by the
partition's own hold cells. ``flow/prp/post_cts.tcl`` delays the top's
early leaves to the partitions' register arrival, so the registers that
drive a partition clock about 0.49 ns after its pin, and the partition's
view carries its input paths, hold cells included, as a negative hold time
at the pin::

     0.0125    0.8218 ^ u_corr1/clk_core (prp_corr)
    -0.3879    0.4285   library hold time
     1.0428   slack (MET)

The SRAM inputs were closed by buffers, 184 cells, as in the partition. The
worst, ``u_cap_ram1`` ``B_ADDR[8]``, has no hold cell but a wire buffer on
the long address net from replay, and its 0.301 ns macro hold time is the
largest term of the path. The host and front-end ports were closed by
buffers (119 cells), since their minimum input and output delays are 0 ns
against the mean clock arrival. Scan, reset, crossings and the rest were
closed by the clock structure and placement with few cells. The worst scan
path runs between two neighbours under the replay clock gate, where 0.238 ns
of skew between two leaves is covered by 0.132 ns of clock reconvergence
credit, the flop's negative hold time and its clock-to-output delay. The
rest's worst path sees the most skew, 0.339 ns from the first-path branch to
the report unit's delayed leaf, and the clock-to-output delay with four gates
of logic (0.30 ns) covers it. The 38 lockup latches are where chains pass
between branches of different latency, and in shift mode the delayed scan
legs bring the sample and host trees to the core tree, so the shift-mode
figures follow the functional ones within 0.01 ns.

Cross-checks
------------

The flow times with the kit's standard-cell Liberty (revision 0.1.4), and
sign-off with the copy in the OpenROAD flow's platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, 0.1.3), whose tables differ. With
``HOLD_CELL_LIB`` pointed at the platform's copy, the script's worst class
gives sign-off's own hold figure in every level and mode:

=================  ================  =====================  ========================
Level, mode        Kit Liberty (ns)  Platform Liberty (ns)  Sign-off ``hold_slack``
=================  ================  =====================  ========================
prp_corr, func     -0.001 (SRAM)     +0.018 (SRAM)          +0.018116
prp_corr, shift    +0.030 (ports)    +0.032 (ports)         +0.031744
prp, func          +0.033 (SRAM)     +0.050 (SRAM)          +0.04962
prp, shift         +0.055 (rest)     +0.090 (scan)          +0.090148
=================  ================  =====================  ========================

On the flow's own ``6_final.odb`` of the top, the script stopped::

  hold_closure parasitics: 3591 unannotated and 32 partly annotated drivers, 324 loaded nets without full parasitics
  FAIL 324 loaded nets have no or partial parasitics in build/signoff/prp/parasitics/fast_1p32V_m40C.spef

These are clock nets that the tree builder named under a kept module with an
escaped slash (``clknet_3_5__leaf_u_host_link/in_row_clk[5]``). Sign-off's
export takes the escapes out before it extracts, so the script reads that
export by default. The partition's ``6_final.odb`` annotates fully.

Open
----

- With the kit's Liberty, the partition's ``u_prof_ram1`` ``A_DIN[32]`` is
  0.6 ps short of hold in the functional mode, where sign-off passes it with
  +0.018 ns. The flow's repair therefore works on tables that sign-off does
  not use, and the two figures can disagree near zero.
- Only the fast corner was analysed, and the partitions appear at the top
  only through their fast view.
- A synchronizer's first stage has no hold check on ``D``, so the crossing
  rows say nothing about the crossing paths themselves.
- A cell that feeds endpoints of several classes counts once, for the
  endpoint with the least slack (12 to 204 cells a run had no timed
  endpoint and were charged by pin). The partition-port count of the
  partition moves between 111 and 121 with the Liberty, because it rests on
  where each endpoint's worst path starts.

The script's refusals are tested by ``make hold-closure-test``
(``tests/hold_closure/run.sh``): a missing SPEF, a root clock gate held
closed by case analysis, a virtual clock, one port net's parasitics removed,
the reset synchronizer renamed and a misspelt crossing each make it fail,
and the unchanged partition passes.
