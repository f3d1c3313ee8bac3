Positioning reference processor: integration notes
===================================================

The chip places ``prp`` as one hard macro. It holds its own logic, five
SRAMs and four instances of the correlator partition ``prp_corr``, which are
already placed, routed and joined to the top's grid. We hand over the
partition's views as well, so that the chip can run its hierarchical checks
on them, but the partition is never placed by the chip itself.

The functional behaviour at the ports, the host packets and the registers
are specified in the interface specification ("Positioning reference
processor: interface"), and the floorplan and clocking in the plan
("Positioning reference processor: plan").

A release build is one ``make signoff`` from an empty build, then ``make
handoff`` and ``make integration-tables`` on the same build, and its record
in ``runs/`` gives the run. The tables that hold no build figure give
constraints, behaviour at the ports and script settings, and are written by
hand. The generated tables come from release 1.4.1's build, the last one
signed off at both levels; its top GDS breaks the antenna rule on two nets
by the stricter count (``runs/prp-antenna-gds.rst``). The release run at
f390013, which carries the antenna margin, signed off the partition but not
the top (its setup round left setup at -0.179 ns and one net open), and its
``make handoff`` stopped on that net, so it wrote no tables
(``runs/prp-antenna-margin.rst``). No build is yet fit to hand off.

.. include:: tables/build.rst

Outline and placement
---------------------

.. include:: tables/outline.rst

Signals route on Metal1 to Metal5 inside ``prp``, and TopMetal1 and
TopMetal2 carry the supplies.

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

.. include:: tables/prp_pins.rst

The supply pins are described under "Power". ``flow/prp/pins.tcl`` derives
the positions from the outline and the SRAM heights, so they stay put across
rebuilds of the same outline.

The test controller must hold ``scan_in`` low outside scan mode, because the
functional constraints take the chain heads as constant. The top gates every
``scan_out`` with ``scan_mode``, so the scan outputs are low in functional
mode.

Partition pins
~~~~~~~~~~~~~~

The signal pins of ``prp_corr`` are on Metal4 along the south edge (in the
R0 view), one track apart within a group and four tracks apart between
groups, starting at the west end. At the top every instance is turned so that
this end faces the band next to the centre line. The two supplies are under
"Power", and the chip sees only the positions in the table.

.. include:: tables/prp_corr_pins.rst

Release 1.2 placed ``prof_rd_data_valid`` twice (its pin plan's wildcard
``prof_rd_data*`` took it again) and left one track empty. Release 1.3 moved
``prof_rd_data_valid``, ``pass_done`` and ``busy`` and left every other pin
of both levels where it was. ``runs/prp_corr-pin-rows.rst`` gives the
positions of both releases.

Unlike the top's, a partition's ``scan_out`` follows the last flop
of its chain in functional mode too. The top masks it, and a chip that used
the partition on its own would have to do the same.

Antennas
~~~~~~~~

The kit's antenna rule counts a driver or diode only from the metal layer
that joins it to a gate, and neither level can see the chip's wire before
the chip is routed. So each level protects its own gates at its inputs: every
input pin has an ``sg13g2_antennanp`` inside the level in the nearest free
row site to the pin, and one beside each cell that the pin drives. Every
SRAM input has one too, in the first row outside the SRAM's 20 um halo, and
at the top every partition input has one outside the partition's halo. A
partition output drives the top's cells through one buffer with a diode
beside it, or, where it also reaches a top pin, has a diode beside each
cell that it drives. The flow keeps each diode on its pin's net when a
repair buffers the net.

The chip's own gates need their own diodes: those on the net of a ``prp``
input, and every gate that a ``prp`` output drives, since the output's
driver protects the chip's wire only from the layer that joins the driver
to it, which is the pin's layer (Metal3 on the east and west edges, Metal4
on the north and south) or a higher one. ``scripts/antenna_gds`` runs the
kit's antenna deck on a level's GDS, with the metal and gates inside its
macros, counting each driver or diode only from the layer that joins it;
``make checks CHECK_STAGE=6_final`` runs it on both levels.

Inside each level, every antenna repair after detailed routing (the flow's
route step, in its base and ECO variants, and each round of the routed ECO)
ends with a pass that keeps every pin at 90% of its limit or less by
``check_antennas``: each pin above that gets an ``sg13g2_antennanp`` in the
row below or above its cell, in the pin's column, and its net is routed
again (``flow/pin_diodes.tcl``). The kit's count on the GDS, with the
macros' metal, ran up to 2.37% above ``check_antennas`` on the levels' own
cells, so the margin of 10% leaves each of their nets under 200 in the GDS
as well; an SRAM's own gates, whose metal its LEF leaves out, rest on the
diodes at its inputs.

The top's 29 pins at the two ends of the centre channel (``clk_core`` and
``rst_core_n`` on the north edge; ``clk_scan``, ``scan_en``, ``scan_mode``
and the 24 ``scan_in`` on the south) lie about 755 um from the nearest row,
since the channel between the partitions' halos has none, so their diodes
stand at the band's edge, beside the cells that they drive. The chip's wire
to those pins should carry a diode of its own near the pin.
``runs/prp-antenna-gds.rst`` gives the diodes' distances, and
``runs/prp-antenna-margin.rst`` the margin's diodes and the check's results
on the release run at f390013.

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
partition's ``clk_core`` pin carries ``clk_scan``. The ``clk_scan`` legs
into the sample and host roots are delayed with ``sg13g2_dlygate4sd1_1``
cells to match the core tree (``flow/prp/shift_hold.tcl``).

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

.. include:: tables/clocks.rst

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
* The sample domain ignores a symbol start or a transmit event while it is
  on hold, which lasts 32 to 64 ``clk_smp`` cycles after ``rst_smp_n`` rises
  and 10 to 13 after ``rst_core_n`` rises (at the nominal clocks). The time
  base counts through the hold.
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
                    return to their reset values and references and peer state
                    must be loaded again. An outbound report in progress is
                    padded with zero words to its length, and a RESET report
                    follows.
``rst_host_n``      Reports begun and not yet taken are dropped, those not yet
                    begun follow the handshake, and the core drops the rest of
                    an inbound packet that was cut off.
==================  ===========================================================

The interface specification, section "Resets", gives the full rules, which
the testbench checks; the table restates them and holds no build figure.
Sign-off's ``bench`` check runs the testbench at both levels, and in ``make
signoff`` ``scripts/four_state_sim`` checks that no control output is unknown
after reset on each level's RTL with the kit's SRAM models.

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
loads (the plan, section "Wake gates"). Each gate closes in the cycle after
nothing behind it changes, with no hang-over, as the interface specification
describes in section "Clock gates when idle", so a host word after any idle
gap may wait for the warm-up. The chip sees only these latencies:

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
after global placement. The partitions' chains run straight to top ports,
and each of the top's own chains stays within one clock domain. A lockup
latch (``sg13g2_dllrq_1``) sits wherever a chain passes between tree branches
of different latency.

.. include:: tables/scan.rst

``make signoff`` shifts through every chain of both levels' final netlists
with ``scripts/scan_shift_sim``, and the release record gives the result.

A shift runs in this order:

1. Stop the functional clocks low and hold ``clk_scan`` low, then set
   ``scan_mode`` to 1. The root multiplexers are plain ``sg13g2_mux2_2``
   cells, so a change of ``scan_mode`` while a clock is high can cut a
   short pulse.
2. Hold ``rst_core_n``, ``rst_smp_n`` and ``rst_host_n`` high.
3. Set ``scan_en`` to 1 and clock ``clk_scan`` (40 ns or slower) for as
   many cycles as the longest chain has flops (column "Longest" of the
   whole ``prp``) to load and unload every chain at once. Inputs are timed
   with 16 ns of input delay and ``scan_out`` with 16 ns of output delay.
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
                wide, 75.6 um apart, ``VDD`` and ``VSS``     um, 75.6 um apart), a TopMetal1 pair the
                interleaved                                  height of the centre channel, Metal5 straps
                                                             across each SRAM's Metal4 supply pins
``prp_corr``    TopMetal1 straps over the full height,       Metal1 rails, Metal5 straps halfway between
                3.2 um wide, 75.6 um apart, interleaved      two rails every twentieth rail pair,
                                                             Metal5 straps across each SRAM
==============  ===========================================  ============================================

The table gives the settings of each level's grid script
(``flow/LEVEL/pdn.tcl``). The top's TopMetal2 straps run over the partitions
and land on their TopMetal1 pins. The chip's grid joins the top's TopMetal2
straps, which are pins over their whole length and reach both the west and
the east edge.

Static IR drop is 2.5% per rail, shared as 1.25% (15 mV) at each level,
because the two levels' drops add. That leaves nothing of the 2.5% to the
chip's own grid above the top's pins. Sign-off measured:

.. include:: tables/ir.rst

The top's analysis draws each partition's sign-off power at its pins and does
not see the partition's own grid, so the top's row is an estimate.

The power at full load (back-to-back occasions) and in idle (clocks
running, configuration loaded, no occasion armed) is measured by
``scripts/idle_power``, which fails on any register without activity and
holds tie outputs constant:

.. include:: tables/power.rst

``scripts/idle_breakdown.tcl`` splits the top's idle power by the plan's
budget lines (``runs/recovery-1.3.rst``). Sign-off's own power figure (in
the table at the top of these notes) is taken on each level's workload run
with the SRAMs and parasitics. The two full-load figures come from different
benches and windows, and the larger is the safer one, so the supply should
be sized from the last row of the power table.

Hold buffers
------------

Sign-off's hold slack of each level is in the table at the top of these
notes, and the top's rests on the partitions' timing views, so it is an
estimate. The hold cells of each level, and the classes of endpoint that
they serve:

.. include:: tables/hold.rst

Each partition output must hold 0.4 ns past the mean arrival, so the
partition's port paths need hold cells in every build.
``runs/hold-closure.rst`` explains what sets each class.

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
  top at the slow and fast corners, port group by port group (table
  below). Shift mode and the typical corner are not compared.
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

The top's models against the routed top:

.. include:: tables/compare.rst

Open items
----------

* The top is not signed off with the antenna margin: on the release run at
  f390013 its setup round left setup at -0.179 ns and one open net, and with
  that round dropped (22e1f8f) its sign-off fails on one slew miss,
  0.6002 against 0.5952 ns at ``u_ref_ram1/u_macro/A_DIN[7]`` (``runs/prp-antenna-margin.rst``).
* The top's worst setup slack (table at the top of these notes) is the
  thinnest margin of the block, and ``runs/prp-idle-margin.rst`` gives its
  cause.
* The flow's own drop analysis at the top stops on its connectivity check
  and is skipped there, and sign-off's ``grid`` and ``ir`` checks judge the
  top instead.
* At ``--seed 3`` the top's testbench kills fewer mutants than the bar
  (``runs/function-mutants.rst``).
* The shift-mode argument for the reset synchronizers rests on the tester
  holding the resets during shift, as stated under "Resets".
