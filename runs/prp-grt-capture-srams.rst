Top global routing: capture SRAMs out from under the pin row
============================================================

The overflow of the top's first global route (``prp-grt-overflow``) sat in
a 100 um square below the pin row of ``u_corr1``, and the congestion report
gave those tiles a horizontal capacity of zero::

  violation type: Horizontal congestion
        srcs: net:prof_rd_data\[43\] net:prof_rd_data\[45\] ...
        comment: capacity:0 usage:4 overflow:4
        bbox = (1375.2000, 1252.8000) - (1382.4000, 1260.0000) on Layer -

The macros of that placement showed why. The two capture SRAMs stood side by
side along the band's north side from the west edge, 1,376 um long, so the
east one ended at x = 1,385.9 um, flush with the partition's lower edge,
while ``u_corr1``'s pins run from x = 1,356 to 1,474 um. The last 30 um of the
row, where the readout data, ``pass_done`` and ``busy`` come out, had the
SRAM right under it and no track between the two. More capacity and the
diode offset could not help there.

Fix
---

The capture SRAMs now sit at the band's west end, one on each side (R0 at
the north side, MX at the south side), with their pins facing each other
across the band. The 27 front-end pins moved into the gap between them at a
1.68 um pitch. ``scripts/check_floorplan.tcl`` gained two items: the capture
SRAMs lie one on each side, and no SRAM lies within a halo of a partition's
pin row. On the old placement both fail::

  FAIL capture_sides: capture SRAMs on the band's sides: north north, plan one north and one south
  FAIL pin_rows_clear: SRAMs within 20.0 um of a partition's pin row: 1 {u_cap_ram1/u_macro under u_corr1}

and on the new one both pass.

Result
------

The top ran from the floorplan to global routing on the partition's views
of the route before (flow at the working tree after d7d418c, 6 threads):

=================================  ================  ==================
Item                               Before            After
=================================  ================  ==================
overflow (edges)                   143               0
Metal2 / Metal3 usage              36.3% / 40.7%     39.9% / 40.3%
worst setup slack at global route  not reached       +0.05 ns
utilization                        51.9%             51.9%
=================================  ================  ==================

Not checked in this run: detailed routing, hold and the shift mode, which
follow in the top's full run on the new partition views.
