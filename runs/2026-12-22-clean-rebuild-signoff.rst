Clean rebuild, last RTL changes, and sign-off of both levels
============================================================

Both levels were built from an empty ``build/`` with ``make all THREADS=8`` (about 5 minutes for both),
then judged by whole runs of ``signoff run`` (8 cores, one at a time) and by the project's own checks.
Two RTL changes came out of the first top run, and the top's shift hold ECO and power grid were changed
once each. Excerpts: ``excerpts/2026-12-22-d2drx-signoff-whole.txt`` (first top run),
``excerpts/2026-12-22-rx_module-signoff-pass.txt`` and ``excerpts/2026-12-22-d2drx-signoff-pass.txt``
(final runs). Picture: ``2026-12-22-top-final.png``, drawn from the final top layout of this record.

Reset crossings
---------------

The first top run failed crossings on both resets. Each reset synchronizer's output falls as soon as its
reset input asserts, and it reached the data or enable pins of ordinary registers, which sign-off then
takes as first synchronizer stages feeding many flops:

::

    fail reset/rst_core_n: rst_reg_n to u_clock_reset_control.divider_hold: logic between stage 1
      (u_clock_reset_control.divider_hold) and u_clock_reset_control.u_clock_divider.u_register takes
      u_clock_reset_control.u_clock_divider.u_register (a clear or an enable goes under gated_by),
    rst_reg_n to u_register_port.arready: stage 1 of 2 (u_register_port.arready) must feed one flip-flop
      of its own clock and nothing else, and feeds reg_arready, u_register_port.arready, ... and 63 more

The fixes keep the ready outputs gated at once, as the specification requires, and take the gate out of
every register's input:

- The sideband port captures a message without ``core_active``. ``rx_active``, ``core_active`` sampled
  on the same edge, feeds only the sequencer's ``decode_valid``, so a message offered on the edge where
  ``rst_core_n`` asserts is dropped.
- The register port counts its AXI transfers on its own ready and valid registers. A transfer counted on
  the first edge after ``rst_reg_n`` asserts is never seen at the port, and the register reset one edge
  later clears what it set.
- The divider takes its hold as a synchronous set of its toggle loop, so the divider register is listed
  under ``gated_by`` of the reset entry.

After the change the top's crossings check passes (6 of 6), and the bench passes all runs. The four-state
reset check passes at both levels.

Shift-mode hold
---------------

On the rebuilt top, sign-off found one shift-mode hold miss at the fast corner, -1.8 ps, from
``u_register_port.u_bridge.response_data[4]`` to ``u_register_port.reg_rdata[4]``. The ECO stage had
padded that end to +5.8 ps in its own session, which holds both corners. Sign-off times one corner at a
time, and saw the path 7.6 ps worse. The ECO margin at the top went from 5 to 15 ps, after which the
worst shift hold is +11.2 ps at the fast corner.

Drop from the bumps
-------------------

The top had been judged with its supplies at its 14 M9 pin shapes. The configuration now gives the
floorplan's 49 bump sites of each rail (40 um pitch) as ``power.sources``. With the M8 and M9 mesh at
half a bump pitch the drop on VDD was 2.03%, over the top's 2%, at the point where the tool loads
``u_module_1``'s 20.3 mW. M8 and M9 carry no signals, so the mesh went to a quarter bump pitch, which
shortens each partition's M7 runs to the next M8 strap.

======================  ==========  ==========
mesh pitch (M8, M9)     20 um       10 um
======================  ==========  ==========
VDD drop                2.03%       1.68%
top power (estimate)    100.7 mW    100.8 mW
======================  ==========  ==========

Final runs
----------

=====================  ===============  ===============
figure                 rx_module        d2drx
=====================  ===============  ===============
verdict                SIGNOFF PASS     SIGNOFF PASS
checks passed          27               29
setup (func, SS)       +40.9 ps         +40.8 ps
hold (worst)           +8.3 ps          +8.0 ps (func, FF)
shift hold (FF)        met              +11.2 ps
drop                   0.29%            1.68%
power (estimate)       20.3 mW          100.8 mW
coverage lines         99.4%            98.2%
coverage branches      95.7%            94.0%
mutants (all)          27 of 30         28 of 30
mutants (control)      19 of 20         18 of 20
=====================  ===============  ===============

The partition's mutants rose from 23 of 30 and 12 of 20 after new bench checks: double errors on both
check symbols across every locator residue, a ranking run whose worst lane is scanned mid-way, reads of
``CANDIDATE`` before link-up and during ranking, log bursts read back in order, and a second core reset
released a cycle later. The survivors are listed in the README.

The project's own checks (``make checks flat-timing reset-check``) on the final layouts all pass:

- scan shift through all 8 chains of the partition and all 40 at the top (32 of them through the
  partitions, 34,701 scan flops)
- SLVT 2.8% of the partition's cells and 2.5% of the whole die's, partition utilization 52.8%, channels
  9.72 um
- clock report: partition registers 259.3 to 301.1 ps (spread 41.8 ps); at the top clk_core registers
  530.9 to 540.8 ps and the partitions' flops an estimated 553.2 to 558.1 ps, clk_reg 515.5 to 518.7 ps
- flat timing of both levels: functional setup +40.2 ps (slow), hold +8.1 ps (fast); shift hold +23.9
  and +8.3 ps (``excerpts/2026-12-22-flat-timing-final.txt``)
- four-state reset check: no control output unknown after reset at either level

The CI command (``make ci-all``) passed in a fresh clone of commit 9495ea9, 10 steps in 16 minutes.

``make signoff THREADS=8`` in a fresh clone of commit 6bfb715 then rebuilt both levels and passed in 80
minutes: SIGNOFF PASS for rx_module (28 checks, its record compared) and d2drx (30), with the same
slack, and every own check, flat timing included (``excerpts/2026-12-22-make-signoff-clean.txt``).

Not checked here: the top's drop with the partitions' own current maps (sign-off loads each partition's
power at one point), and any run at a different thread count.
