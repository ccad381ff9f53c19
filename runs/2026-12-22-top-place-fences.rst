Top placement: fences at the sideband pins and for the core reset
=================================================================

Layout runs of ``d2drx`` on the real RTL with four copies of the routed ``rx_module``, slow corner,
ideal clocks at placement, scan flops, clock gates, 5% derates and 27 ps setup uncertainty
(``constraints/d2drx_flow.sdc``), four threads. Placement ends with setup repair, so the figures below
give both the slack before that repair, which shows what the placement itself left, and after it.

First run
---------

Before repair the placement missed by 154 ps over 306 endpoints. The worst groups were::

   slack   ends  distance  start                                 end
  -132.9     1   262 um    u_clock_reset_control.u_core_reset_sync  sb_rx_ready
  -132.4    32   119 um    sb_tx_ready                              u_sideband_port.skid_data
  -128.9    20   228 um    u_module_0/scan_out                      scan_out
  -121.9    32   109 um    sb_tx_ready                              u_sideband_port.sb_tx_data
  -116.4     2   270 um    u_clock_reset_control.u_core_reset_sync  fab_valid
   -47.9    32   137 um    u_clock_reset_control.u_core_reset_sync  u_sideband_port.rx_data
   -39.0    83   270 um    u_fabric_merge.fab_data                  fab_data

The picture showed why. The sideband port sat in the middle of the spine, next to the sequencer, about
110 um from its pins at the middle of the south edge, because half of its nets go to the sequencer.
``sb_tx_ready`` enables all 64 transmit registers, and that logic (340 ps) and the wire did not fit in the
417 ps that the 445 ps input budget leaves. The core reset synchronizer sat under the clock pin at the
north edge, and its output gates ``sb_rx_ready`` at the south edge as well as ``fab_valid`` at the north,
so one of the two always crossed the die.

Fix
---

The floorplan now fences the sideband port at its pins, 3 um above the core edge so that the port
buffers keep the edge rows, and the core reset synchronizer with its four-stage pipeline in the middle
of the spine, level with the channel between the partitions' reset pins. Each fence is found from the
pins and the unit's cells by query and sized at 45% over the cells it takes. The scan swap makes every
scan flop anew after the floorplan, which takes it out of its group. A fence therefore also takes the
cells that feed only the unit's registers, and those keep the registers beside them.

A third fence held the fabric output register along the north edge. With only its multiplexers inside,
the 877 registers piled up along the fence's lower edge, and the routability check found 7% of the die
asking for more than the comfortable share of tracks (121% at the worst spot, at that edge), against 1%
without the fence. We took it out again. Its paths are met after repair, and it can come back once the
scan swap keeps the flops in their groups.

.. list-table::
   :header-rows: 1

   * - run
     - WNS before repair (ps)
     - TNS before repair (ps)
     - failing ends
     - WNS after repair (ps)
     - cells
     - routability
   * - no fences
     - -154.3
     - -19,923
     - 306
     - +36.2
     - 24,251
     - 1% of die over 100%, worst 120%
   * - three fences
     - -145.0
     - -7,667
     - 225
     - +25.5
     - 25,020
     - 7% of die over 100%, worst 121%
   * - sideband and core reset fences
     - -142.8
     - -8,850
     - 319
     - +24.7
     - 24,408
     - 1% of die over 100%, worst 120%

After the fences the sideband's worst input path before repair has 9 um between pin and register, down
from 119, and is short by 37 ps of logic alone (64 enables behind one pin). The reset paths to
``sb_rx_ready`` no longer fail, and ``fab_valid`` misses by 66 ps before repair, 146 um from the middle.
Utilization as the flow counts it (partitions included) is 76.4%. The spine's own cells cover 17% of the
area outside the partitions, so the spine's width is set by its buses and the router, not by cells.

What is left
------------

Before repair the worst paths are now:

* ``u_module_0/scan_out`` to the north ``scan_out`` pins, -143 ps: the partition's own arc from its clock
  pin is 503 ps, and the near pair's scan outputs then cross 228 um of the die to the north edge
  against an output budget of half the period. Repair meets it (+24.7 ps at placement, +4.5 ps after the
  tree), with no room left.
* Paths inside the sparing sequencer from ``tx_valid``, -82 ps: 636 ps of logic, about 18 levels.
* ``sb_tx_ready`` to the transmit registers, -37 ps: the enable logic of 64 registers.

Repair at placement closes all of them, at +24.7 ps. A last run with the same scripts, after the
partition's views were rebuilt, synthesized the spine differently (15,649 cells, -142 ps in synthesis
against -59) and left -213 ps before repair on the sequencer's repair map and flit number, from
``u_phy_boundary.lane_ready`` 184 um away through 13 gates (523 ps), and -209 ps inside the sequencer
from ``tx_valid`` to ``tx_data``. Repair still closed the placement at +8.2 ps with 24,073 cells. Nothing here is routed, and sign-off timing was not
run on these layouts.
