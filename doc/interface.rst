RXLL interface
==============

This page lists what you see at the ports and registers of RXLL, fully enough
to verify the block from. The behaviour behind it is in the specification
(RXLL specification). Every output is driven from a flop unless the table says
otherwise.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock (1.125 GHz) and its reset, low active
   * - ``rx_fclk_a``, ``rx_rst_a_n``
     - in
     - 1
     - forwarded clock of PHY half A and its reset
   * - ``rx_fclk_b``, ``rx_rst_b_n``
     - in
     - 1
     - forwarded clock of PHY half B and its reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1
     - configuration clock (``core_clk`` divided by two) and its reset
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21
     - one scan chain each; bits 0 to 15 on ``core_clk``, 16 and 17 on
       ``rx_fclk_a``, 18 and 19 on ``rx_fclk_b``, 20 on ``cfg_clk``

PHY halves
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``phy_a_data``
     - in
     - 160
     - lanes 0 to 9 of half A, lane ``l`` in bits ``16l+15`` to ``16l``
   * - ``phy_a_valid``
     - in
     - 1
     - beat valid; low on every beat of a null flit
   * - ``phy_b_data``, ``phy_b_valid``
     - in
     - 160, 1
     - the same for half B

Both are sampled on the rising edge of the half's forwarded clock. They change
only from 160 ps to 470 ps after that edge at the pins.

Protocol layer
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``pl_msg_valid``
     - out
     - 1
     - at least one slot of this cycle is valid
   * - ``pl_msg_port``
     - out
     - 1
     - port of the flit (0 port A, 1 port B); always 0 in x20
   * - ``pl_msg_slot_valid``
     - out
     - 2
     - bit ``i`` for the slot in ``pl_msg_data[128i+127:128i]``
   * - ``pl_msg_class``
     - out
     - 6
     - message class of slot ``i`` in bits ``3i+2`` to ``3i``
   * - ``pl_msg_vn``
     - out
     - 2
     - virtual network of slot ``i``
   * - ``pl_msg_data``
     - out
     - 256
     - two 16-byte slots; slots 0 and 1 of a flit in its first cycle, slots 2
       and 3 in the next
   * - ``pl_crd_valid``
     - in
     - 2
     - one credit return on lane ``i``
   * - ``pl_crd_port``, ``pl_crd_vn``
     - in
     - 2, 2
     - port and virtual network of lane ``i`` in bit ``i``
   * - ``pl_crd_class``
     - in
     - 6
     - message class of lane ``i`` in bits ``3i+2`` to ``3i``

The message fields other than ``pl_msg_valid`` are meaningful only while it is
high. A slot whose descriptor has valid 0 leaves its ``pl_msg_slot_valid`` bit
low in the flit's cycle. A flit with no valid slot takes its two bus cycles
with ``pl_msg_valid`` low.

Transmit link layer
~~~~~~~~~~~~~~~~~~~

Per-port fields hold port A in the low half and port B in the high half (for
example ``tl_ack_seq[15:8]`` is port B's).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``tl_ack_valid``, ``tl_ack_seq``
     - out
     - 2, 16
     - acknowledge ``E - 1``; valid while the port is running (level)
   * - ``tl_replay_valid``, ``tl_replay_seq``
     - out
     - 2, 16
     - one-cycle pulse: request a replay of this sequence number
   * - ``tl_rmt_ack_valid``, ``tl_rmt_ack_seq``
     - out
     - 2, 16
     - one-cycle pulse: a newer remote acknowledge
   * - ``tl_rmt_crd_valid``
     - out
     - 2
     - one-cycle pulse: a credit return from an accepted flit's header
   * - ``tl_rmt_crd_vn``, ``tl_rmt_crd_class``, ``tl_rmt_crd_count``
     - out
     - 2, 6, 8
     - its virtual network, class and count (4 bits a port)
   * - ``tl_crd_valid``
     - out
     - 1
     - a local credit return is offered
   * - ``tl_crd_ready``
     - in
     - 1
     - the transmit link layer takes the offer in this cycle
   * - ``tl_crd_port``, ``tl_crd_vn``, ``tl_crd_class``, ``tl_crd_count``
     - out
     - 1, 1, 3, 4
     - the offer: port, virtual network, class, and count (1 to 15)

The offer on ``tl_crd_*`` follows the valid and ready rule of AXI: once
``tl_crd_valid`` is high, it and the offer stay unchanged until the cycle in
which ``tl_crd_ready`` is high.

AXI4-Lite
~~~~~~~~~

``s_axi_*`` is an AXI4-Lite slave on ``cfg_clk`` with a 12-bit address and
32-bit data, with the five channels AW, W, B, AR and R and no protection
signals. It accepts a write only when AW and W are both valid, in the same
cycle, and one write and one read may be outstanding at a time. The response
is OKAY (0) for an address in the table below and SLVERR (2) otherwise. A
transfer to ``STATUS``, ``ERROR`` or a counter is also answered SLVERR while
the core logic is in reset (see Requests that meet). A read answered SLVERR
returns 0, and a write answered SLVERR changes nothing. A write
to a read-only field is ignored. ``s_axi_wstrb`` selects the bytes written.

Registers
---------

Bits that the table does not list read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52584C4C
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``START``, bit 1 ``X20`` (1 for one x20 port, 0 for two x10
       ports)
   * - 0x008
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x100
     - bits 15:0, core cycles between repeats of an outstanding replay
       request; 0 acts as 1
   * - 0x00C
     - ``STATUS``
     - RO
     - 0 while ``core_rst_n`` is low, then bits 4 and 5 follow the halves
     - bit 0 port A running, bit 1 port B running, bit 2 port A receiving,
       bit 3 port B receiving, bit 4 half A in reset, bit 5 half B in reset,
       bit 6 link started, bit 7 sampled ``X20``. A port is receiving while it
       is running and framed on flits, from the first flit after a null until
       its read side goes back to the hunt. That happens on a half reset, a
       framing mismatch, a misalignment of the halves' marks or stamps, a
       flush of both halves (a lone mark that waits too long, or a half that
       fills while it waits) and a failed check of a held x20 flit, whose
       repair then runs with the bit low.
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``CRD_CLASS``, bit 1 ``CRD_OVF``, bit 2 ``ALIGN``
   * - 0x020, 0x024
     - ``FAIL_A``, ``FAIL_B``
     - RW
     - 0
     - flits dropped for a failed check
   * - 0x028, 0x02C
     - ``CORR_A``, ``CORR_B``
     - RW
     - 0
     - passing flits in which the FEC corrected at least one byte
   * - 0x030, 0x034
     - ``REPLAY_A``, ``REPLAY_B``
     - RW
     - 0
     - replay requests raised, repeats included
   * - 0x038, 0x03C
     - ``DUP_A``, ``DUP_B``
     - RW
     - 0
     - passing flits dropped as duplicates

``CTRL`` and ``REPLAY_TIMEOUT`` are reset by ``cfg_rst_n``. ``STATUS``,
``ERROR`` and the counters live on ``core_clk`` and are reset by
``core_rst_n``. The counters are 32 bits and wrap. A write to a counter loads
the written bytes. ``STATUS`` bit 6 ``link started`` rises when the core first
sees ``CTRL.START`` high after its reset, and ``STATUS`` bit 7 then holds the
``X20`` value sampled.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read of one register accepted in one cycle
     - the read returns the value from before the write
   * - software write to a counter in the cycle of a hardware increment
     - the written value wins, and that increment is lost
   * - software write of 1 to an ``ERROR`` bit in the cycle it is set again
     - the bit stays set
   * - a credit return and a take on one counter in one cycle
     - the counter becomes its value plus the return minus the count taken
   * - two returns on one counter in one cycle
     - the counter gains two
   * - a drain commit and a bypass wanting the bus in one cycle
     - the drain of the port in stage K goes first, and that flit parks at
       ``E`` and drains next; the order on the bus is the sequence order
   * - the drains of both ports wanting the bus in one cycle
     - one goes, the order between them is free
   * - a window write (park) and a drain read of one SRAM bank in one cycle
     - the read goes first and the write follows in the next cycle
   * - a drain read of an entry in any cycle after its park
     - returns the parked flit
   * - a failed flit while a replay request is outstanding or the drain is
       active
     - counted, and requested when the drain stops at the hole
   * - an AXI transfer offered while ``cfg_rst_n`` is low, or in the first
       ``cfg_clk`` cycle after its synchronized release
     - not accepted (ready low); accepted from the next cycle
   * - an AXI transfer to ``STATUS``, ``ERROR`` or a counter whose handshake
       falls while ``core_rst_n`` is low, or on one of the first three
       ``core_clk`` edges after it rises (the reset synchronizer and one
       cycle)
     - accepted and answered SLVERR, and the register is not changed; a
       transfer to ``ID``, ``CTRL`` or ``REPLAY_TIMEOUT`` is answered as usual
   * - ``pl_crd_valid`` while ``core_rst_n`` is low
     - ignored
   * - a credit return in the first core cycle after the synchronized release
       of ``core_rst_n``
     - counted
   * - PHY beats while a half is in reset, and after it until the first
       valid-low beat
     - discarded
   * - a flit whose first beat arrives in the first forwarded-clock cycle
       after the half's synchronized release
     - discarded (no null seen yet); the first flit after the next null is
       received
