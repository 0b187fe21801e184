======================
Tarn-CTR specification
======================

Tarn-CTR relays InfiniBand packets for one group of eight 4x EDR ports of a 64-port switch.
A packet arrives on four receive lanes, is parsed and looked up in the forwarding engine, and is
written into its input port's VL buffer. It leaves either through the group crossbar to a local
transmit port or through the port's uplink to the central stage. Packets from the central stage
come back on eight downlinks and join the same output arbiters. Forwarding starts before the
packet's variant CRC (VCRC) has been checked, and a packet that fails the check is ended with the
bad-packet delimiter.

The block is built in ASAP7 at 1.0 GHz in two levels. The names in this document are used as they
stands in the RTL, the constraints, the flow and the sign-off configuration. The ports and
registers are listed in the interface specification.

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 16 32 16 18

   * - Level
     - Module
     - Placed
     - Own cells (estimate)
     - Macros
   * - Port partition
     - ``tarn_port``
     - 8 copies, ``u_port_0`` to ``u_port_7``, hardened once
     - about 23,400 each at first placement
     - none
   * - Top
     - ``tarn_ctr``
     - once
     - 102,000 at first synthesis (see Sizing)
     - 32 ``fakeregfile_128x64``, 8 ``tarn_port``

Each port carries 100 Gb/s each way. Four lanes of 64-bit payload at 390.625 MHz make one
128-bit word slot every 1.28 ns, so the core at 1.0 GHz handles one word per 1.28 cycles on
every port. The rates below are measured against that figure.

Units
=====

The units are listed in the order the data passes them. Cell counts are first estimates that
include the cells the flow adds (port buffers, hold buffers). The first synthesis replaces them.

.. list-table:: Port partition (first estimates)
   :header-rows: 1
   :widths: 22 12 52 14

   * - Unit
     - Clock
     - Job
     - Cells
   * - rx lane (4)
     - ``rx_clk[n]``
     - sync-header check, drops FILL, writes its elastic buffer
     - 1,200
   * - elastic buffer (4)
     - rx to core
     - ``EB_DEPTH`` entries of 66 bits, Gray-coded pointers
     - 4,800
   * - deskew and pack
     - core
     - aligns the lanes on ALIGN rows, packs each row into two words
     - 1,500
   * - parser
     - core
     - block decode, framing, LRH checks, lookup request, received FC blocks, ABR and free counts
     - 1,800
   * - ingress VCRC
     - core
     - running CRC-16, verdict on the last word
     - 3,500
   * - egress VL remap and VCRC
     - core
     - 8-word input buffer, rewrites LRH.VL, recomputes the VCRC
     - 4,000
   * - FC generator
     - core
     - per-VL FC blocks from the advertised FCCL
     - 1,200
   * - framing and stripe
     - core
     - START, END_GOOD, END_BAD, FC and ALIGN placement, rows of four blocks
     - 2,000
   * - transmit FIFO
     - core to tx
     - 8 rows of four 66-bit blocks, Gray-coded pointers
     - 4,000
   * - tx lane
     - ``tx_clk``
     - output row register, open-packet flag
     - 800
   * - clock, reset and scan
     - all
     - clock muxes, reset synchronizers, clock gates
     - 500
   * - port buffers
     - flow
     - one a pin
     - 1,100
   * - receive hold buffers
     - flow
     - 264 inputs with a 0 ns minimum input delay
     - 1,300
   * - total
     -
     -
     - 28,000

.. list-table:: Top
   :header-rows: 1
   :widths: 26 60 14

   * - Unit
     - Job
     - Cells
   * - VL buffer control (8)
     - four macros a port, class regions, write and read engines, fc_release
     - 5,500
   * - packet descriptors (8)
     - 64 flip-flop descriptors a port, one for each start block
     - 20,800
   * - lookup pipeline
     - request and response registers between the partitions and the notch, in-order pending results
     - 600
   * - input scheduler (8)
     - VL15 first, round robin over data classes, uplink permits, head-of-queue timeout
     - 1,200
   * - crossbar
     - 8x8 of 128-bit words with sideband
     - 5,000
   * - output arbiter (8)
     - SL-to-VL map, per-VL credits and reservations, round robin, downlink permits
     - 2,800
   * - central links (8 each way)
     - uplink registers, 8-word downlink FIFOs, word credits, link-up bits
     - 11,300
   * - AHB-Lite slave and registers
     - ``hclk`` slave, request and acknowledge crossing, registers in ``core_clk``
     - 1,500
   * - macro hold buffers
     - about 4,350 macro input nets
     - 2,000
   * - total
     -
     - 50,700

The flow adds about 6,900 port buffers at the top on top of these.

Block code
==========

Each lane carries one 66-bit block per cycle of its clock: a 2-bit sync header and a 64-bit
payload. The first byte of a block is ``payload[63:56]``, and the first byte of a 128-bit word is
bits [127:120]. Sync header 2'b01 marks a data block, 2'b10 a control block, and 2'b00 and 2'b11
are invalid. A control block has its type in ``payload[63:56]``.

.. list-table:: Control blocks
   :header-rows: 1
   :widths: 12 14 74

   * - Type
     - Name
     - Rest of the payload
   * - 8'h1E
     - IDLE
     - zero
   * - 8'h2D
     - FILL
     - zero. Rate matching on one lane, not part of the stream
   * - 8'h4B
     - ALIGN
     - [55:48] lane number 0 to 3, the rest zero
   * - 8'h78
     - START
     - zero
   * - 8'h87
     - END_GOOD
     - zero
   * - 8'h99
     - END_BAD
     - zero
   * - 8'hB4
     - FC
     - [55:52] VL, [51:40] FCTBS, [39:28] FCCL, [27:0] zero

Any other type, or an invalid sync header, makes an ERROR block.

Stream and word slots
---------------------

The link carries one ordered stream of blocks, FILL excluded. Block 4r+n of the stream travels on
lane n, so a row r is four blocks, one a lane. A word slot is two consecutive blocks starting at
an even stream position. Slot 0 of a row is lanes 0 and 1, slot 1 is lanes 2 and 3, and the first
block of a slot is bits [127:64] of the word.

Receivers drop FILL on each lane before the elastic buffer. A transmitter whose lanes run at
different rates keeps them in step by sending FILL on the faster lanes, at most one FILL in 5,000
blocks at ±100 ppm. Our own transmitter clocks all four lanes from ``tx_clk`` and sends whole FILL
rows when it has nothing to send.

Framing
-------

A packet is START at an odd stream position (the second block of a slot), then W data words
(2W data blocks, word-aligned), then END_GOOD or END_BAD at the next even position, which is the
first block of the slot after the last data word. Back to back, END and the next START share one
slot, so a packet of W words costs W + 1 slots on the wire.

Outside a packet, IDLE and FC may stand in any position. ALIGN comes only as a full row, all four
lanes in the same row with lane number equal to the lane. A transmitter sends an ALIGN row at
least once every 512 rows of the stream (FILL rows are not counted) and only between packets, and
sends IDLE or FILL when it has nothing else.

Inside a packet only data blocks are legal. These cut the packet, which then ends bad:

- a control block or an ERROR block
- loss of lane alignment

The block that cuts a packet is then taken as if it had come between packets (a START in the odd
position opens the next packet, an FC block is read), but as a framing error it counts once, as
the cut. A START at an even
position between packets is ignored, and so is a data block between packets. Both count as
framing errors.

Alignment
---------

The deskew locks when all four lanes show ALIGN with their own lane numbers within two blocks of
each other, and drops that row. After lock, every ALIGN must come as a full row. An ALIGN row that
is incomplete or has a wrong lane number drops the lock, and the deskew searches again. While the
lanes are not aligned, blocks are dropped and not counted. Skew beyond two blocks does not lock.

We measure the skew in lane blocks, not in core cycles. While searching, a lane keeps its ALIGN
block in the row stage and stops reading, so every entry in its elastic buffer is a block written
after that ALIGN. The read side of each buffer flags three entries or more, comparing the
synchronized write pointer with the Gray codes one and two past its read pointer. The deskew
drops the row as soon as a lane that holds its ALIGN shows the flag, and locks only when all four
lanes hold their ALIGN and none shows it.

All four buffers are judged at the same core edge through synchronizers of equal depth, so the
count does not depend on the phase of ``core_clk``. With the last lane's ALIGN read in the cycle
it appears, a row locks at every phase up to 5.68 ns of skew (2.22 blocks) and never from 6.68 ns
(2.61 blocks), so two blocks (5.12 ns) always lock and three (7.68 ns) never do. FILL is not
written to the buffers, so FILL blocks that follow the ALIGN on an early lane are not counted.

Packets
=======

Packet bytes follow the InfiniBand layout: the local route header (LRH, 8 bytes), the rest of the
packet and the ICRC, together PktLen dwords (LRH.PktLen, 11 bits), then one VCRC dword
``{VCRC[15:0], 16'h0000}``. The T = PktLen + 1 dwords are padded with zero dwords to whole words,
so a packet has W = ceil(T/4) words. The last word holds m = PktLen mod 4 covered dwords, then the
VCRC dword at dword index m, then zero dwords.

.. list-table:: LRH fields in the first word
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - VL
     - [127:124]
     - input class, rewritten at the egress
   * - LVer
     - [123:120]
     - carried
   * - SL
     - [119:116]
     - SL-to-VL map at the output
   * - rsv2
     - [115:114]
     - carried
   * - LNH
     - [113:112]
     - carried
   * - DLID
     - [111:96]
     - lookup key
   * - rsv5
     - [95:91]
     - carried
   * - PktLen
     - [90:80]
     - length checks, framing at the egress
   * - SLID
     - [79:64]
     - carried

The VCRC is a CRC-16 with polynomial 0x100B (x^16 + x^12 + x^3 + x + 1), initial value 16'hFFFF,
over all PktLen dwords from the first byte of the LRH to the last byte of the ICRC, most
significant bit first (bit 127 of the first word first), with no reflection and no final
inversion. The VCRC dword itself and the padding are not covered.

A packet costs blocks(W) = ceil(W/4) credits, a credit being a 64-byte block of four words.

Receive path and parser checks
==============================

Each rx lane checks sync headers, drops FILL and writes its elastic buffer in ``rx_clk[n]``. The
core reads a row when all four lanes have an entry, deskews it and packs it into two words. The
parser reads the LRH from the first word of a packet and makes three checks, in this order:

#. LRH.VL is not operational (VL at or above the VL count and not 15).
#. W_len = ceil((PktLen + 1)/4) is under 2, or over the MTU of its class.
#. blocks(W_len) is more than the free blocks of its class's region.

A packet that fails any check is discarded and counted in ``st_discards``. It is consumed to its
end and never leaves the partition. While ``cfg_enable`` is 0 every packet is discarded and
counted in the same way.

An accepted packet is passed to the top word by word as it arrives, and its lookup request goes
out with its first word. The header is checked before anything is stored because forwarding starts
before the VCRC is known, and a corrupted PktLen or VL must not reach the buffer accounting.

Storage at received length
--------------------------

An accepted packet is stored at the length it has on the wire, cut at W_len words if it is
longer. Nothing is padded. The top allocates a block of the class region as the first word of
each block arrives, so a packet that is cut short holds only the blocks it filled. The verdict is
bad when any of these holds:

- the wire length differs from W_len
- the VCRC is wrong (counted in ``st_vcrc_errors``)
- the packet was cut
- it ended with END_BAD

The verdict leaves with the last word (``ig_bad`` with ``ig_eop``). The ingress holds the word
stream back by one stage so that the verdict of the last word is ready when the word leaves.

VL buffer
=========

Each port's 4 KB VL buffer is four ``fakeregfile_128x64`` macros (1R1W, 128 by 64 bits, bit write
mask) behind one wrapper. Two macros side by side make a 128-bit bank of 128 words, and the two
banks hold the even and odd words of the buffer. A macro has separate read and write ports, so
a packet is read while its tail is still being written. The reader takes a word no earlier than
the cycle after its write, to avoid a read of an address being written.

The buffer is 256 words or 64 blocks. A packet starts on a block boundary of its region, and
regions are circular in blocks. VL15 has a fixed area, and the data area is split among the
operational data VLs when the port is enabled.

.. list-table:: Regions and MTU by operational VL count
   :header-rows: 1
   :widths: 16 16 26 14 14 14

   * - ``cfg_vl_count``
     - Data VLs
     - Region (blocks)
     - MTU (words)
     - MTU (blocks)
     - Payload
   * - 0
     - VL0
     - 54 (blocks 0 to 53)
     - 66
     - 17
     - 1,024 bytes
   * - 1
     - VL0, VL1
     - 27 each (0 to 26, 27 to 53)
     - 66
     - 17
     - 1,024 bytes
   * - 2 or 3
     - VL0 to VL3
     - 13 each (VLv from 13v), blocks 52 and 53 unused
     - 34
     - 9
     - 512 bytes
   * - any
     - VL15
     - 10 (blocks 54 to 63)
     - 20
     - 5
     - one SMP

The payload column assumes LRH, BTH and ICRC only (28 bytes): a 1,024-byte payload makes
PktLen 262 and W 66. A packet with a GRH has a 40-byte smaller payload limit.

VL15 area
---------

A subnet management packet carries a 256-byte MAD behind the LRH, the BTH and the DETH, so with
its ICRC it is 288 bytes, PktLen 72, and 19 words with the VCRC dword. Packets start on block
boundaries, so one SMP takes 5 blocks and two take 10. The area keeps room for two, so that one SMP can
arrive while the previous one waits to leave. A 32-word area would hold 8 blocks, one SMP and
part of a second, and the second SMP of a pair would have been dropped every time. VL15 has no
credits, and a VL15 packet that finds its area full is discarded by check 3.

Forwarding and scheduling
=========================

Lookup
------

The partition sends the DLID and SL of each accepted packet on ``lk_*`` with its first word. The
top registers the request near the partition, drives ``fe_req_*`` from registers at the notch pins
and gets the answer exactly four cycles later on ``fe_rsp_*``. Results of one port come back in
request order, so the top keeps a small in-order FIFO of the start blocks waiting for a result.

Descriptors
-----------

Each stored packet has a flip-flop descriptor indexed by its start block: words stored, expected
blocks, bad, done, result, result valid and SL. The lookup result goes into the descriptor only.
The stored packet is never modified, and only the egress rewrites its VL, so the packet that
leaves carries the invariant fields and the ICRC as they arrived.

Class queues and the input scheduler
------------------------------------

Each input has five class queues (data VL0 to VL3 and VL15), each the run of packets in its
region from head to tail. The scheduler considers the head packet of every queue whose result is
known. VL15 goes first, then the data classes in round robin. A VL15 head whose request was
refused gives the data classes one turn, so that a VL15 packet waiting for a busy output does not
hold them up. A result of 8 sends the packet to the uplink, results 0 to 7 request that output,
and any other result drops the packet at the head, counted in the top's drop count
(``DISCARDS[31:16]``).

The head packet can be requested as soon as its first word is stored and its result is known, so
a packet is usually sent while its tail is still arriving. The result of the next packet is
already in its descriptor when the current read ends, so back-to-back packets of one class leave
without a gap. Packets of one input class leave in order.

Head-of-queue timeout
---------------------

Each class queue counts the cycles from the moment a packet becomes its head. A head that has
waited more than ``HOQ_LIMIT`` cycles without a grant, or without starting on the uplink, is
dropped and counted in ``DISCARDS[31:16]``, and its blocks are released once its last word is
stored. ``HOQ_LIMIT`` 0 turns the timeout off, and its reset value is 4,096 cycles.

Output arbiter
--------------

Each output keeps, for each data VL, the partner's FCCL (from ``fc_fccl_*``), the blocks it has
sent, and the blocks it has reserved. A request or permit of b blocks on VL v fits when
(FCCL_v - (sent_v + reserved_v + b)) mod 4096 is at most 2048, the partner's own rule, so an FCCL
below the blocks already sent gives no credit.

- A local packet of input class 0 to 3 leaves on VL ``SL2VL[SL]`` of the output port. A VL15
  packet leaves on VL15 and needs no credits.
- A grant needs blocks(W_len) of available credits on the output VL, and reserves them. At the
  packet's last word the reservation is settled: reserved_v drops by blocks(W_len) and sent_v
  rises by blocks of the words actually sent.
- The output serves VL15 requests first, then round robin over inputs 0 to 7. The pointer moves
  to one past the winner when the winner takes its grant.
- The grant reaches the input a cycle after the decision, so a request can be granted only in
  its first two cycles. A request in its third cycle, or in the low cycle after it, keeps its
  place in the round robin but is not granted. When it wins, the output makes no grant in that
  cycle and a permit may take it instead. The output thus waits a cycle or two for a busy input
  and never passes it over.
- The arbitration over the requests that fit runs in every cycle, also when no decision is due.
- While one packet is read, the output can grant the next one. The input being read may be
  granted at any time, since it reads that packet right after the current one. The crossbar lets
  only the input selected by the output read towards it, so any other input that wins is granted
  only once the packet being read has at most 8 words left by its length in blocks (four words a
  block), and a granted input waits at most that long before it reads. Until then the output
  grants nothing, and the input, whose request was refused, serves its other classes. The select
  moves to the next packet's input in the cycle after the current packet's last word enters the
  crossbar register, so a change of input costs one empty cycle and a 2-word packet takes three
  cycles of the crossbar.
- An input other than the one being read takes part only while it would read a packet granted
  now within 8 words (``rd_soon``: nothing waits in its read engine, and the packet being read has
  at most 8 words left by its length). The output thus never grants an input that is reading a
  long packet towards another output, and never waits for one.
- A VL15 request that wins while the output cannot grant it, because the window is closed or a
  next packet is already granted, claims the output. Until the claimant's VL15 packet is granted,
  only VL15 requests take part, of every input, so no data packet is granted ahead of a waiting
  VL15 packet, and the input being read is not granted again. The claim also ends after 63 cycles
  in which the claimant could have been granted but did not request, as when its head has
  expired.
- A refused VL15 head gives its input's data classes a turn, so the claimant's request comes and
  goes. Each output passes its claim and the words it still takes before it can read another
  packet to the inputs. While a VL15 head can request, its input's scheduler hands a data packet
  to the read engine only if the engine ends it within the words that the VL15 head's output
  still takes, with two in hand for the cycles that these figures take to arrive. The claimant is
  then free when the output can grant its VL15 packet, and the output keeps line rate less one
  empty cycle at the change of input. Where that output holds no claim for the input, a data
  packet also goes once the read engine is within 8 words of being free, so a VL15 head that no
  output will grant soon holds up no data.
- The output makes one decision, a grant or a downlink permit, every three cycles at most, and
  alternates between them when both are waiting. Each decision reads the registered credits
  left by the one before, which cuts the one-cycle credit loop named in the requirements,
  section Known risks.
- A downlink packet at the FIFO head is not a decision, because its credits were reserved with
  its permit. It starts as soon as the local packets already granted have passed the crossbar,
  and no local grant is made while it waits.

A 2-word packet lasts 3.84 cycles on the wire. Requests are held for three cycles and dropped
for one, so the decisions of inputs whose requests run in step fall three or four cycles apart.
At worst every decision waits one cycle for its winner, which still gives 3.84 / 4 = 96 % of
line rate with 2-word packets. The testbench measures 99 % with four inputs and 97.5 % with
seven, and requires 96 %.

While the output's transmitter is in reset (``st_tx_ready`` 0), the output keeps granting data
packets and sending permits without a credit check and without counting the blocks. Such a packet
carries ``eg_drop`` with its first word, and the egress drops it whole even if the transmitter has
come back by the time it arrives. A packet granted with credits is never marked. A head packet
bound for that output therefore leaves the queue and does not hold up traffic to other outputs.

An input's request is never answered by a grant meant for the request before it. The input holds
a request for three cycles at most and keeps its request low for at least one cycle before the
next. A grant is decided on the previous cycle's request and is passed to the input only when the
input still presents that same request, valid in both cycles. A grant that comes in the cycle after
a request ends is therefore given back by the output and is never seen by the next request.
An output whose port is disabled grants nothing, and its head packets leave by the timeout.

An SL that maps to a VL that is not operational on the output gets no credits, since the partner
never advertises that VL, and its packets leave by the timeout.

Egress
------

Words reach the partition on ``eg_*`` against eight word credits. The egress rewrites LRH.VL with
``eg_vl`` and recomputes the VCRC. It writes the VCRC into dword m of the last word when the packet
has exactly W_len words. Any other packet keeps its words as they came, apart from LRH.VL, and ends
bad. A packet with ``eg_bad`` on its last word ends with END_BAD. The framing inserts FC blocks and
ALIGN rows, and the transmit FIFO carries whole rows into ``tx_clk``.

The egress drops a packet whole when its first word carries ``eg_drop``, or when the transmitter
is in reset as that first word goes on to the framing. A packet whose transmitter goes into reset
half way is dropped from there to its end. The egress takes the dropped words and returns their
credits.

The egress counts FCTBS_v one block at a time, as the first word of each block of an unmarked
packet on VL v leaves its buffer, and the FC block takes the count of that same cycle. An FC block
placed beside a packet's END therefore counts the whole packet, as the partner's ABR will when it
reads the FC block. Blocks that a transmit reset drops are counted too, because the output counted
them when it granted the packet. The partner's ABR takes them from our next FC block for that VL,
and its FCCL gives them back to the output. A packet marked with ``eg_drop`` is counted on neither
side.

Flow control and credit loops
=============================

Link partner
------------

Each data VL has three counts in the partition. ABR and FCCL are 12 bits wide and count modulo
4096.

- ABR_v counts the blocks received on VL v. For every packet that passed check 1 while the port
  was enabled, it grows by one at the first wire word and at every fourth word after it, whether
  the packet is stored or was discarded by checks 2 and 3. Words beyond W_len count as well.
  No block counts while the port is disabled, and a packet whose LRH came before ``cfg_enable``
  rose adds nothing after the rise.
- free_v is the number of region blocks not in use. It is set to the region size when
  ``cfg_enable`` rises, drops by one at the first word of each block that the top writes, and
  rises by n on ``fc_release`` when a packet of n blocks leaves the buffer.
- The advertised FCCL_v is (ABR_v + free_v) mod 4096.

A stored block raises ABR and lowers free in the same cycle, so FCCL stays still while a packet
arrives and never falls. A discarded packet, and the words of a packet beyond W_len, return their
credits block by block as they arrive.

A stored block comes back as soon as the reader has read its last word, or the packet's last word
in a short final block, with ``fc_release`` of one block. The head of the class region thus moves
one block at a time while a packet is read, and a long packet returns most of its credits before
its end has left. A packet dropped at the head of its queue returns all its blocks at once, after
its last word is stored. Blocks of one class come back in the order in which they were taken.

Because blocks come back before a packet has been read to its end, a new packet can start at the
start block of the packet that the reader is still reading. The reader stops matching the writer
against a packet once that packet's last word is stored, so the new packet is never taken for the
end of the old one.

ABR and FCTBS are cleared by the core reset and when ``cfg_enable`` rises. A partner may start a
packet of b blocks on VL v when (FCCL_v - (FCTBS_v + b)) mod 4096 is at most 2048, the InfiniBand
form of the rule, and before our first FC block it has no credits. A difference read as negative
gives no credit. FCCL can fall below FCTBS when an FC block from the partner resets ABR after a
bit error in LRH.VL, and the plain form (FCCL_v - FCTBS_v) mod 4096 >= b would then read about
4,000 credits.

An FC block received for an operational data VL sets ABR_v to the FCTBS it carries, as InfiniBand
does. Every block that the partner counted before that FC block came before it in the stream and
has been counted here, so ABR is then exact. This puts back credits that would otherwise be lost
for good:

- blocks of a packet cut on the link, or sent while our lanes were in reset
- blocks counted on the wrong VL after a bit error in LRH.VL, which also takes the extra credit
  back from the other VL

The partner must restart its FCTBS when the port is enabled, and must have no FC block from before
that restart still on the link, because such a block would set ABR to its old count.

Credit loop and region size
---------------------------

A block's credit is held from the moment the partner starts its packet until the partner sees
the FC block that returns it. The loop L counts from the last word of the block at our pins.

.. list-table:: Link partner loop, worst case, core cycles
   :header-rows: 1
   :widths: 76 24

   * - Step
     - Cycles
   * - last block through the rx lane, elastic-buffer write and write-pointer synchronizer
     - 6
   * - deskew, pack, VCRC stage, top write register, SRAM write
     - 5
   * - last word of the block read, ``fc_release``, free_v and FCCL_v updated, FC block chosen
     - 5
   * - FC block waits behind one outgoing largest packet (67 slots) and a full transmit FIFO
       (8 rows)
     - 106
   * - partner receives the FC block and starts its next packet (assumed)
     - 40
   * - L
     - 162

The plan assumes that the partner reacts within 40 cycles. Ours would take about 27 by the same count
(receive path 11, grant to the wire 16).

Block k (from 0) of a largest packet (66 words, 17 blocks) ends 5.12 (k + 1) cycles after the
packet starts, 84.5 cycles for the last one, and holds its credit for that time plus L. At line
rate packets of 67 slots start every 85.8 cycles. When a packet starts, the partner still holds
the credits of the whole packet before it and of the blocks of the one before that which ended
less than L earlier, 16 of 17 with L = 162. With the 17 blocks of the new packet that makes 50
blocks. The one-VL region of 54 blocks covers line rate up to a loop of
3 x 85.8 - 5.12 x 14 = 185.6 cycles, 23.6 cycles more than L. Had a packet's blocks come back only
after its last word was read, three whole packets (51 blocks) would be held, and the loop could
grow only to 172.8 cycles.

In general a stream of W-word packets needs blocks(W) for the packet that starts, plus every
block of earlier packets that ended less than L cycles before. With one data VL this stays within
54 for every W from 2 to 66. The most is 50 blocks (61, 65 and 66 words), and 2-word packets need
43.

Two or four data VLs split the same 54 blocks, so one VL alone covers less of the loop. The shares
below come from the same count, with FC blocks meeting the worst case of the table above.

.. list-table:: Share of line rate with two or four data VLs, worst-case loop
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - Two VLs (27 blocks each)
     - Four VLs (13 blocks each)
   * - one VL alone, MTU packets
     - 43 %
     - 24 %
   * - one VL alone, 2-word packets
     - 63 %
     - 30 %
   * - every VL busy, line rate up to
     - 52 words
     - 24 words
   * - every VL busy, MTU packets
     - 87 %
     - 95 %

FC block rate
-------------

The FC generator goes round the operational VLs and sends an FC block for a VL whose FCCL has
changed since it was last sent, or that was last sent 256 cycles ago. After ``cfg_enable`` rises,
every operational VL counts as changed. The first block is chosen three cycles after the rise,
once free holds the region size, so it carries the region size as FCCL. The generator sends at most
one FC block per 8 core cycles and none while the port is disabled or its transmitter is in reset.

FC blocks go between packets only. An FC block takes a free position when one comes (an IDLE
position, or beside an END with no START behind it). Between back-to-back packets it waits up to
32 cycles for such a position, and then goes between the next two packets, where it costs one
slot. The overhead is therefore bounded:

- at most one FC block per 8 cycles, one block in 12.5 block times
- in back-to-back traffic at most one slot per 40 cycles (3.2 % of the slots, 2-word packets)
- with largest packets one slot per packet (1 slot in 68). FCCL moves with every block that is
  read, so a block is always waiting when the packet ends.

The loop needs that last rate. With one data VL and largest packets at line rate, the start of
packet n needs the credit of block 13 of packet n - 3 (Credit loop and region size). That block is
released 16 cycles after its last word, and its FC block must then pass the transmit FIFO
(20.5 cycles) and the partner (40 cycles) before the start, so it must be taken within
185.6 - 16 - 20.5 - 40 = 109 cycles of the release. Packet gaps come every 87 cycles (68 slots),
so every gap must carry an FC block. Skipping one leaves the block waiting 174 cycles.

We send on every change for the same reason. A rule that waits until FCCL has moved by T blocks
keeps the loop covered for every W from 2 to 66 only up to T = 6 (52 blocks at 46 words), and
with largest packets it still sends a block at every gap.

The FC blocks on our transmit stream depend on our own receive traffic, not on the stream we
forward. A partner whose buffer frees whole packets, or is larger than a region, can send fewer
than one block per packet, and we forward its stream up to one slot per packet slower (0.7 % with
largest packets and a block at every second gap). The ``port_gbps`` figure compares the two
streams, so it holds against a partner whose FCCL changes with each block it frees and that
chooses its next FC block at most 8 cycles after the last one went, as the rule above does.

Central links
-------------

The uplinks and downlinks carry one word a cycle at most, against word credits.

The downlink FIFO is 8 words. When both link-up bits are 1 after either was 0, we send eight
credit pulses, one a cycle, then one pulse for every word leaving the FIFO. Our part of the loop
is four cycles: input register, FIFO write, FIFO read and credit register. Eight credits cover a
loop of 8 x 1.28 = 10.2 cycles at line rate, so the central stage may take up to six cycles from
our credit pulse at its pins to its word at ours.

On the uplink we send a word only while we hold a credit. From a credit pulse at our pins to the
word it allows at our pins takes four cycles (input register, counter and read issue, SRAM read,
uplink register). The central stage needs at least ceil((4 + its turnaround) / 1.28) credits to
keep the uplink at line rate, six for a turnaround of three cycles.

A side whose link goes down keeps its link-up bit at 0 for at least 16 cycles, and our side keeps
both bits at 0 for 16 cycles after the core reset ends. A word, credit or permit sent before the
link went down clears it within one round trip (our 4 cycles and the central stage's 6), so none
is still in flight when both bits are 1 again.

Packets of each class cross a central link only with a permit, one packet per permit pulse. The
central stage holds ``cs_dn_req[c]`` while it has a class-c packet for the output. The output
reserves MTU blocks of VL c (nothing for VL15) and pulses ``cs_dn_permit[c]``. When the packet
starts at the FIFO head it takes its own copy of the reservation, and at its last word it settles
that copy to the blocks of the words received. The output sends the next permit for c once the
packet has started and its last word has been written into the downlink FIFO, so the central
stage never holds two permits of one class. A downlink FIFO therefore holds only packets whose
credits are reserved, and no class blocks another. The permits of the requesting classes take
turns in a round robin, VL15 included.

The permit loop limits a stream of one class. From the last word of one packet at our pins to
the first word of the next one takes about 4 cycles with a central stage that launches in the
cycle after the permit: our input register and FIFO write, arrival register, permit decision
and permit register, central-stage capture and launch. The words
still in the downlink FIFO, the egress buffer and the transmit FIFO cover that gap, so packets of
one class keep line rate when they are at least 10 words long (W + 4 <= 1.28 (W + 1)). Shorter
packets of one class reach about 1.28 (W + 1) / (W + 4) of line rate, 64 % for 2-word packets,
so a central stage that takes up to four cycles more still gets the 1.28 (W + 1) / (W + 8) of
line rate (38 % for 2-word packets) that the testbench requires. Several classes on one downlink overlap their loops, and their packets take no decision
slot at the FIFO head, so two classes of 2-word packets reach 99 % of line rate against the 77 %
of two overlapped loops.

On the uplink the input raises ``cs_up_req[c]`` while a head packet of class c wants the uplink
and it holds no permit for c. A permit pulse sets the stored permit, and starting a class-c packet
clears it. The central stage may send a permit before we ask, to hide its turnaround.

The scheduler hands an uplink packet to the read engine against the stored permit, and the
packet may then wait there behind the packet being read. The permit is marked as taken, so it
serves no second packet, but it stays stored until the packet's first word is read, and
``cs_up_req[c]`` stays low until then as the central stage expects. If the peer goes down while
the packet waits, the permit is gone and the packet cannot start. It is read out unsent and
counted in ``DISCARDS[31:16]`` like a head-of-queue drop.

Egress link
-----------

The top starts with 10 credits for each partition's egress after the core reset, and the egress
returns one ``eg_credit`` pulse for every word that leaves its 10-word input buffer. The loop is
eight cycles, from a word leaving the buffer to the word that its credit lets in entering it: the
egress's credit register, the top's counter and ``out_ready``, the crossbar's take, the input's
read stage, the crossbar register, the top's output register, and the egress's input and VCRC term
registers. ``out_ready`` falls once fewer than three credits are left, for the reads that an input
issues before it sees it fall, so seven credits serve the loop. They cover 9.0 cycles at line
rate (a word every 1.28 cycles), one more than the loop, which takes the empty cycle at a change
of input, so the egress buffer does not run dry ahead of the framing. Ten words is what the
partition's outline leaves room for at its utilization target.

Cut-through latency
===================

The bound, from the requirements (section Known risks), is 24 core cycles from the elastic-buffer
read of a block to the transmit-FIFO write of the same block, without contention, and the same from the elastic-buffer read of the last data
block to the transmit-FIFO write of its END. A packet meets no contention when every earlier
packet on its output has left by the time its first block is read from the elastic buffer. Cycles
count from the read. The lookup is on the first block's path, and the SRAM write overlaps it.

.. list-table:: First data block
   :header-rows: 1
   :widths: 60 14 14

   * - Stage
     - Level
     - Cycles
   * - deskew
     - port
     - 1
   * - pack, header checks, VCRC data terms
     - port
     - 1
   * - VCRC state, ``ig`` and ``lk`` registers
     - port
     - 1
   * - lookup: to the notch, four engine cycles, response register, back to the scheduler
     - top
     - 7
   * - input scheduler request, output arbiter grant
     - top
     - 2
   * - SRAM read
     - top
     - 1
   * - SRAM output through the crossbar to the output register
     - top
     - 1
   * - egress input register
     - port
     - 1
   * - VL remap and VCRC
     - port
     - 1
   * - framing and stripe
     - port
     - 1
   * - transmit-FIFO write
     - port
     - 1
   * - total
     -
     - 18

.. list-table:: Last data block and its END
   :header-rows: 1
   :widths: 60 14 14

   * - Stage
     - Level
     - Cycles
   * - deskew, pack, VCRC state and verdict, ``ig`` register
     - port
     - 3
   * - top write register, SRAM write
     - top
     - 2
   * - SRAM read (the reader has caught up with the writer)
     - top
     - 1
   * - crossbar to the output register
     - top
     - 1
   * - egress input register, VL remap and VCRC
     - port
     - 2
   * - framing with END, transmit-FIFO write
     - port
     - 2
   * - total
     -
     - 11

The first block has 6 cycles of margin. One ALIGN row or one FC block ahead of the START costs at
most two of them. The verdict crosses both partition boundaries, an SRAM and the crossbar in 11
cycles.

The reader runs at one word a cycle until it reaches the writer, while the egress drains at line
rate. A packet's tail therefore arrives at the transmit FIFO about 7 cycles ahead of its place on
the wire. The 8 egress credits and the 8-row transmit FIFO hold that lead, so back-to-back packets
leave without gaps. The framing writes a row holding an END at once, with IDLE in the positions
it cannot fill, and does not wait for the next packet.

The benches measure both latencies over the packets that met no contention and report the larger
as ``cut_through_cycles``. Runs with output contention do not report it.

Clocks, modes and resets
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 18 42

   * - Clock
     - SDC names
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - both levels, 156.25 MHz reference times 6.4
   * - ``rx_clk[31:0]``
     - ``rx_clk_0`` to ``rx_clk_31`` (partition ``rx_clk_0`` to ``rx_clk_3``)
     - 2.56 ns ±100 ppm, 2.5597 ns in the constraints
     - one receive lane each, recovered by the PHY
   * - ``tx_clk[7:0]``
     - ``tx_clk_0`` to ``tx_clk_7`` (partition ``tx_clk``)
     - 2.56 ns ±100 ppm, 2.5597 ns in the constraints
     - one a port, four lanes
   * - ``hclk``
     - ``hclk``
     - 4.0 ns
     - AHB-Lite slave at the top
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every scan flip-flop, shift mode only

All clocks are asynchronous to each other. A crossing is a two-flip-flop synchronizer, a
Gray-coded pointer of a crossing FIFO, or the request and acknowledge pair of the register
crossing. The Gray buses have a maximum delay of 1.0 ns and a bit-to-bit skew under 200 ps.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all functional clocks. ``scan_clk`` is not defined
   * - ``shift``
     - 1
     - 1
     - a mux at the root of every domain selects ``scan_clk``, the only clock defined

The two modes share one layout. The clock muxes, clock gates, synchronizers and SRAMs sit behind
wrapper modules.

Resets
------

The resets are asynchronous active-low inputs, one a domain family. Each is synchronized in every
domain it resets, with asynchronous assertion and release on the second clock edge after the pin
rises. All other flip-flops reset synchronously, because the kit's scan flip-flops have no
asynchronous reset. In ``scan_mode`` the synchronizer output is replaced by the pin. A domain
leaves reset on that second edge, and no port accepts a transfer before then.

The partitions do not see ``core_rst_n`` itself. Each takes the top's synchronized core reset
from a register in its own pin register band and synchronizes it again, so that the pin only
has to reach the top's synchronizers within the reset bound. A partition therefore enters the
core reset at the first ``core_clk`` edge after the pin falls and leaves it three cycles after the
top, on the fifth edge after the pin rises. The core clock must run while ``core_rst_n`` is low.

The AHB slave sees the core reset through the hclk reset synchronizer and two more hclk flops,
because it uses the core's state as data. That view falls within three ``hclk`` edges of the pin,
holds for at least one edge whatever the pulse width, and ends on the fourth ``hclk`` edge after the
pin rises. In its reset the register file clears its acknowledge toggle, and while the view is
low the slave ends any transfer with ERROR and returns its request toggle to the acknowledge. The
view also reaches the register file, through a core_clk synchronizer and two more flops, and after
its reset the register file takes no request until it has seen the view fall and rise again. A
request sent before the slave saw the reset, even one that arrives after a short reset has ended,
is therefore dropped, not served, and the toggle has settled when the register file arms, so each
access is performed at most once. The acknowledge carries a flag that says whether the core
served the access, so a transfer whose request the reset dropped ends with ERROR.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect on traffic in flight
   * - ``core_rst_n``
     - Resets the core logic of both levels, the registers included (every port disabled). All
       stored packets are lost. Both link-up bits of every central link fall, so the central stage
       clears its credits and permits and ends its open packets as bad. Downlink words are
       dropped. The rx lanes keep running, and the elastic buffers accept nothing. In each tx
       domain the open-packet flag sends END_BAD at the next even position, then FILL rows
       follow. AHB accesses waiting on the core end with ERROR and take no effect, and a pulse of
       any width leaves every register at its reset value. The first row sent after the reset is
       an ALIGN row.
       Our link-up bits rise again 16 cycles after the reset ends.
       A tx domain that stayed up keeps ``st_tx_ready`` at 1, and the first packet on ``eg`` after
       the reset is sent once the transmit FIFO is up again. Software enables the ports again,
       which restarts their flow control.
   * - ``hresetn``
     - Resets the AHB slave only. The slave drives ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY
       while in reset. A transfer in progress is abandoned. A write whose request left on the
       edge where the reset came, or earlier, completes in the core with its own address and data.
       Registers keep their values and traffic is unaffected.
   * - ``rx_rst_n[p]``
     - Resets the four rx lanes of port p. The core sees the elastic buffers empty and
       ``st_rx_ready`` low, drops the lane lock, and ends an open packet at once with ``ig_eop``
       and ``ig_bad``. ABR counts the blocks of that packet that arrived. After release each lane
       keeps blocks from the sixth edge of its ``rx_clk``, the lanes lock on the first complete
       ALIGN row among them, and packets resume at the next START. Blocks the partner sent during
       the reset are missing from ABR until the partner's next FC block for that VL.
   * - ``tx_rst_n[p]``
     - Resets the tx lanes of port p, which send FILL rows. The transmit FIFO accepts nothing, so
       the egress still takes words and returns credits, and drops them by whole packets. The
       output keeps granting port p without a credit check and marks those packets with
       ``eg_drop``, and port p sends no FC blocks. A
       packet on the wire is cut without an END. After release the framing starts with an ALIGN
       row, which also ends the partner's open packet, and sends from the next packet start.
       Blocks granted with credits and then dropped still count in FCTBS. The partner's ABR
       takes them from our next FC block for that VL, so its FCCL gives them back and the
       output's credits agree with it again while the port stays enabled.

Enabling a port (``PORT_CFG.enable`` rising) sets the regions and free counts, clears ABR, FCTBS
and the output's credit state, and starts the FC blocks. While ``enable`` is 0 the ingress
discards every packet, the FC generator is silent, the output grants nothing and sends no downlink
permits, and stored packets still leave. ``enable`` must stay 0 for at least 256 core cycles
and until every packet stored in the port's VL buffer has left. A packet bound for a disabled
output, or for one that gets no credits, leaves only by the timeout (never with ``HOQ_LIMIT``
0). A change of ``vl_count`` takes effect when ``enable`` rises.

Floorplan
=========

The die is an L, about 590 um wide and 200 um tall, with an 80 by 32 um notch at the north-east
corner for the forwarding engine (x 510 to 590, y 168 to 200). These are first numbers, snapped
to the site grid (0.054 by 0.27 um), and the first synthesis will replace them.

.. list-table:: First floorplan, um
   :header-rows: 1
   :widths: 34 66

   * - Object
     - Place
   * - die
     - L outline, 590 x 200, notch 80 x 32 at the north-east corner
   * - port buffer band
     - y 0 to 3, the full width
   * - partitions
     - 64.8 x 108 each, y 3 to 111, port p at x 7.8 + 72.8 p, 8 um channels
   * - pin register band
     - y 111 to 117 above each partition
   * - macros
     - y 117 to 150.6, four a port in the 72.8 um column above its partition
   * - crossbar and central links
     - y 150.6 to 200, and to 168 under the notch
   * - ``core_clk`` pin
     - south edge, x 295, in the channel between partitions 3 and 4

The layouts replaced these numbers. The partition is 64.8 by 121.77 um, sized at RTL freeze for
58 % utilization of its scan netlist at placement. With the ten-entry egress buffer (Egress link)
the same outline is 60.4 % used after placement and 64.6 % at the end of the flow, on the layout of
commit dbcd3e8 (``make cell-table``). The die
is 589.95 by 214.11 um (a whole number of sites and rows), its height set by the strip of at least
57 um that the plan needs under the notch, which ends up 57.24 um tall under a notch of 80.03 by
32.13 um. Partitions stand at y 2.97 on a column pitch of 73.008 um, a whole number of 0.432 um
macro grid steps, so that every partition's pins fall on the top's M5 tracks with the same shift
and every channel is 8.208 um. Memory pairs face channels of 10.216 um. The top's free area is
58.9 % used after placement on that layout, below the 60 % target, because the strip rather than
the cell area sets the height. The first sketch of 64.8 by 108 um had assumed 28,000 cells at
0.145 um^2 before scan insertion. Inside a partition the receive lanes' pins, elastic buffers
and rx trees lie along the south edge in the west half, and the transmit FIFO and tx lane in the
east half. Ingress logic rises on the west side to the ``ig_*`` and ``lk_*`` pins, and egress logic
comes down on the east side from the ``eg_*`` pins.

Macros
------

A ``fakeregfile_128x64`` is 8.36 by 33.6 um with its pins on one long edge in M4. In each column
the four macros stand in one row as two mirrored pairs, their pin edges facing a 10 um logic
channel: macro, channel, macro, an 11.4 um gap, macro, channel, macro, 4 um from each column edge.
The gap in the middle of the column and the channels between columns carry the vertical wires of
the ingress and egress paths. One row of macros is 33.6 um tall, which also fits the 57 um of strip
under the notch above partition 7.

Logic above the macros
----------------------

The crossbar's 8:1 multiplexers sit together at the middle of the strip, above partitions 3 and 4.
Each input's read stream runs there, and each output's selected stream runs back to its own
column, where the merge with the downlink and the ``eg_*`` registers sit. The downlink FIFOs and
uplink registers lie along the north edge above their ports, so downlink words come straight
down their column. The central-link pins and FIFOs of port 7, which lies under the notch, move
west of the notch into column 6 and the east half of column 5. The notch is a full placement and
routing blockage of the die's bounding box, and its outline goes into the top's abstract.

.. figure:: images/tarn_ctr_units.png
   :width: 100%
   :alt: The routed top's own cells coloured by unit over the partitions, register files and notch

   The routed top's own cells by unit, on the layout that the flow of commit dbcd3e8 built
   (``make unit-image``). Registers are coloured by their place in the RTL
   hierarchy, and every other cell by the unit of its nearest named neighbours.

On that layout the crossbar holds the middle of the strip above partitions 3 and 4, as planned,
and the downlink FIFOs the north edge. Each port's scheduler and VL buffer engines stay in its
column. Descriptor rows fill most of the channels between the partitions, and output-arbiter,
scheduler and register cells the others.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 22 36 42

   * - Edge
     - Pins
     - Density
   * - south, under each partition
     - ``rx_*``, ``tx_*``, the partition's ``scan_in`` and ``scan_out``, 551 a port
     - 41 % of M5 tracks in 64.8 um
   * - south, channel 3 to 4
     - ``core_clk``
     -
   * - north, west of x 510
     - ``cs_up_*`` and ``cs_dn_*``, 296 a port
     - 25 % of M5 and M7 tracks in column 6, which carries ports 6 and 7
   * - notch, west and south edges
     - ``fe_*``, 22 a port, ports 0 to 6 on the west edge, port 7 on the south edge
     -
   * - west
     - ``ahb_*``, ``hclk``, ``hresetn``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       the top's own ``scan_in`` and ``scan_out``
     -

A partition has its PHY and scan pins on its south edge and all others on its north edge (about
375 pins, 28 % of M5 tracks).

Routing cuts
------------

Horizontal tracks are M2, M4 and M6, and the macros block M1 to M4. Two cuts decide the strip:

- At the middle of the die the strip offers 1,154 M4 tracks outside the macro row and 1,390 M6
  tracks, about 2,540 in all. Four read streams go each way to the crossbar and four selected
  streams come back (about 1,060 wires), and the lookups of ports 0 to 3 add 90, which with
  control wires uses about 55 %.
- Under the notch (x 510) the strip is 57 um tall and offers 487 M4 and 890 M6 tracks, about
  1,380. Port 7's read stream, its selected stream, its downlink words and its uplink words with
  control and lookup wires make about 600, 45 %.

The flow is judged first on the global-route congestion at these two cuts.

Power grid and IR drop
======================

The static drop budget of 3 % of the supply on each rail (21 mV at 0.7 V) is shared between the
levels, because their drops add:

- 1.0 % (7 mV) inside a partition, from its M5 straps down to the cell rails
- 2.0 % (14 mV) at the top, from the bumps through M9 and M8 to the partitions' M5 straps, the
  macros' M4 pins and the top's own M2 rails

Partitions use M1 to M5 for signals and supply, with rails on M1 and M2 and vertical straps on
M5. The top routes signals up to M7 and puts its grid on M8 (horizontal) and M9 (vertical), with
stacked vias down to the partitions' M5 straps, the macros' power pins and its own rails. The top's
drop is computed from bump sources on M9, 46 to 48 a rail over the L outline. Each rail's bumps sit
on a square 50 um grid, in rows 25 um apart whose rails alternate, so that no point lies more than
about 35 um from a bump of either rail; one rail's rows start at the die's west end and the other's
end at its east end. A 25 um checkerboard whose rails alternated along rows and columns as well gave
each rail a 35 by 71 um lattice, and the static drop of sign-off read 2.26 % at the memory row's ends
on it. In the memory strip the drop is set by the M5 to M8 stacks, which keep to a few rows of cuts to
leave the crossbar's M6 tracks open, so the M5 and M8 straps are close (5.4 and 4.8 um) to give many
stacks.
Each macro counts at 3 mW, 4.3 mA at 0.7 V, so a column of four draws 17 mA from the top grid
above its partition.

The grid starts from an estimate of 25 mW a partition (36 mA, 5.1 uA/um^2) and 45 mW for the top's own
logic, about 0.49 A in all, or 11 mA a bump. The strap pitches are first values that the static
IR analysis of each level confirms, and the workload's activity replaces the estimate.

Clock trees
===========

``core_clk`` enters at the middle of the south edge, rises in the channel between partitions 3 and
4, and runs as a buffered H-shaped trunk along the strip to eight taps, one at each partition's
north-edge ``core_clk`` pin. The top balances its taps and its own registers against the
partitions' internal insertion, read from their timing views.

.. list-table:: core_clk budget across both levels
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Insertion
     - Skew
   * - top trunk to a partition pin, about 400 um of buffered wire
     - 0.27 ns
     - 0.03 ns between taps
   * - partition tree
     - 0.25 ns
     - 0.05 ns
   * - top registers and macros against the taps
     -
     - 0.02 ns
   * - total, target
     - 0.52 ns, 0.60 ns
     - 0.10 ns, 0.10 ns

The macros' clock pins hang a little ahead of the registers around them, each from the tree net
that best meets the mean of the flip-flops within 25 um less 30 ps, through a buffer of its own
beside the memory. The tree nets within reach arrive about 40 ps ahead of the flip-flops and the
memory's buffer takes 18 ps of that, so the tree step reaches a lead of 20.5 ps on average over
the 32 memories on its estimate, and routing leaves 10.7 ps at SS and 5.9 ps at FF on the layout
of commit 4c401e1, 5.5 ps at SS and 6.7 ps at FF on the layout of commit afde5c3, 15.3 ps at
SS and 8.3 ps at FF on the layout of commit 833c636, and 19.8 ps at SS and 14.6 ps at FF on the
layout of commit dbcd3e8 (``make clock-report-top``). Trial runs of
the tree step that aimed 10 ps further ahead reached 23.2 ps, and with nets from up to 80 um away 16.3 ps, because the longer wire costs
more than the earlier net gains. The smaller lead is kept, because every path at the memories
meets its limits with it. In flat timing of the layout of commit dbcd3e8 (``make
memory-paths-top``) the memories' inputs keep 3.8 ps of hold at FF and 69.4 ps at SS and 118.4 ps
of setup at SS, and their read paths 76.0 ps of setup at SS and 184.8 ps of hold at FF. A lead of
30 ps would give the read paths about 15 ps more and take as much from the inputs' setup. The lead counts within the 100 ps of
skew.

Each ``rx_clk[n]`` and the ``tx_clk`` of a partition have a local tree from their south-edge pin,
with 80 ps of skew and 350 ps of insertion at most. Each lane's pin sits beside its elastic buffer,
and the plan aims at about 100 ps of rx insertion, because each picosecond of it must be matched by
data delay on inputs with a 0 ns minimum delay. The flow may use the kit's hold-buffer cells for
this. ``hclk`` drives only the AHB slave. The scan clock muxes sit at the roots, so shift mode uses
the same trees.

In shift mode the top's scan tree reaches each partition's ``scan_clk`` pin at about the time it
reaches the top's registers, because the partition's timing views are functional and give that
pin no insertion. Behind the pin the partition's trees take 120 to 235 ps at SS, its transmit and
lane registers about 100 ps before its core registers, so the partition's registers are clocked
after the top's: in flat timing of the layout of commit 4c401e1, the ungated ones 78 ps later on
average at SS and 33 ps at FF, and up to about 100 ps. A top tree built to the partition's
insertion clocks the transmit registers ahead of the top's instead, and the tester's hold on the
``tx_block`` outputs then needs about 2,000 delay cells along the south edge (run record
Shift-mode views of the partition and the top's scan tree).
The tester times ``rx_rst_n``, ``tx_rst_n`` and the scan inputs against the top's registers, and
the top's own registers launch into the partitions on the same scan clock, so every path into a
partition starts early against the register that takes it. An ECO stage after routing reads the
routed top flat, with the partition's netlist and SPEF, in shift mode at FF and SS, and gives each
partition pin through which a path keeps less than 4 ps of hold delay cells beside the pin until
its arrival has grown by the shortfall at both corners. The margin is small because most of these
pins carry functional paths too: the egress data and flow-control release at 1 ns, and the chain
inputs within their 0.4 ns budget. On the layout of commit dbcd3e8 the routed top missed shift-mode
hold by up to 56.1 ps at FF and 62.5 ps at SS before the stage, and 132 pins (88 ``eg_data``
bits, 16 chain inputs, the 8 receive and 8 transmit resets, 3 ``eg_vl`` bits and 9
flow-control release bits) took 150 delay cells; each padded pin keeps at least 103.8 ps of
functional setup at SS. Flat timing of the result keeps 4.6 ps of shift-mode hold at FF and 29.9 ps
at SS (run record Repair of the VL15 claim and the egress credits, section Layout).

Scan
====

Scan flip-flops replace every flip-flop except the synchronizer stages, and the chains are
stitched by placement. A chain stays in one clock tree or passes a lockup latch where it moves to
another, and no chain ends on a synchronizer's first stage. The scan ports are in the RTL at both
levels, with outputs tied low until stitching.

.. list-table:: Chains
   :header-rows: 1
   :widths: 20 12 68

   * - Level
     - Chains
     - Contents
   * - partition
     - 0
     - rx lane 0, lockup latch, rx lane 1
   * - partition
     - 1
     - rx lane 2, lockup latch, rx lane 3
   * - partition
     - 2 to 6
     - core
   * - partition
     - 7
     - tx lane, lockup latch, core
   * - top
     - 0 to 6
     - core
   * - top
     - 7
     - AHB slave (``hclk``), lockup latch, core

A partition has 7,695 scan flip-flops, 1,214 in each of chains 0 and 1 and 877 or 878 in the
others. The top has 35,065, 4,383 or 4,384 a chain, with one lockup latch where its last chain
leaves the bus registers. Each partition's chains come out
as top ports on the south edge under the partition (``scan_in[8p+7:8p]``), and the top's own chains
on the west edge (``scan_in[71:64]``). A shift simulation flushes every chain at both levels.

Sizing
======

Elastic buffer depth
--------------------

A lane's elastic buffer holds, at most:

- two blocks of lane skew, held while the deskew waits for the latest lane
- 1.2 blocks for the write pointer's synchronizer (two core cycles and up to one of phase)
- 0.8 block waiting for the core's read, which takes a row in whole cycles (2 or 3)
- the block being written

That is 5 entries, so the function needs a depth of 6 or more. A depth of 6 needs pointers
that count modulo 12 in Gray code (the middle 12 codes of the 4-bit reflected sequence), a depth of
7 the middle 14 codes, and a depth of 8 plain 4-bit Gray codes. The ppm offset does not add,
because the core can read a row every cycle and reads whenever all lanes have one.

The first synthesis with clock-gated entry rows placed the partition at 21,208 cells at depth 6,
21,488 at depth 7 and 22,072 at depth 8. With about 1,300 receive hold buffers still to come from
the clock-tree stage, depth 8 comes nearest the planned 28,000, so ``EB_DEPTH`` is 8. The partition
is thus about 23,400 cells, not 28,000, and the first synthesis replaces the unit estimates below.

Transmit FIFO
-------------

The transmit FIFO holds 8 rows with plain 4-bit Gray pointers. Its pointer round trip is about five
rows, and the rest holds the lead of a packet's tail described under the latency.

Cell counts
-----------

The requirements plan about 18,000 cells for the top. Without the two additions below, its
units come to about 27,100 cells (first estimated at 27,700), most of the excess in the central
links and the macro hold buffers. Two of our choices add to it:

- Lookup results and packet state live in flip-flop descriptors, 64 a port of 23 bits, about
  1,500 flip-flops and 2,600 cells a port with their clock gates, write decode and one read path.
  That adds 20,800 cells.
- The downlink FIFO is 8 words rather than 6, 2,150 more flip-flops, about 2,800 cells.

The first synthesis gave 101,954 cells for the top's own logic (34,096 flip-flops and 1,600
clock gates), far above this estimate. The synthesis of the frozen RTL gives 105,577 cells, of
which 10,528 are inverters on the flip-flops' inverted outputs, because the kit's scan flip-flops
have only an inverted output (``make cell-table``). Most of the rest
are the read multiplexers of the descriptor tables and downlink FIFOs, the crossbar and the
schedulers. The top's planned size is therefore corrected to that first synthesis: 110,000 cells
for its own logic, which holds the 64 descriptors of 23 bits a port, the 8-word downlink FIFOs and
the inverters on the flip-flops' outputs. Sign-off's size bar is 1.5 times that figure. Nothing was cut
or padded to reach it.

Port drivers and loads
----------------------

Sign-off drives each input with ``BUFx4_ASAP7_75t_R`` and loads each output with 4 fF, at both
levels. The PHY ports count from the clock at the pin, since the PHY launches data with the clock
it sends us, and their minimum delays are 0. The core-side ports count from the mean register
arrival.

.. list-table:: Port budgets at the top, ``func`` mode
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Clock
     - Budget
   * - ``rx_block``, ``rx_header``
     - ``rx_clk``
     - input 1.0 ns after the clock pin, minimum 0
   * - ``tx_block``, ``tx_header``
     - ``tx_clk``
     - output 1.1 ns before the clock pin, minimum 0
   * - ``cs_*``
     - ``core_clk``
     - 500 ps in and out
   * - ``fe_*``
     - ``core_clk``
     - 450 ps in and out
   * - ``ahb_*``
     - ``hclk``
     - 1.8 ns in and out

The central-link and lookup ports are registered at the pins on both sides, so 500 ps and 450 ps
leave at least 450 ps for the wire and buffers inside, after the 30 ps setup uncertainty.

Verification
============

The benches are written from this specification and the interface specification. ``tarn_port_tb``
tests one partition and ``tarn_ctr_tb`` the whole block. The runs are planned as follows.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it shows
   * - workload
     - every receive lane saturated with back-to-back packets in a permutation without output
       contention, one data VL, largest packets on some ports and 2-word packets on others,
       downlinks with the largest packets. Reports ``port_gbps`` (goal 99.5) and
       ``cut_through_cycles`` (bound 24), and gives the activity for power
   * - ppm
     - every lane offset by up to ±100 ppm with two blocks of skew and corrupted packets. No
       elastic buffer overflows, and every corrupted packet ends with END_BAD
   * - reset_core, reset_rx, reset_tx, reset_hclk
     - each reset alone in mid-traffic, with the effects in the reset table, and an access or
       transfer in the first cycle after the domain leaves reset
   * - errors
     - PktLen, VL and payload bit flips, framing errors. Every corrupted packet is discarded or
       ends bad, and no other packet is harmed
   * - vl15
     - subnet management packets among data traffic are delivered, and a full VL15 area drops
   * - contention
     - several inputs to one output, a starved class beside a flowing one on one downlink, an
       output held in reset, and the head-of-queue timeout
   * - permits
     - one packet per permit on both central links, a permit pulse beside a start, a peer going
       down with a permit outstanding

The credit protocol is checked in a model before the VL buffer control and the output arbiter are
written. What the model finds is added to this section.

RTL freeze
----------

The RTL is frozen at commit b0f295d. The first full pass (scan, clock trees, routing and sign-off
at both levels) called for no RTL change after it: its fixes were in the constraints and the
layout scripts. From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, given in its commit message.
