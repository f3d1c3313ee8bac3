Positioning reference processor: interface
==========================================

This is what the integrator and the testbench see of ``prp`` and of its
partition ``prp_corr``: ports, timing, host packets, registers, reports, and
the behaviour at resets and where requests meet. The arithmetic behind the
reports is in the plan (``doc/plan.rst``, "Datapath arithmetic").

Top ports
---------

=========================  =====  =====  ====================================================
Port                       Dir    Edge   Description
=========================  =====  =====  ====================================================
``clk_core``               in     north  core clock, 120 MHz
``rst_core_n``             in     north  core reset, asynchronous, active low
``clk_smp``                in     west   sample clock, 30.72 MHz
``rst_smp_n``              in     west   sample-domain reset, asynchronous, active low
``fe_i[11:0]``             in     west   in-phase sample, two's complement
``fe_q[11:0]``             in     west   quadrature sample, two's complement
``fe_valid``               in     west   sample valid
``fe_symbol_start``        in     west   first sample of a symbol, with ``fe_valid``
``fe_tx_event``            in     west   transmit event, level; its rising edge is the event
``clk_host``               in     east   host clock, 100 MHz
``rst_host_n``             in     east   host-domain reset, asynchronous, active low
``host_in_data[31:0]``     in     east   inbound word
``host_in_valid``          in     east   inbound word valid
``host_in_ready``          out    east   inbound word taken
``host_out_data[31:0]``    out    east   outbound word
``host_out_valid``         out    east   outbound word valid
``host_out_ready``         in     east   outbound word taken
``clk_scan``               in     south  scan clock, 25 MHz
``scan_mode``              in     south  1 in scan mode
``scan_en``                in     south  1 while shifting
``scan_in[23:0]``          in     south  scan chain inputs
``scan_out[23:0]``         out    south  scan chain outputs, low in functional mode
=========================  =====  =====  ====================================================

The ``fe_`` inputs are valid 14.6 ns after the rising edge of ``clk_smp``.
The ``host_`` ports have 5.0 ns of input and output delay on ``clk_host``.
In shift mode every port is timed against ``clk_scan`` with 16 ns. A word
crosses the host link in a cycle in which both valid and ready are 1, and
valid, once raised, stays high with its data until the word is taken.

The test controller holds ``scan_in`` low outside scan mode. Chains 0 to 15
belong to the partitions (``u_corrN`` owns chains ``4N`` to
``4N + 3``). Chains 16 to 23 are the top's own, each within one clock domain.

Modes
~~~~~

=========  ==============  ============  ==========================================
Mode       ``scan_mode``   ``scan_en``   Clocks
=========  ==============  ============  ==========================================
func       0               0             ``clk_core``, ``clk_smp``, ``clk_host``
shift      1               1             ``clk_scan`` at every root
=========  ==============  ============  ==========================================

In scan mode every SRAM is disabled and every reset synchronizer passes its
reset port straight through.

Host packets
------------

Every packet in either direction starts with a header word, followed by as
many payload words as the header's length field says.

=======  =========  ================================================
Bits     Field      Meaning
=======  =========  ================================================
31:24    opcode     packet kind
23:16    index      register address, peer, slot or report argument
15:0     length     number of payload words that follow
=======  =========  ================================================

Inbound packets
~~~~~~~~~~~~~~~

======  ===========  =========  =======  ===========================================================
Opcode  Name         Index      Length   Action
======  ===========  =========  =======  ===========================================================
0x01    WRITE        address    n        writes n registers from ``index`` upwards, one a word
0x02    READ         address    0        answers with a REGISTER report
0x03    REF_LOAD     peer 0-7   128      loads the peer's 2,048 reference symbols, word ``n`` holding
                                         symbols ``16n`` to ``16n + 15``, the first in bits 1:0
0x04    PEER_LOAD    slot 0-63  2        writes a peer-state word, low half first
0x05    ARM          0          0        arms the next occasion
0x06    CANCEL       0          0        cancels an armed occasion that has not completed its capture
======  ===========  =========  =======  ===========================================================

Any other opcode, and a REF_LOAD or PEER_LOAD whose index or length is out of
range, is dropped together with its payload, and ``STATUS.bad_packets`` counts
it. A READ, ARM or CANCEL with a length other than 0 acts as usual and its
payload is skipped without being counted. The index of an ARM or CANCEL is
ignored. Up to 255 arms can be pending, and an ARM beyond them is dropped and
counted in ``STATUS.bad_packets``. A WRITE to a read-only or unused address writes nothing, and a
WRITE of several words goes on past such an address, dropping any word
beyond address 0xFF. A register reads back the
field values written, masked to the listed bits, even where a value acts as
another (``shift`` above 8, ``peers`` of 0 or above 8).

Reports
~~~~~~~

======  ==========  ========  =======  =============================================================
Opcode  Name        Index     Length   Payload
======  ==========  ========  =======  =============================================================
0x81    RANGE       slot      4        status word, range, peak power, noise
0x82    LOST        reason    0        an occasion was lost: 0 timeout, 1 cancel, 2 sample-domain reset
0x83    RESET       0         0        the core has come out of reset
0x84    REGISTER    address   1        the register's value
======  ==========  ========  =======  =============================================================

The RANGE status word:

=======  ================  =============================================================
Bits     Field             Meaning
=======  ================  =============================================================
31       detected          a bin above the threshold was found
30       range_valid       detected, and a transmit stamp existed when the capture was seen complete
29       last              last peer of the occasion
27:26    hypothesis        partition whose hypothesis gave the peak at the first bin
23:16    epoch             sample-domain epoch of the occasion
11:0     first_path        first path in 1/64 sample
=======  ================  =============================================================

Other bits are 0, and ``first_path`` and ``hypothesis`` are 0 when the peer
is not detected. The range is the signed round trip over two in 1/64
sample, and is 0 when ``range_valid`` is 0. Peak power is ``p(F)`` and noise
is ``N``, both 0 when the peer is not detected. RANGE reports of one
occasion come in peer order, one per configured peer.

Registers
---------

All registers are 32 bits on ``clk_core``. Fields not listed read as 0.

=======  ==============  ====  ===========  ==================================================
Address  Name            Type  Reset        Fields
=======  ==============  ====  ===========  ==================================================
0x00     ID              RO    0x50525001   block identifier
0x01     CAP_CFG         RW    0x4          3:0 ``shift`` (values above 8 act as 8)
0x02     OCC_CFG         RW    0x8          3:0 ``peers`` (1 to 8; 0 acts as 1, above 8 as 8),
                                            5:4 ``slot_bank``, 8 ``accumulate``
0x03     THRESHOLD       RW    0x40         7:0 ``factor``, 4 fractional bits
0x04     CAL_OFFSET      RW    0x0          15:0 unsigned, in 1/64 sample
0x05     TIMEOUT         RW    0x40         15:0 in units of 1,024 core cycles, 0 for none
0x08     HYP_STEP0       RW    0x0          15:0 phase step of ``u_corr0``
0x09     HYP_STEP1       RW    0x0          15:0 phase step of ``u_corr1``
0x0A     HYP_STEP2       RW    0x0          15:0 phase step of ``u_corr2``
0x0B     HYP_STEP3       RW    0x0          15:0 phase step of ``u_corr3``
0x10     STATUS          RO    0x0          0 ``armed``, 1 ``running``, 2 ``refs_locked``,
                                            7:4 partitions busy, 15:8 ``epoch``,
                                            16 ``tx_stamp_valid``, 31:24 ``bad_packets``
0x11     OCCASIONS       RO    0x0          15:0 completed occasions, 31:16 lost occasions
0x12     TIME            RO    -            31:0 sample time base, lags the sample domain by
                                            a few cycles, restarts at 0 after ``rst_smp_n``
=======  ==============  ====  ===========  ==================================================

The counters wrap, and an unused address reads as 0. ``armed`` counts an
occasion from ARM until its replay starts. ``refs_locked`` is set while a
captured occasion waits for its replay or its passes still read references,
which is when a REF_LOAD waits. A sample-domain reset loses every
occasion that is armed, captured or in replay, each with a LOST report of
reason 2. An occasion whose replay has ended is reported as usual. The
peer-state word of slot ``s`` (0 to 31 used, 64 words present) holds the
peer's reply delay ``t_reply`` in bits 31:0, in 1/64 sample, and ranging
writes the last valid range into bits 63:32.

Occasions
---------

An occasion runs as follows.

1. The host writes the registers and loads the references of the peers it
   will use.
2. ARM arms the capture unit. At the next ``fe_symbol_start`` with
   ``fe_valid`` it captures 2,048 valid samples into the next free half of the
   capture buffer, the first being that symbol-start sample.
3. The core replays the half once for each pass: peer ``p`` (0 to
   ``peers - 1``) in slot ``slot_bank * 8 + p``, each with the lag windows of
   the plan. The settings in OCC_CFG and HYP_STEP are taken when the replay
   of the occasion starts. CAP_CFG is sent to the capture unit when it is
   written, so an occasion is quantized with the shift in force when its
   capture starts. The first pass of a slot overwrites it,
   unless ``accumulate`` is set.
4. The half is released once its last pass has read its last sample, and
   the first path and the range of every peer follow, each reported by a
   RANGE report.

One ARM captures one occasion. Further ARMs are taken at once and stay
pending, and each captures at the first symbol start after the occasion
before it has completed its capture and a half is free. Two halves let the
next occasion be captured while the current one is replayed.

Where requests meet
-------------------

* **References and peer state.** An occasion uses the references and peer
  state that are loaded when its replay starts. A REF_LOAD or PEER_LOAD that
  arrives while an occasion has captured and waits for its replay, or is in
  replay, waits at the head of the inbound FIFO, which back-pressures the
  link, until the occasion's last pass has read its last reference word (peer
  state: until its last RANGE report is queued). The packets behind it wait
  too. An occasion that is armed but has not completed its capture holds no
  load, and one whose capture completes during a load starts its replay once
  the load's last word is written.
  A REF_LOAD or PEER_LOAD whose index or length is out of range is dropped at
  once and never waits.
* **Hypothesis and occasion settings.** Each word of a WRITE takes effect at
  once in its register, and the settings reach the partitions at the next
  occasion start, so they never change during an occasion. An occasion that
  starts during a WRITE of several words takes the words written so far.
  THRESHOLD is taken when the first path of an
  occasion starts and CAL_OFFSET when its ranging starts, so a write while an
  occasion is being detected applies from the next occasion.
* **Transmit stamp.** An occasion uses the transmit stamp, and its validity,
  that are current when the core sees the occasion's capture complete. A
  transmit event whose rising edge is at the ports in the cycle of the
  occasion's last captured sample or earlier is used, and one that comes two
  or more ``clk_smp`` cycles after that sample is left to the next occasion.
  A transmit event during the replay therefore never changes the range being
  computed.
* **Timeout and cancel.** With TIMEOUT not 0, an occasion that has been armed
  for longer than the timeout without completing its capture is cancelled,
  and so is every other arm pending at that moment, each with its own LOST
  report of reason 0. Waiting packets are released, and the LOST reports
  follow within one more timeout unit. CANCEL
  does the same with reason 1. A write of TIMEOUT applies at once to the arm
  being timed, and a write of 0 clears its count. A timeout that has already
  expired still cancels. A capture that completed
  before the cancel was taken runs on and is reported normally, with no LOST
  report.
* **Register reads.** A READ waits at the head of the inbound FIFO until the
  REGISTER report of the previous READ is in the outbound FIFO, so the
  inbound link stops while the host takes no reports. A READ of TIME also
  waits while the core is on hold after ``rst_smp_n`` falls, since the reset
  clears the time base's Gray copy in many bits at once. It returns the old
  count or a count of the new time base.
* **Waits at the head.** No packet waits for a capture, so a CANCEL or READ
  behind an armed occasion is always reached, whatever TIMEOUT holds. Besides
  the waits above, an ARM or CANCEL waits a few cycles while a capture update,
  a cancel or a timeout is in flight, and an ARM waits while a LOST report is
  queued in the core, until the report unit has passed it on to the outbound
  FIFO. Each of these ends without a symbol start.
* **Profile store.** Inside a partition a drain's read-modify-write goes
  ahead of readout, and readout waits.
* **Reports.** Reports leave in the order in which their events occur, and
  a RANGE report is never split by another. A REGISTER report leaves after
  the LOST reports of every loss that its value counts, and a RANGE report
  after those of the losses queued when it was queued.

Resets
------

Each reset is asserted asynchronously and acts only in its own domain. The
other domain sees it through a synchronizer as a held request, clears the
logic that it shares with the reset domain synchronously, and acknowledges.
No port accepts a transfer while the logic behind it is in reset or the
handshake is in progress.

==================  ============================================================================
Reset alone         Outcome
==================  ============================================================================
``rst_smp_n``       Capture is cleared and the occasion in capture or replay is abandoned: the
                    partitions get ``pass_abort``, and a LOST report with reason 2 follows.
                    Both halves become free. The time base restarts at 0, and a transmit
                    stamp taken before the reset is never used for a later occasion. The
                    epoch advances once for each handshake of the sample link, so a reset
                    that comes while the core is still on hold from an earlier handshake
                    (the power-up's, a core reset's or a sample reset's) adds nothing.
                    The capture configuration is sent again before the next ARM takes effect.
``rst_core_n``      Every core-domain unit and partition is cleared (a power-on reset included),
                    the epoch returns to 0 and registers return to their reset values. The
                    reference, peer-state and profile memories hold no defined values, so
                    references and peer state must be loaded again and the first pass into
                    a profile slot must overwrite it (``accumulate`` clear). Capture
                    abandons its occasion. On the host side the report being sent is padded
                    with zero words to its stated length and the rest of the outbound FIFO
                    is dropped. The first report after the reset is RESET.
``rst_host_n``      The host side of both FIFOs is cleared. The core drops the rest of an
                    inbound packet that was cut off, and treats the next word as a header.
                    Reports that the core has begun to send and the host has not yet taken
                    are dropped, a RESET report included. Reports not yet begun are sent
                    after the handshake.
==================  ============================================================================

After any reset ends, the first word that the host offers is a header, and
``host_in_ready`` rises once the link handshake has completed. A core-side
reset in the middle of an inbound packet cuts the packet, and the host starts
a new packet after it. The word already shown on ``host_out_data`` when the
host side learns of a core reset is still sent as it is, and the words after
it are zero up to the report's length.

Each reset link keeps the domain that was reset on hold for at least 32 of
its own cycles after its reset ends, so ``host_in_ready`` stays 0 for at
least 32 ``clk_host`` cycles after ``rst_host_n`` rises. A partition takes
requests from the third ``clk_core`` edge after ``rst_core_n`` rises, and the
top sends it none earlier, since the top's own core logic is released
through a synchronizer of the same depth.

How much longer than these minimums a handshake takes depends on
synchronizers in both domains and is not specified, so the host waits for
``host_in_ready`` rather than counting cycles. For the same reason the host
side learns of a core reset two or three ``clk_host`` edges after
``rst_core_n`` falls. A host that takes a word in every cycle can therefore
still receive up to four real words of a report after ``rst_core_n`` falls,
the word already shown included, before the zero words begin. In the same
edges ``host_in_ready`` can still be high, and the words taken then are
dropped with the rest of the cut packet, so the host sends again whatever it
offered after ``rst_core_n`` fell.

After ``rst_smp_n`` the sample-domain handshake keeps the capture unit on
hold for at least 32 ``clk_smp`` cycles, and the hold ends within 64. After
``rst_core_n`` alone the sample domain was not reset, and its hold lasts only
while the core side's request is up. That request falls 32 ``clk_core``
cycles after the core's reset synchronizer releases, and the sample side
sees the fall through a synchronizer, so at the nominal clocks the hold ends
10 to 13 ``clk_smp`` cycles after ``rst_core_n`` rises. A symbol start or a
transmit event during the hold is ignored. The time base keeps counting
through the hold, and ``rst_core_n`` does not touch it. Capture is armed
within 16 ``clk_smp`` cycles of the cycle in which the core takes the ARM
from the head of the inbound FIFO.

Clock gates when idle
---------------------

The top stops its clocks while nothing happens at its ports (the gates are
described in the plan, "Wake gates"). The ports are quiet while every reset
is released, no word is offered on ``host_in_data`` or crosses
``host_out_data``, ``fe_tx_event`` does not rise, and no occasion is armed,
captured, running or waiting for its reports to be taken. Each of the
following gates closes in the cycle after nothing behind it changes, with no
hang-over, and passes no edge while the ports are quiet:

* the core wake gate and the five core unit gates
* the capture gate and the transmit stamp gate
* the host wake gate and the inbound port gate
* the 32 row gates of the two host FIFOs

A report word that waits for the host keeps the host wake gate open. The
core and sample gates close all the same, as long as the waiting reports fit
in the outbound FIFO (16 words). With TIMEOUT at 0 the same holds for the core
gates while an armed occasion waits for its capture and is captured, and
the full half wakes the core.

The gates are invisible at the ports apart from two effects, which the
testbench checks:

* A host word that arrives after any idle gap, however short, may wait for
  the core's three-edge warm-up. A READ from sleep is therefore answered
  about three ``clk_core`` cycles later than the same READ while the core is
  running (for example during a replay). Over eight READs of each kind,
  spread over the phases of the two clocks, the difference must be at least
  1.5 cycles. A core gate that stays open in idle removes it.
* The transmit stamp is loaded only at a rising ``fe_tx_event`` outside the
  sample hold. A stamp register that followed the time base would be a cycle
  or more late when the core takes it, and the range would be wrong.

The other gates show only in the idle power figure.

A wake-up changes nothing else. The first word after a sleep is taken like
any other, TIME read from sleep lags the sample domain by no more than it
does otherwise, and a transmit event or a captured half that arrives while
the core sleeps is used as usual. Every reset acts as described above when
it comes while the core sleeps or warms up. A word taken while the core
sleeps is loaded only after the warm-up. A READ still waiting for it when a
reset comes is dropped by ``rst_core_n`` and answered as usual after
``rst_smp_n``. After ``rst_host_n`` it may be answered or dropped, and the
host must not count on either.

Partition ports
---------------

==========================  =====  ===========================================================
Port                        Dir    Description
==========================  =====  ===========================================================
``clk_core``                in     core clock, ``clk_scan`` in shift mode
``rst_core_n``              in     asynchronous reset, synchronized inside
``bc_valid``                in     broadcast sample valid
``bc_sample[7:0]``          in     quantized sample ``{i[3:0], q[3:0]}``
``bc_ref[1:0]``             in     reference quadrant sent with the sample
``bc_first``                in     sample 0 of a pass
``bc_last``                 in     sample 2047 of a pass
``pass_start``              in     pass descriptor strobe
``pass_peer[4:0]``          in     profile slot
``pass_lag_base[5:0]``      in     first lag of the pass
``pass_accumulate``         in     add to the slot instead of overwriting it
``pass_abort``              in     discard the pass in progress and queued descriptors
``hyp_phase_step[15:0]``    in     Doppler hypothesis, latched with the descriptor
``pass_done``               out    the pass's last profile write is done
``prof_rd_valid``           in     profile readout request
``prof_rd_addr[10:0]``      in     ``{slot[4:0], lag[5:0]}``
``prof_rd_data[31:0]``      out    profile entry
``prof_rd_data_valid``      out    readout data valid
``prof_rd_credit``          out    one readout credit returned
``busy``                    out    pass, drain or readout queued or in progress
``scan_mode``               in     scan mode
``scan_en``                 in     scan shift enable
``scan_in[3:0]``            in     scan chain inputs
``scan_out[3:0]``           out    scan chain outputs, the last flop of each chain
==========================  =====  ===========================================================

Their protocol is given in the plan ("Partition protocol"). Every partition
port other than clock, reset and scan control is registered inside the
partition. The partition's ``scan_out`` follows the last flop of its chain in
every mode, and the top holds its own ``scan_out`` low outside scan mode.
