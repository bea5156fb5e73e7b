Sangamon-ILKN interface
=======================

This document specifies what you see at the ports and registers of
``ilkn_bridge``, fully enough to verify the block from. Terms such as block,
segment, burst, credit and calendar are those of the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of every domain, active low
   * - ``s_tx_tvalid``, ``s_tx_tready``
     - in, out
     - 1, 1
     - core
     - transmit ingress handshake
   * - ``s_tx_tdata``
     - in
     - 128
     - core
     - beat data, byte 0 in bits 7:0
   * - ``s_tx_tkeep``
     - in
     - 16
     - core
     - valid bytes, all ones but on a ``tlast`` beat, contiguous from bit 0
   * - ``s_tx_tlast``
     - in
     - 1
     - core
     - last beat of a packet
   * - ``s_tx_tdest``
     - in
     - ``CHANNEL_BITS``
     - core
     - channel; ``CHANNELS-1`` is the configuration channel
   * - ``tx_credit_valid``, ``tx_credit_channel``
     - out
     - 1, ``CHANNEL_BITS``
     - core
     - one transmit credit for the channel per cycle in which valid is high
   * - ``m_rx_tvalid``, ``m_rx_tready``
     - out, in
     - 1, 1
     - core
     - receive egress handshake
   * - ``m_rx_tdata``, ``m_rx_tkeep``, ``m_rx_tlast``, ``m_rx_tdest``
     - out
     - 128, 16, 1, ``CHANNEL_BITS``
     - core
     - as on the ingress stream
   * - ``m_rx_tuser``
     - out
     - 1
     - core
     - high on the last beat of a packet that is in error
   * - ``rx_credit_valid``, ``rx_credit_channel``
     - in
     - 1, ``CHANNEL_BITS``
     - core
     - one receive credit for the channel per cycle in which valid is high
   * - ``link_up``
     - out
     - 1
     - core
     - all eight receive lanes aligned
   * - ``link_error``
     - out
     - 1
     - core
     - any flag of the ERROR register is set
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - 
     - scan clock (5 ns), test mode, scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan
     - chain inputs and outputs
   * - ``tx_lane0_data`` to ``tx_lane7_data``
     - out
     - 16 each
     - ``tx_clk_a`` (0 to 3), ``tx_clk_b`` (4 to 7)
     - transmit lanes, bit 0 first in time
   * - ``tx_clk_a``, ``tx_clk_b``
     - out
     - 1 each
     - 
     - forwarded clocks, ``core_clk`` inverted; data changes within 70 ps of their falling edge
   * - ``rx_lane0_data`` to ``rx_lane7_data``
     - in
     - 16 each
     - ``rx_clk_a`` (0 to 3), ``rx_clk_b`` (4 to 7)
     - receive lanes, valid from 180 ps before to 180 ps after the rising edge
   * - ``rx_clk_a``, ``rx_clk_b``
     - in
     - 1 each
     - 
     - forwarded clocks of the far die, 889 ps nominal, any phase
   * - ``rx_rst_a_n``, ``rx_rst_b_n``
     - in
     - 1 each
     - async
     - resets of the receive groups, from the PHY, active low

Transmit ingress
----------------

A beat is taken in a cycle in which ``s_tx_tvalid`` and ``s_tx_tready`` are
both high. The fabric must hold a credit of the beat's channel before it
starts a segment, and spends it on the segment's first beat. A segment ends
at ``s_tx_tlast`` or at its sixteenth beat, whichever is first. While a
segment is open, the fabric sends only beats of that channel. It may change
channel after ``tlast`` or after sixteen beats. ``s_tx_tready`` may fall in
any cycle and does not wait for the end of a segment.

Transmit credits
----------------

``tx_credit_valid`` carries at most one credit per cycle. After reset the
bridge issues one credit to every data channel, from channel 0 upward, then
four to the configuration channel. After that, pulses come from three
sources, in this order of priority.

.. list-table::
   :header-rows: 1

   * - Source
     - When
   * - a grant of a data channel's block
     - exactly 2 cycles after the grant, if the channel had no committed
       credit at the grant (none held by the fabric, waiting for the port or
       being returned); otherwise the credit returns to the shared pool and no
       pulse follows
   * - a top-up from the shared pool
     - after the fabric starts a segment on a channel that has not borrowed,
       while the pool has a unit; at the earliest in the fourth cycle after
       the segment's first beat is taken, later while that beat waits in the
       ingress buffer; then in the first cycle with no grant return, lowest
       waiting channel first
   * - a configuration command
     - once the command has executed and its response is buffered, in a
       cycle that no grant return or top-up takes

The fabric holds at most two credits of a data channel and four of the
configuration channel. When a grant return and a top-up fall on one cycle,
the top-up waits.

Receive egress
--------------

A beat is passed in a cycle in which ``m_rx_tvalid`` and ``m_rx_tready`` are
both high. Once ``m_rx_tvalid`` is high, the beat and its sidebands stay
unchanged until it is taken. The bridge sends a block (up to 16 beats of one
packet) only while it holds a receive credit of its channel, and spends the
credit on the block's first beat. It changes channel only after a block. Each
packet ends with one beat with ``m_rx_tlast`` high. When a packet ends in
error, that beat has ``m_rx_tuser`` high, and it may be a beat of zero bytes
(``m_rx_tkeep`` zero). The configuration responses come out as one-beat
packets on channel ``CHANNELS-1``.

Receive credits
---------------

The fabric gives the bridge credits on ``rx_credit_valid`` and
``rx_credit_channel``. The bridge starts with none after reset and holds at
most 15 per channel. A pulse that would take a channel above 15 is ignored.
Pulses in reset are ignored. ``rst_n`` is released internally at the second
rising edge of ``core_clk`` after it rises. A receive credit pulse at that
edge or before it is ignored. From the third rising edge the ports take
transfers and receive credit pulses count.

Configuration commands
----------------------

Every beat on channel ``CHANNELS-1`` of the ingress stream is one command.
``tlast`` and ``tkeep`` are ignored on this channel. Each command uses one of
the configuration channel's four credits and gives one response.

.. list-table::
   :header-rows: 1

   * - Bits
     - Command
     - Response
   * - 7:0
     - opcode: ``01`` read, ``02`` write
     - opcode of the command
   * - 15:8
     - register address
     - register address of the command
   * - 31:16
     - tag, any value
     - tag of the command
   * - 63:32
     - write data
     - register value after the command, 0 in an error response
   * - 64
     - 0
     - 1 if the opcode or address was not valid; nothing was changed
   * - 127:65
     - 0
     - 0

Commands execute in order, one per cycle at most, and their responses leave in
the same order. A response beat has ``m_rx_tkeep`` all ones, ``m_rx_tlast``
high, ``m_rx_tuser`` low and ``m_rx_tdest`` equal to ``CHANNELS-1``. A write
to a read-only register does nothing and is not an error. A register write and
a data burst never share a resource, so their order does not matter, but a
write to CONTROL restarts the lanes, which the link sees as an alignment loss.
Bursts granted before the write that have not reached the far die are lost,
and the far die closes their open packets, so write CONTROL while the transmit
stream is idle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``00``
     - ID
     - read
     - ``494C_4B01``
     - identification and version
   * - ``01``
     - CONTROL
     - read, write
     - ``0000_0800``
     - bits 11:0 metaframe length in blocks (64 to 4,095; a smaller value
       reads back as 64); a write restarts both lane layers
   * - ``02``
     - RX_RESERVE
     - read, write
     - ``0000_0049``
     - bits 6:0 receive reserve in blocks (73)
   * - ``03``
     - XOFF_THRESHOLD
     - read, write
     - ``0000_0004``
     - bits 4:0 queued blocks at which a channel is sent XOFF (1 to 31; 0
       reads back as 1)
   * - ``04``
     - STATUS
     - read
     - 
     - bit 0 ``link_up``, bits 15:8 word lock per lane, bits 23:16 frame lock
       per lane
   * - ``05``
     - ERROR
     - read, write 1 to clear
     - 0
     - bit 0 CRC24 error, bit 1 CRC32 error, bit 2 alignment loss, bit 3
       receive overflow, bit 4 discarded burst
   * - ``06``
     - CRC24_COUNT
     - read, write clears
     - 0
     - bits 15:0 CRC24 errors, saturating
   * - ``07``
     - CRC32_COUNT
     - read, write clears
     - 0
     - bits 15:0 CRC32 errors on any lane, saturating
   * - ``08``
     - DISCARD_COUNT
     - read, write clears
     - 0
     - bits 15:0 discarded bursts, saturating
   * - ``09``
     - FREE
     - read
     - 
     - bits 7:0 free receive blocks, bits 15:8 free transmit blocks

``link_error`` is high while any ERROR flag is set. ERROR bit 2 is set on
every fall of ``link_up``, and not by the first alignment after reset.

Integration notes
-----------------

* ``rst_n`` resets the bridge and both its credit states. The fabric must
  clear its own transmit and receive credit state when it asserts ``rst_n``.
* Each PHY crossing, from this block's pins to the far die's pins and back,
  may take at most 8 core cycles. The receive reserve is derived from that
  figure. A longer PHY needs a larger RX_RESERVE.
* The receive reserve also assumes a far die built like this block. It stops
  granting within 20 cycles of decoding the stop bit, holds at most four
  blocks in its burst former, and takes at most 30 cycles from its burst
  former to its pins. A far die with more of any of these needs a larger
  RX_RESERVE.
* The PHY keeps ``rx_rst_a_n`` or ``rx_rst_b_n`` low while its group's
  clock is not running, and for at least 4 clock cycles once it runs.
* With ``CHANNELS`` above 64 the channel tag is 7 bits wide on both streams.
