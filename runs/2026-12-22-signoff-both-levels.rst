Sign-off of both routed levels, flat timing, shift-mode hold ECO
================================================================

What was run
------------

- ``signoff run signoff/rx_module.toml`` (whole run, 8 cores) on the routed partition in ``build/rx_module``
  (the layout that the top's four copies use). Excerpt: ``excerpts/2026-12-22-rx_module-signoff.txt``.
- ``signoff run signoff/d2drx.toml --only`` with every check except lock, design, bench, coverage, mutants,
  gatesim and drc, on the routed top (the layout of ``2026-12-22-top-route.rst``, its GDS streamed again
  with the partition's LEF found; see below). Excerpt: ``excerpts/2026-12-22-d2drx-signoff-probe.txt``.
- ``make flat-timing`` on the two sign-off outputs (each level's final netlist and extracted SPEF, read
  with ``-path`` for each partition copy), both modes, slow and fast corners. Excerpt:
  ``excerpts/2026-12-22-flat-timing.txt``.
- The new ECO stage ``flow/eco_hold.tcl`` on the routed top. Excerpt: ``excerpts/2026-12-22-d2drx-eco-hold.txt``.

rx_module
---------

27 checks pass; mutants stays open (24 of 30 caught, 85% needed; 12 of 20 in control logic, 70% needed).
Setup +40.9 ps, hold +8.3 ps (fast corner), 20.3 mW, drop 0.29%, DRC and LVS pass, coverage 98.9% of
lines and 93.4% of branches, gate-level simulation passes.

d2drx (before the ECO)
----------------------

17 of the 21 checks run pass: placement, size, equiv, rtl, parasitics, electrical, corners, grid, macros,
power (19.2 mW for the spine; the partitions count only what their Liberty states), routing, lvs, ir,
exceptions, clocks, constrained, sdc. Functional setup +46.7 ps at the slow corner. Failures:

- structure: 17 register port inputs unread (the two low address bits, the protection types, write data
  bits 30 to 24). The specification gives them no function; they are now listed under ``[[allow]]`` in
  ``signoff/d2drx.toml``, and a rerun of structure passed (7 of 7).
- crossings: in the shift mode the bypassed reset synchronizers were unlisted; an entry of scheme
  ``other`` for the shift mode now covers them (unlisted/shift passes on rerun). Still failing:
  ``reset/rst_core_n``, which takes the sideband port's receive registers as first synchronizer stages.
  Not yet traced.
- slack: shift-mode hold -32.5, -34.9 and -34.9 ps at the slow, typical and fast corners on 70 to 74 ends.
  Each path runs from a clk_core register into a register clock register
  (``excerpts/2026-12-22-d2drx-shift-hold-path.txt``): in test mode the clock mux feeds the register
  clock's tree from a clk_core leaf, and the delay buffers that balance the divided clock in the
  functional mode then make its registers 94 ps late.
- levels: the partition's GDS had been streamed again after its last sign-off run. The whole rx_module run
  above now judges it, but that run is open on mutants.

Flat timing (before the ECO)
----------------------------

=========  ======  ==========  ==========
mode       corner  setup (ps)  hold (ps)
=========  ======  ==========  ==========
func       slow    +28.6       +22.3
func       fast    +219.2      +8.1
shift      slow    +1441.2     -41.9 (71 ends)
shift      fast    +1927.6     -41.3 (74 ends)
=========  ======  ==========  ==========

The shift-mode misses are the paths that sign-off's top run reports.

Shift-mode hold ECO
-------------------

``flow/eco_hold.tcl`` is a stage between route and finish at both levels. It reads the routed database with
the shift constraints, extracts, pads with delay cells only the ends that miss a 5 ps margin, and routes
the touched nets incrementally. On the top: 74 ends found, 76 cells inserted, the router ended with no
violations, and shift hold went from -37.4 to +7.6 ps on the router's extraction (shift setup +1440.2 ps).
Its first trial read the constraints before marking the tree built, so every port budget was taken
without the tree's latency and 5,282 cells were inserted; that database was discarded.

Sign-off on the padded top (``--only`` placement, structure, crossings, equiv, parasitics, electrical,
slack, lvs, routing, clocks, levels): slack met in both modes at every corner (functional setup +46.7 ps
slow, hold +8.1 ps fast; shift hold +26.6, +17.3 and +1.7 ps at slow, typical and fast), and structure,
equiv, electrical, lvs, routing and clocks pass. Crossings stays open on ``reset/rst_core_n`` and levels
on the partition's open mutants.

Not done in this run: a whole sign-off run of the padded top, the functional mode's timing after the ECO, the top's
DRC, and a rebuild from a clean checkout.

Other change
------------

``flow/def2gds.py`` now makes LEF paths absolute: the reader takes them from the DEF's folder, so a build
folder given as a relative path left the partition's LEF unread and its outline a dummy cell, with only a
warning.
