=======================
Tarn-CTR interface
=======================

This is what is seen at the ports of the port partition ``tarn_port`` and of the top
``tarn_ctr``, and at the registers. The block code, the packet format, the credit loops and the
effect of each reset on traffic are given in the specification (sections Block code, Packets,
Flow control and credit loops, and Clocks, modes and resets), and are not repeated here.

Signals are active high unless their name ends in ``_n``. A pulse is high for one cycle, and a
valid signal qualifies its data in the same cycle. Signals are sampled on the rising edge of
its clock, which is ``core_clk`` unless the tables say otherwise. Where a bus carries one field
for each port p, lane n or class c, the field sits at the bit range given.

Port partition
==============

South edge, PHY and scan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``
     - in
     - 4
     -
     - lane n clock at bit n
   * - ``rx_block``
     - in
     - 256
     - ``rx_clk[n]``
     - lane n payload at [64n+63:64n]
   * - ``rx_header``
     - in
     - 8
     - ``rx_clk[n]``
     - lane n sync header at [2n+1:2n]
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - resets the four receive lanes
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock of the four lanes
   * - ``tx_block``
     - out
     - 256
     - ``tx_clk``
     - lane n payload at [64n+63:64n]
   * - ``tx_header``
     - out
     - 8
     - ``tx_clk``
     - lane n sync header at [2n+1:2n]
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - resets the transmit lanes
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, 0 until stitching

North edge, to the top
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, synchronized inside
   * - ``ig_valid``
     - out
     - 1
     - ingress word, at most one a cycle, no back-pressure
   * - ``ig_data``
     - out
     - 128
     - packet word
   * - ``ig_sop``, ``ig_eop``
     - out
     - 1 each
     - first and last word of an accepted packet
   * - ``ig_bad``
     - out
     - 1
     - verdict, valid with ``ig_eop``
   * - ``ig_class``
     - out
     - 3
     - valid with ``ig_sop``: 0 to 3 data VL, 4 VL15
   * - ``lk_valid``
     - out
     - 1
     - lookup request, in the cycle of ``ig_valid`` and ``ig_sop``
   * - ``lk_dlid``
     - out
     - 16
     - LRH.DLID
   * - ``lk_sl``
     - out
     - 4
     - LRH.SL
   * - ``eg_valid``
     - in
     - 1
     - egress word, sent only against a credit
   * - ``eg_data``
     - in
     - 128
     - packet word
   * - ``eg_sop``, ``eg_eop``
     - in
     - 1 each
     - first and last word of a packet
   * - ``eg_bad``
     - in
     - 1
     - valid with ``eg_eop``: end the packet with END_BAD
   * - ``eg_vl``
     - in
     - 4
     - valid with ``eg_sop``: VL written into the LRH
   * - ``eg_drop``
     - in
     - 1
     - valid with ``eg_sop``: drop the whole packet, credits still returned
   * - ``eg_credit``
     - out
     - 1
     - pulse for each word that leaves the egress input buffer
   * - ``fc_release_valid``
     - in
     - 1
     - blocks have left the VL buffer
   * - ``fc_release_class``
     - in
     - 3
     - its class, 0 to 4
   * - ``fc_release_blocks``
     - in
     - 5
     - blocks released, 1 to 17
   * - ``fc_fccl_valid``
     - out
     - 1
     - pulse for each received FC block of an operational data VL
   * - ``fc_fccl_vl``
     - out
     - 2
     - its VL
   * - ``fc_fccl``
     - out
     - 12
     - its FCCL
   * - ``cfg_enable``
     - in
     - 1
     - port enabled, regions and counters set when it rises
   * - ``cfg_vl_count``
     - in
     - 2
     - operational data VLs, taken when ``cfg_enable`` rises
   * - ``st_aligned``
     - out
     - 1
     - receive lanes locked
   * - ``st_rx_ready``
     - out
     - 1
     - receive lanes out of reset, synchronized
   * - ``st_tx_ready``
     - out
     - 1
     - transmit lanes out of reset, synchronized
   * - ``st_eb_overflow``
     - out
     - 1
     - sticky since the core reset: an elastic buffer was written while full
   * - ``st_discards``
     - out
     - 16
     - packets discarded by the parser checks or while disabled
   * - ``st_vcrc_errors``
     - out
     - 16
     - packets of exactly W_len words whose VCRC is wrong. Longer, shorter and cut packets are not
       counted here
   * - ``st_framing_errors``
     - out
     - 16
     - framing errors (see below)

The three counts saturate at 16'hFFFF and are cleared only by the core reset.

Partition budgets
-----------------

The partition's PHY ports carry the top's budgets, 1.0 ns input after ``rx_clk`` and 1.1 ns output
before ``tx_clk`` at the pin, since the top's port buffers delay clock and data alike. Every north
port is registered on both sides of the boundary, and each side gets 400 ps outside the partition
and keeps 600 ps for its own side. The scan ports take the same 400 ps. These budgets are not
locked.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 34 7 7 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - core clock, asynchronous core reset
   * - ``rx_clk``
     - in
     - 32
     - port p lane n at bit 4p+n
   * - ``rx_block``
     - in
     - 2048
     - port p at [256p+255:256p], lanes as in the partition
   * - ``rx_header``
     - in
     - 64
     - port p at [8p+7:8p]
   * - ``rx_rst_n``, ``tx_rst_n``
     - in
     - 8 each
     - port p at bit p, asynchronous
   * - ``tx_clk``
     - in
     - 8
     - port p at bit p
   * - ``tx_block``
     - out
     - 2048
     - port p at [256p+255:256p], ``tx_clk[p]``
   * - ``tx_header``
     - out
     - 64
     - port p at [8p+7:8p], ``tx_clk[p]``
   * - ``cs_up_valid``, ``cs_up_sop``, ``cs_up_eop``, ``cs_up_bad``
     - out
     - 8 each
     - uplink p word, first, last, verdict with the last
   * - ``cs_up_data``
     - out
     - 1024
     - uplink p at [128p+127:128p]
   * - ``cs_up_class``
     - out
     - 24
     - [3p+2:3p], with ``cs_up_sop``: input class, 0 to 3 data VL, 4 VL15
   * - ``cs_up_credit``
     - in
     - 8
     - word credit pulse for uplink p
   * - ``cs_up_req``
     - out
     - 40
     - [5p+c]: uplink p has a class-c packet waiting and no permit for c
   * - ``cs_up_permit``
     - in
     - 40
     - [5p+c]: pulse, one class-c packet may start
   * - ``cs_up_link_up``
     - out
     - 8
     - our side of uplink p is up
   * - ``cs_up_peer_up``
     - in
     - 8
     - the central stage's side of uplink p is up
   * - ``cs_dn_valid``, ``cs_dn_sop``, ``cs_dn_eop``, ``cs_dn_bad``
     - in
     - 8 each
     - downlink p word (to output p), first, last, verdict with the last
   * - ``cs_dn_data``
     - in
     - 1024
     - downlink p at [128p+127:128p]
   * - ``cs_dn_class``
     - in
     - 24
     - [3p+2:3p], with ``cs_dn_sop``: output class, 0 to 3 data VL, 4 VL15
   * - ``cs_dn_credit``
     - out
     - 8
     - word credit pulse for downlink p
   * - ``cs_dn_req``
     - in
     - 40
     - [5p+c]: the central stage has a class-c packet for output p
   * - ``cs_dn_permit``
     - out
     - 40
     - [5p+c]: pulse, one class-c packet may start
   * - ``cs_dn_link_up``
     - out
     - 8
     - our side of downlink p is up
   * - ``cs_dn_peer_up``
     - in
     - 8
     - the central stage's side of downlink p is up
   * - ``fe_req_valid``
     - out
     - 8
     - lookup request of port p
   * - ``fe_req_dlid``
     - out
     - 128
     - [16p+15:16p]
   * - ``fe_rsp_valid``
     - in
     - 8
     - lookup answer of port p
   * - ``fe_rsp_port``
     - in
     - 32
     - [4p+3:4p]: 0 to 7 local output, 8 uplink, any other value drop
   * - ``hclk``, ``hresetn``
     - in
     - 1 each
     - bus clock, asynchronous bus reset
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - AHB-Lite, ``hclk``
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     -
   * - ``ahb_hsize``
     - in
     - 3
     -
   * - ``ahb_hburst``
     - in
     - 3
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hrdata``
     - out
     - 32
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     -
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - as in the partition
   * - ``scan_in``
     - in
     - 72
     - [8p+7:8p] chains of partition p, [71:64] the top's own
   * - ``scan_out``
     - out
     - 72
     - as ``scan_in``, 0 until stitching

The budgets of the top's ports are in the specification, section Port drivers and loads.

Word formats
============

A lane block is ``{header[1:0], payload[63:0]}``, the header first on the wire. A row is the four
lane blocks of one clock cycle, and the two word slots of a row are lanes 0 and 1 and lanes 2
and 3. The word of a slot is ``{first block payload, second block payload}``, so lane 0 (or 2)
gives bits [127:64].

Every word link (``ig``, ``eg``, ``cs_up``, ``cs_dn``) carries packet words as the packet format
defines them: the LRH in bits [127:64] of the first word, the VCRC dword at dword m of the last
word and zero dwords behind it. Dword k of a word is bits [127-32k:96-32k]. No START, END or
other control block appears on a word link, since ``sop``, ``eop`` and ``bad`` stand for them.

- ``ig_data`` carries the words as received, cut at W_len. The VCRC dword is the received one.
- ``cs_up_data`` carries the stored words unchanged, with the input VL in the LRH.
- ``eg_data`` and ``cs_dn_data`` carry words whose VL and VCRC the egress replaces. Their
  received values do not matter.

Ingress link and lookup request
===============================

The partition sends each accepted packet on ``ig_*`` as its words arrive, at most one word a
cycle and one word per 1.28 cycles on average. The top must take every word and has no way to
stop the stream.

- ``ig_sop`` marks the first word and comes with ``ig_class`` and with the lookup request
  (``lk_valid``, ``lk_dlid``, ``lk_sl``).
- ``ig_eop`` marks the last word and comes with ``ig_bad``. A packet cut at its first word has
  ``ig_sop`` and ``ig_eop`` on the same word and is always bad.
- A packet is at most W_len words (the MTU of its class), and may be shorter when it was cut.
- The top starts a new block of the class region with the first word and every fourth word
  after it. The partition counts these blocks against ``free`` in the same way.

Packets that fail a parser check do not appear on ``ig_*``.

Egress link
===========

The top sends words on ``eg_*`` only against a credit. It holds 10 credits after the core reset,
spends one per word and gets one back for each ``eg_credit`` pulse. The egress input buffer holds
10 words, so a word sent without a credit is a fault of the top, and the benches check that it never
happens.

- ``eg_sop`` comes with ``eg_vl``, the VL that the egress writes into LRH.VL (15 for VL15).
- ``eg_eop`` comes with ``eg_bad``. A bad packet ends with END_BAD.
- A packet of exactly W_len words (from its PktLen) gets the new VCRC in dword m of its last
  word, and the dwords behind it are cleared. A packet of any other length leaves with its words
  unchanged apart from LRH.VL and ends with END_BAD. A one-word packet always leaves unchanged
  apart from LRH.VL and ends with END_BAD, whatever its PktLen.
- FCTBS_v grows by one at the first word of every block of an unmarked packet on data VL v, as
  that word leaves the egress, so it reaches blocks(W) at the packet's END, W being the words
  that came on ``eg``. An FC block for VL v counts every block sent on VL v before it in the
  stream, together with the blocks dropped so far.
- ``eg_drop`` with ``eg_sop`` marks a packet that the output granted without a credit check
  while the transmitter was in reset. The egress takes its words, returns their credits and drops
  it whole, whatever ``st_tx_ready`` is by then. Its blocks do not count in FCTBS.
- An unmarked packet whose first word reaches the framing while ``st_tx_ready`` is 0 is dropped in
  the same way, but its blocks count in FCTBS, as the output counted them. A packet that was being
  sent when the transmitter went into reset is dropped to its end, and its remaining blocks count
  as they leave the egress, which can be after ``st_tx_ready`` has risen again. Transmission
  resumes with the first unmarked packet whose first word comes while ``st_tx_ready`` is 1.

Buffer accounting
=================

The top pulses ``fc_release_valid`` with a class and a number of blocks, and the partition adds
them to free for that class.

- A block of a packet that is read, to an output or to the uplink, is released with 1 block when
  its last word has been read, or the packet's last word if the packet ends in it.
- A packet dropped at the head of its queue (timeout or drop result) is released whole, with the
  blocks it holds, after its last word has been written.
- Blocks of one class are released in the order in which they were taken, so free never counts a
  block ahead of one still in use.
- At most one release is pulsed per cycle. Releases stop while the port is disabled, and blocks
  still held when ``cfg_enable`` rises are not released.

The partition pulses ``fc_fccl_valid`` for each FC block received between packets for an
operational data VL, with the VL and the FCCL, in the order the blocks arrived. Two blocks can
arrive in one cycle and one pulse leaves a cycle, so a queue of four holds a burst of four blocks
in one row. A block that finds the queue full is dropped, which only a partner sending beyond its
stated FC rate can cause. The same block sets the partition's ABR of that VL to its FCTBS. FC
blocks for other VLs are ignored. The top keeps the latest FCCL of each VL as the partner's credit
limit.

Configuration and status
========================

``cfg_enable`` and ``cfg_vl_count`` come from ``PORT_CFG`` of the port. ``cfg_vl_count`` is taken
when ``cfg_enable`` rises, and 2'd3 acts as 2'd2. While ``cfg_enable`` is 0 the parser discards
every packet and counts it, and the FC generator sends nothing.

``st_framing_errors`` counts each of these once:

- a data block between packets
- a START at an even stream position
- an ERROR block
- a packet cut by a control block, an ERROR block or the loss of alignment. The block that cuts
  the packet is not counted again, so an ERROR block that cuts a packet counts once.

The ``st_*`` signals reach the registers through ``PORT_STATUS``, ``DISCARDS`` and ``ERRORS``.

Central links
=============

Link-up
-------

``cs_up_link_up[p]`` and ``cs_dn_link_up[p]`` rise 16 cycles after the core reset ends and stay 1
until the next core reset. A link is up when both our bit and the peer's bit are 1. A side whose
bit falls must keep it at 0 for at least 16 cycles, one round trip of the link, so that no word,
credit or permit from before is still in flight when the link is up again. The central stage must
keep the same rule for its own bits. While a link is down:

- its word credits and permits are cleared on both sides
- downlink words are dropped and the downlink FIFO is flushed
- a downlink packet whose first word had gone to the egress is ended there with ``eg_eop`` and
  ``eg_bad``, and one that had not started is dropped with its reservation
- an uplink packet that had started is dropped, its remaining words read and discarded, and
  the central stage ends its own copy as bad
- an uplink packet that was waiting to start on a permit is dropped whole, its words read and
  discarded, and counted in ``DISCARDS[31:16]``, since no part of it reaches the central stage

``cs_up_peer_up`` is registered before the input uses it. Words read before the register falls
still go out on ``cs_up_*`` up to two cycles after ``cs_up_peer_up`` falls at the pins, and a
packet whose first word goes out in that window counts as started, not as dropped.

Word credits
------------

Both directions carry one word a cycle at most, and a word needs a credit.

- Uplink: our counter starts at 0 when the link comes up, grows by one for each
  ``cs_up_credit`` pulse, and falls by one for each word sent. It holds up to 15 credits, and the
  central stage must not give more.
- Downlink: when the link comes up we send eight ``cs_dn_credit`` pulses, one a cycle, and then one
  pulse for every word that leaves the 8-word downlink FIFO. If the link goes down during the
  eight pulses, they start again when it is up.

Our part of each loop is four cycles, which the specification derives in section Central links.

Permits
-------

Each link carries one request bit and one permit bit per class each way, and a permit lets
exactly one packet of that class start.

Uplink:

- ``cs_up_req[5p+c]`` is 1 while the head packet of a class-c queue of input p wants the uplink
  and no permit for c is stored.
- A ``cs_up_permit[5p+c]`` pulse stores a permit for c. Starting a class-c packet on the uplink
  uses it.
- The central stage may send a permit before it sees a request. It must not send one while a
  permit for c is stored, and such a pulse is lost.

Downlink:

- The central stage holds ``cs_dn_req[5p+c]`` while it has a class-c packet for output p that has
  not started.
- Output p reserves MTU blocks of its VL c credits (nothing for VL15) and pulses
  ``cs_dn_permit[5p+c]`` once.
- The central stage then sends exactly one class-c packet, and may start it in any later cycle.
- Output p sends no further permit for c until that packet has started at the FIFO head and its
  last word has been written into the downlink FIFO. The reservation is settled at the packet's
  last word to the blocks of the words received.
- When several classes can be permitted, the permits take turns in a round robin over the
  requesting classes, VL15 included.
- A packet's ``cs_dn_class`` must be a class for which a permit is outstanding. The output
  grants no permit for a data VL that is not operational on port p.

Forwarding engine
=================

``fe_req_valid[p]`` and ``fe_req_dlid`` leave from registers at the pins, at most one request of a
port per cycle. The answer for a request at the pins in cycle t is at the pins in cycle t + 4
(``fe_rsp_valid[p]``, ``fe_rsp_port``), and the answers of one port come in request order. The
engine cannot stall, and an answer without a request outstanding is ignored. During the core reset
no request is sent, and answers are ignored.

Registers
=========

The registers sit in ``core_clk`` behind an AHB-Lite slave in ``hclk``. ``ahb_haddr`` is the byte
address, and only 32-bit transfers at word addresses are served.

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. NONSEQ and SEQ
  are served alike, IDLE and BUSY get a zero-wait OKAY, and ``ahb_hburst`` and ``ahb_hprot`` are
  ignored.
- A served transfer waits while its request crosses to the core and back, and ends with OKAY
  within 8 ``hclk`` cycles. Reads return the register value in the last cycle.
- A transfer with ``ahb_hsize`` other than 3'b010, with ``ahb_haddr[1:0]`` not 0, or while the
  core is in reset as seen in ``hclk``, gets a two-cycle ERROR response starting in its first
  data-phase cycle: ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then both 1. A transfer waiting on the
  core when the core reset comes also ends with ERROR, and a write that ends so has no effect
  after the reset. This holds also for a transfer whose address phase comes in the ``hclk``
  cycles after ``core_rst_n`` falls, before the slave sees the reset: after a reset the core takes
  no request until the slave has seen the reset and its end, so a request sent before is never
  performed, and each access is performed at most once.
- Any other address reads 0, writes to it are ignored, and both end with OKAY. Writes to
  read-only registers are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 16 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 32'h7443_0001
   * - 0x004
     - ``HOQ_LIMIT``
     - RW
     - [15:0] head-of-queue timeout in core cycles, 0 off, reset 16'd4096. Values 1 to 3 run out
       before the lookup result and drop every packet that arrives at an empty class queue.
   * - 0x100 + 0x20p
     - ``PORT_CFG``
     - RW
     - [0] enable, [2:1] vl_count, reset 0
   * - 0x104 + 0x20p
     - ``SL2VL``
     - RW
     - [2s+1:2s] data VL for SL s, 16 entries, reset 0
   * - 0x108 + 0x20p
     - ``PORT_STATUS``
     - RO
     - [0] aligned, [1] rx_ready, [2] tx_ready, [3] eb_overflow, [4] uplink peer up, [5] downlink
       peer up
   * - 0x10C + 0x20p
     - ``DISCARDS``
     - RO
     - [15:0] partition discards, [31:16] top drops (timeout, drop result, or an uplink packet
       lost before it started)
   * - 0x110 + 0x20p
     - ``ERRORS``
     - RO
     - [15:0] VCRC errors, [31:16] framing errors

Port p runs from 0 to 7. Unlisted bits read 0. The registers are reset by ``core_rst_n``, not by
``hresetn``. ``SL2VL`` of port p maps the packets that leave output p, and a change applies to
grants after the write. The top's drop count saturates at 16'hFFFF like the partition's counts.

Resets at the ports
===================

A domain leaves reset on the second rising edge of its clock after its reset pin rises. Until then
its ports accept nothing:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Ports while it is asserted
   * - ``core_rst_n``
     - ``ig``, ``eg``, ``lk``, ``fc`` and ``cfg`` inputs ignored, outputs 0, ``st_rx_ready`` 0.
       ``st_tx_ready`` still shows the tx domain. Central-link and forwarding-engine inputs
       ignored, ``cs_*_link_up`` 0 (and for 16 cycles after), ``cs_*_req``, ``cs_*_permit``, ``cs_*_credit`` and
       ``fe_req_valid`` 0. AHB transfers end with ERROR.
   * - ``hresetn``
     - AHB inputs ignored, ``ahb_hreadyout`` 1, ``ahb_hresp`` 0. A transfer whose address phase
       comes before the slave leaves reset is not served.
   * - ``rx_rst_n[p]``
     - ``rx_block`` and ``rx_header`` of port p ignored, ``st_rx_ready`` 0.
   * - ``tx_rst_n[p]``
     - ``tx_block`` and ``tx_header`` of port p carry FILL on every lane, ``st_tx_ready`` 0.

The core reset as seen in ``hclk`` starts within three ``hclk`` edges after ``core_rst_n`` falls,
lasts at least one edge whatever the pulse width, and ends on the fourth ``hclk`` edge after
``core_rst_n`` rises. A transfer whose address phase comes after that is served normally. After
a core reset of any width every register holds its reset value, and no access made before the
reset is served again.

A served transfer that ``hresetn`` cuts off on or after the edge where its request leaves for the
core is still completed there exactly once, so a write takes effect, and only its response is lost. The first
transfer after the bus reset waits for that access to finish and still ends within the 8 cycles
given under Registers. Address, direction and write data reach the core only together with a new
request, so neither that transfer nor one whose address phase came during the reset is combined
with the data of the transfer that was cut off.

``st_tx_ready`` follows ``tx_rst_n`` alone, so it stays 1 through a core reset alone. A packet
whose first word comes on ``eg`` in the first cycle after the core reset ends is transmitted whole.
It leaves behind an ALIGN row once the transmit FIFO has restarted, about ten cycles later, and
the egress holds its words meanwhile.

``tx_rst_n[p]`` must stay low over at least two rising edges of ``tx_clk[p]``. After a shorter
pulse one side of the transmit FIFO can restart before it has seen the other side's reset,
and rows written before the reset may then leave ahead of the ALIGN row. Pulses of 0.5 and 1.0 ns
in the middle of a packet did so in simulation of the RTL.

The receive lanes take longer than the rule above. After ``rx_rst_n`` rises, each lane keeps
blocks from the sixth rising edge of its own ``rx_clk`` (the fourth after its domain leaves
reset), provided the core is out of reset. Blocks on the earlier edges are dropped. The wait lets
the core side of the elastic buffer see the lane up at any phase of ``core_clk``, so the first
block kept does not depend on that phase. The lanes then lock on the first complete ALIGN row
among the blocks kept. Blocks before the lock are dropped and counted nowhere, in the ``st_*``
counts or in ABR.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or more inputs request one output in one cycle
     - Round robin over inputs 0 to 7, VL15 requests first. The pointer moves to one past the
       winner when the winner takes its grant. A request in its third cycle, or in the low cycle
       after it, keeps its place but is not granted, and the output waits for it.
   * - A request while the output reads another packet
     - The input being read may be granted its next packet at any time. Another input takes part
       only while it would read a packet granted now within 8 words, and is granted only once the
       packet being read has at most 8 words left by its length in blocks, so the output does not
       wait for an input that reads towards another output. One packet can be granted ahead.
   * - A VL15 request that wins while the output cannot grant it
     - The input claims the output. Until the claimant's VL15 packet is granted, only VL15
       requests take part, of every input, and the input being read is not granted again. The
       claimant meanwhile reads only data packets that end before the output can read another
       packet. The claim also ends once the claimant has been absent for 63 cycles in which it
       could have been granted.
   * - A downlink packet at the FIFO head and local requests
     - The downlink's start at the FIFO head is not one of the output's decisions and is not
       spaced three cycles from them, since its credits were reserved with its permit. It starts
       once the local packets already granted have passed the crossbar, and no local grant is
       made while it waits.
   * - Downlink permit requests of several classes in one cycle
     - Round robin over the requesting classes, VL15 included.
   * - A local grant and a downlink permit both possible in one cycle
     - One decision at a time, and at most one every three cycles. When both are possible they
       alternate, a permit after a grant and a grant after a permit.
   * - A data packet to an output whose transmitter is in reset
     - Granted, or permitted on the downlink, without a credit check and without counting blocks,
       and marked with ``eg_drop``. The egress drops it whole and returns its credits. It is not
       counted in FCTBS.
   * - The transmitter leaves reset before or during such a packet
     - The marked packet is dropped whole, and the next unmarked one is sent.
   * - The transmitter enters reset before an unmarked packet reaches the framing
     - That packet is dropped whole. Its blocks count in FCTBS as they did at the output, so the
       partner's ABR takes them from our next FC block for that VL and its FCCL gives them back.
   * - A grant arrives in the cycle after an input's request has ended
     - Given back. The input keeps its request low for at least one cycle between two requests,
       and a grant is taken only by a request that was valid and unchanged in both cycles.
   * - A head packet waits more than ``HOQ_LIMIT`` cycles
     - Dropped within four more cycles, counted in ``DISCARDS[31:16]``, blocks released after its
       last word is stored. A grant that comes in that window may win, and the order is free,
       but the packet is either sent or dropped and counted, never both.
   * - A new packet starts at the start block of the packet being read
     - Allowed, since that block was released. The read of the older packet is not affected.
   * - ``fc_release`` and a block allocation for one class in one cycle
     - Both apply: free rises by the released blocks and falls by one.
   * - ``fc_release`` and a block of an arriving packet in one cycle
     - Both apply, and the FCCL in the next cycle shows both.
   * - An FC block received in the cycle a packet ends
     - Both are processed. Several FC blocks for one VL each give an ``fc_fccl_valid`` pulse, and
       the top keeps the last.
   * - A ``cs_up_credit`` pulse in the cycle a word is sent
     - Both apply, and the count is unchanged.
   * - A ``cs_up_permit`` pulse in the cycle a class-c packet starts on the uplink
     - The start uses the stored permit and the pulse stores a new one.
   * - A ``cs_up_permit`` pulse while a permit for c is stored
     - Lost. The central stage must not send it.
   * - A peer goes down with a permit outstanding
     - The permit and its reservation are cleared. A packet already started is ended as described
       under Link-up. On the uplink, a packet already waiting on that permit is dropped and
       counted in ``DISCARDS[31:16]``.
   * - A downlink word without a credit, or for a class without a permit
     - A fault of the central stage. Behaviour is not defined, and the benches check that their
       central-stage model never does it.
   * - ``cfg_enable`` falls while a packet is being received
     - The accepted packet completes. Later packets are discarded.
   * - ``cfg_enable`` rises while a packet is being received
     - A packet whose first word came while the port was disabled is discarded, and none of its
       blocks count in ABR, so the first FC block of each VL after the rise carries the region
       size.
   * - An AHB write followed by a read of the same register
     - Served in order, so the read returns the written value.
   * - An AHB access during the core reset
     - Two-cycle ERROR at once. Writes have no effect.
   * - An AHB access in the first ``hclk`` cycle after the core reset ends in ``hclk``
     - Served normally.
   * - A status count read while it changes
     - Returns the value before or after the change, and the order is free.
   * - A ``SL2VL`` or ``HOQ_LIMIT`` write during traffic
     - Applies to decisions after the write, and the order against a decision in the same cycle is
       free.
