# maardu-d2drx

maardu-d2drx is the receive side of one die-to-die port, taken to layout on ASAP7 at 1.125 GHz. Behind
a source-synchronous PHY it deskews and repairs 72 lanes of 16 bits per cycle, decodes four RS(16,14)
codewords per 64-byte flit, checks the flit CRC, keeps windowed per-lane error counts, an event log and
lane grades, trades repair and retrain requests with the far die over a sideband, and delivers two
54-byte payloads per cycle on an 864-bit fabric stream. The top level `d2drx` is the spine; it places
four copies of the hardened partition `rx_module`.

![rx_module placed, cells coloured by unit (run 2026-12-22, setup repair at placement)](runs/2026-12-22-rx_module-place.png)

The design is **not signed off**. It has a placed trial netlist at both levels and a routed partition;
sign-off has run only in part (see *Status*).

## Targets and results

| target | specification | measured | where |
| --- | --- | --- | --- |
| core clock | 1.125 GHz (888.9 ps) | rx_module placed WNS +28.0 ps, routed +32.2 ps (flow timing, slow corner) | `runs/2026-12-22-rx_module-reset-and-repair.rst` |
| register clock | 562.5 MHz, divided and synchronous | generated in the spine | `constraints/d2drx_clocks.sdc` |
| throughput | 2,000 flits per 1,000 cycles | bench not yet passing | `tb/` |
| latency | at most 18 cycles, same for all modules | 13 cycles, spread 0 (RTL latency sweep over skews and phases) | `doc/specification.rst` |
| partition cells | about 24,000 | 23,669 synthesized at `DESKEW_DEPTH` 7; about 31,000 as placed | `runs/2026-12-22-deskew-depth.rst` |
| partition utilization | 52% | 50.1% placed, 53.2% routed | `runs/runs.rst` |
| channel between partitions | at most 12 um | 9.7 um (trial top placement) | `scripts/check_channel.py` |
| SLVT share | at most 32% of cells | 2.4% (rx_module), 2.9% (spine) | `scripts/check_slvt_share.py` |
| static IR drop | 3% per rail (1% partition, 2% top) | not measured yet | |

## Status

Open items are listed in `signoff/pending`. The largest are the self-checking bench, which is still being
brought up, the top level's routing, and the full sign-off runs of both levels.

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
