Sideband protocol
=================

The sideband is a 32-bit valid/ready link in each direction between our sparing sequencer and the
far die's transmitter. The two dies use it to train modules, to start them, and to move a module to a
new repair map on a flit that both dies agree on. Every exchange is a request and one answer. Only
the far die decides whether a repair or a start takes place, and once it has said yes, both dies are
bound to switch on the agreed flit.

Flit numbers in messages are bits 15:0 of the port's flit number and are compared modulo 2^16 as
signed differences, so "a is at most b" means that ``(b - a) mod 2^16`` is below 2^15.

Messages
--------

Each transfer carries one message. There are two layouts.

Repair layout (repair, start and their answers):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:26
     - module
   * - 25:21
     - skip1 of the map
   * - 20:16
     - skip0 of the map
   * - 15:0
     - flit number N on which the map takes effect

Training layout (training requests and their answers):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27:26
     - module
   * - 25:18
     - zero
   * - 17:0
     - lane mask

Bits 25:16 of the repair layout are the map exactly as it appears on ``repair_map`` (``{skip1, skip0}``).

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 12 50

   * - opcode
     - name
     - layout
     - sent by
     - meaning
   * - 0x1
     - ``TRAIN_REQ``
     - training
     - either die
     - please train this module; the mask names the lanes that failed the sender's last alignment
       of the module (zero if none)
   * - 0x2
     - ``TRAIN_ACK``
     - training
     - either die
     - answer to ``TRAIN_REQ``, mask zero. A ``TRAIN_ACK`` is matched by its module alone; its mask
       and bits 25:18 are ignored
   * - 0x4
     - ``REPAIR_REQ``
     - repair
     - our die
     - switch the running module to this map on flit N
   * - 0x5
     - ``START_REQ``
     - repair
     - our die
     - the module is aligned; start data with this map on flit N
   * - 0x6
     - ``ACK``
     - repair
     - far die
     - the repair or start takes place on flit N; map and N are copied from the request
   * - 0x7
     - ``REFUSE``
     - repair
     - far die
     - it does not; map and N are copied from the request

Any other opcode, a request that the receiving die never gets, or an answer that does not match an
outstanding request of the same module (opcode class, map and N) is unexpected. We drop it and count
it in ``SIDEBAND_ERRORS``.

Exchanges
---------

Each die has at most one outstanding request per module. A request is outstanding from the cycle it
leaves the die until its answer arrives. The far die answers every request:

- ``TRAIN_REQ`` with ``TRAIN_ACK``, always. The far die sends training flits on the module from the
  flit after it sends the ``TRAIN_ACK``.
- ``REPAIR_REQ`` with ``ACK`` if the module is running on its side, it has no ``TRAIN_REQ`` of its own
  waiting or outstanding for that module, and its flit count is at most N - D (see below). It then
  switches its transmit map on flit N. Otherwise ``REFUSE``.
- ``START_REQ`` with ``ACK`` if the module is training on its side, it has no ``TRAIN_REQ`` of its own
  waiting or outstanding for that module, and its flit count is at most N - D. It then sends data with
  the map from flit N on. Otherwise ``REFUSE``.

We answer a far ``TRAIN_REQ`` with ``TRAIN_ACK`` after stopping the module (``align_start``), and the
far die keeps sending data on the module until our ``TRAIN_ACK`` reaches it. It starts training flits,
and drops a scheduled switch of that module, whenever it sends or receives a ``TRAIN_ACK``.

A die that has waited between 768 and 1,024 cycles for an answer (four ticks of a 256-cycle timer) gives
the request up. A training request is then sent again, and a module whose repair or start was given up
is retrained. In the protocol every answer arrives within a few dozen cycles, so the timeout only
acts after the other die has lost the request in a reset.

Deadline rule
~~~~~~~~~~~~~

A repair or start names a flit N at least ``REPAIR_LEAD`` flits after the current one (64 by default,
never less than 32). The far die acknowledges only while its own flit count, the number of the flit
whose beat 0 it is transmitting, is at most N - D, with D = 8 flits.

D follows from the worst delivery and our load time. Our side is exact: let p_N be the cycle in which
beat 0 of flit N is at ``phy_rx_data`` on the port's latest lane. An ``ACK`` whose first cycle with
``sb_rx_valid`` and ``sb_rx_ready`` is cycle a is applied if a <= p_N - ``SYNC_DELAY`` - 3, and is late
otherwise. ``SYNC_DELAY`` is the number of registers from the flit counter to the partition pins. The
three cycles are our receive register, decode and action stages, and the partition needs
``repair_load`` two cycles before the ``flit_sync`` of N.

A far die built like ours presents an answer at our pins at most 6 cycles after its decision (answer
slot, at most three other answers ahead, message register, skid buffer; the wire is within the cycle,
445 ps each way). If it decides in cycle x while its count is at most N - D, its flit N - D + 1 has
not begun, and beat 0 of flit N reaches our pins no earlier than x + 2D - 1. The answer is applied if
x + 6 <= x + 2D - 1 - ``SYNC_DELAY`` - 3, that is 2D >= ``SYNC_DELAY`` + 10. D = 8 holds for a
``SYNC_DELAY`` of up to 6. A far-die model that acts at our pins with its count taken at our pins
presents the answer no later than p_N - 15, well before the limit.

The far die decides within 24 cycles of taking a request. This follows from our side as D does. The
sequencer takes N from a flit number two cycles old, so beat 0 of flit N is at ``phy_rx_data`` no
earlier than 2 ``REPAIR_LEAD`` - 2 cycles after the cycle in which the request is queued, and the request
is at our pins within 10 cycles of that (message register, skid buffer, at most four answers and three
requests ahead). With L cycles from the far die's transmitter to our latest lane, a decision x cycles
after the far die takes the request finds its count at most N - D if x + L <= 2 ``REPAIR_LEAD`` - 28.
A start at ``REPAIR_LEAD`` 32 therefore meets the 24 cycles for L up to 12, and each flit of lead adds
two cycles to L.

An acknowledgement binds both dies. We never cancel a repair or start once the request has left. A
late ``ACK`` comes only from a far die outside the protocol. A late ``ACK`` of a repair is recorded as
result 5; a late ``ACK`` of a start leaves ``REPAIR_STATUS`` as it was. Either way the module is
retrained, which also retrains it on the far die.

After a ``REFUSE`` of a start we send a new ``START_REQ`` with a new N at once. After a ``REFUSE`` of a
repair we record result 3 and, with automatic repair, the lane ranking proposes again after the next
window end. With automatic repair, the sequencer reads a valid ``spare_candidate`` two 32-cycle ticks
after each window end, once the module is running with no request of its own waiting or outstanding and
no map pending. A candidate is computed against the map in force at its window end, so one that was
armed before a repair took effect is stale. The sequencer therefore drops an armed candidate when a
repair or start applies, and ignores a window end that reaches it within 32 cycles after that, because
the window's last flit may still have been read on the old map (the decoders put about ten cycles between
the switch and the window end of a flit read just before it). The automatic repair never requests the
map that both dies last agreed; a register command that names it is sent like any other. Without these
rules one failing lane could be repaired twice.

Queues and priorities
~~~~~~~~~~~~~~~~~~~~~

Every message that can arrive has a place reserved for its consequence, so the sequencer takes one
message in every cycle and ``sb_rx_ready`` is low only in a core reset:

- a far request needs our answer, and each module has one answer slot, free because the far die has
  at most one outstanding request per module;
- an answer frees a request slot.

So the receive side is a single input register. The transmit side holds four answer slots and four
request slots (one of each per module), a message register and a two-entry skid buffer at the pins.
Answers go before requests, and within each class the lower module goes first. An answer therefore
waits behind at most three others, which bounds its delivery as long as the far die keeps its ready
high, which it must do by the same rule. Our request waits behind at most four answers and three
requests.

Requests that meet
------------------

The outcome for every meeting of requests on one module:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - our ``REPAIR_REQ`` and a far ``TRAIN_REQ`` cross
     - the far die refuses the repair (its own retrain is pending), we answer ``TRAIN_ACK`` and the
       module retrains; ``REPAIR_STATUS`` shows 4 (dropped for a retrain), or 3 when the ``REFUSE``
       arrives before the far ``TRAIN_REQ``
   * - the far die acknowledged our repair and then sends ``TRAIN_REQ``
     - its ``ACK`` arrives first because answers go first; we load the map; the ``TRAIN_REQ`` then
       stops the module, and the start after training sets the map explicitly. ``REPAIR_STATUS`` shows
       2 if flit N came before the stop, otherwise 4
   * - our ``START_REQ`` and a far ``TRAIN_REQ`` cross
     - the far die refuses the start, we answer ``TRAIN_ACK`` and align again
   * - our ``REPAIR_REQ`` or ``START_REQ`` still waits in its slot when a far ``TRAIN_REQ`` arrives
     - the request is withdrawn unsent; otherwise our ``TRAIN_ACK`` could overtake it and the far die,
       already training, would acknowledge a start that we no longer wait for. A withdrawn repair is
       recorded as result 4 and sets ``IRQ_STATUS`` [16+m]; a withdrawn start leaves ``REPAIR_STATUS``
       as it was
   * - our ``TRAIN_REQ`` and a far ``TRAIN_REQ`` cross
     - each die answers the other's request; the module trains once
   * - a far ``TRAIN_REQ`` or a retrain command while link enable is clear
     - the module is stopped (a ``TRAIN_ACK`` answers the far request) and stays down until link
       enable is set
   * - a register or automatic repair, or a retrain command, while a request of the module is
       outstanding
     - it waits until the answer has arrived; a retrain command is taken at once, stops the module,
       and its ``TRAIN_REQ`` follows the answer
   * - register repair command and automatic repair in one cycle
     - the register command goes first
   * - a repair command for a module that is not running
     - taken and recorded as result 4 without a message
   * - a repair command whose map is not ``skip0 < skip1 <= 17``
     - taken and recorded as result 3 without a message
   * - an ``ACK`` that arrives too late to load the map before flit N
     - result 5 for a repair, ``REPAIR_STATUS`` unchanged for a start; the module is retrained

Training
--------

At link-up, after a core reset with link enable set, every module is stopped
with ``align_start`` and gets a ``TRAIN_REQ``. When the training exchanges of all modules that have lock
are complete, the flit counter measures the port as described in the interface's section on link
training: the latest marker arrival in the span of ``DESKEW_DEPTH`` cycles that holds the most lanes, with
the flit number that most of the lanes 0 and 1 in that span agree on. The phase is set so that a later
marker reaches the partition pins together with its ``flit_sync``, and that ``flit_sync`` carries
``align_point`` to every module whose exchange is complete. The upper 16 bits of the flit number restart
at zero. Lanes that were not measured, dead lanes among them, do not hold the port back. They fail the
alignment or pass it on their own, and a module without lock is aligned alone later, provided its lanes
arrive no later than the port's latest measured arrival. A module whose lanes arrive later fails its
alignments, gives up, and joins at the next port measurement, which comes once no module is starting
or running.

While the port keeps its measured phase (see below), a module that trains is aligned alone to the
port's phase. After its training exchange, the flit counter skips the next flit whose number is a multiple of
16 and sends ``align_point`` with the one after it, so at least 16 flits pass, which covers the far
die's switch to training flits and the lane path. The exchange is complete when the far die's
``TRAIN_ACK`` arrives or our own is sent. A far ``TRAIN_REQ`` during the wait leaves the module aligning
but starts the wait again from our ``TRAIN_ACK``. The partition checks beat 1 of the marker against the
flit number, so a lane that picked a marker from the wrong flit fails.

After ``align_done`` without a failed lane, the module is started by a start exchange: we send
``START_REQ`` with the map that both dies last agreed for the module (the default (16, 17) after a core
reset), and on its ``ACK`` we load that map for flit N while the partition is aligned. The partition
starts delivering with flit N, and the far die sends data from flit N on. The start therefore sets the
same map on both dies after every training, whatever happened before.

An alignment whose failed lanes the agreed map already skips counts as clean, so a module started
with a spared lane needs no extra round at a later training. After ``align_done`` with other failed lanes,
the module is retrained with a ``TRAIN_REQ`` whose mask is the failed lanes, so a lane that merely missed
one marker gets a second chance without using a spare. When an alignment fails only on lanes that
also failed the last counted failure, and on at most two, those lanes are spared: the module is started as after a
clean alignment, but the start map skips them. Two failed lanes make the map ``(skip0, skip1)`` of those
two. One failed lane is paired with the agreed map's lower skip, which is a spare unless an earlier repair
placed a data lane there. For example, with the agreed map (16, 17) a dead lane 9 gives (9, 16), so spare
17 carries lane data, and with (5, 16) it gives (5, 9). The spine holds no lane grades, so the choice goes
by position. The partition accepts an alignment with at most two failed lanes, delivers nothing while it
waits for the start, and runs once the start map applies. The far die acknowledges the map with the start,
so both dies skip the same lanes. The acknowledged start is recorded in ``REPAIR_STATUS`` with result 6
(spared at a start), and the partition grades the spared lanes failing, so that the lane ranking never
returns them to service.

Any other failed alignment counts as a failure, and the module is retrained again. The count restarts at
a clean or spared alignment, a retrain command, a core reset and at every fourth failure, whether the
module gives up there or retrains. Lanes are compared within one count only, so the
first failed alignment after a restart is retrained with its failed lanes as mask, even when the
alignment before it failed on the same lanes. For example, a module whose spared start is cut off fails
again on the same lane, is retrained once more and is spared at the alignment after that. At the fourth
failure in a row, a module gives up if another module is starting or running: it goes down, shows its
bit in ``LINK_STATUS`` [12:9] and ``IRQ_STATUS`` [11:8] (left running or failed four alignments), and keeps the
failed lanes in ``align_fail`` and its ``STATUS`` register, which hold them until the next alignment
result. It stays down, and requests no training, until a retrain command names it, link enable is cleared,
a core reset, or no module is starting or running any more, after which it trains with the rest of the
port. A far ``TRAIN_REQ`` for it is answered with ``TRAIN_ACK`` and leaves it down. At a fourth failure
while no other module is starting or running, the module retrains and the port is measured again,
unless another module passes its alignment first (see below).

A measurement sets ``LINK_STATUS`` [8] (port aligned), and while it is set every alignment is a lone one
to the port's phase. The bit is cleared by a core reset, and otherwise only when no module is starting
or running (state 2 or 3) and no alignment is issued or waits for its result, after the last module
that was starting or running stopped, or after a module failed its fourth alignment in a row while no
other module was starting or running. From either event until the bit clears, no new lone alignment is
issued, so a module that completes its training exchange then waits, for about one alignment at most.
If a module passes an alignment in the meantime, it starts and the phase is kept, since a pass shows
that the phase and number are right (a wrong number fails every lane's beat 1 check). Once the bit is
clear, the next alignment is a port measurement. If the phase
were dropped under a module that then starts, a later training could be neither measured, since the
running module never aligns with it, nor aligned alone.

A module's ``IRQ_STATUS`` [11:8] bit is set in two cases only: when the module leaves running, and at
each fourth failed alignment in a row, whether the module gives up there or retrains.
A start that applies in the same cycle as a stop counts as running, so that module sets the bit too.
Nothing else sets it: a first to third failure, a clean or spared alignment, a lost lock or a retrain
command before the module runs, a far ``TRAIN_REQ`` for a module that is not running, and a core reset.
A module that comes up spared therefore shows only its started bit [7:4], and software finds the spared
lanes in the module's ``MAP`` and ``STATUS`` registers. A module that stays in training or starting
without reaching a fourth failure in a row, for example because its start is cut off by a lost lock in
every round, or because no lane 0 or 1 ever qualifies, sets no bit and shows only in ``LINK_STATUS``,
so software needs a timeout of its own for link-up.

So a module comes up with up to two lanes that fail alignment at link-up, spares or data lanes, and gives
up with three or more, while the other modules come up and run. The port comes up when one module can
align, at least 16 lanes are measured and at least one of the eight lanes 0 and 1 shows the marker.
Where only one of those lanes qualifies, its number is taken unchecked, and a wrong number fails every
lane's check, so the port is measured again.

We never send ``align_point`` to a module while a map that we loaded into its partition can still take
effect, that is until flit N of the last load is ``SYNC_DELAY + 1`` flits behind the flit counter,
because the partition keeps a pending map through ``align_start``.

A module whose PHY reports no lock (``phy_rx_ready`` low) is stopped and requests training only once
the lock is back.

.. list-table::
   :header-rows: 1

   * - ``LINK_STATUS`` state
     - sequencer
   * - down (0)
     - after a core reset, during the quiet time, or stopped while link enable is clear
   * - training (1)
     - training exchange, alignment, or waiting for lock after the quiet time
   * - starting (2)
     - start exchange, waiting for flit N
   * - running (3)
     - the partition has applied the start map

Resets
------

A core reset alone clears the sequencer, the flit counter and the sideband port. While it is asserted
``sb_rx_ready`` is low, so the far die's messages wait at its transmitter. Our outstanding requests and
owed answers are forgotten. After release every module is down for a quiet time of 1,024 cycles in which
we send no request, only answers. Answers to requests made before the reset arrive in that
time and are counted as unexpected. The quiet time is needed because a new request could otherwise
reach the far die while it still holds its answer to the old one, with two answers owed for one
module. A far request that we took just before the reset is lost, and the far die gives it up after
its timeout. Then, with link enable set, the whole port is trained, and each start sets its map on
both dies.

A register reset alone does not touch the protocol. Link enable, automatic repair and the repair lead
return to their defaults. Link enable only permits training: while it is clear a module that is down
stays down, but running modules are not stopped, so traffic continues. A repair or retrain command that
was waiting is withdrawn by the register port.

A reset of the far die alone looks to us like lost requests and answers: our outstanding requests time
out and their modules retrain, and its ``TRAIN_REQ`` messages take the modules down. Once the port
aligned bit is clear (see Training), the next alignment measures the port again, which picks up the far
die's new flit numbers.

Partition timing that the protocol relies on
--------------------------------------------

- ``repair_load`` is at the partition pins at least two cycles before the ``flit_sync`` that names
  flit N. ``repair_*``, ``align_start`` and ``flit_sync``/``align_point`` cross the same number of station
  registers between the spine and the partition.
- A ``repair_load`` while aligned makes the partition run from flit N. The sequencer never presents
  ``align_start`` and ``repair_load`` to one module in the same cycle.

Models
------

Both models are in ``model/murphi`` and run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - model
     - checks
     - size
     - result
   * - ``sideband``
     - both dies use the same map on every flit that we deliver, the sequencer and its partition agree,
       answers match outstanding requests (any unexpected message is an error), no answer slot is
       ever needed twice, no acknowledgement in the protocol is late, no loaded map misses its flit,
       no queue overflows, a running module with no map on its way uses the agreed map, no deadlock,
       and from every state every module can reach running, a module that gave up included
     - 4,338,320 states
     - no error, 224 s on two threads
   * - ``repair_pipeline``
     - cycle by cycle from the sequencer's decode stage through the stations and the partition's
       input registers, pending register and mux, against the flit counter: every beat read out while
       running uses the far die's map, a start runs from exactly flit N, and no pending map misses its
       flit
     - 24,851 states
     - no error, 1 s

The message model has two modules, two maps, message delay chosen freely up to one flit (``DELAY``), a
load time of one flit, D = 2 and a lead of 2, so that a request that waited is refused. It includes the
far die's ``TRAIN_REQ`` at any time, loss of lane lock, core resets of our die with the quiet time, and
the far die's timeout. Every alignment can pass or fail, and a start asks for either map, so a start that
spares lanes is covered. A module gives up at its second failure in a row instead of its fourth, or at
any later one, while the other module is starting or running, and it returns on a retrain command or once
neither module is starting or running. The model's aligned state, in which the start exchange runs,
counts as starting. The model's failure count stays at its top, where the design restarts it at every
fourth failure, so the model gives up in more states than the design does. Repairs ask for any map other
than the agreed one, which stands for both register and
automatic repairs.

It leaves out the port measurement and the policy of port retrains (modules are aligned one at a time
whenever the far die sends training flits), flit numbers other than their distance to N, link enable,
register commands other than repairs and the retrain of a module that gave up, resets of the far die, and
the armed candidate of automatic repair. With two maps a stale candidate can only name the agreed map,
and a model with three maps and the candidate grew past 20 million states without finishing, so the rule
that drops a candidate when a repair or start applies is not checked by a model. Note that a core reset
is possible in every state, so the liveness check shows that no state is a trap rather than that a module
comes back without one. A run with ``DELAY`` of 2 flits on the model before the give-up state (16,557,602
states, 242 s, safety properties only) found no error either.

The pipeline model has one module, four-bit flit numbers, one station register, and answers arriving
in any cycle with N from one flit behind to four ahead. It checks with the partition keeping a pending
map through ``align_start``, as the interface states. Runs with two and three stations and with a
lead of six found no error.

Counterexamples found while writing the models, and the changes that followed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - change
   * - a core reset while the far die still owes an answer; after release our new request for the
       same module reaches the far die, which then owes two answers for one module
     - quiet time after a core reset before any request
   * - a repair is loaded, the module is retrained before flit N, and the new alignment comes before
       the pending map's flit; the stale map takes effect while the partition is aligned and the
       module runs on training flits
     - no ``align_point`` while a loaded map can still take effect
   * - the same hold released when the flit counter passed N, two cycles before the partition compared
       N
     - the hold lasts until N is ``SYNC_DELAY + 1`` flits behind the flit counter

Checks that the models were seen to catch, with the rule that prevents each: an acknowledgement with
D one flit short is late; without withdrawal of an unsent request, or without answer priority on the
far die, a start is acknowledged after the module left alignment; a far die that keeps a scheduled
switch through training breaks the map check; a margin of one flit instead of two in the decode stage
misses flit N.
