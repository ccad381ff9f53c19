Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below was shown with a concrete failing case. The plan carries
every fix. The last column names the bench run, model or flow run that covers the finding; a finding
whose cover has not run yet says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A repair proposes N = 1032 at flit 1000. The far die acknowledges at 1004 and switches at 1032.
       Our receive buffer is busy, the acknowledgement arrives at 1033, we cancel, and from 1032 every
       lane above the skip is one position off.
     - serious
     - Only the far die decides. It acknowledges only while its flit count is at most N - D, and an
       acknowledgement binds both dies. Answers have priority and reserved room, so their delay is
       bounded. A late acknowledgement retrains the module on both dies.
     - sideband model; bench run ``test=repair`` (acknowledgement at N - D - 1, N - D, N - D + 1)
   * - 2
     - Module 0's latest lane captures beat 0 at edge 100 and module 2's at 101. Read out on one phase
       the latencies differ by one; read out per module, module 2's flit numbers are off by one and a
       repair agreed at N applies to far flit N - 1.
     - serious
     - All 72 lanes are aligned to the port's latest lane at link-up; the flit phase and number start
       there and latency is counted from that lane.
     - bench run ``test=skew`` (module skews 0 to 3 at both phases)
   * - 3
     - A retrain marking lanes 5 and 17 needs 39 bits with a flit number.
     - serious
     - Two message layouts: repair messages carry a map and a flit number, training messages a lane mask.
     - *Sideband protocol*; bench run ``test=retrain`` (mask bit 17)
   * - 4
     - A threshold held in the partition is reset by ``rst_core_n`` and survives ``rst_reg_n``.
     - serious
     - Every configuration register sits in the register domain in the spine and reaches the partitions
       as steady ``cfg_`` inputs.
     - bench runs ``test=reset_core`` and ``test=reset_reg``
   * - 5
     - One flit strobe on every decode bank moves a flit one stage every two cycles, 20 cycles in all.
     - serious
     - A valid bit moves one stage per cycle and enables each bank in turn.
     - bench ``FIGURE latency_cycles`` in ``test=workload``
   * - 6
     - The payload station is enabled on valid, so its valid bit never clears, and a retraining module
       repeats its last flit.
     - serious
     - Valid is registered every cycle with reset; only payload and error bits are enabled.
     - bench run ``test=retrain``
   * - 7
     - A snapshot read is in flight when ``rst_core_n`` drops it and the master waits forever; or a read
       response arrives after ``rst_reg_n`` as the answer to the next read.
     - serious
     - A core-side access in flight at a core reset completes with SLVERR. Requests carry an epoch that
       toggles at each release of ``rst_reg_n``, and a stale response is dropped.
     - bench runs ``test=reset_core`` and ``test=reset_reg``
   * - 8
     - 6,600 flops per partition leave no room in an 86 x 115 um outline at 52%.
     - serious
     - First outline about 94 x 125 um, fixed after the first synthesis with scan flops.
     - synthesis cell count and the utilization check after placement (*Runs*)
   * - 9
     - Ready outputs with synchronous resets take one transfer on the edge on which a reset asserts.
     - minor
     - Every ready output is gated by its reset synchronizer's output.
     - bench runs ``test=reset_core`` and ``test=reset_reg``
   * - 10
     - Holding the divider while both resets are asserted stops ``clk_reg_out`` at power-on.
     - minor
     - The divider stays held; the integration notes require ``rst_core_n`` released first and
       ``rst_reg_n`` four ``clk_reg_out`` cycles later.
     - every bench run's power-on; the four-state reset simulation (not run yet)
   * - 11
     - A skipped lane carries no traffic and would grade good at the next window end.
     - minor
     - A skipped data lane keeps its last grade; skipped spares are graded from the PRBS monitor.
     - bench run ``test=errors``
   * - 12
     - 1,221 south-edge pins on M5 alone fill 84% of its tracks in a 70 um stretch.
     - minor
     - Pins alternate between M5 and M7.
     - the floorplan check and global-route overflow of ``d2drx``
   * - 13
     - About 14,000 cells go to flops, inverters, scan and hold buffers before any logic, so 24,000 cells
       per partition is low.
     - minor
     - ``DESKEW_DEPTH`` is set at the first synthesis to come nearest 24,000 cells, and the planned size
       is corrected if still off.
     - synthesis cell count (*Runs*)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Module 1 runs with map (3, 17) on both dies. ``rst_core_n`` alone returns our map to (16, 17), the
       far die keeps (3, 17), retraining succeeds, and thirteen symbols per codeword are wrong from then
       on. A late acknowledgement ends the same way.
     - serious
     - Every training exchange ends in a start exchange that carries the map and the first data flit and
       is acknowledged under the repair deadline, so both dies start with one map.
     - bench run ``test=reset_core`` (core reset after a repair)
   * - 15
     - With ``DESKEW_DEPTH`` 4, module 2 retrains alone and its marker for flit 1000 arrives in the same
       cycle as flit 999 would. Without a number in the marker the module can align one flit off, and
       FEC and CRC still pass.
     - serious
     - Markers only on flit numbers that are multiples of 16, with the number in beat 1; a lane whose
       marker is out of reach or carries another number fails and is retrained.
     - bench run ``test=retrain``
   * - 16
     - All messages share one valid/ready channel. With one reserved entry left, a request can take it or
       an acknowledgement is refused; both dies' buffers fill with requests and each waits for the other.
     - serious
     - One outstanding request per module per die; the receive queue holds all of them and their
       answers, so ready never waits for a transmission; answers go first in the transmit queue.
     - sideband model with finite queues; bench run ``test=cross``
