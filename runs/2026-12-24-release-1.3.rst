Release 1.3: hold repair at its causes, signed off at both levels
=================================================================

Release 1.3 is the hold recovery of ``2026-12-24-hold-recovery.rst`` with the output lead that meets
flat timing's setup floor (that record, Flat setup floor). It changes no RTL, no outline, no pin and no
budget of release 1.2, and the testbench is the released one. This record holds the whole runs from a
clean checkout.

Record run
----------

Commit 70df755 was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It took 95 minutes on 8 cores with nothing else
running, and exited 0. The excerpt is ``excerpts/2026-12-24-record-70df755.txt``.

::

    SIGNOFF PASS rx_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT func slow: setup 49.8 ps (floor 40, 0 failing), hold 19.3 ps (floor 1, 0 failing), PASS (6 s)
    FLAT func fast: setup 217.6 ps (floor 40, 0 failing), hold 2.4 ps (floor 1, 0 failing), PASS (5 s)
    FLAT shift slow: setup 1364.4 ps (floor 40, 0 failing), hold 19.3 ps (floor 1, 0 failing), PASS (5 s)
    FLAT shift fast: setup 1845.9 ps (floor 40, 0 failing), hold 2.6 ps (floor 1, 0 failing), PASS (6 s)
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    PASS utilization of rx_module 51.7% (cells 4715 um2, macros 1907 um2, core 97.96 x 130.68 um), at most 52.0%
    PASS hold repair cells of whole die: 6,318, at most 8,500
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

The final DEFs of both levels are byte-identical to those of the working build that the quick runs of
the hold recovery record judged. The run recorded the figures into ``runs/signoff.csv``; against the
committed file only the top's cell area (4,352.0 to 4,353.5 um2) and wire length (525,647 to 525,654 um)
moved, from the output lead's 62 resized cells. The run also regenerated *Spine bus plan*'s tables
(``make bus-tables``), which are committed with it.

The figures against release 1.2:

=================================  ==========================  ==========================
figure                             rx_module (1.2 / 1.3)       d2drx (1.2 / 1.3)
=================================  ==========================  ==========================
verdict                            PASS, 28 / PASS, 28         PASS, 29 / PASS, 29
setup, worst (slow)                +51.8 / +101.6 ps           +44.4 / +53.9 ps
hold, worst (fast)                 +5.9 / +8.2 ps              +3.6 / +6.3 ps
cell area (goal)                   4,879.9 / 4,668.0 um2       4,514.3 / 4,353.5 um2
                                   (4,700)                     (4,430)
power, estimate (goal)             20.38 / 20.28 mW (20.3)     101.9 / 101.09 mW (101.5)
IR drop, worst rail                0.29 / 0.50%                1.69 / 1.68%
routed utilization                 53.4 / 51.7% (52.0)
hold repair cells                  3,769 / 1,382 a copy        2,074 / 790
flat setup / hold (worst)                                      +44.0 / +49.8 ps,
                                                               +1.2 / +2.4 ps
mutants, all and control           27 and 20 of 30 and 20      28 and 19 of 30 and 20
=================================  ==========================  ==========================

The whole die holds 6,318 hold-repair cells (17,150 in release 1.2) and 134,741 placed cells (145,534).
The thinnest side of the partition budgets is the payload's hold on the spine side, +1.4 ps at the
slow corner (module 1). Clock insertion at the slow corner, on placement estimates: the partition's
registers 282.3 ps mean with a spread of 101.0 ps (the 538 late output registers included), its SRAMs
243.6 ps, the spine's core clock registers 597.7 ps with a spread of 11.3 ps.

Release run
-----------

Commit e5e1e42, which adds only this record's first part, the recorded figures, the regenerated bus
tables and the README's state to 70df755, was cloned into an empty folder with an empty ``build/`` and
judged by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It took 101 minutes on 8 cores with
nothing else running and exited 0. The commit is tagged ``release-1.3``. The excerpt is
``excerpts/2026-12-24-release-1.3.txt``.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rx_module: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS d2drx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING: PASS
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    RESET CHECK: PASS
    PASS hold repair cells of whole die: 6,318, at most 8,500
    HANDOFF READBACK: PASS (0 failed)

The final DEFs are byte-identical to those of the record run, the record check found the committed
figures equal to the run's, and the run left the checkout unchanged (the bus tables came out as
committed). Every own check gave the record run's figures.

Not judged by these runs: the CI job on these commits (it runs at landing) and the model check
(``make model``), which stays outside CI and did not change.
