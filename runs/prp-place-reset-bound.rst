Top: the rst_core_n bound against the partition's view
======================================================

At the first placement the top's path-delay group stood at -1.54 ns. The
path ran from the port ``rst_core_n`` to each partition's ``rst_core_n``
pin, under ``set_max_delay 2.5 -ignore_clock_latency`` in ``prp_func.sdc``.
The partition's view gave that pin a setup arc of 3.39 ns, which the bound
counts in full.

Cause
-----

The views were written from ``prp_corr_views.sdc``, which left
``scan_mode`` free so that one view would serve both of the top's modes.
With ``scan_mode`` free the timer also follows the scan-mode reset bypass,
from the pin through the bypass multiplexer to the reset pin of every flop,
and the view's setup arc is that fan-out. In the functional mode the pin
reaches only the two flops of the reset synchronizer, which the partition
bounds to 1.5 ns itself.

Fix
---

``prp_corr_views.sdc`` now holds ``scan_mode`` at 0, with the reason
written next to it. ``scan_en`` stays free, so the view still has the scan
data arcs for the top's shift mode. The bypass is timed at the partition
level, in shift mode, against the 20 ns budget of ``prp_corr_shift.sdc``.
The 2.5 ns bound at the top is unchanged.

Result
------

With views written this way from the partition's tree, the same path at the
top's tree step reads::

  Startpoint: rst_core_n (input port)
  Endpoint: u_corr3 (rising edge-triggered flip-flop clocked by clk_core)
              1.192   data arrival time
     2.500    2.500   max_delay
     1.019    3.519   library setup time
              2.327   slack (MET)

=================================  =========  =========
rst_core_n to u_corr*/rst_core_n   before     after
=================================  =========  =========
setup arc in the view (ns)         3.39       -1.02
slack at the slow corner (ns)      -1.54      +2.33
=================================  =========  =========

Not yet checked: the top's shift mode on the final views, where the pin now
shows the functional arc instead of the bypass.
