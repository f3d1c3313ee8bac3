// Shared sizes of the positioning reference processor
package prp_pkg;

  // Lags per partition per pass (24 to 40 allowed)
  localparam int LAGS = 24;

  localparam int WINDOW_LAGS = 64;
  localparam int PASS_SAMPLES = 2048;
  localparam int PEERS_MAX = 8;
  localparam int PARTITIONS = 4;

  // Scan chains: four per partition, then the top's own
  localparam int CORR_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = PARTITIONS * CORR_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
