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

Findings on the link-up change
------------------------------

The change to link-up was reviewed in the same way before its RTL was written. It covers the measurement
window, the sparing of lanes at the start, the give-up rule and the automatic repair rule in *Interface*
(Link training and alignment) and *Sideband protocol* (Deadline rule, Training).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - With ``DESKEW_DEPTH`` 7, 71 lanes arrive over cycles t to t + 2 and lane 5 of module 1 at t - 7. Its
       marker opens the window t - 7 to t - 1, no lane 0 qualifies and the window is dropped. The ignore
       time t to t + 15 swallows the other 71 markers, and lane 5 opens the next window at t + 25, so the
       port never comes up. A lane 12 cycles late does the same whenever the measurement starts between
       the train and that lane. If the early lane is lane 0 of module 3, it qualifies alone, the latest
       arrival is t - 7 and every other lane fails, at every port measurement. A payload word 0xA5C3 still
       on the lanes when the measurement starts (nothing keeps the tail of data off the pins) gives a
       wrong phase: at t - 3 on lane 4 of module 2, with the train over t to t + 5, the window ends at
       t + 3 and the lanes at t + 4 and t + 5 fail. Lone alignment keeps that phase, so a module with three
       such lanes gives up for good and one with two uses both spares.
     - serious
     - The measurement observes one marker period plus a deskew window from the first marker, counts
       each lane once, and measures on the span of ``DESKEW_DEPTH`` cycles that holds the most lanes, ties
       to the earlier span. Lanes outside it are judged by the alignment. It starts 32 cycles after the
       last training exchange and is dropped, to open again on the next marker, when the span holds fewer
       than 16 lanes or the number vote fails. It opens only at the head of a marker train.
     - bench run ``test=link_faults``, cases "early and late lanes" (lane 5 of module 1 ``DESKEW_DEPTH``
       cycles early and lane 12 of module 3 twelve cycles late, both spared), "stray marker word on lane 4
       of module 2" and "stray marker word" (on lane 0 of module 0, three cycles before the measured
       marker). The last case first failed: every module failed four alignments before the port was
       measured again, because the observation had opened in the middle of a train. An observation now
       opens only on a marker after ``DESKEW_DEPTH`` quiet cycles, and all three cases pass. Bench runs
       ``test=skew +phase=0`` and ``+phase=1`` place the start of the measurement against the trains, by
       holding the far die's training answer, in cases "late lane, start inside the train", "late lane,
       start after the train", "late lane, start after its marker" (lane 12 of module 3 twelve cycles
       late), "early lane, start between it and the train" and "early lane, start inside the train" (lane 5
       of module 1 ``DESKEW_DEPTH`` cycles early). Cases "early lane 0 of module 3" and "early lane 0 of
       module 0" show that an early lane 0 no longer qualifies alone: it lies outside the best span, the
       other seven number lanes give the number, and the lane is spared.
   * - 18
     - Lane 9 of module 2 stuck at zero gives the PHY nothing to lock to, and ``phy_rx_ready[2]`` means word
       lock on every lane of the module, so it stays low. Module 2 never sends ``TRAIN_REQ``, and the
       measurement waits until all four training exchanges are complete, so modules 0, 1 and 3 never come
       up either. This is the case that the change set out to fix. A module whose lock is lost for good
       holds the port down the same way, which contradicts the closing statement that the port comes up
       whenever one module can align.
     - serious
     - ``phy_rx_ready`` is stated as the module's receive lock, which a dead lane does not drop. The port
       is measured once every module with lock has finished its training exchange, and a module that gains
       lock later is aligned alone.
     - bench run ``test=link_faults``, cases "lane 9 of module 2" (lane 9 dead with ``phy_rx_ready[2]``
       high) and "module 2 without lock" (``phy_rx_ready[2]`` low from before link-up)
   * - 19
     - The spare monitor predicts each bit from the bits 15 and 14 places before it, so a lane stuck at
       zero never mismatches, and a skipped data lane keeps its last grade (good after reset). Module 2
       starts with (9, 16) for dead lane 9. At a window end spare 16 shows one byte error and lane 3 is
       failing. The ranking replaces the good skipped lane with the lower count, lane 9 (0 errors), and
       automatic repair moves to (3, 16), which puts the dead lane back in service with one bad symbol in
       every codeword. A dead spare 17 that the start kept skipped is chosen the same way. With two dead
       lanes started as (9, 12), both good at 0 errors, the tie replaces lane 12, and the next window trades
       it for lane 9, which then stays in service.
     - serious
     - As proposed: an all-zero checked beat counts two errors in the spare monitor, and the classifier
       grades the lanes that failed the alignment failing when the start applies.
     - bench run ``test=link_faults`` covers both parts of the fix. Dead spares read as skipped and failing
       in case "spare lanes", and a spared data lane reads as failing in case "lane 9 of module 2". Bench run
       ``test=link_faults``, case "automatic repair with dead lanes", starts modules with (9, 16), (9, 12)
       and a dead spare 17 under automatic repair: each repairable failure costs one exchange, one
       interrupt and one record, a failure with no good skipped lane sends no request, and no dead lane
       returns to service.
   * - 20
     - The give-up rule cannot be built or checked from the text. Module 2 gives up with lanes 3, 9 and 12
       failed, and the far die then sends ``TRAIN_REQ`` for it. *Sideband protocol* (Exchanges) answers
       after ``align_start``, and the give-up text keeps the failed lanes only because no ``align_start``
       is sent, while the new port table holds ``align_fail`` until the next result. So ``STATUS`` either
       keeps or loses the lanes. It is not said whether a fourth failure on one or two lanes is spared or
       gives up, whether the count restarts when a retrain command brings the module back (or it gives up
       again on its next failure), or that clearing and setting link enable, which a register reset
       followed by a write of ``CONTROL`` does, retrains a module that gave up.
     - serious
     - ``align_fail`` holds until the next alignment result. A failure that can be neither skipped by the
       agreed map nor spared counts. The count restarts on a clean or spared alignment, a retrain command,
       a core reset and at the give-up. Link enable cleared ends the give-up, as do a retrain command and
       the moment no module is starting or running.
     - bench run ``test=link_faults``, cases "three dead lanes of module 0" and "three dead lanes" (a core
       reset after the second or third failure, then four trainings to the give-up, far ``TRAIN_REQ`` while
       given up, link enable cleared and set, retrain command), "three dead lanes before a register
       reset" and "module 1 alone with a wrong number" (the only module with lock fails four alignments,
       retrains and the port is measured again)
   * - 21
     - The models no longer describe the protocol. The sideband model starts every module with the map
       that both dies last agreed, while a start now carries a map made from the failed lanes. A module that
       gave up answers a far ``TRAIN_REQ`` and stays down, a state the model lacks, and its liveness check
       (every module can reach running) is false for such a module. The automatic repair rule (no map
       pending, never the agreed map) is not modelled either. The results in *Sideband protocol* (Models)
       still stand for the old rules.
     - serious
     - The sideband model gained the free start map, alignment failures with the give-up state and its
       return, and the automatic repair rule (see *Sideband protocol*, Models). It was changed alongside
       the RTL, not before it.
     - sideband model, with the result given in *Sideband protocol* (Models), and bench run
       ``test=link_faults``
   * - 22
     - The start map is chosen by position, not by health. Module 1 runs with (3, 9) after two repairs,
       and spare 17 then dies. The single failed lane is paired with the lower skip, (3, 17), and lane 9
       returns to service even if the classifier grades it failing and lane 3 recovered. With (16, 17) and
       dead lane 9 the start gives (9, 16) and puts spare 17 in service although the monitor grades it
       marginal and spare 16 good.
     - minor
     - Not changed. The spine holds no lane grades, so the choice stays by position and is stated as such
       in *Sideband protocol* (Training). Listed in the README's known weaknesses.
     - bench run ``test=link_faults``, cases "dead spare with both skips on data lanes" and "dead lane with
       a marginal spare"
   * - 23
     - The spared lanes are those of the second alignment alone. Lane 3 of module 0 misses a marker in the
       first alignment and lane 12 in the second. Lane 12 takes a spare after one miss, which the second
       chance was meant to prevent. A module started as (9, 16) for dead lane 9 fails on lane 9 at every
       later retrain, although the agreed map already skips it, and needs a second training round each
       time.
     - minor
     - As proposed: only lanes that failed the alignment before as well are spared, and failed lanes that
       the agreed map skips count as passed.
     - bench run ``test=retrain``, cases "a different lane in each alignment" (lanes 3 and 12 of module 3)
       and "lane 5 of module 1 missing every marker" (spared at its second failure), and bench run
       ``test=link_faults``, case "module 2 after a far training request" (started with lane 9 spared)
   * - 24
     - The agreed-map rule stops only an identical second request. With a window of 16 flits (exponent 0),
       lane 3 fails at window end W with spare 16 at 2 errors and spare 17 at 0, and (3, 16) is acknowledged
       for a flit N 64 flits ahead. The window ends before N are still graded against (16, 17). At the last
       of them spare 16 shows 0 errors and spare 17 one, so its candidate is (3, 17). After N that candidate
       differs from the agreed map and is requested, and lane 3 is repaired twice.
     - minor
     - An armed candidate is dropped when a repair or start applies, a window end within 32 cycles after
       that is ignored, and the agreed map is never requested. The first bench run of the rules without
       the 32-cycle rule repaired lane 5 twice at 16-flit windows, from a window that ended four flits
       before N.
     - bench run ``test=ranking``, part auto_repair (window exponents 0 to 4, with the PRBS flips moving
       from spare 16 to spare 17)
   * - 25
     - The flit number rests on one lane per module and is unchecked when only one lane 0 qualifies. With
       lane 0 dead on modules 1 to 3 and bit 8 of lane 0 of module 0 stuck at one, that lane still shows
       0xA5C3 and reads beat 1 as N + 0x100, a multiple of 16, for every N with bit 8 clear. Every lane of
       the port then fails its beat 1 check and the port is measured again, once per training round, until
       a marker with bit 8 set comes. With four qualifying lanes split two against two, the lower pair wins
       without a check.
     - minor
     - As proposed, with lanes 0 and 1 of every module. A lone qualifying lane is still taken unchecked, as
       *Sideband protocol* (Training) states.
     - bench run ``test=link_faults``, case "a lone number lane with a wrong number" (in the measured marker
       beat 1 of lane 0 of module 0 is another multiple of 16 and the other lanes 0 and 1 are no multiple
       of 16, so every module fails four alignments and the port is measured again), case "module 1 alone
       with a wrong number" (the same on lane 0 of module 1, the only module with lock), and cases "four
       against four", "three against two" and "two against two" (the pair with the lower lane wins). Cases "stuck bit 8 on lane 0
       of module 0 with lanes 1 alive" (outvoted by the lanes 1), "stuck bit 8 on lane 0 of module 0 with
       lane 1 of module 0 alone beside it" (the two disagree, and observations are dropped until a marker
       with bit 8 set) and "stuck bit 8 on the only number lane" (taken unchecked, four failures, the port
       measured again) hold the bit at one for the whole run. The last case first failed on the rule of
       row 42 and now expects six training requests, the dead lanes the last mask.
   * - 26
     - A module that gave up reads as down (0) in ``LINK_STATUS``, the same as a module in the quiet time.
       The stop is "logged as a module event", but no log holds module events (the event log holds
       corrected symbols). A start that spares lanes changes the map without an entry in
       ``REPAIR_STATUS`` or an interrupt, so software cannot tell that a spare was used. The state table
       enters aligned on ``align_point``, but the failed lanes are known only with ``align_done``.
     - minor
     - As proposed: ``LINK_STATUS`` [12:9] shows a module that gave up, ``IRQ_STATUS`` [11:8] is its
       interrupt, ``REPAIR_STATUS`` result 6 records a start that spares lanes, and the state table enters
       aligned on ``align_done``.
     - bench run ``test=link_faults`` reads ``LINK_STATUS`` [12:9], ``IRQ_STATUS`` [11:8] and
       ``REPAIR_STATUS`` result 6 after each case, and bench run ``test=retrain`` reads result 6 for lane 5 of
       module 1. Every link-up case requires ``IRQ_STATUS`` [11:8] clear on the modules that came up (row 38).
       Bench runs ``test=skew +phase=0`` and ``+phase=1``, case "aligned before the start", read ``STATUS``
       down before the measurement and aligned while the far die holds the start answer, for a clean
       module and for one with a failed lane. The few cycles between ``align_point`` and ``align_done``
       cannot be seen through register reads, so no run tells entry on ``align_done`` from entry on
       ``align_point`` (listed in the README). Case "fourth failure in the cycle of a pass" of
       ``test=link_faults`` reads ``LINK_STATUS`` [9], ``IRQ_STATUS`` [8] and ``STATUS`` down with the failed
       lanes for a module that gives up after aligning alone.
   * - 27
     - Three rules a testbench needs are wrong or open. A lane that shows no marker in the window is said
       to fail, but when the measurement starts during a train, a lane whose marker came just before the
       window still holds it at the align point and passes. "After any window the spine ignores markers
       for 16 cycles" reads as if it followed a successful window too. The 13-cycle latency counts from
       the port's latest lane, which is now the latest lane seen in the window and can be a lane that
       fails its beat 1 check and is spared. Counted from the latest lane in service, the figure reads 14
       or more.
     - minor
     - As proposed, except that no ignore time remains: a dropped observation opens again on the next
       marker.
     - bench run ``test=link_faults`` checks the 13-cycle latency after every case, counted from the latest
       lane in the measured span. The cases of row 17 start the measurement inside a train. Bench runs
       ``test=skew +phase=0`` and ``+phase=1``, case "bad beat 1 on the latest lane", make the latest lane of
       the span fail its beat 1 check: it is spared, and the flits take 13 cycles from the latest arrival
       that the measurement used (15 from the latest lane in service).

Findings of the closure reading
-------------------------------

A reading of the signed-off design found the cases below. Rows 17 to 27 are the review of the fix for
the first two.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Lane 9 of module 2 is stuck at zero from power-on. The flit counter waits for the marker on all 72
       lanes, so no module is ever aligned and the port stays down, although module 2 has two spares. A
       dead spare, or a dead lane 0 of module 0, blocks the port the same way.
     - serious
     - The measurement, sparing and give-up rules of *Sideband protocol* (Training) and *Interface* (Link
       training and alignment), reviewed in rows 17 to 27.
     - bench run ``test=link_faults`` (a dead data lane, lane 0 of module 0, dead spares, two and three
       dead lanes in one module, a module without lock)
   * - 29
     - Lane 5 of module 2 grades failing, and automatic repair switches both dies to (5, 16) at flit N.
       The candidate stays valid until the next window end, so the same map is requested again: a second
       exchange, switch, logged repair and interrupt for one fault.
     - minor
     - The agreed map is never requested, an armed candidate is dropped when a map applies, and a window
       end within 32 cycles after that is ignored (row 24).
     - bench run ``test=ranking``, part auto_repair (window lengths of 16 to 256 flits, exactly one
       exchange, one applied repair and one interrupt each)
   * - 30
     - The flit from which a new window length applies was not specified, and the bench wrote it early in
       a window to avoid the question.
     - minor
     - *Interface* (Error counting) states the rule: each flit is judged against the length in force
       when it is counted, from the first flit presented four or more cycles after the write response.
       The reference model follows it.
     - bench run ``test=ranking``, part counters (the length raised and lowered in the last flit of a
       window and in the first flit of the next, with errors on the flits around the change); model
       self-test ``window_length_change_at_window_end``
   * - 31
     - Seven mutants survived: skip0 above skip1, the ``MAP`` register's flit field one cycle after a load,
       two reset mutants, the logged-event count saturating, lane station 3's lock stuck high, and two of
       the sequencer's four-failure rule.
     - minor
     - New bench cases: a ``MAP`` read in the cycle after each of 20 loads (``test=repair``), lock loss on
       every module in turn (``test=retrain``), and a saturating log count (``test=ranking``, part
       counters). The four-failure rule changed with row 28. Four mutants stay, each with the argument in
       the README why no legal input reaches it.
     - sign-off's mutants check: rx_module 27 of 30 and 20 of 20
   * - 32
     - The top's shift-mode hold ECO padded to 15 ps, because sign-off saw one path 7.6 ps worse than the
       ECO's session did.
     - minor
     - The ECO reads sign-off's extraction at the fast corner alone and times gate inputs one by one, so
       the two differ by at most 0.44 ps, and the margin is 1 ps. The test mux's clock input takes the
       port net, so both modes share the balancing delay.
     - ``runs/2026-12-23-eco-correlation.rst``; sign-off's slack check of ``d2drx``

Review of the station placement and partition budgets
-----------------------------------------------------

Release 1.0 met flat timing, but the spine overran the far pair's lane budget by 88.5 ps, the scan
budget in the shift mode by 472.9 ps and the payload's hold budget by 4.4 ps, and the flat split of
the configuration budget showed the partition side 3.7 ps short. The change places every station
register beside the partition pin that it drives or reads, balances each partition's clock against
its own stations, charges the top's clock spread at a copy's clock pin to the spine side of the split
and reads the reference register from the partition's own sign-off, and sets new budgets. It was read
before the rebuild in the same way, against a trial top with the old partition, whose flat split is
the "trial" below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - The balance stops when the partition is within half a clock buffer of its stations, 18.2 ps at
       the slow corner for module 3 (trial: 2.2 ps). The payload's hold minimum of -35 ps leaves the spine
       side +6.8 ps in the trial, and a partition that lands 18 ps early gives -9.2 ps, so a rebuild
       with no design change could fail the budget check.
     - serious
     - The minimums count the whole half buffer: -52 ps on the payload and -40 ps on status and register
       bus outputs, whose register bridge in the middle of the spine is not balanced to the partition.
     - release 1.1 run, budget check
   * - 34
     - With a minimum of -35 ps the partition side of the payload's hold is -5.4 ps at the fast corner of
       the trial (u_module_1, ``payload_data[129]``), so the minimum relies on the partition's hold repair.
     - minor
     - Accepted. The partition is rebuilt against its new budgets, and its own sign-off and the budget
       check hold its side.
     - release 1.1 run, partition sign-off and budget check
   * - 35
     - *Constraints* still gave 50% and 70% shares, zero minimums and a rule of 140 ps beyond each
       estimate, which the 60% shares break (79 ps on the control inputs' partition side, 133 ps on the
       configuration's spine side), and *Specification* (Clocks) still balanced against the spine.
     - minor
     - *Constraints* derives every budget from the measured split, with the margin each side keeps, and
       *Specification* states the balance against the stations.
     - *Constraints*, *Partition port budgets*
   * - 36
     - The scan constraint said the spine takes up to 480 ps in the shift mode, but it takes 550.3 ps
       (u_module_0, ``scan_en``, slow).
     - minor
     - The comment says about 550 ps and names ``scan_en``. At 75% both sides keep more than 600 ps.
     - release 1.1 run, budget check
   * - 37
     - In the trial the register bus return from module 0 to the bridge lost 58 ps of setup (191.8 to
       133.6 ps): its wire grew by 47 ps and the bridge's clock came 32 ps earlier. The status budget's
       spine side went from +34.4 to -24.4 ps and is positive only through the move to 55%. The sideband
       input (69.8 to 47.6 ps) and the PHY pins to the boundary register (197.9 to 174.9 ps) lost setup
       too, the latter because lane 0's stations take the lowest rows beside the boundary register.
     - minor
     - Recorded in *Spine bus plan*, *Flat slack*: the 55% share absorbs the longer return and earlier
       bridge clock, and the top's pins keep their own budgets with positive slack.
     - release 1.1 run, flat timing and the top's sign-off

Review of the interrupt at failed alignments
--------------------------------------------

The first run of the link-up cases found module 2, spared at its second alignment, with its
``IRQ_STATUS`` [11:8] bit set next to its started bit. *Sideband protocol* (Training) gave the bit to a
module that gives up, while the sequencer set it at every failed alignment that was retrained. The
change sets the bit only when a module leaves running and at each fourth failed alignment in a row. It
was read against the requirements and the specification before the RTL was written, with the findings
below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - Module 2 with dead lane 9 fails its first alignment, is retrained, fails again on lane 9 alone and
       is spared. It runs, and ``IRQ_STATUS`` shows both "started" and "failed training" for it. The same
       happens to a module that misses one marker and passes its second alignment. The old bit also rose
       when lock dropped, a retrain command came or a start timed out while an alignment was outstanding.
     - minor
     - The bit is set when a module leaves running and at each fourth failed alignment in a row, and
       *Sideband protocol* (Training) lists everything that does not set it.
     - bench run ``test=link_faults``: every link-up case requires the bit clear on each module that comes
       up, spared ones too, and case "stuck bit 8 on the only number lane" reads it set on every module
       after four failures with no module running; bench runs ``test=skew +phase=0`` and ``+phase=1`` read
       only the started bits after each measurement case. On the sequencer before the change these checks
       fail in both runs (``runs/excerpts/2026-12-23-link-up-cases-bad-rtl.txt``).
   * - 39
     - A start applies in the cycle in which a far ``TRAIN_REQ``, a lost lock or a retrain command stops
       module 1. The partition has taken the start map and delivers, and "started" is set, but the
       module was still starting in the sequencer, so "left running" never came.
     - minor
     - A start that applies in the cycle of a stop counts as running.
     - bench run ``test=link_faults``, case "start in the cycle of a stop" (module 1; a lost lock at every
       offset from -8 to +6 cycles around the start, a far ``TRAIN_REQ`` and a retrain command at both
       register clock phases found by bisection): the first offset at which the started bit is set sets
       "left running" too. With the start taken out of the event again, the case fails at exactly those
       offsets (lost lock at +4, far ``TRAIN_REQ`` at +2, retrain command at +1 and 0).
   * - 40
     - The proposal's reason that ``REPAIR_STATUS`` result 6 reports every spare holds for one start
       only: three modules spared at one link-up leave the last start in ``REPAIR_STATUS``.
     - minor
     - *Sideband protocol* (Training) points software to each module's ``MAP`` and ``STATUS`` registers.
     - *Sideband protocol* (Training)
   * - 41
     - A module with dead lane 9 whose spared start is cut off by a lost lock in every round counts 1, 0,
       1, 0 and never reaches a fourth failure, so with the change it sets no bit. A port on which no
       lane 0 or 1 ever qualifies never completes an alignment and was already silent.
     - minor
     - Not changed. *Sideband protocol* (Training) states that such a module shows only in
       ``LINK_STATUS``, and that software needs a timeout of its own for link-up.
     - *Sideband protocol* (Training)

Review of the rules that the link-up cases found open
-----------------------------------------------------

The case "stuck bit 8 on the only number lane" found the specification silent on whether lanes are
compared with a failure from before a restart of the count, and a reading of the rules against the
RTL, with a small testbench of the sequencer alone, found the rest below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 42
     - Lane 1 of module 0 and lanes 0 and 1 of modules 1 to 3 are dead, and bit 8 of lane 0 of module 0 is
       stuck at one. The lone number lane's wrong number fails every other lane four times, and the port
       is measured again. The next alignment fails only on the dead lanes, which the one before failed
       too, so the text spares them at once (five training requests), while the sequencer compares
       only within one count and retrains once more (six). A spared start that is cut off does the same.
     - minor
     - The sequencer is kept: a lane that missed one marker keeps its second chance after any restart of
       the count, at the cost of one more round. *Sideband protocol* (Training) states that lanes are
       compared within one count only.
     - bench run ``test=link_faults``, case "stuck bit 8 on the only number lane" (six requests, the dead
       lanes the last mask)
   * - 43
     - Module 0 runs, module 1 aligns alone, and a far ``TRAIN_REQ`` stops module 0 while module 1's
       result is outstanding. The port drops its phase, module 1 passes and runs, and module 0 then
       trains for ever: a measurement waits for every module with lock to align, which the running
       module never does, and a lone alignment needs the phase. The same happens when one module fails
       its fourth alignment in the cycle in which another passes.
     - serious
     - The phase is dropped only once no alignment is issued or waits for its result, and an alignment
       that passes in the meantime keeps it. *Sideband protocol* (Training) states when the port
       aligned bit clears.
     - bench run ``test=link_faults``, cases "stop during a lone alignment" (a far ``TRAIN_REQ`` stops
       module 0 at fourteen offsets around module 1's lone alignment, in single cycles across both of its
       edges: inside a passing one the phase is kept and
       module 0 realigns alone, after a failing one the port is measured again, and module 0 runs again
       every time) and "fourth failure in the cycle of a pass" (the phase is kept, and module 0 realigns
       alone and gives up). Both cases fail on the sequencer before the change: module 0 was
       not running 3,000 cycles after the far die's request at offsets -2 to +2, and the port aligned bit
       cleared at module 0's fourth failure.
   * - 44
     - A far ``TRAIN_REQ`` or a lost lock in the cycle of a module's fourth failure, with another module
       running, sends the module to training instead of down, while it is marked as given up. It aligns
       alone four more times and gives up again with a second interrupt.
     - minor
     - Not changed: the module still ends given up, one round later. Listed in the README.
     - not covered by a run
   * - 45
     - Reading of the fix of row 43: the last running module stops in the cycle in which the flit counter
       issues a lone alignment to another module at a 16-flit boundary. The issue shows in
       ``align_issued`` only a cycle later, so the drop was decided at once, the alignment passed, its
       module ran with the port aligned bit clear, and the next training waited for ever, as in row 43.
     - serious
     - The phase is dropped only from a pending drop, a cycle after its event at the earliest, and no new
       lone alignment is issued while the drop is pending.
     - bench run ``test=link_faults``, case "stop during a lone alignment": offset -3 stops module 0 in
       the cycle in which module 1's alignment is issued, the phase is kept and module 0 runs again. On
       the sequencer of the fix of row 43 the case fails there (module 1 runs with the port aligned bit
       clear and module 0 trains for ever).

Review of the hold repair at its causes
---------------------------------------

Release 1.2 padded 17,150 hold cells on the whole die. The change classes every hold end before the
tree stage's repair and fixes the classes where they arise: each SRAM gets a clock buffer of its own
ahead of its writers, the partition may use the kit's delay cells, repair pads only the ends that miss
its margin and keeps the stage's setup margin, each stage's margins follow the measured correlation to
sign-off, and the spine's PHY and sideband receive port buffers are delay cells. It was read before the
release rebuild against the requirements, the specification and a first build of the change, whose
figures are the "first build" below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 46
     - The first build met the partition's hold floor by 0.04 ps at sign-off (+5.04 ps, ``lane_data[122]``
       to ``lane_words[122]``, fast corner). The routed stage had read the same path at +7.28 ps, 2.2 ps
       better than sign-off and not the 0.8 ps that the margin of 6 assumed, because each session picks
       its own reference register for the port budgets. The shift-mode ECO did not see the path either.
       The spine's thinnest end in release 1.2 was a port path too (``phy_rx_ready[0]``).
     - serious
     - The partition's margins are 8 ps at every stage and in the ECO, sign-off's floor of +5 plus the
       2.2 ps measured. The spine's ``phy_rx_ready`` port buffers are delay cells like the lanes'.
     - ``signoff run --only slack`` on the rebuild: partition hold +7.38 ps (``lane_words[126]``, fast);
       the record run of release 1.3
   * - 47
     - The committed record holds release 1.2's figures (partition setup +51.8 ps, cell area 4,879.9 um2),
       which the new layouts miss by more than the record's tolerance, and the partition's area goal of
       4,700 um2 cannot pass against a recorded 4,879.9 um2.
     - serious
     - The release rebuild is recorded with ``--record`` on a clean checkout first, and its record is
       committed before the release run.
     - the record run and the release run of release 1.3
   * - 48
     - Hold repair passed no setup margin. At the spine's global-route stage a delay cell went onto
       ``u_control_station_1.align_fail_out[11]`` to ``u_sparing_sequencer.repair_module[0]`` and left
       its setup at +2.1 ps, below sign-off's floor of +40, and no setup repair followed the last hold
       repair of the stage.
     - minor
     - Hold repair keeps the stage's setup margin at the tree, at global route and on the routed wires.
     - routed stage setup of the rebuild (+88.3 ps partition, +50.3 ps spine); the record run
   * - 49
     - The partition's timing views changed what the top sees: their insertion delay fell by 8 ps (slow)
       and 10 ps (fast) while the registers' mean arrival rose by 2 to 3 ps, 360 payload outputs now end
       in delay cells, and the spine was synthesized again from the new views (19,304 cells against
       19,860) with no change of RTL, so the specification's cell table no longer held.
     - minor
     - Flat timing, the budget check, equivalence and gate-level simulation of the spine run in the
       whole sign-off, and the specification's cell table takes the new counts.
     - the record run of release 1.3 (flat timing, budget check, equiv, gatesim); *Specification* (Cell
       counts)
   * - 50
     - The class tables before and after were not alike: release 1.2 counted ends under 10 ps and the
       new spine under 5 ps, and the spine's 1,188 delay-cell port buffers count as port buffers, so its
       hold count leaves out most of its hold delay.
     - minor
     - The run record compares failing ends, worst and total slack, which no margin moves, and states the
       delay-cell port buffers beside the hold count.
     - the run record of release 1.3
   * - 51
     - Found in the builds after the review: hold repair made port buffers into delay cells. On 360 of
       the partition's payload outputs an HB1 or HB2 drove the constraints' 10 fF, a far larger load
       than the short wire to a station, so the outputs met their budget alone and flat timing's split
       read the partition side at -17.3 ps (fast). On ``cfg_window_exp[2]`` an HB1 drove 13 fF of wire
       at 290 ps of slew and left 35.6 ps of setup at the partition's sign-off.
     - serious
     - Hold repair keeps every port buffer's cell and adds no cell between an output buffer and its
       port, at both levels.
     - ``signoff run --only slack`` on the rebuild (partition setup +101.6 ps); the budget check of the
       whole run
   * - 52
     - With the port buffers kept, flat timing's split still read the payload's partition side about
       32 ps worse than the partition's own timing of the same budget, because it takes the reference
       register's late arrival. Delay cells in the data path to cover it put the partition at
       4,724 um2 and 52.2% with 8,794 hold cells on the die, over three of the job's figures.
     - serious
     - The 538 registers that launch into the payload and control outputs are clocked two clock
       buffers late, and listed under ``[[timing.offset]]`` in the partition's sign-off configuration.
     - the budget check (partition side of the payload hold +7.3 ps, fast); ``signoff run --only clocks``
       with the listing (10 of 10)
   * - 53
     - A delay cell for the hold of a ``clk_reg`` request at a register bridge input sat on the gates that
       also carry the partitions' register bus responses, and left ``bus_ready`` of ``u_module_0``
       2.0 ps short of the spine's share of its budget (slow corner).
     - minor
     - The bridge registers' inputs take no new cell, so the requests' hold delay goes on their own
       branch.
     - the budget check of the whole run
   * - 54
     - Found in the first whole run of the hold recovery: flat timing read ``fab_valid[3]`` at +9.8 ps
       (slow), against +74.2 ps at the top's own sign-off and the job's floor of +40 ps. Flat timing
       counts the top's output budgets from a register near the whole die's mean clock arrival, which
       the partitions' registers set about 64 ps ahead of the spine's mean, and the top's repair never
       saw the difference.
     - serious
     - The top's routed stage reads the core clock's output maximums 65 ps longer before its last
       repair round (the output lead). Flat timing now fails below floors of +40 ps setup and +1 ps
       hold.
     - ``make flat-timing`` of the release 1.3 record run (+49.8 ps, fabric outputs +80.7 ps) and
       ``make flat-timing-selftest`` (floors of 1,000 ps fail)

Faults found in the RTL and constraints of release 1.3
------------------------------------------------------

A reading of the RTL of release 1.3 against the specification found five functional faults and one
constraint that timed nothing in the functional mode. Each was shown with the input below. The RTL and
the constraints were mended at the cause, and each RTL fault has a bench test that fails on the RTL of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 55
     - Lanes 16 and 17 of module 0 arrive one cycle past the deskew window and fail the alignment, which
       the default map skips. At the next window end both are graded good from their clean spare
       monitor counts, the automatic repair proposes (3, 11) for two failing data lanes, and from flit N
       every codeword holds two bad symbols.
     - serious
     - A window end leaves the grade of a lane that failed the last alignment alone, skipped or in
       service, so it stays failing until an alignment passes it.
     - bench run ``test=link_faults``, part "spares that failed the alignment"
   * - 56
     - A far ``TRAIN_REQ`` arrives while a module waits for its lone alignment. The module stays in
       alignment, the boundary marked before the new exchange is kept, and ``START_REQ`` leaves 8 to 30
       cycles after our ``TRAIN_ACK``.
     - minor
     - The sequencer withdraws its alignment request while a ``TRAIN_ACK`` is owed, so the flit counter
       starts its 16-flit wait again from our answer.
     - bench run ``test=retrain``, part "far TRAIN_REQ in a lone wait" (three offsets)
   * - 57
     - A module without lock whose lanes carry marker words keeps the quiet count that opens the port's
       observation at zero, so the three locked modules are never measured.
     - serious
     - Marker words count only on the lanes of a module with lock.
     - bench run ``test=link_faults``, part "marker words on a module without lock"
   * - 58
     - One lane stuck on ``0xA5C3`` from power-up shows a marker in every cycle, so no observation ever
       opens and the port never comes up.
     - serious
     - A marker word counts only where the lane showed none in the previous ``DESKEW_DEPTH`` cycles
       (row 62). The stuck lane fails its module's alignment and is spared.
     - bench run ``test=link_faults``, part "lane frozen on the marker word"
   * - 59
     - Our ``REPAIR_REQ`` is withdrawn unsent by a far ``TRAIN_REQ``. ``REPAIR_STATUS`` keeps result 1
       (pending) for good and no interrupt is raised.
     - minor
     - The withdrawal records result 4 and raises ``IRQ_STATUS`` [16+m].
     - bench run ``test=cross``, part "repair withdrawn unsent"
   * - 60
     - In the functional mode a reset reaches ``sb_rx_ready``, ``fab_valid`` and the register outputs
       through the second synchronizer stage's clear, an arc that the timer skips by default, so the
       bounds on those paths matched only the test bypass.
     - minor
     - The top's constraints enable the timer's preset and clear arcs, so layout, sign-off, flat timing
       and the hand-off time those paths.
     - sign-off's functional timing report (paths from both reset pins through
       ``u_second/QN``, met)

Faults found in the mends of those faults
-----------------------------------------

A reading of the mended RTL found two more cases of the faults in rows 56 and 58. Each was shown with
the input below, mended at the cause, and given a bench test that fails on the RTL before the mend.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 61
     - After the link-up exchanges the far die sends ``TRAIN_REQ`` for module 0, and we answer 12 cycles
       after the last exchange. The measurement already under way opens on a train 26 cycles after our
       ``TRAIN_ACK``, so a word sent before the far die's training flits could still be counted, and
       ``START_REQ`` leaves 74 cycles after it.
     - minor
     - A ``TRAIN_ACK`` owed to a module with lock holds the measurement off, so its 32-cycle wait starts
       again from our answer.
     - bench run ``test=retrain``, parts "far TRAIN_REQ of module 0" and "of module 3" (our answer
       before the wait would end, and inside an observation already open)
   * - 62
     - From power-up lane 3 of module 0 reads ``0xA5C3`` and ``0xFB00`` in turn, as a lane stuck on one
       training flit. Its marker word counts every other cycle under the previous-word rule, no
       observation ever opens, and ``LINK_STATUS`` still reads 0x55 12,000 cycles later.
     - serious
     - A marker word counts only where its lane showed none in the previous ``DESKEW_DEPTH`` cycles, since
       a real marker comes 32 cycles after the last one on its lane.
     - bench run ``test=link_faults``, parts "repeating a marker every 2, 3 and 7 cycles"
