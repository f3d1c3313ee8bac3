Hold closure by class on the routed levels
==========================================

We split the fast-corner hold of both routed levels by the kind of endpoint,
to see which classes the flow closed with its tree, which with placement and
which with hold cells. The figures come from ``scripts/hold_closure.tcl`` on
the build of both levels with the flow at 9651207, read through sign-off's
export of each final database and sign-off's fast-corner SPEF of that build
(``build/signoff/LEVEL/layout/final.odb`` and
``build/signoff/LEVEL/parasitics/fast_1p32V_m40C.spef``), with the kit's
fast Liberty of the cells and SRAMs and the partition's fast view at the
top::

  make hold-closure-prp_corr hold-closure-prp HOLD_DIR=build/hold-closure-dev

Each level and mode is one OpenROAD session. All four passed the script's
own checks: every loaded net annotated, every register clocked, and every
class that the level has matched and timed.

Release 1.2
-----------

The script ran again in release 1.2's ``make signoff`` at 3bbc799
(``runs/release-1.2.rst``, third run), on sign-off's export and fast-corner
SPEF of that build. The partition's table in functional mode equals the
first clean build's below line for line. At the top the six SRAM output
buffers of the routed ECO moved no hold cell: every class has the same
cells as below, and the class slacks moved by at most 2 ps. Functional
mode at the top::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            3410     0.066    107    1747.3      0       0.0     1.301     1.480     0.179     0.145      0  u_timebase/time_core[7]_reg/SCD
  reset           1562     0.106      0       0.0      0       0.0     0.884     0.980     0.096     0.135      0  u_clocks/u_host_reset_sync/sync_stage2_q_reg/D
  crossing        1213     0.079     13     212.3      0       0.0     0.846     0.975     0.129     0.137      0  u_host_link/in_words_q[502]_reg/D
  sram             269     0.054    262    4278.4      0       0.0     1.319     1.415     0.096     0.436      1  u_ref_ram1/u_macro/A_DIN[5]
  partition        216     0.526      0       0.0      0       0.0     1.260     0.705    -0.554     0.160      0  u_corr2/hyp_phase_step[7]
  host_fe           95     0.159    111    1812.6      0       0.0     0.905     0.890    -0.015     0.194      0  host_out_data[15]
  rest            2062     0.084     42     685.8      0       0.0     0.875     0.994     0.119     0.135      0  u_host_link/g_out_write_sync[1].u_sync/sync_out_reg/D
  two-port SRAM write side: 86 endpoints, worst 0.055 ns at u_cap_ram0/u_macro/A_DIN[18]
  hold cells: 535, 8736.3 um2; 9 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 82, 1284.6 um2

In shift mode the same run gave the partition 408 cells (42 scan, 2 reset,
167 partition, 25 rest and 172 charged through SRAM inputs, which have no
hold check in that mode) with a worst class slack of +0.070 ns, and the top
535 (114 scan, 13 crossing, 111 host and front-end, 46 rest and 251 through
SRAM inputs) with +0.066 ns.

Release 1.2, first clean build
------------------------------

The script ran in the first clean ``make signoff`` of release 1.2 at
86d705a (``runs/release-1.2.rst``), on sign-off's export and fast-corner
SPEF of that build, in functional mode. Against release 1.1 the partition's
hold cells fell from 762 to 408 and the top's rose from 432 to 535.

Partition, functional mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            1603     0.121     40     653.2      0       0.0     0.745     0.846     0.102     0.133      0  u_lag_bank/g_cell[11].u_cell/acc_q[8]_reg/SCD
  reset             85     0.168      2      32.7      0       0.0     0.910     1.006     0.096     0.126      0  u_front/u_reset_sync/sync_stage2_q_reg/D
  crossing           0         -      0       0.0      0       0.0         -         -         -         -      -  -
  sram             280     0.048    185    3021.0      0       0.0     0.754     0.856     0.102     0.523      0  u_prof_ram0/u_macro/A_DIN[55]
  partition        180     0.070    167    2727.0      0       0.0     0.751     0.765     0.013     0.534      1  prof_rd_data[15]
  host_fe            0         -      0       0.0      0       0.0         -         -         -         -      -  -
  rest            1459     0.089     14     228.6      0       0.0     0.748     1.002     0.254     0.303      0  u_front/pass_read_reg/D
  hold cells: 408, 6662.5 um2; 20 charged through an endpoint without a hold check in this mode

Top, functional mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            3410     0.066    107    1747.3      0       0.0     1.301     1.480     0.179     0.145      0  u_timebase/time_core[7]_reg/SCD
  reset           1562     0.105      0       0.0      0       0.0     0.883     0.980     0.097     0.135      0  u_clocks/u_host_reset_sync/sync_stage2_q_reg/D
  crossing        1212     0.080     13     212.3      0       0.0     0.846     0.974     0.128     0.137      0  u_host_link/in_words_q[502]_reg/D
  sram             269     0.056    262    4278.4      0       0.0     1.319     1.413     0.095     0.436      1  u_ref_ram1/u_macro/A_DIN[5]
  partition        216     0.526      0       0.0      0       0.0     1.260     0.706    -0.554     0.160      0  u_corr2/hyp_phase_step[7]
  host_fe           95     0.159    111    1812.6      0       0.0     0.905     0.890    -0.015     0.194      0  host_out_data[15]
  rest            2063     0.083     42     685.8      0       0.0     0.874     0.994     0.120     0.135      0  u_host_link/g_out_write_sync[1].u_sync/sync_out_reg/D
  two-port SRAM write side: 86 endpoints, worst 0.056 ns at u_cap_ram0/u_macro/A_DIN[18]
  hold cells: 535, 8736.3 um2; 9 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 82, 1284.6 um2

What sets each class, and what was taken back:

* Partition ports (285 to 167 a copy): the minimum budgets, which now come
  from the top's clock structure, and the flow's extra margin at the port
  registers, now 0.1 ns at the tree and none once routed. The top's view of
  the pins still shows +0.526 ns of hold, and flat timing +0.475 ns into
  the partitions and +0.606 ns out of them at the fast corner.
* Scan and rest in the partition (147 to 40 and 136 to 14): the same
  margin, since the port registers are scan flops and the extra
  uncertainty sat on their clock pins for every hold check there.
* SRAM inputs (191 to 185 in the partition, 129 to 262 at the top): the
  SRAM's own hold time, 0.27 to 0.43 ns on a write input at the fast corner
  in the kit's Liberty (0.292 ns on the top's worst path), against writers
  clocked in the same window. With launch and capture at about the same
  arrival, nearly every write input needs about 0.3 ns of data delay, one
  ``sg13g2_dlygate4sd3_1``. In release 1.1 the worst SRAM input's clock
  arrived 0.174 ns before its writer's, which spared about half of the
  inputs; in release 1.2 the worst arrives 0.096 ns after it (an SRAM on a
  replay leaf with no balance cell, its writer behind the configuration
  gate's delay cell), since each SRAM clock pin hangs on its output
  registers' leaf and the window balance now brings every leaf into the
  window. The partition's SRAMs, which the top does not balance, take 185
  for the same reason. What could carry this class instead is an SRAM clock
  about 0.3 ns ahead of its writers (useful skew), paid for by the write
  path's setup and by the read path, which would share less of its
  registers' clock path, and bounded by the skew limit. Two development
  runs of the top tried it and neither paid
  (``runs/prp-sram-clock-advance.rst``).
* Host and front-end ports (121 to 111): the specification's 0.0 ns minimum
  input budgets against registers about 0.9 ns into the host tree.
* Crossings (20 to 13) and reset (3 to 2): local paths into synchronizer
  stages; no change was aimed at them.

Release 1.1 build
-----------------

The same script ran in the second ``make signoff`` of release 1.1
(``runs/release-1.1.rst``, 41f35a1), on sign-off's export and fast-corner
SPEF of that build. Against release 1.0 the top's hold cells fell from 726
to 432 (11,855 to 7,054 um2): the leaf balance now aligns the top's core
registers with the partitions' and its sample and host trees, so the
partition ports, crossings and the rest of the top need fewer cells. The
balance itself puts 308 cells (5,006 um2) into the clock network. The
partition is unchanged from the first run of that release.

Partition, functional mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            1603     0.123    147    2400.5      0       0.0     0.759     0.863     0.104     0.135      0  u_lag_bank/g_cell[11].u_cell/acc_q[8]_reg/SCD
  reset             85     0.173      3      41.7      0       0.0     0.921     1.018     0.097     0.129      0  u_front/u_reset_sync/sync_stage2_q_reg/D
  crossing           0         -      0       0.0      0       0.0         -         -         -         -      -  -
  sram             280     0.061    191    3119.0      0       0.0     0.757     0.875     0.117     0.550      0  u_prof_ram0/u_macro/A_DIN[7]
  partition        115     0.087    285    4653.9      0       0.0     0.778     0.778    -0.000     0.836      2  prof_rd_data[18]
  host_fe            0         -      0       0.0      0       0.0         -         -         -         -      -  -
  rest            1524     0.083    136    2220.8      0       0.0     0.759     1.001     0.243     0.285      0  u_front/pass_read_reg/D
  hold cells: 762, 12435.9 um2; 23 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 0, 0.0 um2

Partition, shift mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            1611     0.123    149    2433.1      0       0.0     0.759     0.863     0.104     0.135      0  u_lag_bank/g_cell[11].u_cell/acc_q[8]_reg/SCD
  reset             85     0.173      3      41.7      0       0.0     0.921     1.018     0.097     0.129      0  u_front/u_reset_sync/sync_stage2_q_reg/D
  crossing           0         -      0       0.0      0       0.0         -         -         -         -      -  -
  sram               0         -    179    2923.0      0       0.0         -         -         -         -      -  -
  partition        115     0.087    285    4653.9      0       0.0     0.778     0.778    -0.000     0.836      2  prof_rd_data[18]
  host_fe            0         -      0       0.0      0       0.0         -         -         -         -      -  -
  rest            1524     0.083    146    2384.1      0       0.0     0.759     1.001     0.243     0.285      0  u_front/pass_read_reg/D
  hold cells: 762, 12435.9 um2; 179 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 0, 0.0 um2

Top, functional mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            3410     0.058    128    2090.2      0       0.0     1.329     1.585     0.256     0.154      0  u_config/lost_count_q[1]_reg/SCD
  reset           1562     0.083      0       0.0      0       0.0     0.925     1.043     0.119     0.131      0  u_clocks/u_host_reset_sync/sync_stage2_q_reg/D
  crossing        1219     0.092     20     326.6      0       0.0     0.547     0.770     0.223     0.246      0  u_timebase/time_gray_q[6]_reg/D
  sram             269     0.047    129    2106.5      0       0.0     1.329     1.155    -0.174     0.228      0  u_peer_ram/u_macro/A_DIN[27]
  partition        216     1.046      0       0.0      0       0.0     1.346     0.804    -0.542     0.164      0  u_corr2/hyp_phase_step[11]
  host_fe           95     0.190    121    1975.9      0       0.0     0.914     0.872    -0.042     0.198      0  host_out_data[15]
  rest            2056     0.073     34     555.2      0       0.0     1.288     1.504     0.216     0.214      0  u_host_link/in_write_core_q[0]_reg/D
  two-port SRAM write side: 86 endpoints, worst 0.066 ns at u_cap_ram0/u_macro/A_DIN[3]
  hold cells: 432, 7054.4 um2; 9 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 308, 5005.9 um2

Top, shift mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            3458     0.058    134    2188.2      0       0.0     1.464     1.735     0.270     0.154      0  u_config/lost_count_q[1]_reg/SCD
  reset           1562     0.083      0       0.0      0       0.0     1.557     1.742     0.185     0.131      0  u_clocks/u_host_reset_sync/sync_stage2_q_reg/D
  crossing        1219     0.092     20     326.6      0       0.0     1.328     1.633     0.305     0.246      0  u_timebase/time_gray_q[6]_reg/D
  sram               0         -    120    1959.6      0       0.0         -         -         -         -      -  -
  partition        216     1.046      0       0.0      0       0.0     1.481     0.954    -0.528     0.164      0  u_corr2/hyp_phase_step[11]
  host_fe           95     0.203    121    1975.9      0       0.0     1.546     1.492    -0.054     0.199      0  host_out_data[15]
  rest            2056     0.073     37     604.2      0       0.0     1.423     1.654     0.231     0.214      0  u_host_link/in_write_core_q[0]_reg/D
  hold cells: 432, 7054.4 um2; 120 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 308, 5005.9 um2


Release 1.0 build
-----------------

The same script ran in ``make signoff`` of release 1.0 (``runs/release-1.0.rst``),
on sign-off's export and fast-corner SPEF of that build, with the platform's
Liberty that the flow and sign-off read. Hold cells are the flow's
``hold<N>`` buffers charged to the class of the endpoint they feed, and
skew is capture minus launch on each class's worst path (ns). The
tables below this section are from the 9651207 build.

Partition, functional mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            1603     0.121    153    2498.4      0       0.0     0.762     0.867     0.104     0.133      0  u_lag_bank/g_cell[11].u_cell/acc_q[8]_reg/SCD
  reset             85     0.172      3      39.9      0       0.0     0.922     1.020     0.097     0.129      0  u_front/u_reset_sync/sync_stage2_q_reg/D
  crossing           0         -      0       0.0      0       0.0         -         -         -         -      -  -
  sram             280     0.060    192    3135.3      0       0.0     0.769     0.879     0.110     0.544      0  u_prof_ram0/u_macro/A_DIN[62]
  partition        117     0.088    281    4579.5      0       0.0     0.783     0.782    -0.002     0.837      2  prof_rd_data[11]
  host_fe            0         -      0       0.0      0       0.0         -         -         -         -      -  -
  rest            1522     0.079    134    2188.2      0       0.0     0.762     1.002     0.240     0.278      0  u_front/pass_read_reg/D
  hold cells: 763, 12441.3 um2; 23 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 0, 0.0 um2

Partition, shift mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            1611     0.121    155    2531.1      0       0.0     0.762     0.867     0.104     0.133      0  u_lag_bank/g_cell[11].u_cell/acc_q[8]_reg/SCD
  reset             85     0.172      3      39.9      0       0.0     0.922     1.020     0.097     0.129      0  u_front/u_reset_sync/sync_stage2_q_reg/D
  crossing           0         -      0       0.0      0       0.0         -         -         -         -      -  -
  sram               0         -    179    2923.0      0       0.0         -         -         -         -      -  -
  partition        117     0.088    281    4579.5      0       0.0     0.783     0.782    -0.002     0.837      2  prof_rd_data[11]
  host_fe            0         -      0       0.0      0       0.0         -         -         -         -      -  -
  rest            1522     0.079    145    2367.8      0       0.0     0.762     1.002     0.240     0.278      0  u_front/pass_read_reg/D
  hold cells: 763, 12441.3 um2; 179 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 0, 0.0 um2

Top, functional mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            3410     0.077     51     832.8      0       0.0     1.153     1.312     0.159     0.127      0  scan_lockup_20_14/D
  reset           1562     0.165      2      32.7      0       0.0     1.321     1.464     0.143     0.127      0  u_clocks/u_core_reset_sync/sync_stage2_q_reg/D
  crossing        1223     0.068     77    1257.4      0       0.0     0.500     0.937     0.437     0.426      0  u_capture/sample_count_q[1]_reg/D
  sram             269     0.061    254    4147.7      0       0.0     0.845     0.937     0.091     0.454      1  u_cap_ram0/u_macro/A_DIN[15]
  partition        216     1.128      0       0.0      0       0.0     1.190     0.656    -0.534     0.285      0  u_corr1/prof_rd_valid
  host_fe           95     0.172    117    1910.6      0       0.0     0.640     0.867     0.227     0.450      1  host_out_data[10]
  rest            2052     0.057    225    3674.2      0       0.0     0.917     1.314     0.397     0.346      0  u_config/rx_count_q[5]_reg/D
  two-port SRAM write side: 86 endpoints, worst 0.061 ns at u_cap_ram0/u_macro/A_DIN[15]
  hold cells: 726, 11855.3 um2; 7 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 11, 163.3 um2

Top, shift mode::

  class      endpoints  worst_ns   hold  hold_um2  delay delay_um2 launch_ns capture_ns   skew_ns   data_ns on_path  worst_endpoint
  scan            3458     0.077     58     947.1      0       0.0     1.264     1.435     0.171     0.127      0  scan_lockup_20_14/D
  reset           1562     0.165      2      32.7      0       0.0     1.432     1.587     0.155     0.127      0  u_clocks/u_core_reset_sync/sync_stage2_q_reg/D
  crossing        1223     0.068     77    1257.4      0       0.0     1.047     1.541     0.494     0.426      0  u_capture/sample_count_q[1]_reg/D
  sram               0         -    243    3968.1      0       0.0         -         -         -         -      -  -
  partition        216     1.128      0       0.0      0       0.0     1.300     0.778    -0.522     0.285      0  u_corr1/prof_rd_valid
  host_fe           95     0.195    117    1910.6      0       0.0     1.081     1.285     0.205     0.450      1  host_out_data[10]
  rest            2052     0.057    229    3739.5      0       0.0     1.028     1.436     0.409     0.346      0  u_config/rx_count_q[5]_reg/D
  hold cells: 726, 11855.3 um2; 243 charged through an endpoint without a hold check in this mode
  delay cells in the clock network: 11, 163.3 um2

Hold is met in every class at both levels and in both modes. The top's
partition ports need no hold cells (worst +1.128 ns), because the spine
registers sit within 300 um of the partition pins on the same trunk. Its
SRAM inputs take the most cells (254, 4,148 um2 in functional mode), with
the capture SRAMs' write side worst at +0.061 ns, and the crossings' local
paths 77. In the partition the SRAM data inputs are the tightest class
(+0.060 ns at ``u_prof_ram0`` ``A_DIN[62]``) and the partition ports take
the most cells (281, 4,580 um2), for the top's early registers that the
port budgets allow. What closed each class is as described for the
9651207 build below: the clock structure for the top's partition ports,
buffers for the SRAM and port inputs.

Classes
-------

An endpoint goes to the first class in this order that fits its pin or the
start of its worst hold path. A hold cell (``hold<N>``, as hold repair names
them) is charged to the timed endpoint with the least slack among those it
feeds. A cell whose endpoints have no hold check in the mode is charged by
the pin alone, which is how SRAM inputs get cells in shift mode.

===========================  ===================================================================  ========
Class                        Endpoints                                                            Levels
===========================  ===================================================================  ========
scan chains, lockup latches  ``SCD`` pins, lockup latches, ``scan_in`` and ``scan_out`` paths     both
reset                        reset synchronizer registers, removal checks fed by them or a reset  both
                             port
crossings, synchronizers     synchronizer first stages, registers of the ``[[crossing]]`` lists   top
SRAM inputs                  pins of the SRAM macros, with the two-port write side listed apart   both
partition ports              ``u_corr*`` pins at the top, and in the partition its data inputs'   both
                             registers and its outputs
host and front-end ports     paths from or to ``host_*`` and ``fe_*``                             top
rest                         everything else                                                      both
===========================  ===================================================================  ========

The crossing paths themselves carry ``set_false_path -hold``, so the
crossing class holds only the local paths into synchronizer stages and
crossing registers. Every SRAM is disabled in scan mode, and its inputs have
no hold check there.

In the tables, launch and capture are the clock arrivals of the class's
worst path at its start and end (for a port, at the reference pin of its
delay), in ns. Skew is capture minus launch, so a positive skew costs hold
margin, and data is the arrival minus launch. "On path" counts the hold cells
on that worst path.

Partition ``prp_corr``
----------------------

Functional mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       1,605      +0.120  147    2400.5  0.745   0.883    0.138   0.138  0
reset                             87         +0.167  4      65.3    0.881   1.000    0.119   0.125  0
SRAM inputs                       280        -0.001  235    3837.5  0.746   0.882    0.136   0.441  0
partition ports                   121        +0.030  269    4392.7  0.757   0.765    0.008   0.788  2
rest                              1,520      +0.139  191    3119.0  0.741   0.862    0.121   0.122  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

Shift mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       1,613      +0.102  155    2531.1  0.749   0.765    0.016   0.868  1
reset                             87         +0.167  4      65.3    0.881   1.000    0.119   0.125  0
SRAM inputs                       0          (none)  204    3331.2
partition ports                   121        +0.030  269    4392.7  0.757   0.765    0.008   0.788  2
rest                              1,520      +0.139  214    3494.5  0.741   0.862    0.121   0.122  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

The partition holds 846 hold cells (13,814.8 um2) and no other delay cell.
Its ports took the most. The input budgets allow the top's register to be
0.6 ns early, the flow repairs port registers with 0.2 ns more
(``flow/port_hold.tcl``), and an output must hold 0.7 ns past the mean
arrival, so each port path needs close to 0.8 ns of delay. The worst port
path shows it, with two ``sg13g2_dlygate4sd3_1`` cells after the
``prof_rd_data[0]`` register::

     0.2466    1.1298 v hold4036/X (sg13g2_dlygate4sd3_1)
     0.3365    1.5356 v hold4037/X (sg13g2_dlygate4sd3_1)
     0.7000    1.5147   output external delay
     0.0297   slack (MET)

The profile SRAM inputs were closed by buffers against the clock structure.
Each SRAM clock pin hangs on the leaf of its output registers
(``flow/sram_clocks.tcl``), which on the worst path is 0.136 ns later than
the leaf of the register that drives the input, and the macro's own hold
time is 0.34 ns at this corner. The worst input, ``u_prof_ram1``
``A_DIN[32]``, has no hold cell and misses by 0.6 ps with the kit's Liberty
(see below). Scan, reset and the rest were closed by placement. Their worst paths run from a flop straight into a
neighbour (chains are stitched by location), the clock-to-output delay
(0.12 to 0.14 ns) just covers the skew between two leaves, and the hold
cells of these classes sit on the paths with larger skew. The one lockup
latch joins the chain between the ungated front end and the gated tree. In
shift mode the worst scan path is ``scan_out[1]`` against its -0.7 ns output
budget, closed by a hold cell.

Top ``prp``
-----------

Functional mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       3,406      +0.072  76     1241.0  1.271   1.509    0.238   0.137  0
reset                             1,562      +0.161  0      0.0     0.585   0.674    0.089   0.120  0
crossings, synchronizers          1,205      +0.112  7      114.3   0.572   0.667    0.095   0.131  0
SRAM inputs                       269        +0.033  184    3004.6  1.284   1.383    0.099   0.331  0
partition ports                   216        +1.043  0      0.0     1.308   0.822    -0.486  0.164  0
host and front-end ports          99         +0.160  119    1943.2  0.578   0.572    -0.006  0.203  0
rest                              2,062      +0.055  28     457.2   1.320   1.660    0.339   0.299  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

The two-port SRAMs' write side (port A on ``clk_smp``) has 86 of the SRAM
endpoints, worst +0.068 ns at ``u_cap_ram1`` ``A_DIN[22]``.

Shift mode:

================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
Class                             Endpoints  Worst   Hold   Area    Launch  Capture  Skew    Data   On path
                                             (ns)    cells  (um2)
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======
scan chains, lockup latches       3,454      +0.072  78     1273.7  1.365   1.614    0.249   0.137  0
reset                             1,562      +0.161  0      0.0     1.472   1.666    0.194   0.120  0
crossings, synchronizers          1,205      +0.112  7      114.3   1.459   1.659    0.200   0.131  0
SRAM inputs                       0          (none)  176    2874.0
partition ports                   216        +1.043  0      0.0     1.402   0.927    -0.475  0.164  0
host and front-end ports          100        +0.151  120    1959.6  1.465   1.468    0.003   0.203  0
rest                              2,061      +0.055  33     538.9   1.415   1.765    0.350   0.299  0
================================  =========  ======  =====  ======  ======  =======  ======  =====  =======

The top holds 414 hold cells (6,760.5 um2). Its 16 other delay cells
(``sg13g2_dlygate4sd1_1``, 232.2 um2) are on the clock, in the scan legs of
the sample and host root multiplexers (``flow/prp/shift_hold.tcl``).

The partition ports were closed by the clock structure and by the
partition's own hold cells. ``flow/prp/post_cts.tcl`` delays the top's
early leaves to the partitions' register arrival, so the registers that
drive a partition clock about 0.49 ns after its pin, and the partition's
view carries its input paths, hold cells included, as a negative hold time
at the pin::

     0.0125    0.8218 ^ u_corr1/clk_core (prp_corr)
    -0.3879    0.4285   library hold time
     1.0428   slack (MET)

The SRAM inputs were closed by buffers, 184 cells, as in the partition. The
worst, ``u_cap_ram1`` ``B_ADDR[8]``, has no hold cell but a wire buffer on
the long address net from replay, and its 0.301 ns macro hold time is the
largest term of the path. The host and front-end ports were closed by
buffers (119 cells), since their minimum input and output delays are 0 ns
against the mean clock arrival. Scan, reset, crossings and the rest were
closed by the clock structure and placement with few cells. The worst scan
path runs between two neighbours under the replay clock gate, where 0.238 ns
of skew between two leaves is covered by 0.132 ns of clock reconvergence
credit, the flop's negative hold time and its clock-to-output delay. The
rest's worst path sees the most skew, 0.339 ns from the first-path branch to
the report unit's delayed leaf, and the clock-to-output delay with four gates
of logic (0.30 ns) covers it. The 38 lockup latches are where chains pass
between branches of different latency, and in shift mode the delayed scan
legs bring the sample and host trees to the core tree, so the shift-mode
figures follow the functional ones within 0.01 ns.

Cross-checks
------------

The flow times with the kit's standard-cell Liberty (revision 0.1.4), and
sign-off with the copy in the OpenROAD flow's platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, 0.1.3), whose tables differ. With
``HOLD_CELL_LIB`` pointed at the platform's copy, the script's worst class
gives sign-off's own hold figure in every level and mode:

=================  ================  =====================  ========================
Level, mode        Kit Liberty (ns)  Platform Liberty (ns)  Sign-off ``hold_slack``
=================  ================  =====================  ========================
prp_corr, func     -0.001 (SRAM)     +0.018 (SRAM)          +0.018116
prp_corr, shift    +0.030 (ports)    +0.032 (ports)         +0.031744
prp, func          +0.033 (SRAM)     +0.050 (SRAM)          +0.04962
prp, shift         +0.055 (rest)     +0.090 (scan)          +0.090148
=================  ================  =====================  ========================

On the flow's own ``6_final.odb`` of the top, the script stopped::

  hold_closure parasitics: 3591 unannotated and 32 partly annotated drivers, 324 loaded nets without full parasitics
  FAIL 324 loaded nets have no or partial parasitics in build/signoff/prp/parasitics/fast_1p32V_m40C.spef

These are clock nets that the tree builder named under a kept module with an
escaped slash (``clknet_3_5__leaf_u_host_link/in_row_clk[5]``). Sign-off's
export takes the escapes out before it extracts, so the script reads that
export by default. The partition's ``6_final.odb`` annotates fully.

Open
----

- With the kit's Liberty, the partition's ``u_prof_ram1`` ``A_DIN[32]`` is
  0.6 ps short of hold in the functional mode, where sign-off passes it with
  +0.018 ns. The flow's repair therefore works on tables that sign-off does
  not use, and the two figures can disagree near zero.
- Only the fast corner was analysed, and the partitions appear at the top
  only through their fast view.
- A synchronizer's first stage has no hold check on ``D``, so the crossing
  rows say nothing about the crossing paths themselves.
- A cell that feeds endpoints of several classes counts once, for the
  endpoint with the least slack (12 to 204 cells a run had no timed
  endpoint and were charged by pin). The partition-port count of the
  partition moves between 111 and 121 with the Liberty, because it rests on
  where each endpoint's worst path starts.

The script's refusals are tested by ``make hold-closure-test``
(``tests/hold_closure/run.sh``): a missing SPEF, a root clock gate held
closed by case analysis, a virtual clock, one port net's parasitics removed,
the reset synchronizer renamed and a misspelt crossing each make it fail,
and the unchanged partition passes.
