Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, a second time later on the plan as it then
stood, a third time on the change of the clocking plan that added the
wake gates, before the RTL took it, a fourth time on the top's window
balance and the partition port budgets derived from it, and a fifth time on
the fenced free branches and the partition's root gate. Each finding below has the case that failed, its severity, the fix now
in the plan or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg (``tb/prp_tb.sv`` at the
top, ``tb/prp_corr_tb.sv`` for the partition).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only 32 lags divide the 64-lag window. At 38 lags the second pass of a
       peer computes lags 38 to 75, and 64 to 75 are thrown away.
     - serious
     - The last pass of a peer starts at lag ``64 - LAGS``, and a lag that two
       passes compute is stored by the first only. The cost of the chosen
       LAGS in cells and cycles is recorded in ``runs/``.
     - partition bench run ``workload`` checks all 64 lags of a peer by
       readout; top run ``workload``; sizing record in ``runs/``
   * - R2
     - The first outline gave the top 40% utilization, not 50%.
     - serious
     - The outline is solved from 52%, 50% and 3:2 together, and the band is
       planned with the capture SRAMs side by side.
     - floorplan check ``scripts/check_floorplan.py``
   * - R3
     - The capture SRAM's port B read (6.6 ns, 6.9 ns derated) leaves no time
       for a trip to the die centre.
     - serious
     - A register row at every SRAM's pin edge and a broadcast of exactly five
       cycles.
     - slow-corner timing of the capture read paths; latency assertion in
       ``prp_replay``
   * - R4
     - A reference load during pass 9 makes passes 9 to 16 use new
       references, and a hypothesis write between two passes of a peer splits
       its lags.
     - serious
     - Reference and peer-state writes wait in the inbound FIFO, and
       hypotheses are shadowed to the occasion start and latched at
       ``pass_start``.
     - top run ``midpass``
   * - R5
     - ``rst_smp_n`` during pass 3 let capture refill the half that replay was
       reading.
     - serious
     - Capture and replay are cleared as a pair through the reset link, the
       occasion is reported lost, and a half is freed only by its owner.
     - top runs ``reset_smp`` and ``reset_core``
   * - R6
     - ``rst_core_n`` in the middle of a reference load made the decoder read
       a payload word as a header.
     - serious
     - The core drops the rest of an inbound packet cut by a host reset, the
       host starts a new packet after a core reset, an interrupted report is
       padded to its length, and a RESET report follows a core reset.
     - top runs ``reset_core`` and ``reset_host``
   * - R7
     - Two capture settings in consecutive core cycles flipped the request
       toggle twice within one sample period.
     - serious
     - Request and acknowledge toggles with one update in flight, and
       ``fe_tx_event`` taken by its rising edge.
     - top run ``cfg_events``
   * - R8
     - Readout over registered ready lost beats, and a stopped partition held
       ready high.
     - serious
     - Credits and an eight-entry request queue on the ungated front end.
     - partition bench run ``readout``
   * - R9
     - The time base stopped with the capture clock gate, and restarted at 0
       after a sample-domain reset.
     - serious
     - An ungated time base, an epoch that counts sample-domain resets, and
       ranging that uses only a stamp of the current epoch.
     - top run ``tx_epoch``
   * - R10
     - In shift mode the three trees' port registers arrived up to 3.3 ns
       apart, against a window of 1.2 ns.
     - serious
     - The ``clk_scan`` legs into the sample and host roots are delayed to the
       core tree, and crossing exceptions are written on pins.
     - shift-mode sign-off timing at the slow and fast corners
   * - m1
     - A 512x64 macro (784.48 um) did not fit half a partition.
     - minor
     - An SRAM column sized from the macro.
     - floorplan check
   * - m2
     - Drain, prefill and fill added 77 cycles, not 52.
     - minor
     - The reference line is cleared, not refilled, at ``bc_first``, and a
       pass must stay at 2,200 cycles or fewer.
     - sign-off goal ``bench_pass_cycles``
   * - m3
     - A 32-bit profile wrapped after four accumulations of a strong peer.
     - minor
     - Bits 35 to 4 of the square are kept, and the add saturates.
     - partition bench run ``workload`` (saturation pass)
   * - m4
     - A reset synchronizer behind the root gate never saw an edge.
     - minor
     - The synchronizer sits on the ungated front end, and the gate is open in
       reset.
     - partition bench, every run starts from reset
   * - m5
     - Host and ranging writes to one peer-state word were lost between
       ranging's read and write.
     - minor
     - Ranging owns peer state during an occasion.
     - top run ``midpass``
   * - m6
     - SRAM clocks balanced on their own branch cost 0.46 ns of OCV.
     - minor
     - Each SRAM is clocked from its output registers' leaf.
     - clock tree reports
   * - m7
     - Partition port registers on either side of the root gate spread by
       1.3 ns.
     - minor
     - The front-end registers are delay-matched to the gated tree.
     - clock tree reports

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Replay read a capture word every fourth cycle, so samples 1 to 3 of a
       word reached the partitions 6 to 8 cycles after the read.
     - serious
     - Port B is read in every cycle with the address repeated for the four
       samples of a word, so each sample arrives exactly five cycles after
       its own read.
     - latency assertion in ``prp_replay``
   * - S2
     - A sample-domain reset in mid-pass left the partitions in that pass,
       and every later profile went to the wrong slot.
     - serious
     - A registered ``pass_abort`` input discards the pass and queued
       descriptors, and replay asserts it when it drops an occasion.
     - top run ``reset_smp``; partition bench run ``abort``
   * - S3
     - After a reset of one side, the host read a RESET header as part of the
       old report, and the core read payload as a header.
     - serious
     - The host side pads an interrupted report to its length, and the core
       drops the rest of a cut inbound packet.
     - top runs ``reset_core`` and ``reset_host``
   * - S4
     - A reference load behind an armed occasion that never completes blocked
       the link for good.
     - serious
     - A TIMEOUT register cancels the occasion, reports it lost and releases
       waiting packets. A sample-domain reset releases them too.
     - top run ``timeout``
   * - S5
     - A reset asserted asynchronously into a running domain could clear
       replay's outputs just before a core edge, so partitions disagreed.
     - serious
     - Each reset acts only in its own domain. The other domain gets a held,
       acknowledged request through a synchronizer and clears its side
       synchronously.
     - top reset runs; sign-off crossing check
   * - S6
     - After a reset of one side, a toggle crossing showed a false event or
       dropped the capture configuration, depending on the toggle's parity.
     - serious
     - Both sides of every crossing are cleared under the reset link's hold,
       and the capture configuration is sent again after every sample-domain
       reset.
     - top runs ``reset_smp`` and ``tx_epoch``

Third review: wake gates
------------------------

The reviewer had the requirements and the changed plan, and worked each wake
source from idle and in mid-traffic, the TIME read, each reset while asleep
and during the warm-up, scan, the gate enables' timing and the idle budget.
Three findings were faults of the plan's text against what the RTL already
did, and the plan now says what the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan ended ``occasion_running`` only at ``occ_done``, so an
       occasion lost to a sample reset in pass 3 would hold the peer-state
       and reference locks for good, with a PEER_LOAD stuck at the head of
       the inbound FIFO keeping the wake gate open.
     - serious (plan text)
     - The plan now ends ``occasion_running`` and the reference lock at
       ``occ_lost`` too, as ``prp_config`` does (``lost_event`` in its
       occasion count and lock).
     - top runs ``reset_smp`` and ``timeout``
   * - W2
     - A one-cycle pulse between gated units (``fp_start`` from replay) is
       not covered by a registered enable of the receiver, so first path
       would miss it while asleep.
     - serious (plan text)
     - The receivers catch such pulses on their free clock
       (``start_pending_q`` in first path and ranging, event flags in
       configuration), and a sender keeps its enable for the edge that ends
       its pulse. The plan now says so. The core wake enable includes every
       unit enable, so each unit gate passes the same edges as before.
     - top run ``workload``; wake runs of the top bench
   * - W3
     - The unit gates and FIFO row gates sit below the chain, so hold at
       their enables is not met by construction as the plan claimed, and the
       wake gate's setup head start was understated.
     - moderate
     - The plan limits the by-construction claim to the wake gates, gives
       the head start as about 2.5 ns, and has the unit and row gate
       enables timed as clock-gating checks at both corners.
     - sign-off ``slack`` (gating) in both modes
   * - W4
     - The 5% derate applies to the whole clock path that a top register
       and a partition register do not share, about 3.5 ns each side at the
       slow corner, not to the added chain alone.
     - moderate
     - The plan gives 0.35 ns at the slow corner and 0.25 ns at the fast
       corner, as with the balancing buffers before, and rests hold at the
       partition ports on the measured spread and hold repair.
     - top sign-off ``slack``; ``scripts/flat_timing.tcl`` in both modes
   * - W5
     - ``host_in_ready`` stays high for two or three host edges after
       ``rst_core_n`` asserts, until the host side's hold rises, and words
       taken then are dropped.
     - moderate
     - No change. The logic behind the port, the host side of the link, is
       not in reset, and ``doc/interface.rst`` states that a core reset cuts
       an inbound packet. This predates the wake gates.
     - top run ``reset_core``

Fourth review: window balance and port budgets
----------------------------------------------

The reviewer had the requirements, the changed "Clock budgets" and
"Partition port budgets" of the plan and the flow's balance, and worked
them on a routed development build of the top and partition with the new
structure (the top's flow extraction at each corner, the partition's
sign-off extraction). It checked each window at both corners
(``scripts/check_clocks.tcl``), the branches that run in idle
(``scripts/idle_breakdown.tcl``), scan shift across the balanced leaves and
the lockup latches, hold at the partition pins (``scripts/flat_timing.tcl``)
and hold and setup at the SRAM pins. Every window was met: core flat
0.572 ns slow and 0.295 ns fast, host 0.227 ns, sample 0.393 ns, scan flat
0.572 ns. No balance delay sits ahead of a clock gate, the 42 lockup latches
are within 0.015 ns of their launching flops, flat hold into the partitions
was +0.457 ns (functional) and +0.363 ns (shift) at the fast corner, and the
SRAM pins met hold by +0.05 ns. The top's sign-off did not run on that
build. Two findings were faults of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The idle budget of 1.9 mW was set as 11% of about 17 mW at full load.
       With the balance chains gone from the gated branches, full load is
       13.30 mW and idle 1.938 mW (14.6%), with the core free branch at
       0.76 mW against 0.5, the host free branch at 0.26 against 0.2 and the
       last line at 0.53 against 0.25.
     - serious (plan text)
     - The plan derives the idle budget again from the measured full load
       (2.0 mW at 15%), counts each free branch's own balance and delay
       cells in its line and gives what sets each line. The 15% limit
       itself is met, with 0.4 points to spare, and the core free branch's
       tree stays listed as the largest line to cut.
     - ``scripts/idle_power`` and ``scripts/idle_breakdown.tcl`` in
       ``make signoff``
   * - B2
     - The port budget derivation scaled the slow-corner range by 0.5 to the
       fast corner. The top's clock paths shrink to 0.39 to 0.42 of their
       slow length and the partition's to 0.46 to 0.48, so a top port
       register lies earlier against the partition's mean at the fast
       corner than the scaling gave (M - 0.125 ns measured against
       M - 0.160 at the slow corner, a ratio of 0.78), and the input margin
       was 0.07 ns, not 0.13.
     - minor
     - The plan derives the fast range from the two sides' own scaling
       (fast offset 0.64 times the slow one less 0.03 ns, fitted at both
       ends of the routed range) and states the margins left: 0.08 ns at the
       inputs and none beyond the derivation at the outputs.
     - ``scripts/flat_timing.tcl`` at the fast corner in both modes
       (partition-pin hold)


Fifth review: free branches and the partition's clock root
------------------------------------------------------------

The reviewer had the requirements, the plan's "Wake gates", "Free
branches", "Clock budgets", "Partition port budgets" and "Power, drop and
hold budgets", and a routed development build of f370170 (top and
partition at ``6_final``). Every figure below is from OpenROAD and OpenSTA
sessions on that build, one corner a session, with the flow's own
extraction (``6_final.spef`` at each level) rather than sign-off's, which
the build does not carry. We worked the wake events through the moved
synchronizers, every crossing into or out of a moved register, scan shift
through the fences, hold at the moved registers and the partition pins
(``scripts/flat_timing.tcl``), the core and scan windows
(``scripts/check_clocks.tcl``), the partition's root gate, and the rebuilt
free tree. Two findings are faults of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - In shift mode at the slow corner, ``clk_scan`` reaches the top's
       registers between 3.456 and 4.194 ns (0.739 ns) and the flat domain
       between 3.279 and 4.194 ns (0.915 ns), against 0.7 ns, so
       ``scripts/check_clocks.tcl`` fails at ``6_final``. Release 1.2 gave
       0.485 and 0.572 ns with the same script. The scan legs put the sample
       registers at a mean of 3.890 ns (3.657 to 3.948) and the host
       registers at 3.905 ns (3.798 to 4.194), 0.28 to 0.30 ns after the
       core mean of 3.607 ns, although ``delay_scan_leg`` stops within
       0.15 ns of it. The host spread grew from 0.22 to 0.40 ns with the
       0.55 ns window. The fast corner passes (0.316 ns flat).
     - serious
     - Set the sample and host scan legs against the core mean measured
       after the window balance and the trunk sizing, and check them again
       on the routed tree. Why the legs overshoot was not traced, because
       the top's stage logs are not in the build copy.
     - ``scripts/check_clocks.tcl`` in shift mode at the slow corner
       (``make checks CHECK_STAGE=6_final``)
   * - F2
     - ``u_core_free_gate`` does not stay in its fence. It is at
       (1672.8, 975.2) um in ``3_place`` and at (2086.6, 994.1) um from
       ``4_1_cts`` on. That is 414 um east, outside the detailed placer's
       500-site window, so the move happens in the tree stage. The free
       branch is now the gate, two ``sg13g2_dlygate4sd3_1`` and an
       ``sg13g2_buf_8`` from the window balance (1.29 ns at the slow
       corner), all at about x = 2,220 um. The ``buf_8`` drives a net of
       807 um (bounding box) to the three upper buffers, one in the core
       fence at x = 1,721 um and two in the host fence at x = 2,435 to
       2,482 um. The gate's clock net spans 815 um as well. Every one of
       these cells and wires runs in idle. The plan has the gate next to
       the core root, with 13 ``sg13g2_buf_2`` under it.
     - moderate
     - Give the gate a fixed place in the core fence, as the partition's
       root gate has, or place it at the trunk between the two fences.
       Give each fence's upper buffer its own head delay, so that no
       balance cell drives both fences. Then measure the idle breakdown of
       the routed top again.
     - ``scripts/idle_breakdown.tcl`` on the routed top (not run in this
       review)
   * - F3
     - The idle budget table in "Power, drop and hold budgets" still
       derives the core free line (0.8 mW) from a tree of 37 cells that
       spans the die, with the synchronizers beside their units. That is
       release 1.2's structure. The fence table also leaves out the lockup
       latch ``scan_lockup_17_1`` in the core fence (40 registers, the
       latch and the gate).
     - minor (plan text)
     - Derive the line again from the fenced branch as built (see F2) and
       its routed idle figure, and count the latch in the fence table.
     - ``scripts/idle_breakdown.tcl``

F1's cause was found after the review. The flow's shift-mode session
(``flow/prp/shift_hold.tcl``) took the core target from parasitics that it
had estimated with the platform's clock wire values, and timed the scan
legs with Metal4's. On the tree-stage database of the reviewed build the
two give a core mean of 4.051 and 3.826 ns, so the legs were set about
0.23 ns late and came out 0.3 ns after the core domain once routed. At
55443bd the target is estimated again with the legs' wire values, and
release 1.3's run (``runs/release-1.3.rst``) reads the flat scan domain
at 0.625 ns in shift mode at the slow corner with ``scripts/check_clocks.tcl``,
which passes.
F3 is taken up in the same commit (the idle table derived again from the
routed build, and the latch named with the core fence). F2 stays open, with
its estimate in the plan's "Free branches".

The cases that held are listed below with their figures, slow corner first
and fast corner second, in ns unless marked.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Figures
   * - Wake events into the moved synchronizers (bound 4.0)
     - Sample reset 1.003 and 0.422 (699 um from the sample side). Host
       reset 0.345 and 0.142. Transmit toggle 0.895 and 0.375. Captured
       half 1.037 and 0.441. Inbound word (write pointer) 0.502 and 0.215.
       Outbound word taken (read pointer) 0.726 and 0.304. Resets into the
       core and host reset synchronizers take 1.106 and 1.229 at the slow
       corner. The RTL did not change, and each wake term still comes from
       a synchronizer output on the free branch. The core wake gate's
       enable meets setup by 0.405 (the top's worst path, from
       ``in_read_q[0]``) and 4.846, and by 0.462 from the host fence
       (release 1.2: 0.551). Its hold slack is 2.977 and 1.225. Every
       latency of the wake-up table therefore stands, with three core
       cycles of warm-up only for an inbound word.
   * - Crossings with moved registers, Gray skew
     - All 68 synchronizer inputs meet 4.0 with at least 2.411 and 3.352 of
       slack. The lines out of the moved registers take 0.320 to 0.738
       (reset links) and the host-side pointer synchronizers in the host
       fence 0.385 to 0.469. The bit-to-bit spread is 0.093 and 0.042
       (inbound write), 0.330 and 0.136 (outbound read), 0.024 and 0.010
       (inbound read) and 0.084 and 0.038 (outbound write). The launching
       registers of each bus lie within 0.08 of each other.
   * - Scan through the fences
     - Chain 17 holds all 72 core free sinks. It enters the host fence
       from ranging through ``scan_lockup_17_0``, runs to the core fence
       on the same branch (hold 1.111 and 0.402 on that 700 um step) and
       leaves through ``scan_lockup_17_1`` into configuration. Chain 21
       starts in the host fence and leaves through ``scan_lockup_21_0``.
       There is a latch at every change of branch. Worst shift hold at a
       moved register is 0.473 and 0.167.
   * - Hold at the moved registers and partition pins
     - Functional mode at the fast corner, 0.161 into and 0.087 out of a
       moved register. Shift mode, 0.167. Flat timing with the flow
       extraction at the fast corner: functional +0.545 into and +0.579
       out of the partitions, shift +0.506 and +0.579, against minimum
       budgets of -0.3 and -0.4.
   * - Core window, host port registers
     - Top core registers 3.271 to 3.712, partition pins 1.697 to 1.779,
       view 1.398 to 1.933, flat 0.618 (0.7 allowed). At the fast corner
       the flat span is 0.250. Free sinks 3.283 to 3.401. The 93 host port
       registers lie from -0.102 to +0.275 around the host mean of 2.197
       (0.3 allowed), and from -0.060 to +0.110 at the fast corner.
   * - Partition root gate beside its pin
     - Latency behind the pin 1.398 to 1.933 and 0.674 to 0.880 (2.7
       allowed), register skew 0.562 and 0.217. The pin loads 0.0372 pF
       (release 1.2: 0.1517), two ``sg13g2_buf_16``. The 167 free
       registers lie at 2.110 to 2.127, the 1,440 gated ones at 1.565 to
       1.739. Worst hold at the fast corner is 0.750 (free) and 0.677
       (gated), and +0.077 over the whole partition. The gate's enable
       meets the clock-gating check by 3.117 and 6.022 for setup and by
       2.316 and 0.978 for hold.
   * - Rebuilt free tree and fence release
     - The tree has 10 leaf and 3 upper ``sg13g2_buf_2``, with leaf
       fanout 6 to 8. The top has no slew or capacitance violator, and
       sink slew on the branch is at most 0.163. After detailed placement
       every fenced register lies inside its fence's box, and only the
       gate is outside (F2). The one fanout violator,
       ``clkbuf_leaf_31_replay_gclk/X`` (10 against 8), is outside the
       change. Two of its ten loads are antenna diodes.

The sign-off command, the testbench and the idle power scripts were not
run. Sign-off's extraction and the top's stage logs are not in the build
copy. F1 and F2 are therefore shown by their figures, and their causes
were not traced. The flat timing above uses the flow's ``6_final.spef``
at both levels, not sign-off's extraction at each corner.

Sixth review: wire values, routed ECO and the free gate
-------------------------------------------------------

The reviewer had the requirements, the plan, the correlation record
(``runs/prp-rc-correlation.rst``) and a routed development build of the
change at d6024a5, whose last setup round repaired to 0.1 ns instead of
0.25. Every figure below comes from our own OpenROAD sessions on that build,
one corner a session, on the top's ``6_final`` with the extraction of the
setup round's result (``5_9_eco_setup_shift_before``), unless a flow log is
named. The estimate was compared with the extraction by
``scripts/rc_correlation.tcl`` on both levels (``5_2_route`` extracted in
``flow/eco_routed.tcl``'s extraction mode, ``5_1_grt`` estimated with
``flow/wire_rc.tcl``), and release 1.3's build was read for the "before"
figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The corrected estimate still misses the extraction by more than the
       0.1 ns aimed at, and at the partition for another cause than the
       record gives. Top, 200 worst setup endpoints: estimate minus
       extraction has a median of -0.238 ns and runs from -0.545 to +0.521
       (standard deviation 0.184). The worst routed path,
       ``u_host_link/in_word[17]`` to ``u_config/reg_rd_data[7]``, reads
       -0.160 routed and +0.362 estimated. The estimate also puts the
       clock late (launch +0.187, capture +0.159, medians). Partition, 100
       endpoints: median -0.442 (the record had -0.347 on release 1.3), and
       the worst routed endpoint ``u_prof_ram0/u_macro/A_DIN[47]`` reads
       +0.426 routed against +0.021 estimated. There the 78 Metal4 nets of
       100 to 300 um in the SRAM column extract at 0.111 fF/um against
       0.153 estimated, and Metal3 at 0.181 against 0.140. Nets under 25 um
       carry 8.5 of 218 ns of stage delay, so short nets are not the main
       cause. ``scripts/rc_correlation.py table`` fails on the top of this
       build ("host_out_ready and hold5404/A are not on one net") because
       29 of the 200 paths start at a port, so the top's figures come from
       our own join of the two sessions' path files.
     - moderate
     - Fit the partition's SRAM column apart from its logic part, or fit
       each level separately, and derive the clock's wire values from clock
       nets only. Let the script take paths that start at a port. Until the
       estimate holds, keep the setup margin in the routed ECO.
     - ``scripts/rc_correlation.tcl`` and ``.py`` on both levels
   * - F2
     - The top's worst setup path is now the core wake gate's enable, at
       +0.067 ns at the slow corner (release 1.3, fifth review: +0.405). On
       the path, ``u_host_link/_5289_`` (``sg13g2_nand3_1``) drives the host
       link's wake term to ``prp_clocks`` on 0.128 pF with a slew of
       1.734 ns and a stage delay of 1.476 ns. The setup round
       (``5_8_eco_setup_func``) predicted +0.121 and read +0.067 after
       routing (FLW-0973, error -0.054 ns), against the "within 0.01 ns"
       that ``flow/prp/eco_setup.mk`` and d6024a5 cite from the first
       routed round (-0.007). Every latency of the wake-up table still
       stands, because the enable meets setup (+0.067, and +5.097 at the
       fast corner) and hold (+3.324 and +1.220).
     - moderate
     - Buffer the host link's wake term next to its driver. State the
       round's error from both routed rounds. At the committed 0.25 ns the
       round keeps about 0.15 ns with this error.
     - Top setup at ``6_final``, slow corner, and the FLW-0973 lines of
       both routed rounds
   * - F3
     - Keeping the free gate in its fence moved the 800 um wire onto the
       gate and added two ``sg13g2_buf_16``, so idle power rose. The gate is
       kept at (1687.68, 971.46) um in the core fence (FLW-0971, the tree
       builder had put it at (2090.40, 994.14)). Its ``sg13g2_slgcp_1``
       now drives 0.094 pF of wire to the host fence's delay at
       (2471.0, 994.1), with a slew of 0.683 ns at the slow corner and
       0.204 at the fast (the kit's limit is 2.507, so the slew is met).
       Each fence got two ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_16``
       that drives three ``sg13g2_buf_2`` (FLW-0927: +0.476 ns host fence,
       +0.450 ns core fence). At the typical corner, with the clock's own
       activity on ``6_final.spef``, the branch above its registers draws
       0.0592 mW against 0.0491 in release 1.3. The gate and balance cells
       alone draw 0.0275 against 0.0177, and each ``buf_16`` 0.0061 mW,
       mostly internal power. The fifth review's F2 expected a saving of
       about 0.03 mW.
     - moderate
     - Take the host fence's branch from the trunk next to that fence, or
       place the gate where the two branches part, and let the balance
       size its last stage for three loads (a ``buf_2`` or ``buf_4``).
       Then measure the idle breakdown of the routed top.
     - ``scripts/idle_breakdown.tcl`` on the routed top (not run here)
   * - F4
     - Hold at the fast corner after the setup round is under the
       0.05 ns that the routed ECO keeps, in both modes. Functional:
       +0.048, ``u_ranging/rng_range[24]`` to ``u_peer_ram`` ``A_DIN[56]``.
       Shift: +0.036 at the port ``host_out_data[20]`` in a one-corner
       session, where the flow's two-corner session logs +0.044. A second
       round runs only on a miss below zero, so the margin binds only the
       first round. Hold is met against zero.
     - minor
     - Run the second round when hold is under its margin, and take hold
       figures from one-corner sessions.
     - Hold at ``6_final`` in both modes at the fast corner, one corner a
       session
   * - F5
     - The routed ECO's first functional round reads its input
       (``5_3_fillcell`` with ``5_6_eco_routed_func_func_before_slow.spef``)
       at -0.828 ns of worst setup (FLW-0940). A one-corner session on the
       same database and SPEF reads -0.028 ns
       (``u_config/reg_rd_data[7]``). The round then changed 51 nets. The
       cause was not traced.
     - moderate (not traced)
     - Compare the ECO session's worst path with a one-corner session
       before trusting its "before" figure, and report it in the run
       record.
     - The ECO session's worst path against a one-corner session

The cases that held are listed below, slow corner first and fast corner
second, in ns unless marked.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Figures
   * - Shift-mode clock legs
     - Core registers 3.804 to 4.115 (mean 3.984). Sample mean +0.101 and
       host mean +0.016 from the core mean. At the fast corner -0.027 and
       -0.013. The top's own registers span 0.381 ns in shift mode.
   * - Crossings against 4.0
     - All 127 synchronizer inputs meet with at least 2.115 and 3.356 of
       slack, the worst into the sample reset link's synchronizers in the
       core fence. The worst held word is ``out_words_q[203]`` to
       ``remaining_q[11]`` at 0.468 and 2.824, outside the moved logic.
   * - Host port window
     - The 92 registers on host port paths lie from -0.185 to +0.158
       around the host mean of 2.297, and from -0.094 to +0.068 around
       0.923. They are within 0.3 in shift mode as well.
   * - Scan through the fences
     - Chain 17 crosses into the core free branch through
       ``scan_lockup_17_1`` and chain 21 leaves the host branch through
       ``scan_lockup_21_0``. Worst shift-mode hold over the whole top is
       0.183 and 0.036 (F4), so no latch or fence register is below that.
   * - Free gate's enable
     - The gate's enable is tied high and its test enable is ``scan_en``,
       a constant in both modes, so there is no clock-gating check.
   * - Partition after the routed ECO
     - Setup +0.365 and hold +0.053 (flow). Sign-off reads +0.363 and
       +0.066 on the same database.
   * - Corner factors
     - Sign-off extracts at nominal with the same rules and cut
       resistances, and reads its SPEF with C_UNIT 1.12 and 0.88, the
       resistance unscaled. ``flow/wire_rc.tcl`` scales in the same way.

We did not check the fit itself (13.7% median error on a net), because
its inputs (``build/wire-rc-fit``) are not in the build copy. The shift-mode
sessions failed before their lockup-latch and fence-register queries, so
those holds are bounded by the top's worst shift hold and were not measured
one by one. The sign-off command, the testbench, the idle power scripts and
``scripts/check_clocks.tcl`` were not run. The top has no sign-off run in
the build copy.

After the review, the top's setup round was run again on the same build at
its committed margin of 0.25 ns, and the top went through every sign-off
check (``runs/prp-rc-correlation.rst``, "Development build"). F2: the wake
gate's enable reads +0.369 ns at the slow corner and the top's worst setup
+0.210 ns (``reg_rd_data[20]``), and ``flow/prp/eco_setup.mk`` now states
the errors of every routed round (-0.007, -0.054 and +0.064 ns). F4:
sign-off reads hold +0.055 ns at the fast corner in both modes, one corner a
session, so it is closed at the sign-off figure. F5: the routed ECO reads
the eco variant's database (``eco/5_3_fillcell.odb``, routed a second time
after the hold ECO), not the first routing's ``5_3_fillcell``; a one-corner
session on the eco variant's database with the same SPEF reads -0.828 ns on
``in_word[6]`` to ``reg_rd_data[20]``, the ECO's own figure, so F5 is
closed without a change. F1: ``scripts/rc_correlation.py`` takes paths
that start at a port since 9eb4f5c. The fit stays one set for both levels,
as the job asks, and the fit's clock value comes from clock nets already
(0.149 fF/um against 0.151 for signal nets), so the estimate's spread stays
open with its causes in the record. F3 stays open: on the routed top, ``scripts/idle_breakdown.tcl`` reads
the core free branch at 0.522 mW (release 1.3: 0.503) and the top at 1.512
of 13.392 mW, 11.3% of full load (release 1.3: 11.2%), and the balance
still sizes each fence's last stage for the most delay within its bound.
The flat timing of the same build missed output hold at ``host_out_data[20]``
in shift mode at the fast corner by 0.005 ns, where sign-off read +0.070
on the views. The flat mean of ``clk_scan`` counts the partitions'
registers and lies 0.07 to 0.08 ns later, so the top's setup round now
repairs output hold in shift mode with 0.1 ns more (9d44182). Run again on
a copy of the build, that round left sign-off at setup +0.210 and hold
+0.055 ns (``slack`` and ``electrical`` only) and the flat timing passing
in both modes at both corners.
