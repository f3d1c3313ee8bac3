Top RTL repairs: packets at the head, LOST order, TIME under reset, assertions
===============================================================================

Four faults of the top's own units against the interface specification
were mended in the RTL (77cd030, 364c69f), each with a bench test that
fails on the old RTL (a624325) and passes on the new one. The partition's
RTL is unchanged, so its layout is reused and only the top is laid out
again. No earlier layout carries an ECO or a metal patch, so nothing of
that kind stays in the tree.

Cause and fix
-------------

* **A packet waiting for a capture blocked the link.** ``prp_config`` held
  an ARM at the head of the inbound FIFO while three occasions were ahead,
  and a REF_LOAD or PEER_LOAD while an armed occasion had not captured.
  With TIMEOUT 0 and no symbol start only a reset ended the wait, and the
  CANCEL that should have ended it lay behind. Now no packet waits for a
  capture: ARMs are counted (up to 255 pending, capture counts as many),
  and only a captured or replaying occasion locks references and peer
  state. Replay starts an occasion only once a load that was taken has been
  written (``load_pending``). The LOST queue holds runs of losses with one
  reason, so one CANCEL can lose any number of arms and report each.
* **A REGISTER report could leave between the LOST reports of one burst.**
  The LOST source showed its queue one entry at a time, so each later loss
  became a new request behind anything that arrived in between. Now a READ
  records how many queued losses its value counts and its REGISTER report
  waits for their LOST reports, and a RANGE report waits for the losses
  queued when it arrives.
* **A READ of TIME at a sample reset could return a mix of two counts.**
  The reset clears the Gray time base in many bits at once. A READ of TIME
  now waits while the core-side sample hold is up, which covers the cycles
  in which ``time_core`` can hold a mixed value.
* **The broadcast assertions fired after a short core reset.** Their
  ``$past`` terms reached back across the reset. They now hold off for five
  core edges after it.

Bench before and after
----------------------

Bench runs of the sign-off command (``--only lock,design,bench``) and
``make probe-test``, on the old RTL with the new tests and on the new RTL:

=====================================  =========================================================  ============
Case (run)                             a624325                                                    0ed2ec4
=====================================  =========================================================  ============
ARM, REF_LOAD or PEER_LOAD, CANCEL,    "113 inbound words not taken", "reports missing: 0 RANGE,  BENCH PASS
TIMEOUT 0 (``losses``)                 0 REGISTER, 1 LOST"
four ARMs, READ, CANCEL (``losses``)   "reports missing: 0 RANGE, 1 REGISTER, 4 LOST"             BENCH PASS
READ among a burst of losses           "REGISTER OCCASIONS counts 12 losses, but 10 LOST reports  BENCH PASS
(``losses``)                           came before it"
TIME read with a mixed Gray value      "TIME read ... is 1023, neither 690 to 702 nor 0 to 0"     probe passed
(``time_reset_probe``)
core reset of one to three cycles in   "Assertion failed in prp_tb.dut.u_replay.broadcast_data"   BENCH PASS
the first pass (``reset_core``)
=====================================  =========================================================  ============

Four existing checks followed the new rules: the workload's STATUS after
three ARMs expects ``refs_locked`` clear, its pass-time reference load goes
out after the capture, the timeout run expects the READ behind a load to be
answered before the timeout's LOST report, and the check that
``host_in_ready`` stays low after a core reset starts once the host side
can have learned of it. All eleven runs take 8 to 14 s together. The top's
coverage and mutants passed at the default draw on 364c69f with the tests
of fc56de1.

First run of the new RTL
------------------------

The first top run of the new RTL (4a8470e, partition from a624325) stopped
in global routing::

    0* | ... | -0.891 | -28.1 | -26.1 | 116 | u_config/lost_head_q\[1\]_reg/D
    final | ... | -0.594 | -8.9 | -3.2 | 7 | u_config/lost_runs_q\[1\]_reg/D
    [ERROR GRT-0116] Global routing finished with congestion.

After the tree the worst path ran from the sample link's acknowledge through
the arm counts, their sum, the merge into the newest run and the pop's zero
test (-0.387 ns). Repair could not shorten it and strung 47 buffers along
the band's north edge, where global route then overflowed by one track on
about 20 cells of zero horizontal capacity (y = 1,209.6 to 1,216.8 um). The
push into the queue is now registered (364c69f), the lost count and the
pending count take it at the same edge, and a run ends on a count of one
read from its register.

=====================================  ==============  ==============
Top, slow corner                       4a8470e         364c69f
=====================================  ==============  ==============
WNS after the tree, before repair      -0.477          -2.035
WNS after the tree, after repair       not read        -0.327
WNS at global route, before repair     -0.891          -0.724
WNS at global route, after repair      -0.594          -0.286
global route                           GRT-0116        no overflow
sign-off setup / hold                  not reached     +0.077 / +0.059
=====================================  ==============  ==============

The worst path of 364c69f after the tree and at global route is the core
wake gate's enable from the host link's read pointer
(``u_clocks/u_core_wake_gate/u_cell/GATE``), a ``sg13g2_nand4_1`` driving
0.133 pF across the band. The routed ECO's functional rounds took the top
from -0.783 to +0.055 ns and its setup round to +0.077 ns. The development
run of 364c69f (own clone, partition of a624325) reached sign-off with the
bench of 364c69f, whose workload and timeout checks still held the old
rules, so its ``bench`` and ``gatesim`` failed as expected; its ``drc`` was
stopped to leave the machine to the release run, which has the same layout
(``runs/release-1.4.rst``).

Four-state simulation
---------------------

The release run at 0ed2ec4 stopped in the own four-state check of the top,
which Icarus runs on the RTL::

    /work/rel14b/rtl/prp_replay.sv:570: error: Error in property_spec of concurrent assertion item.

A trial with the assertions taken out of a copy of the RTL stopped next on
the LOST queue::

    prp_config.sv:762: error: the type of the variable 'lost_run_reason_next' doesn't match the context type.

Icarus parses no implication in a concurrent assertion and copies no whole
unpacked array. 23a4349 writes the assertions' hold-off as an OR term and
the queue's registers entry by entry. The top's four-state simulation then
passes (1,041 checks, no unknown), the bench's eleven runs pass, and the
flow's synthesis gives a netlist (``1_2_yosys.v``) equal to 0ed2ec4's once
the source-line attributes are removed.

The top's flow was then run at 680c3f9 (the RTL of 23a4349) in a clone of
its own, on a copy of the release build's partition, whose stages make kept
since their inputs are unchanged. Every stage's database written as DEF
equals the release build's (``write_def`` of ``5_1_grt``, ``5_3_fillcell``,
``5_5_eco`` and ``6_final``, compared byte for byte), and ``6_final.gds`` has
the same size and differs only in the date fields of its BGNLIB record and
414 BGNSTR records. Sign-off and the own checks were not run on this layout;
they were run in release 1.4.1 (``runs/release-1.4.1.rst``), one ``make
signoff`` from an empty build at 9c404bd, which passed at both levels with
every own script and built the same databases again.
