Mutants and the tests added for their survivors
===============================================

``signoff run --only bench,mutants,coverage`` was run at both levels on the
``LAGS = 24`` RTL, at the default draw and at seeds 1, 2 and 3, before and
after the benches were strengthened (tests at commits d40b136 to bf8b4d7).

=========  ======================  ======================================
Draw       prp_corr survivors      prp
=========  ======================  ======================================
default    5, then 4               6, then 6 (bar met)
seed 1     5, then 3               3, then 2 (bar met)
seed 2     7, then 7               23 of 30, then 25 of 30 (one short)
seed 3     3, then 3               20 of 30, then 21 of 30 (five short)
=========  ======================  ======================================

The partition meets the bars at every draw. The top meets them at the
default draw, which CI runs, and misses them at seeds 2 and 3.

Added checks
------------

* Partition: a readout sent from its pass's ``bc_last`` on returns the new
  value, read at eighths of a drain; an overwriting pass at an odd lag base
  keeps the lags outside it; bases past lag 63 store nothing above it; ten
  slots one address bit apart in each profile SRAM.
* Top: the transmit stamp is taken after the next ``clk_smp`` edge, so it
  must be held; transmit events inside a reset hold are ignored; reports
  held up while both capture halves fill; a cancel swept against the
  capture's last sample; 256 sample-domain resets across the epoch's wrap;
  the TIME register bounded by the ``clk_smp`` edges since reset; padding
  after a core reset continues past the end of the hold.

Survivors left, and why
-----------------------

* Output-equivalent, where the prover ran out of time: the sign of Q in one
  lag cell (``I^2 + Q^2`` is unchanged), bit 1 of a square (always 0), the
  flush after an abort, lost resets of registers that clear themselves while
  the gate is held open in reset, an extra read of the other profile macro,
  and a write with an all-zero bit mask.
* Power only: clock enables that only let extra edges through (ranging,
  config, report, a partition's readout queue).
* Scan mode only, which the gate-level scan shift simulation covers.
* A clock-pin inversion of one FIFO row gate, which moves a write half a
  cycle and is a timing matter for static timing, not zero-delay simulation.
* Unreachable from the top's ports: a partition accepting samples outside a
  pass (replay never leaves gaps) and the first-path re-read path (the four
  partitions always answer together). The partition bench covers the first.
* Behaviour that the specification leaves open: the readout latency after an
  aborted drain, ``prof_rd_data`` between beats, and the exact host-cycle
  timing of the reset handshake beyond its minimum.

The top's misses at seeds 2 and 3 are in this last group and in the
power-only and equivalent groups, and stay open.

Top survivors at seeds 2 and 3
------------------------------

We went through every survivor of the top at these two draws again, with
``signoff run signoff/prp.toml -j 2 --only design,bench,mutants --seed N``
and each survivor's ``.cmd`` file, to see whether a test written from the
interface specification can catch it. Two checks came out of it, both in
``tb/prp_tb.sv`` and both in existing runs:

* ``host_in_ready`` must stay low for 32 ``clk_host`` cycles after
  ``rst_host_n`` rises (the bench checked two) and for 32 ``clk_core`` cycles
  after ``rst_core_n`` rises. The second follows from the core's 32-cycle
  hold and the rule that no port takes a transfer while the logic behind it
  is on hold. It catches seed 3's control mutant 92 in ``test=reset_core``::

    ERROR at    4900.7 ns: host_in_ready is high within 32 clk_core cycles of rst_core_n ending

* The held-reports case of ``test=midpass`` now runs twice, the second time
  with both waiting occasions captured after the passes of the one before
  them, while its first path waits for the host. Replay must still take them
  in capture order.

No survivor of the 30-mutant draws could be caught this way. Each one either
changes nothing at the ports or changes something that the specification
leaves free:

======  ====  ===============================================  ===================================================
Seed    No.   Mutant                                           Why it stays
======  ====  ===============================================  ===================================================
2       6     report clock enable stuck on                     power only
2       9     first-path result value cleared while free       equivalent: ``fp_value`` is read only in
                                                               ``RESULT_DONE``, and a search starts only from
                                                               ``RESULT_FREE``
2       14    host-side hold without the synchronizer terms    the hold rises one ``clk_host`` cycle later after a
                                                               core reset, so one more queued word can leave before
                                                               the zero padding; when the host side learns of a
                                                               core reset is not specified
2       22    ``clk_scan`` leg of the sample root mux          scan mode only
2       26    ``in_word_q`` without reset                      equivalent: read only with ``in_valid``
3       6     time-base Gray bit 30 synchronizer               shows only after 2^30 ``clk_smp`` cycles (35 s)
3       12    ``u_corr0`` root gate always open                power only
3       14    RANGE source released after the RESET report     equivalent: ranging holds nothing then, since no
                                                               packet is taken before the RESET report is written
3       15    ``u_corr3`` even-half write mask stuck on        the top's windows (bases 0, 24 and 40, stored from 48)
                                                               always write both halves of a word; only an odd lag
                                                               base shows it, which the partition bench gives
3       16    ``u_corr2`` reset synchronizer bypassed          the partition leaves reset two edges early, and the
                                                               top sends it nothing until its own synchronizer ends
3       17    sample link core-side request counter wraps      matters only when the acknowledge is missing at the
                                                               32nd cycle, which takes a sample reset, and that
                                                               reset's own 32 ``clk_smp`` cycles outlast it
3       18    capture SRAM read enable in scan mode            scan mode only
3       21    clock pin of one inbound row gate inverted       timing only: the row takes the same word half a
                                                               cycle earlier
3       22    ``clk_scan`` leg of the sample root mux          scan mode only
======  ====  ===============================================  ===================================================

The control draws meet their bar at both seeds. Their survivors other than
mutant 92 are these:

======  ====  ===============================================  ===================================================
Seed    No.   Mutant                                           Why it stays
======  ====  ===============================================  ===================================================
2       98    replay's next half flips on every idle edge      not caught; see below
2       99    first-path peak cleared while free               equivalent, as mutant 9
2       107   partition reference skip loaded every cycle      differs only with gaps in a stream, and replay never
                                                               leaves one
3       94    noise-sum carry cleared between beats            differs only with a gap between the beats of a sweep,
                                                               and the four partitions answer in lockstep at the
                                                               first path's full rate
3       98    ``u_corr1`` stores lags above 63                 replay never sends a base above 40
3       99    ``pair_valid_q`` without reset                   clears itself while the gate is open in reset
3       102   core ready level stuck high                      ``host_in_ready`` rises a few cycles sooner after a
                                                               core reset, still after the 32-cycle minimum
3       109   guard of the waiting-capture count               equivalent: a start never comes with no capture
                                                               waiting
======  ====  ===============================================  ===================================================

Mutant 98 of seed 2 is the one that may still deserve a test. Replay's
pointer to the next half flips at every gated edge while replay is idle, so
it picks the wrong half only after an odd number of such edges. Replay's
enable is registered, so a capture event opens its gate for two edges and the
settling after an occasion for four. With the mutation copied into a scratch
build, every idle stretch of ``test=midpass`` and ``test=packets`` came to an
even count (436 gated edges before the first capture of ``test=midpass``,
for example), the late-capture round included. We found no port sequence that
leaves an odd count, and it stays open.

The reasons in the two tables come from reading the RTL against each
change. Beyond signoff's own runs, only mutants 92 and 98 were simulated.

These are the top's figures before and after the two checks, from
``signoff run signoff/prp.toml -j 2 --only design,bench,mutants`` at each
draw (bars: 26 of 30 and 14 of 20). The default draw's figures before are
those of the first table. Every bench run passes at the default
draw and at seeds 1, 2 and 3, and the ten runs together take about 6 s.

=========  ==================  ==================  ====================  ====================
Draw       prp 30, before      prp 30, after       prp control, before   prp control, after
=========  ==================  ==================  ====================  ====================
default    26                  26                  18                    18
seed 2     25                  25                  17                    17
seed 3     21                  21                  14                    15
=========  ==================  ==================  ====================  ====================

The partition bench was not changed, and at the default draw it still
catches 28 of 30 and 18 of 20. Seed 1 was run for the bench only.

The top still misses the 30-mutant bar at seeds 2 and 3. What is left there
is equivalent logic that the prover did not finish in its minute, power and
scan logic, a 32-bit counter, and one handshake timing that the
specification leaves open.
