Link-up with dead lanes, and one repair per failed lane
=======================================================

With lane 9 of module 2 stuck at zero from power-on, the port never came up. The flit counter took
the port's latest arrival from the cycle in which the marker had been seen on all 72 lanes, so that
cycle never came, and the flit number was read on lane 0 of module 0 alone. The start exchange always
carried the agreed map, so a lane that failed alignment could not be spared either, and after four
failures the whole port retrained, also the modules that ran. Separately, automatic repair requested
the same map a second time, or a second map for the same lane, from a candidate computed on the old
map.

The change was written into *Interface* (Link training and alignment) and *Sideband protocol*
(Training, Deadline rule) first and reviewed before the RTL (*Design review*, rows 17 to 27). The
RTL then followed the reviewed text:

- ``flit_counter``: an observation of one marker period and a deskew window from the first marker,
  the span of ``DESKEW_DEPTH`` cycles with the most lanes, and a vote of lanes 0 and 1 of every module
  on the flit number.
- ``sparing_sequencer``: failed lanes that the agreed map skips count as clean, a repeated failure on
  at most two lanes starts the module with a map that skips them (``REPAIR_STATUS`` result 6), four
  failures while another module runs make the module give up (``LINK_STATUS`` [12:9]) instead of
  retraining the port, a module without lock no longer holds the port measurement, and the automatic
  repair rules (no request of the agreed map, an armed candidate dropped when a map applies, and a
  window end ignored for 32 cycles after that).
- Partition: the alignment holds up to two failed lanes, ``align_fail`` holds until the next
  result, the spare monitor counts an all-zero beat as two errors, and a lane spared at a start is
  graded failing.

The sideband model was extended alongside the RTL (*Sideband protocol*, Models: 4,338,320 states, no
error in 224 s).

Bench runs, before (RTL of commit 4ca02ad) and after:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - lane 9 of module 2 dead at power-on
     - port down: ``modules 1111 not running after 6000 cycles (LINK_STATUS 0x00000055)``
     - all four run, module 2 on (9, 16), 13 cycles latency
   * - lane 0 of module 0 dead
     - not reached
     - number from another lane 0, module 0 on (0, 16)
   * - spare 17 of module 1 and spare 16 of module 3 dead
     - not reached
     - both start on (16, 17) after one training each
   * - two dead lanes in one module
     - not reached
     - (7, 17) and (4, 13)
   * - three dead lanes in module 1
     - not reached
     - module 1 gives up after four alignments while the others run, and returns on a retrain
       command once its lanes are alive
   * - automatic repair, windows of 16, 32 and 64 flits
     - a second repair to (5, 17) for the same lane
     - one exchange and one applied repair per window length (see the bench result below)

Cells and timing, from ``make cell-count`` and the sign-off checks on the rebuilt layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``rx_module`` synthesized cells
     - 23,588
     - 23,728
   * - ``d2drx`` spine synthesized cells
     - 15,972
     - 19,364
   * - ``rx_module`` setup, hold (ps)
     - +40.9, +8.3
     - +45.4, +7.2
   * - ``d2drx`` setup, hold (ps)
     - +40.8, +8.0
     - +46.5, +5.6

Most of the spine's growth is the flit counter (about 3,000 generic gates against 900 before, of which
about 1,000 are the 28 comparisons of the eight flit-number candidates and 600 the count of arriving
lanes) and the sequencer's start-map logic (about 1,700). The first layout of the partition after the
change left 21 clock pins at 62 ps of slew on the leaf that also clocks the event log SRAM, against the
60 ps limit at the typical corner. That leaf now takes the largest clock buffer, and the clocks check
passes.

Not checked by a run: a lane that is more than ``DESKEW_DEPTH - 1`` cycles from the rest but inside the
best span's reach, and the start map's choice by position when the spine has no grades (row 22 of the
review).

All twelve bench runs pass at both levels (sign-off's bench check on the final RTL, runs merged so that
``test=ranking`` also holds the counters and automatic-repair parts). The first bench runs of the new RTL
found three faults, all fixed before the final layouts: the same lane repaired twice at 16-flit windows
(a window end that reached the sequencer after the switch), the training mask taken from the last
counted failure instead of the last alignment, and a stray marker word on lane 0 of module 0 that made
every module fail four alignments, because the observation had opened in the middle of a marker train.
An observation now opens only on a marker after ``DESKEW_DEPTH`` quiet cycles.

The routed top is shown in ``2026-12-23-top-final.png`` (this run).
