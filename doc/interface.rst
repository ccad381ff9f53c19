Interface
=========

This page describes what can be seen at the ports and registers of ``d2drx`` and of its partition
``rx_module``. It is written to verify from. Times are in core clock cycles (``clk_core``, 888.9 ps)
unless a register clock cycle is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     -
     - core clock, 1.125 GHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - async
     - register-port reset, active low
   * - ``clk_reg_out``
     - out
     -
     - register clock (``clk_core`` divided by two), forwarded to the register-port master
   * - ``phy_rx_data[1151:0]``
     - in
     - ``clk_core``
     - lane words, module m lane l at ``[(m*18+l)*16 +: 16]``
   * - ``phy_rx_ready[3:0]``
     - in
     - ``clk_core``
     - PHY has word lock on every lane of module m
   * - ``fab_valid[3:0]``
     - out
     - ``clk_core``
     - slot m carries half a payload of module m
   * - ``fab_last``
     - out
     - ``clk_core``
     - this cycle carries the second halves
   * - ``fab_error[3:0]``
     - out
     - ``clk_core``
     - with ``fab_last``: module m's flit failed its CRC or held an uncorrectable codeword
   * - ``fab_data[863:0]``
     - out
     - ``clk_core``
     - slot m at ``[m*216 +: 216]``
   * - ``sb_rx_valid``, ``sb_rx_data[31:0]``
     - in
     - ``clk_core``
     - sideband messages from the far die
   * - ``sb_rx_ready``
     - out
     - ``clk_core``
     - we accept a message in a cycle with valid and ready
   * - ``sb_tx_valid``, ``sb_tx_data[31:0]``
     - out
     - ``clk_core``
     - sideband messages to the far die
   * - ``sb_tx_ready``
     - in
     - ``clk_core``
     - the far die accepts
   * - ``reg_*``
     - both
     - ``clk_reg_out``
     - AXI4-Lite slave, 16-bit byte address, 32-bit data
   * - ``reg_irq``
     - out
     - ``clk_reg_out``
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - ``clk_core``
     - scan chains: bits 8m to 8m+7 are module m's chains, bits 32 to 39 the spine's
   * - ``scan_en``
     - in
     -
     - shift enable for every scan flop and clock gate
   * - ``test_mode``
     - in
     -
     - selects the clock divider bypass and the reset bypass

Every input and output of the PHY, fabric and sideband interfaces is registered at the boundary of
``d2drx``. The AXI4-Lite channels are registered inside the register port.

Lanes and flits
---------------

Module m has 18 physical lanes. Lanes 0 to 15 are data lanes and 16 and 17 are spares. A beat is
the 16-bit word of every lane in one cycle, and a flit is two beats. Lane l carries bytes 0 and 1 of
its flit in beat 0 (bits 7:0 first) and bytes 2 and 3 in beat 1.

A repair map names two skipped physical lanes ``skip0 < skip1``, each 0 to 17. Logical lane i (0
to 15) is carried by the i-th physical lane that the map does not skip, counting from lane 0. The
default map is (16, 17), so logical lane i is physical lane i. For example the map (3, 17) puts
logical lanes 3 to 15 on physical lanes 4 to 16.

Codeword j (0 to 3) takes byte j of logical lanes 0 to 15, and its symbol i is the byte of logical
lane i. The code is RS(16,14) over GF(2^8) with primitive polynomial 0x11D, generator roots
alpha^0 and alpha^1, and check symbols at positions 14 and 15. The syndromes are
``S0 = sum(c_i)`` and ``S1 = sum(c_i * alpha^i)``.

.. list-table::
   :header-rows: 1

   * - syndromes
     - decoder outcome
   * - both zero
     - clean
   * - both non-zero, ``p = log(S1) - log(S0) mod 255`` below 16
     - corrected: symbol p is XORed with ``S0``
   * - both non-zero, p 16 or more
     - uncorrectable
   * - exactly one zero
     - uncorrectable

The 56 data bytes of a flit are numbered ``d = 14*j + i`` for codeword j and data symbol i (0 to
13). Data bytes 0 to 53 are the payload and ``payload_data[8*d +: 8]`` holds byte d. Data byte 54
holds bits 15:8 and byte 55 bits 7:0 of a CRC-16 (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over payload bytes 0 to 53, taken in that order, most significant bit of
each byte first. A flit has a payload error when its CRC check fails after correction or when any
of its codewords is uncorrectable.

Training flits
~~~~~~~~~~~~~~

While a module trains, the far die sends training flits on all 18 lanes of that module. A flit
whose number is a multiple of 16 is a marker: beat 0 is ``0xA5C3`` and beat 1 is bits 15:0 of its
flit number, on every lane. Every other training flit is all zeros. ``0xA5C3`` has a low nibble
of 3, so neither a zero beat nor the number of a marker (a multiple of 16) can be taken for a
marker word.

Spare lanes
~~~~~~~~~~~

While a module runs, the far die sends PRBS-15 (``x^15 + x^14 + 1``, bit 0 of each beat first,
any non-zero start) on every lane that the map in force skips. The spare monitor predicts each bit
from the 15 bits received before it and counts each byte that holds a mismatch as one error of that
lane. One flipped bit therefore shows as one to three byte errors. The monitor starts to check a lane
only after it has received 15 bits of that lane while the lane is skipped and the module is running, so the
bits sent before a repair or during training count nothing. PRBS-15 never sends 15 zeros in a row,
so a checked beat that is all zeros counts as two errors whatever was predicted, and a lane stuck at zero
shows as failing. A partly checked beat counts the bytes whose checked bits mismatch; the all-zero
rule applies to fully checked beats.

Fabric stream
-------------

All running modules deliver a flit on the same cycle. Each payload goes out as two halves in two
consecutive cycles: payload bytes 0 to 26 in the first and 27 to 53 in the second, each in
``fab_data[m*216 +: 216]`` with byte b of the half at bits ``8*b +: 8``. ``fab_valid[m]`` is high
in both cycles for a running module and low for any other. ``fab_last`` is high in the second
cycle of every pair, whether or not any module is running, and ``fab_error[m]`` is valid with it.
``fab_last`` follows the port's flit phase, which a port measurement may move by one cycle. It
may take either value from the assertion of a core reset until ten cycles after its release.
A running module fills every pair of cycles, so the stream moves 4 halves of 27 bytes per cycle
(two full payloads).

Latency
~~~~~~~

The latency of a flit is counted from the edge on which the PHY boundary register captures its
beat 0 on the port's latest lane to the edge on which the fabric output register presents its first
half. It is 13 cycles for every module, against the specification's limit of 18.

Link training and alignment
---------------------------

The port keeps one flit phase and one 32-bit flit number for all modules. A flit's number belongs
to the cycle in which every lane of every module reads that flit's beat 0 out of its deskew FIFO.

At link-up the spine watches the lane words that it registers beside each partition. A marker word
counts there only on a lane of a module with lock, and only where the lane showed no marker word in the
previous ``DESKEW_DEPTH`` cycles. A real marker comes 32 cycles after the last one on its lane, so a lane
stuck on ``0xA5C3``, or repeating the words of a training flit every ``DESKEW_DEPTH`` cycles or less,
counts once and then never again. The measurement starts 32 cycles after the last training exchange of
the modules that have lock is complete, so that no word sent before the far die's training flits is
still on its way. A far ``TRAIN_REQ`` for a module with lock stops a measurement that is waiting or
observing, and the 32 cycles start again from the cycle in which our ``TRAIN_ACK`` enters the transmit
port, which is its first cycle on ``sb_tx_valid`` unless ``sb_tx_ready`` holds the port. Only a
``TRAIN_REQ`` taken on the sideband in the last four cycles before the flit number is set is too late to
stop it, and its module is then aligned alone (see *Sideband protocol*, Training).

The first counted marker word that follows ``DESKEW_DEPTH`` cycles without one, so the head of a
marker train, then opens an observation of 32 +
``DESKEW_DEPTH`` - 1 cycles, one marker period and a deskew window, which ends early in the cycle in
which all 72 lanes have arrived. Each lane counts once, with its first counted marker word in the
observation. The spine takes the span of ``DESKEW_DEPTH`` consecutive cycles that holds the most lanes,
the earlier one on a tie, and the last cycle in that span in which a lane arrived is the port's latest
arrival. The lanes that arrived in the span are the measured lanes. A lane outside the span is judged
only by the alignment that follows, so a dead lane, one skewed by more than ``DESKEW_DEPTH - 1`` cycles
or a stray ``0xA5C3`` word does not decide the phase.

The flit number is read from beat 1 of the marker on lanes 0 and 1 of each module. Such a lane qualifies
when it is a measured lane and its beat 1 is a multiple of 16. The number held by the most qualifying
lanes is taken, the lowest lane on a tie, counted as 18m + l, and it must be held by at least two of
them unless only one lane qualifies. The observation is dropped when the span holds fewer than 16 lanes, when no lane
qualifies, or when two or more qualify and no two agree. The next train after a dropped observation
opens a new one. Otherwise the spine sets the flit number from that beat 1 and the flit
phase so that a later marker is read out one cycle after it arrives on the latest lane. A lane that
arrives s cycles before the latest lane holds its marker for s + 1 cycles, so ``DESKEW_DEPTH`` entries
absorb up to ``DESKEW_DEPTH - 1`` cycles of port-wide skew. Latency (see above) counts from the latest
arrival that the measurement used.

For example, with ``DESKEW_DEPTH`` 7, lane 9 of module 2 stuck at zero and the other 71 lanes arriving
over cycles t to t + 2, the best span is t to t + 6 with 71 lanes, the latest arrival is t + 2, and the
eight lanes 0 and 1 agree on the number. Module 2 then fails its alignment on lane 9 alone, and the
sequencer spares the lane (see *Sideband protocol*, Training). A stray marker word three cycles before
t on one lane changes nothing: that lane counts at t - 3, the best span becomes t - 3 to t + 3, and
its latest arrival is still t + 2.

``phy_rx_ready`` of a module is the PHY's receive lock for that module (its forwarded clock and word
alignment). It must not depend on any single data or spare lane, so a lane stuck at zero leaves it high.
A module without lock is left out of the measurement and is aligned alone once it gains lock, provided
its lanes arrive no later than the port's latest measured arrival. A module whose lanes arrive later
fails its alignments, gives up, and joins at the next port measurement, which comes once no module is
starting or running.

A module that retrains while others run is realigned to the running phase and number. The spine
sends it ``align_point`` with the read-out of a flit whose number is a multiple of 16, and every lane
reads out from the FIFO entry that holds that marker. The marker is checked by its beat 1, so a lane
that picked the wrong marker fails.

After alignment the module receives training flits but delivers nothing until it is started by a
start exchange, described under the sideband, which also sets its repair map on both dies.

Module states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - code
     - entered on
     - delivers
   * - down
     - 0
     - reset, ``lane_ready`` low, ``align_start``
     - nothing
   * - aligned
     - 1
     - ``align_done`` with at most two failed lanes
     - nothing
   * - running
     - 2
     - a pending map that takes effect while aligned
     - every flit

Sideband
--------

*Sideband protocol* gives the message layouts, the exchanges and the deadline rule. The sequencer and
the far die exchange requests and answers, and the far die alone decides whether a repair or a start
takes place.

Register port
-------------

The register port is an AXI4-Lite slave on ``clk_reg``, timed at ``clk_reg_out``. It serves one
access at a time. When a read and a write (address and data both received) are waiting in the same
cycle, they are served alternately, starting with the write after each reset. The turn passes only
when a read and a write wait together; a lone access leaves it. ``reg_awprot`` and ``reg_arprot`` are
ignored. Write strobes apply to every writable field. Reserved bits read as zero. Responses:

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - mapped register or memory
     - OKAY (0)
   * - write to a read-only register
     - OKAY, no effect
   * - any access to a module window, or to a core-side register, while the core is in reset, or one
       that was in flight when the core reset asserted. While the core is in reset every access to a
       module window answers SLVERR, mapped word or not
     - SLVERR (2)
   * - unmapped address, or a word of a module window that the module does not map, while the core is
       out of reset
     - DECERR (3)
   * - write to a mapped word of a module window
     - OKAY, no effect (module windows are read-only)

A repair or retrain command is taken by the sequencer some cycles after it is written. A write of ``go``
while a repair command is still pending has no effect, and a write of 0 does not cancel one. A core reset
drops pending commands: ``go`` and the retrain bits then read 0. Clearing link enable stops new training
only; running modules keep running, so that a register reset, which clears it, leaves traffic alone. To
take a module down, clear link enable and write its bit to ``RETRAIN_COMMAND``.

While ``rst_reg_n`` is asserted the AXI ready and valid outputs and ``reg_irq`` are low, a response that
was in flight is lost, and interrupt events are not recorded.

Spine registers
~~~~~~~~~~~~~~~

Byte addresses. Registers marked *reg* are in the register domain and are reset only by
``rst_reg_n``. Registers marked *core* are read from the core domain through the core bus.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - address
     - name
     - access
     - domain
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - reg
     - 0x44325258
   * - 0x0004
     - ``CONTROL``
     - RW
     - reg
     - [0] link enable (0), [1] automatic repair (0)
   * - 0x0008
     - ``IRQ_STATUS``
     - RW1C
     - reg
     - [3:0] window end of module m, [7:4] module m started, [11:8] module m left running or failed
       four alignments in a row, [15:12] repair applied on module m, [19:16] repair refused or dropped on
       module m, set by a repair's result 3, 4 or 5, never by a start
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - reg
     - same bits as ``IRQ_STATUS`` (0)
   * - 0x0010
     - ``REPAIR_LEAD``
     - RW
     - reg
     - [15:0] flits between the current flit and a proposed flit number (64); values below 32 act as 32,
       and values above 0x7FFF are not allowed
   * - 0x0014
     - ``REPAIR_COMMAND``
     - RW
     - reg
     - [1:0] module, [6:2] skip0, [11:7] skip1, [31] go: writing 1 requests the repair, reads as 1
       until the sequencer has taken the request
   * - 0x0018
     - ``RETRAIN_COMMAND``
     - RW
     - reg
     - [3:0] module mask, writing 1 requests a retrain of that module, reads as 1 until taken
   * - 0x0020
     - ``LINK_STATUS``
     - RO
     - core
     - [2m+1:2m] module m state (down 0, training 1, starting 2, running 3), [8] port aligned,
       [9+m] module m gave up after four failed alignments, cleared when the module may train again (a
       retrain command, link enable cleared, or no module starting or running)
   * - 0x0024
     - ``FLIT_NUMBER``
     - RO
     - core
     - current flit number
   * - 0x0028
     - ``REPAIR_STATUS``
     - RO
     - core
     - [1:0] module of the last repair, [11:2] its map, [27:12] its flit number, [30:28] result
       (0 none, 1 pending, 2 applied, 3 refused, 4 dropped for a retrain, 5 late acknowledgement,
       6 lanes spared at a start)
   * - 0x002C
     - ``SIDEBAND_ERRORS``
     - RO
     - core
     - [15:0] messages received that no state expected (saturating)
   * - 0x0100 + 0x10*m
     - ``MODULE_WINDOW`` (m)
     - RW
     - reg
     - [3:0] window exponent k (10): a window is ``2^(k+4)`` flits; [4] event logging enable (1)
   * - 0x0104 + 0x10*m
     - ``MODULE_THRESHOLD`` (m)
     - RW
     - reg
     - [7:0] corrected marginal (16), [15:8] corrected failing (64), [19:16] uncorrectable marginal
       (1), [23:20] uncorrectable failing (4); zero disables that test
   * - 0x1000 + 0x1000*m
     - module m window
     - RO
     - core
     - see *Module registers*; word address ``(address & 0xFFF) >> 2``

Module registers
~~~~~~~~~~~~~~~~

Word addresses on the partition's register bus (``bus_addr[9:0]``).

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - word
     - name
     - fields
   * - 0x000 + l
     - ``LANE`` (l = 0 to 17)
     - [7:0] corrected count, [11:8] uncorrectable count (both live, this window), [13:12] grade
       (good 0, marginal 1, failing 2), [14] skipped by the map in force
   * - 0x020
     - ``STATUS``
     - [1:0] module state, [25:8] lanes that failed the last alignment
   * - 0x021
     - ``MAP``
     - [4:0] skip0, [9:5] skip1 in force; [14:10], [19:15] pending map; [20] a map is pending;
       [31:24] bits 7:0 of its flit number. [19:10] and [31:24] are valid only while [20] is set
   * - 0x022
     - ``WINDOW``
     - [11:0] number of the current window (its snapshot goes to entry ``number mod 64``)
   * - 0x023
     - ``CODEWORDS``
     - [13:0] uncorrectable codewords this window (live)
   * - 0x024
     - ``CRC_FAILS``
     - [13:0] CRC failures this window (live)
   * - 0x025
     - ``LOG_STATUS``
     - [7:0] next log entry to be written, [23:8] entries written since reset (saturating)
   * - 0x026
     - ``LOG_DROPS``
     - [15:0] events dropped by a full log FIFO (saturating); a read clears it
   * - 0x027
     - ``CANDIDATE``
     - [10:0] ``spare_candidate``
   * - 0x100 + e
     - ``LOG`` (e = 0 to 255)
     - event log entry e
   * - 0x200 + 8w + k
     - ``SNAPSHOT`` (w = 0 to 63, k = 0 to 7)
     - bits ``32k+31:32k`` of the snapshot of window entry w

Unmapped words return ``bus_error``.

Error counting
--------------

Counting runs while the module is running. For each flit:

- a corrected symbol adds 1 to the corrected count of the physical lane that carried it, through the
  map in force for that flit;
- if the flit's CRC check fails, each symbol that the decoder corrected adds 1 to that lane's
  uncorrectable count instead;
- an uncorrectable codeword adds 1 to the module's uncorrectable-codeword count;
- a CRC failure adds 1 to the module's CRC-failure count;
- on each lane that the map skips, the spare monitor's byte errors add to the corrected count. They reach
  the counters two flits ahead of the decoded results, so the spare errors of flit n count in the window
  that holds flit n - 2. The spare errors of flits N and N + 1 after a start, and of up to four flits
  after the last delivered flit at a stop, may or may not count. The spare counts of a skipped lane that
  failed its last alignment are free.

Counts saturate (corrected 8 bits, uncorrectable 4 bits, module counts 14 bits). A window lasts
``2^(k+4)`` running flits. On the last flit of a window the counters' values, without that flit's
own increments, are written to the snapshot memory and the counters restart from that flit's
increments, so no error is lost. The window timer and the window number restart only at a core reset;
while the module is not running the timer waits.

Each flit is judged against the window length in force when it is counted, and a window ends on the
first flit that brings its count to that length or beyond. A write to ``MODULE_WINDOW`` applies from the
first flit whose first half is presented at ``fab_data`` four or more cycles after the edge that presents
the write response (``reg_bvalid``). At the partition pins it applies from the first flit whose
``payload_valid`` pulse comes two or more cycles after the new ``cfg_window_exp``. A length raised before
the last flit of a window therefore lets that window run on to the new length, and a length lowered to
or below the flits already counted ends the window on the next flit. For example, when a 16-flit window
is raised to 32 from its 16th flit, that window lasts 32 flits. Raised from the flit after, the window
ends at 16 and the next one lasts 32. Every flit counts in exactly one window whatever the length, so a
change loses or repeats no error.

Snapshot word (256 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``12l+7 : 12l``
     - corrected count of lane l (0 to 17)
   * - ``12l+11 : 12l+8``
     - uncorrectable count of lane l
   * - 227:216
     - window number
   * - 241:228
     - uncorrectable codewords
   * - 255:242
     - CRC failures

Event log
~~~~~~~~~

Each corrected symbol makes one event (up to four a flit, in codeword order) when logging is enabled.
An event goes into an 8-entry FIFO and from it into the 256-entry log memory, one a cycle, at the
next entry after the last one written, wrapping round. When the FIFO is full, an event is dropped
and counted in ``LOG_DROPS``. Every event is either written or dropped, and none is dropped while
fewer than eight are waiting. Entry layout (32 bits): [31:27] physical lane, [26:19] magnitude,
[18:17] codeword, [16:0] bits 16:0 of the flit number.

A write of the log enable bit, setting or clearing it, applies from the first flit whose first half is
presented at ``fab_data`` three or more cycles after the edge that presents the write response
(``reg_bvalid``). At the partition pins it applies from the first flit whose ``payload_valid`` pulse
comes one or more cycles after the new ``cfg_log_enable``.

Classifier
~~~~~~~~~~

At each window end every lane in service (not skipped) gets a grade from the counts in its snapshot.
It is failing if a failing threshold is reached (count at least the threshold, with a non-zero
threshold), else marginal if a marginal threshold is reached, else good. A skipped data lane keeps its
last grade, and a skipped spare lane (16 or 17) is graded from its spare monitor counts in the same way
as a lane in service. After reset every lane is good.

When a start applies, each lane that failed the alignment before it is graded failing. Window ends then
leave that grade alone, whether the lane is skipped or in service, until an alignment passes the lane,
because its counts cannot show that it is read from the wrong FIFO entry. So a lane that failed the
alignment is never proposed for service, and a spare that failed it at link-up stays failing although
its monitor counts are clean.

A write to ``MODULE_THRESHOLD`` applies from the first window end whose last flit's first half is
presented at ``fab_data`` one or more cycles after the edge that presents the write response. At the
partition pins it applies from the first ``window_end`` pulse that comes one or more cycles after the
new ``cfg_`` thresholds.

``spare_candidate`` is ``{valid, skip1[4:0], skip0[4:0]}``, in the same order as ``repair_map``. It is computed within 32 cycles after each
window end from the map in force. Each failing lane in service, worst first (higher uncorrectable
count, then higher corrected count, then lower lane number), takes the place in the skip set of the
skipped lane that is graded good with the lowest counts (ties to the higher lane number), while one
is left. The skips are sorted, and ``valid`` is set when the result differs from the map in force;
otherwise the skips show the map in force. The classifier uses the map in force on the window's last
flit, and compares skipped lanes by uncorrectable count first, then corrected count.

Resets
------

``rst_core_n`` alone resets every core-domain flop in the spine and the partitions: counters, memories'
control, the sequencer, the flit counter and the fabric output. Configuration, ``IRQ_ENABLE`` and
``CONTROL`` keep their values. While it is asserted, ``sb_rx_ready`` and every ``fab_valid`` bit are low,
a module-window or core-register access answers SLVERR, and an access in flight when it asserted
completes with SLVERR. After release every module is down; if link enable is set the sequencer
retrains the whole port, and each start exchange sets the map on both dies.

``rst_reg_n`` alone resets the register port and every configuration register to its default. Running
traffic continues. The AXI ready outputs are low while it is asserted. A response from the core for an
access made before the reset is dropped. The configuration reaches the partitions at its defaults two
cycles after the first rising edge of ``clk_reg_out`` at which ``rst_reg_n`` is low. Counted from that
edge, the default window length applies from the first flit whose first half is presented at
``fab_data`` six or more cycles after it, the default log enable from the first flit five or more
cycles after it, and the default thresholds from the first window end whose last flit's first half is
presented three or more cycles after it.

Every ready output, and every ``fab_valid`` bit, is forced low by its reset synchronizer's output,
which asserts at once. The paths from a reset pin to ``sb_rx_ready`` and ``fab_valid`` are timed to two
core cycles, so no transfer is taken on any core edge that comes two cycles or more after a reset
asserts. The paths to the register port's outputs are timed to one core cycle and that port's output
budget. The clock divider is held only while both resets are asserted. ``rst_core_n`` must stay asserted
for at least five rising edges of ``clk_core``, at power-up too. It must be released first and
``rst_reg_n`` at least four ``clk_reg_out`` cycles later.

Partition ports
---------------

Every signal pin of ``rx_module`` is on its spine edge. All inputs are registered inside the partition
before use except ``clk_core``, ``scan_in`` and ``scan_en``, and all outputs leave from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - meaning
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronized core reset, active low
   * - ``lane_data[287:0]``
     - in
     - lane l at ``[16*l +: 16]``
   * - ``lane_ready``
     - in
     - the PHY's word lock for this module
   * - ``flit_sync``
     - in
     - names the flit whose beat 0 is read out two cycles later
   * - ``flit_number[16:0]``
     - in
     - that flit's number, valid with ``flit_sync``
   * - ``align_start``
     - in
     - pulse: go down and stop delivery
   * - ``align_point``
     - in
     - with ``flit_sync``: align to the marker of the named flit
   * - ``align_done``
     - out
     - pulse after an alignment
   * - ``align_fail[17:0]``
     - out
     - lanes that failed that alignment, held until the next alignment's result
   * - ``repair_map[9:0]``, ``repair_flit[15:0]``, ``repair_load``
     - in
     - pending map ``{skip1, skip0}`` that takes effect on the flit whose number's bits 15:0 equal
       ``repair_flit``; a load replaces a pending map
   * - ``repair_applied``
     - out
     - pulse when a pending map takes effect
   * - ``payload_data[431:0]``, ``payload_valid``, ``payload_error``
     - out
     - one decoded flit every two cycles while running; ``payload_valid`` is a one-cycle pulse
   * - ``lane_grade[35:0]``
     - out
     - grade of lane l at ``[2l +: 2]``
   * - ``spare_candidate[10:0]``
     - out
     - see *Classifier*
   * - ``window_end``
     - out
     - pulse at each window end
   * - ``cfg_window_exp[3:0]``, ``cfg_log_enable``, ``cfg_corr_marginal[7:0]``, ``cfg_corr_failing[7:0]``,
       ``cfg_uncorr_marginal[3:0]``, ``cfg_uncorr_failing[3:0]``
     - in
     - configuration, steady, from the register domain
   * - ``bus_valid``, ``bus_addr[9:0]``, ``bus_epoch``
     - in
     - register read request, held until accepted
   * - ``bus_ready``
     - out
     - request accepted in a cycle with valid and ready
   * - ``bus_rvalid``, ``bus_rdata[31:0]``, ``bus_error``, ``bus_repoch``
     - out
     - response, one for each accepted request, with the request's epoch
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - in, out, in
     - scan chains (``scan_out`` is driven by the chains once they are stitched)

Timing at the partition pins: a word at ``lane_data`` in cycle t is written into its FIFO at the end of
cycle t + 1 and can be read out from cycle t + 2. ``flit_sync`` in cycle u names the flit whose beat 0 is
read out in cycle u + 2. So ``align_point`` must be presented in the cycle in which the latest lane's
marker word is at the pins, and a lane whose marker was at the pins s cycles earlier still holds it if
s is at most ``DESKEW_DEPTH - 1``.

``repair_load`` reaches the pins at least two cycles before the ``flit_sync`` that names the flit it
takes effect on. ``align_start`` wins over an ``align_point`` in the same cycle, and over an alignment
result in flight. ``repair_*``, ``align_*``, ``flit_sync`` and ``flit_number`` cross the same number of
stations in the spine for every module. ``flit_sync`` is high every second cycle once the port is aligned, and never in two cycles running; the
partition's decode banks rely on that spacing. The spine sends at most one register request at a time and
waits for its response.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - snapshot write and a register read of the snapshot memory in one cycle
     - the write goes first, the read waits one cycle
   * - event log write and a register read of the log memory in one cycle
     - they alternate: the one that lost the last such meeting goes first, and the write goes first at
       the first meeting after reset
   * - a counter increment and a window end in one cycle
     - the snapshot takes the count before the increment, the counter restarts at the increment
   * - a counter increment and a read of that counter
     - the read returns the count before the increment
   * - an event drop and a read of ``LOG_DROPS`` in one cycle
     - the read returns the count before the drop, and the count restarts at 1
   * - ``repair_load`` while a map is pending
     - the new map and flit number replace the pending ones
   * - an AXI read and write waiting in one cycle
     - served alternately, the write first after each reset
   * - a register write and a hardware update of one ``IRQ_STATUS`` bit in one cycle
     - the bit is set (the update wins over the write of 1 that clears it)
