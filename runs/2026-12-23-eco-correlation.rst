Shift-mode hold ECO timed as sign-off times it
==============================================

The top's ``eco`` stage times the routed top in the scan shift mode and pads the hold misses. In the
clean rebuild it padded to 15 ps, because sign-off had seen the path from
``u_register_port.u_bridge.response_data[4]`` to ``u_register_port.reg_rdata[4]`` 7.6 ps worse at the
fast corner than the stage did. We compared the two timers end by end on the same layout, found the
cause, and changed the stage so that it reads what sign-off reads. The work was done on commit
4ca02ad. The correlation figures below come from the pre-change layout, which is the final layout of
that commit with its 15 ps ECO, timed by ``signoff run --only slack,clocks`` and by the stage's own
session on the same database.

Cause
-----

Both timers see the same netlist, libraries, derates, uncertainty and partition views
(``rx_module_fast.lib``, written in a session of its own and without the driving cell). The
difference lies in two places.

The stage took its parasitics from the router's own quick extraction. Sign-off extracts with
OpenROAD's extractor and the kit's rules, with the cut layers given the resistance of the kit's RC
table, and reads the SPEF. The totals agree within a few percent, but the router's network gives the
long clock nets less delay. On ``clknet_0_clk_core`` both have about 1,730 ohms, yet the Elmore delay
to ``clkbuf_1_0__f_clk_core`` is 13.8 ps against 18.5 ps, and that buffer's stage reads 40.0 ps against
46.1 ps (early). In the shift mode the register clock's registers are clocked through three levels of
``clk_core``'s tree, the test mux, the clock buffer, two delay buffers and their own tree, so the
capture side loses more wire delay than the launch side, and hold into them reads better than it is.

The router's timer also lets the inputs of a gate that carry one signal switch together, which makes
some AND-OR gates faster on the early side. On ``_19826_`` (``AO32x1``, A2 to Y) it reads 11.7 ps where
sign-off reads 19.3 ps. With sign-off's SPEF, 364 ends read more than 1 ps worse than at sign-off for
this reason alone, 76 of them within 40 ps of their limit (by up to 8.9 ps there, 17.6 ps at most).
On some ends of ``reg_rdata`` the two errors cancel.

Loading the slow corner as well changed two of the 22,195 hold ends, ``u_sparing_sequencer.proposal[3]``
and ``[11]``, which read 1.2 to 1.6 ps better with two corners and have over 70 ps of slack. Only the
session with two corners warns that the fast library's XNOR2 and XOR2 lack an arc group of the slow
ones (STA-1122), which we did not follow further. The shift mode creates no divided clock, so the
latency mix of a divided clock does not arise. The finish stage changes nothing either (the stage's session reads 15.07 ps on ``final.odb`` and 15.1 ps
on its own result).

Hold slack at the fast corner, shift mode, pre-change layout (ps):

.. list-table::
   :header-rows: 1

   * - end
     - sign-off
     - stage (as it was)
     - stage, sign-off's SPEF
     - the same, inputs one by one
   * - ``core_request``
     - 11.2
     - 16.9
     - 11.4
     - 11.6
   * - ``reg_rresp[0]``
     - 12.5
     - 17.7
     - 12.6
     - 12.8
   * - ``reg_rdata[4]``
     - 17.6
     - 24.7
     - 17.6
     - 18.0
   * - ``reg_rdata[8]``
     - 16.2
     - 15.2
     - 8.7
     - 16.6
   * - worst of all ends
     - 11.2
     - 15.1
     - 8.7
     - 11.6

On the 10,397 ends within 40 ps of their limit, the stage as it was read from 7.8 ps better to 9.6 ps
worse than sign-off. With sign-off's SPEF and the inputs taken one by one it reads from 0.44 ps better
to 0.97 ps worse. The remaining 0.4 ps on the register port's ends is on the capture clock, which
reaches the register 0.4 ps later in sign-off's delay calculation, 0.3 ps of it at the ``clk_core``
port itself.

Fix
---

The stage now loads the fast corner alone, as sign-off times one corner a session. It writes the
routed layout as DEF, and ``flow/extract.tcl`` extracts it in OpenROAD exactly as sign-off does (the
SPEF of the pre-change layout was the same as sign-off's, byte for byte, but for its date). The stage
reads it with ``read_spef -corner fast`` over a global-route estimate, so that the nets that the
repair changes keep an estimate. The same is done again after the incremental route, for the
stage's closing figure. A hook in ``tools/`` turns off joint switching of inputs for this session.
``set_propagated_clock`` now follows ``read_sdc``, since before it named no clock. Each extraction
takes about 20 s.

Since the stage now differs from sign-off by 0.44 ps at most, the margin went from 15 to 1 ps.

Rerun of ``eco`` and ``finish`` on the pre-change ``route.odb``:

::

    ECO HOLD before: shift hold -17.2 ps (fast)
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 47 hold buffers.
    ECO HOLD after: shift hold 1.3 ps (fast)
    figures: period_ns=0.88889 setup_slack_ns=0.060221 hold_slack_ns=0.000960

.. list-table::
   :header-rows: 1

   * - figure
     - before (15 ps)
     - after (1 ps)
   * - stage before repair (ps)
     - -16.8
     - -17.2
   * - ends under the margin, cells added
     - 280, 211 buffers and 82 resized
     - 40, 47 buffers
   * - stage after repair (ps)
     - +15.1
     - +1.3
   * - sign-off shift hold, fast (ps)
     - +11.2
     - +1.0
   * - stage minus sign-off, worst end (ps)
     - +3.9
     - +0.4
   * - sign-off functional setup, slow (ps)
     - +40.8
     - +60.2
   * - sign-off functional hold, fast (ps)
     - +8.0
     - +7.9

Skew between the two trees in the shift mode
--------------------------------------------

The layout balances ``clk_reg``'s tree against ``clk_core``'s in the functional mode, where the mux
takes the divider's output. In the shift mode the mux took ``clk_core`` from a leaf of ``clk_core``'s
tree instead, 67 ps later than the divider's output at the fast corner. Late clock arrivals (ps) on
the pre-change layout, sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - point
     - func, fast
     - shift, fast
     - func, slow
     - shift, slow
   * - mux input in use
     - 53.4
     - 120.3
     - 113.0
     - 205.2
   * - ``clk_reg`` registers, mean of 313
     - 241.1
     - 307.3
     - 465.5
     - 551.2
   * - ``clk_core`` registers, mean
     - 267.2
     - 267.2
     - 484.1
     - 484.1
   * - difference
     - -26.1
     - +40.1
     - -18.6
     - +67.1

A tree that the tree builder balances for both modes is not to be had, since it balances each clock
on its own in one mode. Moving the mux instead is simple. Its ``clk_core`` input now hangs on the
port's own net, as the divider's clock does, behind three BUFx4 that stand in for the divider's
clock-to-output delay. On the rebuilt top the mux's test input sees the edge at 58.3 ps fast and
112.5 ps slow, and its functional input at 55.9 and 119.4 ps. Both modes then share everything after
the port, including the balancing buffers. This changes ``flow/cts.tcl`` and the settings only, and
the functional mode does not see the new buffers.

The top was rebuilt from its floorplan with that change (the partition as before). The stage found
nothing to pad:

::

    CLOCK BALANCE: clk_reg 1 buffers, -3.5 ps before clk_core's registers at the slow corner (was 28.0), 5.7 at the fast
    ECO HOLD before: shift hold 3.6 ps (fast)
    figures: period_ns=0.88889 setup_slack_ns=0.10133 hold_slack_ns=0.003623

.. list-table::
   :header-rows: 1

   * - point (rebuilt top)
     - func, fast
     - shift, fast
     - func, slow
     - shift, slow
   * - ``clk_reg`` registers, mean
     - 237.3
     - 235.7
     - 457.3
     - 436.4
   * - ``clk_core`` registers, mean
     - 252.4
     - 252.4
     - 473.9
     - 473.9
   * - difference
     - -15.1
     - -16.7
     - -16.6
     - -37.5

In the shift mode ``clk_reg``'s registers now come early rather than late, by about as much as in the
functional mode at the fast corner, and layout already repairs hold for that skew because it times
the functional mode. The worst shift hold at sign-off is +3.6 ps at the fast corner, on a scan hop
from ``u_fabric_merge`` to ``u_payload_station_2`` that is also the worst end of the functional mode,
and the register port's paths have +11.1 ps. At the slow corner the three buffers are 7 ps faster than
the divider, and the mux's test input is 14 ps faster than its functional one, so ``clk_reg`` comes
21 ps earlier than in the functional mode. Hold there is +25.1 ps. Sign-off's clocks check passes on
the rebuilt top, and its port skew in the shift mode at the fast corner fell from 37.9 to 16.2 ps.

Not checked
-----------

- The rebuild ran with 2 threads, the committed layout with 8. Functional setup (+40.8 to +101.3 ps)
  and functional hold at the fast corner (+8.0 to +3.6 ps) moved with it, and the share of the
  thread count and of the tree change in that was not separated.
- Only sign-off's slack and clocks checks ran, not a whole run, flat timing or the project's own
  checks. The GDS of the rebuilt top was not compared with DRC.
- The route stage still repairs hold on the router's own extraction, so the functional mode keeps
  the gap that the ECO had.
- The hook file and ``flow/common.tcl`` changed, so the next build redoes both levels.
