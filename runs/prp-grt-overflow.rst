Top global routing: overflow at a partition's pin row
=====================================================

The top was synthesized, placed and given its tree on the views of the
routed partition (flow at commit c83110f, the partition's views from before
its chain outputs were gated). Global routing then stopped::

  Metal2          107400         38962           36.28%             0 /  2 / 24
  Metal3          192283         78167           40.65%             5 /  0 / 64
  Metal4          262007         33827           12.91%             0 /  4 / 36
  Metal5          329333         44281           13.45%             2 /  0 / 19
  Total           891023        195237           21.91%             7 /  6 / 143
  [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of the 90 congested tiles in the report lie in one 100 um square
below the pin row of ``u_corr1`` (x 1,300 to 1,400 um, y 1,200 to 1,300
um), and the nets in them are the partitions' readout data, ``pass_done``
and ``busy``::

  99 net:prof_rd_data
  16 net:pass_done
  15 net:corr_busy

Attempts
--------

==================================================  ================
Change                                              Overflow (edges)
==================================================  ================
none                                                143
Metal2 0.5, Metal3 0.35, above 0.1 (from 0.65,      144
0.5, 0.15)
input diodes 15 um out from the pins                135
the same with ``-allow_congestion``                 stopped in the
                                                    incremental route
                                                    after repair
                                                    (GRT-0232)
==================================================  ================

More routing capacity everywhere changed nothing, and moving the 240
partition-input diodes off the pin row only a little, so the cause is local
to the pin row: the partition's pins lie 0.96 um apart on Metal4 along its
edge, the abstract blocks every layer over the partition, and the readout
data of the four partitions gather at the band's centre next to this row.
The diode offset stays in the flow, the capacity change does not.

Not run: detailed routing, fill, GDS and sign-off of the top. The next step
is to spread the readout pins of the partition (wider pitch, or part of
them on Metal2) and to look at where placement put the readout registers.
