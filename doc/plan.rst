Positioning reference processor: plan
=====================================

The positioning reference processor measures two-way ranges to up to eight
sidelink peers in each positioning occasion. The sample clock captures an
occasion into a ping-pong buffer, the core clock replays it once for every
peer and lag window, and four correlator partitions (``prp_corr``, placed as
``u_corr0`` to ``u_corr3``) each test one Doppler hypothesis against it. The
top (``prp``) reads the delay profiles back, finds the first path and reports
a range over the host link.

This document is the specification of both levels together with their
floorplan and clocking. What is seen at the ports, the registers and the host
packets is specified in the interface specification (``doc/interface.rst``).

.. contents::
   :local:

Datapath arithmetic
-------------------

The reference model (``model/``) follows this section bit for bit.

Quantizer
~~~~~~~~~

``fe_i`` and ``fe_q`` are 12-bit two's complement. Each is shifted right
arithmetically by ``CAP_CFG.shift`` (0 to 8, floor) and saturated to the
4-bit range -8 to +7. A sample is the byte ``{i[3:0], q[3:0]}``. Four samples
make a 32-bit capture word, the first sample in bits 7:0. A capture half
holds 2,048 samples in 512 words, in the order in which they were captured.

References
~~~~~~~~~~

A reference symbol is a 2-bit quadrant index ``k``, whose value is ``j^k``.
Sixteen symbols make a 32-bit word, the first in bits 1:0. A peer's sequence
is 2,048 symbols in 128 words. Peers 0 to 3 are held in ``u_ref_ram0`` and
peers 4 to 7 in ``u_ref_ram1``, at word ``(peer mod 4) * 128 + n / 16``.

Rotator
~~~~~~~

For each pass the partition latches ``hyp_phase_step`` (16 bits, unsigned).
The phase of sample ``n`` of the pass is ``phase(n) = n * step mod 2^16``, so
sample 0 has phase 0. The table index is ``idx = phase(n)[15:8]`` and the
table holds

* ``C(idx) = floor(127 * cos(2 * pi * idx / 256) + 0.5)``
* ``S(idx) = floor(127 * sin(2 * pi * idx / 256) + 0.5)``

The sample is derotated by the phase, with arithmetic shifts (floor):

* ``i' = (i * C + q * S + 16) >>> 5``
* ``q' = (q * C - i * S + 16) >>> 5``

Both lie within -45 to +45, and are carried as 8-bit two's complement.

Lag correlation
~~~~~~~~~~~~~~~

A pass with lag base ``B`` computes lags ``L = B + l`` for ``l = 0`` to
``LAGS - 1``. Replay sends reference ``r(n - B)`` together with sample ``n``.
A reference with a negative index does not exist, and the partition marks it
invalid as it enters the reference delay line, so lag cell ``l`` sees
``r(n - B - l)`` and accumulates only where that index is 0 or more. For
reference quadrant ``k`` the cell adds the sample multiplied by ``j^-k``:

====  ============  ============
k     add to I      add to Q
====  ============  ============
0     ``+i'``       ``+q'``
1     ``+q'``       ``-i'``
2     ``-i'``       ``-q'``
3     ``-q'``       ``+i'``
====  ============  ============

The accumulators are 18-bit two's complement and are cleared at the first
sample of each pass. The largest sum is 45 times 2,048, so they never wrap.
In exact terms

``acc_I(L) + j * acc_Q(L) = sum over n = L .. 2047 of x'(n) * j^-r(n - L)``

Power and profile
~~~~~~~~~~~~~~~~~

At the end of the pass each lag is drained through the squarer:
``P(L) = (acc_I^2 + acc_Q^2) >> 4``. The sum of squares has 36 bits, and bits
35 to 4 are kept. A pass either overwrites its profile entries with ``P`` or
adds ``P`` to them, saturating at ``2^32 - 1`` (``pass_accumulate``).

The profile store holds 32 peer slots of 64 lags. Entry ``slot * 64 + lag``
(the 11-bit ``prof_rd_addr``) lies in ``u_prof_ram0`` for slots 0 to 15 and
``u_prof_ram1`` for slots 16 to 31, at word ``{slot[3:0], lag[5:1]}``, in bits
31:0 for an even lag and 63:32 for an odd one.

Lag windows
~~~~~~~~~~~

A peer's 64-lag window takes ``ceil(64 / LAGS)`` passes. Pass ``j`` has lag
base ``min(j * LAGS, 64 - LAGS)``, so no lag past 63 is computed. Where the
last pass overlaps the one before it, the lags that were computed already are
stored by the first pass only: a partition stores lag ``L`` of a pass only if
``L >= ceil(B / LAGS) * LAGS``. At ``LAGS = 32`` there is no overlap. Replay
never sends a base above ``64 - LAGS``. A partition computes whatever base
it is given and never stores a lag above 63.

First path
~~~~~~~~~~

For a peer slot the top reads the 64 entries of all four partitions and forms
the combined profile ``p(L)``, the largest of the four at each lag, noting the
hypothesis that gave it (the lowest partition number on a tie). Then

* noise ``N = (sum of p(L) over the 64 lags) >> 6`` (the sum has 38 bits and
  ``N`` 32)
* threshold ``T = (N * THRESHOLD.factor) >> 4`` (factor 8 bits, 4 of them
  fractional), kept at its full 36 bits and compared with ``p(L)`` at that
  width
* first bin ``F``, the smallest ``L`` with ``p(L) > T``; if there is none the
  peer is reported as not detected
* first path in 1/64 sample, interpolated linearly at the threshold crossing:
  ``FP = 0`` if ``F = 0``, else
  ``FP = 64 * (F - 1) + floor(64 * (T - p(F - 1)) / (p(F) - p(F - 1)))``

Since ``p(F - 1) <= T < p(F)``, the fraction lies in 0 to 63.

Range
~~~~~

Times are in 1/64 of a sample period. The arrival is
``t_rx = 64 * start_time + FP - CAL_OFFSET``, where ``start_time`` is the
sample time base at the first captured sample of the occasion. With the
transmit stamp ``t_tx`` that is current when the core sees the occasion's
capture complete (``occ_captured``) and the peer's reply delay ``t_reply``
from its peer-state word, the round trip is
``rt = t_rx - 64 * t_tx - t_reply`` (32 bits, wrapping) and the range is
``rt >>> 1`` (signed). The range is valid only if the peer was detected and a
transmit stamp of the current epoch existed at that moment. A transmit event
during the replay belongs to the next exchange and leaves the occasion's range
alone.

Both times are taken at the same depth behind the ports: the start time and
the transmit stamp are the value of ``time_smp`` at the ``clk_smp`` edge that
registers the symbol-start sample or the rising ``fe_tx_event`` level in the
port registers. A sample present at the ports 112 cycles after a transmit
edge therefore has ``start_time - t_tx = 112``.

Partition protocol
------------------

Every port of ``prp_corr`` other than clock, reset and scan control is
registered inside the partition, and all of them are on ``clk_core``.

* **Pass descriptor.** ``pass_start`` is a one-cycle pulse, with
  ``pass_peer`` (profile slot 0 to 31), ``pass_lag_base``, ``pass_accumulate``
  and ``hyp_phase_step`` valid in that cycle. The descriptor, hypothesis
  included, enters a queue in ``corr_front`` and is never lost, also while the
  gated tree is stopped or waking up. The top sends a pass's stream only after
  the partition has answered ``pass_done`` for the previous pass, so at most
  two descriptors are outstanding.
* **Stream.** ``bc_valid`` qualifies each sample. ``bc_first`` marks sample 0
  and ``bc_last`` sample 2047 of a pass, both only with ``bc_valid``.
  ``bc_valid`` can be low in any cycle inside a pass, and the phase advances
  and the reference delay line shifts only on valid samples. A stream begins
  at least one cycle after its ``pass_start``.
* **Pass done.** ``pass_done`` pulses for one cycle once the pass's last
  profile write has been made.
* **Abort.** ``pass_abort`` is a one-cycle pulse. It discards the pass in
  progress (stream or drain) and every queued descriptor, and no
  ``pass_done`` is sent for them. Queued readout requests are kept. The next
  ``pass_start`` comes at least one cycle later. An entry of an aborted drain
  holds either its old or its new value, and an abort in the cycle after
  ``bc_last`` changes no entry.
* **Readout.** ``prof_rd_valid`` with ``prof_rd_addr = {slot, lag}`` asks for
  one 32-bit profile entry. The top holds eight credits for each partition and
  sends a request only with a credit in hand, and the request queue in
  ``corr_front`` has eight entries. Data return in request order as
  ``prof_rd_data`` with ``prof_rd_data_valid`` for one cycle, and
  ``prof_rd_credit`` pulses in the same cycle. ``prof_rd_data`` is not
  defined between beats. The profile store serves one request at a time.
  Readout may run while a stream is in progress, and from the cycle in which
  ``bc_last`` reaches the partition it waits until the pass's last profile
  write, so a request sent from then on returns the new value and one sent
  earlier may return either.
* **Busy.** ``busy`` is high while any descriptor or readout request is queued
  or in progress. It rises within three cycles of a request and falls within
  four of the last ``pass_done`` or data beat.
* **Reset.** The partition synchronizes ``rst_core_n`` itself on its ungated
  front end, and its root clock gate is held open while in reset.
* **Clock gate.** One ``prp_clock_gate`` at the root of the partition's tree
  is enabled by ``corr_front``, whose registers are on the ungated clock. It is
  open in reset, while anything is queued or in progress, and for the wake-up,
  and closed when the partition is idle. Its test enable is ``scan_en``.
* **Scan.** ``scan_in`` and ``scan_out`` are declared in the RTL, which ties
  ``scan_out`` low. The four chains are stitched after synthesis.

Top units
---------

The top's units talk over the signals named in ``rtl/prp.sv``. This section
gives the rules that each side can rely on.

Clocks, resets and reset links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``prp_clocks`` holds the root multiplexers (``prp_clock_mux``, ``clk_scan``
when ``scan_mode`` is 1), one ``prp_clock_gate`` for each gated unit (test
enable ``scan_en``), one ``prp_reset_sync`` for each domain, and two reset
links (``prp_reset_link``), one between the sample and core domains and one
between the host and core domains.

A reset link gives each of its two domains a ``hold`` level. Hold is high in
a domain while a reset of either domain is being handed over. A domain's own
reset sets its hold at once. The other domain learns of it through a
synchronizer, raises its own hold, clears the registers that it shares with
the link and acknowledges through a second synchronizer. The request and the
acknowledge are four-phase levels, so neither side can miss a short reset,
and both holds fall only once both sides have seen the request and the
acknowledge return to 0. While hold is high a unit clears every register that
it shares with the link (toggles, Gray pointers, held-data flags, packet
state) synchronously to its reset value and accepts no transfer over the
link. Since both sides end the hold with the same values, a toggle never
shows a false event after a reset.

A gated unit computes its own clock enable from registers on the ungated
clock of its domain. The enable is high while the unit has work, while a
toggle or request waits for it, and while its hold is high. A pulse from one
gated unit to another is caught on the free clock of the receiver
(``start_pending_q`` in first path and ranging, the event flags in
configuration), and a unit that sends a pulse keeps its enable for the edge
that ends it.

Wake gates
~~~~~~~~~~

At full load the top's own logic does little besides replay, while its clock
trees run all the time. Two wake gates therefore stop most of the top's core
and host trees whenever nothing behind them can change, and two load gates
stop wide registers between their loads. Every gate is a ``prp_clock_gate``
with ``scan_en`` as its test enable, so that shift passes every edge.

=======================  ===========  ==================================================
Gate                     Clock        Behind it
=======================  ===========  ==================================================
``u_core_wake_gate``     core         the five core unit gates, the host link's core side
                                      (FIFO row gates, first-word register, pointers,
                                      ready level) and the time base's core side (time
                                      synchronizers, ``time_core``, stamp, epoch)
``u_host_wake_gate``     host         the host link's host side (FIFO row gates, pointers,
                                      ready, output register and report framing)
``u_in_port_gate``       host         the inbound data port register ``in_port_data_q``
``u_stamp_gate``         sample       the held transmit stamp ``tx_stamp_smp_q``
=======================  ===========  ==================================================

Some registers stay on the free clock of their domain, because they must see
an event while the gate is closed or they compute an enable. On the core
clock these are the reset synchronizer and the core sides of both reset
links, each unit's enable register and the synchronizers and registers that
feed it (half full in replay, capture acknowledge and event flag in
configuration), the host link's two pointer synchronizers, the stamp toggle
synchronizer and the warm-up count. They hang on ``core_free_clk``, the
output of a clock gate held open (``u_core_free_gate``), so that the tree
gives them a branch of their own (see "Free branches"). The partitions'
clock pins take ``core_clk`` itself, because each partition stops its own
tree at its root. On the host clock the port valid register, the reset
synchronizer, the reset link and the three synchronizers stay free.

A wake gate's enable is high in every cycle in which a register behind it
would change at the next edge, so closing it changes no state. For the core
gate that is any unit enable, the core hold of either link, a host pointer
whose synchronized value differs from the register that takes it, a word in
the inbound FIFO or in the first-word register, an outbound word offered by
``prp_report``, a ready level that must follow the hold, a stamp toggle that
differs from its register or has not been taken, and a change of the hold
that counts the epoch. For the host gate it is ``host_in_valid`` at the port,
the port valid register, the host hold, a ready level or synchronized
pointer whose next value differs from the register, a word shown or ready to
be shown, and padding in progress. The load gates open on ``host_in_valid``
and on a rising transmit edge outside the sample hold. The enables use no
hang-over, because none is needed once the enable covers every change.

The time synchronizers are the one exception. Their Gray input changes in
every sample cycle, so they cannot wake the gate and are stale while the core
sleeps. Two core edges refresh the synchronizers and the third
``time_core``. A two-bit count on the free clock counts the edges that the
gate has passed in a row, and the host link loads an inbound word only once
it has counted three. A TIME read is the only reader of ``time_core``, and it
always starts with an inbound word, so it never sees a stale time. A sample
reset clears the Gray copy asynchronously, and the synchronizers may then take
any mix of old and new bits. ``time_core`` is one register past them, so such
a value shows no earlier than the core-side sample hold, and a READ of TIME
waits while that hold is up.

===============================  =============================================
Event while the core sleeps      Wake-up latency
===============================  =============================================
inbound host word                three core cycles before ``in_valid`` (none
                                 when the core is awake and warm)
outbound host word taken         none, the host gate opens on the port
transmit event                   none, the gate opens on the edge that takes
                                 the toggle
captured half full               none, replay's synchronizer and enable are free
reset of any domain              none, resets are asynchronous and the holds
                                 open the gate
===============================  =============================================

The wake gates' enables come from registers behind the gates or on the free
branch, and every such register is clocked later than the gate itself, so
hold at the wake gates' enable pins is met by construction. Setup loses the
gate's head start, the chain and the tree below it (about 2.5 ns), which
leaves about 5.4 ns of the core period for the OR of the unit terms. Each
unit forms its own term, so that one wire from each reaches ``prp_clocks``.
The unit gates and the FIFO row gates sit below the chain, as the unit gates
sat below the tree before, and their enables are timed as clock-gating checks
at both corners like any other register pair in the domain.

Free branches
~~~~~~~~~~~~~

Seventy-one core registers and one scan lockup latch run in idle on
``core_free_clk``. Each of them must see an event while the wake gate is
closed, or computes an enable that opens it:

==============================  ==================================================  =====  ==============================================
Group                           Registers                                           Count  Why it runs in idle
==============================  ==================================================  =====  ==============================================
core reset synchronizer         ``u_clocks/u_core_reset_sync``, two stages          2      releases the core reset, which may come at any
                                                                                           time
sample reset link, core side    ``u_smp_reset_link``: request, acknowledge,         11     sees a sample reset while the core sleeps and
                                request count (5), two synchronizers (4)                   raises the core hold, which opens the gate
host reset link, core side      ``u_host_reset_link``, as above                     11     the same for a host reset
warm-up count                   ``u_clocks/warm_count_q``                           2      counts the edges that the wake gate passes, so
                                                                                           it must see the gate closed
unit enables                    ``*_clk_en`` of replay, configuration, first        5      each unit's gate enable
                                path, ranging and report
pulse catchers                  ``start_pending_q`` of first path and ranging,      4      catch a pulse or level from another unit
                                ranging's ``occ_done_q`` and ``running_input_q``           while the receiver's gate is closed
configuration events            ``event_flag_q`` (5), capture acknowledge           8      hold configuration's events and the capture
                                synchronizer (2), ``cap_cfg_ack_core_q``                   acknowledge for its enable
replay half full                synchronizer (2 bits, 2 stages),                    6      wakes replay when a half fills, with no
                                ``half_full_core_q`` (2)                                   latency
stamp toggle synchronizer       ``u_timebase/u_tx_toggle_sync``                     2      a transmit event opens the gate on the edge
                                                                                           that takes the toggle
host link pointers              inbound write and outbound read pointer             20     a pointer that moves while the core sleeps
                                synchronizers, 5 bits and 2 stages each                    opens the gate
==============================  ==================================================  =====  ==============================================

Only the two request counts of the reset links (10 registers, about
0.05 mW) could stop in idle. They change only after their own side's reset,
while the request holds the core hold, and so the wake gate, open. Moving
them behind the gate needs a second clock on ``prp_reset_link``, an RTL
change that has not been made or verified.

On the host clock 36 registers stay free: the port valid register
``in_port_valid_q``, the reset synchronizer (2), the host side of the reset
link (11), and the synchronizers of the core ready level (2), the inbound
read pointer (10) and the outbound write pointer (10). Only the port valid
register is on a port path.

Left beside their units, the core free registers spread over 1.5 mm of the
band and their tree drew 0.41 mW in idle, more than the registers. The
floorplan therefore puts the free registers into two fences of 210 sites
(100.8 um) width, above the two ends of the reference SRAMs past their halo
(``flow/prp/post_pdn.tcl``):

===========  ===================================================  ==============  ==============================
Fence        Members                                              Size, um        Place
===========  ===================================================  ==============  ==============================
core         40 core free registers and ``u_core_free_gate``      100.8 by 64.3   west end of ``u_ref_ram0``,
                                                                                  next to the core root
host         36 host free registers, and the 31 core free         100.8 by 105.8  east end of ``u_ref_ram1``,
             registers of the host link's pointer synchronizers                   towards the host root and pins
             (20) and the host reset link's core side (11)
===========  ===================================================  ==============  ==============================

The host link's synchronizers and the host reset link feed logic beside the
host link. In the core fence, 700 um west of it, they drew that logic apart,
and the host's register decode through the configuration unit missed setup
by 0.67 ns once routed, so they share the host fence with the host
registers that they talk to. Each fence holds its cells at 80% of the
placement density, because global placement diverged (GPL-0307) on fences
sized at the density itself. The fences hold through global placement only,
since OpenROAD's ``check_placement`` fails on a block with a region, and
detailed placement keeps their cells close. Each crossing into a moved
register keeps its 4.0 ns datapath-only bound.

After the tree is built, the core free branch is built again for its loads
(``rebuild_branch`` in ``flow/prp/clock_balance.tcl``). Its sinks are split
into clusters (sinks within 50 um of another), and each cluster is taken in
bands of four rows, eight to one ``sg13g2_buf_2`` leaf, since IHP allows a
fanout of eight on clocks too. The leaves get one more level in the same
way, so the branch has 13 buffers in two levels for its 72 sinks, and no
leaf wire runs between the fences. The scan lockup latch on the branch
(``scan_lockup_17_1``) is placed with the core fence's registers.

The tree builder moves the free gate to the centre of its sinks, about
400 um east of the core fence. The flow puts it back at its placed location
in the core fence after the tree (``CTS_KEEP_PLACE``), and the window
balance gives each fence a head delay of its own beside its upper buffers
(two ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_16`` each), so that no
balance cell drives both fences. The gate itself now drives the 780 um of
wire to the host fence's delay (0.094 pF, 0.68 ns of slew at the slow
corner). The saving of about 0.03 mW that this was expected to bring did
not come: the branch above its registers draws 0.059 mW at the typical
corner against 0.049 mW in release 1.3 (sixth review, F3), because the
balance sizes each fence's last stage for the most delay within its bound
and takes a ``buf_16`` for three ``buf_2`` loads.

Sample time base
~~~~~~~~~~~~~~~~

``prp_timebase`` counts ``clk_smp`` cycles in a 32-bit counter that only
``rst_smp_n`` clears (``time_smp``). A Gray-coded copy crosses to the core
and is converted back (``time_core``). A rising edge of ``fe_tx_event``
stores ``time_smp`` as the transmit stamp and flips a toggle. A level can
rise at most every second cycle, so events are at least two ``clk_smp``
cycles apart and the held stamp is stable for the core's synchronizer. The
core side takes the stamp at each toggle change and sets ``tx_stamp_valid``.
The core-domain ``epoch`` counts the sample-domain resets that the core has
seen (rising edges of the core's hold), and hold clears ``tx_stamp_valid``.

Capture
~~~~~~~

``prp_capture`` registers the ``fe_`` inputs, quantizes, packs four samples
to a word and writes the next free half. The capture configuration
(``cap_cfg_data``: bits 3:0 ``shift``, 4 ``arm``, 5 ``cancel``) is held data
qualified by ``cap_cfg_req_toggle``. The capture unit takes it at a toggle
change and answers by flipping ``cap_cfg_ack_toggle``, and the core sends no
new update until then. Each arm adds one to a count of pending arms (at most
3). Cancel clears the count and abandons a capture in progress. The halves
are filled alternately, half 0 first after reset. At the 512th word of a
half the capture unit stores the half's start time (``time_smp`` at its first
sample) in ``half_start_timeN``, flips ``half_full_toggle[N]`` and takes
one arm off the count. The half is free again when ``half_release_toggle[N]``
changes. Only its owner frees a half: capture on its own hold, replay by the
toggle.

Replay and broadcast
~~~~~~~~~~~~~~~~~~~~

``prp_replay`` takes full halves in order. It starts an occasion when a half
is full, the first path has finished reading the previous occasion
(``fp_busy`` low) and no reference or peer-state load is being written
(``load_pending`` low). It pulses ``occ_captured`` in the cycle in which it first
sees a half full, also when the half must wait for the occasion in replay or
for ``fp_busy`` to fall, and in that cycle it keeps ``tx_stamp`` and
``tx_stamp_valid`` for the half (one copy for each half). At the start it
latches ``occ_peers``, ``occ_slot_bank``, ``occ_accumulate``,
``occ_hyp_steps``, ``epoch`` and the half's start time and transmit stamp, and
pulses ``occ_start``. Each pass reads the capture half and the reference RAM
in every cycle, repeating the address for the samples of a word, so that each
sample and its reference reach the partitions' input registers exactly five
cycles after their SRAM read. The stages are the SRAM's own output, a register
row at the macro's pins, the select, a spine register at the band centre, a
spine register within 300 um of the partition pins and the partition's input
register. A pass's descriptor may go out early, but its stream starts only
after every partition has answered ``pass_done`` for the previous pass. After
the last reference read of the occasion the unit pulses ``occ_refs_free``,
after the last sample read it flips ``half_release_toggle``, and after the
last ``pass_done`` it pulses ``fp_start`` with ``fp_peers``, ``fp_slot_bank``,
``occ_start_time``, ``occ_epoch``, ``occ_tx_stamp`` and ``occ_tx_valid``,
which stay until the next ``fp_start``. On hold during an occasion it pulses
``pass_abort`` and ``occ_lost`` and drops the occasion. Reference writes from
``prp_config`` are accepted (``ref_wr_ready``) when no pass is streaming.
``ref_wr_addr`` is ``{ram, word[8:0]}``.

Configuration
~~~~~~~~~~~~~

``prp_config`` decodes inbound packets, holds the registers and owns the
occasion state. It looks at a header while it is still at the head of the
inbound FIFO, so that a REF_LOAD waits there while references are locked (from
``occ_captured`` until ``occ_refs_free`` of the last captured occasion) and a
PEER_LOAD while peer state is locked (from ``occ_captured`` until
``occ_done``). An arm that has not captured locks neither, because without a
symbol start it may never capture, and the CANCEL that would end it lies
behind the waiting load. ``load_pending`` holds replay's start while a load
that was taken is being written. On host hold it drops a partial packet and
expects a header. ARM, CANCEL and a write of CAP_CFG each send one capture
update, and the capture configuration is sent again after every sample hold.
An ARM is taken whatever the number of occasions ahead, up to 255 pending
arms (capture counts as many), and waits only for a capture update in flight
or a queued LOST report. An arm is pending until replay reports its capture
(``occ_captured``). The timeout counts while
an arm is pending and starts again for the next pending arm at each capture.
When it expires, a cancel is sent, and every arm still pending four cycles
after the acknowledge is reported lost (``lost_valid``, reason 0). A CANCEL
loses the pending arms in the same way with reason 1, and a captured occasion
that waits for replay is not affected by either. An ``occ_lost`` from replay
gives reason 2. ``occasion_running`` is high from ``occ_start`` to
``occ_done`` or ``occ_lost``, and the reference lock also ends at
``occ_lost``. The LOST queue holds up to four runs of losses, each with one
reason and a count, since one event can lose every pending arm. An ARM waits
while the queue holds anything, so it never needs more than two runs. The
count of queued losses (``lost_pending``) goes to ``prp_report``, and a READ
records how many of them its REGISTER report must follow
(``reg_rd_after_lost``).

First path, ranging and reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``prp_first_path`` starts at ``fp_start`` and reads the 64 lags of each slot
``fp_slot_bank * 8 + p`` from all four partitions, holding eight credits for
each, and hands one result per peer to ``prp_ranging`` (``fp_valid`` and
``fp_ready``). ``fp_busy`` is high from ``fp_start`` until its last read is
back. ``prp_ranging`` latches ``occ_start_time``, ``occ_epoch``,
``occ_tx_stamp`` and ``occ_tx_valid`` at ``fp_start``, reads the peer-state
word of the slot, computes the range, writes the range back when it is valid
and hands the result to ``prp_report``. It pulses ``occ_done`` after the last
peer's result is taken. Peer-state writes from ``prp_config`` are accepted
when no occasion is being ranged. ``prp_report`` writes whole packets into the
outbound FIFO, one source at a time: RESET first after a core reset, then
the sources in the order of their requests. A RANGE request counts the
losses queued when it arrives and waits for their LOST reports, and a
REGISTER request waits for those that its value counts. Between RANGE and
REGISTER one bit records which came first, REGISTER winning a tie, so that
the three orders never disagree. On host hold it drops the packet it is
writing.

Host link
~~~~~~~~~

``prp_host_link`` registers the host ports and holds two asynchronous FIFOs of
16 words in flip-flops with Gray-coded pointers, inbound (host to core) and
outbound (core to host). The core side reads the inbound FIFO as first-word
fall-through (``in_word`` is valid with ``in_valid``). On its hold the host
side refuses inbound words and, if the host has taken part of a report, pads
it with zero words to its stated length before dropping the rest of the
outbound FIFO, so the host side tracks each report's length from its header.

Sizes and margins
-----------------

Pass and occasion
~~~~~~~~~~~~~~~~~

A pass streams 2,048 samples at one a cycle. The partition adds its input
register, the rotator's two stages and the accumulate (four edges from its
ports), then drains ``LAGS`` lags through the three-stage squarer and the
profile store's read-modify-write. The partition answers ``pass_done`` 2,078
cycles after the cycle that carries ``bc_first`` at ``LAGS = 24`` (2,086 at
32). Replay then needs two cycles to issue the next read and five more for
the broadcast, so passes follow each other about every 2,086 cycles, inside
the 2,200 that the specification allows.

An eight-peer occasion with 64-lag windows needs ``8 * ceil(64 / LAGS)``
passes: 16 at 32 lags (about 33,700 cycles) and 24 at 24 lags (about 50,100
cycles). The first path then reads 64 lags of each slot twice, once for the
noise sum and once for the search, and ranging and the reports follow, which
adds about 1,300 cycles for eight peers. At the chosen ``LAGS = 24`` the
occasion takes about 51,500 cycles of the 60,000 in a slot.

Sizing
~~~~~~

``LAGS`` is set from the first synthesis and placement so that the partition
comes nearest 16,000 placed cells. A lag costs about 312 logic cells. At
``LAGS = 32`` the partition synthesized to 20,170 logic cells (without ABC
buffers and ties) and placed as 24,070 cells, so even the smallest allowed
value leaves it above 16,000, and ``LAGS = 24`` is the nearest. It costs eight
more passes an occasion (about 17,000 cycles), which the slot still holds.
The counts are recorded in ``runs/``.

The specification's estimates (about 16,000 cells for the partition and
13,000 for the top) are therefore exceeded, and the planned sizes are the
measured ones. Synthesized counts include every cell that synthesis writes,
and placed counts every standard cell after placement repair, without
SRAMs, taps or fill:

===============================  ============  ======  ================================
Level                            Synthesized   Placed  Run
===============================  ============  ======  ================================
``prp_corr`` at ``LAGS = 24``    17,572        18,698  ``runs/prp_corr-place-lags24.rst``
``prp`` with the wake gates      15,620        17,319  ``runs/prp-wake-gates.rst``
whole processor (4 + 1)          85,908        92,111
===============================  ============  ======  ================================

Outline
~~~~~~~

The outline follows from three rules at once: the partitions at 52% (cells
and SRAMs over the footprint), the top at 50% (its own cells and SRAMs over
the core less the four partition footprints), and a 3:2 die. Cell areas
count every flop as its scan twin and leave out the buffers that synthesis
adds. ``flow/outline.py`` solves them from the synthesized areas and writes
the outlines into the flow's settings. At ``LAGS = 24``:

=============================================  =====================
Item                                           Value
=============================================  =====================
partition cells with scan                      252,580 um2
partition SRAMs (two 512x64)                   300,205 um2
partition footprint at 52%                     1,063,047 um2
top cells with scan                            338,408 um2
top SRAMs (two 2P 512x32, two 512x32, 64x64)   511,229 um2
core                                           5,951,463 um2
die, 3:2                                       3,008.64 by 2,007.18 um
partition                                      1,474.56 by 721.98 um
centre channel between partitions              39.36 um
band                                           540.54 um
=============================================  =====================

The partition's SRAM column is as wide as a 512x64 macro and its 20 um
halo. The band holds the two capture SRAMs at its west end, one along each
side with its pins facing the other across the band, where the front-end
pins and the capture logic lie. Side by side they would be 1,376 um long and
reach under the pin row of the partition above, whose nets must leave the
row downwards. The reference SRAMs lie along the south side east of the
centre, and the peer-state SRAM along the north side at the east end, where
the south side has no room left beside the partition pins. No SRAM comes
within a halo of a partition's pin row. The outline is fixed
again at RTL freeze.

Datapath widths
~~~~~~~~~~~~~~~

The quantized sample has 4 bits a component, and after derotation a
component lies within -45 to +45 (8-bit register). An accumulator adds at
most 2,048 of them, so it stays below 92,160 and an 18-bit register cannot
wrap. The sum of two squares stays below 2^35, and bits 35 to 4 are kept, so
the 32-bit power is exact to 16 and the profile add saturates only after many
strong accumulations.

Clock budgets
~~~~~~~~~~~~~

The specification allows 5.1 ns of ``clk_core`` insertion from the port, of
which at most 2.7 ns lie within a partition, so the top's trunk to the four
partition clock pins gets 2.4 ns. The top's own core sinks are delayed to the
partitions' register arrival, and skew across the whole core domain, flat, is
at most 0.7 ns. ``clk_smp`` and ``clk_host`` get 2.7 ns of insertion and
0.7 ns of skew.

Inside the partition the clock pin reaches the root gate and the few free
registers above it, and everything else lies below the gate. The gate is
placed beside the pin, followed by a kept ``sg13g2_buf_16`` that drives the
1 mm to the middle of the partition, so that the wire stops with the gate
and the pin loads the top's tree with 0.037 pF instead of 0.152 pF. The
partition's registers lie 1.40 to 1.93 ns behind its pin at the slow corner,
as before the move (development build of this structure).

The delay that brings the top's core sinks to the partitions' register
arrival (about 2 ns, the partition's own tree) is a clock structure of its
own, since the tree builder inserts no balancing delay. It is designed after
the tree is built, in two steps.

First the branches that run in idle (the core free branch below
``u_core_free_gate``, the sample and host trees, the core trunk above the
gates and the partition pins, and the buffers at the clock ports) are sized
down until the slew at their loads reaches 0.18 ns at the slow corner,
because every size step costs idle power. The core free branch is built
again for its fenced registers before that (see "Free branches"). Sized
down after the delay was set, the free branch came 0.37 ns later and set
the window for the whole domain. The gated branch
below ``u_core_wake_gate`` then gets low-power delay cells at its head until
its mean arrival is within half a nanosecond of the partitions' mean register
arrival, so that the delay stops with the gate.

Then the window balance walks each domain's tree from the root down. At
every net, the loads whose sinks are all early share one delay, sized to
what their least early sink needs, so a gated unit, a row of the host link
or a pair of partition pins is delayed once. What is left reaches the leaf
nets, where one delay goes in front of the early registers of each. A
delay is one buffer or delay cell, or a delay cell ahead of a buffer where
the loads need drive, or two delay cells ahead of a buffer for more than
about 1 ns. The flow times every candidate in place (buffers of size 1 to
16, ``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and takes the smallest that
covers what the group needs without taking any sink past the latest, with
the load slew at most 0.2 ns at the slow corner. No delay goes in ahead of
a clock gate, whose enable is timed against its clock pin and may come
straight from a port (``host_in_valid``). The gate's branch is delayed below
it instead, where the delay also stops with the gate. The windows are those
of the sign-off limits with room for the estimate:

===========  ======  ======================================================
Domain       Window  Rule
===========  ======  ======================================================
clk_core     0.45    every top register within 0.45 ns of the latest sink,
                     each partition's earliest register within its span
                     (0.54 ns) plus 0.02 ns of it, 0.03 ns to spare
clk_host     0.25    registers on host port paths, which must lie within
                     0.3 ns of the mean, 0.02 ns to spare
             0.55    every other host register, as the sample domain,
                     0.03 ns to spare
clk_smp      0.55    0.03 ns to spare
===========  ======  ======================================================

A partition must end within 0.02 ns of the latest sink, which no cell hits
exactly, so a delay may take a partition 0.1 ns and a register 0.05 ns past
the latest sink that the balance started from. The flat core domain then
spans the partition's 0.54 ns plus at most 0.1 ns, and the estimate's error
spreads the routed top's registers by about 0.07 ns more. Every estimate of
both levels takes the wire values fitted to the kit's extraction of the
routed levels (``flow/wire_rc.tcl``, runs/prp-rc-correlation.rst). On
release 1.3's routed top their clock value puts the registers and the
partition pins within 0.025 ns of each other at the median and spreads the
registers' error over 0.04 ns from the 5th to the 95th percentile (0.09 ns
in all, ``scripts/clock_estimate.tcl``), as Metal4's values, which the
balance took up to release 1.3, did on the same build. The platform's
clock values spread it over 0.17 ns on release 1.0
(runs/prp-clock-estimate.rst).

The derates charge each structure on the paths that it does not share. A
register behind d ns of balance delay meets one without it with 5% of d
against it for setup and for hold, so the largest delays (about 1.4 ns in
front of the registers hung straight below the wake gate) cost 0.07 ns on
those paths at the slow corner and about 0.03 ns at the fast corner. The
chains of buffers that release 1.1 built a pass at a time cost the same for
the same delay, and their count was the problem: 1,248 cells (26,541 um2) in
the top's tree, 0.42 mW of them on branches that run in idle.

A path between a top register and a partition register shares only the root
multiplexer and the trunk above the gates. Below it each side has about
3.5 ns of its own at the slow corner and 1.6 ns at the fast corner, so
sign-off's 5% derate, early and late, takes about 0.35 ns and 0.16 ns from
such a path. The top's sign-off and the flat timing of both levels measure
it. Setup has the 0.9 ns margin of the partition port budgets for it, and
the minimum budgets below carry it for hold.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Port delays count from the partition's mean register arrival M. The top
registers each signal within 300 um of the partition's pin. The maximum
budgets allow its register the whole 0.7 ns of flat skew on either side,
since setup has room for it. The minimum budgets take what the window
balance guarantees instead, because every 0.1 ns there costs a hold cell on
most of the 115 port paths of each of the four copies.

The partition's registers lie between M - a and M + b behind its pin, with
a and b about 0.27 ns at the slow corner (span 0.54 ns). The latest core
sink L is at least the partition's last register, M + b. The balance holds
the partition's first register within its span and 0.02 ns of L, and a
later register may then take L up by its 0.05 ns overshoot, so L is at most
M + b + 0.07. Each top register lies at or below L and at least 0.45 ns
less 0.03 ns of margin below it, and the routed tree moves it by up to
0.07 ns against the estimate. So the top's port register is clocked between
M - 0.23 and M + 0.41 at the slow corner.

The two sides do not scale alike to the fast corner: below the common trunk
the top's clock paths shrink to 0.39 to 0.42 of their slow length and the
partition's to 0.46 to 0.48, so a top register lies earlier against M at the
fast corner than at the slow one. On the routed development build of this
structure the top's registers lay between M - 0.23 and M + 0.17 at the slow
corner and between M - 0.18 and M + 0.08 at the fast one, which a fast
offset of 0.64 times the slow one less 0.03 ns fits at both ends. The range
at the fast corner is then M - 0.18 to M + 0.24. The derates move each side
by 5% of its own part of the tree, 1.5 ns at the top's register and 1.6 ns
at the partition's, so 0.16 ns in all.

===================  ========================================================  ================
Ports                Derivation                                                Budget (min, max)
===================  ========================================================  ================
inputs               0.7 skew, 0.5 clock to output, 0.4 for 300 um of wire;    -0.3, 2.5 ns
                     early: the top's register at M - 0.18, 0.16 of derate,
                     0.12 fast clock to output, so M - 0.22
outputs              0.7 skew, 0.4 wire and 0.2 setup at the top's register;   -0.4, 2.5 ns
                     early: the top's register at M + 0.24 with 0.16 of
                     derate captures until M + 0.40
reset, scan (shift)  16 ns at the top's port, top wiring and skew               -0.6, 20 ns
===================  ========================================================  ================

The 2.5 ns maximum leaves the top about 0.9 ns of margin on its side and the
partition 5.58 ns of the 8.333 ns period. The minimum budgets keep 0.08 ns
beyond the derivation at the inputs and none at the outputs, where the
derivation already counts every overshoot at once and the flat timing of
the routed levels measures what is left. The scan ports keep the minimum
budgets of the full skew, since their paths run through lockup latches on
either side. The flow adds 0.1 ns of hold margin at the port registers at
the tree stage, where the mean arrival is still estimated from placement,
and none in the routed ECOs, which read the routed mean. Flat timing of the
routed levels, at the fast corner in both modes with sign-off's 50 ps of
hold uncertainty, checks hold at every partition pin
(``scripts/flat_timing.tcl``).

Power, drop and hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's grid has Metal1 rails, Metal5 straps between every twentieth
pair of rails, and TopMetal1 straps 75.6 um apart that are also its supply
pins. The top's grid has TopMetal1 straps upright and TopMetal2 straps
across, both 75.6 um apart; the TopMetal2 straps run over the partitions and
land on their pins, and the SRAMs get Metal5 straps across their Metal4
supply pins. The centre channel lies within the partitions' halos, where the
top's core grid puts no strap, so a TopMetal1 pair of its own runs the
channel's full height and joins every TopMetal2 strap. Without it the band's
grid and the two halves of the die would meet only at the package.

Static IR drop is 2.5% per rail in all. The levels' drops add, so each level
gets 1.25% (15 mV at the typical 1.2 V). Hold buffers stay under 10% of the
standard-cell area at each level in both modes. Idle power of the standard
cells (clocks running, configuration loaded, no occasion armed) stays at or
below 15% of their power at full load (back-to-back occasions). The partition
stops its whole tree at the root gate when idle, and the top stops
everything behind its wake gates, so that only the free branches, the sample
domain and the partitions' clock feed run.

The top's idle budget follows from what keeps running. Before the wake gates
(``runs/prp-idle-power.rst``) the top drew 9.30 mW idle against 20.14 mW at
full load, with 5.65 mW in ungated clock buffers. The wake gates and the
window balance of one sized delay per group (see "Clock budgets") took it to
1.94 mW idle against 13.3 mW at full load in release 1.2, 14.6% and so
within 0.4 points of the limit. The largest line then was the core free
branch (0.79 mW), whose tree of 37 cells spanned the die. With the free
registers fenced and their tree built for them (see "Free branches"), each
line is now what its registers and the branch that reaches them draw. The
budget of a line is its parts below, rounded up, with the balance and delay
cells of its own branch counted in it:

=============================================  ==========  =============================================
Still running in idle                          Budget, mW  What sets it
=============================================  ==========  =============================================
sample domain (time base, capture, tree)       0.26        300 registers at 0.51 uW (0.154 mW), their
                                                           tree (0.070), logic and balance cells (0.029)
core free branch (72 registers and tree)       0.51        72 registers at 4.8 uW (0.349 mW), a tree of
                                                           13 ``sg13g2_buf_2`` over two fences (0.104)
                                                           and the branch's head delay (0.052)
partitions' clock feed and its delay           0.18        port buffer, root multiplexer and trunk to
                                                           the partition pins (0.122) and the pins'
                                                           balance delays (0.054)
host free registers, tree and delay            0.32        37 registers (0.154 mW), their tree (0.099)
                                                           and 0.55 ns window delay (0.063)
clock gates, port hold cells, logic, leakage   0.25        hold and delay cells on running data paths
                                                           (0.18), clock gates, logic and leakage
total                                          1.52        11.5% of full load, against the 15% limit
=============================================  ==========  =============================================

The figures are those of the routed development build at f370170, read
with release 1.2's activity by a copy of ``scripts/idle_breakdown.tcl`` that
warns instead of failing on the 7 lockup latches that this activity does not
hold. It drew 1.49 mW idle against 13.16 mW at full load, 11.3%. The aim was
the 11% that the first idle budget kept. The 0.3 points that are missing
lie in registers that must run (0.66 mW of the 1.49 mW), and in the trunk
to the partition pins, whose two last buffers stay ``sg13g2_buf_16``: they
are sized while they still drive the long wires to the partition pins,
before the pins' balance delays go in below them.
Release 1.3's run, built the same way, reads 1.468 mW against 13.123 mW,
11.2%, with every line within its budget (``runs/release-1.3.rst``).
