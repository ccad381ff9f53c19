# maardu-d2drx

maardu-d2drx is the receive side of one die-to-die port, taken to layout on ASAP7 at 1.125 GHz. Behind
a source-synchronous PHY it deskews and repairs 72 lanes of 16 bits per cycle, decodes four RS(16,14)
codewords per 64-byte flit, checks the flit CRC, keeps windowed per-lane error counts, an event log and
lane grades, trades repair and retrain requests with the far die over a sideband, and delivers two
54-byte payloads per cycle on an 864-bit fabric stream. The top level `d2drx` is the spine; it places
four copies of the hardened partition `rx_module`.

![d2drx routed, cells coloured by unit: lane stations cyan, payload stations red and control stations purple in columns beside each partition's pin band, the PHY boundary register blue at the south edge (record run of commit 974bcf5, 2026-12-25)](runs/2026-12-25-linkup-mends-top.png)

This revision mends seven functional faults of release 1.3 (commit e5e1e42, tag `release-1.3`) and one
constraint that timed nothing in the functional mode (*Design review* rows 55 to 62): a spare that
failed the alignment was graded good again and could be repaired into service, a far `TRAIN_REQ` did not
restart a lone alignment's wait or the port measurement's, marker words on a module without lock or on
a lane stuck on one training flit kept the port from being measured, a withdrawn repair stayed pending,
and the reset pins' functional paths to the ready and valid outputs ran through an arc that the timer
skipped. The partition was laid out again for the first five (`runs/2026-12-25-rtl-faults.rst`), and the
top again for the last two, whose mends are in the spine alone (`runs/2026-12-25-linkup-mends.rst`).
The record run of commit 974bcf5 from a clean checkout gave SIGNOFF PASS at both levels with every own
check passing. The figures below are from that run.

## Targets and results

Power and drop rest on the SRAMs' typical-only model at the specification's 1.5 mW each, so they are
estimates.

| target | specification | measured | where |
| --- | --- | --- | --- |
| core clock | 1.125 GHz (888.9 ps) | rx_module setup +93.7 ps, hold +8.0 ps; d2drx setup +64.4 ps, hold +7.1 ps; both modes, every corner | `runs/signoff.csv` |
| register clock | 562.5 MHz, divided and synchronous | generated in the spine, timed with clk_core | `constraints/d2drx_clocks.sdc` |
| scan shift | 200 MHz, full scan | every chain shifts at both levels (8 per partition; 40 at the top, 32 of them through the partitions) | `make checks` |
| throughput | 2,000 flits per 1,000 cycles | 2,000 (bench, `test=workload`) | `runs/signoff.csv` |
| latency | at most 18 cycles, same for all modules | 13 cycles for every module in every run that checks it, on the RTL and both levels' final netlists | *Specification*, Latency |
| cells as placed | about 110,000 and 8 SRAMs | 115,480 synthesized, 136,394 placed, 6,524 of them hold repair (whole die, see Cell counts) | `make cell-count` |
| partition utilization | 52% | 51.8% routed (SRAMs and taps included) | `scripts/check_utilization.py` |
| channel between partitions | at most 12 um | 9.72 um | `scripts/check_channel.py` |
| SLVT share | at most 32% of cells | 2.6% (rx_module), 4.2% (whole die) | `scripts/check_slvt_share.py` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.48%, top 1.68% from 49 bump sites per rail (estimates) | `runs/signoff.csv` |
| power | goals of 20.3 and 101.5 mW | rx_module 20.27 mW, d2drx 100.81 mW with four partitions (estimates) | `runs/signoff.csv` |
| port budget for each partition | a budget each | six budget groups, both sides positive at every copy, in both modes and at both corners (worst 4.6 ps, the control outputs' hold on the partition side) | `make bus-tables`, *Spine bus plan* |
| flat timing of both levels | setup and hold met | met in both modes at both corners, above the floors of +40 ps setup and +1 ps hold: functional setup +52.8 ps (slow), hold +3.5 ps (fast); shift hold +2.2 ps | `make flat-timing` |

## Cell counts

Placed counts leave out tap, end, fill and decap cells. The whole die is the spine's own cells and four
copies of the partition. `make cell-count` writes the breakdown by layout stage to
`build/LEVEL/reports/cell_count.txt`, and *Specification* (Cell counts) states the planned size against it.

| level | planned | synthesized | placed | placed with taps and SRAMs |
| --- | --- | --- | --- | --- |
| rx_module, each | about 24,000 | 23,768 | 27,357 | 28,966 |
| d2drx, spine only | about 14,000 | 20,408 | 26,966 | 30,122 |
| whole die | about 110,000 and 8 SRAMs | 115,480 | 136,394 | 145,982 (8 SRAMs) |

## RTL freeze and outline

The RTL was frozen at commit eeb0e84. It changed at commit 7374cbd for link-up with dead lanes and one
repair per failed lane in automatic mode (*Design review* rows 17 to 32, record
`runs/2026-12-23-link-up-dead-lanes.rst`), and in the sequencer alone at commits b9a29e5, 82f5f18 and
f99cdd4, for the interrupt at failed alignments and for the port's measured phase (rows 38 to 45, record
`runs/2026-12-23-link-up-cases.rst`). Each sequencer change follows a reading by a reviewer with no part in
it: the first was read before it was written, the other two are the fixes that the readings proposed,
and the first of those was read again once written. Commit c136390 changed two RTL comments only.
Commit 98fd18e mends five functional faults in the classifier, the sequencer and the marker detectors
(rows 55 to 59, record `runs/2026-12-25-rtl-faults.rst`), and commit 9b2528e two more in the sequencer
and the marker detectors (rows 61 and 62, record `runs/2026-12-25-linkup-mends.rst`), each with a bench
test that fails on the RTL before it. An RTL change needs a reason from a report, a review or a failing test. The outlines did not
move, and they are the die-area goals of the specification's limits (13,300 um2 and 76,860 um2):

| level | die (um) | core (um) |
| --- | --- | --- |
| rx_module | 100.116 x 132.84 | 97.956 x 130.68 |
| d2drx | 274.75 x 279.72 | 270.43 x 275.40 |

The partition's outline is set in `flow/rx_module.tcl`; the top's follows from the partition, the
spine width and the channel in `flow/d2drx.tcl`.

## Status

The record run, `make signoff THREADS=8` (record mode) on a clean checkout of commit 974bcf5, took 116
minutes and exited 0 with SIGNOFF PASS at both levels (`runs/2026-12-25-linkup-mends.rst`). Its figures
are in `runs/signoff.csv`. The commits after it change documents and run records only. The last release
is still release 1.3 (commit e5e1e42, tag `release-1.3`); no release run has judged this revision.

| level | verdict | checks | coverage (lines, branches) | mutants (all, control) |
| --- | --- | --- | --- | --- |
| rx_module | SIGNOFF PASS | 28 pass | 99.8%, 97.7% | 27 of 30, 20 of 20 |
| d2drx | SIGNOFF PASS | 29 pass | 98.8%, 95.8% | 28 of 30, 19 of 20 |

Every own check passed in that run: scan shift through every chain, SLVT share, utilization, channels,
clock report, flat timing with its floors, the budget check, the four-state reset check, the hold cell
ceiling and the hand-off read-back. `signoff/pending` is empty. The partition's final layout is
byte-identical to that of the record run of commit 5035d25, since the last two mends are in the spine.
CI last passed at the landing of commit ae64631; these commits are judged at this landing.

Hand-off: `make handoff` (part of `make signoff`) writes the GDS, LEF, Liberty, netlists, SPEF,
standalone constraints and reports of both levels to `build/handoff`, and reads each view back with the
tool that consumes it. The timer reproduces sign-off's worst setup and hold of both levels in both modes
at the three corners from the hand-off files alone. *Integration notes* describe the views, the pins,
supply, clocks, resets, scan and budgets for the chip team.

## Known weaknesses

Found by the tests and by reading:

- The start map that spares a failed lane at link-up pairs it with the agreed map's lower skip, by
  position, since the spine holds no lane grades (*Design review* row 22).
- Where only one of the eight lanes 0 and 1 shows the marker at a port measurement, its flit number is
  taken unchecked. A wrong number fails every other lane, and after four failures the port is measured
  again; the dead lanes are then spared one round later than a first reading of the rule gives, since
  lanes are compared within one count only (*Design review* row 42). Bench run
  `test=link_faults` covers that case and votes of four against four, three against two and two against
  two, and cases with bit 8 of a number lane stuck at one for the whole run.
- Every link-up case of *Design review* rows 17 to 27 has a bench run, named in those rows. One part is
  not separated by any run: a module enters aligned on `align_done`, a few cycles after `align_point`,
  and register reads cannot resolve those cycles, so no run tells the two entries apart.
- The latency of 13 cycles counts from the latest arrival that the port measurement used (*Interface*,
  Latency). When that lane fails its beat 1 check and is spared, the flits take 15 cycles counted from
  the latest lane still in service (bench case "bad beat 1 on the latest lane").
- A far `TRAIN_REQ` or a lost lock in the cycle of a module's fourth failure, while another module runs,
  sends the module to training although it is marked as given up. It aligns alone four more times and
  gives up again, with a second interrupt (*Design review* row 44). No run covers it.
- A window end that reaches the sequencer up to 32 cycles after a repair applies is ignored, so a fresh
  candidate from a window that ends just after the switch waits for the next window end.
- Mutants that survive, each because no legal input reaches the changed logic (argued by reading, not
  proved): a repair map with skip0 above skip1 in the repair mux (every map on `repair_map` is sorted);
  the spare monitor's beat-0 sample without reset and `lane_ready_in`'s reset value, which differ only in
  the cycle after reset while the module is down; and lane station 3's lock stuck high, since the
  sequencer's `align_start` reaches the partition on the same edge as the station's lock and stops the
  module in every state in which the partition's own lock input would.
- The flit counter's capture of beat 1 on a number lane with its reset and `measure` term stuck at 0
  also survives, because no legal input reaches it. The extra captures come only in cycles in which the
  candidate's age is set to its saturated value, and a candidate of that age never qualifies, since the
  end of the best span is at most 38 cycles old at the vote. The next capture that can qualify sets the
  age and the number together, so the vote never reads a stale number.
- The vote's agreement count with bit 1 stuck at 0 survives as well, because no input changes the vote.
  The drawn multiplexer holds the count of lane 0 of module 1 after its comparisons with lanes 0 and 1 of
  module 0, lane 1 of module 1 and lane 0 of module 2, and the bit is set there only when two or three of
  those four lanes qualify with its number. If one of them is lane 0 or 1 of module 0, that lane comes
  earlier in the vote with the full count and wins first. Otherwise lane 1 of module 1 is one of them and
  comes right after lane 0 with the full count, so no other number can win the tie in between. A model
  of the vote written from the RTL, `tests/cases/vote_count_enumeration.py`, runs every set of qualified
  lanes with every grouping of their numbers (1,059,840 cases) and gives the same number and validity
  with and without the fault. Run on lane 0 of module 0 after lane 1 of module 3 (`0 7`), the same
  model finds 2,540 differing cases, and the votes of `test=link_faults` catch that fault.
- The top's drop analysis loads each partition's power at one point, not over its supply pins.
- The thinnest budget side is the hold of the control outputs on the partition side, 4.6 ps at the
  fast corner (module 2, `repair_applied`).
- Flat timing counts the top's port budgets from a reference register near the mean of all registers,
  the partitions' included, about 64 ps earlier than the spine's own mean. The top's routed stage makes
  up for it with a fixed output lead of 65 ps, a figure measured on one build (*Constraints*, Repair
  margins), not computed by the flow, so a layout that moves the die's mean arrival needs it measured
  again. The lead applies to outputs only; flat hold on the inputs is not given the same allowance.
- Flat hold is +3.5 ps at the fast corner (+2.2 ps in the shift mode), against a floor of +1 ps, on the
  path from the register port's repair fields to the sequencer, from `clk_reg` to `clk_core`. The top's
  own sign-off reads +7.1 ps. Its hold repair now keeps 45 ps of setup at every stage, and the routed
  stage ended 0.3 ps short of its hold margin of 7 ps.
- The late output registers move hold need onto their own inputs and onto the scan hops into them, and
  the scan chains were not reordered.
- The partition's lane inputs still take 380 hold cells a copy. A delay-cell port buffer there made
  things worse, and an early clock branch for their registers was not tried.
- The event log memory is clocked 74 ps ahead of its writers at the slow corner, not the planned 40 ps,
  because the tree net nearest that lead is the root's. Its writers' setup pays for it.
- The tree builder's depth follows the netlist. With a skew bound of 30 ps the partition of the RTL
  fixes got a tree two levels deeper, with 0.59 mW more. At 44 ps it builds one like the earlier
  netlist's, but nothing else steers it, so a later netlist needs its clock-buffer count and the
  partition's power checked again.
- A far `TRAIN_REQ` taken in the last four cycles before the port measurement sets the flit number no
  longer stops it, and its module is aligned alone. That window was found by reading the pipeline; no
  run places a request in it. The bench's checks of a restarted measurement place our `TRAIN_ACK` 8 to
  20 cycles away from a marker train, so they would not catch a wait a few cycles short of 32. They
  cover neither a far `TRAIN_ACK` as the late exchange nor a request for a module without lock.
- A lane that repeats a marker word every 8 cycles or more counts again in the port measurement, as the
  rule says. No run tests a period beyond `DESKEW_DEPTH`.
- The bench's reference model holds a lane spared at a start failing only until the next core reset,
  not until an alignment passes it. No current test needs more.
- The kit has no layout of its SRAMs, so their cells in the hand-off GDS are empty placeholders, and
  chip assembly must merge the memories' own layout in.

## Using it

The tools this project needs are the sign-off command `signoff`, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator, Icarus,
KLayout and the ASAP7 kit of the flow scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci-all

It runs the reference model's self-test, the four-state reset check, sign-off's function checks of both
levels (coverage included, mutants at the top), the partition's flow through global placement with its
checks and their self-tests, the equivalence proof of that netlist, the floorplan check and the early
sign-off of both levels, and ends with a line `N passed, N failed`. It took 15 minutes on commit 25cc067.

| command | what it does |
| --- | --- |
| `make rx_module` | the partition from RTL to GDS and its timing views |
| `make d2drx` | the top level with four partitions, to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each (`--record`, or `SIGNOFF_FLAGS=--release`), the own checks, the bus and pin tables and the hand-off |
| `make handoff` | the hand-off views of the last signed-off build and their read-back |
| `make model` | the two Murphi models of the sideband protocol (outside CI) |
| `make checks` | scan shift through every chain, SLVT share, utilization, channels, clock report |
| `make cell-count` | cells of both levels after synthesis and by layout stage, with the whole die |
| `make flat-timing` | both routed levels timed together on their sign-off netlists and parasitics |
| `make bus-tables` | the bus plan's slack, budget, station and layer tables from flat timing and the routed top; fails when either side of a partition budget is negative in any mode or corner |
| `make pin-tables` | the pin tables of both levels from the final layouts |
| `make picture LEVEL=rx_module STAGE=place` | a layout picture with cells coloured by unit |

`build/` holds every result and is never committed. On 8 cores both levels build in about 7 minutes, and the whole `make signoff` took 95 minutes in the release 1.2 run.

## Documents

- `doc/specification.rst`: the design, its pipeline, sizes, latency, clocks, resets and test
- `doc/interface.rst`: ports, registers, flits, training, resets and what happens when requests meet
- `doc/sideband.rst`: the sideband protocol and what its models check
- `doc/constraints.rst`: clocks, port budgets and the partition's budget
- `doc/bus_plan.rst`: the spine's buses, their stations, layers, flat slack and budget split
- `doc/integration.rst`: notes for chip integration, with the hand-off views
- `doc/pins_d2drx.csv`, `doc/pins_rx_module.csv`: pin tables, generated
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the runs table and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the steps each runs
