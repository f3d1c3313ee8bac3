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

What the first build left open
------------------------------

The first build did not close. After the first round of the routed ECO the
slow corner missed setup by up to 0.670 ns at ``u_host_link/in_word[*]`` and
0.62 ns at ``u_config/reg_rd_data[*]``. The worst path starts at
``u_host_link/in_word[2]`` (not at a synchronizer, as first read), runs
through the configuration unit's register decode and back into the host
link. The core fence had drawn the host link's pointer synchronizers from
about x = 2,450 to 1,745 um and the host reset link's core side from a
median of x = 2,318 to 1,802 um, and with them the logic between the host
link and the configuration unit, whose decode path spanned 1,100 um there.

Second build
------------

Changes (f370170, 55443bd):

* The 31 core free registers of the host link's synchronizers and of the
  host reset link's core side join the host fence, beside the host
  registers that they talk to. The core fence keeps 40 registers and the
  gate.
* ``rebuild_branch`` splits the branch's sinks into clusters before it cuts
  them into groups, so no leaf wire runs between the fences (13
  ``sg13g2_buf_2`` in two levels).
* Fences hold their cells at 80% of the placement density. Sized at the
  density itself, global placement stopped with GPL-0307 (divergence)
  twice: with a third fence of its own for the 31 registers, and with them
  in the host fence.
* The shift-mode scan legs are set against a core target estimated with
  the legs' own clock wire values (fifth review, F1).

The development build ran the top from its floorplan at f370170 (8
threads, the partition unchanged). Idle figures are from a copy of
``scripts/idle_breakdown.tcl`` that warns instead of failing on the 7 new
lockup latches that release 1.2's activity does not hold; sign-off's
``electrical``, ``slack`` and ``clocks`` checks were run on its final
database (``signoff run signoff/prp.toml --only electrical,slack,clocks``).

=============================================  ================  ================
Figure                                         release 1.2       second build
=============================================  ================  ================
top idle, tree stage (mW, share)               1.977, 14.7%      1.497, 11.3%
top idle, routed (mW, share)                   1.939, 14.6%      1.491, 11.3%
core free branch, routed (mW)                  0.786             0.504
partitions' clock feed, routed (mW)            0.314             0.176
host free branch, routed (mW)                  0.355             0.316
top full load, routed (mW)                     13.299            13.159
top setup at global route (ns)                 +0.036            +0.005
top setup routed, before the ECO (ns)          -0.330            -0.730
top setup after the setup round (ns)           +0.153            +0.068
sign-off electrical, slack, clocks             pass              pass (+0.068 /
                                                                 +0.057 ns)
=============================================  ================  ================

The routed top closes, with less setup slack than release 1.2. The
configuration decode paths lose about 0.7 ns between global route and the
routed extraction (0.37 ns in release 1.2). Three weak gates on the worst
path (``sg13g2_nand4_1``, ``sg13g2_nor4_2``) drive 79 to 89 fF once routed,
where the global-route estimate read 29 to 51 fF for two of the nets, so
repair at global route left them alone. A setup margin of 0.5 ns for the
tree and global-route repairs (``SETUP_SLACK_MARGIN``) was tried on a copy
of the build from the tree stage: global route read +0.507 ns and the
routed top -0.217 ns before the ECO, but the routed ECO ended at +0.042 ns,
so the margin did not pay and was not kept.

The routed ECO's repair predicts more than it gains. In the first build's
round it read +0.078 ns after resizing seven cells and swapping pins on
three, and the routed extraction then gave -0.670 ns. The repair warns
that it has no estimated parasitics (EST-0027) and falls back on wire load
models for what it changes. That is open.

The fifth review (``doc/design_review.rst``) found the shift-mode scan
domain at 0.915 ns in this build (F1, fixed at 55443bd) and the free gate
moved 414 um out of its fence by the tree builder (F2, open).
