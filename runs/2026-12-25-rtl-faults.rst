Five RTL faults and the reset constraint, with a new layout of both levels
==========================================================================

This run mends the five functional faults and the untimed reset paths of *Design review* rows 55 to
60, and lays out both levels again from the mended RTL. The outlines, pins, budgets and flow are those
of release 1.3, except the tree builder's skew bound, which the first build showed too tight (below).

The change
----------

- ``lane_classifier``: a window end leaves the grade of a lane that failed the last alignment alone, so
  a spare that failed it stays failing and is never proposed for service (row 55).
- ``sparing_sequencer``: the alignment request drops while a ``TRAIN_ACK`` is owed, so a far
  ``TRAIN_REQ`` during a lone alignment restarts the flit counter's 16-flit wait (row 56); a
  ``REPAIR_REQ`` withdrawn unsent records result 4 and raises the repair-failed event (row 59).
- ``lane_marker_detect``: a marker word counts only on a lane of a module with lock and only where the
  lane's previous word was not one (rows 57 and 58). This adds 72 flops to the spine.
- ``constraints/d2drx_ports.sdc``: the timer's preset and clear arcs are enabled, so the functional paths
  from both reset pins through the second synchronizer stage's clear to ``sb_rx_ready``, ``fab_valid``
  and the register outputs are timed (row 60).

The bench gained one test for each RTL fault, in the runs ``test=link_faults``, ``test=retrain`` and
``test=cross``. On the RTL of f78c3a2 the three runs print BENCH FAIL, each failed check in a new test,
for example::

    module 0 sent a repair request with map (3, 11), which puts unaligned spares in service
    module 3 asked to start 27 cycles after our TRAIN_ACK of the far die's request, expected 32 or more
    modules 1110 not running after 4000 cycles (LINK_STATUS 0x00000055)
    modules 1111 not running after 6000 cycles (LINK_STATUS 0x00000055)
    far requests 0 cycles into the command: REPAIR_STATUS 0x10e07893, expected module 3 map (4, 17)
      with result 4 (dropped for a retrain)

On the mended RTL all twelve runs pass in the simulator, and sign-off's bench check at the top passed
15 of 15 items in Verilator (448 s for the twelve runs).

Before the change, in the timer, on the layout of f78c3a2 with placement parasitics: the paths from
``rst_core_n`` to ``fab_valid`` and ``sb_rx_ready`` were found only through the test bypass input of
the multiplexer, and none through ``u_second/QN``. With the arcs enabled the path through the clear to
``sb_rx_ready`` read +1,120.5 ps against its bound.

The machine had been replaced. The release 1.3 commit f78c3a2, built here, gave the partition the same
layout figures as its record run (51.7%, 4,668.0 um2 of cells, 20.276 mW), so the tools reproduce it.

First build: tree skew bound 30 ps
----------------------------------

With the flow of release 1.3 the mended RTL gave (working build, quick runs of sign-off and the
project's checks):

- partition: utilization 52.1% (cells 4,759 um2), over the 52% target; power 20.83 mW, over its goal of
  20.3 mW; setup +104.8 ps, hold +7.9 ps;
- top: 4,519.0 um2 of cells, over its goal of 4,430; flat functional setup +23.0 ps (slow, sideband pins
  to the sideband port), under the floor of +40 ps; the scan group's hold on the spine side -2.4 ps
  (module 3), so the budget check failed; the stations clocked 26 to 30 ps ahead of their partitions'
  registers for modules 0, 2 and 3.

Diagnosis. Synthesis of the mended partition differs from the old one in its unnamed logic (23,768
cells for 23,604, the same 7,040 registers and 150 clock gates), and the tree builder built the core
clock's tree of the same sinks two levels deeper: depth 7, 638 clock buffers, latency 313 to 330 ps,
against depth 5, 397 buffers and 233 to 268 ps on the old netlist. By instance, the partition's clock
buffers took 3.02 mW against 2.43 mW, which is the whole of the power difference; every other class
was within 0.04 mW. The builder's report said that the bound of 30 ps left it no room beside its
reserve for routing (``A limit of about 60 ps leaves room``).

The tree stage alone was run again on the same placement with the bound at 44 and 60 ps and with
``-no_timing``: 443, 443 and 588 buffers, the first two at depth 5 with latency 230 to 267 ps. 44 ps
is 5% of the core period, the spread about their mean that sign-off allows the registers on port paths
(``signoff help timing``, clocks), so it is the bound that the specification's own check stands for.
A top built with 30 ps on the partition of 44 ps read flat setup +28.9 ps, still under the floor.

Second build: tree skew bound 44 ps at both levels
--------------------------------------------------

- partition: 443 clock buffers, utilization 51.8% (cells 4,728 um2), 4,681.0 um2 of cells, 20.273 mW;
- top: 292 clock buffers for 344, 4,301.8 um2 of cells, setup +49.6 ps and hold +6.9 ps at sign-off,
  flat functional setup +43.9 ps and hold +7.1 ps, budget check passed; the stations 5 to 19 ps ahead
  of their partitions' registers.

Whole run
---------

Commit 5035d25 was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff THREADS=8`` (record mode). It took 96 minutes on 8 cores with nothing else running, and
exited 0. The excerpt is ``excerpts/2026-12-25-record-5035d25.txt``.

::

    SIGNOFF PASS rx_module: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT func slow: setup 49.3 ps (floor 40, 0 failing), hold 14.5 ps (floor 1, 0 failing), PASS (5 s)
    FLAT func fast: setup 221.2 ps (floor 40, 0 failing), hold 7.2 ps (floor 1, 0 failing), PASS (5 s)
    FLAT shift fast: setup 1897.0 ps (floor 40, 0 failing), hold 7.2 ps (floor 1, 0 failing), PASS (5 s)
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    PASS utilization of rx_module 51.8% (cells 4728 um2, macros 1907 um2, core 97.96 x 130.68 um), at most 52.0%
    PASS hold repair cells of whole die: 6,359, at most 8,500
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

The partition's lock check had nothing to compare, because the copy of the specification's limits that
the check reads beside the checkout was put there only after the partition's sign-off had begun. The
top's lock check passed, and ``signoff run signoff/rx_module.toml --only lock`` in the same checkout
passed 3 of 3 afterwards. The final DEFs of both levels are byte-identical to those of the second build.
The run recorded the figures into ``runs/signoff.csv`` and regenerated *Spine bus plan*'s tables.

Reset paths. Sign-off's functional timing report at the slow corner now holds paths from both reset pins
through ``u_second/QN`` in the path-delay group, the worst five all met (+383.0 ps to the sideband port's
``rx_active``, +504.6 ps to ``reg_arready``). A timer session of our own that reads sign-off's layout,
parasitics and the committed constraints gives the paths to the ready and valid outputs, which that
report's twenty paths do not reach: ``fab_valid`` +913.7 ps at worst, ``sb_rx_ready`` +929.6 ps, and the
register port's outputs +504.6 ps, against bounds of two core cycles and of one core cycle and 980 ps.

Mutants. The partition keeps its three survivors of release 1.3. At the top one new fault survived,
``~match_before`` bit 4 stuck at 1 in module 3's marker detector, which lets repeated marker words count
on that lane. Only lane 12 of module 1 was ever frozen on the marker word, so the bench could not see
it. Commit be9ea4f adds a part to ``test=link_faults`` that freezes every lane of modules 2 and 3 and
then of modules 0 and 1, and it fails on RTL copies with the rule disabled for lane 4 of module 3, and
for lanes 0, 4 or 17 of every module. Sign-off's function checks on be9ea4f (``make function``, excerpt
``excerpts/2026-12-25-function-be9ea4f.txt``) passed at both levels, with the top's mutants at 28 of 30
and 19 of 20. The survivors left are the three argued in the README.

The figures against release 1.3:

=================================  ==========================  ==========================
figure                             rx_module (1.3 / now)       d2drx (1.3 / now)
=================================  ==========================  ==========================
verdict                            PASS, 28 / PASS, 27         PASS, 29 / PASS, 29
setup, worst (slow)                +101.6 / +93.7 ps           +53.9 / +49.6 ps
hold, worst (fast)                 +8.2 / +8.0 ps              +6.3 / +6.9 ps
cell area (goal)                   4,668.0 / 4,681.0 um2       4,353.5 / 4,301.8 um2
                                   (4,700)                     (4,430)
power, estimate (goal)             20.28 / 20.27 mW (20.3)     101.09 / 100.77 mW (101.5)
IR drop, worst rail                0.50 / 0.48%                1.68 / 1.68%
routed utilization                 51.7 / 51.8% (52.0)
synthesized cells                  23,604 / 23,768             19,518 / 19,685
clock tree cells                   467 / 525                   378 / 326
hold repair cells                  1,382 / 1,475 a copy        790 / 459
flat setup / hold (worst)                                      +49.8 / +49.3 ps,
                                                               +2.4 / +7.2 ps
thinnest budget side                                           +1.4 / +4.7 ps
mutants, all and control           27 and 20 of 30 and 20      28 and 19 / 27 and 19
                                                               of 30 and 20
=================================  ==========================  ==========================

The whole die holds 6,359 hold-repair cells (6,318) and 135,712 placed cells (134,741). The thinnest
side of the partition budgets is now the hold of the control outputs on the partition side, +4.7 ps at
the fast corner (module 1, ``repair_applied``); the payload's hold on the spine side, the thinnest of
release 1.3, keeps +15.6 ps.

Not judged by this run: a release run (``--release``), the CI job on these commits (it runs at
landing) and the model check (``make model``), which stays outside CI. The sideband model was
neither changed nor run.
