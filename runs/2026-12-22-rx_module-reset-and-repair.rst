Partition placement: reset tree and setup repair
================================================

Layout runs of ``rx_module`` at ``DESKEW_DEPTH`` 7, slow corner, ideal clocks at placement, 5% derates
and 27 ps setup uncertainty (``constraints/rx_module_flow.sdc``), four threads.

First run
---------

Placement missed by 323 ps, and every one of the worst paths started at ``rst_n``::

   444.44  444.44 ^ input external delay
    69.64  516.36 ^ input378/Y (BUFx2_ASAP7_75t_R)
   ...    (five buffers of the reset tree, an OR with align_start)
    45.00 1143.15 ^ _30592_/Y (AO32x1_ASAP7_75t_R)
          1143.19   data arrival time
          -323.50   slack (VIOLATED)

The reset reaches all 8,000 flops of the partition, and its budget gave the spine half the cycle, so its
tree had 420 ps. We register ``rst_n`` at the pin, like every other input, so the tree starts at a
register and has the whole cycle. The reset now acts one cycle later in the partition, which nothing
depends on.

Second run
----------

Placement then missed by 126.5 ps on the saturating counters of ``error_counters`` (eleven levels from a
counter through an adder of full-adder cells and the saturation multiplexer back to itself). The
placement stage had no timing repair, only buffering for slew and capacitance, so it showed the netlist
as synthesized rather than what the layout can reach. We added setup repair on ideal clocks at the end of
placement; hold repair stays after the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - place WNS (ps)
     - place TNS (ps)
     - CTS WNS (ps)
     - route WNS (ps)
     - route hold (ps)
     - instances after route
   * - reset from the pin
     - -323.5
     - -51,561
     - +28.8
     - +44.2
     - +7.7
     - 31,287
   * - reset registered
     - -126.5
     - -14,070
     - +28.2
     - +32.2
     - +8.1
     - 31,030
   * - and setup repair at placement
     - +28.0
     - 0
     -
     -
     -
     -

Global routing left four gcell edges over their adjusted capacity, each with free tracks, and the router
finished with no violations. These are the flow's own figures on estimated or globally routed
parasitics; sign-off timing on extracted parasitics has not run on these databases.
