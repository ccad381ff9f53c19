Two more link-up faults, with a new layout of the top
=====================================================

A reading of the mended RTL of commit 5035d25 found two more cases of the faults in *Design review* rows
56 and 58, now rows 61 and 62. Both are in the spine, so the partition's netlist and layout are
unchanged, and only the top was laid out again.

The change
----------

- ``sparing_sequencer``: ``measure`` also requires that no ``TRAIN_ACK`` is owed to a module with lock.
  A far ``TRAIN_REQ`` taken while the measurement waits or observes drops ``measure``, and the flit
  counter's 32-cycle wait starts again once our answer has gone (row 61).
- ``lane_marker_detect``: a marker word counts only where its lane showed none in the previous
  ``DESKEW_DEPTH`` cycles. Each lane keeps a 3-bit count of the cycles left, loaded with
  ``DESKEW_DEPTH`` on a marker word, behind one clock gate per module that opens only near a marker
  word. This replaces the previous-word flop of each lane, so the spine has 144 more flops and four
  clock gates (row 62).

The bench gained one part for each fault, written from the specification: far ``TRAIN_REQ`` messages
answered just after the measurement's wait would have begun and inside an observation already open
(``test=retrain``), and one lane repeating a marker flit every 2, 3 and 7 cycles (``test=link_faults``).
On the RTL of ae64631 both runs print BENCH FAIL, every failed check in a new part::

    far TRAIN_REQ of module 0, our TRAIN_ACK at head -20: module 0 asked to start at cycle 9390, but the
      measurement may start no earlier than cycle 9357, 32 cycles after our TRAIN_ACK, and the train it
      then opens on arrives by cycle 9379, so no marker can carry align_point before cycle 9411
    lane 3 of module 0 repeating a marker every 2 cycles: LINK_STATUS 0x00000055, the port was not
      measured and 0 start requests left

On the mended RTL all twelve runs pass in the simulator. Sign-off's function checks on the working
tree (``make function``) passed at both levels: bench 15 of 15, coverage 99.8% and 97.7% (partition),
98.8% and 95.8% (top), and the top's mutants 28 of 30 and 19 of 20, with the three survivors that the
README argues. The bench's RTL runs took 21.1 s of sign-off's 40 s.

The specification's new sentence that a far ``TRAIN_REQ`` taken in the last four cycles before the flit
number is set no longer stops the measurement was derived by reading the pipeline from the sideband
input register to the flit counter's stage reset (take, decode, ``answer_owed``, ``measure``, stage
reset). No run places a request in those cycles.

First build: the flow of ae64631
--------------------------------

Synthesis gave the spine 94.5 um2 more than before (144 flops, four clock gates and their logic, and
unnamed logic that came out differently). Through placement and the tree the top stayed near that
difference, but the setup repair on global routes then sized 1,921 cells together (990 up, 861 to a
faster threshold) for 2 ps, where on the old netlist the same step had been taken back::

    [INFO RSZ-0051] Resized 1921 instances: 990 up, 0 up match, 70 down, 861 VT

The top came to 4,474.2 um2 of cells, over its goal of 4,430, with sign-off setup +41.0 ps.

Fix. The top's setup repair on global routes now changes only the cells of failing paths. The paths
were already above that stage's margin, so the step changes almost nothing there, and the routed stage
does the remaining repair on extracted wires.

Second build: failing paths only
--------------------------------

The top came to 4,407.2 um2 and sign-off setup +56.7 ps, hold +7.1 ps, and the spine's own power was
19.69 mW. Flat timing failed its setup floor::

    FLAT func slow: setup 34.0 ps (floor 40, 0 failing), hold 19.9 ps (floor 1, 0 failing), FAIL (9 s)

The path runs from ``sb_tx_ready`` to the sideband transmit register. At the tree stage, hold repair had
put an ``HB1xp67`` on ``sb_tx_ready`` ahead of the gate that enables all 33 transmit registers, for the
hold of ``skid_valid``, and that cell costs 45.9 ps of setup on every one of them. Hold repair kept only
the tree stage's setup margin of 10 ps, and no later repair takes a hold cell out of a path. The same
path read +74.9 ps flat in the record run of 5035d25, without the cell.

Fix. At the top, hold repair keeps the routed stage's setup margin of 45 ps at every stage.

Third build: hold repair guards 45 ps of setup
----------------------------------------------

Working build, quick runs of sign-off and the project's checks:

.. list-table::
   :header-rows: 1

   * - d2drx
     - first build
     - second build
     - third build
   * - cells (um2, goal 4,430)
     - 4,474.2
     - 4,407.2
     - 4,410.4
   * - sign-off setup / hold (ps)
     - +41.0 / +7.3
     - +56.7 / +7.1
     - +64.4 / +7.1
   * - flat functional setup (ps, floor 40)
     - not run
     - +34.0
     - +46.5
   * - tree stage setup (ps)
     - +21.7
     - +21.7
     - +47.8
   * - spine power (mW)
     - not run
     - 19.69
     - 19.71

The budget check passed and the whole die had 6,524 hold cells. The partition's final DEF is byte-identical
to that of 5035d25 in every build.

Whole run
---------

Commit 974bcf5 was cloned into an empty folder with an empty ``build/`` and judged by
``make signoff THREADS=8`` (record mode). It took 116 minutes on 8 cores and exited 0. The excerpt is
``excerpts/2026-12-25-record-974bcf5.txt``, and the picture ``2026-12-25-linkup-mends-top.png`` is of
its top's final DEF.

::

    SIGNOFF PASS rx_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS d2drx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT func slow: setup 52.8 ps (floor 40, 0 failing), hold 14.5 ps (floor 1, 0 failing), PASS (9 s)
    FLAT func fast: setup 221.0 ps (floor 40, 0 failing), hold 3.5 ps (floor 1, 0 failing), PASS (8 s)
    FLAT shift fast: setup 1973.3 ps (floor 40, 0 failing), hold 2.2 ps (floor 1, 0 failing), PASS (8 s)
    BUDGET CHECK: PASS (6 groups, 2 modes, 2 corners)
    PASS hold repair cells of whole die: 6,524, at most 8,500
    RESET CHECK: PASS
    HANDOFF READBACK: PASS (0 failed)

Both final DEFs are byte-identical to the working builds: the partition's to that of 5035d25, the
top's to the third build. The run recorded its figures into ``runs/signoff.csv`` and regenerated
*Spine bus plan*'s tables. The top's mutants were 28 of 30 and 19 of 20, with the three survivors that
the README argues, and the bench's RTL runs took 27.2 s of the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - d2drx
     - record run of 5035d25
     - record run of 974bcf5
   * - cells (um2, goal 4,430)
     - 4,301.8
     - 4,410.4
   * - power with four partitions (mW, goal 101.5)
     - 100.77
     - 100.81
   * - sign-off setup / hold (ps)
     - +49.6 / +6.9
     - +64.4 / +7.1
   * - flat functional setup / hold (ps)
     - +49.3 / +7.2
     - +52.8 / +3.5
   * - flat shift hold (ps)
     - +7.2
     - +2.2
   * - thinnest budget side (ps)
     - +4.7 (module 1)
     - +4.6 (module 2)
   * - hold cells, whole die
     - 6,359
     - 6,524
   * - IR drop, top
     - 1.68%
     - 1.68%

Flat hold is thinner than before. Its worst path is no longer a scan hop but the path from the register
port's ``repair_fields`` to the sequencer's ``request_payload``, from ``clk_reg`` to ``clk_core``: +3.5 ps
flat against +7.1 ps at the top's sign-off. With hold repair keeping 45 ps of setup, the routed stage
ended at 6.7 ps against its hold margin of 7 ps. Both floors are met, and the README lists it.

Not run: a release run of this revision, ``make model`` and CI, which runs at landing.
