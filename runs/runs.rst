Runs
====

One row for each layout run that decided something. Timing is the flow's own at the slow corner
(setup) and the fast corner (hold), in ps, on ideal clocks at placement and propagated clocks after the
tree; overflow is global routing's count of gcell edges over capacity; DRC is the router's count.
Sign-off's own figures are in the records where it ran.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 8 10 8 8 6 14 20

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synthesis, depth 3, 4, 7, 8
     - rx_module
     - synthesis
     -
     -
     -
     -
     -
     - 21,251 / 21,945 / 23,669 / 24,396 cells
     - ``2026-12-22-deskew-depth.rst``
   * - depth 4, first layout
     - rx_module
     - route
     - +40.0
     - 0
     - +7.4
     - 0
     - 0
     - 28,995 instances
     - ``2026-12-22-deskew-depth.rst``
   * - depth 7, reset from the pin
     - rx_module
     - route
     - +44.2 (place -323.5)
     - 0 (place -51,561)
     - +7.7
     - 0
     - 0
     - 31,287 instances
     - ``2026-12-22-rx_module-reset-and-repair.rst``
   * - depth 7, reset registered
     - rx_module
     - route
     - +32.2 (place -126.5)
     - 0 (place -14,070)
     - +8.1
     - 0
     - 0
     - 31,030 instances
     - ``2026-12-22-rx_module-reset-and-repair.rst``
   * - setup repair at placement
     - rx_module
     - place
     - +28.0
     - 0
     - +1.1
     -
     -
     - 26,647 instances, 50.1%
     - ``2026-12-22-rx_module-reset-and-repair.rst``, picture ``2026-12-22-rx_module-place.png``
   * - clock leaves aimed at 70 ps slew (slow)
     - rx_module
     - route, sign-off timing
     - +38.6 (sign-off +42.4)
     - 0
     - +7.2 (sign-off +7.0)
     - 0
     - 0
     - 30,696 instances
     - ``2026-12-22-rx_module-signoff-timing.rst``
   * - top as found
     - d2drx
     - place, tree
     - +36.2 (place -154.3), tree +3.2
     - 0 (place -19,923)
     - -14.8, hold repair at its limit of 4,887 buffers
     -
     -
     - 24,251 placed, 29,326 after the tree
     - ``2026-12-22-top-place-fences.rst``, ``2026-12-22-top-clock-balance.rst``
   * - top with fences, clocks balanced, delay cells for hold
     - d2drx
     - place, tree
     - +24.7 (place -142.8), tree +3.5
     - 0 (place -8,850)
     - +10.2, 2,677 hold cells
     -
     -
     - 24,408 placed, 27,277 after the tree, 76.8%
     - ``2026-12-22-top-clock-balance.rst``, picture ``2026-12-22-top-place-fences.png``
   * - the same after the partition's views were rebuilt
     - d2drx
     - place, tree
     - +8.2 (place -213.2), tree -10.1
     - 0 (place -17,343), tree -24.3
     - +10.0, 1,901 hold cells
     -
     -
     - 24,073 placed, 26,231 after the tree, 76.7%
     - ``2026-12-22-top-clock-balance.rst``
   * - SRAM clock on its own ungated leaf
     - rx_module
     - sign-off
     - +40.9 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 28,584 placed cells, 52.8%
     - ``2026-12-22-rx_module-signoff-full.rst``
   * - top, hold repair on global routes as the partition's
     - d2drx
     - global route
     - +33.5 (before repair -2.2)
     - 0
     - +11.2 (before repair -8.1), 5,138 hold cells
     - 0
     -
     - about 31,200 cells
     - ``2026-12-22-top-route.rst``
   * - top, hold repair pads only ends that miss
     - d2drx
     - route, final
     - +44.1 (fresh session on the final database +33.1)
     - 0
     - +8.0 (fresh session +5.2), 402 hold cells
     - 0
     - 0
     - 26,436 cells, 76.8%
     - ``2026-12-22-top-route.rst``, picture ``2026-12-22-top-route.png``
   * - top, shift-mode hold ECO on the routed database
     - d2drx
     - eco
     - shift +1440.2
     - 0
     - shift -37.4 to +7.6, 76 delay cells
     - 0
     - 0
     - 26,512 cells
     - ``2026-12-22-signoff-both-levels.rst``
   * - clean rebuild, reset crossings mended, ECO margin 15 ps, mesh at a quarter bump pitch
     - d2drx
     - route, eco, final
     - +51.3 (sign-off +40.8)
     - 0
     - +8.0 (shift after ECO +15.1; sign-off +8.0)
     - 0
     - 0
     - 15,972 cells synthesized
     - ``2026-12-22-clean-rebuild-signoff.rst``, picture ``2026-12-22-top-final.png``
   * - clean rebuild, outline frozen
     - rx_module
     - route, final
     - +37.4 (sign-off +40.9)
     - 0
     - +8.6 (sign-off +8.3)
     - 0
     - 0
     - 23,588 cells synthesized, 52.8%
     - ``2026-12-22-clean-rebuild-signoff.rst``
   * - ECO timed as sign-off times it, margin 1 ps, test mux input on the port net (pre-change RTL)
     - d2drx
     - cts, route, eco
     - sign-off +101.3
     - 0
     - shift before ECO +3.6, nothing padded; sign-off shift +3.6
     - 0
     - 0
     - 15,972 cells synthesized
     - ``2026-12-23-eco-correlation.rst``
   * - link-up with dead lanes, SRAM clock leaf on the largest buffer
     - rx_module
     - route, eco
     - +43.8 (sign-off +45.4)
     - 0
     - +6.2 (shift after ECO +7.2; sign-off +7.2)
     - 0
     - 0
     - 23,728 cells synthesized, 53.4%
     - ``2026-12-23-link-up-dead-lanes.rst``
   * - link-up with dead lanes
     - d2drx
     - route, eco
     - +37.0
     - 0
     - +6.0 (shift after ECO +5.6, nothing padded)
     - 0
     - 0
     - 19,563 cells synthesized
     - ``2026-12-23-link-up-dead-lanes.rst``
   * - release 1.0, clean checkout (``make signoff``, ``--release``)
     - rx_module
     - route, eco, final
     - +43.8 (sign-off +45.4)
     - 0
     - +6.2 (sign-off +7.2)
     - 0
     - 0
     - 23,728 cells synthesized, 53.4%
     - ``2026-12-23-release-1.0.rst``
   * - release 1.0, clean checkout (``make signoff``, ``--release``)
     - d2drx
     - route, eco, final
     - +37.0 (sign-off +46.5)
     - 0
     - +6.0 (sign-off +5.6)
     - 0
     - 0
     - 19,563 cells synthesized
     - ``2026-12-23-release-1.0.rst``
   * - release 1.1, stations beside their pin bands, new partition budgets (``make signoff``, ``--record``)
     - rx_module
     - route, eco, final
     - +42.5 (sign-off +51.8)
     - 0
     - +6.7 (sign-off +5.9)
     - 0
     - 0
     - 23,604 cells synthesized, 53.4%
     - ``2026-12-23-release-1.1.rst``
   * - release 1.1, stations beside their pin bands, new partition budgets (``make signoff``, ``--record``)
     - d2drx
     - route, eco, final
     - +50.8 (sign-off +56.9)
     - 0
     - +8.4 (sign-off +6.0)
     - 0
     - 0
     - 19,625 cells synthesized
     - ``2026-12-23-release-1.1.rst``
   * - release 1.1, clean checkout (``make signoff``, ``--release``)
     - rx_module
     - route, eco, final
     - +42.5 (sign-off +51.8)
     - 0
     - +6.7 (sign-off +5.9)
     - 0
     - 0
     - 23,604 cells synthesized, 53.4%
     - ``2026-12-23-release-1.1.rst``
   * - release 1.1, clean checkout (``make signoff``, ``--release``)
     - d2drx
     - route, eco, final
     - +50.8 (sign-off +56.9)
     - 0
     - +8.4 (sign-off +6.0)
     - 0
     - 0
     - 19,625 cells synthesized
     - ``2026-12-23-release-1.1.rst``
   * - record run of f99cdd4, clean checkout (``make signoff``, ``--record``), sequencer fixes
     - rx_module
     - route, eco, final
     - +42.5 (sign-off +51.8)
     - 0
     - +6.7 (sign-off +5.9)
     - 0
     - 0
     - 23,604 cells synthesized, 53.4%
     - ``2026-12-23-link-up-cases.rst``
   * - record run of f99cdd4, clean checkout (``make signoff``, ``--record``), sequencer fixes
     - d2drx
     - route, eco, final
     - +44.9 (sign-off +44.4)
     - 0
     - +3.7 (sign-off +3.6)
     - 0
     - 0
     - 19,856 cells synthesized
     - ``2026-12-23-link-up-cases.rst``
   * - record run of 4c0d21f, clean checkout (``make signoff``, ``--record``), bench mended
     - rx_module
     - route, eco, final
     - +42.5 (sign-off +51.8)
     - 0
     - +6.7 (sign-off +5.9)
     - 0
     - 0
     - 23,604 cells synthesized, 53.4%
     - ``2026-12-24-release-1.2.rst``
   * - record run of 4c0d21f, clean checkout (``make signoff``, ``--record``), bench mended
     - d2drx
     - route, eco, final
     - +44.9 (sign-off +44.4)
     - 0
     - +3.7 (sign-off +3.6)
     - 0
     - 0
     - 19,856 cells synthesized
     - ``2026-12-24-release-1.2.rst``
   * - release 1.2, clean checkout of 3eb1791 (``make signoff``, ``--release``)
     - rx_module
     - route, eco, final
     - +42.5 (sign-off +51.8)
     - 0
     - +6.7 (sign-off +5.9)
     - 0
     - 0
     - 23,604 cells synthesized, 53.4%
     - ``2026-12-24-release-1.2.rst``
   * - release 1.2, clean checkout of 3eb1791 (``make signoff``, ``--release``)
     - d2drx
     - route, eco, final
     - +44.9 (sign-off +44.4)
     - 0
     - +3.7 (sign-off +3.6)
     - 0
     - 0
     - 19,856 cells synthesized
     - ``2026-12-24-release-1.2.rst``
   * - hold classes: release 1.2 rerun to the tree stage with the class report
     - rx_module, d2drx
     - cts
     - +33.6, +1.9
     - 0
     - +10.0, +10.1
     - 
     - 
     - 3,347 and 1,978 hold cells at the tree
     - ``2026-12-24-hold-recovery.rst``
   * - trial: PHY boundary register 55 ps early on its own branch
     - d2drx
     - route
     - +19.6
     - 0
     - +5.7
     - 
     - 
     - 1,475 hold cells (546 with delay-cell port buffers)
     - ``2026-12-24-hold-recovery.rst``
   * - trial: partition outputs padded 28 ps past budget in the data path
     - rx_module
     - route
     - +46.3
     - 0
     - +4.8
     - 
     - 
     - 4,723.7 um2, 52.2%, 8,794 hold cells on the die
     - ``2026-12-24-hold-recovery.rst``
   * - hold recovery, working build of 58e3002 (``make signoff``)
     - rx_module
     - route, eco, final
     - +85.9 (sign-off +101.6)
     - 0
     - +8.1 (sign-off +8.2)
     - 1 edge
     - 0
     - 4,668.0 um2, 51.7%, 1,382 hold cells
     - ``2026-12-24-hold-recovery.rst``
   * - hold recovery, working build of 58e3002 (``make signoff``)
     - d2drx
     - route, eco, final
     - +45.9 (sign-off +53.9)
     - 0
     - +7.4 (sign-off +6.3)
     - 1 edge
     - 0
     - 4,352.0 um2, 790 hold cells
     - ``2026-12-24-hold-recovery.rst``
   * - output lead from the placement on (dropped)
     - d2drx
     - route
     - +45.4 (with the lead)
     - 0
     - +7.2
     - 
     - 
     - 4,447.5 um2 (over the goal of 4,430)
     - ``2026-12-24-hold-recovery.rst``
   * - output lead at the routed stage, record run of 70df755 (clean checkout)
     - rx_module
     - route, eco, final
     - +85.9 (sign-off +101.6)
     - 0
     - +8.1 (sign-off +8.2)
     - 1 edge
     - 0
     - 4,668.0 um2, 51.7%, 1,382 hold cells
     - ``2026-12-24-release-1.3.rst``
   * - output lead at the routed stage, record run of 70df755 (clean checkout)
     - d2drx
     - route, eco, final
     - +25.4 with the lead (sign-off +53.9, flat +49.8)
     - 0
     - +7.4 (sign-off +6.3, flat +2.4)
     - 1 edge
     - 0
     - 4,353.5 um2, 790 hold cells
     - ``2026-12-24-release-1.3.rst``
   * - release run of e5e1e42 (clean checkout, ``--release``), both levels
     - both
     - final
     - as the record run
     - 0
     - as the record run
     - 1 edge
     - 0
     - DEFs byte-identical to the record run's
     - ``2026-12-24-release-1.3.rst``
   * - RTL fixes, first build, tree skew bound 30 ps (working build)
     - rx_module
     - final
     - sign-off +104.8
     - 0
     - sign-off +7.9
     - not kept
     - not kept
     - 52.1%, over the target; 20.83 mW, over the goal
     - ``2026-12-25-rtl-faults.rst``
   * - RTL fixes, first build, tree skew bound 30 ps (working build)
     - d2drx
     - final
     - sign-off +51.3 (flat +23.0, under the floor)
     - 0
     - sign-off +7.2
     - not kept
     - not kept
     - 4,519.0 um2, over the goal; a budget side at -2.4
     - ``2026-12-25-rtl-faults.rst``
   * - RTL fixes, tree skew bound 44 ps, record run of 5035d25 (clean checkout)
     - rx_module
     - route, eco, final
     - +80.0 (sign-off +93.7)
     - 0
     - +8.1 (sign-off +8.0)
     - 1 edge
     - 0
     - 4,681.0 um2, 51.8%, 1,475 hold cells
     - ``2026-12-25-rtl-faults.rst``
   * - RTL fixes, tree skew bound 44 ps, record run of 5035d25 (clean checkout)
     - d2drx
     - route, eco, final
     - +26.2 with the lead (sign-off +49.6, flat +49.3)
     - 0
     - +7.1 (sign-off +6.9, flat +7.2)
     - 14 before detailed routing
     - 0
     - 4,301.8 um2, 459 hold cells
     - ``2026-12-25-rtl-faults.rst``
   * - link-up mends, first build, flow of ae64631 (working build)
     - d2drx
     - final
     - +32.8 (sign-off +41.0)
     - 0
     - +7.5 (sign-off +7.3)
     - not read
     - 0
     - 4,474.2 um2, over the goal (1,921 cells sized on global routes)
     - ``2026-12-25-linkup-mends.rst``
   * - link-up mends, global-route setup repair on failing paths only (working build)
     - d2drx
     - final
     - +46.6 (sign-off +56.7, flat +34.0, under the floor)
     - 0
     - +7.1 (sign-off +7.1)
     - not read
     - 0
     - 4,407.2 um2
     - ``2026-12-25-linkup-mends.rst``
   * - link-up mends, hold repair keeps 45 ps of setup, record run of 974bcf5 (clean checkout)
     - rx_module
     - route, eco, final
     - unchanged (sign-off +93.7)
     - 0
     - unchanged (sign-off +8.0)
     - unchanged
     - 0
     - 4,681.0 um2, 51.8%, layout byte-identical to 5035d25
     - ``2026-12-25-linkup-mends.rst``
   * - link-up mends, hold repair keeps 45 ps of setup, record run of 974bcf5 (clean checkout)
     - d2drx
     - route, eco, final
     - +44.7 with the lead (sign-off +64.4, flat +52.8)
     - 0
     - +6.7 (sign-off +7.1, flat +3.5)
     - not read
     - 0
     - 4,410.4 um2, 624 hold cells
     - ``2026-12-25-linkup-mends.rst``
