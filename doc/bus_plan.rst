Spine bus plan
==============

The spine of ``d2drx`` carries every bus between the PHY edge (south), the four partitions and the
fabric edge (north). Each partition takes its buses on its spine-facing edge, so about 900 signal pins
of every copy sit on one edge, in the PHY's lane order. Every bus crosses the same stations for all
four copies, which keeps the latency of every module the same (13 cycles, as in *Specification*,
section *Latency*). A station is a plain register beside the partition's pin band or at the die edge.
The lane, payload and control stations are placed by the flow, each register level with the partition
pin that it drives or reads and a few um from it, and each partition's clock is balanced against the
mean of its own stations, so the hop across the pin is short and starts or ends on the partition's own
clock. The far pair's lanes then cross the spine's length between the PHY boundary register and their
stations, a full cycle of about 250 um with repeaters.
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
     - partition register, control station beside the pin band (at the module's control pins), sequencer
       or register port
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
register, boundary register to lane station, fabric register to the pins) run about a third on M3 and
a quarter each on M5 and M7. The hops across a station's pin, a few um each, run on M2, M3 and M4, and
the other short hops across the spine take M4 and M6 as well.

Flat slack
----------

The tables are written by ``scripts/bus_tables.py`` (``make bus-tables``) from the flat timing reports
(``make flat-timing``, ``scripts/flat_timing.tcl``) of the released layouts and from the routed top's
DEF. Each level's netlist and extracted parasitics come from its own sign-off output, and the
partition's are read once for each of the four copies. Each mode and corner is timed in a session of
its own. Each figure is the worst over the four copies, and the copy is named. The SRAMs have a
typical-only view, so paths that start at an SRAM are estimates. The figures are those of the record
run of commit f99cdd4 (run record *Link-up cases of the review, three sequencer fixes and a record
run*), whose spine was laid out again after the sequencer changed.

The budget tables split each partition pin's flat slack into a spine side and a partition side. For
an input, the spine side is the partition's budget (its input delay) plus the clock at the copy's
budget reference register, less the flat arrival at the first partition cell on the pin's net, and the
partition side is the rest of the flat slack. Outputs are the mirror. The reference register is the one
that the partition's own sign-off chose, and the top's early and late spread on its tree up to the
copy's clock pin counts to the spine side, because the partition's sign-off starts its clock at that pin.
``make bus-tables`` fails when either side of any budget group is negative in any mode or corner, and
``make bus-tables-selftest`` shows it failing on a copy of the reports with one negative side.

.. include:: bus_tables.inc

Every bus meets setup and hold flat, in both modes and at both corners, and both sides of every
partition budget are positive everywhere. The worst functional setup of a bus is +52.8 ps, from the
sideband pins to the sideband port, and it is also the worst of the whole flat design. The control
station to the sequencer and register port keeps +64.7 ps, and the fabric output register to the north
pins +104.4 ps. The fabric outputs are counted against a reference register near the mean of every
register, the partitions' included, and the top's routed stage allows for that with its output lead
(*Constraints*, Repair margins). Hold is tightest between the register port's repair fields and the
sequencer, a path from ``clk_reg`` to ``clk_core`` inside the spine (+3.5 ps at the fast corner, +2.2 ps
in the shift mode). The thinnest budget side is the hold of the control outputs on the partition side,
+4.6 ps at the fast corner (module 2, ``repair_applied``). These figures are from the record run of
commit 974bcf5.

The station table gives each station register's distance to its pin. The lane station's hop into the
partition takes 7.15 mm of wire in all and keeps 502.7 ps of setup. The far pair's 250 um lie in the
hop from the PHY boundary register to the lane station, which runs mostly on M3, M5 and M7, takes about
three nets per bit (3,411 nets for 1,156 bits) and keeps 207.8 ps of setup at the slow corner (module 3).
Each partition's registers are clocked 1.4 ps before to 27.4 ps after its stations' mean at the slow
corner in flat timing.

In release 1.0 the far pair's stations sat in the near pair's half of the die, and the spine overran
the lane budget by 88.5 ps. The status and register bus outputs went from a spine side of +34.4 ps to
-24.4 ps in the first trial of the new placement, because the return from module 0 to the register
bridge grew by 47 ps of wire and the bridge's clock came 32 ps earlier, and their share went from 50%
to 55%. The sideband input and the PHY pins to the boundary register now keep +52.8 and +121.8 ps. *Constraints* gives each budget's derivation.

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
