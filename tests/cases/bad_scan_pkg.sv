// Chain counts of the bad scan cases
package hkc_pkg;
  localparam int SCAN_CORE_CHAINS = 1;
  localparam int SCAN_RING_CHAINS = 1;
  localparam int SCAN_TOP_CORE_CHAINS = 2;
  localparam int SCAN_TOP_RING_CHAINS = 1;
endpackage
