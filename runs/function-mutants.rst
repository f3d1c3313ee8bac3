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
