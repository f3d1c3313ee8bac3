Top: routed with the grid, buffer and ECO fixes, and signed off but for two items
================================================================================

The top was rebuilt from its floorplan with the fixes of ``prp-route-first``
(flow at 2f5af36, on the partition's views of the same commit, which leave
``scan_mode`` free and disable the scan-mode reset bypass arc). The ECO read
-2.284 ns of setup at ``u_corr2/rst_core_n`` on the views of the commit
before, whose bypass arc the views' false path had not removed, and could
not repair it. The views were written again with the arc disabled before
sign-off, which reads them.

Whole sign-off, ``signoff run signoff/prp.toml -j 10 --record``::

  FAIL  electrical   16 of 19 items passed, 103 s
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_host_link/in_word[3]_reg/Q 313.4 fF (at most 300), ...
        fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
  PASS  slack        42 of 42 items passed, 103 s
  PASS  grid         7 of 7 items passed, 60 s
  PASS  lvs          13 of 13 items passed, 969 s

=====================================  ======================  ======================
Item                                   first route (5db1be1)   this run (2f5af36)
=====================================  ======================  ======================
grid, LVS opens                        3 pieces a supply       pass
slew and fanout                        63 and 5 pins over      pass
capacitance, slow corner               3 pins over             4 pins over (313 fF)
setup, slow corner                     -0.119 ns               met
unconstrained shift end points         16                      0
port buffers                           not reached             16 scan_in ports
=====================================  ======================  ======================

Own checks on this database (``make checks CHECK_STAGE=6_final``):
``clk_core`` flat insertion 3.204 to 3.874 ns and skew 0.670 ns at the slow
corner, ``clk_smp`` 0.318 ns and ``clk_host`` 0.055 ns of skew, hold
buffers 1.58% of standard-cell area, outline and channels pass, idle power
of the top level alone 44.9% of full load (fails, pending).

Flat timing of both levels' final netlists and SPEF first reported hold
misses inside the partitions at their SRAM data inputs (-0.218 ns at the
fast corner). The script read each SPEF once for each corner, which left
90,501 drivers without parasitics; read once for both corners, 9,743 remain,
all outputs with no load, and flat timing meets setup and hold in both
modes at both corners.

The two electrical items come from ports under case analysis, which
placement does not buffer, and from repair at nominal capacitance where
sign-off reads 12% more at the slow corner. The ECO buffers such input
ports and repairs with a 15% margin from c9f3822; that rerun is recorded
separately.

Rebuild with the input buffers (9651207)
----------------------------------------

The first version of the input-buffer fix (c9f3822) counted hold delay
cells as logic, buffered 61 of the partition's inputs a second time, and
the partition then missed setup by 0.100 ns at sign-off. With delay cells
counted as buffers it buffered one partition input and 19 top inputs. Both
levels were rebuilt from the ECO on (flow at 9651207). The partition passed
sign-off again (setup +0.015 ns, hold +0.018 ns).

The top's sign-off fixed the port buffers, but left one flop output at
319.5 fF and found one path 0.030 ns short of setup::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_host_link/in_word[3]_reg/Q 319.5 fF (at most 300)
  fail setup/func/slow_1p08V_125C: -0.02973 ns (at least 0), u_host_link/out_words_q[483]_reg/Q to u_host_link/host_out_data[3]_reg/D; 1 of 7298 endpoints miss

The ECO repairs electrical rules on placement parasitics and setup on the
extracted ones (it read +0.082 ns after repair), and the level is then
routed again in full, which moved both by a little. Both items are listed
in ``signoff/pending``; a second ECO round on the routed top did not fit in
the session. The own checks on this build pass (clock insertion and skew,
hold buffers 1.60%, outline, flat timing in both modes, scan shift through
24 chains) except the top's idle power (46.3%).

The whole run on this build ended::

  SIGNOFF OPEN prp (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

with DRC clean after 61 minutes, hold +0.050 ns and 108.3 mW.
