Top clock tree: clk_reg and the partitions against the spine, delay cells for hold
===================================================================================

Clock tree stage of ``d2drx`` on the placements of *Top placement: fences at the sideband pins and for
the core reset*, with the same constraints. Setup is read at the slow corner, hold at both, on placement
estimates. Hold repair keeps a 10 ps margin.

First run
---------

Setup met (+3.2 ps), but hold repair stopped at its limit of 4,887 buffers with 2,695 endpoints found
and -14.8 ps left. Sorted by start and end, the endpoints before repair were (slack with the margin):

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - PHY inputs to ``u_phy_boundary``
     - 1,152
     - -59.1
   * - partition payload pins to the payload stations
     - 1,246
     - -20.8
   * - ``clk_reg`` registers to ``clk_core`` registers
     - 179
     - -105.8

Two of these come from clocks that the tree builder balances each on its own. ``clk_reg``'s registers
hang on a short tree behind the divider, which takes its clock from the port ahead of ``clk_core``'s
tree, so they came 150 ps before the spine's ``clk_core`` registers (323 against 474 ps at the slow
corner). The builder balances a partition by the insertion delay of its latest register, yet the
partitions' registers came 35 to 48 ps before the spine's on average (clock pin arrival plus the mean
of the earliest and latest insertion delay in the slow view, 260 ps).

The PHY inputs are different. Their minimum input delay is 0 against the mean clock arrival, which
sign-off's constraints take at a reference register of the spine. The reference register's clock path
takes the early derate and the capturing register's the late one, with no common-path credit, so
about 10% of the 456 ps insertion delay (46 ps) plus the 8 ps uncertainty is lost on every lane bit.
The boundary registers themselves sit at the mean (455.9 against 455.8 ps slow, 246.2 against
246.4 ps fast), so this is not skew of the tree.

Fixes
-----

After the tree is built, the clock tree step now measures the mean arrival of both kinds of sinks and
puts clock buffers in front of them until they meet the spine's ``clk_core`` registers at the slow
corner, within half a buffer's delay. ``clk_reg``'s chain sits behind its root buffer, so
``clk_reg_out`` moves with it and the register port's budgets keep their edge. A partition takes a
buffer only if the paths that it launches keep their setup slack. The first run without that rule put
one buffer in front of every partition and left ``scan_out[0]`` at -45.9 ps: the near pair's scan outputs
leave the partition 503 ps after its clock pin and cross the die to the north pins, so the near pair
now keeps its clock.

Most of the remaining hold delay is on the PHY lanes. Hold repair may now use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which layout otherwise bars with every cell below one drive strength.

.. list-table::
   :header-rows: 1

   * - run
     - clock balance (slow)
     - setup (ps)
     - hold (ps)
     - hold endpoints
     - hold cells
     - cells
   * - first
     - none
     - +3.2
     - -14.8
     - 2,695
     - 4,887, at the limit
     - 29,326
   * - all partitions delayed
     - clk_reg 3 buffers, each partition 1
     - -45.9
     - +10.1
     - 1,284
     - 3,517
     - 28,905
   * - setup rule
     - clk_reg 3, far pair 1, near pair none
     - -3.3
     - +10.1
     - 1,295
     - 3,482
     - 28,948
   * - without the fabric fence
     - clk_reg 3, far pair 1, near pair none
     - +4.5
     - +10.0
     - 2,092
     - 4,614
     - 29,214
   * - with delay cells
     - clk_reg 3, far pair 1, near pair none
     - +3.5
     - +10.2
     - 2,092
     - 2,677
     - 27,277

A last run with the same scripts came after the partition was rebuilt with a change to its SRAM clock
leaves. Its views give 40 ps less insertion delay at the latest register, and the top's synthesis then
gave 15,649 cells instead of 16,004. Setup after the tree was -10.1 ps (TNS -24.3 ps, on ``scan_out[0]``
and ``scan_out[8]`` of the near pair and on ``fab_data[193]``), hold +10.0 ps with 1,901 cells on 1,580
endpoints, and 26,231 cells in all.

The balance lines of the run with delay cells::

   CLOCK BALANCE: clk_reg 3 buffers, -7.5 ps before clk_core's registers at the slow corner (was 87.0), 11.6 at the fast
   CLOCK BALANCE: u_module_0 0 buffers, 43.6 ps before ... (was 43.6), 14.4 at the fast, stopped by the setup slack of its outputs
   CLOCK BALANCE: u_module_2 1 buffers, 8.8 ps before ... (was 43.2), 0.5 at the fast

In the runs with the fabric fence the near pair's payload stations had been pulled north, and their long
wires hid the near pair's payload hold, which is why the third run needed fewer cells than the fourth.
In the last run the 1,152 PHY lanes need 30 to 50 ps each and take most of the 2,677 cells, and the
sideband inputs, now beside their pins, need up to 30 ps.

Open
----

The output register of the near pair's fabric slots is pulled south by its two payload inputs and
leaves a 270 um hop to its pin (``fab_data[193]`` above). The PHY hold cost scales with the insertion delay. A trunk that reaches the partitions' clock pins in
about 100 ps instead of 180 to 220 would let the spine's registers sit near 360 ps instead of 456, and
save about a quarter of it. The near pair's partitions stay 44 ps early because their scan outputs have no
setup slack to give. The setup margin after the tree is small (+3.5 ps, on ``sb_tx_ready`` and the near
pair's ``scan_out``). Nothing here is routed, and sign-off timing was not run on these layouts.
