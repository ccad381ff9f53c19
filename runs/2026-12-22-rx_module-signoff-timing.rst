Partition sign-off: timing and layout groups
============================================

``signoff run signoff/rx_module.toml --only timing,placement,macros,grid,routing,antenna`` on the routed
partition at ``DESKEW_DEPTH`` 7 (reset registered at the pin, setup repair at placement), before the bench
existed, so the function, power, drop and deck checks did not run.

Excerpt of the verdict::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_256x32, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 64.911 ps (at most 60), u_error_counters.g_counters[11].uncorrectable[0]$_SDFF_PP0_/CLK; 28 of 7038 pins over
   PASS  sdc          20 of 20 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +29.4 / +96.9 / +133.4 ps
   * - hold slack, func, SS / TT / FF
     - +27.3 / +17.6 / +8.6 ps
   * - setup slack, shift, SS
     - +1,262.7 ps
   * - clock latency (SS), skew
     - 253.7 ps, 39.2 ps
   * - port skew
     - 23.7 ps
   * - clock slew at typical
     - 64.9 ps (limit 60)
   * - die, core
     - 100.1 x 132.8 um, 97.96 x 130.68 um
   * - utilization (cells, taps and macros over the core)
     - 53.5%
   * - placed cells, wire length, router violations
     - 29,831, 209,306 um, 0

The flow's own routed figure (+32.2 ps) was 2.8 ps above sign-off's setup slack on extracted parasitics.
The one failure is the clock slew at the typical corner on 28 leaf pins. The tree is built at the slow
corner with the libraries' own slew limit, and the typical corner's limit of 60 ps is tighter than that.
The tree's leaves now aim at 70 ps at the slow corner (``tools/pnr_hooks.tcl``). In the rerun from the
clock tree on, ``signoff run signoff/rx_module.toml --only clocks,slack`` gave::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.042421 hold_slack_ns=0.007026
