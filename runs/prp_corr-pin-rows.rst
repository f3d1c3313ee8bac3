Partition pin rows: prof_rd_data_valid placed once
==================================================

The partition's pins lie on Metal4 along its south edge, in six rows of
0.96 um tracks with four empty tracks between rows. The last row named
``prof_rd_data_valid`` and then the wildcard ``prof_rd_data*``, which matches
``prof_rd_data_valid`` as well. The pin was therefore placed twice, and
``place_pin`` simply moved it to its second place behind
``prof_rd_data[31]``. Release 1.2's partition has the track after
``prof_rd_credit`` empty because of this, which its pin table shows as a
1.92 um step.

Fix
---

``flow/prp_corr/pins.tcl`` (ce99f1c) names every port and bus in full, so no
entry of a row can take a neighbouring port. The last row now reads
``prof_rd_credit``, ``prof_rd_data_valid``, ``prof_rd_data[31:0]``,
``pass_done``, ``busy`` on consecutive tracks. ``scripts/integration_tables.tcl``
lists the group in the same order.

The database cannot show a pin placed twice, so ``scripts/check_floorplan.tcl``
(3b62000) runs the level's pin plan again on the loaded design with each
``place_pin`` call logged. It fails when a pin is placed more than once or
never, when a pin of the database is away from where the plan puts it, and in
the partition when a track inside a row is empty or shared or when two rows
are not four tracks apart.

Runs
----

The partition was taken through floorplan and placement with the pin plan
of ce99f1c (``make -f flow/flow.mk place-prp_corr NUM_CORES=4``) on a copy of
release 1.2's build, so synthesis was reused. For a fair comparison the pin plan before the
fix (``tests/floorplan/readout_row_wildcard.tcl``) was placed from the same
synthesis and thread count in a flow variant of its own. That run gave
release 1.2's pin positions and placement figures exactly.

=======================  ===================  ==================
Pin (x of centre, um)    before the fix       after the fix
=======================  ===================  ==================
``prof_rd_credit``       93.60                93.60
``prof_rd_data_valid``   126.24               94.56
``prof_rd_data[0]``      95.52                95.52
``prof_rd_data[31]``     125.28               125.28
``pass_done``            127.20               126.24
``busy``                 128.16               127.20
=======================  ===================  ==================

No other pin moved. The placed partition's figures, from the flow's
detailed placement report and metrics:

===================================  ===============  ===============
Figure (prp_corr, placed)            before the fix   after the fix
===================================  ===============  ===============
standard cells                       18,681           18,673
standard-cell area, um2              266,515          266,465
worst setup slack, ideal clocks      -0.80 ns         -0.89 ns
setup TNS                            -31.03 ns        -40.97 ns
===================================  ===============  ===============

The worst path is the same in both runs, from ``u_front/pass_read_reg`` to
the inputs of ``u_prof_ram0``. Each SRAM takes its clock from its output
registers' leaf in the tree stage, and release 1.2 closed this path from the
same -0.80 ns. The tree, routing and ECO stages were not run on the new
placement, so its closure is not yet shown.

``bash tests/floorplan/run.sh`` (with ``NUM_CORES=4``) passed all four cases.
On the fixed plan the check reads::

    PASS pin_plan: .../flow/prp_corr/pins.tcl made 103 place_pin calls
    PASS pins_placed_once: 103 signal pins, placed more than once: 0 , never placed: 0
    PASS pin_tracks: 6 rows on 0.96 um tracks, empty tracks: 0 , tracks with more than one pin: 0 , rows not 4 tracks apart: 0 , off the tracks: 0

and on the plan before the fix::

    PASS pin_plan: .../tests/floorplan/readout_row_wildcard.tcl made 104 place_pin calls
    FAIL pins_placed_once: 103 signal pins, placed more than once: 1 {prof_rd_data_valid (2 times)}, never placed: 0
    FAIL pins_as_planned: pins of the database away from where the plan puts them: 3 busy pass_done prof_rd_data_valid
    FAIL pin_tracks: 6 rows on 0.96 um tracks, empty tracks: 1 {94.56 (prof_rd_data_valid)}, tracks with more than one pin: 0 , rows not 4 tracks apart: 0 , off the tracks: 0

On release 1.2's placed top the check passed as well (152 pins, each placed
once and where the plan puts it). ``make integration-tables``'s script on the
new placed partition gives the last group as "93.60 to 127.20, 0.96 apart, in
this order".

Effect on the top
-----------------

The top's own pins do not depend on the partition's. ``flow/prp/macros.tcl``
places the reference SRAMs 20 um east of the pin row of ``u_corr3``, whose
east end moves from x 1,652.26 to 1,651.30 um. Both reference SRAMs will
therefore be placed 0.96 um further west (``u_ref_ram0`` at about 1,671.78 um
instead of 1,672.74 um). This follows from the script and was not run, since
the top needs the partition's views from a routed partition.
