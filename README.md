# maardu-d2drx

maardu-d2drx is the receive side of one die-to-die port, taken to layout on ASAP7 at 1.125 GHz. Behind
a source-synchronous PHY it deskews and repairs 72 lanes of 16 bits per cycle, decodes four RS(16,14)
codewords per 64-byte flit, checks the flit CRC, keeps windowed per-lane error counts, an event log and
lane grades, trades repair and retrain requests with the far die over a sideband, and delivers two
54-byte payloads per cycle on an 864-bit fabric stream. The top level `d2drx` is the spine; it places
four copies of the hardened partition `rx_module`.

![d2drx routed, cells coloured by unit (run 2026-12-22, clean rebuild)](runs/2026-12-22-top-final.png)

Both levels are signed off: the whole runs of the sign-off command end in SIGNOFF PASS for
`rx_module` and for `d2drx`, and the project's own checks pass, flat timing of both levels included.

## Targets and results

Figures are from the whole sign-off runs of 22 December 2026 on a clean rebuild (`runs/2026-12-22-clean-rebuild-signoff.rst`).
Power and drop rest on the SRAMs' typical-only model at the specification's 1.5 mW each, so they are estimates.

| target | specification | measured | where |
| --- | --- | --- | --- |
| core clock | 1.125 GHz (888.9 ps) | rx_module setup +40.9 ps, hold +8.3 ps; d2drx setup +40.8 ps, hold +8.0 ps; both modes, every corner | `runs/signoff.csv` |
| register clock | 562.5 MHz, divided and synchronous | generated in the spine, timed with clk_core | `constraints/d2drx_clocks.sdc` |
| scan shift | 200 MHz, full scan | every chain shifts at both levels (8 per partition; 40 at the top, 32 of them through the partitions) | `make checks` |
| throughput | 2,000 flits per 1,000 cycles | 2,000 (bench, `test=workload`) | `runs/signoff.csv` |
| latency | at most 18 cycles, same for all modules | 13 cycles, spread 0 (bench, skews 0 to 6 cycles) | `runs/signoff.csv` |
| partition cells | about 24,000 | 23,588 synthesized at `DESKEW_DEPTH` 7; 28,584 in the routed layout | `runs/2026-12-22-deskew-depth.rst` |
| partition utilization | 52% | 52.8% routed (SRAMs and taps included) | `scripts/check_utilization.py` |
| channel between partitions | at most 12 um | 9.72 um | `scripts/check_channel.py` |
| SLVT share | at most 32% of cells | 2.8% (rx_module), 2.5% (whole die) | `scripts/check_slvt_share.py` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.29%, top 1.68% from 49 bump sites per rail (estimates) | `runs/2026-12-22-clean-rebuild-signoff.rst` |
| power | none | rx_module 20.3 mW, d2drx 100.8 mW with four partitions (estimates) | `runs/signoff.csv` |
| flat timing of both levels | setup and hold met | met in both modes at both corners: functional setup +40.2 ps (slow), hold +8.1 ps (fast); shift hold +8.3 ps | `doc/bus_plan.rst` |

## RTL freeze and outline

The RTL is frozen at commit eeb0e84. After it, an RTL change needs a reason from a report, a review or
a failing test. The frozen outlines are:

| level | die (um) | core (um) |
| --- | --- | --- |
| rx_module | 100.116 x 132.84 | 97.956 x 130.68 |
| d2drx | 274.75 x 279.72 | 270.43 x 275.40 |

The partition's outline is set in `flow/rx_module.tcl`; the top's follows from the partition, the
spine width and the channel in `flow/d2drx.tcl`.

## Status

`signoff/pending` is empty. The last whole runs, on a rebuild from an empty `build/`:

| level | verdict | checks | coverage (lines, branches) | mutants (all, control) |
| --- | --- | --- | --- | --- |
| rx_module | SIGNOFF PASS | 27 pass | 99.4%, 95.7% | 27 of 30, 19 of 20 |
| d2drx | SIGNOFF PASS | 29 pass | 98.2%, 94.0% | 28 of 30, 18 of 20 |

The own checks (`make checks flat-timing reset-check`) pass: scan shift through every chain, SLVT share,
utilization, channels, clock report, flat timing and the four-state reset check. `make signoff
THREADS=8` was then run in a fresh clone of commit 6bfb715 and passed in 80 minutes: SIGNOFF PASS for
`rx_module` (28 checks, record included) and `d2drx` (30), and every own check
(`runs/excerpts/2026-12-22-make-signoff-clean.txt`). The record is
`runs/2026-12-22-clean-rebuild-signoff.rst`.

Known weaknesses, found by the tests and by reading:

- Link-up needs the marker on lane 0 of module 0, so a dead lane there blocks the port measurement.
- The specification does not say from which flit a new window length applies; the bench writes it
  early in a window.
- In automatic mode each module is repaired twice with the same map, because the candidate stays valid
  until the next window end. The specification allows it.
- Mutants that survive at the partition: a repair map with skip0 above skip1 (the sequencer never sends
  one), the `MAP` register's flit field, which lags one cycle after a load and which no test reads in
  that cycle, and two reset mutants that, by reading, no output shows after a reset of one cycle or more
(sign-off's proof did not settle them). At the top:
  the 16-bit count of logged events saturating, lane station 3's lock stuck high, and two mutants of the
  sequencer's four-failure rule.
- The top's shift-mode hold depends on the ECO stage, since the clock trees are built for the functional
  mode only. The stage times both corners in one session and pads to 15 ps, because sign-off, one corner
  at a time, saw one path 7.6 ps worse than the stage did.
- The top's drop analysis loads each partition's 20.3 mW at one point, not over its supply pins.

## Using it

The tools this project needs are the sign-off command `signoff`, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator, Icarus,
KLayout and the ASAP7 kit of the flow scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci-all

It runs the reference model's self-test, the four-state reset check, sign-off's function checks of both
levels (coverage included), the partition's flow through global placement with its checks and their
self-tests, the equivalence proof of that netlist, the floorplan check and the early sign-off of both
levels, and ends with a line `N passed, N failed`.

| command | what it does |
| --- | --- |
| `make rx_module` | the partition from RTL to GDS and its timing views |
| `make d2drx` | the top level with four partitions, to GDS |
| `make signoff` | both levels from a clean checkout, the sign-off command on each, the own checks and flat timing |
| `make model` | the two Murphi models of the sideband protocol (outside CI) |
| `make checks` | scan shift through every chain, SLVT share, utilization, channels, clock report |
| `make flat-timing` | both routed levels timed together on their sign-off netlists and parasitics |
| `make picture LEVEL=rx_module STAGE=place` | a layout picture with cells coloured by unit |

`build/` holds every result and is never committed. On 8 cores both levels build in about 5 minutes, the
partition's sign-off run takes about 20 and the top's about 40.

## Documents

- `doc/specification.rst`: the design, its pipeline, sizes, clocks, resets and test
- `doc/interface.rst`: ports, registers, flits, training, resets and what happens when requests meet
- `doc/sideband.rst`: the sideband protocol and what its models check
- `doc/constraints.rst`: clocks, port budgets and the partition's budget
- `doc/bus_plan.rst`: the spine's buses, their stations, layers and flat slack
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the runs table and a record of each run that decided something
