Specification
=============

maardu-d2drx is the receive side of one die-to-die port. A source-synchronous PHY captures 72 lanes on
their forwarded clock and hands us 16 bits per lane in every core cycle, already word-aligned. We
deskew and repair the lanes, decode four Reed-Solomon codewords per flit, check the flit CRC, keep
per-lane error statistics, and deliver the payloads on an 864-bit fabric stream at 1.125 GHz.

The port has four modules of 16 data lanes and two spares each. Each module is one hardened partition,
``rx_module``, placed four times. The top level, ``d2drx``, is the spine between them and holds the
pipeline stations, the merge onto the fabric stream, the sparing and retrain sequencer and the
register port. What is seen at the ports and registers is given in *Interface*, and the sideband
protocol in *Sideband protocol*.

Throughput and sizes
--------------------

A lane runs at 18 Gb/s, which is 16 bits per core cycle. A flit is two beats of 16 lanes of 16 bits,
64 bytes, so a module delivers one flit every two cycles, and the port four flits every two cycles:
4 x 512 bits / 1.778 ns = 1.15 Tb/s raw. Of each flit, 8 bytes are check symbols and 2 bytes CRC, so the
payload is 54 bytes, and the fabric moves the equivalent of two payloads (864 bits) per cycle.

.. list-table::
   :header-rows: 1

   * - item
     - per module
     - port
   * - lanes (data and spare)
     - 16 + 2
     - 72
   * - lane bits into the partition
     - 288
     - 1,152
   * - payload bits out of the partition
     - 432 + valid + error
     - 1,736
   * - flits per 1,000 cycles
     - 500
     - 2,000

Cell counts
~~~~~~~~~~~

The requirements plan about 110,000 cells and eight SRAMs as placed, which the limits share as about
24,000 cells for each partition and about 14,000 for the spine. ``DESKEW_DEPTH`` was set to 7 at the
first synthesis to bring the partition nearest its share, and it stays there. The synthesized netlists
come to 115,480 cells for the whole die, and the layout adds the cells that the plan did not count:
repair and port buffers, hold cells and the clock trees. The spine grew by about 3,600 synthesized cells
with the link-up measurement and the sparing rules (*Sideband protocol*, Training). In release 1.1 the
far pair's lanes run the spine's length between the PHY boundary register and their stations, which
added about 1,200 repeaters to the spine. The sequencer fixes after release 1.1 (*Design review* rows 38
to 45) added about 230 synthesized cells to the spine, and the link-up mends of *Design review* rows 61
and 62 about 720. Release 1.2 still padded 17,150 hold cells, 3,769 in each partition, many of them on
the SRAMs' inputs. With hold repair at its causes (SRAMs clocked ahead of their writers, late output
registers, delay-cell port buffers on the PHY lanes, repair of the ends that miss only) the die has
6,524. The spine's synthesized count moves by a few hundred cells when the partition's timing views
change, with no change of RTL. We therefore plan on about 27,400 placed cells for each partition, 27,000
for the spine and 136,400 for the whole die, with the eight SRAMs. The partition's outline does not
move, since it was sized from cell area at 52% utilization.

The counts come from ``make cell-count`` on the final layouts. A synthesized cell keeps its name
through the layout, and every stage names the cells it adds, so each placed cell falls in exactly one
row. The scan swap replaces flops in place and adds no cell. Tap, end, fill and decap cells have no
logic function and are left out of the placed count.

.. list-table::
   :header-rows: 1

   * - cells
     - ``rx_module``, each
     - ``d2drx`` spine
     - whole die
   * - planned
     - about 24,000
     - about 14,000
     - about 110,000
   * - after synthesis
     - 23,768
     - 20,408
     - 115,480
   * - synthesized cells kept in the layout
     - 23,337
     - 20,205
     - 113,553
   * - scan-out buffers
     - 5
     - 8
     - 28
   * - port buffers
     - 933
     - 2,285
     - 6,017
   * - design and timing repair
     - 1,082
     - 3,414
     - 7,742
   * - clock tree
     - 525
     - 430
     - 2,530
   * - hold repair
     - 1,475
     - 624
     - 6,524
   * - placed
     - 27,357
     - 26,966
     - 136,394
   * - tap and end cells
     - 1,607
     - 3,152
     - 9,580
   * - placed with taps and SRAMs
     - 28,966 (2 SRAMs)
     - 30,122
     - 145,982 (8 SRAMs)
   * - fill and decap
     - 38,492
     - 65,813
     - 219,781

Partition pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - unit
     - cycles
     - job
   * - input register
     - 1
     - every pin registered at the spine edge
   * - ``lane_deskew``
     - 1 to ``DESKEW_DEPTH``
     - one flop FIFO per lane; the latest lane is read out one cycle after it is written
   * - ``repair_mux``
     - 1
     - shift-style steering of 18 physical lanes to 16 logical lanes, with two skip positions
   * - ``flit_assembler``
     - 1
     - the second beat completes the 512-bit flit register
   * - ``fec_decoder`` (x4)
     - 4
     - syndromes, logs of both syndromes, position and range check, correction
   * - ``flit_crc``
     - 2
     - CRC-16 over the corrected payload, compared with the received CRC, then the payload register
   * - ``spare_monitor``
     -
     - PRBS check on the lanes that the map skips
   * - ``error_counters``
     -
     - per-lane counts, window timer, snapshot write
   * - ``event_logger``
     -
     - corrected events into a FIFO and the log memory
   * - ``lane_classifier``
     -
     - grades and the proposed repair map at each window end
   * - ``module_registers``
     -
     - register bus slave for counters, status and both memories

The decode stages hold a flit for two cycles, so their register banks are clock-gated. A valid bit
moves one stage per cycle and enables each bank in turn, so neighbouring banks load on alternate cycles
and a flit still advances one stage per cycle. No stage relies on a multicycle path.

The locate step is the hardest path in the partition. The two logs are table look-ups of about six
levels, and the position is their difference modulo 255, followed by a range check and a 16-way
one-hot decode. We give the logs a cycle of their own and the subtraction and range check another, so
the correction stage only decodes the position and XORs the magnitude into one byte.

Latency
-------

.. list-table::
   :header-rows: 1

   * - edge after the PHY boundary capture
     - register
   * - 1
     - lane station (spine)
   * - 2
     - partition input register
   * - 3
     - deskew FIFO (latest lane)
   * - 4
     - repair mux output
   * - 5
     - flit register (second beat)
   * - 6 to 9
     - syndromes, logs, position, correction
   * - 10, 11
     - CRC, payload output register
   * - 12
     - payload station (spine)
   * - 13
     - fabric output register, first half

The specification's limit is 18 cycles, so 5 cycles remain for stations that placement may still ask
for. If one bus of one pair needs a second station, the same bus of the other pair gets a delay
register, so every module keeps the same latency. No station was added, so every bus has one
station, and every module's flit takes 13 cycles.

The testbench holds that figure. Its fabric monitor measures each delivered flit from the edge on which
the latest lane's first beat is captured in the PHY boundary register to the edge on which the flit's
first half leaves the fabric output register, and the run fails unless every module's smallest and
largest figure are both 13. The check is made at these points:

.. list-table::
   :header-rows: 1

   * - run
     - where the latency is checked
   * - ``test=workload``
     - sustained traffic at full rate on every module (2,000 flits per 1,000 cycles)
   * - ``test=skew +phase=0``, ``+phase=1``
     - lane skews of 0 to 6 cycles, different for each lane and module, at both flit phases, and again
       after a repair on the module with the latest lane; then after each measurement case at the same
       phase: the measurement started inside a train, after it and after a late lane's marker, a lane
       ``DESKEW_DEPTH`` cycles early, an early lane 0 of module 3 and of module 0, and a latest lane whose
       beat 1 fails its check and is spared (13 from the latest arrival that the measurement used, 15
       from the latest lane in service)
   * - ``test=repair``
     - after repairs whose acknowledgement comes at N - D - 1, N - D and N - D + 1
   * - ``test=retrain``
     - after module 2 retrains alone in mid-traffic
   * - ``test=reset_core``
     - after ``rst_core_n`` alone in mid-traffic, once the port has retrained
   * - ``test=reset_reg``
     - after ``rst_reg_n`` alone in mid-traffic, with traffic running through it
   * - ``test=cross``
     - after a far-die retrain request that crosses our repair request
   * - ``test=ranking``
     - after automatic repair at every window length
   * - ``test=link_faults``
     - after each link-up case, counted from the latest lane of the measured span, including automatic
       repair on modules started with dead lanes, a number bit stuck at one for the whole run, a start
       that applies in the cycle of a stop, and a module stopped while another's alignment is outstanding

Sign-off runs these on the RTL (its bench check) and on the final netlists (its gate-level check, from
three random start states and from all ones): at the top with the spine's final netlist and the
partitions as RTL, and at the partition's level with the partition's final netlist in all four copies.
The release record in ``runs/`` names the commit and the runs that passed.

Memories
--------

Each partition holds two SRAMs of the kit behind wrappers.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - words x bits
     - size (um)
     - use
   * - ``snapshot_ram``
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - one snapshot per window, 64 windows
   * - ``event_log_ram``
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - corrected events, circular

Both are single-port and have only a typical timing view with 218 ps clock-to-output, so sign-off
derates them by 10% and every figure that rests on them is an estimate. Power analysis adds 1.5 mW per
SRAM, as the specification states.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk_core``
     - port
     - 888.888 ps (1.125 GHz)
     - everything but the register port
   * - ``clk_reg``
     - divide-by-2 of ``clk_core`` in the spine
     - 1,777.8 ps
     - register port and configuration registers
   * - ``clk_reg_out``
     - ``clk_reg`` forwarded to an output port
     - 1,777.8 ps
     - timing reference of the AXI4-Lite port
   * - ``clk_core`` in mode ``shift``
     - port
     - 5 ns
     - scan shift; ``clk_reg`` follows ``clk_core`` through the test bypass

``clk_core`` enters at the middle of the north edge and runs down a trunk in the spine. Every tree is
built balanced, with its skew bounded at 5% of the core period (44 ps), the spread about their mean that
sign-off allows the registers on port paths. The tree taps each partition's clock pin at the middle of
its spine edge. Clock buffers in front of that pin bring the
partition's mean register arrival, its pin's arrival plus the insertion delay of its timing view, to
within half a buffer (about 18 ps at the slow corner) of the mean of its own stations, because those
registers launch and capture at its pins. ``clk_reg`` starts one divider delay
after ``clk_core``, so the paths from ``clk_core`` to ``clk_reg`` need hold margin.

Inside the partition two groups of sinks are clocked apart from the tree's balanced arrival on purpose.
Each SRAM has a clock buffer of its own on the tree net that clocks it closest to 40 ps ahead of the
registers that write into it, because its inputs need 50 ps of hold. As built, at the slow corner, the
snapshot memory is 20 ps ahead and the event log memory 74 ps, since the nearest net to a 40 ps lead
for the latter is the tree's root. The 538 registers behind the payload and status outputs sit behind
two clock buffers of their own on each leaf, about 75 ps (slow) and 38 ps (fast) after the mean, so that the outputs hold
past their budgets without delay cells in the data path. *Constraints* (Repair margins) gives the
reasons.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous active-low inputs. Each has a synchronizer built from
non-scan asynchronous flops behind a wrapper. Every other flop has a synchronous reset, because the kit
has no scan flop with an asynchronous reset. The core reset reaches the partitions through a pipeline of
equal depth for all four. What each reset alone does is given in *Interface*.

Test
----

The design has full scan. The kit's ``SDFH`` flops replace the plain flops after the floorplan, and the
chains are stitched by placement after global placement. Each partition has eight chains of about equal
length with their own pins, and the spine has eight more, each with a ``scan_in`` and ``scan_out`` bit at
the top. ``scan_en`` drives every clock gate's test enable through a buffer tree, and ``test_mode``
selects the divider bypass and the reset bypass. No chain ends on a synchronizer's first stage.

Floorplan
---------

The PHY edge is south and the fabric edge north. The spine is a vertical strip in the middle of the die
with the near pair of partitions (``u_module_0`` west, ``u_module_1`` east) against the PHY edge and the
far pair (``u_module_2`` west, ``u_module_3`` east) against the fabric edge. The partition's abstract has
every signal pin on its west edge, so east partitions are placed R0 and west ones mirrored (MY), and lane
0 stays nearest the PHY edge in all four. Each lane's 16 input bits sit beside the payload bits that come
from that lane, so the datapath runs straight across the partition. The two SRAMs sit on the partition's
outer edge with their pin edge facing the spine.

The partition outline was sized from the synthesized netlist and is frozen with the RTL. At
``DESKEW_DEPTH`` 7 the cells take 3,795 um2, and the scan swap adds 513 um2. We add 10% for the clock tree,
repair and hold buffers, then the SRAMs (1,907 um2), and divide by the utilization target of 52%. The
floorplan script still prints this estimate beside the frozen outline, so that a drift shows:

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - partition core
     - (1.10 x (3,795 + 513) + 1,907) / 0.52 = 12,800 um2, 97.96 x 130.68 um at 3:4
   * - partition die
     - 100.12 x 132.84 um
   * - spine
     - 70.2 um
   * - channel between near and far pair
     - 9.72 um (at most 12 um)
   * - top die
     - 274.75 x 279.72 um

The spine is sized by its vertical buses. Between the pairs it carries the near pair's payloads north
(868 bits), the far pair's lanes from the PHY boundary register (576 bits) and the control and register
buses (about 300 bits), about 1,750 bits in all. M3, M5 and M7 give about 64 tracks per um together, of
which we plan on 40%, so about 26 per um and 67 um of width; we take 70 um. The PHY and sideband pins,
1,220 of them, sit on the spine's stretch of the south edge and alternate between M5 and M7, because
one layer alone would fill 84% of its tracks there.

The PHY boundary register lies against the south pins, the fabric merge and its output register against
the north pins, the stations beside each partition's pin band, and the sequencer, flit counter and
register bridge in the middle of the spine. Each station register is placed level with the partition pin
that it drives or reads, in up to four columns starting 2.3 um off the partition's edge, before the rest
is placed around it. A copy's 755 station registers fill about two columns of its 130 um band, so the
lanes keep the PHY's order along the band, and the far pair's long hop is the one from the PHY boundary
register up to its stations, about 250 um. The sideband port is fenced at its pins, and the core reset
synchronizer with its pipeline in the middle of the spine, level with the partitions' reset pins.

Power
-----

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top has rails
and M5 and M6 straps in the spine, M7 straps over the whole die that reach the partitions' M6 pins, and an
M8 and M9 mesh. Supply enters at bump sites on M9, given to sign-off as ``power.sources``, each rail on a
pitch of about 40 um, so that static drop is measured from real feed points. The specification's 3% per
rail is shared as 1% inside a partition and 2% at the top, because the drops of the two levels add. Each
SRAM is counted at 1.5 mW, as the specification states, and every figure that rests on the SRAMs is an
estimate.
