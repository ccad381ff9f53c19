Release 1.0: make signoff from a clean checkout with the release bars
======================================================================

Commit 42011d4 was cloned into an empty folder with an empty ``build/`` and built and judged by one
command, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, on 8 cores. The command builds both levels
from RTL to GDS, runs the sign-off command on each level with its release bars, then the project's own
checks, the pin and bus tables, the cell counts and the hand-off views with their read-back. Both
levels end in SIGNOFF PASS, every own check passes, and the hand-off read-back passes. The excerpt is
``excerpts/2026-12-23-release-1.0.txt``.

The release bars compare the main figures with ``runs/signoff.csv``. Those figures were recorded
(``--record``) by the whole runs of both levels on the same layouts, in the working build of commit
e547533. The clean build gave byte-identical final DEFs and netlists of both levels, and the record
check passed on all 20 figures of each level, so the clean run needed no new record.

Results
-------

=======================  ====================  ====================
figure                   rx_module             d2drx
=======================  ====================  ====================
verdict                  SIGNOFF PASS, 29      SIGNOFF PASS, 30
setup, worst (slow)      +45.4 ps              +46.5 ps
hold, worst (fast)       +7.2 ps               +5.6 ps
power (estimate)         20.7 mW               102.4 mW
drop (estimate)          0.29%                 1.71% (VDD), 1.44% (VSS)
DRC, LVS                 0 violations, pass    0 violations, pass
die area (goal)          13,299 um2 (13,300)   76,854 um2 (76,860)
coverage, lines          99.8%                 98.7%
coverage, branches       97.7%                 95.5%
mutants, all             27 of 30              28 of 30
mutants, control         20 of 20              18 of 20
=======================  ====================  ====================

The own checks on the same build:

::

    SCAN SHIFT rx_module: PASS
    SCAN SHIFT d2drx: PASS
    PASS SLVT d2drx with its partitions: 3.1% (4574 of 145295 cells), at most 32%
    PASS utilization of rx_module 53.4% (cells 4927 um2, macros 1907 um2, core 97.96 x 130.68 um), at most 52% + 2 points
    PASS channel u_module_0 to u_module_2: 9.72 um, at most 12
    FLAT func slow: setup 44.6 ps (0 failing), hold 24.3 ps (0 failing), PASS
    FLAT func fast: setup 229.3 ps (0 failing), hold 5.6 ps (0 failing), PASS
    FLAT shift fast: setup 1900.3 ps (0 failing), hold 5.6 ps (0 failing), PASS
    RESET CHECK: PASS

The pin tables and the bus plan's tables, which the run writes into ``doc/``, came out identical to the
committed files, so the bus plan's flat slack, budget and layer tables are those of this run.

Hand-off read-back
------------------

``make handoff`` took 580 s and wrote ``build/handoff``. Its read-back, from ``readback.txt``
(sign-off's own notes on its export left out):

::

         sign-off run of rx_module: build/signoff/rx_module/report.json, written 2026-12-23 09:39 UTC
         sign-off run of d2drx: build/signoff/d2drx/report.json, written 2026-12-23 10:36 UTC
    ok   timing rx_module func  slow   : setup   45.394 ps (sign-off   45.394, +0.000), hold  24.249 ps (sign-off  24.249, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing rx_module func  typical: setup  107.169 ps (sign-off  107.169, +0.000), hold  14.950 ps (sign-off  14.950, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing rx_module func  fast   : setup  142.866 ps (sign-off  142.866, +0.000), hold   7.196 ps (sign-off   7.196, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing rx_module shift slow   : setup 1278.726 ps (sign-off 1278.726, +0.000), hold  24.249 ps (sign-off  24.249, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing rx_module shift typical: setup 1340.502 ps (sign-off 1340.502, -0.000), hold  14.950 ps (sign-off  14.950, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing rx_module shift fast   : setup 1376.199 ps (sign-off 1376.199, +0.000), hold   7.196 ps (sign-off   7.196, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing d2drx     func  slow   : setup   46.510 ps (sign-off   46.510, -0.000), hold  24.995 ps (sign-off  24.995, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing d2drx     func  typical: setup  173.938 ps (sign-off  173.938, -0.000), hold  15.245 ps (sign-off  15.245, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing d2drx     func  fast   : setup  228.525 ps (sign-off  228.525, +0.000), hold   5.561 ps (sign-off   5.561, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing d2drx     shift slow   : setup 1360.984 ps (sign-off 1360.984, +0.000), hold  24.995 ps (sign-off  24.995, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing d2drx     shift typical: setup 1708.912 ps (sign-off 1708.912, +0.000), hold  15.245 ps (sign-off  15.245, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   timing d2drx     shift fast   : setup 1900.177 ps (sign-off 1900.177, +0.000), hold   5.561 ps (sign-off   5.561, +0.000), failing ends 0/0, loaded nets without parasitics 0
    ok   liberty d2drx slow: 1 cell (d2drx_slow/d2drx), 2322 pins, 9180 timing arcs
    ok   liberty d2drx typical: 1 cell (d2drx_typical/d2drx), 2322 pins, 9180 timing arcs
    ok   liberty d2drx fast: 1 cell (d2drx_fast/d2drx), 2322 pins, 9180 timing arcs
    ok   lef d2drx: 274.752 x 279.72 um, 2304 signal pins (layout 2304)
         lef d2drx: 540 pins on the north edge in M5
         lef d2drx: 540 pins on the north edge in M7
         lef d2drx: 612 pins on the south edge in M5
         lef d2drx: 612 pins on the south edge in M7
         lef d2drx: VDD pin with 27 shapes in M9
         lef d2drx: VSS pin with 27 shapes in M9
         lef d2drx: obstructions in LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9
    ok   gds d2drx: rx_module placed 4 times (expected 4), 304816 shapes and 215 child cells in 100.116 x 132.840 um
    ok   gds d2drx: fakeram7_64x256 placed 4 times (expected 4), empty placeholder, since the kit has no layout of this memory
    ok   gds d2drx: fakeram7_256x32 placed 4 times (expected 4), empty placeholder, since the kit has no layout of this memory
    ok   gds rx_module: fakeram7_64x256 placed 1 times (expected 1), empty placeholder, since the kit has no layout of this memory
    ok   gds rx_module: fakeram7_256x32 placed 1 times (expected 1), empty placeholder, since the kit has no layout of this memory
    ok   netlist d2drx: LVS netlist holds 98287 of the layout's 98287 instances, 70884 of its 70884 fill, decap and tap cells, supply ports VDD VSS
    ok   netlist rx_module: LVS netlist holds 67640 of the layout's 67640 instances, 38164 of its 38164 fill, decap and tap cells, supply ports VDD VSS
    HANDOFF READBACK: PASS (0 failed)

Latency
-------

Every bench run that checks latency (*Specification*, section *Latency*) passed on the RTL and in
sign-off's gate-level check, on the final netlists of both levels from three random start states and
from all ones: ``test=workload``, ``test=skew`` at both phases, ``test=repair``, ``test=retrain``,
``test=reset_core``, ``test=reset_reg``, ``test=cross``, ``test=ranking`` and ``test=link_faults``.
Each module delivered every flit at 13 cycles.

Durations
---------

=======================================  ========
step                                     minutes
=======================================  ========
both levels, RTL to GDS                  6.5
sign-off of rx_module                    30
sign-off of d2drx                        57
own checks, tables and cell counts       21
hand-off and read-back                   9.7
=======================================  ========

The whole command took 118 minutes. The two sign-off runs shared the machine with a bench run of 4 threads, so they took longer than the
22 and 42 minutes of an idle machine.

What failed or went unchecked
-----------------------------

The first start of this run failed the lock check of ``rx_module``: the folder beside the clean clone
held a stale copy of the specification's locked limits, without the die-area goals. It was replaced by
the current one and the run started again on the same build. The top's surviving mutants at this commit
are the vote count (argued unreachable in the README), lane station 3's lock (argued unreachable), the
lone-failure rule of module 1 and the capture reset by ``measure`` (argued unreachable). Commit 559070e,
after the release, adds the bench case that catches the lone-failure mutant (19 of 20 in a mutant run of
its own); it changes only the testbench and was not part of this run. The SRAMs have no layout in the
kit, so their cells in the GDS are empty placeholders, and every figure that rests on their
typical-only model is an estimate.
