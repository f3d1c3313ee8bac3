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
