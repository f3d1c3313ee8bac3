Top idle margin: free-branch fences and the partition's clock root
===================================================================

Release 1.2 left the top's standard-cell idle power at 14.6% of full load
(1.939 of 13.299 mW) against the 15% limit. The largest lines were the core
free branch (0.786 mW, a tree of 37 cells spanning 1.5 mm of the band to 72
registers), the partitions' clock feed (0.314 mW, four partition clock pins
of 0.152 pF each, most of it the 1 mm of wire inside the partition from the
pin to a root gate in its middle) and the host free branch (0.355 mW).

Changes
-------

* The core free registers and their gate, and the host free registers, go
  into fences next to their roots for global placement
  (``flow/prp/post_pdn.tcl``, ``flow/prp/post_global_place.tcl``).
* The core free branch is built again after the tree builder as 9 leaf and
  2 upper ``sg13g2_buf_2`` (34 cells before, ``rebuild_branch``).
* The port buffers and the core trunk are sized down to 0.18 ns load slew.
* Host registers off the host port paths get a 0.55 ns window, the 95 on
  port paths keep 0.25 ns.
* The partition's root clock gate sits beside its clock pin with a kept
  ``sg13g2_buf_16`` after it (``flow/prp_corr/post_pdn.tcl``). Without the
  buffer the tree builder left the 1 mm wire on the gate and the latency
  behind the pin rose to 2.12 to 2.78 ns (over the 2.7 ns within a
  partition); that first attempt was not kept.

Results
-------

One development build (``make -f flow/flow.mk final-prp`` at af3d42b on
release 1.2's build, 8 threads). The idle figures are from
``scripts/idle_breakdown.tcl`` at the tree stage with placement parasitics
and release 1.2's activity files, against the same script on release 1.2's
tree stage. The partition figures are from its routed ECO log.

=============================================  ================  ================
Figure                                         release 1.2       development
=============================================  ================  ================
top idle, tree stage (mW, share)               1.977, 14.7%      1.435, 11.0%
core free branch (mW)                          0.808             0.483
partitions' clock feed (mW)                    0.317             0.151
host free branch (mW)                          0.356             0.313
top full load, tree stage (mW)                 13.430            13.041
partition clock pin capacitance (pF)           0.1517            0.0372
partition latency behind the pin, slow (ns)    1.394 to 1.934    1.398 to 1.933
partition after routed ECO, setup / hold (ns)  +0.101 / +0.048   +0.239 / +0.050
top routed ECO round 1, setup slow (ns)        met               -0.670
=============================================  ================  ================

What is open
------------

The top does not close on this build. After the first round of the routed
ECO the slow corner misses setup by up to 0.670 ns at
``u_host_link/in_word[*]`` and 0.62 ns at ``u_config/reg_rd_data[*]``, core
paths that start at the host link's pointer synchronizers. The core fence
put those 20 synchronizers about 700 um from the host link's core side,
which they feed through the FIFO's read selection. The next attempt keeps
the host link's core-side synchronizers beside the host link (a fence of
their own, or none) and fences only the rest of the branch. The build's
later stages, sign-off, the own scripts, the routed idle figures and the
review of the changed structure were not run in this session.
