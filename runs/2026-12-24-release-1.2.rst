Release 1.2: the link-up cases with a run each, signed off at both levels
=========================================================================

Release 1.2 carries the bench cases for the link-up rules with dead lanes (*Design review* rows 17 to
27) and the three sequencer fixes that those cases and their readings led to (rows 38 to 45). Their
runs, failures and fixes are in ``2026-12-23-link-up-cases.rst``. That record ends with the record run
of f99cdd4, which failed at both levels on the gate-level simulation alone, a fault of the bench that
commit 5a08a03 mended. This record holds the whole runs that followed.

Record run
----------

Commit 4c0d21f was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff THREADS=8``, which records the figures. It took 87 minutes on 8 cores with nothing else
running, and exited 0. The excerpt is ``excerpts/2026-12-24-record-4c0d21f.txt``.

::

    PASS  gatesim      24 of 24 items passed, 1351 s
    SIGNOFF PASS rx_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 1982 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING: PASS
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    pass: the budget check fails on a negative spine side at the shift mode's fast corner
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

The final DEFs of both levels are byte-identical to those of the f99cdd4 run, and the recorded figures
came out equal to the committed ``runs/signoff.csv``, which the run left unchanged. The figures against
release 1.1:

=======================  ========================  ========================
figure                   rx_module (1.1 / 1.2)     d2drx (1.1 / 1.2)
=======================  ========================  ========================
verdict                  PASS, 28 / PASS, 28       PASS, 29 / PASS, 29
setup, worst (slow)      +51.8 / +51.8 ps          +56.9 / +44.4 ps
hold, worst (fast)       +5.9 / +5.9 ps            +6.0 / +3.6 ps
power (estimate)         20.4 / 20.4 mW            101.6 / 101.9 mW
synthesized cells        23,604 / 23,604           19,625 / 19,856
coverage, lines          99.8 / 99.8%              98.7 / 98.7%
mutants, all             27 / 27 of 30             28 / 28 of 30
mutants, control         20 / 20 of 20             19 / 19 of 20
=======================  ========================  ========================

The surviving mutants are the ones of release 1.1 at both levels, each argued in the README. The own
checks on this build:

::

    SCAN SHIFT rx_module: PASS
    SCAN SHIFT d2drx: PASS
    PASS SLVT d2drx with its partitions: 3.5% (5138 of 145534 cells), at most 32%
    PASS utilization of rx_module 53.4% (cells 4927 um2, macros 1907 um2, core 97.96 x 130.68 um), at most 52% + 2 points
    PASS channel u_module_0 to u_module_2: 9.72 um, at most 12
    FLAT func slow: setup 44.0 ps (0 failing), hold 14.3 ps (0 failing), PASS (5 s)
    FLAT func fast: setup 249.6 ps (0 failing), hold 3.4 ps (0 failing), PASS (5 s)
    FLAT shift slow: setup 1276.1 ps (0 failing), hold 12.5 ps (0 failing), PASS (5 s)
    FLAT shift fast: setup 1834.1 ps (0 failing), hold 1.2 ps (0 failing), PASS (4 s)
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

Release run
-----------

Commit 3eb1791, which adds only this record's first part and the README's state to 4c0d21f, was cloned
into an empty folder with an empty ``build/`` and judged by
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It took 95 minutes on 8 cores with nothing else
running and exited 0. The commit is tagged ``release-1.2``. The excerpt is
``excerpts/2026-12-24-release-1.2.txt``.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rx_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS d2drx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING: PASS
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    pass: the budget check fails on a negative spine side at the shift mode's fast corner
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

The final DEFs of both levels are byte-identical to the record run's, the record check compared the
figures with ``runs/signoff.csv`` at both levels, and the run left every committed file unchanged (the
pin tables and bus plan tables that it writes came out equal to the committed ones). The mutants'
survivors and the own checks' figures are the same as in the record run above.

The layout picture ``2026-12-24-release-1.2-top.png`` is from this run's final DEF of the top, with
cells coloured by unit as in the release 1.1 picture.

Not done
--------

- A module enters aligned on ``align_done``, a few cycles after ``align_point``. Register reads cannot
  resolve those cycles, so no run tells the two entries apart (*Design review* row 26).
- *Design review* row 44 (a give-up that a stop in the same cycle delays by one round) is not changed,
  and no run covers it.
- The spine's thinnest hold is +3.6 ps at sign-off and +1.2 ps flat (``phy_rx_ready[0]`` into the PHY
  boundary register, shift mode, fast corner), against +6.0 and +5.9 ps in release 1.1. Both are met,
  and the hold repair's margin was not raised.
- CI had not run on 3eb1791 when the release run started; it last passed at the landing of 4c0d21f,
  which differs from 3eb1791 in documents only.
