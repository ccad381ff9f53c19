Top routing: hold repair on global routes pads only the ends that miss
=====================================================================

Route and finish stages of ``d2drx`` on the clock tree of *Top clock tree: clk_reg and the partitions
against the spine, delay cells for hold*, with four copies of the routed ``rx_module`` (its views
unchanged) and the flow's constraints (``constraints/d2drx_flow.sdc``), six threads. Setup is read at
the slow corner and hold at both, on the router's extraction after detailed routing. The tree stage
gave +13.1 ps setup and +10.0 ps hold on placement estimates, with 25,956 cells.

Global route
------------

Global routing on M2 to M7 (clocks M4 to M7, 0.25 adjustment) cleared its overflow in five rounds::

   Overflow of the first routes: 32285 tracks on 11752 gcell edges, 3385 edges short of tracks.
   Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   Tightest area (161.9, 62.7) (164.2, 65.0) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

Use was 41% on M3, 39% on M5, 13% on M7 and 15% or less on the other layers. The tightest spot lies
in the spine beside ``u_module_1``'s lane pins. On the global routes setup was -2.2 ps (13 ends) and
hold -8.1 ps, on the near pair's payload into ``u_payload_station_1``, whose clock arrives later on
routed clock wires than on the placement's estimate.

Cause and fix
-------------

Setup repair closed setup at once. Hold repair, with a 5 ps margin, then found 377 ends and added
5,138 delay cells and buffers (4,583 without the kit's delay cells) for a worst miss of 8 ps, and left
+11.2 ps. Most of them went on ends that met hold already, such as the PHY lanes, because the repair
pads every narrow end by default. The partition's own route stage shows the same (437 cells for two
ends).

The route stage now lets hold repair use the delay cells that the settings name, as the clock tree
stage does, and a setting of the top (``hold_pads_misses_only``) has it pad only the ends that miss the
margin. That took 402 cells for the same ends and left +5.2 ps. The partition has neither setting, so
its route is unchanged (its route DEF, final DEF, LEF and timing views are byte for byte the same).
If the extracted wires after detailed routing leave setup or hold short, the stage repairs once more
and routes the touched nets again. This did not happen here. The finish stage checks that every shape
of VDD and VSS joins its pins, from the rails to the M9 straps.

.. list-table::
   :header-rows: 1

   * - run
     - setup on global routes, after repair (ps)
     - hold, after repair (ps)
     - hold cells
     - routed setup / hold (ps)
     - cells
   * - hold repair as the partition's
     - +33.5
     - +11.2
     - 5,138 (delay cells), 4,583 (buffers only)
     - not routed
     - about 31,200
   * - pads only ends that miss
     - +33.1
     - +5.2
     - 402
     - +44.1 / +8.0
     - 26,436

Results
-------

Detailed routing ended with 0 violations after five rounds (1,758, 416, 202, 113, 51) in 32 s, and the
router's own check of the final layout, fillers and decaps included, found 0. Wire length is 502 mm,
on M3 158 mm, M5 145 mm and M7 104 mm. The route stage's report gives WNS +44.1 ps, TNS 0, hold +8.0 ps,
26,436 cells and 76.8% utilization (partitions included). Timed again in a fresh session on the final
database with extraction, it gives setup +33.1 ps at the slow corner (``u_sideband_port.sb_tx_data``
from ``sb_tx_ready``) and hold +5.2 ps at the fast corner (``u_payload_station_1``, scan input), with no
slew, capacitance or fanout violation. The stage reads the port budgets once, before routing, and the
fresh session reads them on the routed tree, which explains the gap. The route stage took 70 s and the
whole top from synthesis about two and a half minutes.

The grid reaches M9 and passes the connectivity check on both nets. No fence was added for the fabric
output register, since its paths meet with room. Sign-off was not run, because its inputs are not in
the repository's build folder, so the slack, static drop and deck figures of this layout are still open.
