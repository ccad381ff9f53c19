Constraints
===========

Both levels have a functional and a scan shift mode, each in its own SDC file under ``constraints/``
(``rx_module_func.sdc``, ``rx_module_shift.sdc``, ``d2drx_func.sdc``, ``d2drx_shift.sdc``). A mode file
sets the period, reads the level's clock file, holds the test inputs by case analysis and then reads the
level's port budgets, so that the budgets can count from the clock tree's mean arrival. Times are in ps
and loads in fF, as the kit's libraries use them.

Layout reads a third file per level (``*_flow.sdc``). It has the functional clocks but leaves
``scan_en`` free, so that hold on the scan chains is repaired together with the functional paths.
At the top, ``scan_en`` gets two core cycles to the ``clk_core`` registers and partition pins in layout,
because the top's share and the partition's share of one cycle would otherwise both be spent before the
partition's scan flops. Sign-off times it in the shift mode, at 5 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func / shift)
   * - ``clk_core``
     - port ``clk_core``
     - 888.888 / 5000
   * - ``clk_reg``
     - output of the divider's clock buffer, divided by 2 from ``clk_core``
     - 1777.776 / (bypassed)
   * - ``clk_reg_out``
     - port ``clk_reg_out``, a copy of the clock on that buffer (of ``clk_core`` in shift mode)
     - 1777.776 / 5000

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. Every cell and net is derated by
5% early and late, and the SRAMs by 10%, because their Liberty is typical only. The derates stand in the
clock files, so layout, views and sign-off read the same ones. In shift mode ``test_mode`` is
high, the divider is bypassed, and every flop of both levels runs on ``clk_core``.

Top-level ports
---------------

The PHY, fabric and sideband budgets are the specification's (356, 400 and 445 ps). The register port
is timed against ``clk_reg_out`` at its pin, 980 ps each way. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loads 10 fF. Both resets are asynchronous. Each drives its
synchronizer's set and clear pins and the test bypass multiplexer, is bounded by one core cycle from
the port, ignoring clock latency, and has no hold check. In the functional mode a reset reaches the
outputs through the second stage's clear, an arc that the timer skips by default, so the constraints
set ``sta_preset_clear_arcs_enabled`` and the layout, sign-off, the flat timing and the hand-off views
all time it. The paths from the reset pins to ``sb_rx_ready`` and ``fab_valid`` are bounded by two core
cycles, since the reset pins sit on the north edge and the sideband pins on the south, and those to the
register port's outputs by one core cycle and that port's budget. The scan ports get a tenth of the period
outside in the functional mode, where ``scan_en`` is held low, and half of it in the shift mode.

Partition port budgets
----------------------

``rx_module`` sits between registers of the spine. Its lane inputs come from the lane station beside its
pin band and its payload goes to the payload station beside the same band. Alignment, repair, register
bus, reset and configuration signals come from the middle of the spine (flit counter, sequencer, register
bridge and reset distribution), and status goes back to the control station beside the band and to the
register bridge. Every such hop is one core cycle, 888.9 ps less 27 ps of uncertainty, so 862 ps are
shared between the spine side and the partition side of a pin. A budget is the spine's share, written as
the input or output delay of the partition, and counts from the partition's own mean clock arrival.

A budget holds when both sides keep it at every copy, in both modes and at both corners. Flat timing of
both levels measures that (*Spine bus plan*, section *Flat slack*). An input's spine side is the
partition's budget plus the clock at its reference register, the register that its own sign-off chose,
less the flat arrival at the pin, and the partition side is the rest of the flat slack. Outputs are the
mirror. The top's early and late spread on its tree up to the copy's clock pin (about 30 ps at the slow
corner) counts to the spine side, since the partition's own sign-off starts its clock at that pin.
``make bus-tables`` fails when either side is negative anywhere.

Release 1.0 kept every flat path but not every budget. Under this split its layouts gave the figures in
the first columns below, and the budgets were set from them and from a trial top with the new station
placement. The last column gives the smallest margin of each side in the release 1.1 record run, the worst copy
over both modes and both corners.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - ports
     - release 1.0, worst side (ps)
     - budget at release 1.1, max / min
     - release 1.1, smallest margin, spine / partition (ps)
   * - ``lane_data``, ``lane_ready`` in
     - spine -117.0 (module 3, its station in the near half, two buffers to the far pins)
     - 40% / 0, unchanged
     - setup 168.5 / 298.3, hold 22.7 / 19.6
   * - ``payload_*`` out
     - hold spine -34.3 (module 1, minimum 0), partition 29.5 (fast)
     - 40% / -52 ps
     - setup 129.9 / 153.7, hold 21.0 / 4.1
   * - ``align_*``, ``flit_*``, ``repair_*``, ``bus_*`` in, ``rst_n``
     - setup spine -13.4 (module 3, ``flit_number``), partition 199.1
     - 60% / 0 (was 50%)
     - setup 54.2 / 131.1, hold 29.5 / 18.5
   * - ``cfg_*``
     - setup spine 328.9, partition 25.2
     - 60% / 0 (was 70%)
     - setup 240.4 / 97.0, hold 55.1 / 17.6
   * - status and register bus out
     - hold spine -4.5 (module 1, minimum 0); setup spine 34.4, and -24.4 in the trial top
     - 55% / -40 ps (was 50% / 0)
     - setup 57.7 / 64.8, hold 38.1 / 7.4
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift setup spine -501.7 (module 1)
     - 50% (func), 75% (shift) / 0 (was 50% in both)
     - setup 71.8 / 60.4 (func), 752.1 / 548.5 (shift), hold 9.9 / 19.5

The lane budget did not change. The far pair's stations sat in the near pair's half of the die, so
the hop to the far pins took two buffers and about 470 ps. Beside the band the station's clock-to-output,
its inverter and a few um of wire take about 190 ps, and the 250 um to the far pair moved into the
boundary register's hop, which has a whole cycle.

The payload's minimum is negative because the station captures after the partition's mean edge: the
top's clock spread at the partition's clock pin (about 30 ps slow, 20 ps fast), the station's hold time,
and up to half a clock buffer (18 ps) between the balanced partition and its stations. So the payload
must hold 52 ps past the edge, which the partition's hold repair provides. Status and register bus
outputs reach the register bridge in the middle of the spine, whose clock is not balanced to the
partition, and hold 40 ps.

The commands reach the far pair from the flit counter and sequencer at the south of the spine, about
200 um away, so their share grew to 60%. The partition registers every such input at its pins, ``rst_n``
too, so its side needs a port buffer and the input register's setup. The configuration share fell from
70% to 60% because the partition side was thinnest there, while its ``clk_reg`` registers reach the pins
with 240 ps to spare. Status outputs got 55% after the register bus return lengthened in the new
placement.

In the shift mode the top's scan pins keep half of the 5 ns period outside, and the spine's wire and
``scan_en``'s buffer tree take about 550 ps more before the partition's pins, so a partition share of
half the period left the spine side 501.7 ps short. At 75% the partition keeps 1,223 ps for its own
``scan_en`` tree and the first flop of each chain. In the functional mode ``scan_en`` is held low and the
top gives the scan pins a tenth of the period, so the partition keeps half. Layout leaves ``scan_en``
free and gives the scan inputs a tenth of the period, so the shift paths get their hold repair at the
functional clock.

Repair margins
--------------

Layout repairs setup and hold against margins that sit above sign-off's floors, and each stage takes
the gap that it was measured to read better than the next judge. Hold repair pads only the ends that
miss its margin, keeps the stage's setup margin, and leaves port buffers, the nets from output buffers
to their ports and the register bridge's inputs alone (*Design review* rows 48, 51 and 53).

.. list-table::
   :header-rows: 1

   * - level
     - setup (tree / global route / route)
     - hold (every stage and the shift-mode ECO)
     - reason
   * - ``rx_module``
     - 45 / 45 / 40 ps
     - 8 ps
     - Setup aims at sign-off's floor of +40 ps, and the routed stage read the worst path 9 ps worse
       than sign-off in release 1.2. Hold takes the floor of +5 ps plus the 2.2 ps by which the routed
       stage read an input port's path better than sign-off, since each session picks its own
       reference register for the port budgets.
   * - ``d2drx``
     - 10 / 10 / 45 ps
     - 7 ps
     - A 45 ps setup margin before routing took about 1,400 more cells on paths that the routed stage
       met anyway. Flat timing read the PHY lanes' hold 4.6 ps worse than the routed stage, and its
       floor is +1 ps.

At the top, hold repair keeps 45 ps of setup at every stage, the routed stage's margin, rather than
the stage's own setup margin, because no later repair takes a hold cell back out of a path. With 10 ps
at the tree stage a hold cell went onto ``sb_tx_ready`` ahead of the gate that enables all 33 sideband
transmit registers, took 45 ps from each of them, and left flat setup at +34.0 ps. Setup repair on
global routes changes only the cells of failing paths at the top. Left to size every cell together
there, it took 1,921 cells up or to a faster threshold for 2 ps.

Flat timing counts the top's output budgets from the mean clock arrival of every register on the die,
and the partitions' 28,000 registers put that reference about 64 ps ahead of the spine's own mean. In
the hold recovery's first build this left ``fab_valid[3]`` at +9.8 ps flat against +74.2 ps at the
top's sign-off. The top's routed stage therefore reads the core clock's output maximums 65 ps longer
before its last repair (the output lead), which brought the fabric outputs to +80.7 ps flat for 62
resized cells. The lead is not applied before routing, where it took 804 repair buffers on estimated
wires.

The margins do not cover the budget split for the partition's outputs. Flat timing splits the output
hold budgets against the late arrival of the partition's reference register, and there the outputs
held about 32 ps less than the partition's own timing of the same budget shows. The 538 registers that
launch into the payload and control outputs are therefore clocked two clock buffers late (about 75 ps
at the slow corner and 38 ps at the fast), which sign-off's clock check allows for them as listed
offsets. In the spine the PHY and sideband receive inputs, whose hold needs 40 to 54 ps against the
input budgets' minimum of 0, take the kit's largest delay cell as their port buffer.
