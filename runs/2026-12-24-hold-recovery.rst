Hold repair at its causes: area and power recovery
==================================================

Release 1.2 signs off at both levels, but hold repair was the largest thing that layout added to the
design: 3,769 cells in each partition and 2,074 in the spine, 17,150 on the whole die, with the
partition at 53.4% routed utilization. This record gives the causes, class by class, the changes made
for each, the ones tried and dropped, and the first whole sign-off of the result. The work started from
commit 6440973 (the release 1.2 layout). Every layout below was built with ``THREADS=8``.

Causes
------

The clock-tree stage now classes every hold end under the stage's margin just before its repair
(``flow/hold_classes.tcl``, into ``reports/cts_hold_classes.txt``, with the worst path of each class in
``cts_hold_worst.txt``), and charges each cell that the repair adds to the class of the first such end
that it drives. The release 1.2 build, rerun to this point with the report added and otherwise
unchanged (its DEF came out byte-identical), gave the tables below. The margin was 10 ps at both
levels. Skew is the mean launch clock arrival less the capture clock arrival. A port start has none,
because its input delay counts from a reference register.

``rx_module``, release 1.2:

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - failing
     - worst ps
     - total ns
     - skew ps
     - buffers
     - um2
   * - SRAM inputs
     - 304
     - 300
     - -65.1
     - -9.14
     - -67.1
     - 1,438
     - 124.1
   * - inputs from ports
     - 353
     - 294
     - -20.3
     - -4.09
     - (port)
     - 613
     - 53.5
   * - outputs to ports
     - 363
     - 317
     - -10.6
     - -2.11
     - (port)
     - 715
     - 64.6
   * - register to register
     - 5
     - 0
     - +7.8
     - 0.00
     - -29.5
     - 5
     - 0.4
   * - scan shift hops
     - 498
     - 32
     - -21.6
     - -0.13
     - -29.2
     - 506
     - 37.4
   * - all
     - 1,523
     - 943
     - 
     - -15.47
     - 
     - 3,277
     - 280.0

``d2drx``, release 1.2:

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - failing
     - worst ps
     - total ns
     - skew ps
     - buffers
     - um2
   * - PHY lane inputs
     - 1,155
     - 1,154
     - -54.0
     - -39.54
     - (port)
     - 1,629
     - 143.9
   * - ``clk_reg`` to ``clk_core``
     - 14
     - 0
     - +2.6
     - 0.00
     - -143.2
     - 14
     - 1.0
   * - inputs from ports
     - 34
     - 32
     - -22.7
     - -0.64
     - (port)
     - 32
     - 3.2
   * - scan shift hops
     - 251
     - 19
     - -2.5
     - -0.02
     - -26.0
     - 251
     - 14.8
   * - all
     - 1,454
     - 1,205
     - 
     - -40.19
     - 
     - 1,926
     - 162.8

What the paths showed:

- SRAM inputs. Each SRAM hung on the nearest leaf of the tree, whose driver was made a BUFx12, and was
  clocked at 322 ps (slow corner, clock report) against 272 ps for the partition's registers, so the
  50 ps hold of the macro's inputs came on top of about 50 ps of skew against it.
- Port inputs at both levels, PHY lanes above all. The input budgets' minimum of 0 counts from a
  reference register near the mean arrival, and no reconvergence credit is given between that
  register's clock path and the capturing register's. The early and late derates on a tree of 450 to
  500 ps (spine) then take 40 to 50 ps, and the worst PHY end misses at the slow corner (reference at
  440 ps early, boundary register at 504 ps late, kit hold time 10 ps).
- Partition outputs. The payload must hold 52 ps past the mean edge, and its registers were clocked at
  the mean.
- Scan hops. Hops between leaves with the capture later than the launch, most of them within the
  margin rather than failing (32 of 498).
- Repair itself. Without ``-hold_missed_only`` repair pads ends that already meet the margin: at global
  route it found 3 ends under the margin and inserted 634 cells. The partition's flow also barred the
  kit's hold cells (``HB1xp67`` to ``HB4xp67``), so every end took a chain of BUFx2 and BUFx4.

Changes
-------

Each change is in the flow's settings or scripts, and none touches the RTL, the outline, the pins, the
budgets, the uncertainty or the derates.

1. SRAM clocks planned against their writers (``flow/cts.tcl``, ``sram_clock_lead``). Each SRAM gets a
   BUFx8 of its own, on the ungated tree net at which its clock arrives closest to 40 ps ahead of the
   mean arrival of the registers that write into it (slow corner). The buffer's delay into the SRAM's
   pin is measured and the net chosen again with it. The snapshot SRAM lands 23.3 ps ahead (11.3 at the
   fast corner), the event log SRAM 13.9 ps (0.9). The write paths keep +154 ps of setup and the read
   path +190 ps of hold. SRAM input ends under the margin fell from 304 to 25.
2. The kit's hold cells are free in the partition, as in the spine, and ``-hold_missed_only`` is used at
   every stage of both levels.
3. Margins by stage, from the measured correlation to sign-off and flat timing (*Constraints*, Repair
   margins): partition setup 45, 45 and 40 ps at tree, global route and route, hold 8 ps at every stage
   and in the shift-mode ECO; spine setup 10, 10 and 45 ps, hold 7 ps, ECO 7 ps. Hold repair keeps the
   stage's setup margin.
4. PHY lanes and sideband receive data (``port_delay_cells``). The 1,156 PHY and 32 sideband receive port
   buffers are HB4xp67 delay cells, dont_touch, so one cell is the port buffer and most of the hold
   delay. Failing PHY ends at the tree fell from 1,154 to 161 (worst -7.5 ps).
5. Port buffers kept. Hold repair may not resize a port buffer or add a cell between an output buffer
   and its port. In a first build it had made 360 payload buffers into delay cells, whose delay into
   the constraints' 10 fF load is far more than into the short wire to a station, so flat timing's
   split of the payload hold budget read -17.3 ps on the partition side. It had also made a
   configuration input's buffer an HB1 that drove 13 fF at 290 ps of slew, leaving 35.6 ps of setup.
6. Partition outputs clocked late (``late_output_ports``). The 538 registers that launch into the
   payload and control outputs sit behind two BUFx4 of their own on each of their 34 leaves, 76.8 ps
   later at the slow corner and 39.2 ps at the fast. Flat timing splits the output budgets against the
   late arrival of the reference register and reads the outputs about 32 ps worse than the partition's
   own timing of the same budget, so without this the payload's partition side was negative. Delay
   cells in the data path to cover it took 680 more hold cells and put the partition at 4,724 um2 and
   52.2%. The registers are listed under ``[[timing.offset]]`` in ``signoff/rx_module.toml``.
7. Register bridge inputs kept (``hold_kept_inputs``). The bridge's capture registers take the
   partitions' register bus responses with only the spine's share of the control output budget, and
   the register clock's requests through the same gates. A delay cell for a request's hold at a bridge
   register's input left ``bus_ready`` of ``u_module_0`` 2.0 ps short of the spine's share at the slow
   corner, so the hold delay now goes on the request's own branch.

Tried and dropped:

- The tree builder's own planned latency on the SRAM clock pins (-55 ps, built as skew) met the SRAM
  ends but moved the whole tree 20 to 45 ps later, and the port inputs' worst went from -20 to -40 ps.
- A shallow branch for the PHY boundary register (its clock pins 55 ps early, built by the tree
  builder) met the PHY ends, but the same need moved to its hops into the lane stations and its scan
  hops: 1,517 hold cells at the spine against 546 with the delay-cell port buffers, and the routed
  stage's setup fell to +19.6 ps.
- Delay-cell port buffers on the partition's lane inputs (HB3) changed placement and the tree (524 clock
  cells against 399) and gave more hold cells (937 against 715), not fewer.
- A tree-stage setup margin of 45 ps at the spine took about 1,400 more repair cells (86 um2) on paths
  that the routed stage found met anyway.

Effect
------

Tree-stage classes after the change (``rx_module`` under 8 ps, ``d2drx`` under 7 ps). The failing
ends, the worst slack and the buffers do not depend on the margin:

.. list-table::
   :header-rows: 1

   * - class
     - failing ends (1.2 / now)
     - worst ps (1.2 / now)
     - buffers (1.2 / now)
   * - ``rx_module`` SRAM inputs
     - 300 / 8
     - -65.1 / -7.1
     - 1,438 / 25
   * - ``rx_module`` inputs from ports
     - 294 / 287
     - -20.3 / -25.6
     - 613 / 343
   * - ``rx_module`` outputs to ports
     - 317 / 0
     - -10.6 / met
     - 715 / 0
   * - ``rx_module`` register to register
     - 0 / 69
     - +7.8 / -14.2
     - 5 / 208
   * - ``rx_module`` scan shift hops
     - 32 / 177
     - -21.6 / -97.4
     - 506 / 517
   * - ``d2drx`` PHY lane inputs
     - 1,154 / 161
     - -54.0 / -7.5
     - 1,629 / 345
   * - ``d2drx`` ``clk_reg`` to ``clk_core``
     - 0 / 14
     - +2.6 / -9.9
     - 14 / 24
   * - ``d2drx`` inputs from ports
     - 32 / 8
     - -22.7 / -10.6
     - 32 / 6
   * - ``d2drx`` scan shift hops
     - 19 / 58
     - -2.5 / -8.3
     - 251 / 210

The late output registers move part of the outputs' need to their own inputs (register to register)
and to the scan hops into them (worst -97.4 ps), which repair pads with far fewer cells than the
outputs took. The spine's 1,188 delay-cell port buffers count as port buffers, not as hold repair.

Whole layouts (``make cell-count``, ``scripts/check_utilization.py``, ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - now
   * - hold repair cells, whole die
     - 17,150
     - 6,318
   * - hold cells, ``rx_module`` each
     - 3,769
     - 1,382
   * - hold cells, spine
     - 2,074
     - 790, and 1,188 HB4 port buffers
   * - placed cells, whole die
     - 145,534
     - 134,741
   * - ``rx_module`` cell area
     - 4,879.9 um2
     - 4,668.0 um2
   * - spine cell area
     - 4,514.3 um2
     - 4,352.0 um2
   * - ``rx_module`` routed utilization
     - 53.4%
     - 51.7%
   * - ``rx_module`` clock, slow (mean, spread)
     - 272.5 ps, 35.6 ps; SRAMs 322.2 ps
     - 282.3 ps, 101.0 ps; SRAMs 243.6 ps
   * - spine ``clk_core``, slow (mean, spread)
     - 551.8 ps, 14.1 ps
     - 597.7 ps, 11.3 ps

Pictures of this layout: ``2026-12-24-hold-recovery-top.png`` and
``2026-12-24-hold-recovery-rx_module.png`` (``make picture``, from the whole run below).

Sign-off of the change
----------------------

``make signoff THREADS=8`` ran on the working build of commit 58e3002 (not a clean checkout), and
``signoff run --only clocks`` on the partition after commit 84ee790 added the ``[[timing.offset]]``
listing. The excerpt is ``excerpts/2026-12-24-hold-recovery-whole-run.txt``. Both levels came out
SIGNOFF FAIL, and nothing in the design failed:

::

    FAIL  clocks       8 of 10 items passed, 409 s
            fail port_skew/func/SS/clk_core: 0.072059 ns (at most 0.044444), ... 538 of 920 port registers over
    FAIL  goals        3 of 5 items passed, 0 s
            fail pending/cell_area_um2: nothing fails under the pending row rx_module:goals:cell_area_um2: remove the row
            fail pending/power_mw: nothing fails under the pending row rx_module:goals:power_mw: remove the row
    SIGNOFF FAIL rx_module (not signed off): 26 passed; failed: clocks, goals
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        6 of 8 items passed, 0 s  (the same two stale rows for d2drx)
    SIGNOFF FAIL d2drx (not signed off): 27 passed; failed: levels, goals
    PASS  clocks       10 of 10 items passed, 499 s   (rx_module, --only clocks, with the listing)
            note: 538 listed registers are not held to the mean arrival

The partition's port-skew check failed on the late output registers, which were not yet listed. With
the listing it passes. The four goal rows were on the pending list because no whole run had judged the
goals, and sign-off asks to remove them, since all four goals are met. The top's levels check fails
because the partition's verdict was FAIL. Every own check passed: scan shift of both levels, SLVT
share, utilization, channels, clock report, flat timing, the budget check and its self-test, the reset
check, the cell count with its hold ceiling and the hand-off read-back.

.. list-table::
   :header-rows: 1

   * - figure
     - rx_module (1.2 / now)
     - d2drx (1.2 / now)
   * - setup, worst (slow)
     - +51.8 / +101.6 ps
     - +44.4 / +53.9 ps
   * - hold, worst (fast)
     - +5.9 / +8.2 ps
     - +3.6 / +6.3 ps
   * - cell area (goal)
     - 4,879.9 / 4,668.0 um2 (4,700)
     - 4,514.3 / 4,352.0 um2 (4,430)
   * - power, estimate (goal)
     - 20.38 / 20.28 mW (20.3)
     - 101.9 / 101.09 mW (101.5)
   * - IR drop, worst rail
     - 0.29% / 0.50%
     - 1.69% / 1.68%
   * - coverage, lines and branches
     - 99.8% and 97.7%, unchanged
     - 98.7% and 95.7%, unchanged
   * - mutants, all and control
     - 27 of 30, 20 of 20, unchanged
     - 28 of 30, 19 of 20, unchanged
   * - flat timing of both levels
     - 
     - setup +44.0 / +9.8 ps, hold +1.2 / +1.5 ps

The partition's drop rose to 0.50% at the snapshot SRAM's new clock buffer, within its 1%. The figures
were recorded into ``runs/signoff.csv`` by this run.

Flat timing passes, but its functional setup at the slow corner, +9.8 ps from the core reset
synchronizer to ``fab_valid[3]``, is below the floor of +40 ps that this job keeps. The top's own
sign-off reads the same path at +74.2 ps. Flat timing counts the top's port budgets from a reference
register near the mean of every register, the partitions' included, which sits about 64 ps earlier than
the spine's own mean, and this path's 394 ps of logic and repeaters from the middle of the spine to the
north pins takes most of the output budget's remaining time. The build before the bridge change read
+49.1 ps for flat setup with the same flow otherwise, so the path moves with the spine's placement.

Flat setup floor
----------------

Flat timing's reference register for the top's output budgets was
``u_module_3/g_decoder[3].u_fec_decoder.locate_magnitude[6]``, clocked at 463.7 ps (early, slow
corner), while the top's sign-off counts the same budgets from a spine register,
``u_phy_boundary.lane_data[528]``. The path itself, 394 ps from the reset synchronizer's clock pin to
the pin, was not repaired at the top because the top's routed stage read it well above its 45 ps
margin. Commit b89b822 makes the routed stage read the core clock's output maximums 65 ps longer (the
output lead, in the top's settings) before its last repair round, after detailed routing. Applied from
the placement on, in a first build, the same lead added 804 repair buffers at global route and took the
top to 4,447.5 um2, over its goal, so it was moved to the routed stage alone.

With the lead, the routed stage read -37.9 ps on ``fab_valid[3]`` and resized 62 cells, and after that round's routing it read +25.4 ps in the lead's view. The partition's layout is byte-identical. ``signoff run --only
slack`` of the top and ``make flat-timing`` on its output (with the partition's sign-off output of the
working build) gave:

=================================  ==============  ==============
figure                             before          with the lead
=================================  ==============  ==============
top sign-off setup, worst (slow)   +53.9 ps        +53.9 ps
top sign-off hold, worst (fast)    +6.3 ps         +6.3 ps
flat setup, func slow              +9.8 ps         +49.8 ps
flat, fabric outputs (func slow)   +9.8 ps         +80.7 ps
flat hold, func / shift fast       +2.0 / +1.5 ps  +2.4 / +2.6 ps
top cell area                      4,352.0 um2     4,353.5 um2
top power (estimate)               101.09 mW       101.09 mW
=================================  ==============  ==============

The worst flat setup path is now inside the spine (``u_sparing_sequencer.agreed[0][0]`` to
``repair_status_flit[5]``). Commit 70df755 makes flat timing hold the whole design to the floors of this
job, +40 ps setup and +1 ps hold in every mode and corner, and its self-test sees a met layout fail
under a floor of 1,000 ps on either side.

Review
------

The plan was read before the rebuild by a reviewer who had no part in it, against the requirements,
the specification and a first build. Its findings are *Design review* rows 46 to 50: the partition's
hold margin (raised to 8 ps), the committed record (the release is recorded anew), hold repair without
a setup margin (it now keeps the stage's), the views' effect on the top (flat timing, the budget check,
equivalence and gate-level simulation ran in the whole sign-off), and the class tables' thresholds.
Rows 51 to 53 are the faults that the builds after the review found: port buffers made into delay cells,
the payload's partition side, and the bridge input. Row 54 is the flat setup floor of the first whole
run.

Not done
--------

- The clean-checkout record and release runs followed after this record (``2026-12-24-release-1.3.rst``);
  both passed, and release 1.3 is tagged.
- The flat setup floor of +40 ps was missed on one top-level port path (+9.8 ps) in the whole run;
  the output lead (above) meets it, judged by the quick runs above and by the record run of release
  1.3.
- Scan hops into the late output registers need more hold cells than before (worst -97.4 ps at the
  tree), and the scan chains were not reordered.
- The partition's port inputs still take 343 hold cells. A delay-cell port buffer there made things
  worse, and an early clock branch for their registers was not tried.
