RXLL specification
==================

RXLL is the receive link layer of one 20-lane cache-coherent socket link. It
is one hard block in ASAP7, clocked at 1.125 GHz, and a server socket places
four copies, one for each link. The block takes two ten-lane PHY halves, each
on its own forwarded clock, forms one x20 port or two x10 ports, corrects and
checks 80-byte flits, restores their order after a replay, and hands two
16-byte message slots per core cycle to the protocol layer. It returns
acknowledges, replay requests and credits to the transmit link layer, and is
configured over AXI4-Lite.

The ports and registers are listed in ``doc/interface.rst``. This document
gives the behaviour behind them, the clocking, the memories, the floorplan and
the derived sizes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, hold / setup
     - Logic
   * - ``core_clk``
     - chip clock tree
     - 0.8889 ns
     - 5 ns
     - 10 / 27 ps
     - everything after the elastic-buffer write side
   * - ``rx_fclk_a``, ``rx_fclk_b``
     - PHY, one per half
     - 0.8886 ns
     - 5 ns
     - 10 / 27 ps
     - capture flops and elastic-buffer storage of one half
   * - ``cfg_clk``
     - chip clock controller
     - 1.7778 ns
     - 5 ns
     - 10 / 50 ps
     - AXI4-Lite slave and configuration registers

The forwarded clocks run at 1.125 GHz within 300 ppm and are asynchronous to
``core_clk`` and to each other. In x20 both halves come from one transmitter.
Their forwarded clocks have one frequency and differ only in phase, and the
beats of one flit reach the two halves' pins at most two beats apart. The
constraints use the fastest forwarded period (1.125 GHz plus 300 ppm). Every
path between a forwarded clock and ``core_clk`` is a listed crossing through a
two-flop synchronizer or behind a synchronized Gray pointer, bounded by
``set_max_delay -ignore_clock_latency`` of one forwarded period with the hold
check removed.

``cfg_clk`` is ``core_clk`` divided by two and phase aligned at the pins, so
paths between the two are ordinary synchronous paths. A ``cfg_clk`` register
is read by ``core_clk`` logic on any core edge, and a ``core_clk`` register is
read by ``cfg_clk`` logic on the next configuration edge.

Each reset is low active, asserted asynchronously, and released through a
two-flop synchronizer in its own domain (``rxll_reset_sync``). In ``shift``
mode and whenever ``test_mode`` is high the synchronizer is bypassed and the
raw reset pin drives the domain. Every other flop has a synchronous reset or
none, because ASAP7 has no scan flop with an asynchronous reset.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_rst_a_n`` or ``rx_rst_b_n``
  A PHY half reset is a retrain of its lanes. The write side of that half
  returns to its hunt state (see Elastic buffer), and the core flushes the read
  side of that half while the half shows reset through its synchronized status
  bit. In x20 mode the core flushes both read sides and hunts for a flit that
  both halves mark as first after a null, so the other half needs no reset of
  its own and no reset crosses between the forwarded domains. The port stays
  running, with ``tl_ack_valid`` high, and keeps its sequence state (expected
  number, window, requests). Flits in flight are lost and are recovered by
  replay once later flits show the gap. The first beats after the reset ends
  are discarded until a null flit has been seen.

``core_rst_n``
  A core reset alone is a link restart. Every port state returns to sequence
  0 with an empty window, the credit counters clear, and the error counters
  clear. After it, a port stays down, with ``tl_ack_valid``,
  ``tl_replay_valid`` and the message bus low for that port, until the link is
  started (``CTRL.START`` seen high) and each PHY half of the port has been in
  reset and released again. While a port is down its read side discards every
  beat, so nothing it receives is counted or forwarded on ``tl_rmt_*``. A PHY
  half's reset must end at least four ``core_clk`` cycles after ``core_rst_n``
  ends. An earlier release may not be seen, and the port then stays down
  until that half is reset again. A later release counts whether it ends
  before or after
  link start, so a port whose resets follow the power-up order comes up as
  soon as ``CTRL.START`` is seen. The remote transmitter then starts again at
  sequence 0. In x20 mode port A needs both halves, in x10 mode port A needs
  half A and port B half B. While ``core_rst_n`` is low the block ignores
  ``pl_crd_valid`` and holds ``tl_crd_valid`` low.

``cfg_rst_n``
  A configuration reset alone returns the configuration registers to their
  defaults and drops any AXI4-Lite transfer in progress. While it is low, and
  in the first ``cfg_clk`` cycle in which the synchronized reset is high, the
  slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low.
  The core keeps the mode and replay timeout that it sampled at link start
  until its own next reset, so the link keeps running.

No port accepts a transfer while the logic behind it is in reset.

Flit format
-----------

A flit is 80 bytes, held as a 640-bit vector in which byte ``j`` is bits
``8j+7`` to ``8j``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 5
     - header, 48 bits, below
   * - 6 to 69
     - four 16-byte message slots, slot ``i`` in bytes ``6+16i`` to ``21+16i``
   * - 70 to 73
     - CRC-32 over bytes 0 to 69, least significant byte in byte 70
   * - 74 to 79
     - FEC check bytes, two for each of three interleaves

.. list-table:: Header bits (bit 0 is bit 0 of byte 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type, 1 for a data flit
   * - 11:4
     - sequence number
   * - 19:12
     - acknowledge number, the last flit that the sender has received in order
   * - 24:20, 29:25, 34:30, 39:35
     - descriptor of slots 0 to 3: bit 0 valid, bits 3:1 message class (0 to
       5), bit 4 virtual network (0 is VN0, 1 is VNA)
   * - 43:40
     - credit count returned, 0 for none
   * - 46:44
     - credit message class
   * - 47
     - credit virtual network

The message classes are 0 HOM, 1 DRS, 2 NDR, 3 SNP, 4 NCS and 5 NCB.

CRC
~~~

The CRC is the reflected CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), as computed by zlib's
``crc32`` over bytes 0 to 69 in order.

FEC
~~~

Byte ``j`` belongs to interleave ``j mod 3``. Interleave ``k`` is the codeword
``c_0 .. c_{n-1}`` with ``c_p`` = byte ``3p+k``, so ``n`` is 27, 27 and 26. Each
codeword is a shortened Reed-Solomon code over GF(256), built on the primitive
polynomial x^8+x^4+x^3+x^2+1 (0x11D) with alpha = 0x02, whose two check bytes
are its last two positions (bytes 75 and 78, 76 and 79, 74 and 77). A valid
codeword has zero syndromes

    S0 = XOR over p of c_p, S1 = XOR over p of c_p * alpha^p.

The receiver decodes each interleave alone:

* S0 = 0 and S1 = 0: no error.
* S0 != 0 and S1 = S0 * alpha^p for one position p < n: byte ``3p+k`` is
  corrected by XOR with S0.
* anything else: the interleave is uncorrectable and the flit fails.

A flit passes when no interleave is uncorrectable, the CRC of the corrected
bytes 0 to 69 equals the corrected bytes 70 to 73, and its type is 1. Every
other flit fails and is dropped.

Lane mapping
~~~~~~~~~~~~

Each lane carries 16 bits per beat, ``phy_a_data[16l+15:16l]`` for lane ``l``
of half A. Bits 7:0 of a lane carry the lower-numbered byte. Each lane carries
consecutive flit bytes, so a burst of up to three bytes on one lane touches
each interleave at most once and is corrected.

* x20: lane ``l`` (0 to 9 on half A, 10 to 19 on half B as its lanes 0 to 9)
  carries bytes ``4l+2b`` and ``4l+2b+1`` in beat ``b``. A flit takes two beats
  of both halves.
* x10: lane ``l`` (0 to 9) of a half carries bytes ``8l+2b`` and ``8l+2b+1`` in
  beat ``b``. A flit takes four beats. Half A feeds port A and half B port B.

A null flit is sent as valid low on every beat of one flit time (two beats in
x20 on both halves, four in x10). It is never written into the elastic buffer.
The transmitter sends at most 511 data flits between two nulls on each port,
and in x20 sends each null on both halves in the same flit time.

Receive path
------------

Capture
~~~~~~~

``rxll_capture`` registers the 160 data bits and the valid of one half on the
rising edge of its forwarded clock, in lane groups of 16 flops placed over
each lane's pins. The valid flop resets to 1, so that a reset is never taken
for a null and the write side hunts for a real one. At the pins data and valid change from 160 ps to 470 ps
after the forwarded clock's rising edge, and are captured on the next edge.

Elastic buffer
~~~~~~~~~~~~~~

``rxll_elastic_buffer`` holds ``EB_DEPTH`` entries of 167 bits: 160 data bits,
a start-of-flit bit (``sof``), a first-after-null bit (``first``) and a
five-bit stamp, the count of the half's forwarded-clock cycles at the write
(modulo 32, cleared by the half's reset). The write pointer is Gray coded
over ``2 * EB_DEPTH`` codes and crosses to the
core through a two-flop synchronizer. The write side never checks for a full
buffer, so the read pointer stays in the core domain. The storage has no
reset, and a read only ever returns a beat written since the last flush. The
write side, in the forwarded clock domain:

* after its reset, hunts: it discards valid beats until it sees a beat with
  valid low;
* then writes every valid beat, counting beats modulo the beats of a flit (two
  in x20, four in x10); ``sof`` is set on beat 0 of each flit, and ``first`` on
  beat 0 of the first flit after a valid-low beat;
* restarts the beat count at every valid-low beat.

The write side does not check for a full buffer. The depth bound below keeps
the occupancy inside the buffer for the stated clock offset and null cadence.

Read scheduling
~~~~~~~~~~~~~~~

The core reads beats straight into the port's flit register, with no beat
register between. A read needs the beat to be visible through the
synchronized write pointer.

* x20: beat ``b`` of a flit is read from both halves together, only in a cycle
  in which both halves have a beat. Flits enter stage A at most every other
  cycle.
* x10: port A reads beat ``b`` only in cycles where ``cycle mod 4 = b``, and
  port B where ``cycle mod 4 = (b + 2) mod 4``, counted by a free-running
  two-bit counter that ``core_rst_n`` clears. A beat that is not yet visible
  waits a full rotation of four cycles. So each port's flit completes at a
  fixed phase, and port B's flit reaches each stage two cycles after port A's.

The read side checks the marks. It discards beats until the head of a half
holds ``first``. It reads beat 0 only when the head holds ``sof``, and beats 1
to 3 only when the head does not; a mismatch discards up to the next
``first``.

In x20 the two halves must hold the same flit. Both forwarded clocks of an
x20 port run at one frequency, so the stamps of the two halves' beats of one
flit differ by a fixed offset until either half is reset. The read side learns
this offset at the first flit that it starts after a core reset or a PHY half
reset. From then on two heads that both hold ``first`` belong to one null only
when their stamps differ by the offset. A ``first`` whose
stamp is older than that follows a valid-low beat that the other half did not
carry, and it is discarded.

While hunting, the read side discards every head that does not hold
``first``, discards the older of two ``first`` heads whose stamps do not
match, and starts a flit when both heads hold ``first`` with matching stamps.
While running, at beat 0, one head with ``first`` and one without, or two
``first`` heads whose stamps do not match, are a misalignment. The head
without ``first``, or the older one, is discarded, the other is kept, the read
side hunts, and the ``ERROR.ALIGN`` bit is set. A ``first`` that has waited
four cycles at its head without a ``first`` on the other half, hunting or at
beat 0, flushes the read sides of both halves, and the hunt goes on with the
beats written after the flush. So does a head that waits, kept at a
misalignment or waiting for the other half, while its half already shows
``EB_DEPTH - 4`` beats, because up to four more beats can be written before
they are visible and a longer wait would let the writer overrun the head. A flush while running also sets
``ERROR.ALIGN``. Discarding a lone ``first`` alone would not serve, because
the wait stalls only its own half and the halves' read positions would part.

So after a valid-low beat on one half, on any beat, the halves pair at the
first null after it that both carry, or at the one after it, at every null
spacing, and the sequence check requests the flits lost in between. Every null
checks the alignment again.

Before the offset is known, as after a core reset or a PHY half reset, the
pairing goes by time, and a pair that time cannot settle is checked. A lone
``first`` waits three cycles instead of four, which still pairs the marks of
one null at a skew of up to two beats. Two beats written ``d`` beats apart on
the two halves become visible more than ``d - 1`` and less than ``d + 1``
cycles apart. The marks of one null are written at most two beats apart, and
those of adjacent nulls at least two (four beats, less the skew). Two
``first`` heads that appear within one cycle of each other therefore belong to
one null, and the read side learns the offset from them. When the earlier
``first`` has waited two cycles the pair can be either.

The read side then reads that flit as usual and holds it back while the FEC
judges the flit register:

* all three S0 syndromes zero: the flit passes two cycles after its last beat;
* every interleave correctable and at least one in error: the flit is held
  two cycles more, until stage C has corrected it, and passes when the CRC of
  its corrected bytes matches and its type is 1, as in stage K;
* anything else: the flit fails.

So a flit with a correctable line error is corrected and taken like any other
flit. A flit read from the marks of two nulls passes only by chance (one in
2\ :sup:`24` on the S0 test, one in 2\ :sup:`32` on the CRC, for random
data) or when the flits after the two nulls are equal. A flit that passes goes
on to stage A, and the offset is learned from the pair. If it fails, the
``first`` that waited came from a null that the other half missed, and its
half's next flit belongs to the null whose flit the other half already gave.
The read side reads that next flit over the waiting half's part of the flit
register, keeps the other part, and checks the result again. If it passes,
the flit goes on and the offset is learned from the new mark and the kept
one. If it fails, or a buffer reaches ``EB_DEPTH - 4`` beats while the other
half waits, the read side flushes or hunts again, and every later pair is
checked until the offset is learned.

A flit held for its CRC is passed on to stage A at once if either half shows
``EB_DEPTH - 5`` beats in the first two hold cycles, and the read side reads
on in the next cycle. When the CRC is in, a flit that fails is taken out of
stage A or S, before it can reach stage K, both halves are flushed, and
every later pair is checked. A flit that passes confirms the pairing, as
long as the read side has not gone back to the hunt in the meantime. Marks
that the read side pairs while that verdict is pending are checked as on
trial (below).

An offset learned from a checked pair is on trial. At a skew near two beats
with a null after every flit, the marks of adjacent nulls reach the heads as
far apart as those of one null. When the flits after them are copies of one
flit (a flit sent again with its acknowledge unchanged), both pairings give
the same flit, so neither time nor content tells them apart at that flit.
While the offset is on trial, a lone ``first`` waits three cycles, as before
the offset is known, and every pair of marks is checked as above. A pairing
across adjacent nulls survives only while every null spacing is one flit and
the flits after adjacent nulls are equal, so it fails at the first flit that
differs from the one before it. The half whose mark waited when the offset
was learned then reads its next flit, as in the repair above. A failed check
after a repair, a misalignment, a dropped ``first`` or a flush ends the trial,
and the offset is learned again with every pair checked. The trial ends with
the offset kept when a checked flit passes whose corrected CRC field differs
from that of the last flit that passed on trial.

So the offset is kept only from the marks of one null, and the halves pair at
the first null that both carry, or at the one after it. Every flit taken
during the trial is the flit that the marks of one null give. A pair that
needs no check is taken with a correctable error, which the FEC corrects.
Each check holds the read side for two cycles, or up to four for a flit with
a correctable error, and leaves that many more beats in the buffers until
the next null.

After the offset is learned, a ``first`` head that is dropped by stamp or by a
flush counts as a miss. Eight misses, with no four nulls in a row paired on
matching stamps between them, make the read side learn the offset again, and
every pair is then checked until it is learned.

Least elastic-buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

A written beat is visible to the reader after at most three core edges (one
edge to sample the Gray pointer, two synchronizer stages). In x10 it then
waits at most three more cycles for its phase. While the oldest beat waits,
the writer adds one beat per cycle, so at most seven beats stand behind it,
and the entry being written makes eight. Between nulls the writer can gain
600 ppm of 2,048 beats (x10), 1.23 beats. The least working depth is
therefore 8 + 1.23, rounded up to an even count: 10 entries. x20 needs less.
There the oldest beat waits three edges, then at most three cycles for the
other half's beat of its flit (two beats of skew and a cycle of jitter), so
at most seven beats stand behind it, and the 0.61 beats of offset make 8.61.
Before the offset is known, and while it is on trial, that wait is two
cycles, and a checked pairing holds its flit for two more, so eight beats
stand behind it and the total is 9.61. A flit held two cycles more for its
CRC would make 11.61 at the largest skew, so it is passed on before either
half shows ``EB_DEPTH - 4`` beats in a cycle in which the read side holds
its head. A rejected check holds the other half while the waiting half's
next flit is read, and a flush ends that wait once the held half shows
``EB_DEPTH - 4`` beats. ``EB_DEPTH`` is 10. The requirements accept 6 to 12 and let the placed instance count choose, but the
placement at 10 entries already holds 54,104 instances (2,863 of them taps),
so 12 entries, which add about 650 flops and their read multiplexers, would
only move it further from the planned size.

Pipeline
--------

The pipeline takes one flit every two core cycles from either port. Cycle
numbers count from the edge that loads a flit's last beat.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - A
     - flit register complete, port known
   * - 1
     - S
     - six syndrome bytes and the raw CRC of bytes 0 to 69
   * - 2
     - L
     - error position and value of each interleave, and the XOR of the raw CRC
       and the received CRC field
   * - 3
     - C
     - corrected flit, the type and correction check, and the CRC residue
   * - 4
     - K
     - verdict, sequence check, port state update, delivery or park decision
   * - 5
     - D
     - bypass register loaded, or window write issued
   * - 6, 7
     - M
     - slots 0 and 1, then slots 2 and 3, on the message bus flops

The CRC is linear, so the corrected flit passes its CRC check when the stage
L value, the CRC of the error bytes and the errors in the CRC field add up to
zero. Stage C registers that 32-bit residue, and stage K only tests it for
zero.

In-order latency runs from the edge that reads a flit's first beat to the
edge that puts its last two slots on the bus: 8 cycles in x20 and 10 in x10,
against the limit of 12. Pin-to-bus latency runs from the forwarded-clock
edge that captures a flit's first beat (in x20 the later of the two halves)
to the core edge that puts its slots 2 and 3 on the bus. It adds the capture
flop, the synchronizer and the phase wait to the in-order latency. For a flit
that arrives in order with no contention, the testbench holds it to at most
17 cycles in x20 and 19 in x10.

Sequence check, replay and the reorder window
---------------------------------------------

Port state
~~~~~~~~~~

Each port keeps

* ``E``, the next expected sequence number (8 bits, 0 after a core reset);
* a presence bitmap of ``W`` entries, with ``W`` = 64 per port in x10 and 128
  for port A in x20;
* ``req``, one outstanding replay request, and its timer;
* ``fails``, a count of failed flits not yet answered by a request;
* ``last_rmt_ack``, the last remote acknowledge forwarded (255 after a core
  reset).

A flit with sequence number ``S`` is at distance ``d = (S - E) mod 256``.
Window entry ``S mod W`` holds it.

One update point per cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage K and the drain both change a port's state. Each port's state is
written once per cycle. In a cycle, the drain decision is made first on the
registered state, and stage K then judges its flit against ``E`` and the
bitmap as they stand after that drain commit. A park made by stage K is seen
by the drain from the next cycle. Every delivery, by bypass or by drain,
clears the entry of the number delivered, and ``E`` advances when a flit is
committed to the output order.

Stage K
~~~~~~~

For a flit of port ``p`` in stage K, judged after the same cycle's drain:

.. list-table::
   :header-rows: 1

   * - Flit
     - Action
   * - fails
     - dropped, ``fails`` + 1
   * - passes, ``d >= W`` or entry present
     - dropped as a duplicate
   * - passes, ``d = 0``, bus free for its two cycles
     - delivered by bypass, ``E`` + 1
   * - passes, ``d = 0``, bus taken
     - parked at ``E mod W``, delivered by the drain
   * - passes, ``0 < d < W``, entry empty
     - parked

A flit that is delivered or parked is accepted. Its header credit return (a
non-zero count) is forwarded once, on ``tl_rmt_crd_*``, with the stage K
decision (cycle 4 of the pipeline table), two cycles before the first bus
cycle of a flit delivered by bypass. A duplicate never forwards it again.

The remote acknowledge of every passing flit, accepted or duplicate, is
forwarded on ``tl_rmt_ack_*`` when it is newer than ``last_rmt_ack``, that is
when ``(ack - last_rmt_ack) mod 256`` lies in 1 to 128. The transmitter
writes its current acknowledge into a flit each time it sends or replays it,
before the CRC and FEC are computed. A replayed flit therefore never carries
an acknowledge older than one already received, and the range check only
removes repeats. Without that transmitter rule no range can separate a stale
acknowledge from a new one once they are more than 128 apart.

Drain
~~~~~

In each cycle the drain of a port commits entry ``E`` when it is present and
the bus is free for two cycles: it issues the window read of ``E mod W``,
clears the entry, and advances ``E``. A drain commit and a bypass both take
the two bus cycles that follow the cycle after the decision. The port whose
flit is in stage K decides first (its drain, then its bypass); the other
port's drain takes the bus only if it is still free. Which port's drain goes
first in a cycle with no flit in stage K is free.

Replay requests
~~~~~~~~~~~~~~~

A port raises a selective replay request for ``E`` (``tl_replay_valid`` for
one cycle, with ``tl_replay_seq = E``) in any cycle in which no request is
outstanding, entry ``E`` is not present, and either some entry is present or
``fails`` is above zero. A request raised while ``fails`` is above zero takes
one from it. The request is outstanding until ``E`` advances. While it is
outstanding its timer counts core cycles, and when it reaches
``REPLAY_TIMEOUT`` the request is raised again and the timer restarts. A
repeat takes nothing from ``fails``. ``fails`` is 8 bits and holds at 255, so
it counts more than ``W`` failures.

The request is judged on the registered state, so it can be raised in the
cycle in which ``E`` advances. That costs at most one needless replay. A
failed duplicate also counts in ``fails``, so after a recovery a request can
stay outstanding for an ``E`` that the transmitter has not sent yet, and it
repeats every ``REPLAY_TIMEOUT`` cycles until flit ``E`` arrives.

These rules cover the cases of the design review: a failure while a request
is outstanding (R2), and a failure while the drain is active (a present entry
at ``E``), are both counted and requested when the drain stops at the hole.

The transmitter answers a request by sending that one flit again, and
ignores a request for a number that it has not sent. A flit lost whole (in a
retrain, or discarded while a half hunts) leaves no trace when no later flit
follows it, so the transmitter must also resend its oldest unacknowledged
flit when its acknowledge has not advanced for a timeout of its own.

Acknowledge
~~~~~~~~~~~

``tl_ack_seq`` is ``E - 1``, valid while the port is running.

The remote's replay buffer holds ``W`` flits, so no accepted flit reaches
``E + W`` and the entry of ``E`` is always free when a flit parks there.

Model checking
~~~~~~~~~~~~~~

The replay rules are checked by two Murphi models in ``model/murphi``, which
you run with ``make model``. Each runs on four threads with a limit of five
minutes. The target also builds copies of the models with one rule broken,
and fails unless the verifier reports every one of them.

The message model (``replay_messages.m``) holds a transmitter with a replay
buffer of ``W`` = 4 flits and sequence numbers modulo 8, a FIFO channel two
flits deep that can corrupt or lose a flit, a lossy one-entry path for replay
requests, and the receiver as specified, whose request timer may fire at any
time. An acknowledge is newer when ``(ack - last_rmt_ack) mod 8`` lies in 1
to 4, the 8-bit rule scaled down. The model checks that every flit is
delivered exactly once and in order, that no flit parks over a present entry
or outside the window, that the entry of ``E`` is free when flit ``E`` parks
there, that no stale acknowledge is forwarded and no new one held back, and
that every run ends with all flits delivered.

The pipeline model (``stage_k_pipeline.m``) steps one x20 port edge by edge
with ``W`` = 8 in two banks of four entries and a flit in stage K at most
every other cycle. It holds the drain decision, the bus reservation, the
bypass register, the park write with its holding register, the drain read and
the single-port banks. It checks the data of both bus cycles of every flit,
the order on the bus, one access per bank and cycle, that no write overwrites
an entry before its read, and progress.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time, 4 threads
   * - ``replay_messages``
     - 5,415,845
     - 64 s
   * - ``stage_k_pipeline``
     - 1,288,473
     - 79 s

The models leave out the x10 arbitration between the two ports, the credit
fields, and channels deeper than two flits (a channel of three took 248 s).
Each case below was found by a model while its rules were written, and is
kept as a broken copy in the model target. The rules above contain the fixes.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Fix
   * - copy of ``E`` while ``E`` is parked
     - flit 0 parks at ``E`` because the bus is taken, and a copy of 0 arrives
       before the drain and parks over it
     - a passing flit whose entry is present is a duplicate, also at ``d`` = 0
   * - a repeat takes a failure (R2)
     - 0 fails and is requested, 1 fails while the request is outstanding,
       and the timer repeat takes the count, so 1 is never requested
     - a repeat takes nothing from ``fails``
   * - ``fails`` too narrow
     - four failures in a row, then idle, with a 2-bit count
     - ``fails`` counts more than ``W``
   * - whole loss at the tail
     - flits are lost whole and no later flit follows
     - the transmitter resends its oldest unacknowledged flit on a timeout of
       its own
   * - older acknowledge on a replay (R7)
     - without the transmitter rule, a replayed flit carries an acknowledge
       four behind, which looks new
     - the transmitter writes its current acknowledge into every flit it sends
   * - drain and stage K write the state apart (R1)
     - the drain commits 1 while stage K parks 2, the stage K write overwrites
       the drain's, and 1 drains twice
     - one update point per port and cycle
   * - bypass beside a drain commit
     - flit ``E`` bypasses in the cycle of a drain commit, and two commits
       share the bus cycles and the bypass register
     - a bypass needs the bus free, otherwise the flit parks
   * - park write meets a drain read
     - the park and the drain read fall on one bank in one cycle
     - the write waits one cycle in the holding register

Credits
-------

``rxll_credit`` holds 24 counters of 8 bits, one for each port, virtual
network and message class. Each cycle the protocol layer may return one
credit on each of its two lanes (``pl_crd_*``). A lane with a class above 5
is ignored and sets ``ERROR.CRD_CLASS``. A counter holds at 255, and sets
``ERROR.CRD_OVF``, only when its value plus that cycle's returns less the
count taken passes 255.

The return arbiter offers one non-zero counter at a time on ``tl_crd_*``,
round robin over the 24 counters, with ``tl_crd_count`` the counter's value
up to 15. The offer is held stable until ``tl_crd_ready``. In the cycle of the
handshake the counter loses the count offered and gains that cycle's
returns. Two returns on one counter in one cycle add two. The returns are
registered at the port, because the protocol layer's 400 ps leave too little
of the cycle for the update, so a return reaches its counter at the second
edge after it is offered. Every counter takes an update in every cycle.

``tl_crd_ready`` arrives late, so it only sets a handshake flop and the load
of the next offer. In the offer's cycle the block computes what the counter
keeps after a take, and the counter loads that value, with the next cycle's
returns, one edge after the handshake. Until then the arbiter reads the
computed value, so the offers at the port are the same as with an immediate
update. An overflow of the counter on offer sets ``ERROR.CRD_OVF`` one cycle
later than other overflows.

Message bus
-----------

The bus carries two 16-byte slots per cycle, ``pl_msg_data[127:0]`` for the
lower slot. A delivered flit takes two consecutive cycles, slots 0 and 1 and
then slots 2 and 3. ``pl_msg_valid`` is high in a cycle in which at least one
of its two slots is valid, and ``pl_msg_slot_valid``, ``pl_msg_class`` and
``pl_msg_vn`` are copied from the slot descriptors. The protocol layer has no
backpressure; its buffers are governed by credits.

Configuration
-------------

The configuration registers live on ``cfg_clk``. The core samples
``CTRL.X20`` and ``REPLAY_TIMEOUT`` when it first sees ``CTRL.START`` high
after its reset (link start). Clearing ``START`` after link start has no
effect until the next core reset. The status and error counters live on
``core_clk`` and are cleared by ``core_rst_n``. The register map is in
``doc/interface.rst``.

Test
----

Scan is full, with 21 chains, each inside one clock domain: ``scan_in[15:0]``
and ``scan_out[15:0]`` on ``core_clk``, bits 16 and 17 on ``rx_fclk_a``, 18
and 19 on ``rx_fclk_b``, and 20 on ``cfg_clk``. ``test_mode`` bypasses the
reset synchronizers, which stay out of the chains. ``scan_en`` drives the test
enable of every clock gate. The RTL declares the scan ports and ties
``scan_out`` low; the flow swaps the flops for scan flops and stitches the
chains by location.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - x10 mode
     - x20 mode
   * - ``u_pay0``, ``u_pay1``
     - ``fakeram7_64x256``
     - port A, slots 0 and 1 in ``u_pay0``, slots 2 and 3 in ``u_pay1``
     - entries 0 to 63
   * - ``u_pay2``, ``u_pay3``
     - ``fakeram7_64x256``
     - port B, same split
     - entries 64 to 127
   * - ``u_tag0``, ``u_tag1``
     - ``fakeram7_64x28``
     - port A, port B
     - entries 0 to 63, 64 to 127

A tag entry holds the four slot descriptors (bits 19:0) and the sequence
number (bits 27:20). The macros are single port. A parked flit needs one
write cycle and a drained flit one read cycle, and a flit takes two cycles,
so one bank serves both at line rate. A bank takes one access per cycle.
The write of a parked flit is issued in stage D, the cycle after stage K, and
a drain read is issued in the cycle after its commit. When both fall on one
bank in one cycle, the read goes first and the write waits one cycle in a
holding register. No read of that bank can follow in the next cycle, because
the drain's two bus cycles block a second commit. A read of an entry in any
cycle after its write returns the new data.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, min / max
     - Counted from
   * - ``phy_a_*``, ``phy_b_*``
     - ``rx_fclk_a``, ``rx_fclk_b``
     - 160 / 470 ps
     - the forwarded clock pin
   * - ``pl_*``
     - ``core_clk``
     - 0 / 400 ps
     - the mean clock arrival at the block's registers
   * - ``tl_*``
     - ``core_clk``
     - 0 / 445 ps
     - the mean clock arrival
   * - ``s_axi_*``
     - ``cfg_clk``
     - 0 / 800 ps
     - the mean clock arrival
   * - ``scan_in``, ``scan_out``
     - the chain's clock, ``shift`` mode only
     - 0 / 1,000 ps
     - the mean clock arrival

A PHY beat is captured on the forwarded edge after the one that launched it.
Its setup window is 888.6 - 470 = 418.6 ps, less the pin-to-flop wire and
the setup time, plus the capture flop's clock insertion. Its hold window is
the 160 ps minimum less the insertion, so the forwarded-clock insertion of at
most 120 ps leaves at least 40 ps of hold margin before the flop's own hold
time.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees
4 fF. The load is a neighbour's input buffer (about 0.6 fF) and 20 um of M4
or M5 wire to it (0.17 fF/um, 3.4 fF), since the neighbours abut the block
and register their ports near the edge.

Hand-off margins
----------------

A top-level run times the block flat with its neighbours, where hold inside a
block has read 4 to 6 ps worse than the block alone. The block is therefore
handed off with these margins beyond its own constraints:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Margin
   * - Hold, every endpoint in ``func`` and ``shift``, SRAM inputs included
     - FF
     - at least 6 ps of slack, beyond the 10 ps hold uncertainty
   * - Setup, every endpoint in ``func`` and ``shift``
     - SS
     - at least 0 ps of slack, beyond the 27 ps setup uncertainty (50 ps on
       ``cfg_clk``) and the 5% OCV of sign-off

The ECO stage mends hold up to the 6 ps margin with slower threshold
voltages, as long as the slow corner keeps its setup.

Placed size
-----------

The requirements plan about 50,000 placed instances. The synthesized
netlist of the frozen RTL, at the least working elastic-buffer depth of 10
entries, has 50,773 cells, and the layout adds placement repair, three clock
trees and hold delay cells to it. The planned size is therefore about 56,000
logic cells, as run13's final database holds them (``make classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Flops and latches
     - 9,252
   * - Combinational cells and repair buffers
     - 43,435
   * - Clock buffers and clock gates
     - 852
   * - Hold delay cells and buffers
     - 2,317
   * - ECO buffers and the ECO's leaf clock driver
     - 3
   * - Logic cells, placed instances
     - 55,859
   * - Tap cells
     - 2,863

The hold cells are 4% of the total. The SRAM inputs take 1,213 of them,
because the fakeram view asks 50 ps of hold at every corner, and the
capture-to-storage writes of the elastic buffers 294, because the storage
flops sit one clock gate and one leaf buffer deeper than the capture flops.
Each class, and what was done at its cause, is given in ``runs/run9.rst``.
Run14, whose storage branch is SLVT, holds 55,935 logic cells: 9,252
sequential, 43,452 combinational, 861 clock, 2,277 hold (scan 649,
capture to storage 63, SRAM inputs 1,396, other 169) and 93 ECO cells, 90 of
them delay cells of the final stage (``runs/run14.rst``).

Floorplan
---------

The block is a rectangle of about 2:1, sized for 52% starting
utilization. Starting utilization counts the synthesized cells, before scan
and repair, and the six macros:

    core area = (synthesized cell area + 6,400 um2) / 0.52

The macros take 4 x 33.25 x 46.8 + 2 x 14.63 x 6.0 = 6,400 um2. The SRAM row
sets the width. West to east it holds ``u_pay0``, an 18 um channel,
``u_pay1``, a central gap of 50 um, ``u_pay2``, an 18 um channel and
``u_pay3``: 4 x 33.25 + 18 + 50 + 18 = 219 um. Every fakeram pin (521 on a
64x256) lies on one M4 edge, so each pin edge gets its own routing space.
``u_pay0`` and ``u_pay1`` are mirrored so that their pins face east, and
``u_pay2`` and ``u_pay3`` are not, so their pins face west. ``u_pay0`` and
``u_pay3`` face their own channels, and ``u_pay1`` and ``u_pay2`` face the
central gap, which holds the tag macros, the window control, the output
select and the message bus flops under the ``pl_`` pins. Signals cross the
macros on M5 to M7, since the macros block only M1 to M4.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - north, 47 um
     - the SRAM row, flush with the north core edge
   * - middle
     - flit assembly, FEC, CRC and sequence check, flowing north
   * - south, about 20 um
     - capture flops above their pins, lane by lane, half A in the west and
       half B in the east, each half's elastic buffer just north of it

The outline is fixed at RTL freeze: a core of 225.936 x 112.32 um
(25,377 um2) inside a die of 230.256 x 116.64 um (26,857 um2). The frozen
RTL starts at 52.9% (the floorplan step's effective utilization).

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``pl_*`` and ``tl_*``, with ``core_clk`` and ``core_rst_n`` in the
       middle
   * - west
     - ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``
   * - south
     - ``phy_a_*`` in the west half and ``phy_b_*`` in the east half, in the
       PHY's lane order west to east, each forwarded clock and its reset in
       the middle of its half's lanes
   * - east
     - ``scan_*``, ``test_mode``

Signals use M1 to M7. The grid has M1 and M2 rails, an M5 and M6 mesh and M7
straps, which carry the block's supply pins. For static IR drop each 64x256
macro draws 4 mW and each 64x28 1 mW, and the limit is 2.5% of the supply on
each rail. Chip integration adds its own drop above the block's M7 pins, so
the block's share of the chip budget must be agreed at the top level.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew or spread
   * - ``core_clk``
     - at most 350 ps, to match both neighbours
     - at most 80 ps, SRAM clock pins included and at most 30 ps early
   * - ``rx_fclk_a``, ``rx_fclk_b`` to capture flops
     - at most 120 ps
     - at most 20 ps within a lane's 16 capture flops, 50 ps across a half
   * - ``cfg_clk``
     - balanced to the mean insertion of ``core_clk``
     - within 40 ps of that mean

``core_clk`` is built with low-Vt buffers routed on M5 and above, and clock
gates at the leaves. The six SRAM clock pins hang on an early branch at most
30 ps ahead of the mean, with the flop spread held to 50 ps. The fakeram
inputs need 50 ps of hold at every corner, so one or two delay cells
(``HB4xp67``, about 35 ps each at FF) per SRAM input are allowed for in its
channel. Hold is repaired with these delay cells throughout, which the
platform bars with its other fractional-drive cells.

Each SRAM clock pin hangs on a buffer of its own beside the pin, fed from
the net above its nearest register leaf, but only from a net whose driver
reaches the buffer with no macro lying across the way (``flow/post_cts.tcl``).
``u_pay3``'s pin faces the ``u_pay2``-``u_pay3`` channel, whose leaves are
fed from ``u_pay2``'s west edge; in run14's first global route that feed
went round ``u_pay2``'s south side and left ``u_pay3``'s inputs 13.4 ps short
of hold (``runs/run14.rst``). It is now fed up the channel from
``clkbuf_4_11_0``.

The tree builder balances its H-tree levels but not the nets that fan out
from the last level, and it clusters registers across an SRAM. In run3 one
such net spread over 45 um round the corner of ``u_pay2`` and its leaves came
86 ps after the mean. A balance pass after the tree (``flow/core_balance.tcl``)
therefore splits every leaf whose registers spread over more than 40 um,
then, in rounds at the slow corner, hangs each late leaf on a new buffer
from the ancestor net that brings it nearest the mean and puts a delay
buffer ahead of each early leaf, taking back any change that left its
leaves further from the mean. The SRAM buffers are leaves like the others.
The pass estimates clock wires at the platform's figure, which tracked the
routed tree of run3 better than the builder's M5 figure (platform 89 ps of
skew and M5 54 ps, against 113 ps routed).

The routed wires still differ from any estimate, most near the SRAM pin
channels: in run3 the routed latency there was up to 41 ps later than the
platform's estimate, and elsewhere up to 34 ps earlier. The ECO stage
therefore balances the routed tree once more by threshold voltage alone
(``flow/eco_clock.tcl``): from the root down, a clock buffer whose registers
all lie more than 5 ps after the mean at the slow corner moves to a faster
Vt, and one whose registers all lie more than 5 ps before it to a slower Vt.
A swap keeps the cell's outline and pins, so no wire changes. On run3's
routed database (a probe at a window of 8 ps) this took the skew from 113 ps
to 75 ps with 146 swaps; in run4 from 113.8 ps to 79.7 ps, and in run5 from
111.7 ps to 64.0 ps.

Most of that gap was not the estimate but a few detours. The global router
took four ``core_clk`` trunk nets whose drivers stood at ``u_pay2``'s west
edge round the macro's south side to their loads in the ``u_pay2``-``u_pay3``
pin channel, up to 170 um of wire and 94 ps of wire delay where the estimate
had a straight line over the macro (run9: 101.2 ps of routed skew). The ECO
therefore starts with a session of its own (``flow/eco_tree.tcl``, edits by
``flow/eco_tree_apply.tcl``): a ``core_clk`` trunk net whose wire to a load
passes 30 ps at the slow corner has its driver, and the driver's dummy
loads, moved to the median of its loads, so that the long wire carries one
pin. In run12 it moved four drivers, three of them into the channel, and the
routed tree read 57.5 ps of skew at SS before the threshold-voltage balance
(``ECO clock, pass 1``), and 31.2 ps after it. One of the four,
``clkbuf_4_14_0_core_clk_regs``, has two of its three loads west of
``u_pay2``, so the median kept it there and its wire to ``u_pay3``'s SRAM
clock buffer still goes round.

The same session gives a register leaf whose clock pins pass 55 ps of slew at
typical a second driver of the same cell, fed by the same net, beside the
loads that lie farther from the first. Run9's leaf of elastic buffer A's
entry 6 spread 27 flops over 20 um from a driver at its north-east corner and
read 65.7 ps; in run12 it was split 13 and 14, and the worst register clock
pin of the block read 48.5 ps at TT.

Leaves are split at the widest gap between their registers, in x or in y;
run4 split them at the median in x, which left one leaf with registers on
both sides of ``u_pay2``, 50 ps apart on the routed wires and 161 ps of
clock slew at TT.

On the forwarded clocks the pointers, reset synchronizer and scan-chain ends
beside the storage hang from a branch of their own, which
``flow/fclk_balance.tcl`` delays to the storage flops' mean, since the
storage flops sit one clock gate further down and sign-off holds registers
on port paths within 44 ps of the clock's mean.

Each forwarded clock has a short tree of its own for its 161 capture flops,
with a spine along the south band and one leaf buffer per lane. The
elastic-buffer storage hangs on a second, deeper branch behind its clock
gates, so the capture flops are clocked ahead of the clock's mean arrival.
That branch (its root, the ten entry gates and their leaves) is built of
SLVT cells: in LVT it clocked the storage flops about 35 ps after the
capture flops at FF and the capture-to-storage writes took 294 hold delay
cells (run13). Clocking the storage no later than the capture flops' mean
was tried and not reached within the capture trees' 120 ps
(``runs/run14.rst``): the clock gate puts the storage one cell deeper than
the capture flops, and the variants that take a cell off load the clock
pin's net or a long root net instead.
The PHY pins are timed against the capture flops, and the sign-off
configuration lists them as registers clocked apart for pin timing.

``cfg_clk`` paths to and from ``core_clk`` are synchronous, so the
``cfg_clk`` tree must end within 40 ps of the core tree's mean insertion, or
the hold checks between the two fail by the difference.

RTL freeze
----------

The RTL is frozen from commit 27a0b29, whose synthesized netlist passes the
``rtl`` and ``crossings`` checks. After freeze an RTL change needs a reason
from a report, a review finding or a failing test, and the outline given
under Floorplan stays as it is.
