Spine bus plan
==============

The spine of ``d2drx`` carries every bus between the PHY edge (south), the four partitions and the
fabric edge (north). Each partition takes its buses on its spine-facing edge, so about 900 signal pins
of every copy sit on one edge, in the PHY's lane order. Every bus crosses the same stations for all
four copies, which keeps the latency of every module the same (13 cycles, as in *Specification*,
section *Latency*). A station is a plain register beside the partition's pin band or at the die edge.
Commands, register bus and configuration have none and run from their registers in the middle of the
spine straight to the partitions' input registers, because each of those hops is shorter than the
lane and payload hops.

Buses
-----

Widths are signal bits at the partition pins (per copy) and at the top's pins. ``lane_grade`` is
left open at every partition, since the grades are read on the register bus.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - bus
     - width
     - stations, in order
   * - PHY lanes
     - 1,156 at the PHY pins, 289 per partition (``lane_data``, ``lane_ready``)
     - PHY boundary register at the south pins, lane station beside the partition's pin band,
       partition input register
   * - payload
     - 434 per partition (``payload_*``), 873 at the fabric pins
     - partition payload register, payload station beside the pin band, fabric output register at
       the north pins
   * - commands to the partitions
     - 47 per partition (flit phase and number, alignment, repair map, flit and load), 134 in all
     - flit counter or sequencer register, partition input register
   * - results from the partitions
     - 32 per partition (alignment, repair applied, spare candidate, window end)
     - partition register, control station beside the pin band, sequencer or register port
   * - register bus
     - 12 in and 36 out per partition (``bus_*``)
     - register bridge (``clk_core``), partition input register; back from the partition's
       register into the bridge
   * - configuration
     - 29 per partition (``cfg_*``), 116 in all
     - configuration register (``clk_reg``), partition input register
   * - sideband
     - 68 pins, 33 bits each way to the sequencer
     - skid registers of the sideband port at the south pins, sequencer
   * - reset
     - 1 per partition (``rst_n``)
     - reset pipeline in the middle of the spine, partition input register
   * - scan
     - 8 in, 8 out and ``scan_en`` per partition
     - none, straight from and to the north pins

The top routes signals on M2 to M7 and clocks on M4 to M7, with the same global-route adjustment on
every layer, and M8 and M9 carry power. The die-edge pins alternate between M5 and M7, and the
partition's pins are on M4. On ASAP7, M3, M5 and M7 run up the spine and M2, M4 and M6 across it.
No bus has a layer or rule of its own, so the router chooses. The last table below gives each hop's
share of wire length by layer in the routed top. The long vertical hops (PHY pins to the boundary
register, lane station to partition, fabric register to the pins) run about a third on M3 and a
quarter each on M5 and M7, and the short hops across the spine take M4 and M6 as well.

Flat slack
----------

The tables are written by ``scripts/bus_tables.py`` (``make bus-tables``) from the flat timing reports
(``make flat-timing``, ``scripts/flat_timing.tcl``) of the released layouts and from the routed top's
DEF. Each level's netlist and extracted parasitics come from its own sign-off output, and the
partition's are read once for each of the four copies. Each mode and corner is timed in a session of
its own. Each figure is the worst over the four copies, and the copy is named. The SRAMs have a
typical-only view, so paths that start at an SRAM are estimates. The figures are those of the release
1.0 run (run record *Release 1.0: make signoff from a clean checkout with the release bars*), which
wrote these tables again and found them unchanged.

The budget tables split each partition pin's flat slack into a spine side and a partition side. For
an input, the spine side is the partition's budget (its input delay) plus the clock at the copy's
budget reference register, less the flat arrival at the first partition cell on the pin's net, and the
partition side is the rest of the flat slack. Outputs are the mirror. The reference register is the
one whose clock arrival is nearest the copy's mean, as the partition's own constraints choose it, so
the split shows how much of each budget the spine really uses.

.. include:: bus_tables.inc

Every bus meets setup and hold flat, in both modes and at both corners. The worst functional setup is
+44.6 ps, from the control station to the sequencer's start map (module 3's results), which is the
sequencer's own logic rather than wire, and the fabric output register to the north pins keeps
+48.1 ps. The lane and payload hops keep 170 ps or more. Hold is tightest inside the sequencer
(+5.6 ps at the fast corner, a scan hop between two of its registers, not in a table row), inside the
partitions (+7.2 ps) and at the PHY boundary register (+8.6 ps).

Two budgets are not kept by the spine, although every flat path meets. The lane inputs of the far
copies arrive at their pins 88.5 ps after the lane budget (module 3 at the slow corner), because the
lane station's clock is about 40 ps later than the partition's mean, and the hop from the station to
the far pin band takes two buffers of about 100 ps each. The partition side keeps 218.9 ps there, so the flat slack is
+130 ps. The payload outputs' hold split is 4.4 ps short on the spine side, where the budget's minimum
delay of 0 counts no wire at all. The partition side of the configuration inputs reads -3.7 ps at the
slow corner, because the flat run's reference register differs from the one that the partition's own
sign-off picks across both corners. A partition rebuilt to use its whole lane budget would miss flat
timing, so the lane budget must grow to about 450 ps, or the far pair's lane stations must move nearer
their pins, before the partition is hardened again.

Running the check
-----------------

``make flat-timing`` times both modes at both corners, each in its own session, and fails when setup
or hold is negative in any of them. It reads each level's netlist and parasitics from its sign-off
output (``build/signoff/d2drx`` and ``build/signoff/rx_module`` by default, or ``FLAT_TOP`` and
``FLAT_PARTITION``). Where a level has no sign-off output yet, the script writes its netlist from the
flow's layout at ``FLAT_TOP_STAGE`` or ``FLAT_PARTITION_STAGE`` (``final`` by default), extracts the
parasitics when the layout is routed, and estimates them from the placement otherwise. It says which
source it used. A session takes about 13 s, and the whole check about a minute.

Every session writes, under ``build/checks/flat_timing/reports``, a summary with the worst slack of
each bus, a table of every hop of every copy and of each path group, and the worst path of each.
``make flat-timing-selftest`` repeats the functional run at the slow corner with ``clk_core`` at
700 ps. It must fail, and so must the paths inside the partitions, which shows that the clock reaches
their registers.

Note that the top's port budgets count from the mean clock arrival over every register that the
session sees, which in a flat run includes the partitions' registers. Port figures can therefore
differ by a few ps from the top's own sign-off.
