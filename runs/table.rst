Runs
====

One row a run, newest last. Slack is at the slow corner in ns, with ideal
clocks before the tree. Area is standard-cell area in um2 without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first placement, LAGS 32
     - 6700289
     - prp_corr
     - detailed placement
     - +0.146
     - 0
     - not met (no tree)
     - not run
     - not run
     - 303,035 (synthesis, scan flops counted)
     - ``prp_corr-place-lags32.rst``
   * - first placement, LAGS 32
     - 6700289
     - prp
     - detailed placement
     - +0.006 (clk_core)
     - 0
     - not met (no tree)
     - not run
     - not run
     - 338,106 (synthesis, scan flops counted)
     - ``prp_corr-place-lags32.rst``
   * - placement, LAGS 24
     - 4b94967
     - prp_corr
     - detailed placement
     - -0.05
     - -0.26
     - not met (no tree)
     - not run
     - not run
     - 266,960 (18,698 cells)
     - ``prp_corr-place-lags24.rst``
   * - tree, 200 um buffer distance
     - 5d0b82f
     - prp_corr
     - clock tree
     - -0.027
     - -0.027
     - +0.060 (fast)
     - not run
     - not run
     - 286,430
     - ``prp_corr-cts-tree.rst``
   * - first route
     - e09ac16
     - prp_corr
     - GDS, views, sign-off
     - +0.473
     - 0
     - -0.146 (fast, ports)
     - 0
     - 0 (router and kit deck)
     - not kept
     - ``prp_corr-route-first.rst``
   * - tree on partition views
     - 67f0dfe
     - prp
     - clock tree
     - +0.025
     - 0
     - +0.051 (fast)
     - not run
     - not run
     - not kept
     - ``prp-cts-balance.rst``
   * - route with the sign-off fixes
     - c83110f
     - prp_corr
     - GDS, views, sign-off
     - +0.310
     - 0
     - -0.258 (fast, shift, scan_out)
     - 0
     - 0 (router and kit deck)
     - 294,876 (20,065 cells)
     - ``prp_corr-route-fixes.rst``
   * - global route on routed views
     - c83110f
     - prp
     - global route (failed)
     - not kept
     - not kept
     - not kept
     - 143 edges
     - not run
     - not kept
     - ``prp-grt-overflow.rst``
   * - capture SRAMs on both sides of the band
     - 2c819e9
     - prp
     - global route
     - +0.05
     - 0
     - not kept
     - 0
     - not run
     - not kept
     - ``prp-grt-capture-srams.rst``
   * - ECO after routing, sign-off
     - 5db1be1
     - prp_corr
     - GDS, views, sign-off (PASS)
     - +0.098
     - 0
     - +0.028 (fast)
     - 0
     - 0 (router and kit deck)
     - 296,437
     - ``prp_corr-eco.rst``
   * - first route
     - 5db1be1
     - prp
     - GDS, sign-off (stopped after LVS)
     - -0.119
     - -0.329
     - met
     - 0
     - not reached
     - not kept
     - ``prp-route-first.rst``
   * - route with grid, buffer and ECO fixes
     - 2f5af36
     - prp
     - GDS, sign-off (electrical pending)
     - met
     - 0
     - met
     - 0
     - LVS and router clean
     - not kept
     - ``prp-route-signoff.rst``
   * - ECO buffering input ports
     - c9f3822
     - prp_corr
     - GDS, sign-off (stopped)
     - -0.100
     - -0.399
     - not reached
     - 0
     - not reached
     - not kept
     - ``prp-route-signoff.rst``
   * - rebuild with input buffers, sign-off
     - 9651207
     - prp_corr
     - GDS, views, sign-off (PASS)
     - +0.015
     - 0
     - +0.018 (fast)
     - 0
     - 0 (router and kit deck)
     - 297,700
     - ``prp-route-signoff.rst``
   * - rebuild with input buffers, sign-off
     - 9651207
     - prp
     - GDS, sign-off (OPEN)
     - -0.030
     - -0.030
     - +0.050 (fast)
     - 0
     - 0 (router and kit deck)
     - 422,190
     - ``prp-route-signoff.rst``
   * - wake gates, clock tree (partition build unchanged)
     - 85320ce
     - prp
     - clock tree
     - +0.008 (estimate)
     - 0
     - not judged
     - not run
     - not run
     - not kept
     - ``prp-wake-gates.rst``
   * - release 1.0, make signoff from an empty build
     - e7ec9f0
     - prp_corr
     - GDS, views, sign-off (PASS)
     - +0.117
     - 0
     - +0.060 (fast)
     - 0
     - 0 (router and kit deck)
     - 296,346
     - ``release-1.0.rst``
   * - release 1.0, make signoff from an empty build
     - e7ec9f0, 50098fe from the routed ECO on
     - prp
     - GDS, sign-off (FAIL: clocks, electrical, record)
     - +0.013
     - 0
     - +0.057 (fast)
     - 0
     - 0 (router and kit deck)
     - 431,341
     - ``release-1.0.rst``
   * - clock estimate against the routed top (probe)
     - 50098fe build
     - prp
     - routed release 1.0 database
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``prp-clock-estimate.rst``
   * - release 1.1, make signoff from an empty build
     - 0155cef
     - prp_corr
     - GDS, sign-off (PASS)
     - +0.027
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router and kit deck)
     - 296,304
     - ``release-1.1.rst``
   * - release 1.1, make signoff from an empty build
     - 0155cef
     - prp
     - GDS, sign-off (FAIL: slack, -0.032 on one path)
     - -0.032
     - -0.032
     - +0.047 (fast)
     - 0
     - 0 (router and kit deck)
     - 434,133
     - ``release-1.1.rst``
   * - release 1.1, make signoff again on the same build with the setup round
     - 41f35a1
     - prp
     - GDS, views, sign-off (PASS)
     - +0.143
     - 0
     - +0.047 (fast)
     - 0
     - 0 (router and kit deck)
     - 434,142
     - ``release-1.1.rst``
   * - release 1.2, first make signoff from an empty build
     - 86d705a
     - prp_corr
     - GDS, sign-off (PASS)
     - +0.101
     - 0
     - +0.048 (fast)
     - 0
     - 0 (router and kit deck)
     - 290,395
     - ``release-1.2.rst``
   * - release 1.2, first make signoff from an empty build
     - 86d705a
     - prp
     - GDS, sign-off (FAIL: electrical, one SRAM output 64.39 fF against 64)
     - +0.130
     - 0
     - +0.056 (fast)
     - 0
     - 0 (router and kit deck)
     - 410,757
     - ``release-1.2.rst``
   * - release 1.2, second make signoff from an empty build (stopped)
     - 7111c1e
     - prp_corr, prp
     - partition sign-off (PASS); top stopped at its final stage
     - not recorded for the top
     - not recorded
     - not recorded
     - not recorded
     - not run at the top
     - not recorded
     - ``release-1.2.rst``
   * - release 1.2, make signoff and make handoff from an empty build
     - 3bbc799
     - prp_corr
     - GDS, views, sign-off (PASS)
     - +0.101
     - 0
     - +0.048 (fast)
     - 0
     - 0 (router and kit deck)
     - 290,395
     - ``release-1.2.rst``
   * - release 1.2, make signoff and make handoff from an empty build
     - 3bbc799
     - prp
     - GDS, views, sign-off (PASS)
     - +0.153
     - 0
     - +0.054 (fast)
     - 0
     - 0 (router and kit deck)
     - 410,826
     - ``release-1.2.rst``
   * - SRAM write clocks moved up their branch after the window balance (development)
     - 1132ef4 with the change, release 1.2 build from the top's tree
     - prp
     - GDS, sign-off electrical, slack and clocks (PASS)
     - +0.119
     - 0
     - +0.052 (fast)
     - not recorded
     - not run
     - 410,546
     - ``prp-sram-clock-advance.rst``
   * - SRAM write clocks moved up their branch before the window balance (development)
     - 1132ef4 with the change, release 1.2 build from the top's tree
     - prp
     - routed ECO (stopped: RSZ-0074)
     - -0.187 before the routed ECO
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - ``prp-sram-clock-advance.rst``
   * - pin plan before the pin row fix, placed again (development)
     - 103bf26, release 1.2 build from synthesis, 4 threads
     - prp_corr
     - detailed placement
     - -0.80
     - -31.03
     - not met (no tree)
     - not run
     - not run
     - 266,515
     - ``prp_corr-pin-rows.rst``
   * - pin rows with every port named, prof_rd_data_valid placed once
     - ce99f1c, release 1.2 build from synthesis, 4 threads
     - prp_corr
     - detailed placement
     - -0.89
     - -40.97
     - not met (no tree)
     - not run
     - not run
     - 266,465
     - ``prp_corr-pin-rows.rst``
   * - free-branch fences, rebuilt core free tree, partition root gate beside its pin
     - af3d42b, release 1.2 build from the partition's floorplan, 8 threads
     - prp
     - routed ECO, round 1
     - -0.670
     - not read
     - +0.042 (fast)
     - not read
     - not run
     - not read
     - ``prp-idle-margin.rst``
   * - core free registers of the host link in the host fence, clustered free tree
     - f370170, development build from the top's floorplan, 8 threads
     - prp
     - GDS, sign-off electrical, slack and clocks
     - +0.068
     - 0.0
     - +0.057 (fast)
     - not read
     - not run
     - not read
     - ``prp-idle-margin.rst``
   * - release 1.3, clean run from empty
     - 55443bd, 8 threads
     - prp_corr
     - sign-off PASS
     - +0.240
     - 0.0
     - +0.062 (fast)
     - not read
     - clean
     - 290,495
     - ``release-1.3.rst``
   * - release 1.3, clean run from empty
     - 55443bd, 8 threads
     - prp
     - sign-off PASS
     - +0.035
     - 0.0
     - +0.053 (fast)
     - not read
     - clean
     - 412,970
     - ``release-1.3.rst``
   * - fitted wire values and routed ECO on global-route estimates, development
     - a9efb86 (flow of 2e586be), 8 threads
     - prp_corr
     - sign-off PASS
     - +0.363
     - 0.0
     - +0.066 (fast)
     - not read
     - clean
     - 290,642
     - ``prp-rc-correlation.rst``
   * - fitted wire values, free gate in its fence, setup round to 0.25 ns, development
     - d6024a5, 8 threads
     - prp
     - every sign-off check passed but ``record`` (figures against release 1.3's record)
     - +0.210
     - 0.0
     - +0.055 (fast)
     - not read
     - clean
     - 413,859
     - ``prp-rc-correlation.rst``
   * - configuration decode fenced beside the host link
     - d6024a5 with flow/prp/post_pdn.tcl extended, 8 threads
     - prp
     - routed ECO, stopped on a crash of ``repair_timing``
     - -0.451 (global route)
     - not read
     - not read
     - not read
     - not run
     - not read
     - ``prp-rc-correlation.rst``
   * - top RTL repairs, first run
     - 4a8470e (partition of a624325), 8 threads
     - prp
     - global route, stopped on GRT-0116
     - -0.594 (global route)
     - -8.9
     - not read
     - overflow along the band's north edge after repair
     - not run
     - not read
     - ``prp-rtl-repairs.rst``
   * - LOST push registered, development
     - 364c69f (partition of a624325), 8 threads
     - prp
     - sign-off: ``bench`` and ``gatesim`` failed on the bench of 364c69f, ``drc`` stopped
     - +0.077
     - 0.0
     - +0.059 (fast)
     - not read
     - stopped
     - 429,581
     - ``prp-rtl-repairs.rst``
   * - release 1.4
     - 0ed2ec4, 8 threads
     - prp_corr
     - sign-off PASS
     - +0.363
     - 0.0
     - +0.066 (fast)
     - not read
     - clean
     - 290,641
     - ``release-1.4.rst``
   * - release 1.4
     - 0ed2ec4, 8 threads
     - prp
     - sign-off PASS; own four-state check failed (Icarus could not read the RTL)
     - +0.077
     - 0.0
     - +0.059 (fast)
     - not read
     - clean
     - 429,581
     - ``release-1.4.rst``
   * - top flow on the RTL of 23a4349, layout comparison
     - 680c3f9 (partition copied from release 1.4's build), 8 threads
     - prp
     - GDS; sign-off not run
     - not read (same DEF as release 1.4)
     - not read
     - not read
     - 0
     - not run
     - 429,581 (same DEF)
     - ``prp-rtl-repairs.rst``
   * - release 1.4.1
     - 9c404bd, 8 threads
     - prp_corr
     - sign-off PASS
     - +0.363
     - 0.0
     - +0.066 (fast)
     - not read
     - clean
     - 290,641
     - ``release-1.4.1.rst``
   * - release 1.4.1
     - 9c404bd, 8 threads
     - prp
     - sign-off PASS; every own check passed
     - +0.077
     - 0.0
     - +0.059 (fast)
     - not read
     - clean
     - 429,581
     - ``release-1.4.1.rst``
   * - antenna diodes at every input, ECO fallback
     - b617321, 8 threads
     - prp_corr
     - sign-off PASS; GDS antenna check passed
     - +0.256
     - 0.0
     - +0.066 (fast)
     - 0
     - clean
     - 294,591
     - ``prp-antenna-gds.rst``
   * - antenna diodes at every input, ECO fallback
     - b617321, 8 threads
     - prp
     - sign-off PASS; GDS antenna check failed on one net (203.2 against 200)
     - +0.121
     - 0.0
     - +0.057 (fast)
     - 0
     - clean
     - 436,884
     - ``prp-antenna-gds.rst``
   * - antenna margin after detailed routing, release run
     - f390013, 8 threads
     - prp_corr
     - sign-off PASS; GDS antenna check passed
     - +0.225
     - 0.0
     - +0.065 (fast)
     - 0
     - clean
     - 294,675
     - ``prp-antenna-margin.rst``
   * - antenna margin after detailed routing, release run
     - f390013, 8 threads
     - prp
     - sign-off FAIL (setup, one open net from the setup round); GDS antenna check passed
     - -0.179
     - -0.785
     - +0.049 (fast)
     - 0
     - clean
     - 437,604
     - ``prp-antenna-margin.rst``
   * - setup round dropped when worse, top rebuilt from its setup stage
     - 22e1f8f, 8 threads
     - prp
     - sign-off FAIL (one slew miss, 0.6002 against 0.5952 ns); GDS antenna check passed
     - +0.043
     - 0.0
     - +0.049 (fast)
     - 0
     - clean
     - 437,492
     - ``prp-antenna-margin.rst``
   * - electrical-only round in place of the dropped one, top rebuilt from its setup stage
     - 371d741, 8 threads
     - prp
     - final stage; sign-off not run
     - -0.139 (flow's extraction)
     - not read
     - +0.044 (flow's extraction, fast)
     - 0
     - not run
     - not read
     - ``prp-antenna-margin.rst``
