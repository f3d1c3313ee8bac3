Antenna diodes at every input, and the antenna check on the GDS
===============================================================

The fault
---------

The kit's antenna rule (the technology LEF's ratio of 200 for cumulative
metal area over gate area) counts a driver or diode, in the GDS, only from
the metal layer that joins it to the gate. Release 1.4.1's top GDS broke it
on two nets by that count, 246 on Metal4 against 200 each:
``u_corr1/prof_rd_addr[3]`` (top net ``prof_rd_addr[3]``) and
``u_corr3/prof_rd_addr[4]`` (top net ``net5702``), while sign-off's
``antenna`` check passed. That check is ``check_antennas`` on the routed
database, which sees of a macro only what its LEF states: an SRAM's LEF
gives the gate area of each input and its Metal2 pin but none of the
macro's own wire on other layers (up to 41% of the limit), and OpenROAD's
abstract of a hardened partition has no antenna values at all. The kit's own
``antenna.drc`` passes such nets too, since it counts a net's driver for
every layer once any metal joins it. Release 1.4.1's build is not at hand
here, and ``scripts/antenna_gds`` was not run on it; the two figures above
are the stricter deck's on that GDS.

``prof_rd_addr`` enters each partition on a Metal4 pin and drives one cell
60 to 120 um inside it. The top's diode for the pin stood at the first row
past the partition's 20 um halo, and a ratio counted up to Metal4 means
that no diode or driver was joined to the partition's part of the net below
Metal5.

The change (7fa8e15)
--------------------

Before global routing, at both levels (``flow/pre_global_route.tcl``):

- each input port of the level gets an ``sg13g2_antennanp`` in the nearest
  free row site to its pin, and one beside each cell that the port drives;
- each input of a macro gets one in the nearest row site outside the
  macro's edge by the pin: the SRAMs' inputs at both levels and, at the top,
  the partitions' inputs. No row lies inside a macro's 20 um halo, so these
  stand at the halo's edge, straight across from their pins;
- each partition output that drives top cells keeps its buffer 15 um out
  from the pin with a diode beside the buffer's input, as before.

Each diode is fixed (``FIRM``) in a site that no fixed cell or other diode
takes, and legalization moves the cells that it overlaps. Left to
legalization, the partition's port diodes landed a median of 56 um from
their pins, past the ports' hold cells; in the nearest free sites, 53 um.
The gates' diodes go in after the ports' have moved cells, with the gates
locked meanwhile: left free, the ports' hold cells moved up to 42 um from
their diodes. Each diode names its pin in a property (``antenna_pin`` or
``antenna_port``), and after each repair that can buffer its net (the
repair after global routing, both ECOs) ``flow/pin_diodes.tcl`` joins it to
its pin's net again where they differ. The routed ECO counts a driver's
fanout without diodes, as sign-off's ``electrical`` check does.

================================  ==============  ==============
Diodes placed (log ``5_1_grt``)   ``prp_corr``    ``prp``
================================  ==============  ==============
input ports                       63              94
cells that the ports drive        74              165
macro inputs                      566             1,455
partition outputs (buffered)      none            160
================================  ==============  ==============

=====================================  ======================  ======================
Gap from diode to pin (``FLW-0918``)   ``prp_corr``            ``prp``
=====================================  ======================  ======================
input ports, median and largest        4.80 and 8.10 um        10.72 and 762.76 um
cells that ports drive                 3.40 and 12.96 um       3.40 and 9.05 um
macro inputs                           20.34 and 25.09 um      22.15 and 27.33 um
=====================================  ======================  ======================

The top's 29 pins at the two ends of the centre channel (``clk_core`` and
``rst_core_n`` on the north edge; ``clk_scan``, ``scan_en``, ``scan_mode``
and the 24 ``scan_in`` on the south) lie 755 to 763 um from the nearest
row, since the channel between the partitions' halos has none; their
diodes stand at the band's edge, beside the cells that they drive. The
other 65 port diodes of the top lie within 20 um of their pins.

The check
---------

``scripts/antenna_gds`` makes a copy of the kit's ``antenna.drc`` at run
time, with three edits: no net counts as protected as a whole, each layer's
area is cleared on the parts of a net that the metal so far joins to a
diffusion (a diode or a driver), and the deck finds its rule values where
the kit keeps them. It runs the copy on a level's GDS (the SRAMs' and, at
the top, the partitions' layout included), reads every rule's markers from
the report and fails on any marker, on a deck that the edits did not
change, on a stopped run or on a report that lacks the metal rules. ``make
checks CHECK_STAGE=6_final`` runs it on both levels.

``make antenna-gds-test`` (part of ``make test``) writes three small cases:
one gate under a 40 by 40 um Metal1 plate with no diode (``bare``), with a
diode that only Via1 and Metal2 join to the plate (``late_diode``), and with
a diode that Metal1 joins (``diode``). The check fails the first two, with
one ``Ant.b_Metal1`` marker each at a ratio of 12,307.7, and passes the
third; the kit's own deck, run by hand on the same files, gave 7 markers on
``bare`` and none on ``late_diode``.

Results
-------

The development build in this checkout at 7fa8e15, with the ECO change
below, ``make -j2 signoff``:

``make -j2 signoff`` at b617321 (7fa8e15 with the fallback change below)
in this checkout's build: the partition's synthesis, floorplan, placement
and tree ran from an empty build this session, and every later stage ran
again where its inputs' content changed; 8 threads a session. The run ended
with exit status 2, since the GDS check failed on the top.

====================  ==============================================================
Level                 Sign-off
====================  ==============================================================
``prp_corr``          ``SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen,
                      rebuilt, levels, faults, record``
``prp``               ``SIGNOFF PASS prp: 30 passed; not applicable: frozen,
                      rebuilt, faults, record``
====================  ==============================================================

=============================  ====================  ====================
Figure (sign-off)              ``prp_corr``          ``prp``
=============================  ====================  ====================
setup slack (slow)             +0.256 ns (+0.363)    +0.121 ns (+0.077)
hold slack (fast, func)        +0.066 ns (+0.066)    +0.057 ns (+0.059)
hold slack (fast, shift)       +0.077 ns (+0.070)    +0.057 ns (+0.067)
power (workload)               21.62 mW (21.60)      102.43 mW (102.33)
cell area                      294,591 um2           436,884 um2
                               (290,641)             (429,581)
placed cells                   20,562 (19,847)       22,533 (21,162)
=============================  ====================  ====================

Release 1.4.1's figures are in brackets. The partition's setup path moved
with the cells that the port diodes displaced by its pins (up to 40.9 um
at legalization).

``scripts/antenna_gds`` on the build's GDS files:

- ``prp_corr``: 31 rules, no marker (deck ran in 333 s);
- ``prp``: 41 rules, 10 markers, all on one gate pair: the input ``A`` of
  the hold cell ``hold5562`` (``sg13g2_dlygate4sd3_1``) at (670.22, 987.17)
  and (670.22, 989.135) um, net ``cap_rd_addr[1]``, ratio 203.2 from
  Metal3 (``Ant.b_Metal3`` and each layer above it). ``check_antennas -net``
  on ``6_final.odb`` reads 199.36 for the same pin up to Metal3, against
  200. The routed ECO repairs antennas only where its count rises, and
  with no margin, so a net just under 200 by ``check_antennas`` passes it.
  No marker lies on a ``prof_rd_addr`` net, an SRAM input or a port's net.

Every own check other than the GDS check passed on the build: clocks (top
core flat 0.263 ns skew, 3.541 to 3.805 ns at the slow corner; scan flat
0.548 ns; partition 0.172 ns), hold-buffer area (partition 2.43%, top
1.83%), idle power (partition 4.9%, top 11.0%: 1.5424 of 14.0522 mW, plan
budget 1.52 mW), four-state reset (2,000 and 1,041 checks, no unknown),
outline and channels, and flat timing in both modes at both corners.
Scan shift passed through every chain on each level's final netlist
(partition 4 of 4, top 24 of 24), and hold closure by class passed in both
modes at both levels. The recovery figures of the whole processor give an
idle share of 5.35%.

The repair's fallback
---------------------

The top's setup round (``eco-setup``) stopped on its first run at 7fa8e15:
the repair on global-route estimates stopped with ``RSZ-0074`` on
``u_clocks/_11_`` (three pins, "found route to 1 pins, expected 2"), and the
fallback, which repairs again on placement estimates, stopped on the same
net. Three runs by hand of that session on the same input gave:

===============================================  =========================================
Fallback tried                                   Result
===============================================  =========================================
the routes' guides cleared, the parasitics'      the same stop on ``u_clocks/_11_``;
source set to placement                          ``grt::have_routes`` still 1
parasitics' source set to placement              the same stop
each net named by a stop held from repair        stops on ``ref_ram_write``, then on two
(``dont_touch``, with its cells), repair again   nets of fanout buffers that the repair had
                                                 made itself (stopped after 6 tries)
===============================================  =========================================

So the repair builds some of its trees from the global routes whatever the
parasitics' source. The flow now takes a second stop as the end of the
repair: the round goes on with what the repair changed until then
(``FLW-0979``), and the extraction after routing gives what it reached.
