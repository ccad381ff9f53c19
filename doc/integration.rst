Integration notes
=================

These notes are for the chip team that places ``d2drx`` at one of the chiplet's four die-to-die ports.

Power-on and resets
-------------------

Apply ``clk_core`` before releasing either reset. Release ``rst_core_n`` first, and ``rst_reg_n`` at
least four ``clk_reg_out`` cycles later. The clock divider is held while both resets are asserted, so
``clk_reg_out`` stops until ``rst_core_n`` is released, and the register-port master needs those four
edges to run its own synchronous reset. Either reset may later be pulsed alone. What each does is given
in *Interface*, section *Resets*.

Both resets are asynchronous to the design and are synchronized inside it. Their assertion acts at once
on every ready output; their release takes effect three core cycles later in the spine and a few more in
the partitions, which see a pipelined copy.

Clocks
------

``clk_core`` is the only clock input. The register port runs on ``clk_core`` divided by two, and that
clock leaves on ``clk_reg_out``. The AXI4-Lite master must time its inputs and outputs against the
rising edge of ``clk_reg_out`` at the pin: the port's budgets are 980 ps each way, as the specification
states. In scan shift (``test_mode`` high) the divider is bypassed and every flop runs on ``clk_core``.

Link bring-up
-------------

Software sets ``CONTROL`` bit 0 after both resets. The sequencer then trains all four modules at once,
sets the port's flit phase, and starts each module by an exchange with the far die. ``LINK_STATUS``
shows each module running, and ``IRQ_STATUS`` bits 7:4 are set as each module starts. The far die must
follow *Sideband protocol*.

Pins
----

PHY and sideband pins sit on the south edge, in the spine's stretch, with modules 0 and 2 to the west
of modules 1 and 3. Fabric, register-port, clock, reset and scan pins sit on the north edge. The PHY's
bump order fixes the lane order: lane 0 of each module is nearest the die edge.
