Positioning reference processor: integration notes
===================================================

The chip places ``prp`` as one hard macro of 3,008.64 by 2,007.18 um. It
holds its own logic, five SRAMs and four instances of the correlator
partition ``prp_corr`` (1,474.56 by 721.98 um each), which are already
placed, routed and joined to the top's grid. We hand over the partition's
views as well, so that the chip can run its hierarchical checks on them, but
the partition is never placed by the chip itself.

The functional behaviour at the ports, the host packets and the registers
are specified in the interface specification ("Positioning reference
processor: interface"), and the floorplan and clocking in the plan
("Positioning reference processor: plan").

Every table and figure below comes from release 1.3 at 55443bd: one
``make signoff`` from an empty build, then ``make handoff`` and ``make
integration-tables`` on the same build (``runs/release-1.3.rst``). Both
levels are signed off there (``SIGNOFF PASS``), the partition with setup
+0.240 ns and hold +0.062 ns, the top with setup +0.035 ns, hold +0.053 ns
and 101.76 mW. The scan chain table under "Scan" is release 1.2's, as noted
there.

Outline and placement
---------------------

==================================  ==========================================
Item                                Value
==================================  ==========================================
``prp`` outline                     3,008.64 by 2,007.18 um (6.039 mm2)
``prp`` core area                   10.08, 11.34 to 2,998.56, 1,995.84 um
``prp_corr`` outline                1,474.56 by 721.98 um
partition orientations              ``u_corr0`` R0 (north-east), ``u_corr1``
                                    MY (north-west), ``u_corr2`` R180
                                    (south-west), ``u_corr3`` MX (south-east)
centre channel between partitions   39.36 um
signal routing inside ``prp``       Metal1 to Metal5
supply routing inside ``prp``       TopMetal1 and TopMetal2
==================================  ==========================================

The outline and channel figures are those of ``scripts/check_outline.tcl``
in release 1.3's run, and the orientations and core area were read from the
same routed database.

The abstract of the top blocks every layer from Metal1 to TopMetal2 over the
whole outline, so the chip routes nothing across the block and reaches it
only at its pins. The partition's abstract blocks Metal1 to TopMetal1 over
its outline and leaves TopMetal2 free, which is where the top's supply
straps cross it.

Pins
----

Top pins
~~~~~~~~

Every signal pin of the top lies on the die edge. The front-end and host
pins sit in the band of top logic across the middle of the die, and the
clock and scan pins at the two ends of the centre channel. Positions are pin
centres on the edge named.

+--------------------------------------------------------------+-------+-------+--------+------------------------------------------+
| Pins                                                         | Dir   | Edge  | Layer  | Position (um)                            |
+==============================================================+=======+=======+========+==========================================+
| ``clk_smp``, ``rst_smp_n``, ``fe_valid``,                    | in    | west  | Metal3 | y 980.28 to 1,026.90, 1.68 apart except  |
| ``fe_symbol_start``, ``fe_tx_event``, ``fe_i[11:0]``,        |       |       |        | 1.26 from ``rst_smp_n`` to ``fe_valid``, |
| ``fe_q[11:0]``                                               |       |       |        | in this order                            |
+--------------------------------------------------------------+-------+-------+--------+------------------------------------------+
| ``clk_host``, ``rst_host_n``, ``host_in_valid``,             | both  | east  | Metal3 | y 903.42 to 1,019.34, 1.68 apart, in     |
| ``host_in_ready``, ``host_in_data[31:0]``,                   |       |       |        | this order                               |
| ``host_out_valid``, ``host_out_ready``,                      |       |       |        |                                          |
| ``host_out_data[31:0]``                                      |       |       |        |                                          |
+--------------------------------------------------------------+-------+-------+--------+------------------------------------------+
| ``clk_core``, ``rst_core_n``                                 | in    | north | Metal4 | x 1,501.92 and 1,506.72, in this order   |
+--------------------------------------------------------------+-------+-------+--------+------------------------------------------+
| ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in[23:0]``  | in    | south | Metal4 | x 1,492.32 to 1,504.80, 0.48 apart, in   |
|                                                              |       |       |        | this order                               |
+--------------------------------------------------------------+-------+-------+--------+------------------------------------------+
| ``scan_out[23:0]``                                           | out   | south | Metal4 | x 1,505.28 to 1,516.32, 0.48 apart       |
+--------------------------------------------------------------+-------+-------+--------+------------------------------------------+

Pin shapes are 0.80 by 0.20 um on Metal3 and 0.20 by 0.80 um on Metal4, and
the supply pins are described under "Power". The table was written by
``make integration-tables`` (``scripts/integration_tables.tcl``) from
release 1.3's routed database. ``flow/prp/pins.tcl`` derives the positions
from the outline and the SRAM heights, so they stay put across rebuilds of
the same outline.

The test controller must hold ``scan_in`` low outside scan mode, because the
functional constraints take the chain heads as constant. The top gates every
``scan_out`` with ``scan_mode``, so the scan outputs are low in functional
mode.

Partition pins
~~~~~~~~~~~~~~

All 103 signal pins of ``prp_corr`` are on Metal4 along the south edge (in
the R0 view), 0.96 um apart and in groups four tracks apart, starting at the
west end. At the top every instance is turned so that this end faces the
band next to the centre line.

+----------------------------------------------------------+------------------------------------------+
| Group                                                    | x of pin centres (um)                    |
+==========================================================+==========================================+
| ``clk_core``, ``rst_core_n``                             | 10.08 and 11.04, in this order           |
+----------------------------------------------------------+------------------------------------------+
| ``scan_mode``, ``scan_en``, ``scan_in[3:0]``,            | 15.84 to 24.48, 0.96 apart, in this      |
| ``scan_out[3:0]``                                        | order                                    |
+----------------------------------------------------------+------------------------------------------+
| ``bc_valid``, ``bc_first``, ``bc_last``,                 | 29.28 to 40.80, 0.96 apart, in this      |
| ``bc_ref[1:0]``, ``bc_sample[7:0]``                      | order                                    |
+----------------------------------------------------------+------------------------------------------+
| ``pass_start``, ``pass_abort``, ``pass_accumulate``,     | 45.60 to 73.44, 0.96 apart, in this      |
| ``pass_peer[4:0]``, ``pass_lag_base[5:0]``,              | order                                    |
| ``hyp_phase_step[15:0]``                                 |                                          |
+----------------------------------------------------------+------------------------------------------+
| ``prof_rd_valid``, ``prof_rd_addr[10:0]``                | 78.24 to 88.80, 0.96 apart, in this      |
|                                                          | order                                    |
+----------------------------------------------------------+------------------------------------------+
| ``prof_rd_credit``, ``prof_rd_data_valid``,              | 93.60 to 127.20, 0.96 apart, in this     |
| ``prof_rd_data[31:0]``, ``pass_done``, ``busy``          | order                                    |
+----------------------------------------------------------+------------------------------------------+

The table was written by ``make integration-tables`` from release 1.3's
routed partition (103 signal pins; the two supplies are under "Power"). The
chip sees only the positions in the table.

Release 1.2 placed ``prof_rd_data_valid`` twice (its pin plan's wildcard
``prof_rd_data*`` took it again) and left one track empty. In release 1.3
three pins of the last group moved against release 1.2 and every other pin
stayed where it was:

======================  ================  =================
Pin                     Release 1.2 (um)  Release 1.3 (um)
======================  ================  =================
``prof_rd_data_valid``  126.24            94.56
``pass_done``           127.20            126.24
``busy``                128.16            127.20
======================  ================  =================

The top's own pins do not move.

Unlike the top's, a partition's ``scan_out`` follows the last flop
of its chain in functional mode too. The top masks it, and a chip that used
the partition on its own would have to do the same.

Port timing
-----------

Every port budget is counted from the mean clock arrival at the level's own
registers, not from its clock pin. A delay of 5.0 ns on ``host_in_data``
therefore means that the data are valid 5.0 ns after the host clock edge
reaches the block's host registers on average, and the chip balances its own
registers against that point (the insertion delays under "Clocks" and in the
timing models). Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF, and the analysis uses 5% OCV early and late.

Top budgets
~~~~~~~~~~~

======================================  ===============  =========================  ===========================
Ports                                   Clock (func)     func, min and max (ns)     shift, min and max (ns)
======================================  ===============  =========================  ===========================
``fe_*`` inputs                         ``clk_smp``      0.0, 14.6                  0.0, 16.0 on ``clk_scan``
``host_*`` inputs                       ``clk_host``     0.0, 5.0                   0.0, 16.0 on ``clk_scan``
``host_*`` outputs                      ``clk_host``     0.0, 5.0                   0.0, 16.0 on ``clk_scan``
``rst_*_n``                             asynchronous     4.0 to its synchronizer,   0.0, 16.0 on ``clk_scan``
                                                         2.5 to each partition pin
``scan_in``                             constant 0       not timed                  0.0, 16.0 on ``clk_scan``
``scan_out``                            constant 0       not timed                  0.0, 16.0 on ``clk_scan``
``scan_mode``, ``scan_en``              constant 0       not timed                  constant 1
======================================  ===============  =========================  ===========================

The reset bounds are datapath-only maximum delays (``-ignore_clock_latency``)
without a removal check, since the second synchronizer stage absorbs a
release next to a clock edge. The chip's reset sources therefore need no
timing relation to the clocks in functional mode.

The crossings between ``clk_core``, ``clk_smp`` and ``clk_host`` are all
inside the block. Each has a 4.0 ns datapath-only maximum delay and no hold
check, written on pins in ``prp_crossings.sdc``, so that the bits of a Gray
code arrive in order (01signal.com clock-domain series, part 3 "Clock domain
crossing with data", section "A side note on path timing"). The SDC has no
clock groups. A chip SDC must keep these exceptions and must not declare the
three clocks asynchronous with ``set_clock_groups``, because that would drop
the 4.0 ns bounds along with the paths.

Partition budgets
~~~~~~~~~~~~~~~~~

==========================================  =======================  =======================
Ports                                       func, min and max (ns)   shift, min and max (ns)
==========================================  =======================  =======================
``bc_*``, ``pass_*`` and ``hyp_*`` inputs,  -0.3, 2.5                -0.3, 2.5
``prof_rd_valid``, ``prof_rd_addr``
``pass_done``, ``prof_rd_*`` outputs,       -0.4, 2.5                -0.4, 2.5
``busy``
``scan_out``                                -0.7, 2.5                -0.7, 20.0
``scan_in``                                 constant 0               -0.6, 20.0
``rst_core_n``                              1.5 to its synchronizer  -0.6, 20.0
==========================================  =======================  =======================

The partition's clock is ``clk_core`` in func and ``clk_scan`` on the same
pin in shift. Its data ports are registered inside, and the top registers
each of them within 300 um of the pin. The 2.5 ns maximum leaves the top
about 0.9 ns of margin on its side after 0.7 ns of skew, 0.5 ns of clock to
output and 0.4 ns of wire. The minimum delays of the data ports rest on the
top's clock structure, which clocks the top's port registers between
0.18 ns before and 0.24 ns after the partition's mean register arrival at
the fast corner. A chip that used the partition on its own would have to
keep its own registers within that range or repair hold on its side. The
derivation is in the plan, section "Partition port budgets".

Clocks
------

The constraints create the four clocks on their ports, with no generated
clocks. Each functional clock passes a root multiplexer (``prp_clock_mux``)
that selects ``clk_scan`` when ``scan_mode`` is 1, so in scan mode
``clk_scan`` replaces all three functional clocks at their roots, and each
partition's ``clk_core`` pin carries ``clk_scan``. The ``clk_scan`` legs into the sample
and host roots are delayed to match the core tree (10
``sg13g2_dlygate4sd1_1`` cells, 6 on the sample root's leg and 4 on the
host root's).

What each source must give:

==============  =====  ================  ==========  ===============  ===============
Clock           Edge   Frequency         Period      Setup            Hold
                                         (ns)        uncertainty      uncertainty
==============  =====  ================  ==========  ===============  ===============
``clk_core``    north  120 MHz           8.333       0.25 ns          0.05 ns
``clk_smp``     west   30.72 MHz         32.552      0.65 ns          0.05 ns
``clk_host``    east   100 MHz           10.0        0.3 ns           0.05 ns
``clk_scan``    south  25 MHz at most    40.0        0.8 ns           0.05 ns
==============  =====  ================  ==========  ===============  ===============

The setup uncertainty is the whole allowance for the source's jitter. The
three functional clocks are asynchronous to each other. Every clock is
constrained with a 50% duty cycle, and the latch-based clock gates and the
scan lockup latches use the low phase, so a source with another duty cycle
needs the block timed again.

Insertion delay and skew from each port to the registers:

============================  ==========  ================  ================  =============
Clock and sinks               Limit (ns)  Slow corner (ns)  Fast corner (ns)  Skew, slow
                                                                              and fast (ns)
============================  ==========  ================  ================  =============
``clk_core``, flat over top   5.1         3.074 to 3.684    1.389 to 1.642    0.609, 0.252
and partitions
``clk_core`` to the four      none        1.677 to 1.750    0.728 to 0.761    0.074, 0.034
partition pins
``clk_core`` inside a         2.7         1.565 to 2.127    0.745 to 0.962    0.562, 0.217
partition
``clk_smp``                   2.7         1.735 to 2.032    0.755 to 0.899    0.297, 0.144
``clk_host``                  2.7         2.199 to 2.583    0.930 to 1.106    0.384, 0.176
``clk_scan``, flat            5.1         3.264 to 3.890    1.389 to 1.774    0.625, 0.386
============================  ==========  ================  ================  =============

The skew limit is 0.7 ns in each domain. These are late arrivals with the
SDC's derates, from ``scripts/check_clocks.tcl`` on the extracted 6_final
databases of release 1.3 (its ``make signoff``). The top reads the
partitions through their timing views, so the flat ``clk_core`` and
``clk_scan`` rows are estimates.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_smp_n``,
``rst_host_n``). A reset is asserted asynchronously and released through a
two-stage synchronizer in its own domain, and each partition synchronizes
``rst_core_n`` again on its own ungated front end. The top drives the four
partition reset pins from ``rst_core_n`` through buffers only.

At power-up the three clocks must be running before the resets are
released. The specification makes each reset act in its own domain only, so
the order of release is free. The testbench asserts all three together,
holds them for four ``clk_smp`` cycles and releases ``rst_smp_n``, then
``rst_host_n`` and ``rst_core_n``, each just after an edge of its own clock.
After a release the block needs some cycles before its ports take a
transfer:

* ``host_in_ready`` stays 0 for at least 32 ``clk_host`` cycles after
  ``rst_host_n`` rises.
* The capture unit and the time base stay on hold for 32 to 64 ``clk_smp``
  cycles after ``rst_smp_n`` or ``rst_core_n`` rises, and ignore a symbol
  start or a transmit event meanwhile.
* The first report after a core reset is RESET.

A reset is handed to the other domains through two reset links (sample to
core and host to core), which complete only on edges of both of their
clocks. While one of the two clocks is stopped, a reset handed over that
link does not complete and the other domain stays on hold.

A reset of one domain alone leaves the others running, and the block
recovers by itself:

==================  ===========================================================
Reset alone         What the chip sees
==================  ===========================================================
``rst_smp_n``       The occasion in capture or replay is lost (LOST report,
                    reason 2), and the time base restarts with a new epoch.
``rst_core_n``      Every core unit and partition is cleared, so registers
                    return to their reset values and references must be loaded
                    again. An outbound report in progress is padded with zero
                    words to its length, and a RESET report follows.
``rst_host_n``      Reports not yet taken are dropped, and the core drops the
                    rest of an inbound packet that was cut off.
==================  ===========================================================

The interface specification, section "Resets", gives the full rules, which
the testbench checks; the table restates them and holds no build figure.
The testbench passed in sign-off's ``bench`` check of release 1.3 at both
levels, and ``scripts/four_state_sim`` found no unknown control output
after reset on either level's routed netlist in the same run.

In scan mode the synchronizers are bypassed and each reset port drives its
domain's flops directly. The shift-mode constraints time the reset ports as
data against ``clk_scan`` with 16 ns and drop the removal checks at the
synchronizer stages. That is sound only because no synchronizer state
reaches a reset pin in scan mode and the resets do not move during shift
(``runs/exception-proof.rst``). The tester must therefore hold every reset
high for the whole of a shift.

Clock gating
------------

The partitions stop their own trees at one root clock gate, which is open in
reset and while anything is queued or in progress. A request sent to a
stopped partition waits in its eight-entry queue for the wake-up, so the
partitions' gating never shows at the top's ports.

The top stops most of its core and host trees behind two wake gates, and two
load gates stop the host data port register and the transmit stamp between
loads (the plan, section "Wake gates"). Once the ports have been quiet for
128 ``clk_smp`` cycles (about 4.2 us), these gates pass no edge until the
quiet ends, as the interface specification describes in section "Clock
gates when idle". The chip sees only these latencies:

===================================  ============================================
Event while the top sleeps           Extra latency at the ports
===================================  ============================================
inbound host word                    three ``clk_core`` cycles, so a READ from
                                     sleep is answered about three core cycles
                                     later than while the core runs
outbound word taken by the host      none
rising ``fe_tx_event``               none
captured half full                   none
reset of any domain                  none
===================================  ============================================

Every clock gate in the block, the partitions' root gates included, is an
``sg13g2_slgcp_1`` with ``scan_en`` as its test enable, so shift passes every
edge to every flop whatever the functional enables hold.

Scan
----

Scan is full, with scan flops (``sg13g2_sdfrbp``) stitched by location
after global placement. The partitions' chains run straight to top ports, so
``u_corrN`` owns chains ``4N`` to ``4N + 3``, and chains 16 to 23 are the
top's own, each within one clock domain. A lockup latch
(``sg13g2_dllrq_1``) sits wherever a chain passes between tree branches of
different latency.

================  ======  ===========================  =======  =======  ========
Level             Chains  Domains                      Flops    Longest  Lockup
                                                                         latches
================  ======  ===========================  =======  =======  ========
``prp_corr``      4       core                         1,606    402      1
(each)
``prp`` top       8       core 5 (2,418 flops),        3,376    484      42
                          host 2 (660), smp 1 (298)
whole ``prp``     24      core, host, smp              9,800    484      46
================  ======  ===========================  =======  =======  ========

The chain counts come from the stitching reports of release 1.2
(``scan_chains.rpt`` of each level) and were not read again for release
1.3, whose fences moved some top flops. ``scripts/scan_shift_sim`` shifted
through all 4 partition chains and all 24 top chains on the final netlists
of release 1.3.

A shift runs in this order:

1. Stop the functional clocks low and hold ``clk_scan`` low, then set
   ``scan_mode`` to 1. The root multiplexers are plain ``sg13g2_mux2_2``
   cells, so a change of ``scan_mode`` while a clock is high can cut a
   short pulse.
2. Hold ``rst_core_n``, ``rst_smp_n`` and ``rst_host_n`` high.
3. Set ``scan_en`` to 1 and clock ``clk_scan`` (40 ns or slower) for 484
   cycles to load and unload every chain at once. Inputs are timed with
   16 ns of input delay and ``scan_out`` with 16 ns of output delay.
4. To leave scan mode, set ``scan_en`` to 0, stop ``clk_scan`` low, set
   ``scan_mode`` to 0 and assert all three resets before functional use,
   because shift leaves every register, the reset links included, at an
   arbitrary value.

``scan_mode`` therefore rises before ``scan_en`` and falls after it. Only
func (both 0) and shift (both 1) are timing modes. Capture cycles
(``scan_mode`` 1, ``scan_en`` 0) have no constraints of their own and were
not timed at either level. In scan mode every SRAM is disabled, and the
SRAMs' BIST inputs are tied off in their wrappers, so the 13 SRAMs are not
tested through the scan ports.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V typical (1.08 V
at the slow corner, 1.32 V at the fast). The SRAMs' array supply is joined
to ``VDD`` inside the block.

==============  ===========================================  ============================================
Level           Supply pins                                  Grid
==============  ===========================================  ============================================
``prp``         TopMetal2 straps across the die, 4.0 um      Metal1 rails, upright TopMetal1 straps (3.2
                wide, 75.6 um apart, 26 for each net,        um, 75.6 um apart), a TopMetal1 pair the
                ``VDD`` and ``VSS`` interleaved              height of the centre channel, Metal5 straps
                                                             across each SRAM's Metal4 supply pins
``prp_corr``    TopMetal1 straps over the full height,       Metal1 rails, Metal5 straps halfway between
                3.2 um wide, 75.6 um apart, 19 for each      two rails every twentieth rail pair,
                net, interleaved                             Metal5 straps across each SRAM
==============  ===========================================  ============================================

The top's TopMetal2 straps run over the partitions and land on their
TopMetal1 pins. The chip's grid joins the top's TopMetal2 straps, which are
pins over their whole length and reach both the west and the east edge.

Static IR drop is 2.5% per rail, shared as 1.25% (15 mV) at each level,
because the two levels' drops add. That leaves nothing of the 2.5% to the
chip's own grid above the top's pins. Sign-off measured, with ideal supplies
at each level's own pins and the workload's power at the typical corner:

==============  ====================  ====================  ========
Level           ``VDD``               ``VSS``               Limit
==============  ====================  ====================  ========
``prp_corr``    1.19 mV (0.100%)      0.70 mV (0.058%)      1.25%
``prp``         3.57 mV (0.297%)      0.89 mV (0.074%)      1.25%
==============  ====================  ====================  ========

Both rows come from the sign-off ``ir`` check of release 1.3. The top's
analysis draws each partition's sign-off power (21.68 mW) at its pins
and does not see the partition's own grid, so the top's row is an estimate.

The power at full load (back-to-back occasions) and in idle (clocks
running, configuration loaded, no occasion armed) was measured by
``scripts/idle_power`` on the top testbench's activity at the typical
corner. The figures cover standard cells only. The partition column is the
activity of ``u_corr0``, and the whole processor is four times that plus
the top.

=======================================  =============  ==============  ===============
Standard-cell power (mW)                 ``prp_corr``   ``prp`` alone   whole processor
=======================================  =============  ==============  ===============
full load, release 1.3, routed           43.20          13.12           185.92
idle, release 1.3, routed                2.19           1.47            10.23
idle share (limit 15%)                   5.1%           11.2%           5.5%
=======================================  =============  ==============  ===============

The figures come from the strict ``scripts/idle_power`` in release 1.3's
``make signoff``, which fails on any register without activity and holds
tie outputs constant. The whole-processor column joins two levels measured
apart, so it is an estimate. ``scripts/idle_breakdown.tcl`` splits the
top's idle power by the plan's budget lines (``runs/recovery-1.3.rst``);
the core free branch, 0.50 mW with its delay cells, is the largest.
Sign-off's own power figure, on each level's workload run at the typical
corner with the SRAMs and parasitics, is 21.69 mW for the partition and
101.76 mW for the whole top, of which 89.03 mW is macros (the four
partitions at their sign-off figure and the five SRAMs). The two full-load
figures come from different benches and windows, and the larger is the
safer one, so the supply should be sized from the standard-cell figures
above plus the SRAMs (2.28 mW at the top and 0.52 mW in each partition in
sign-off's runs). That gives about 190 mW at full load, an estimate that
joins two benches.

Hold buffers
------------

Hold is met in both modes at every corner in release 1.3 (sign-off
``hold_slack`` at the fast corner +0.062 ns func and +0.066 ns shift for the
partition, +0.053 ns in both modes for the top, an estimate that
rests on the partitions' timing views). The hold cells stay well under the
10% limit at each level:

==================  ==========  ===========  ==================  =======
Level               Hold cells  Area (um2)   Standard-cell area  Share
                                             (um2)
==================  ==========  ===========  ==================  =======
``prp_corr``        424         6,923.8      290,494.5           2.38%
``prp`` alone       538         8,785.3      412,970.1           2.13%
whole processor     2,234       36,480.5     1,574,948.2         2.32%
==================  ==========  ===========  ==================  =======

The level figures come from ``scripts/check_hold_buffers.tcl`` in release
1.3's ``make signoff``, and the whole processor is four partitions plus the
top. The top's 134 clock-balance cells (2,050.3 um2), 64 of them delay
cells (1,017.9 um2), are on the clock and are not counted.
``runs/hold-closure.rst`` splits release 1.2's cells by the class of
endpoint that they serve. At the top the SRAM inputs took the most (262), and in the
partition the SRAM inputs (185) and the partition ports (167), whose
outputs must hold 0.4 ns past the mean arrival.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed
databases into ``build/handoff/prp_corr`` and ``build/handoff/prp``
(``make handoff-prp_corr`` and ``make handoff-prp`` build one level). It
reads each level's ``6_final`` database and GDS and sign-off's extraction,
so it runs after ``make signoff``, and a missing input stops it.

====================================  =============================================================
File                                  Contents
====================================  =============================================================
``LEVEL.gds``                         layout, checked to hold every cell that the top cell places
                                      (a missing or empty cell is taken from the partition's GDS or
                                      the kit's SRAM layouts)
``LEVEL.lef``                         abstract with pins, supplies and obstructions over the whole
                                      outline (for the partition, the abstract that the top was
                                      built on)
``LEVEL_pins.txt``                    every pin with its direction, use, layers and side, written by
                                      the check of the abstract against the database
``LEVEL.v``, ``LEVEL_pg.v``           netlist without and with supply pins
``LEVEL_CORNER.spef``                 sign-off's extraction at ``slow_1p08V_125C``,
                                      ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``LEVEL_MODE_CORNER.lib``             Liberty timing model for func and shift at each of the three
                                      corners
``sdc/``                              the mode constraints as they are, the top's crossings, the
                                      partition's view constraints and the model constraints
``manifest.json``                     each file with its SHA-256, source databases, commit and
                                      command, and the estimate note of the level
====================================  =============================================================

The models have these limits:

* Every figure of the top's models is an estimate, because the four
  partitions are timed through their own Liberty views. ``make
  handoff-compare`` checks the top's functional models against the routed
  top at the slow and fast corners, port group by port group, with a
  tolerance of 0.020 ns. In release 1.3 the largest difference was
  0.0064 ns (hold of ``host_out_data``, slow corner). Shift mode and the
  typical corner are not compared.
* Each model is written in its own session with one corner loaded, because
  with several corners the tool writes the slow corner's clock to output
  into the fast model and hides hold at the next level. The fast models use
  the kit's SRAM views at -55 C with the cells at -40 C.
* The partition's functional model is written from its view constraints,
  which leave ``scan_mode`` and ``scan_en`` free, so it carries both the
  functional and the scan arcs, and the user's case analysis picks between
  them. The arc of the scan-mode reset bypass from ``rst_core_n`` is
  disabled in it, and the partition times that path itself against its
  20 ns shift budget. This model is written without derates, which its view
  constraints leave to the user, and every other model with its mode's 5%
  derates in force.
* The models are written without an output load and without a driver on
  the clock ports, so that the next level adds its own load and clock tree.
  The data inputs keep the SDC's ``sg13g2_buf_4`` driver, except in the
  partition's functional model, whose view constraints set none. Clock
  source latency is set to 0, and the model's clock arcs carry the block's
  own insertion delay.
* The models time standard cells with the Liberty of the OpenROAD flow's
  platform, the copy that sign-off reads. The flow's own repair uses the
  kit's copy, and near zero slack the two can differ by a few picoseconds
  (``runs/hold-closure.rst``).
* The mode SDCs take their port budgets from the mean register arrival
  through the sign-off installation's ``sdc.tcl`` (``at_mean_arrival``),
  which they source by its installed path. A chip tool without it must set
  the same delays against the measured mean arrival.

Open items
----------

* Both levels are signed off in release 1.3 (55443bd). The top's worst
  setup slack is +0.035 ns.
* The flow's own drop analysis at the top stops on its connectivity check
  and is skipped there, and sign-off's ``grid`` and ``ir`` checks judge the
  top instead.
* At ``--seed 3`` the top's testbench kills 22 of 30 mutants, below the
  bar (``runs/function-mutants.rst``).
* The shift-mode argument for the reset synchronizers rests on the tester
  holding the resets during shift, as stated under "Resets".
