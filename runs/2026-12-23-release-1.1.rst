Release 1.1: stations beside their pin bands and budgets that both levels keep
===============================================================================

Release 1.0 signed off at both levels and met flat timing, but the spine did not keep every partition
budget. The split of the flat slack in the release 1.0 bus plan showed the far pair's lane inputs
88.5 ps over on the spine side (module 3, slow), the scan inputs in the shift mode 472.9 ps over
(module 1), the payload's hold 4.4 ps short on the spine side and the configuration inputs 3.7 ps short
on the partition side. One abstract serves all four copies, so a partition rebuilt to use its whole
budget would have failed in the far pair.

Cause
-----

Nothing placed the stations. In the release 1.0 layout the registers of ``u_lane_station_2`` and
``u_lane_station_3`` lay at y = 18 to 151 um, in the near pair's half of the die, while modules 2 and 3
have their pins from y = 144.7 to 277.6 um. Their registers were 162 to 172 um from their pins (median),
up to 246 um, and the hop into the partition took two buffers. The stations' clock came about 40 ps
after the partition's mean, because the tree balanced each partition against the mean of every spine
register rather than against its own stations.

The shift mode's scan budget was negative by construction: the top keeps half of the 5 ns period
outside its scan pins, and the partition's budget was half as well, with about 500 ps of spine wire
and ``scan_en`` tree in between. The split itself also had two faults. It took as reference the
register nearest the mean in each flat session, while the partition's own sign-off chooses one register
for every corner, and it charged the top's early and late spread on the tree up to the copy's clock pin
(about 29 ps slow) to the partition side, which the partition's own timing never sees.

Fix
---

- ``flow/place_stations.tcl`` places every station register, found by query through the cells between
  it and the partition, level with the pin that it drives or reads, in columns from 2.3 um off the
  partition's edge, before global placement. The registers are legalized with the rest afterwards.
- ``flow/cts.tcl`` balances each partition's clock against the mean of its own stations.
- ``scripts/flat_timing.tcl`` reads the reference register from the partition's sign-off constraints
  and charges the top's spread at the clock pin to the spine side. Under this split the release 1.0
  layouts show five groups with a negative side (table below).
- New budgets (*Constraints*, *Partition port budgets*): control inputs and configuration 60%, status
  and register bus outputs 55% with a hold minimum of -40 ps, payload outputs with a hold minimum of
  -52 ps, scan ports 75% of the shift period.
- ``make bus-tables`` fails when either side of any group is negative in any mode or corner. On the
  release 1.0 layouts it failed (``FAIL budget lane_inputs: setup on the spine side is -117.0 ps (module
  3, func mode, slow corner)`` and four more), and ``make bus-tables-selftest`` shows it failing on one
  negative side at the shift mode's fast corner, which no table shows. ``make signoff`` runs both.

The change was reviewed before the rebuild against a trial top with the old partition (*Design review*,
rows 33 to 37). The first hold minimums (-35 and -25 ps) left the spine side less than the clock
balance can move, half a clock buffer or 18 ps, so a rebuild with no design change could fail the
check. They became -52 and -40 ps before the run below, which was stopped and started again for that.

Results
-------

Partition budgets, worst copy over both modes and both corners, as the new split measures them (ps):

====================================  ======================  ======================
group, side                           release 1.0             release 1.1
====================================  ======================  ======================
lanes, setup, spine / partition       -117.0 / 247.4          168.5 / 298.3
lanes, hold, spine / partition        29.4 / 29.2             22.7 / 19.6
payload, setup, spine / partition     138.8 / 158.7           129.9 / 153.7
payload, hold, spine / partition      -34.3 / 29.5            21.0 / 4.1
commands, setup, spine / partition    -13.4 / 199.1           54.2 / 131.1
commands, hold, spine / partition     30.2 / 34.7             29.5 / 18.5
configuration, setup                  328.9 / 25.2            240.4 / 97.0
configuration, hold                   44.1 / 19.5             55.1 / 17.6
status, setup, spine / partition      34.4 / 111.7            57.7 / 64.8
status, hold, spine / partition       -4.5 / 36.4             38.1 / 7.4
scan, setup, spine / partition        -501.7 / 112.8          71.8 / 60.4
scan, hold, spine / partition         5.9 / 33.3              9.9 / 19.5
====================================  ======================  ======================

The lane hop, from the bus tables of both layouts:

============================================  ==============  ==============
figure                                        release 1.0     release 1.1
============================================  ==============  ==============
far pair's lane registers to their pins       162 to 172 um   5.3 to 5.4 um
(median), largest                             246 um          6.8 um
lane station to partition, wire               121.9 mm        7.3 mm
lane station to partition, setup (slow)       186.8 ps        492.9 ps
boundary register to lane station, wire       41.6 mm         164.7 mm
boundary register to lane station, nets       2,350           3,459
boundary register to lane station, setup      430.6 ps        234.5 ps
stations' clock against their partition       about +40 ps    -4.0 to +8.5 ps
============================================  ==============  ==============

The record run, ``make signoff THREADS=8`` on commit 07e4f2b in the working build, gave SIGNOFF PASS
at both levels and recorded the figures in ``runs/signoff.csv``:

=======================  ====================  ====================
figure                   rx_module             d2drx
=======================  ====================  ====================
verdict                  SIGNOFF PASS, 28      SIGNOFF PASS, 29
setup, worst (slow)      +51.8 ps              +56.9 ps
hold, worst (fast)       +5.9 ps               +6.0 ps
power (estimate)         20.4 mW               101.6 mW
drop (estimate)          0.29%                 1.69%
DRC                      0 violations          0 violations
die area (goal)          13,299 um2 (13,300)   76,854 um2 (76,860)
synthesized cells        23,604                19,625
coverage, lines          99.8%                 98.7%
coverage, branches       97.7%                 95.5%
mutants, all             27 of 30              28 of 30
mutants, control         20 of 20              19 of 20
=======================  ====================  ====================

The own checks on that build, from its log:

::

    SCAN SHIFT rx_module: PASS
    SCAN SHIFT d2drx: PASS
    PASS SLVT d2drx with its partitions: 2.4% (3441 of 145336 cells), at most 32%
    PASS utilization of rx_module 53.4% (cells 4927 um2, macros 1907 um2, core 97.96 x 130.68 um), at most 52% + 2 points
    PASS channel u_module_0 to u_module_2: 9.72 um, at most 12
    FLAT func slow: setup 50.6 ps (0 failing), hold 26.7 ps (0 failing), PASS (8 s)
    FLAT func fast: setup 232.4 ps (0 failing), hold 5.9 ps (0 failing), PASS (7 s)
    FLAT shift slow: setup 1300.6 ps (0 failing), hold 26.7 ps (0 failing), PASS (6 s)
    FLAT shift fast: setup 1852.0 ps (0 failing), hold 5.9 ps (0 failing), PASS (6 s)
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    pass: the budget check fails on a negative spine side at the shift mode's fast corner
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

The layout picture ``2026-12-23-release-1.1-top.png`` is from this run's final DEF. Lane stations are
cyan, payload stations red and control stations purple, in columns along each partition's edge.

Release run
-----------

Commit f4d9316 was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on 8 cores. It took 118 minutes (build about 6,
sign-off of the partition 31 and of the top 59, own checks 20, hand-off 10; another 4-thread bench run
shared the machine for the first hour) and exited 0. The excerpt is
``excerpts/2026-12-23-release-1.1.txt``.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rx_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS d2drx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING: PASS
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    pass: the budget check fails on a negative spine side at the shift mode's fast corner
    HANDOFF READBACK: PASS (0 failed)

The clean build's final DEFs and netlists of both levels are byte-identical to the record run's, so the
record check compared the same layouts, and the pin tables and bus plan tables that the run wrote came
out identical to the committed files. The hand-off read-back reproduced sign-off's worst setup and hold
of both levels in both modes at the three corners to 0.000 ps.

Not done
--------

- The RTL header comments of ``control_station`` and ``d2drx`` still say that the control station sits
  beside the sequencer. The RTL is frozen, so they were left as they are.
- The station columns hold the lowest rows beside the PHY boundary register, and the PHY pins to the
  boundary register lost 20 ps of setup (214.3 ps). No placement was tried that keeps those rows free.
