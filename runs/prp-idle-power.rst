Top idle power: where it goes and what would bring it to 15%
=============================================================

The top's own standard cells draw 46.2% of their full-load power when idle,
against the specification's 15%. The README's 50.0% was taken at 4caa873.
We measured again on the top's current clock-tree database, with the
project's own check::

  python3 scripts/idle_power --db build/idle/4_cts.odb --sdc constraints/prp_func.sdc \
    --scope dut --partition-views build/idle/views --work build/idle/work

  run                window_ns     registers  internal_mW  switching_mW  leakage_mW  total_mW
  idle          15253-115253     3266/3376         7.0920       2.2052       0.0061    9.3032
  workload      85615-996503     3266/3376        15.4201       4.7129       0.0061   20.1391
  FAIL idle power 46.2% of full load, limit 15%

Everything below uses the same typical-corner setup as ``scripts/idle_power.tcl``
(placement parasitics, the partition's typical view, the two SAIF files the
check wrote). We took the power of every instance, traced each clock sink
through the netlist to its root multiplexer or clock gate, and grouped the
power by unit and by kind of cell. The scripts that did this are working
files and are not part of the repository.

Cause
-----

At full load the top does little besides replay. The replay unit alone is
7.76 of the 20.14 mW, first path and ranging run for 2.7% of the window, and
the four partitions, which do the heavy work, are not counted at this
level. In idle, by contrast, everything on an ungated clock keeps running,
and that is a large part of the top. The clock tree is the biggest single
item: its ungated part draws 5.65 mW in both windows, 61% of the idle
power. The top's core sinks are delayed to the partitions' register
arrival, so the core tree alone has 173 ungated buffers (4.13 mW), almost
all sg13g2_buf_16 at about 25 uW each. The 115 delay buffers that the tree
builder inserted (``delaybuf_*``) draw 2.0 mW by themselves.

The clock tree of the core domain (idle, mW) is made up of these parts:

=====================================================  =======
Buffers that feed only                                  Power
=====================================================  =======
ungated flops of the top's units                        1.991
the 16 outbound row gates of the host link              0.862
the five unit clock gates                               0.634
the partitions' clock pins                              0.243
a mix of the above (root and trunk)                     0.260
dummy loads of the tree builder                         0.136
=====================================================  =======

The host tree adds 1.19 mW (1.02 mW of it feeds ungated host-link flops)
and the sample tree 0.33 mW.

Breakdown
---------

By cell group, over the top's standard cells (mW). Flop clock-pin power is
2.16e-14 W per unit of clock density for sg13g2_sdfrbp_1 (the median over
the flops whose output did not move), which gives about 5.2 uW for a flop on
clk_core and 4.3 uW on clk_host. Data is the rest of a flop's power.

==========================  ========  ===========
Group                       Idle      Full load
==========================  ========  ===========
clock tree buffers            5.655       11.981
clock gates and muxes         0.076        0.090
flop clock pins, ungated      2.054        1.935
flop clock pins, gated        0.005        3.737
flop data                     0.962        1.531
other logic                   0.547        0.861
leakage                       0.004        0.004
total                         9.303       20.139
==========================  ========  ===========

By unit (mW), with the tree buffers shared among the units that they feed:

==============================  ========  ===========
Unit                            Idle      Full load
==============================  ========  ===========
u_host_link                       4.816        4.734
u_timebase                        2.043        2.015
u_clocks (resets, reset links)    0.514        0.514
feed to the four partitions       0.302        0.302
u_config                          0.286        2.629
u_first_path                      0.261        0.481
u_report                          0.243        0.244
top-level cells (port buffers)    0.229        0.277
u_ranging                         0.154        0.225
u_replay                          0.152        7.756
tree dummy loads                  0.142        0.396
u_capture                         0.109        0.449
SRAM wrappers                     0.053        0.113
==============================  ========  ===========

Flops on an ungated clock, with their own power in idle:

=================  ====================  ============  ================================================
Unit               Flops (clock)         Idle, mW      Largest groups
=================  ====================  ============  ================================================
u_host_link        135 host, 82 core     1.109         in_port_data_q 32 (0.283), in_word 32 (0.166), host_out_data 32 (0.139), remaining_q 16 (0.069), pointers and synchronizers
u_timebase         136 core, 92 smp      0.782         time Gray synchronizers 64 (0.294), time_core 32 (0.151), tx_stamp 26 (0.135), epoch 8 (0.041), time counter and Gray code 63 (0.091)
u_clocks           24 core, 13 host,     0.190         reset links and reset synchronizers
                   13 smp
u_config           9 core                0.044         event_flag_q, capture acknowledge
u_replay           7 core                0.034         half-full synchronizers
u_capture          17 smp                0.023         arm count, release and update handshakes
u_ranging          4 core                0.018
u_first_path       2 core                0.008
u_report           1 core                0.005
=================  ====================  ============  ================================================

The host link's flop data (0.93 mW in idle) is not its own logic at work.
The testbench drives random words on ``host_in_data`` whenever
``host_in_valid`` is low, the port register ``in_port_data_q`` loads every
cycle, and its output fans out to the data inputs of all 512 row flops. A
rerun of the power step with ``host_in_data`` and the port register held
between words gave 8.087 mW in idle (1.216 mW less) and 18.921 mW at full
load (1.218 mW less).

Candidate changes
-----------------

Each estimate takes out the clock-pin power of the flops that a gate would
stop and the power of the tree buffers above them, for the fraction of
cycles that the gate would be closed in each window. The low figure counts
only buffers whose every sink is gated. The high figure shares every buffer
among its sinks, which assumes that the tree builder gives the gated sinks
their own branch. Each new gate adds its own clock-pin power (about 1.8 uW
on clk_core). Duties at full load come from the workload SAIF
(``occasion_running`` 99.98%, ``replay_clk_en`` 97.3%, ``host_in_valid``
0.02%, the outbound valid 0.1%).

.. list-table::
   :header-rows: 1

   * - Change
     - Idle saved, mW
     - Full saved, mW
     - Ratio
   * - none (as measured)
     -
     -
     - 46.2%
   * - E1 ``in_port_data_q`` loads only with ``host_in_valid``, behind a gate
     - 1.31 to 1.48
     - 1.31 to 1.48
     - 42.5 to 41.9%
   * - E2 ``host_out_data`` and ``remaining_q`` behind a gate
     - 0.41 to 0.54
     - 0.41 to 0.54
     - 45.1 to 44.7%
   * - E3 ``in_word`` behind a gate
     - 0.19 to 0.41
     - 0.19 to 0.41
     - 45.7 to 45.1%
   * - E4 ``tx_stamp``, ``epoch`` and ``tx_stamp_smp_q`` behind gates
     - 0.24 to 0.54
     - 0.24 to 0.54
     - 45.5 to 44.7%
   * - E1 to E4 together
     - 2.20 to 2.97
     - 2.20 to 2.97
     - 39.6 to 36.9%
   * - T1 time base core side (Gray synchronizers, ``time_core``) behind a gate opened for a TIME read
     - 1.00 to 1.72
     - 1.00 to 1.72
     - 43.4 to 41.2%
   * - A1 one core wake gate above the five unit gates, over every core sink of the top except the reset synchronizers, reset links and partitions
     - 3.54 to 4.69
     - 0
     - 28.6 to 22.9%
   * - A2 a wake gate over the host side of the host link, apart from the port valid register and the synchronizers
     - 1.04 to 1.39
     - 1.04 to 1.39
     - 43.3 to 42.2%
   * - A1, A2, E1 and the stamp of E4
     - 5.73 to 7.29
     - 2.19 to 2.60
     - 19.9 to 11.5%

Registers that load only on an enable (E1 to E4) are worth doing, but
together they reach only about 37 to 40%, because the tree above them stays.
Only a gate near the core root that the whole top sits behind (A1) removes
the ungated delay chains. It is awake for 99.98% of the full-load window,
so it saves nothing there, and in idle it would open only on an event: a
host word seen on the host side, a change of a crossing toggle (TX stamp,
half full), a hold, or a unit enable, plus a few cycles of hang-over. The
estimates assume 1% awake time in idle. At 5% the combination gives 21.0 to
12.9%, and at 10% 22.3 to 14.6%. The combination reaches 15% only in its
high case, so the tree must give the gated sinks their own branch with the
delay below the gate. A1 changes the plan's clocking (the host link, the
time base and the gate enables are ungated there) and needs the same review
as any change of the architecture. The time-base synchronizers behind it
need two core cycles after waking before ``time_core`` is valid.

Two changes in the flow would help whatever the RTL does. The delay
buffers are all sg13g2_buf_16, so lower-power delay cells would cut the
2.0 mW that they draw in idle. Delay inserted below each unit gate instead
of above it would move the 0.63 mW in front of the unit gates behind them.
Neither has been tried.

A patch for the first half of E1 (the port register loads only with valid,
without a clock gate) is kept with the working files. On its own it
removes the held-data part (1.11 mW in idle, 1.11 mW at full load), which
gives about 43.1%. It has been checked with a Verilator lint and has not
been simulated.

Soundness of the measurement
----------------------------

* The full-load window runs from the end of the first capture to the last
  report of the third occasion (911 us). Over it ``occasion_running`` is
  high for 99.98%, ``corr_busy[0]`` for 99.4%, ``bc_valid`` for 95.6% and
  the replay gate is open for 97.3%, so it is back-to-back occasions. The
  third occasion has one peer, so the end of the window has a lighter
  pass load than an eight-peer occasion would.
* The ungated tree is counted the same way in both windows. The clock ports
  carry the simulation's activity (2.4e8 transitions per second on
  clk_core in both), each unit gate's output is annotated from the
  simulation, and the buffers above the gates show the same 5.65 mW in
  both runs.
* Not every flop is annotated. The check accepts a run when 95% of the
  registers match a simulation signal (``scripts/idle_power``, the test on
  ``mapped < 0.95 * registers``). Here 3,266 of 3,376 match, and the other
  110 are the four unpacked arrays ``pair_q`` and ``credits_q`` of first
  path, ``half_tx_stamp_q`` of replay and ``lost_entry_q`` of config, whose
  outputs get the tool's propagated activity, mostly zero. Their clock pins
  are counted correctly, and their data power at full load is missing (at
  most about 0.1 mW). The 38 scan lockup latches have no RTL signal and are
  quiet in functional mode. The tolerance lets such gaps pass silently. It
  would be sounder to map unpacked arrays and to fail on any register left
  without activity.
* The idle figure depends on the testbench's idle host bus (1.2 mW, 13% of
  idle). Random data between words is a fair test of function, and the
  RTL should not depend on the host holding its bus, which is what E1
  fixes.
* The partitions are macros at this level and their view carries no power,
  so the top's figure leaves them out, as the per-level target asks. The
  whole-processor figure of 9.5% was not recomputed here.

Not measured
------------

No RTL was changed and no change above was simulated or built. Every saving
is an estimate from the per-instance power of this database, with
placement parasitics at the typical corner and the partition's abstract.
The estimates do not include a rebuilt clock tree, the timing of the new
gate enables (the enable of E1 comes from a port with 5.0 ns input delay),
or the wake-up latency that A1 and A2 add to the host link. The routed top
and the slow and fast corners were not looked at.
