Sangamon-ILKN specification
===========================

Sangamon-ILKN is an Interlaken-style bridge between the chiplet fabric and one
die-to-die PHY. It takes 128-bit AXI4-Stream packets tagged with a channel,
queues them per channel in SRAM banks, and sends them as bursts over eight
16-bit source-synchronous lanes. The receive path mirrors it: it captures the
lanes, aligns them, checks the bursts and reassembles them per channel before
the fabric takes them. The block is one flat level, ``ilkn_bridge``, built in
ASAP7 for an 889 ps core clock.

This document is the specification from which the RTL, the reference model
and the testbench are written. The ports and registers are specified in the
interface specification. Figures that rest on the typical-only SRAM models
are estimates.

Parameters
----------

``CHANNELS`` sets the number of channels and is 48, set in the package
``ilkn_pkg``. It may lie between 48 and 96. The plan started at 64; the first
synthesis gave 127,133 cells at 64 channels and 116,638 at 48, so 48 comes
nearest the planned size (see Size). Channel ``CHANNELS-1`` is the configuration channel, so ``CHANNELS-1``
data channels cross the link. The channel tag on both fabric streams is
``CHANNEL_BITS = $clog2(CHANNELS)`` wide, which is 6 bits for 33 to 64
channels and 7 bits above 64.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CHANNELS``
     - 48
     - channels, including the configuration channel
   * - ``PAGES``
     - 3
     - calendar pages of 16 channels, ``ceil(CHANNELS/16)``
   * - ``BLOCKS``
     - 128
     - blocks per direction, each of 16 beats
   * - ``LANES``
     - 8
     - PHY lanes, 16 bits each, in groups a (lanes 0 to 3) and b (4 to 7)
   * - ``FAST_HOLD``
     - 64 cycles
     - shortest time that a fast XOFF holds its channel off
   * - ``GRANT_TO_CREDIT``
     - 2 cycles
     - from a grant to the credit that it returns to its channel

Link format
-----------

Words and blocks
~~~~~~~~~~~~~~~~

The link carries 64-bit words. Each word is sent on one lane as a 67-bit
block. Bits 63:0 hold the word, bits 65:64 the header and bit 66 the
inversion flag. A header of ``01`` marks a data word and ``10`` a control
word. The other two header values never occur on a good lane and count as
header errors.

The transmitter inverts bits 63:0 when that keeps the running disparity of
the lane small, and sets bit 66 when it does. It keeps a running disparity per
lane (ones minus zeros of the 67-bit blocks sent so far, saturated at plus and
minus 127). A block is inverted when the disparity of its bits 63:0 and the
running disparity are both non-zero and of the same sign. The receiver
inverts bits 63:0 back whenever bit 66 is set and does not check the
disparity.

Each lane sends its 67-bit blocks least significant bit first as a continuous
bit stream, 16 bits per core cycle. Bit 0 of a lane's 16-bit data is the
earliest bit. In 67 core cycles each lane sends exactly 16 blocks.

Striping
~~~~~~~~

The word stream is striped over the lanes. Word ``k`` of the stream goes to
lane ``k mod 8``. All eight lanes start a block in the same core cycle, so a
row of eight words leaves together. Framing words take the same row position
on all lanes and carry no stream words. When fewer than eight stream words are
waiting as a row falls due, every lane sends a skip word in that row instead,
and the receiver drops framing rows wherever they stand.

Metaframes
~~~~~~~~~~

Each lane repeats a metaframe of ``METAFRAME_LENGTH`` blocks, 2,048 after
reset and set by the CONTROL register (64 to 4,095). A metaframe starts with
a sync word, followed by a skip word, the stream rows, and ends with the
diagnostic word. All three framing words have the control header.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:0
   * - sync
     - ``78F6_78F6_78F6_78F6`` (hexadecimal)
   * - skip
     - ``1E1E_1E1E_1E1E_1E1E``
   * - diagnostic
     - bits 63:56 ``64``, bits 55:32 zero, bits 31:0 the lane's CRC32

The diagnostic word carries the CRC32 (polynomial ``1EDC6F41``, initial value
all ones, no final inversion, bits taken from bit 63 down to bit 0 of each
word) over bits 63:0 of every block of the previous metaframe of that lane,
taken before inversion, from its sync word to the word before the diagnostic
word. The first diagnostic word after a restart carries all ones, and the
receiver does not check it. A diagnostic word that a lane has already formed
when the restart comes keeps its CRC32, and the next one carries all ones. A
restart leaves the running CRC32 alone, so when a CONTROL write keeps the
framing in place, the word after the all-ones word carries the CRC32 of the
metaframe that the all-ones word ends. A far die that stays locked through
such a write counts the all-ones word as one CRC32 error.

Control words
~~~~~~~~~~~~~

A stream control word has bit 63 set. The framing words have bit 63 clear.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - control
     - 1 for a burst or idle control word
   * - 62
     - burst
     - a burst of the channel below follows this word
   * - 61
     - SOP
     - the following burst starts a packet
   * - 60
     - EOP
     - the preceding burst ended its packet
   * - 59:56
     - bytes
     - valid bytes in the last beat of the preceding burst, 0 meaning 16; only with EOP
   * - 55
     - reserved
     - sent as 0, ignored
   * - 54
     - stop
     - every channel is off while this bit is set
   * - 53:51
     - page
     - calendar page index, 0 to ``PAGES-1``
   * - 50:35
     - XON
     - one bit per channel of the page, 1 for XON; bit 35 is channel ``16*page``
   * - 34:31
     - reserved
     - sent as 0, ignored
   * - 30:24
     - channel
     - channel of the following burst; only with burst
   * - 23:0
     - CRC24
     - see below

The CRC24 (polynomial ``328B63``, initial value all ones, no final inversion,
bits from bit 63 down to bit 0) covers every word after the previous stream
control word, data and fill words alike, and the control word itself with its
CRC24 field taken as zero. Framing words are not covered. A control word
with a good CRC24 is called checked.

Bursts
~~~~~~

A burst is the data of one block: 1 to 16 beats of one packet, each beat sent
as two data words, bits 63:0 of the beat first. A burst follows a control word
with the burst bit set, and the next stream control word closes it. A burst
that does not end its packet has exactly 16 beats.

Two stream control words are at least four words apart, start to start, so
the receiver sees at most one control word in any two cycles. The gap after a
one-beat burst is filled with one fill word, a data word of zeros, and when
there is no burst to send, the transmitter sends an idle control word (burst
bit clear) followed by three fill words. The receiver discards fill words.
Within a burst the receiver pairs data words into beats in order; an odd word
left before the closing control word is a fill word.

Calendar
~~~~~~~~

Every stream control word, idle ones included, carries one calendar page and
the stop bit. The transmitter keeps a changed flag per page, set when any XON
bit of that page changes and cleared when the page is sent. Control words take
turns. The even ones send the page that a rotation pointer names and advance
that pointer, whatever the odd ones send. The odd ones send the next changed
page in round-robin order after the last changed page sent, or the rotation
page when no page has changed, without advancing the pointer. The rotation
needs its own pointer: rotating from the last page sent would starve a page
while another page changes before every word. A change is therefore sent
within ``2 * PAGES`` control words, and every page within ``2 * PAGES``
control words whatever changes.

The stop bit is set while the free receive blocks number no more than the
receive reserve, and while the receive lanes are not aligned: from reset,
after any alignment loss, and after either receive group's reset, until all
eight lanes are aligned again. The far die is thereby held off until this
side can take its bursts.

Transmit path
-------------

Ingress and blocks
~~~~~~~~~~~~~~~~~~

``tx_ingress`` accepts beats when ``s_tx_tready`` is high. Beats of one
channel form segments: a segment ends at ``tlast`` or at its sixteenth beat. A
segment fills one block. The fabric needs one transmit credit for every
segment that it starts (see Credits), and the bridge expects a segment's beats
contiguous: a beat for another channel before ``tlast`` or the sixteenth beat
closes the open segment. The fabric must not do this. The bridge then sends
the beats so far as a burst without EOP, which the far die discards, and
carries on. ``tkeep`` must be all ones on every beat but a ``tlast`` beat, on
which it must be contiguous from bit 0.

Beat ``b`` of block ``k`` is stored in bank ``b mod 8`` at address
``2k + (b div 8)``. A burst therefore sweeps all eight banks.

Beats on the configuration channel do not enter a block: each one is a
configuration command for ``cfg_regs`` (see Configuration).

Transmit queue
~~~~~~~~~~~~~~

``tx_queue`` holds the free list of the 128 blocks and a queue of blocks per
data channel. Each channel has head, next-head and tail registers, the
descriptors of its head and next-head blocks, and a count. The link RAM holds
one 64-bit entry per block. The entry of block ``t`` holds the number of the
block queued after ``t`` (bits 6:0) and that block's descriptor (bits 17:7:
beats 5 bits, SOP, EOP, last-beat bytes 4 bits). The remaining bits are zero.

Each channel takes one merged update per cycle. An enqueue onto an empty queue
writes head. Onto a queue of one it writes next-head. Onto a longer queue it
writes the link entry of the tail. A dequeue moves next-head to head and
refills next-head from the link entry of the old next-head when three or more
blocks were queued. An enqueue and a dequeue on one channel in one cycle are
merged: with one block queued the new block becomes head directly, and with
two queued it becomes next-head directly. The refill decision counts an
enqueue in the same cycle. A link RAM write to the entry that a refill reads
in the same cycle is forwarded to the refill, and this forwarding is the same
mechanism as the direct next-head write above. The refill read takes one
cycle, which is safe because no grant follows in the next cycle.

Because a data channel holds at most two units, a transmit queue holds at most
two blocks, so the transmit link RAM is written and read only if the credit
rules are broken. The receive queues, which have no such limit, use theirs.
The transmit link RAM and its refill logic are kept so that both queue
managers stay one design, and the mutant check cannot reach them.

Scheduler
~~~~~~~~~

``tx_sched`` grants one block at a time to a data channel that has a block
queued, is XON in the received calendar, and for which the burst former has
room. It uses round robin starting after the last channel granted. The grant
is a two-cycle loop. In the first cycle eligibility and the round robin form a
registered grant. In the second the queue updates head, next-head and count
and the burst former issues the first bank read. A channel is never granted
in two consecutive cycles, and no grant is issued in the cycle after a grant.
The burst former has room while fewer than four blocks lie between grant and
release, the registered grant included. This matches the four blocks that the
credit pool leaves for bursts in flight.

Burst former
~~~~~~~~~~~~

``tx_burst`` reads a granted block from the banks, one beat per cycle, builds
the control word that opens the burst, and packs words two per cycle into the
striping layer. The control word that follows a burst carries its EOP and byte
count. When the burst former has no burst to send, it sends idle control
words with fill words as above. The block is returned to the free list when
its last beat has been read. On the transmit side a bank read wins over a
write in the same bank, and the write waits one cycle in a holding register.

Lanes
~~~~~

``tx_stripe`` keeps the eight lanes in step. It counts the metaframe and the
gearbox phase, gives every lane a word in the same cycle, and tells the lanes
when to send a framing word instead. Each ``tx_lane`` encodes its word as a
67-bit block, keeps its CRC32, and shifts the blocks out 16 bits per cycle
through output registers at the pins. The transmitted clock of each group is
``core_clk`` inverted, so the lane data changes near the falling edge of
``tx_clk_a`` or ``tx_clk_b`` at the pins.

Receive path
------------

Capture and crossing
~~~~~~~~~~~~~~~~~~~~

``rx_capture`` samples each lane on the rising edge of its group's rx clock,
packs two 16-bit words into a 32-bit entry and writes an 8-entry FIFO with
Gray-coded pointers. ``rx_lane`` reads the FIFO in the core clock domain
through two-stage synchronizers. The FIFO is not an elastic buffer with
insertion or deletion: the core side reads an entry whenever one is present,
and the rest of the receive path runs on valid strobes, so a small frequency
offset between the far die and this one only changes how often words arrive.

Both sides of each FIFO stay idle with empty pointers until each side has seen
the other side's reset release through a synchronizer. When either side enters
reset, the other side sees it within three of its own cycles and empties its
pointers too. A reset of one side alone therefore never leaves a stale
pointer.

Lane lock
~~~~~~~~~

``rx_lane`` turns the 32-bit entries into 67-bit blocks. It finds the block
boundary from the sync word. While a lane is not word-locked, it compares the
67 bits that start at every bit offset with the sync block, in both polarities:
the sync word with the control header and bit 66 clear, or the inverted sync
word with the control header and bit 66 set. At the first match the lane takes
that boundary and is word-locked, and the sync word goes on as the lane's first
word. A word-locked lane loses word lock when 16 blocks of a window of 64 have
invalid headers, with windows following each other from the lock.

Headers alone cannot find the boundary, because the link is not scrambled.
While the link is down the far die sends only framing words, idle control
words and fill words. The idle control words repeat one of three values, one
for each calendar page, and their fixed fields show a valid header at several
false offsets. Counting an offset as the bits by which a receiver's boundary
lies after the true one, the reference model finds such offsets at -30, -11,
-10, -2, 7, 15 and 18 bits on lanes 0 and 4, which carry the idle control
words, and at +2 bits on the other lanes, which carry fill words. The bench's
bring-up sweep found two more on lanes 0 and 4 of release 1.1, at 9 and 22
bits, where the calendar pages that the design sends while the link is down
differ from the model's. Release 1.1 searched by headers, one bit at a time
in one direction, and each false offset on the way held the lane for five
metaframes, so that bring-up took up to 49 metaframes in that sweep. The sync block cannot appear at a false
offset of the idle stream, and in data it needs a 67-bit match, which frame
lock then rejects unless it repeats at the metaframe spacing.

The search looks at the 32 offsets that each new entry completes. It starts
once the lane has read three entries, so that every bit it compares has been
received. The sync word repeats one 16-bit quarter four times, so each offset
joins four quarter matches, the header and bit 66. A window's upper 48
quarters are the next window's lower 48, so the lane keeps those 96 matches
of both polarities in flops and compares only the 32 new quarters of each
window.

The search costs about 850 cells a lane. A synthesis of one lane alone gave
4,348 cells against 3,499 in release 1.1, and one that compared all 80
quarters of a window 4,804. The whole block synthesized to 124,474 cells and
39,865.9 um2 with the macros, against 116,396 and 39,006.8 um2 (run
``sync-lock-first``). The comparators see every entry, locked or not, so
they add switching power in traffic as well. The closing run's power check
gives that figure.

A word-locked lane is frame-locked after four sync words in a row at the
metaframe spacing, the one that gave word lock being the first. It loses
frame lock after four missed sync words in a row, or with word lock, and then
keeps word lock and waits for the next sync word at its boundary. A lane that
misses a sync word before it is frame-locked drops word lock and searches
again. A word-locked lane that has not reached frame lock within five
metaframes of its word lock or of its last loss of frame lock also drops word
lock, which ends a word lock kept through a frame lock loss at a boundary that
has since moved.

A lane therefore reaches frame lock at the fourth sync word after its search
starts. Counted from the first block boundary at its pins after the later
release of ``rst_n`` and its group's reset, that is within
``4 * METAFRAME_LENGTH + 8`` blocks. The 8 blocks cover the start of the
crossing FIFO, the three entries before the search and a sync word that
begins before the search and is missed. The link comes up at the next sync
row after the last lane's frame lock, within ``5 * METAFRAME_LENGTH + 16``
blocks of the last lane's first block boundary, which adds one metaframe and
the lane skew. At the default 2,048 blocks these bounds are 4.004 and 5.008
metaframes against targets of 6 and 7. The testbench guide, section Runs,
names the bring-up run and the bring-up sweep that check them.

The lane checks the CRC32 of each diagnostic word against
its own CRC32 of the previous metaframe and reports a mismatch as a CRC32
error, from the diagnostic word that ends the metaframe after the one that the
frame-locking sync word starts. A CRC32 error is a diagnostic and does not
drop lock. The lane takes the block before each sync position as the
diagnostic word, whatever it holds.

Each lane passes every word on with its kind: data, stream control, sync,
skip (any other framing word with bit 63 clear) or diagnostic. A block with an
invalid header on a locked lane is passed on as data, so the CRC24 check
catches it.

Fast XOFF
~~~~~~~~~

A frame-locked lane that decodes a stream control word passes its page and
the channels that are XOFF in it, and its stop bit, to the calendar in the
next cycle, before deskew and before the CRC24 check. See Flow control.

Alignment
~~~~~~~~~

``rx_align`` holds a deskew FIFO of four words per lane. Once every lane is
frame-locked each lane's FIFO starts at its next sync word, and from then
``rx_align`` takes one word from every lane in the same cycle. The lanes may
be skewed by up to two words (134 bit times, about 9 core cycles), which
covers die-to-die lane skew many times over. If a FIFO fills because the
lanes started on different metaframes, all are emptied and start again. It
drops every row that holds a framing word and hands the stream on in lane
order, two words per cycle.

The link is aligned (``link_up`` high) while all eight lanes stay
frame-locked, the sync words stand in the same row on every lane, and no
deskew FIFO overflows. Any lane's loss of word or frame lock, either group's reset, a
deskew FIFO overflow or a row in which the lanes disagree on sync drops the
alignment of all eight lanes and lowers ``link_up``. Because every burst is
striped over all eight lanes, no burst can be received while any lane is out.

Burst check
~~~~~~~~~~~

``rx_burst`` checks the CRC24 at every stream control word and reports each
control word once, with its fields and its check result. The first control
word after alignment cannot be checked, because the words before it were not
seen. It is reported as failing but not counted as a CRC24 error, and the
burst that it opens is discarded. Two stream control words closer than four
words apart, which only a wire error makes, may count as one CRC24 error. It
pairs the data words after a burst control word into beats. A checked control
word also updates the received calendar.

Reassembly
~~~~~~~~~~

``rx_queue`` takes a free block for every burst that a checked control word
opens, writes its beats to the receive banks at the same addresses as on the
transmit side, and links the block into its channel's queue when the closing
control word is checked. The receive queues use the same head, next-head,
tail and link RAM scheme as the transmit queues. On the receive side a bank
write wins over a read, because the link cannot stall, and the read waits one
cycle.

A burst is discarded, and its block returned, in these cases:

* its closing control word fails the CRC24 check;
* the opening control word failed the CRC24 check, so its owner is unknown (a
  failed control word opens a burst only if its burst bit is set as
  received);
* it arrives for a channel that is discarding until its next SOP;
* it has SOP clear for a channel with no open packet;
* it has more than 16 beats, or fewer than 16 without EOP (the open packet is
  then closed with an error, and the channel discards until its next SOP);
* no free block is left (an overflow, which the receive reserve prevents
  while the far die obeys the stop bit). The open packet of the channel is
  then closed with an error, and the channel discards until its next SOP.

A burst with SOP set for a channel whose packet is still open is kept: the
open packet is closed with an error first, and the new packet starts. A CRC24
failure or an alignment loss closes every packet that is open at that moment.
A packet is open from its first kept burst, so one with no kept burst gets no
close beat. Each such channel gets an error-marked last beat on the receive
stream, and discards its bursts until its next SOP. The close is made by
``rx_egress``: once the channel's queued blocks of the broken packet have been
sent, it sends one beat with ``m_rx_tlast`` and ``m_rx_tuser`` high,
``m_rx_tkeep`` zero and ``m_rx_tdata`` zero. A close is always such a separate
beat, and it uses one receive credit like any block. An SOP block that would
start while its channel's packet is still open at the egress is preceded by a
close in the same way.

Egress
~~~~~~

``rx_egress`` serves channels round robin among those with a queued block and
a receive credit, and the configuration responses as channel ``CHANNELS-1``.
It sends a block's beats in order without interleaving another channel, and
it may change channel after every block. It sets ``m_rx_tlast`` on the last
beat of a block with EOP and ``m_rx_tkeep`` from the block's byte count on
that beat. Every other beat has ``m_rx_tkeep`` all ones. ``m_rx_tuser`` is
high only on an error-marked last beat.

Credits
-------

Transmit credits
~~~~~~~~~~~~~~~~

A credit admits one segment. The fabric starts at zero credits. After reset
the bridge issues one credit to every data channel on ``tx_credit_*``, one
per cycle from channel 0 upward, and four credits to the configuration
channel.

Every data channel always owns one unit and may borrow one more from a
shared pool. A unit is a credit held by the fabric or a block that the
channel has queued. The pool starts with ``BLOCKS - (CHANNELS-1) - 4``
units, leaving four blocks for bursts between grant and release.

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
   * - the fabric starts a segment on channel c
     - if c has not borrowed and the pool is not empty, c borrows a unit and
       the bridge issues it a credit (a top-up)
   * - a block of channel c is granted
     - if c has no committed credit, the unit goes back to c as a credit,
       ``GRANT_TO_CREDIT`` cycles after the grant; otherwise it goes back to
       the pool and c's borrow ends, with no pulse

A committed credit is one held by the fabric, one waiting for the port, or
one in the two-cycle return pipeline. Counting only the credits already at
the fabric would let a channel end idle with two credits and a borrowed unit
that never returns to the pool. So a channel holds at most two credits, a channel running alone keeps two
units in its loop and runs at full rate, and an idle channel settles at one
credit with nothing borrowed. A grant-return credit always takes the port in
its cycle. Top-ups and the initial credits take the free cycles, lowest
channel first, and configuration credits take the cycles that top-ups leave.
A top-up leaves no earlier than the fourth cycle after its segment's first
beat is taken.

Configuration credits
~~~~~~~~~~~~~~~~~~~~~

The configuration channel has four credits of its own, outside the pool. A
credit admits one command beat. ``cfg_regs`` returns a credit once the command
has executed and its response is buffered.

The configuration channel's XON bit is always sent as 0, since no burst is
ever sent on it.

Receive credits
~~~~~~~~~~~~~~~

The fabric grants the receive stream credits on ``rx_credit_*``, one credit
per pulse, per channel, configuration channel included. The bridge starts at
zero after reset and sends a block, a close beat or a configuration response
on a channel only while it holds a credit of that channel. It counts up to 15
credits per channel and ignores more.

Flow control
------------

Received calendar
~~~~~~~~~~~~~~~~~

``tx_calendar`` keeps the far die's XON state for every data channel, which
the scheduler reads. Three sources act on it.

* A checked control word writes its page into the checked state, and its stop
  bit into the checked stop.
* A fast XOFF from a lane sets a hold on each channel that its page turns off,
  or on every channel with the stop bit. A hold lasts from ``FAST_HOLD`` to
  ``2 * FAST_HOLD`` cycles. It is kept as two sets of hold bits that are
  cleared alternately every ``FAST_HOLD`` cycles.
* Reset and alignment loss set the checked state to all XOFF and clear the
  seen flag of every page. The checked state counts only once every page has
  been seen in a checked control word since then.

A channel is XON when its checked bit is XON, no hold is set on it, the
checked stop is clear and every page has been seen.

A fast XOFF acts on a word whose CRC24 has not yet been checked, since an XOFF
only delays traffic. XON always waits for the checked path. ``FAST_HOLD``
exceeds the longest time from a lane's fast path to the checked path for the
same word (deskew of up to two words, about 9 cycles, the alignment
pipeline of about 16 cycles and the check pipeline), so a hold always outlasts its own word's checked page. A
checked XON that is newer than the XOFF is applied once the hold expires,
whatever the two words' positions in the metaframe. A corrupted XOFF delays
its channel by at most ``2 * FAST_HOLD`` cycles.

XOFF latency
~~~~~~~~~~~~

An XOFF in a received control word blocks its channel's next grant within 20
core cycles of the capture of the control word's last 16 bits. The budget,
in core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pack two words, write the FIFO entry
     - 2
   * - wire to the first synchronizer stage, two stages, phase
     - 4
   * - FIFO read, gearbox to a block
     - 2
   * - header decode, control word detect, XOFF extract on the lane
     - 1
   * - merge eight lanes into the hold bits
     - 1
   * - transport to the scheduler
     - 1
   * - eligibility register
     - 1
   * - grant already under way
     - 2
   * - total, against 20
     - 14

The testbench measures the bound at the ports: from the capture edge to the
last grant of the blocked channel, where a grant shows as its channel's
credit ``GRANT_TO_CREDIT`` cycles later. It sends 32-byte packets on the
blocked channel so that a grant falls due every two or three cycles, and it
counts only grants that return their credit to the channel.

Its ``xoff`` run sends 40 XOFF events over the eight lanes and the three
calendar pages of 48 channels, with the lanes skewed by 2 to 7 words. The
worst latency is 11 core cycles against the bound of 20. It ranges from 8 to
11 cycles with no trend by page, and lanes 3, 6 and 7 reach 11. ``make
xoff-latency`` builds the bench, runs the measurement and prints the table
below (runs ``closure-first`` and ``closure-fourth``, one seed). The four
events whose XOFF may leave on any lane read 10 cycles.

.. list-table::
   :header-rows: 1

   * - Lane
     - Page 0
     - Page 1
     - Page 2
   * - 0
     - 9
     - 10
     - 10
   * - 1
     - 9
     - 10
     - 9
   * - 2
     - 10
     - 10
     - 9
   * - 3
     - 11
     - 11
     - 11
   * - 4
     - 10
     - 10
     - 9
   * - 5
     - 9
     - 10
     - 10
   * - 6
     - 8
     - 11
     - 9
   * - 7
     - 10
     - 11
     - 9

Receive reserve
~~~~~~~~~~~~~~~

The receive link cannot stall, so the free blocks must cover every burst that
can arrive after the stop bit is raised. The round trip, in core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - our next control word (a 16-beat burst in progress)
     - 17
   * - our transmit pipeline, burst former to pins, with the striping buffer
     - 30
   * - PHY and package, this die to the far die
     - 8
   * - the far die's XOFF bound
     - 20
   * - the far die's transmit pipeline, burst former to pins
     - 30
   * - PHY and package, far die to this die
     - 8
   * - our receive pipeline, pins to a block, with two words of lane skew
     - 30
   * - total
     - 143

Each PHY crossing is taken as at most 8 core cycles. The PHY owner must keep
within this figure, and the interface specification states it. The fastest
stream of blocks comes from packets of 16 bytes or less. Each is a one-beat
burst of four words (control word, two data words and one fill word), 268
bits at 128 bits a cycle, so a block arrives every 2.1 cycles and 143 cycles
bring at most 69 blocks. The far die's burst former holds up to four blocks
between grant and release when it stops granting, and those follow, so at
most 73 blocks arrive after the stop bit is raised.

The receive reserve is 73 blocks after reset and can be raised or lowered by
the RX_RESERVE register. The stop bit is raised when the free count falls to
the reserve. The figure assumes a far die built like this block, with an XOFF
bound of 20 cycles, a burst former of four blocks and a transmit pipeline of
30 cycles. A far die with more of any of these needs a larger RX_RESERVE.

Per-channel thresholds act above the reserve. A data channel is XOFF in the
calendar that this side sends when it has ``XOFF_THRESHOLD`` or more blocks
queued (4 after reset), and XON otherwise. A block counts as queued until the
egress takes it, with up to two other blocks, closes or responses still ahead
of it.

Throughput
~~~~~~~~~~

The lanes carry 128 raw bits a cycle. 64/67 framing leaves 95.5%, the three
framing words per 2,048-word metaframe 99.85% of that, and one control word
per 16-beat burst 97.0%, so the link carries a beat on 92.5% of cycles
against the 90% target. Bank conflicts and scheduler bubbles must stay under
2.5 points. The testbench measures both directions over a steady window of
256-byte packets.

Resets
------

``rst_n`` is asserted asynchronously and released synchronously in every
domain. ``rx_rst_a_n`` and ``rx_rst_b_n`` come from the PHY and reset only
their group's capture logic. In shift mode ``test_mode`` forces every internal
reset inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 4 cycles of ``core_clk`` with both rx clocks running
     - resets every domain, drops ``s_tx_tready``, ``m_rx_tvalid`` and
       ``tx_credit_valid`` at once, clears all credits (the fabric must clear
       its own credit state with it), empties every queue; ``link_up`` is low
       from the first rising edge of ``core_clk`` after ``rst_n`` falls
   * - ``rx_rst_a_n``
     - 4 cycles of ``rx_clk_a``
     - resets lanes 0 to 3 capture and FIFO write side; the FIFO read sides
       follow; the link loses alignment
   * - ``rx_rst_b_n``
     - 4 cycles of ``rx_clk_b``
     - the same for lanes 4 to 7

The minimum lengths cover the reset synchronizers (two stages) with a cycle to
spare. The crossing FIFOs need no extra length, since each side holds until it
has seen the other side's release.

A group reset or any other alignment loss lowers ``link_up``, closes every
open receive packet with an error-marked last beat, sets the received calendar
to all XOFF until a full round of checked pages has arrived, and sets the
stop bit in every control word that this side sends until all eight lanes are
aligned again. The transmit lanes keep running through a group reset.

No port accepts a transfer while the logic behind it is in reset:
``s_tx_tready``, ``m_rx_tvalid`` and ``tx_credit_valid`` are gated by the
asynchronously asserted reset, and ``rx_credit_valid`` is ignored. ``rst_n``
is released internally at the second rising edge of ``core_clk`` after it
rises. A receive credit pulse at that edge or before it is ignored. From the
third rising edge the ports take transfers and receive credit pulses count.

Size
----

The plan estimated 50,000 placed instances. The first synthesis of the whole
RTL (flow run ``synth``, LVT at SS, 889 ps) gave 127,133 cells at 64 channels,
of which 10,519 are buffers and 24,332 flip-flops, and 116,638 cells at 48
channels. Channels move the size by about 650 cells each, so no setting
within 48 to 96 comes near the estimate. The bulk is the lane layer: eight
transmit lanes and eight receive lanes with their own CRC32, gearbox, bit slip
and lock logic, the capture FIFOs and the deskew FIFOs, about 70,000 cells
together. The planned size is therefore corrected to about 130,000 placed
instances, the synthesized count plus scan, taps, clock tree and repair
buffers. The limits' ceiling of 100,000 planned cells admits 150,000
synthesized logic cells, so the size check still applies as locked.

Configuration
-------------

Configuration commands arrive on the transmit ingress stream on channel
``CHANNELS-1``, one command per beat, and their responses leave on the
receive egress stream on the same channel, one beat each, in command order.
The interface specification gives the command format and the registers.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Registers
   * - ``core_clk``
     - port, west edge, center of the logic band
     - 889 ps
     - func
     - all but the receive capture logic
   * - ``rx_clk_a``, ``rx_clk_b``
     - ports, east edge, centered in their lane group
     - 889 ps, asynchronous to each other and to ``core_clk``
     - func
     - capture and FIFO write side of lanes 0 to 3 (a) and 4 to 7 (b)
   * - ``tx_clk_a``, ``tx_clk_b``
     - generated from ``core_clk``, inverted, on their output ports
     - 889 ps
     - func
     - none (forwarded)
   * - ``scan_clk``
     - port, west edge
     - 5 ns
     - shift
     - every scanned register, through a clock mux at each root

Every crossing between the rx clocks and ``core_clk`` is a Gray pointer, a
FIFO word behind it, a reset release handshake or a reset input. Each gets a
maximum delay without clock latency and no hold check, in both modes. The
FIFO words' bound is no longer than the pointers' bound, so a word has
settled when its pointer is seen.

Clock trees
~~~~~~~~~~~

The clock tree stage builds the three trees from the scan mux outputs. Each
clock port has an input buffer ahead of its scan mux, and each mux drives a
buffer in front of its tree. Clock buffers are SLVT, and clock wires are
estimated on M5 during the flow.

Before the trees are built, each clock gate's registers are split by
location into groups of at most 16 registers within 40 um (half-perimeter).
The gate becomes an ``ICGx4`` at the center of its first group and keeps
that group. Every other group gets a copy of the gate at its center, an
``ICGx4`` on the gate's clock, enable and test enable nets. The 407 clock
gates become 1,457 copies, 1,321 of them on ``core_clk``, and each copy
drives its registers with no buffer between.

The tree builder then runs on the three root nets without sink clustering,
with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` in its levels and a ``BUFx16f`` at
each root. For ``core_clk`` it builds one H-tree over the clock gate copies
and one over the ungated registers, whose levels drive the copies and the
registers directly. The tree builder also puts a buffer ahead of the
register tree's root, which would delay every ungated register by one level
against the gate copies. The stage removes that buffer and moves the
register root beside the clock gate root, so that both roots hang on the end
of the trunk in the logic band.

The macros, the transmit output flops and the forwarding inverters are held
off the tree while it is built. Each macro then gets a ``BUFx12f`` of its
own at its clock pins, fed from one level above its nearest leaf buffer,
where the parent of that leaf takes its input. The macro's clock thus passes
one buffer fewer than the registers around it. Fed from the leaf's own
input, the transmit banks' clock came 71 ps after that of the ingress flops
that write them (run route-third at FF, an estimate since it rests on the
abstract macro view), which the macro's 50 ps hold could not absorb. Each
lane group's branch buffer hangs one level above its nearest leaf in the
same way.

Once the trees stand, the stage mends them at SS on the placement estimates.
Two rounds first mend every clock pin above 45 ps. A tree buffer below
``BUFx16f`` is upsized and a slow ``ICGx4`` becomes an ``ICGx5``. A
``BUFx16f`` hands its slow pins to a copy of itself at their center, fed
from its own input net, or the farther half of all its loads when most of
them are slow. One round then splits the branch nets, those that drive other
tree buffers, where a load's slew is above 40 ps or the net has more than 8
loads or more than 80 um of extent. Each part but the nearest moves to a
copy of the branch buffer halfway between the two, fed from the branch
buffer's input, so that every sink keeps its depth. Last, the stage mends
the clock pins above 50 ps, legalizing and estimating the wires again after
each round, until a round changes nothing. It stops after four rounds at
most. Later stages thus find no clock pin above 50 ps.

Insertion budget of ``core_clk``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table splits the ``core_clk`` insertion delay at SS along its latest
path, from the ``core_clk`` pin to a register behind a clock gate copy. The
measured column is the tree of run next-pass-grt at the clock tree stage,
timed at SS on the placement estimates with the clock wires on M5, so its
figures are estimates. There the latest register,
``rx_banks.read_data[60]_reg``, reads 340.3 ps, and the skew is 63.6 ps
against the earliest sink, the clock pin of receive bank 4's RAM at
276.6 ps. The budget totals 295 ps, which leaves 55 ps under the 350 ps
limit for the routed wires and for skew. In this run the global-route
estimates added 20.7 ps of insertion and 7.4 ps of skew.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells on the path
     - Measured (ps)
     - Budget (ps)
   * - Trunk from the west pin to the tree roots in the logic band
     - input buffer, scan mux, root buffer, 124 um of wire, clock gate tree
       root ``BUFx16f``
     - 136.5
     - 110
   * - Distribution to the clock gate copies
     - three ``BUFx12f`` H-tree levels, a ``BUFx12f`` branch copy whose net
       spans 143 um, a ``BUFx16f`` leaf copy
     - 168.8
     - 150
   * - Clock gate
     - ``ICGx4`` copy with its wire to 16 registers
     - 35.0
     - 35
   * - Leaves behind the gate
     - none
     - 0
     - 0
   * - Total
     -
     - 340.3
     - 295

The ungated registers share the trunk up to the tree roots. The latest of
them, ``rx_lanes[3].decode.entry_valid_q_reg``, reads 322.9 ps behind the
register root, five ``BUFx12f`` levels and a ``BUFx16f`` leaf that drives 16
registers.

The tree meets the 350 ps limit at this stage but not its budget. The trunk
takes 26.5 ps more than its share and the distribution 18.8 ps more. Most of
the distribution's excess is the branch copy, whose net spans 143 um from
the logic band down to the receive banks on the south edge and takes 53.3 ps
with its buffer. At global route the same run reads 361.0 ps of insertion
and 71.0 ps of skew at SS, also estimates. On the extracted wires of the
routed tree of run ``closure-fourth`` (``make clock-report``) it reads 324.6
ps of insertion and 71.8 ps of skew at SS, and 231.6 and 58.0 ps at FF,
inside both limits. The extracted wires are faster than either estimate, so
the budget's margin for the wires was not used.

Each ``rx_clk`` tree is built by hand once the core tree stands. The
group's 64 capture flops stand in four columns beside their pins, one a
lane, which the tree stage places two flop widths inside the east core edge
in the order of the pins. Each column hangs on a lane buffer (``BUFx8``) of
its own on the group's root net, so the capture clock path from the pin is
the port's input buffer, the scan mux, the root buffer and the lane buffer.
The root buffer is there because the mux cannot drive the four lane buffers
and the trunks. The FIFO write registers lie up to 100 um west of the pins
behind 68 clock gate copies. The gate feeds (``BUFx12f``, up to 12 gates
within 60 um) and the leaf buffers of the other 80 registers (``BUFx8``, up
to 16 within 40 um) hang on trunk buffers (``BUFx16f``), which keep those
wires off the capture columns' root net.

The capture flops therefore take their clock about a clock gate and a trunk
ahead of the rest of their group: 112.7 to 125.0 ps against a group mean of
212.8 ps at SS for ``rx_clk_a`` on the placed tree of run
``capture-trials``. A column that is one feed level deeper still read 82 ps
ahead of its group there, so no depth short of the clock gates' own keeps
the column within the 5% of the period that ``signoff`` allows the
registers on port paths. The sign-off configuration lists the 128 capture
flops as registers clocked apart for pin timing instead. Hold repair buffers
the paths from the capture flops into the FIFO words for that skew, and
``make receive-cells`` counts those buffers.

Each receive lane's data path carries whole delay cells (``BUFx2``, LVT) on
all 16 bits beside the input buffer, so that the lane keeps its spread. The
setup check pays 27 ps of uncertainty and the flop's setup time, the hold
check 8 ps and its hold time, so the data belongs ahead of the middle of the
window. The stage after the tree adds a cell to a lane while the lane's
worst setup slack at the pins, over SS and FF, exceeds its worst hold slack
by more than one cell's delay at SS and a 20 ps allowance for the routed
wires. In run ``capture-second`` every lane took 3 cells a bit. On the
extracted wires of its layout, which the closing run ``closure-fifth``
signed off, the receive pins have at worst 130.0 ps of setup and 129.2 ps
of hold at SS, 143.0 and 131.8 ps at TT, and 148.8 and 132.1 ps at FF.
Every receive pin must keep at least 100 ps of setup slack and of hold slack
at SS, TT and FF in the functional mode, which ``make receive-pins`` checks
on the final layout. The short capture clock path
also meets the lanes' shift hold without a cell of its own, +32.0 ps at
worst at FF there, and the shift hold stage adds nothing to the receive
lanes.

Each lane group's transmit output flops and its forwarding inverter hang on
one branch buffer at the group's center, fed from one level above the
nearest leaf buffer of the ``core_clk`` tree. The branch buffer drives one buffer for each lane's 16
output flops and the inverter, so the forwarded clock and its data share the
tree down to that buffer and the on-chip variation between them stays small.
Behind the inverter, delay cells (``BUFx2``, LVT like the output flops) stand
in for the output flops' clock-to-output. The forwarded clock stage adds them
one at a time, timing the group's outputs at SS in a session of that corner
alone, until the setup and hold slacks of the group are closest. It runs
after the last steps that change the output flops' load or drive: the
reorder of the scan chains by clock leaf, the scan hop buffers placed after
it beside each output flop, and hold repair in both modes.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in the constraints has its reason written above it. Three
kinds need more than a reason, because they act on paths inside one clock or
shift an edge.

* The transmit lane outputs are checked against the same falling edge of
  their forwarded clock that launches them (multicycle 0 for setup, -1 for
  hold). The data and the clock leave on one edge of ``core_clk``, so the
  budget is their difference at the pins, which is what the 70 ps window
  states.
* In shift, the crossings between the receive capture logic and the lane
  decoders both run on ``scan_clk``, so their bound and their waived hold
  check lie inside one clock. While ``scan_en`` is 1, which the shift mode
  sets by case analysis, every scanned flop loads its scan input, so a value
  on the functional path into such a flop is never captured, and neither a
  late nor an early arrival there can change what the chains shift. The
  bound is kept so that the path still has one.
* In shift the forwarded clock ports carry ``scan_clk``, which nothing
  samples, so they have no check.
* In shift, the hold checks from ``s_tx_tdata`` into the data inputs of the
  ingress buffer's first entry (``ingress.buffer_data[0]`` to ``[127]``) are
  waived. With ``scan_en`` at 1 the scan flop's next state is its inverted
  scan input whatever D holds, but the kit's hold arc on D carries no scan
  enable condition. Each bit also feeds the second entry, whose hold check
  stays, so every port keeps one. ``make scan-data-hold`` proves from the
  netlist and the kit's Liberty that each waived D input is unobserved with
  ``scan_en`` at 1, and ``make scan-data-hold-case`` shows the proof failing
  on wrong cells, enables and pins.

Floorplan
---------

The floorplan follows the data flow. The eight transmit banks form a row along
the north edge and the eight receive banks a row along the south edge. Each
row is four face-to-face pairs whose pin edges share a channel of at least 14
um. The link RAMs sit in the logic band between the rows next to their queue
managers. Fabric ports and ``core_clk`` are on the west edge, the PHY lanes on
the east edge in lane order with lane 0 northmost. Signals route on M1 to M7,
and a third of the M7 tracks, as bands 10 um wide every 30 um, is left to the
chiplet.

The outline is frozen, so that a later netlist change cannot move it. It was
derived from the routed design of run route-third, which run clean-rebuild
reproduced. The table gives the areas that count toward utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells, buffers included
     - 138,979
     - 20,718.0
   * - Taps
     - 10,871
     - 317.0
   * - Macros
     - 18
     - 23,033.5
   * - Total
     -
     - 44,068.5

At the routed target of 53% this needs a core of 83,148 um2. A rectangle of
1.3 to 1 with the long edges east and west, rounded up to whole sites of 0.054
um and rows of 0.27 um, gives the outline below, with a margin of 2.16 um
between core and die on every side.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 252.936
     - 328.86
     - 83,180
   * - Die
     - 257.256
     - 333.18
     - 85,713

The floorplan sets these values, and the floorplan check holds them, the 1.3
to 1 ratio and the die area of at most 85,720 um2. Bank rows, channels, link
RAM positions, pin spans and the M7 bands follow from the core.

Test
----

Scan flops replace plain flops after synthesis, and eight chains are stitched
by location: chains 0 to 5 on ``core_clk``, 6 on ``rx_clk_a`` and 7 on
``rx_clk_b``. Once the clock trees are built, each chain is reordered by
clock leaf, so that most hops stay on one leaf net and the others cross
between neighbouring leaves. Each chain keeps its flops and its clock. Reset synchronizers are not scanned, and no chain ends on a
synchronizer's first stage. ``scan_en`` opens every clock gate.
