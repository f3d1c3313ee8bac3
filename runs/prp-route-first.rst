Top: first route to GDS and sign-off
====================================

With the capture SRAMs moved (``prp-grt-capture-srams``) the top routed to
GDS on the partition's views of 5db1be1. Detailed routing took 18 minutes
on 8 threads, three antenna rounds included, and ended with no violations.
The flow's own drop analysis stopped the final report (PSM-0069, the band's
rails unconnected), so that step was left to sign-off. The whole sign-off
run (stopped after LVS) failed on five checks::

  fail connected/VDD: 2000 pins and shapes are cut off: FILLER_64_0/VDD, ...
  fail slew/func/slow_1p08V_125C: 63 pins over; worst u_clocks/u_host_reset_sync/_06_/A 4.812 ns (at most 2.507)
  fail fanout/func/slow_1p08V_125C: 5 pins over; worst wire5431/X 39 (at most 8)
  fail setup/func/slow_1p08V_125C: -0.11889 ns (at least 0), u_clocks/u_smp_reset_link/u_a_acknowledge_sync/sync_out_reg/Q to u_replay/read_tag[6]_reg/D
  fail endpoints/shift: 16 endpoints are unconstrained: scan_out[0], scan_out[10], ...
  fail opens: 2 opens: VDD is in 3 pieces, ...

Causes and fixes
----------------

* Grid and LVS opens: the core grid leaves the centre channel out, because
  it lies inside the partitions' halos, so the band's straps and those over
  each pair of partitions met only at the package. A TopMetal1 pair now
  runs the channel's full height (``flow/prp/post_pdn.tcl``) and joins all
  26 TopMetal2 straps of its net. On the new floorplan the grid check finds
  only the not yet placed cells unconnected.
* Slew: ``scan_mode`` reaches 51 pins across the die from its port with no
  buffer, since repair leaves a net under case analysis alone. The ECO's
  functional session now lifts the scan ports' constants and repairs slew,
  capacitance and fanout.
* Fanout: a diode beside every gate that a partition output drives put up
  to 70 diodes on one net, and sign-off counts them. Each partition output
  now drives one buffer 15 um out from its pin, with one diode beside it.
* Setup: on nominal parasitics the flow's ECO read +0.104 ns where sign-off
  read -0.119 ns. Sign-off scales capacitance by 1.12 at the slow corner and
  0.88 at the fast one, and the ECO now extracts the same way and repairs
  setup to a 0.05 ns margin.
* Unconstrained scan outputs: the partition's views held ``scan_mode`` low,
  which removed the chain-output arcs. The views now leave it free, and the
  scan-mode reset bypass inside the partition, which that brought back as a
  3.4 ns arc on ``rst_core_n``, is a false path in the views with its
  reason.

Checks that passed in this run: lock, design, size, structure, antenna,
placement, bench (16 runs), equivalence, parasitics, crossings, corners,
SDC, exceptions, coverage, gate-level simulation, macros, power, routing,
RTL and mutants. DRC, IR and the rest were not reached.
