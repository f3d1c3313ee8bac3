Placement at LAGS 24: outline, partition grid and tie cells
===========================================================

Both levels were synthesized again at ``LAGS = 24`` and placed with the
stitching script in the tree (four partition chains of 402 flops, eight top
chains). Slack is at the slow corner with placement parasitics and ideal
clocks.

Cell counts
-----------

=====================================================  ==========  ==========
Count (prp_corr)                                        LAGS 32     LAGS 24
=====================================================  ==========  ==========
synthesis, all cells                                   21,124      17,572
synthesis, logic, no ABC buffers or ties               20,170      16,773
flops                                                  not kept    1,608
placed cells (no SRAMs)                                24,070      18,698
of which tie cells                                     2,158       427
placed cell area (um2)                                 not kept    266,960
=====================================================  ==========  ==========

The top synthesized to 14,448 logic cells (no ABC buffers or ties) and placed
with 16,673 cells, 608 of them tie cells.

Outline
-------

``flow/outline.py`` gave a smaller outline from the new synthesized areas,
and both ``config.mk`` files take it:

=====================  ======================  ======================
Outline                 LAGS 32                 LAGS 24
=====================  ======================  ======================
die                    3,104.64 x 2,071.44 um  3,008.64 x 2,007.18 um
partition              1,522.56 x 763.56 um    1,474.56 x 721.98 um
band                   521.64 um               540.54 um
centre channel         39.36 um                39.36 um
=====================  ======================  ======================

The floorplan check then read 53.3% in the partition and 51.7% at the top,
and every floorplan item passed at both levels. Its chain items failed
(``scan_in[0] ends at '' after 40 flops``), although the stitching report
lists four whole chains of 402 flops: the check's tracer stops at the
lockup latch and at nets that repair has buffered, so the chains are not yet
checked by it.

Partition grid
--------------

The previous grid had no Metal5 over the logic part. A Metal5 strap that
lies over a rail, or a 1.6 um strap halfway between two rails, makes pdngen
fail with nine channels like this one::

  [WARNING PDN-0178] Remaining channel (4.8000, 37.5800) - (664.8000, 56.9200) on Metal1 for nets: VSS, VDD
  [ERROR PDN-0179] Unable to repair all channels.

Straps of 1.2 um halfway between two rails pass, so the partition grid now
has Metal5 pairs every 75.6 um over the logic part, joined to TopMetal1,
besides the Metal5 straps over the SRAMs. The PDN-0110 warnings at the top's
capture SRAMs did not come back with the new outline.

Tie cells
---------

The floorplan gives every tied pin its own tie cell. A step after stitching
now merges the ties that lie in one square into one cell for up to eight
pins, the kit's fanout limit. With 15 um squares 543 ties went and 1,303
were left (843 still with a single pin). With 40 um squares 1,419 went and
427 were left, most with four to eight pins.

Timing
------

Setup after placement was -0.05 ns WNS and -0.26 ns TNS on ``clk_core``,
left to the repair after the tree. The top's path-delay group is in
``prp-place-reset-bound.rst``.
