Proof of the timing exceptions inside one clock
===============================================

Two groups of exceptions start and end on one clock. In the top's shift mode
every clock is ``clk_scan``, so the crossing bounds of ``prp_crossings.sdc``
(``set_max_delay 4.0 -ignore_clock_latency`` and ``set_false_path -hold`` to
the synchronizer inputs and from the held words to their readers) lie inside
it. At both levels and in both modes, ``set_false_path -hold`` drops the
removal check from the reset ports to the reset synchronizers, and at the
top also to each partition's ``rst_core_n`` pin. We proved both groups with
``make exception-proof`` (``scripts/exception_proof``) on the placed
databases of both levels.

How it is proved
----------------

The script writes a netlist from each database and reads it in OpenSTA with
each mode's own SDC. It wraps the exception commands before ``read_sdc``,
so the pin sets are the ones the SDC's own queries return under the mode's
case analysis. Every endpoint then gets one of these arguments:

* **Crossing endpoint inside one clock.** The endpoint is a data pin whose
  start and end clocks are the same. Yosys proves from the cell's Liberty
  function, with the pins that case analysis holds (``SCE=1`` in shift
  mode), that two copies of the flop started from the same state never
  differ, whatever their data pins do. The hold and setup checks on that
  pin therefore cover data that the flop never takes.
* **Reset synchronizer, functional mode.** The two stages are cleared from
  the same port through buffers only, the second stage's data pin is fed by
  the first through buffers only, and each clear has a ``set_max_delay``
  below the clock period, so the two releases land within one cycle. Yosys
  proves by induction that the pair, with its case-analysis constants, acts
  like a synchronizer whose first stage loads 1. A release next to an edge
  then delays the synchronized reset by one cycle at most.
* **Reset synchronizer, shift mode.** Every clear pin in the design is driven
  from a port or a constant under case analysis, and no register state
  reaches one. The synchronizer state thus reaches no reset pin.
* **Partition reset pin at the top.** The pin is driven from the exception's
  own port through buffers only, and the partition's constants at the top
  match one of the partition's proved modes. In that mode, its own
  ``rst_core_n`` reaches only the pins that its exceptions name.

An endpoint between two clocks, or one that the exception's ``-from`` set
does not reach, needs no argument and is only counted.

Result
------

The placed databases (``3_place``) give::

  prp_corr func: 1 clock(s) clk_core, 2 exceptions
         4  two-stage reset synchronizer, first stage loads 1, release spread bounded
  prp_corr shift: 1 clock(s) clk_scan, 1 exceptions
         2  clear pins driven from ports only, so no synchronizer state reaches a clear
  prp func: 3 clock(s) clk_core clk_host clk_smp, 16 exceptions
       412  between clocks
      4478  no path from the exception's start
         8  partition reset pin, proved inside prp_corr in its func mode
        12  two-stage reset synchronizer, first stage loads 1, release spread bounded
  prp shift: 1 clock(s) clk_scan, 13 exceptions
         6  clear pins driven from ports only, so no synchronizer state reaches a clear
       406  inside clk_scan, sg13g2_sdfrbp_1 next state independent of its data pin (SCE=1)
         6  inside clk_scan, sg13g2_sdfrbp_2 next state independent of its data pin (SCE=1)
      4478  no path from the exception's start
  exception_proof: PASS

Counts are per exception, and most pins appear under a ``set_max_delay`` and
a ``set_false_path``. The 412 crossing records in shift mode are 206 pins:

===========================================  ====  =========================
Set in ``prp_crossings.sdc``                 Pins  Shift mode (func mode)
===========================================  ====  =========================
synchronizer inputs                          68    inside clk_scan (between)
transmit stamp readers                       26    inside clk_scan (between)
start time readers                           26    inside clk_scan (between)
capture configuration readers                6     inside clk_scan (between)
inbound word readers                         32    inside clk_scan (between)
outbound word readers                        48    inside clk_scan (between)
===========================================  ====  =========================

Every one is a scan flop with ``SCE`` at 1 in shift mode. In the
functional mode no crossing exception covers a path inside one clock. The
reader sets are wider than the paths. 1,963 reader pins have no path from
their held words in either mode, so the exception matches nothing on them.

The same run on the tree databases (``PROOF_STAGE=4_cts``) passes with the
same counts. It also passes with the partition's routed ``6_final``
database and the top's ``4_cts``, since the top has no routed database yet.

``make exception-proof-test`` runs the script on copies of the netlists,
each with one fault. Every bad copy fails with the expected line::

  ok   real
  ok   scan_enable
  ok   unscanned
  ok   first_stage_data
  ok   empty_set
  ok   truncated
  ok   no_yosys
  7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Line
   * - scan_enable
     - one crossing first stage's ``SCE`` on the reset net
     - ``FAIL prp shift: ... lies inside clk_scan, and sg13g2_sdfrbp_1 takes that pin with nothing held``
   * - unscanned
     - the same flop as ``sg13g2_dfrbp_1``
     - as above, with ``sg13g2_dfrbp_1``
   * - first_stage_data
     - the partition's reset synchronizer loads the reset net in its first stage
     - ``FAIL prp_corr func: ... the stages do not act as a reset synchronizer``, and the top's
       partition pins fail with it
   * - empty_set
     - the synchronizer stages renamed
     - ``has an empty -to set``, and the timer's own warnings
   * - truncated
     - half a netlist
     - ``FAIL sta stopped with status 1``
   * - no_yosys
     - Yosys missing from the path
     - ``FAIL yosys is not installed``

Not covered
-----------

* The synthesized netlists (``1_2_yosys.v``). Their flops are plain
  ``sg13g2_dfrbp_1``, because scan flops are swapped in at the floorplan,
  and their hierarchy keeps the SDC's pin patterns from matching. The shift
  argument holds only after scan insertion, so the proof reads the placed
  database or a later one.
* ``prp_corr_views.sdc``, which is no timing mode. It leaves ``scan_en``
  free, so there the first stage loads ``SCE ? SCD : 1`` and the pair
  argument does not hold. The views only serve the top's two modes, where
  ``scan_en`` is constant, and the top's functional mode is covered through
  the partition's functional proof.
* In shift mode a reset synchronizer stage is also a chain flop. The proof
  shows that its state clears nothing, but a reset released next to a
  ``clk_scan`` edge while shifting could still corrupt the bit that it
  carries. This rests on the tester holding the resets still during shift.
* Release spread is checked by comparing the SDC's ``set_max_delay`` with
  the clock period, not by timing the two clear paths.
* Cell functions come from the typical Liberty only. The other corners'
  functions were not compared.

Release 1.0 build
-----------------

On the placed top of release 1.0 the proof failed on exceptions 13 and 14
of the functional SDC (``rst_*_n`` to the reset synchronizers). Scan
stitching by location had fed the sample reset synchronizer's first stage
(``SCD``) from its own second stage, and the proof paired the two stages
through that scan feed, with the second stage taken as the first. Under
case analysis ``SCE`` is 0, so the pair argument could not hold that way
round. The pairing now looks for the data feed (``D``) first and falls back
to other feeds only when there is none. On the same build::

  make exception-proof PROOF_DIR=build/proof-fix
  ...
        12  two-stage reset synchronizer, first stage loads 1, release spread bounded
  exception_proof: PASS

and ``make exception-proof-test`` still fails each of its bad netlists
(7 passed, 0 failed).
