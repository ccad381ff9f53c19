Integration notes
=================

These notes are for the chip team that places ``d2drx`` at one of the chiplet's four die-to-die ports.
The block is delivered as a hard macro: the top GDS with its four partitions merged and its eight SRAMs
placed, abstracts, timing views, netlists, parasitics, constraints by mode and reports, all built by
``make handoff`` from the signed-off databases (see *Views* below).

Outline and orientation
-----------------------

The die is 274.75 x 279.72 um with a core margin of 2.16 um on every side. The PHY edge is south and
the fabric edge north. Four copies of ``rx_module`` (100.116 x 132.84 um each) sit around a vertical
spine of 70.2 um: the near pair against the PHY edge and the far pair against the fabric edge, with a
plain routing channel of 9.72 um between the pairs.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - origin (um)
   * - ``u_module_0``
     - south west
     - MY
     - 2.16, 2.16
   * - ``u_module_1``
     - south east
     - R0
     - 172.476, 2.16
   * - ``u_module_2``
     - north west
     - MY
     - 2.16, 144.72
   * - ``u_module_3``
     - north east
     - R0
     - 172.476, 144.72

The block must be placed with its PHY edge facing the PHY.

Pins
----

Every signal pin lies on the spine's stretch of the south or north edge, between x = 103.3 um and
x = 171.5 um, and the pins alternate between M5 and M7 along each edge. Nothing enters from the west or
east edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, from the west
   * - south
     - module 0's lanes, module 2's lanes, the sideband port, module 3's lanes, module 1's lanes
   * - north
     - fabric slots 2 and 0, the fabric controls, register port, ``clk_reg_out``, ``clk_core`` (at the
       middle of the edge), resets and test pins, fabric slots 1 and 3

The lane order follows the PHY's bump map. Within each module's stretch of the south edge the
``phy_rx_data`` bits run from lane 0 at the west end to lane 17 at the east end, and each lane's 16 bits
are adjacent. Inside the block every partition has lane 0 at the south end of its spine edge, nearest
the PHY edge, in all four copies. The pin table ``doc/pins_d2drx.csv`` gives every pin's edge, layer and
position, and ``doc/pins_rx_module.csv`` gives the partition's spine edge in lane order. Both are
written from the final layouts by ``scripts/pin_table.py`` (``make pin-tables``), which fails if a pin
has no shape, lies off every edge, or breaks the lane order.

Supply
------

The top carries M1 and M2 rails and M5 and M6 straps in the spine, M7 straps over the whole die that land
on the partitions' M6 supply pins, and a mesh on M8 and M9 of 1.6 um straps at a 10 um pitch. ``VDD`` and
``VSS`` are the only supplies. The chip's bumps must connect to the M9 straps on the sites that sign-off
used as feed points: 49 sites per rail on a 40 um grid, ``VDD`` at x = 6.76 + 40 i and ``VSS`` at
x = 4.16 + 40 i (i = 0 to 6), both at y = 22.151 + 40 j (j = 0 to 6), in um from the die's origin. The
sites are listed in ``signoff/d2drx.toml`` under ``[power]``.

The specification's 3% of static drop per rail is shared as 1% inside a partition and 2% at the top.
Measured drops are 0.29% in the partition and 1.71% at the top, at the specification's 1.5 mW per SRAM.
They rest on the SRAMs' typical-only model and are estimates. The top loads each partition's power at
one point, not spread over its supply pins.

Clocks
------

``clk_core`` is the only clock input, 1.125 GHz in the functional mode. It enters at the middle of the
north edge and runs down a trunk in the spine. The register port runs on ``clk_core`` divided by two,
and that clock leaves on ``clk_reg_out``. The AXI4-Lite master must time its inputs and outputs against
the rising edge of ``clk_reg_out`` at the pin. In scan shift (``test_mode`` high) the divider is bypassed
and every flop runs on ``clk_core`` at 200 MHz.

The top's budgets count from the mean arrival of ``clk_core`` at the top's registers, so the chip's clock
at the ``clk_core`` pin is the reference for every ``phy_``, ``fab_`` and ``sb_`` budget.

Port budgets
------------

Each budget is the time outside the block, from or to the ``clk_core`` pin (``clk_reg_out`` for the
register port). Minimum delays are 0 on every port. The views count a BUFx2 driver on every input and a
10 fF load on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``phy_*``
     - 356 ps
     -
   * - ``fab_*``
     -
     - 400 ps
   * - ``sb_*``
     - 445 ps
     - 445 ps
   * - ``reg_*`` (against ``clk_reg_out``)
     - 980 ps
     - 980 ps
   * - ``scan_*``, ``test_mode``
     - a tenth of the period (func), half (shift)
     - the same

The resets are asynchronous. Each drives its synchronizer's set and clear pins and its test bypass
multiplexer, within one core cycle of wire. Its assertion reaches ``sb_rx_ready`` and every
``fab_valid`` bit within two core cycles, and the register port's outputs within one core cycle and
their output budget. These paths run through the second stage's asynchronous clear, so a timer must
follow preset and clear arcs to see them, as the hand-off constraints ask.

The partition ``rx_module`` has budgets of its own, which the spine keeps at every copy, in both modes
and at both corners (*Spine bus plan*, section *Flat slack*, and ``make bus-tables``, which fails on a
negative side). A team that places ``rx_module`` elsewhere must keep them too. They count from the
partition's own mean clock arrival. The registers behind the payload and status outputs are clocked
about 75 ps (slow corner) and 38 ps (fast) after that mean, so the outputs change well after the budget's
minimum, and the SRAMs are clocked 20 and 74 ps ahead of the registers that write into them. The timing
views carry both, so a top built on the views sees the outputs' later clock-to-output.

.. list-table::
   :header-rows: 1

   * - partition ports
     - input delay, max / min
     - output delay, max / min
   * - ``lane_data``, ``lane_ready``
     - 40% / 0
     -
   * - ``payload_*``
     -
     - 40% / -52 ps
   * - ``align_*``, ``flit_*``, ``repair_*``, ``bus_*``, ``rst_n``
     - 60% / 0
     -
   * - ``cfg_*``
     - 60% / 0
     -
   * - status and register bus
     -
     - 55% / -40 ps
   * - ``scan_*``
     - 50% (func), 75% (shift) / 0
     - the same

Resets
------

Apply ``clk_core`` before releasing either reset. ``rst_core_n`` must stay asserted for at least five
rising edges of ``clk_core``, at power-up too. Release ``rst_core_n`` first, and ``rst_reg_n`` at
least four ``clk_reg_out`` cycles later. The clock divider is held while both resets are asserted, so
``clk_reg_out`` stops until ``rst_core_n`` is released, and the register-port master needs those four
edges to run its own synchronous reset.

Either reset may later be pulsed alone. ``rst_core_n`` alone resets the datapath, the sequencer and the
counters in the spine and the partitions, keeps the configuration, and retrains the port if link enable
is set. ``rst_reg_n`` alone resets the register port and the configuration to its defaults while
traffic continues. *Interface*, section *Resets*, gives the details. Assertion acts at once on every
ready output, and release takes effect three core cycles later in the spine and a few more in the
partitions, which see a pipelined copy.

Link bring-up
-------------

Software sets ``CONTROL`` bit 0 after both resets. The sequencer then trains all four modules at once,
sets the port's flit phase, and starts each module by an exchange with the far die. ``LINK_STATUS``
shows each module running, and ``IRQ_STATUS`` bits 7:4 are set as each module starts. The far die must
follow *Sideband protocol*.

Scan
----

The design has full scan with 40 chains, each with its own ``scan_in`` and ``scan_out`` bit. Chains 0 to
31 run through the partitions (eight per copy, 880 flops each). Chains 32 to 38 hold the spine's
``clk_core`` flops (941 or 942 each), and chain 39 the register domain's 311 flops. The kit's scan flop
has only an inverted output, so a chain may deliver the complement of what was shifted in. The scan
shift check (``make checks``) prints each chain's length and whether it inverts. ``test_mode`` high selects the divider and reset bypasses, ``scan_en`` high
selects shift, and both are low in functional operation. The shift clock is ``clk_core`` at 200 MHz.
That check flushes every chain of the final netlists in simulation.

Keep-outs and blockages
-----------------------

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The abstract obstructs M1 to M9
over the whole die, so the chip must route no signal over the block. The chip's supply connects only at
the M9 straps. The spine stretch of the south and north edges must be left open on M5 and M7 for the
pins.

Views
-----

``make handoff`` writes ``build/handoff`` from the final databases and the sign-off output of the last
signed-off build, and reads every view back once with the tool that consumes it. ``readback.txt`` in
that folder holds the read-back lines, and the release record in ``runs/`` quotes them.

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - made by
   * - ``gds``
     - ``d2drx`` with its four partitions merged, and ``rx_module`` alone
     - the final DEF streamed by KLayout with the cells' and the partition's GDS
   * - ``lef``
     - ``d2drx`` as a block (signal pins on M5 and M7, supply pins on M9, obstructions on every layer),
       ``rx_module`` as used inside it
     - the router's abstract writer on each final database
   * - ``lib``
     - timing models of both levels at the slow, typical and fast corners
     - one timer session per corner, from constraints without the driving cell; the top's on sign-off's
       extracted parasitics with the partitions as their models
   * - ``netlist``
     - final Verilog of both levels (``NAME.v``), and the netlist that LVS reads (``NAME.lvs.v``), with
       supply pins and every fill, decap and tap cell
     - sign-off's export of each final layout, and the router's netlist writer for the LVS netlist
   * - ``spef``
     - both levels at the SS, TT and FF extraction corners
     - sign-off's extraction (the kit has one set of rules, so the three files are equal)
   * - ``sdc``
     - each level in the ``func`` and ``shift`` modes, one file per corner, with every procedure of the constraints resolved
     - the timer's constraint writer; the port budgets count from a reference register that each corner
       picks on its own, so each corner has its own file
   * - ``reports``
     - verdict, timing by mode and corner, power, drop per rail, DRC, LVS and cell counts of each level
     - taken from sign-off's report and the cell count

The kit has no layout of its SRAMs, only their abstracts and timing views. Their cells are placed in the
GDS under the macros' names and left empty, and chip assembly must merge the memories' own layout in.
In the read-back, the timer reproduces sign-off's worst setup and hold slack of every level, mode and
corner from the hand-off files alone.

Estimates
---------

The SRAMs have a typical-only timing view and a power figure of 1.5 mW each, which the specification
states. Every power and drop figure, and every path that starts or ends at an SRAM, rests on that model
and is an estimate. The partitions' timing views are models of the routed partition, so the top's own
slack leaves out the paths inside them. Flat timing of both levels on extracted parasitics, in
*Spine bus plan*, covers those paths.
