Partition: timing ECO on the routed database, and sign-off
==========================================================

The routed partition of c83110f missed hold in three places at the fast
corner (-0.008 ns into the profile SRAMs' ``A_DIN``, -0.258 ns on
``scan_out[1]`` in shift mode, -0.043 ns from ``scan_in[0]``), while the
flow had repaired hold to 0.06 ns on its own estimates. The flow now has an
ECO stage after routing (``flow/eco_hold.tcl``, the ``eco`` stage in
``flow/flow.mk``). It extracts the routed database, repairs in one session
per mode, places only new and resized cells, routes the changed nets
globally again, and the flow's own route step then routes the level again
on those guides.

Attempts
--------

The first ECO routed in its own session. The detailed router read every
existing wire back as a net still to route (96,000 violations) and stopped
on wires that end in an extended point at an SRAM or port pin (DRT-1010).
With every signal wire taken off first it routed, but sign-off then found
8,777 minimum-area errors on Metal2 that the router had not reported,
because this session's routing differed from the flow's. The shift-mode
session also cost the functional mode 0.75 ns of setup, since it put hold
buffers on the descriptor inputs without seeing their functional slack::

  fail setup/func/slow_1p08V_125C: -0.48619 ns (at least 0), pass_start to u_front/pass_entry[1][19]_reg/D

The same run showed a loop through each ``scan_out`` port. The output
buffers that placement adds after stitching left the port's name on the
gate's side, so the netlist joined the gate and the buffer on one net::

  fail loop: 4 combinational loops not listed under [[allow]] what = "loop": (output_buffer_scan_out_0_), ...

Fixes: the port's name now stays on the buffer's output net; the ECO hands
its result to the flow's route step in a variant folder of its own; and the
functional session lists the nets on paths within 0.6 ns of setup, which
the shift session leaves alone.

Result
------

Whole sign-off of the partition, flow at 5db1be1 (``signoff run
signoff/prp_corr.toml -j 6 --record``)::

  figures: ... power_mw=21.806 period_ns=8.333 setup_slack_ns=0.097645 hold_slack_ns=0.027952 ...
  SIGNOFF PASS prp_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==================  ==================
Item                                   c83110f             5db1be1 with ECO
=====================================  ==================  ==================
setup, slow corner                     +0.310 ns           +0.098 ns
hold, fast corner, both modes          -0.258 ns           +0.028 ns
port buffers                           3 outputs unbuffered  met
routing, DRC, LVS, antenna             pass                pass
verdict                                FAIL (4 pending)    PASS
=====================================  ==================  ==================

The ECO's extraction then changed for the top (corner scaling of
capacitance, slew and fanout repair with the scan ports' constants
lifted), and the partition was rebuilt with it; that build has its own
sign-off row in the table.
