# maardu-d2drx

maardu-d2drx is the receive side of one die-to-die port, taken to layout on ASAP7 at 1.125 GHz. Behind
a source-synchronous PHY it deskews and repairs 72 lanes of 16 bits per cycle, decodes four RS(16,14)
codewords per 64-byte flit, checks the flit CRC, keeps windowed per-lane error counts, an event log and
lane grades, trades repair and retrain requests with the far die over a sideband, and delivers two
54-byte payloads per cycle on an 864-bit fabric stream. The top level `d2drx` is the spine; it places
four copies of the hardened partition `rx_module`.

![d2drx routed, cells coloured by unit (run 2026-12-22, top route)](runs/2026-12-22-top-route.png)

The design is **not signed off**. Both levels are routed and streamed to GDS. The partition has had a
whole sign-off run (25 checks pass; mutants open); the top has had only its function checks (see
*Status*).

## Targets and results

| target | specification | measured | where |
| --- | --- | --- | --- |
| core clock | 1.125 GHz (888.9 ps) | rx_module sign-off setup +40.9 ps, hold +8.3 ps; d2drx sign-off functional setup +46.7 ps; after the shift-mode hold ECO, sign-off slack met in both modes at every corner (worst hold +1.7 ps, shift, fast) | `runs/2026-12-22-rx_module-signoff-full.rst`, `runs/runs.rst` |
| register clock | 562.5 MHz, divided and synchronous | generated in the spine | `constraints/d2drx_clocks.sdc` |
| throughput | 2,000 flits per 1,000 cycles | 2,000 (bench, `test=workload`) | `runs/signoff.csv` |
| latency | at most 18 cycles, same for all modules | 13 cycles, spread 0 (bench, skews 0 to 6 cycles) | `runs/signoff.csv` |
| partition cells | about 24,000 | 23,669 synthesized at `DESKEW_DEPTH` 7; about 31,000 as placed | `runs/2026-12-22-deskew-depth.rst` |
| partition utilization | 52% | 50.1% placed, 52.8% routed (sign-off, with SRAMs and taps) | `runs/runs.rst` |
| channel between partitions | at most 12 um | 9.72 um | `scripts/check_channel.py` |
| SLVT share | at most 32% of cells | 2.4% (rx_module), 2.9% (spine) | `scripts/check_slvt_share.py` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.29% (estimate: SRAMs at 1.5 mW); top passes with the supplies at its 14 M9 pin shapes, not yet at the bumps | `runs/2026-12-22-signoff-both-levels.rst` |
| flat timing of both levels | setup and hold met | routed levels: functional mode met (slow setup +28.6, fast hold +8.1 ps); shift hold -41.9 ps before the ECO | `runs/2026-12-22-signoff-both-levels.rst` |

## Status

Open items are listed in `signoff/pending`. rx_module's whole sign-off run passes 27 checks and is open on
mutants (24 of 30, 12 of 20 in control logic). The top ran every check but lock, design, bench, coverage,
mutants, gatesim and drc: 17 passed, and structure and crossings were mended in part since (see
`runs/2026-12-22-signoff-both-levels.rst`). Not done yet: a whole sign-off run of the top after the shift-mode
hold ECO (its slack, routing, LVS, equiv and electrical checks pass on it), the top's DRC in a whole run, the crossings item `reset/rst_core_n`, drop analysis from the bumps,
the bus plan's figures on the routed top, RTL freeze and a clean run of `make signoff`.
Known weaknesses: link-up needs the marker on lane 0 of module 0 (a dead lane there blocks the port
measurement), and the specification does not say from which flit a new window length applies (the bench now writes it
early in a window). The 84-against-32 disagreement in the ranking phase was the bench's model taking a
shorter window length 14 flits later than the RTL; the bench now checks the windows around each repair. The top's shift-mode hold depends on the ECO stage, since the
clock trees are built for the functional mode only.

## Using it

The tools this project needs are the sign-off command `signoff`, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, Yosys, Verilator, Icarus,
KLayout and the ASAP7 kit of the flow scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci-all

It runs the reference model's self-test, the four-state reset check, sign-off's function checks of both
levels, the partition's flow through global placement with its checks and their self-tests, the
equivalence proof of that netlist, the floorplan check and the early sign-off of both levels, and ends
with a line `N passed, N failed`.

| command | what it does |
| --- | --- |
| `make rx_module` | the partition from RTL to GDS and its timing views |
| `make d2drx` | the top level with four partitions, to GDS |
| `make signoff` | both levels from a clean checkout, the sign-off command on each, and the own checks |
| `make model` | the two Murphi models of the sideband protocol (outside CI) |
| `make checks` | scan shift through every chain, SLVT share, utilization, channels, clock report |
| `make picture LEVEL=rx_module STAGE=place` | a layout picture with cells coloured by unit |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the design, its pipeline, sizes, clocks, resets and test
- `doc/interface.rst`: ports, registers, flits, training, resets and what happens when requests meet
- `doc/sideband.rst`: the sideband protocol and what its models check
- `doc/constraints.rst`: clocks, port budgets and the partition's budget
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `runs/`: the runs table and a record of each run that decided something
