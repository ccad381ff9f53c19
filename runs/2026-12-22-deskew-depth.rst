Deskew depth at the first synthesis
===================================

The partition was synthesized at the slow corner with three values of ``DESKEW_DEPTH`` and the same
script, constraints and RTL otherwise (the synthesis script of ``tools/``, keeping every register).

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - cells
     - cell area (um2)
     - off 24,000
   * - 3
     - 21,251
     - 5,130.6
     - -2,749
   * - 4 (planned)
     - 21,945
     - 5,271.8
     - -2,055
   * - 7
     - 23,669
     - 5,657.6
     - -331
   * - 8
     - 24,396
     - 5,806.8
     - +396

Each entry costs about 613 cells (18 lanes of 16 flops, their clock gates and a wider read
multiplexer). Depth 7 comes nearest the planned 24,000 cells, so it is now the value in
``d2drx_pkg``. It absorbs up to six cycles of port-wide lane skew, and neither throughput nor latency
changes, since the latest lane is read out one cycle after it is written at any depth.

The count above is the synthesized netlist, before the scan swap, the clock tree and hold repair. The
routed partition at depth 4 held 28,995 instances (route stage of the same day), so the placed
count runs about 30% over the synthesized one. The planned size of the partition as placed is
therefore corrected to about 31,000 cells at depth 7; the specification's limit on cells (48,000) is
unaffected.
