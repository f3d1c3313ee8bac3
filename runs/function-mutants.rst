Mutants and the tests added for their survivors
===============================================

The wake gates (commit b6a14e9) changed the top's clocking without a change
to its function, so the top bench gained tests of every wake-up source and
of the wake-up latency, and the mutant draws at the top were run again on
that RTL:

::

  signoff run signoff/prp.toml --only lock,design,bench -j 4 --out build/signoff/tb_wake
  signoff run signoff/prp.toml --only mutants -j 4 --seed 2 --out build/signoff/tbm_seed2
  signoff run signoff/prp.toml --only mutants -j 4 --seed 3 --out build/signoff/tbm_seed3
  signoff run signoff/prp.toml --only mutants -j 4 --out build/signoff/tbm_default

The bench passes all ten runs (``PASS bench 16 of 16 items``, about 12 s of
simulation in all). The partition was not run again, since its RTL and
bench did not change.

Results
-------

The draw depends on the RTL's expressions, so the wake gates brought new
mutants into each draw and the two columns do not hold the same mutants. The
earlier figures are those recorded for the RTL before the wake gates, with
the bench of that time. Bars: 26 of 30 and 14 of 20.

=========  ===================  ===================  ======================  ======================
Draw       30, before           30, wake gates       control 20, before      control 20, wake gates
=========  ===================  ===================  ======================  ======================
default    26                   26                   18                      18
seed 2     25                   27                   17                      17
seed 3     21                   22                   15                      16
=========  ===================  ===================  ======================  ======================

The top now meets both bars at the default draw and at seed 2. Seed 3 stays
four short of the 30-mutant bar, with survivors that no test from the
specification can reach (below).

Tests added
-----------

All of them are in ``tb/prp_tb.sv`` and run inside the existing runs of
``designs/prp.json``, which was left as it was.

* ``test=idle``, after its idle window: from a quiet stretch of 128
  ``clk_smp`` cycles, a WRITE with its read-back as the first access, a TIME
  read, a report taken one word at a time with the core asleep between the
  words, a transmit event, and an ARM with TIMEOUT 0 whose capture completes
  while the core sleeps. The occasion's range uses the stamp taken in sleep.
  During its replay the same events come again (a transmit event that the
  next occasion must use, a write and read-back, TIME, a stalled report),
  and two more rounds queue a peer-state and a reference load behind the
  running occasion before the next ARM.
* The wake-up latency: eight READs from sleep against eight READs during the
  replay, spread over the clock phases. The first answer must come at least
  1.5 ``clk_core`` cycles later on average (measured: 160.0 ns against
  141.2 ns). This is the one effect of the core gates at the ports, and it
  kills any mutant that keeps the core wake gate open in idle, a unit's
  clock enable included.
* ``test=reset_core``, ``test=reset_smp`` and ``test=reset_host``: the reset
  once while the core sleeps and three times in the core's warm-up after a
  READ, with the read-back, STATUS (epoch, stamp validity) and TIME checked
  afterwards and a host word offered in the first cycle after the release.
  The host run adds three host resets of 2 ns at different phases while
  reports wait in the outbound FIFO.

Seed 2's mutant 4 (report clock enable stuck on) and seed 3's mutant 12
(report clock enable inverted inside the core wake enable) were survivors of
the power-only kind before the latency check, and ``test=idle`` now catches
both.

Survivors
---------

The reasons come from reading the RTL against each change. Beyond
sign-off's own runs, seed 2's mutants 12 and 98 were simulated against the
new tests, 98 as a copy of the change in a scratch RTL that passed every
run.

=======  ====  ===============================================  ===================================================
Draw     No.   Mutant                                           Why it stays
=======  ====  ===============================================  ===================================================
seed 2   7     first-path result value written while free       equivalent: ``result_value_q`` is read only in
                                                                ``RESULT_DONE``, and a search starts only from
                                                                ``RESULT_FREE``
seed 2   12    host-side hold of the host link without its      after a host reset the core side's own hold keeps
               request and synchronizer terms                   ``host_in_ready`` low, and the core clears its
                                                                pointers before the host side's synchronized reset
                                                                ends, also for the 2 ns resets; after a core reset
                                                                the host side learns one cycle later, which the
                                                                specification leaves free
seed 2   23    ``clk_scan`` leg of the sample root mux          scan mode only
seed 2   98    replay's next half flips on every idle edge      replay starts only when the pointer meets a full
               (control)                                        half, so the flips correct themselves; it picks
                                                                wrongly only with both halves waiting and an odd
                                                                count of idle edges when the first path frees, and
                                                                references are locked in that state
seed 2   99    first-path peak written while free (control)     equivalent, as mutant 7
seed 2   107   partition reference skip loaded every cycle      differs only with a gap in a stream, and replay
               (control)                                        never leaves one; the partition bench covers it
seed 3   7     time-base Gray bit 30 synchronizer               shows only after 2^30 ``clk_smp`` cycles (35 s)
seed 3   13    ``u_corr0`` root gate enable always high         power only
seed 3   15    RANGE source released after the RESET report     equivalent: ranging holds nothing then, since no
                                                                packet is taken before the RESET report is written
seed 3   17    ``u_corr2`` reset synchronizer bypassed          the partition leaves reset two edges early, and the
                                                                top sends it nothing until its own synchronizer ends
seed 3   18    sample link core-side request counter wraps      matters only when the acknowledge is missing at the
                                                                32nd cycle, which takes a sample reset that outlasts
                                                                the core's, and that reset's own hold covers it
seed 3   19    capture SRAM read enable in scan mode            scan mode only
seed 3   22    clock pin of inbound row gate 14 inverted        timing only: the row takes the same word half a
                                                                cycle earlier
seed 3   23    ``clk_scan`` leg of the sample root mux          scan mode only
seed 3   94    noise-sum carry cleared between beats            differs only with a gap between the beats of a
               (control)                                        sweep, and the four partitions answer in lockstep
seed 3   99    ``u_corr1`` stores lags above 63 (control)       replay never sends a base above 40
seed 3   100   ``pair_valid_q`` without reset (control)         clears itself while the gate is open in reset
seed 3   109   guard of the waiting-capture count (control)     equivalent: a start never comes with no capture
                                                                waiting
default  4     ranging clock enable without its pending start   the start waits only while both occasion contexts
                                                                are in use, and ranging's enable is high then for
                                                                its own work
default  18    host link core-side request dropped at its       matters only when the host's acknowledge is missing
               32nd cycle without the acknowledge               at the 32nd cycle, which takes a host reset that
                                                                outlasts the core's, and that reset's own request
                                                                holds the core side all the same
default  22    clock pin of outbound row gate 0 inverted        timing only, as seed 3's mutant 22
default  23    host reset synchronizer one stage short          the host side leaves reset one edge sooner, and
                                                                ``host_in_ready`` still stays low for 32 cycles;
                                                                the length beyond that is free
default  93    partition accepts samples outside a pass         replay never sends one; the partition bench covers
               (control)                                        it
default  106   partition profile SRAM select in scan mode       scan mode only
               (control)
=======  ====  ===============================================  ===================================================

Two survivors touch behaviour that the interface specification did not
state, and it now does in "Resets": the handshake's length beyond its
32-cycle minimum (default's mutant 23) and the cycle in which the host side
learns of a core reset, two or three ``clk_host`` edges after the reset
(seed 2's mutant 12, which makes it three in simulation, where the RTL
otherwise takes two). The wake tests raised a third, whether a READ taken
just before ``rst_host_n`` falls is answered, and "Clock gates when idle"
allows either. All three are free because they rest on synchronizer
resolution or on the order of two asynchronous events, so no test can pin
them. The bench accepts the READ either way and up to four real words after
a core reset.

Not checked
-----------

The rule that every top clock gate is closed after 128 quiet ``clk_smp``
cycles cannot be asserted in the committed bench. A watch bound to the
kit's clock gate cell (``sg13g2_slgcp_1``), which RTL and netlists share, was
tried, but sign-off's design check refuses it (``fail bench/inside: 1 places where
the bench reaches inside the design``), so the bench checks only the two
effects at the ports. A scratch copy of the final bench with that watch on
the 42 top gates passed all ten runs under the 128-cycle rule. The longest
settling after the last event at the ports was 1.33 us in the core domain,
1.31 us in the sample domain (both after sample-domain resets in
``test=tx_epoch``) and 0.2 us in the host domain, and with TIMEOUT 0 the
core gates stayed closed through the capture in ``test=idle``. Forcing the
enable of the core wake, report, replay, host wake, inbound port, stamp or
capture gate high in a short run was reported at the first edge, as was an
outbound row gate forced open together with the core wake gate. With the
committed bench, the forced host wake, inbound port and capture enables pass
every check, so these gates and the FIFO rows show only in the idle power
figure.

The three-edge warm-up turned out not to be needed for TIME: with
``core_warm`` forced high a TIME read from sleep is still fresh, because the
configuration unit's own gate opens only after the word has been loaded, and
by the time it takes ``time_core`` the synchronizers have been refreshed.
Only the latency shows the warm-up.

Gate-level simulation and coverage have since run on netlists with the
wake gates: sign-off's ``gatesim`` and ``coverage`` checks passed at both
levels in release 1.1 (``runs/release-1.1.rst``), on the synthesized and
routed netlists of that build, with lines and branches covered at 98.7% and 97.8% in the
partition and 98.1% and 97.1% at the top. Both checks passed again in release 1.2
(3bbc799, ``runs/release-1.2.rst``) with the same coverage, and sign-off's
``mutants`` check there killed 28 of 30 mutants in the partition and 26 of
30 at the top at the default draw.
