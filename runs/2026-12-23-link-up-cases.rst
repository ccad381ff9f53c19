Link-up cases of the review, three sequencer fixes and a record run
====================================================================

*Design review* rows 17 to 27 left several link-up cases with no bench run: a measurement that starts
between a marker train and a late lane, an early lane 0, automatic repair with dead lanes, a number bit
stuck for the whole run, a latest lane with a bad beat 1 and the entry to aligned. We wrote the cases
from *Interface* (Link training and alignment) and *Sideband protocol* (Training), with each expected
outcome stated before the first run. The measurement cases run after both skew runs, so at both flit
phases, and the repair cases at the end of ``test=link_faults``.

What the cases found
--------------------

- A module spared at its second alignment showed "failed training" in ``IRQ_STATUS`` [11:8] next to its
  started bit. The sequencer set the bit at every failed alignment that was retrained, while the
  specification gives it to a module that gives up. The sequencer now sets it when a module leaves
  running and at each fourth failed alignment in a row, and a start that applies in the cycle of a stop
  counts as running (*Design review* rows 38 and 39).
- With the only qualifying number lane stuck, the port is measured again after four failures, and the
  dead lanes are then retrained once more before they are spared. The specification was silent on
  whether lanes are compared across a restart of the count. The sequencer's rule was kept and written
  down (row 42).
- The reading of those rules against the RTL, with a small testbench of the sequencer alone, found that
  the port dropped its measured phase while another module's lone alignment was outstanding. That
  module then passed and ran, and the stopped module trained for ever, since a measurement waits for
  every module with lock and a lone alignment needs the phase (row 43, serious). The phase is now
  dropped only from a pending drop, once no alignment is issued or waits for its result, and kept when
  an alignment passes in the meantime. The reading of that fix found a one-cycle hole, an alignment
  issued in the very cycle of the stop (row 45, serious), which the drop now waits out.
- The cases read the specification's latency figure from the latest arrival that the measurement used.
  Where that lane is spared, the same flits take 15 cycles counted from the latest lane in service.

We ran the merged bench on wrong sequencers (``excerpts/2026-12-23-link-up-cases-bad-rtl.txt``). On the
sequencer before row 38 the tightened ``IRQ_STATUS`` checks fail in every measurement case of both skew
runs and in the link-up, repair and stuck-bit cases of ``test=link_faults``. On the sequencer before row
43 the cases "stop during a lone alignment" and "fourth failure in the cycle of a pass" fail, and on the
one before row 45 the 1-cycle sweep of "stop during a lone alignment" fails at offset -3. With the start
taken out of the left-running event, "start in the cycle of a stop" fails at its same-cycle offsets.
Case "stuck bit 8 on the only number lane" expects the bit set and passes on that sequencer too; its
count of training requests failed in its first run, against the earlier reading of the rule of row
42. The checks peculiar to the measurement cases (the observed span and the placed
start) failed only in the gate-level runs below, on a fault of the bench.

::

    CHECK FAIL @57874 in stop during a lone alignment: stop during a lone alignment that passes, offset -2:
      module 0 not running 3000 cycles after the far die asked to train module 0 (LINK_STATUS 0x0000005d)
    CHECK FAIL @58344 in stop during a lone alignment: stop during a lone alignment that passes, offset -3:
      module 0 not running 3000 cycles after the far die asked to train module 0 (LINK_STATUS 0x0000005d)
    CHECK FAIL @74832 in start in the cycle of a stop: far TRAIN_REQ at offset 2: IRQ_STATUS 0x0000002d,
      module 1 started but did not leave running

The sideband messages did not change, so the Murphi model was not run again. It leaves out the port
measurement, which is why it could not find row 43.

Record run
----------

Commit f99cdd4 was cloned into an empty folder and built and judged by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (104 minutes). Every check passed at both levels except ``gatesim``, and
``levels`` at the top, which fails with the partition's run:

::

    FAIL  gatesim      20 of 24 items passed, 1736 s
      fail synth/test=skew,phase=0: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: CHECK FAIL @7230
      in late lane, start inside the train: late lane, start inside the train: lane 0 of module 0 is not in
      the observed span, the far-die model says otherwise
    SIGNOFF FAIL rx_module (not signed off): 27 passed; failed: gatesim
    SIGNOFF FAIL d2drx (not signed off): 27 passed; failed: gatesim, levels

The fault was in the bench. The measurement cases read their record of the marker words at the pins
through a ?: on whether the cycle had an entry. On the netlists, whose variables start random, that
read gave random words for cycles without a marker, so no observation opened and every lane read as
outside the span. A print in a scratch copy of the bench showed it (``words 52be907e2aef2cc958`` for
cycles with no marker, against ``040000000000000000`` for the late lane's marker). The design itself
behaved as on the RTL: the far die acknowledged the same starts at the same cycles (6418 to 6482) in
both. The read now stays behind a test of the key (commit 5a08a03, bench only).

On 5a08a03, whose layouts are byte-identical to the run above, ``signoff run --only gatesim`` passes at
both levels, 24 of 24 items each: every run on the synthesized and on the final netlist, from three
random starts and from all ones. A whole run of ``rx_module`` on 5a08a03 in the working build then
passed 28 checks, the record check against ``runs/signoff.csv`` among them (19 of 19). Its only failure
was the pending row for the gate-level simulation, which sign-off rejects once nothing fails under it
(``nothing fails under the pending row rx_module:gatesim: remove the row``), so the pending list is
empty again. No whole run of ``d2drx`` was made on 5a08a03.


Figures of the record run, against release 1.1:

=======================  ========================  ========================
figure                   rx_module (1.1 / now)     d2drx (1.1 / now)
=======================  ========================  ========================
setup, worst (slow)      +51.8 / +51.8 ps          +56.9 / +44.4 ps
hold, worst (fast)       +5.9 / +5.9 ps            +6.0 / +3.6 ps
power (estimate)         20.4 / 20.4 mW            101.6 / 101.9 mW
synthesized cells        23,604 / 23,604           19,625 / 19,856
mutants, all             27 / 27 of 30             28 / 28 of 30
mutants, control         20 / 20 of 20             19 / 19 of 20
=======================  ========================  ========================

The partition's RTL did not change, and its layout and figures are those of release 1.1. The spine
was synthesized and laid out again from the changed sequencer. Its worst setup path is now a sideband
input (``sb_rx_valid`` and ``sb_tx_ready`` into the sideband port's skid registers), whose registers
the rebuilt tree clocks about 60 ps before the reference register, and its worst hold is the lane
station to payload station hop of module 0 at the fast corner. The same three mutants survive at the
top as in release 1.1, each argued in the README.

The own checks on this build, from its log:

::

    SCAN SHIFT rx_module: PASS
    SCAN SHIFT d2drx: PASS
    PASS SLVT d2drx with its partitions: 3.5% (5138 of 145534 cells), at most 32%
    PASS utilization of rx_module 53.4% (cells 4927 um2, macros 1907 um2, core 97.96 x 130.68 um), at most 52% + 2 points
    FLAT func slow: setup 44.0 ps (0 failing), hold 14.3 ps (0 failing), PASS (6 s)
    FLAT func fast: setup 249.6 ps (0 failing), hold 3.4 ps (0 failing), PASS (6 s)
    FLAT shift slow: setup 1276.1 ps (0 failing), hold 12.5 ps (0 failing), PASS (6 s)
    FLAT shift fast: setup 1834.1 ps (0 failing), hold 1.2 ps (0 failing), PASS (6 s)
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

Not done
--------

- No whole ``make signoff`` has run on 5a08a03 (only the partition's whole run above), so main is not
  signed off, and release 1.2 (the release
  bars on a clean checkout, and its tag) is not made. The record in ``runs/signoff.csv`` comes from the
  run above, on byte-identical layouts.
- A module enters aligned on ``align_done``, a few cycles after ``align_point``. Register reads cannot
  resolve those cycles, so no run tells the two entries apart.
- *Design review* row 44 (a give-up that a same-cycle stop delays by one round) is not changed and no
  run covers it.
- The rebuilt spine has thinner hold than release 1.1: +3.6 ps at sign-off (``phy_rx_ready[0]`` into
  the PHY boundary register, shift mode, fast corner) and +1.2 ps flat on the same hop. Both are met,
  and nothing was done about them.
- CI did not run on these commits before landing.
