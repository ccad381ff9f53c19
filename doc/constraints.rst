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
``BUFx2_ASAP7_75t_L`` and every output loads 10 fF. Both resets are asynchronous. They are bounded by
one core cycle from the port, ignoring clock latency, and have no hold check. Their paths through the
synchronizers' asynchronous pins to ``sb_rx_ready`` and ``fab_valid`` are bounded by two core cycles,
since the reset pins sit on the north edge and the sideband pins on the south, and to the register
port's outputs by one core cycle and that port's budget. The scan ports get a tenth of the period
outside in the functional mode, where ``scan_en`` is held low, and half of it in the shift mode.

Partition port budgets
----------------------

``rx_module`` sits between registers of the spine. Its lane inputs come from the lane station beside its
pin band and its payload goes to the payload station beside the same band. Alignment, repair, register
bus, reset and configuration signals come from the middle of the spine (flit counter, sequencer, register
bridge and reset distribution), and status goes back there. Every such hop is one core cycle, 888.9 ps
less 27 ps of uncertainty, so 862 ps are shared between the spine side and the partition side of a pin.
A budget is the spine's share, written as the input or output delay of the partition.

We estimate the two sides of each hop at the slow corner as follows. A station register's clock-to-output
with its output inverter is about 60 ps, a port buffer about 20 ps, and a repeated wire on M5 or M7
about 130 ps per 100 um (the 300 um hops of the plan take about 400 ps). The longest hop from the middle
of the spine to a partition pin is about 100 um (67 um up to the far pair's mid-height and 35 um across).

.. list-table::
   :header-rows: 1

   * - ports
     - spine side
     - partition side
     - budget (share of the period)
   * - ``lane_data``, ``lane_ready`` in
     - station register and 30 um of wire, about 150 ps
     - port buffer to the input register, about 100 ps
     - 356 ps (40%)
   * - ``payload_*`` out
     - 30 um of wire and the station's setup, about 120 ps
     - output register and port buffer, about 100 ps
     - 356 ps (40%)
   * - ``align_*``, ``flit_*``, ``repair_*``, ``bus_*`` in, ``rst_n``
     - register and up to 100 um of wire, about 210 ps
     - up to a buffer tree over the whole partition (``rst_n``), about 250 ps
     - 444 ps (50%)
   * - ``cfg_*``
     - ``clk_reg`` register, its later clock, and up to 100 um of wire, about 400 ps
     - port buffer to the input register, about 100 ps
     - 622 ps (70%)
   * - status and register bus out
     - up to 100 um of wire and setup, about 190 ps
     - output register and port buffer, about 100 ps
     - 444 ps (50%)
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - as the control signals
     - as the control signals
     - 444 ps (50%); ``scan_en`` 89 ps (10%) in layout

Each side keeps at least 140 ps beyond its estimate, so neither level's repair depends on the other's.
The lane and payload budgets equal the PHY's share at the top (356 ps is 40% of the period). Every
input is registered at the partition's pins, ``rst_n`` too, so that its tree over the whole partition has
a cycle of its own. The ``cfg_`` inputs come from ``clk_reg`` registers, whose edges fall on ``clk_core`` rising
edges but one divider delay later, so they are timed as core-clock inputs and get the larger share
outside. All minimum delays are 0, below the fast corner's clock-to-output
of any launching register.

The budgets count from the partition's own mean clock arrival. Whether the two sides meet is decided by
flat timing of both levels on extracted parasitics, not by these numbers. *Spine bus plan*, section
*Flat slack*, gives the measured split of every budget group. The estimates above hold for every group
but the lane inputs of the far pair, whose spine side takes about 440 ps at the slow corner, 88.5 ps over
the budget, because the lane station's clock is late against the partition's mean and the hop needs two
buffers. The partition side's margin covers it in flat timing.
