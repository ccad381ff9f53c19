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
   :widths: 14 18 40 28

   * - bus
     - width
     - stations, in order
     - layers
   * - PHY lanes
     - 1,156 at the PHY pins, 289 per partition (``lane_data``, ``lane_ready``)
     - PHY boundary register at the south pins, lane station beside the partition's pin band,
       partition input register
     - pins M5 and M7; to the partition M3 27%, M5 22%, M7 17%, M4 16%; boundary to station M3 33%,
       M4 20%, M5 15%, M2 15%
   * - payload
     - 434 per partition (``payload_*``), 873 at the fabric pins
     - partition payload register, payload station beside the pin band, fabric output register at
       the north pins
     - pins M5 and M7; to the station M3 29%, M5 23%, M7 16%, M4 15%; station to fabric register
       M3 30%, M5 18%, M4 17%, M2 15%
   * - commands to the partitions
     - 47 per partition (flit phase and number, alignment, repair map, flit and load), 134 in all
     - flit counter or sequencer register, partition input register
     - M4 23 to 41%, M3 10 to 22%, M6 16 to 23%, M5 4 to 16%
   * - results from the partitions
     - 32 per partition (alignment, repair applied, spare candidate, window end)
     - partition register, control station beside the pin band, sequencer or register port
     - M4 22 to 47%, M3 13 to 33%, M6 7 to 21%
   * - register bus
     - 12 in and 36 out per partition (``bus_*``)
     - register bridge (``clk_core``), partition input register; back from the partition's
       register into the bridge
     - M4 about 45%, M6 about 23%, M2 10 to 16%
   * - configuration
     - 29 per partition (``cfg_*``), 116 in all
     - configuration register (``clk_reg``), partition input register
     - M4 23 to 30%, M5 19 to 23%, M3 16 to 25%
   * - sideband
     - 68 pins, 33 bits each way to the sequencer
     - skid registers of the sideband port at the south pins, sequencer
     - pins M5 and M7; M3 30%, M5 23%, M4 15%
   * - reset
     - 1 per partition (``rst_n``)
     - reset pipeline in the middle of the spine, partition input register
     - M2 to M4
   * - scan
     - 8 in, 8 out and ``scan_en`` per partition
     - none, straight from and to the north pins
     - M4 23 to 33%, M3 19 to 26%, M6 15 to 20%

The top routes signals on M2 to M7 and clocks on M4 to M7, with the same global-route adjustment on
every layer, and M8 and M9 carry power. The die-edge pins alternate between M5 and M7, and the
partition's pins are on M4. On ASAP7, M3, M5 and M7 run up the spine and M2, M4 and M6 across it.
No bus has a layer or rule of its own, so the router chooses. The shares in the table are from a trial
global route of the top at its clock-tree stage, with the flow's layer range and adjustment. They
count the length of each net at the pins named, so a bus that the repair has buffered counts only its
last piece.

A quarter to a third of the long buses runs on M3, where the estimates in *Constraints*, section
*Partition port budgets*, assume M5 or M7. This costs nothing while the long hops keep the slack
below. If a long hop gets tight once the top is routed, the lane and payload buses are the ones to
assign to M5 and M7.

Flat slack
----------

The figures come from the flat timing script (``make flat-timing``, ``scripts/flat_timing.tcl``) in
its run of 22 December 2026, on these inputs:

- the top at its clock-tree stage, not yet routed, with parasitics estimated from the placement
- the partition routed, with parasitics extracted from its final layout by the script, in all four
  copies
- the top's functional constraints, slow corner for setup and fast corner for hold, one session each

So the top's share of every figure is an estimate. The real figures come when both levels are routed
and signed off, and the script then reads the sign-off output of each level. The SRAMs have a
typical-only view, so paths that start at an SRAM are estimates too. Each figure is the worst over
the four copies, and the copy is named.

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - bus
     - hop
     - setup, slow (ps)
     - hold, fast (ps)
   * - PHY lanes
     - PHY pins to boundary register
     - 251.0 (module 2)
     - -11.4 (module 1)
   * -
     - boundary register to lane station
     - 385.4 (module 2)
     - 22.5 (module 1)
   * -
     - lane station to partition input register
     - 189.1 (module 2)
     - 84.5 (module 0)
   * - payload
     - partition to payload station
     - 323.0 (module 1)
     - 7.9 (module 3)
   * -
     - payload station to fabric output register
     - 214.0 (module 0)
     - 27.1 (module 2)
   * -
     - fabric output register to pins
     - 135.5
     - 37.9
   * - commands
     - flit counter and sequencer to partition
     - 123.9 (module 3)
     - 81.1 (module 1)
   * - results
     - partition to control station
     - 368.9 (module 2)
     - 10.9 (module 0)
   * -
     - control station to sequencer and register port
     - 34.7 (module 0)
     - 36.1 (module 1)
   * - register bus
     - register bridge to partition
     - 167.8 (module 1)
     - 140.1 (module 2)
   * -
     - partition to register bridge
     - 341.6 (module 1)
     - 51.1 (module 2)
   * - configuration
     - configuration registers to partition
     - 286.4 (module 1)
     - 108.1 (module 3)
   * - sideband
     - pins to sideband port
     - 67.5
     - -8.5
   * -
     - sideband port to pins
     - 64.1
     - 55.7
   * -
     - sideband port to sequencer
     - 44.3
     - 31.1
   * -
     - sequencer to sideband port
     - 408.0
     - 40.2
   * - reset
     - reset pipeline to partition
     - 511.7 (module 1)
     - 63.3 (module 3)
   * - scan
     - scan inputs to partition
     - -172.4 (module 0)
     - 39.8 (module 3)
   * -
     - partition to scan outputs
     - -26.3 (module 0)
     - 82.4 (module 2)
   * - inside the partition
     - register to register
     - 59.3 (all four)
     - 7.2 (all four)

The tightest functional bus hop is the results bus from the control station to the sequencer, at
35 ps. That path is 15 gates of the sequencer's own logic, not wire. The lane and payload hops keep
190 ps or more, although the far pair's lane hop and the near pair's payload hop are the long ones.
Paths inside the partitions time exactly as they do in the partition alone, since the top delays
each partition's clock pin as a whole. With the parasitics of the partition's sign-off, both give
73.1 ps of setup at the slow corner and 7.0 ps of hold at the fast one, so hold inside is not worse
flat.

Three groups of paths fail today:

- The near pair's scan inputs and outputs miss setup in the functional mode by up to 172 and 26 ps
  (21 end points). The functional constraints give the scan ports half the core period outside,
  while layout gives the scan inputs a tenth, so the top's layout does not see these paths. They run
  from the north pins to the near pair at the south.
- At the fast corner, 568 PHY and sideband inputs miss hold by up to 11.4 ps, and four register port
  paths into the register bridge by up to 2.0 ps. These rest on placement estimates, before any hold
  repair of the routed top.
- The shift mode misses hold by up to 87 ps (340 end points at the slow corner, 652 at the fast one
  with the inputs above) on paths into the register port's registers, which the bypass puts on
  ``clk_core`` behind the register clock's delayed tree. None of them is a bus between spine and
  partition.

Setup in the shift mode is more than 1.3 ns on every path, and hold on every bus is the same as in
the functional mode or better.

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
