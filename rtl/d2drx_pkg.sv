// Sizes shared by the spine and the partitions
package d2drx_pkg;

  // Seven entries absorb up to six cycles of port-wide lane skew. The depth was chosen at the first
  // synthesis to bring the partition nearest its planned cell count; throughput and latency do not
  // depend on it.
  localparam int DESKEW_DEPTH = 7;

endpackage
