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
its run of 22 December 2026 on the routed and signed-off levels of the clean rebuild (run record
*Clean rebuild, last RTL changes, and sign-off of both levels*). Each level's netlist and extracted
parasitics come from its own sign-off output, and the partition's are read once for each of the four
copies. Setup is from the functional mode at the slow corner and hold from the functional mode at the
fast corner, each in a session of its own. Each figure is the worst over the four copies, and the copy
is named. The SRAMs have a typical-only view, so paths that start at an SRAM are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 40 23 23

   * - bus
     - hop
     - setup, slow (ps)
     - hold, fast (ps)
   * - PHY lanes
     - PHY pins to boundary register
     - 225.0 (module 0)
     - 12.3 (module 1)
   * -
     - boundary register to lane station
     - 535.4 (module 1)
     - 23.4 (module 1)
   * -
     - lane station to partition input registers
     - 196.5 (module 2)
     - 55.1 (module 1)
   * - payload
     - partition to payload station
     - 441.3 (module 3)
     - 12.6 (module 3)
   * -
     - payload station to fabric output register
     - 177.6 (module 2)
     - 16.5 (module 0)
   * -
     - fabric output register to pins
     - 93.5
     - 34.5
   * - commands
     - flit counter and sequencer to partition
     - 220.9 (module 3)
     - 53.2 (module 1)
   * - results
     - partition to control station
     - 347.1 (module 2)
     - 27.0 (module 0)
   * -
     - control station to sequencer and register port
     - 82.7 (module 2)
     - 40.9 (module 3)
   * - register bus
     - register bridge to partition
     - 291.1 (module 0)
     - 110.8 (module 2)
   * -
     - partition to register bridge
     - 200.7 (module 1)
     - 61.7 (module 2)
   * - configuration
     - configuration registers to partition
     - 377.2 (module 2)
     - 67.5 (module 1)
   * - sideband
     - pins to sideband port
     - 40.2
     - 15.6
   * -
     - sideband port to pins
     - 142.4
     - 53.0
   * -
     - sideband port to sequencer
     - 99.7
     - 20.8
   * -
     - sequencer to sideband port
     - 339.4
     - 15.0
   * - reset
     - reset pipeline to partition
     - 448.9 (module 2)
     - 86.1 (module 1)
   * - scan
     - scan inputs to partition
     - 313.6 (module 0)
     - 29.5 (module 3)
   * -
     - partition to scan outputs
     - 197.6 (module 0)
     - 76.3 (module 3)
   * - inside the partition
     - inside the partition
     - 44.4 (module 0)
     - 8.3 (module 0)

Every bus meets setup and hold flat, in both modes and at both corners:

=========  ======  ==========  ==========
mode       corner  setup (ps)  hold (ps)
=========  ======  ==========  ==========
func       slow    +40.2       +23.9
func       fast    +225.0      +8.1
shift      slow    +1164.7     +23.9
shift      fast    +1817.4     +8.3
=========  ======  ==========  ==========

The tightest functional hops are the sideband inputs into the sideband port (40 ps), which carry the
specification's 445 ps of outside delay, and the results bus from the control station to the sequencer
(83 ps), which is the sequencer's own logic rather than wire. The lane and payload hops keep 90 ps or
more, and their worst is the fabric output register to the north pins, which is the same for every
module. Paths inside the partitions time as they do in the partition alone (+44.4 ps flat, +40.9 ps in
the partition's sign-off), since the top delays each partition's clock pin as a whole. Hold is tightest
at the PHY and payload stations (about 12 ps) and inside the partitions (8.3 ps). The worst hold of the
whole die, +8.1 ps, is inside the spine, from the register port into its bridge.

The shift-mode hold misses of the first routed top (up to 42 ps on paths into the register port's
registers, which the bypass puts on ``clk_core`` behind the register clock's delayed tree) are mended by
the top's hold ECO stage. Flat shift hold is now +8.3 ps at the fast corner, on paths inside the
partitions.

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
