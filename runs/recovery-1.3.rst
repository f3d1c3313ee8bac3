Release 1.3 against release 1.2: idle margin
============================================

Release 1.3 fences the top's free registers, rebuilds the core free tree for
them, sizes the idle clock trunk down, widens the host window off the port
paths, and puts the partition's root gate beside its clock pin
(``runs/prp-idle-margin.rst``). ``runs/recovery-1.3-figures.rst`` holds every
figure of each level and the whole processor, written by
``scripts/recovery_figures.py`` on release 1.3's build with release 1.2's
build as "before". The main lines:

==============================================  ==============  ==============
Figure                                          release 1.2     release 1.3
==============================================  ==============  ==============
top idle power, mW (share of full load)         1.939 (14.58%)  1.468 (11.19%)
partition idle share                            5.06%           5.07%
processor idle share                            5.74%           5.50%
top full-load power, mW                         13.299          13.123
top standard-cell area, um2                     410,825.5       412,970.1
processor standard-cell area, um2               1,572,404.4     1,574,948.2
processor hold cells                            2,167           2,234
top clock balance cells (area, um2)             127 (2,447.6)   134 (2,050.3)
top worst setup / hold, ns                      +0.153 / +0.054 +0.035 / +0.053
partition worst setup / hold, ns                +0.101 / +0.048 +0.240 / +0.062
clk_core flat skew, slow, ns                    0.572           0.609
clk_host skew, slow, ns                         0.221           0.384
clk_scan flat skew, slow, ns                    0.572           0.625
==============================================  ==============  ==============

Idle breakdown of the top by line, release 1.2 read again with the current
line assignment (``runs/release-1.2.rst``) and release 1.3 from its run:

=============================================  ==========  ==========
Line (mW)                                      release 1.2 release 1.3
=============================================  ==========  ==========
sample domain                                  0.2541      0.2527
core free branch                               0.7864      0.5026
partitions' clock feed and its delay           0.3139      0.1781
host free registers, tree and delay            0.3550      0.3177
gates, hold cells on port data, logic          0.2297      0.2171
total                                          1.9391      1.4682
=============================================  ==========  ==========

The idle share came to 11.2%, against the plan's aim of about 11%. The
partition's 5.1% held and the processor's fell from 5.7% to 5.5%. The cost
is 2,144.6 um2 of top area (309 cells, most of them repair on the longer
paths around the fences), a wider host spread (0.384 ns, inside 0.7 ns) and
the top's worst setup, which fell from +0.153 to +0.035 ns. The thinnest
path did not hold through the change, so that item is open; the cause is in
``runs/prp-idle-margin.rst``.
