==================================
Model check of the credit protocol
==================================

Credits decide every transfer in Tarn-CTR, so the flow-control protocol is checked in Murphi
before the VL buffer control and the output arbiter are written. Two models sit in
``model/murphi``. The message model follows the messages between a link partner, one port's VL
buffer, one output, its link partner and the central stage. The pipeline model follows the output
arbiter cycle by cycle. ``make model`` runs both (``model/murphi/model.mk``, which the top
Makefile can include). It compiles each verifier with ``-O2 -mcx16``, runs it on eight threads,
and fails on any error, on a missing ``rumur`` and on a run longer than five minutes. It runs
outside CI.

Every proposed fix below is a constant at the top of its model. ``make model`` checks the
protocol with the fixes, and then drops each fix in turn and expects its counterexample back, so
every property is seen to fail once.

Message model
=============

``credit_messages.m`` has two sides that meet at the class queues of the input port.

- Receive side: a link partner sends packets on VL0 against FCCL and FCTBS. The ingress runs the
  parser's check 3, allocates region blocks as words arrive, adds to ABR at the packet's end and
  sends FC blocks at any time. Packets leave the class queue in order by grant or head-of-queue
  timeout, and ``fc_release`` returns their blocks. The wire can lose a START, cut a packet short,
  or bring a packet of another VL (a hit VL field), at most one such error between two FC blocks
  from the partner.
- Output side: one output with data VL0 and VL15. The local input feeds VL0 through its class
  queue, and the downlink brings both classes under request bits, permit pulses and word credits.
  The output reserves an MTU for each permit, settles at the packet's end, merges both sources
  onto the egress one packet at a time, and its transmitter can enter and leave reset at any time.
  The central stage can go down and come up at any time, and the link-up bit travels in order with
  the words.

Any message that its receiver does not expect is an error: a downlink word without a credit or
outside a packet, a start without a permit, a permit that was not asked for, or a credit beyond
the FIFO. The invariants are:

- no region block is allocated twice or released while free, and blocks in use plus free blocks
  equal the region
- a packet sent within its credits is never discarded by check 3
- the output's partner is never sent more blocks than it holds
- reservations are settled exactly once
- local packets of one VL reach the partner in order, and the words of two downlink packets never
  mix

Liveness is checked with Rumur's ``liveness`` (from every state a state can be reached): the input
port's partner can regain its full credit, the output can regain its full credit, and the central
stage can regain every downlink credit. A hang with enabled rules, or a lost credit, fails these.

The run is split in two, because the joined model did not finish in five minutes (more than 115
million states). In each run the other side is replaced by its most general behaviour at the
class queues: any packet that fits its region can arrive, and the head can leave at any time.

Arbiter pipeline model
======================

``arbiter_pipeline.m`` has one rule a core cycle, whose parameters are the inputs of that cycle.
It holds the output's tables: the SL-to-VL map (two SLs, two VLs, rewritten at any time), and for
each VL the FCCL, the sent count, the reservations and the registered credit count. The
registered count is written at the end of each cycle from the table values of the cycle start, so
a decision reads values one cycle old. Decisions are spaced two cycles apart. The local input
holds its request until a registered grant arrives, or for at least two cycles, and the downlink
asks for permits and brings permitted packets to the FIFO head. At a packet's last word the
reservation is settled into the sent count, and the partner takes the blocks.

The check is that the partner never receives more than its region, that a grant is used by the
request it answers and is never smaller than the packet, that grants are two cycles apart, and
that every VL can regain its full credit.

Sizes
=====

Sizes are cut down so that requests still collide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Models
   * - words in a credit block
     - 4
     - 2
   * - packet length, words
     - 2 to 66
     - 2 to 3 (1 or 2 blocks)
   * - receive region, blocks
     - 13 to 54
     - 2
   * - output partner region, blocks
     - partner's own
     - 2 (message), 3 (pipeline)
   * - credit counters
     - modulo 4096
     - modulo 16
   * - downlink FIFO, words
     - 8
     - 2
   * - messages in flight each way on a central link
     - about 7 cycles of loop
     - 2

The credit counters of each VL are shifted together so that ABR and the sent count stay at zero,
because only their differences matter. This removes the free-running offset from the state.

Runs
====

Runs on this machine with eight threads, all with the proposed fixes in place:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - message model, receive side
     - 10,157
     - 31,052
     - under 1 s
   * - message model, output side
     - 3,775,848
     - 26,172,532
     - 61 s
   * - pipeline model
     - 331,936
     - 32,678,704
     - 127 s

Most of the pipeline run is spent proving the liveness property. ``make model`` took 3 min 45 s
in all, with the six counterexample runs each under one second.

Counterexamples
===============

Each counterexample below was found with the protocol as first written. The trace is given in
the model's sizes, and each becomes a bench test under the name given.

**C1. A negative credit difference reads as a large credit.** The partner's rule starts a packet
of b blocks when (FCCL - FCTBS) mod 4096 is at least b. Trace: we advertise FCCL 2. The partner
sends a 3-word packet (2 blocks) and its FCTBS becomes 2. After the first word one block is
allocated, and an FC block advertises ABR 0 plus free 1, so FCCL 1. At the packet's end the
partner reads (1 - 2) mod 16 = 15 credits, starts another packet, and check 3 discards it. With
ABR counted block by block, as the specification now has it, FCCL no longer falls while a packet
arrives. It still falls when an FC block resets ABR to the partner's FCTBS after a hit VL field,
and the output arbiter reads its own credits in the same way.
Fix: a packet of b blocks may start when (FCCL - (FCTBS + b)) mod 4096 is at most 2048, as
InfiniBand states it. A negative difference is then no credit. This is now in the specification,
sections Link partner and Output arbiter, and the output arbiter reads its credits this way. Bench
test:
"credits: FC block with FCCL below FCTBS gives no credit".

**C2. Blocks lost on the wire never return.** With FCTBS unused on receive, ABR counts only what
arrives. Trace: the partner sends a 3-word packet (2 blocks). The wire cuts it after 2 words, and
ABR grows by 1. The partner has lost one block of credit for good, and a second such error leaves
it none. The liveness check fails. Fix: an FC block received for an operational data VL sets ABR
to the FCTBS it carries. This is now in the specification, section Link partner. Bench test:
"credits: packet cut on the link, credits back after the next FC block".

**C3. The egress and the arbiter judge a transmitter reset at different times.** While the
transmitter is in reset the output grants without a credit check, and the egress drops packets.
Trace: the partner holds its full 2 blocks. The transmitter enters reset, and a 1-word packet is
granted without credits. The transmitter leaves reset before the packet reaches the egress,
which then sends it, and the partner is overrun. Fix: the arbiter's decision travels with the
packet (a drop bit with ``eg_sop``), and the egress drops exactly the packets granted without a
credit check, whatever ``st_tx_ready`` is by then. Those packets are neither reserved nor counted.
The drop bit is ``eg_drop`` on the partition's egress link (interface specification, section
Egress link). Bench test: "tx reset: packet granted during reset is dropped after the transmitter returns".

**C4. A short link-down leaves pulses in flight.** Trace: the output sends a permit for class 0.
The central stage goes down and comes up again while the permit pulse is still on the link. The
pulse reaches the new central stage, which has asked for nothing. Had it queued a class-0 packet
by then, it would have sent it under a permit whose reservation the output had already dropped,
and stale credit pulses would likewise give it more credits than the FIFO holds. Fix: a side
keeps its link-up bit at 0 for at least one round trip of the link (16 core cycles) after it
goes down, so that no word, credit or permit from before is still in flight when both bits are 1
again. Our side also holds both bits at 0 for 16 cycles after the core reset ends (interface
specification, section Link-up). Bench test: "central link: peer down for one cycle with a permit
and credits in flight".

**C5. A permit and a grant read the same stale credit count.** Trace: in cycle 1 the output
sends a permit for VL0 and reserves 2 of the partner's 3 blocks. In cycle 2 a local request for
2 blocks is granted from the registered count, which was written before the reservation and
still shows 3. Both packets go out, and the partner receives 4 blocks. Fix: a permit is a
decision like a grant, and decisions on one output are at least two cycles apart. This is now in
the specification, section Output arbiter. Bench test: "arbiter: permit and local grant on one VL
in adjacent cycles".

**C6. A registered grant is taken by the next request.** The input may move on after holding a
request for two cycles, and the grant may come the cycle after the request. Trace: the input asks
for a 3-word packet. In the cycle it moves on to a 2-word request, the arbiter grants the first
one. The grant arrives a cycle later and the input sends its new packet against the reservation
and VL of the old one. A larger packet, or one of another VL, overruns the partner. Fix: an input
that moves on keeps its request low for one cycle first. A grant in that cycle belongs to the old
request and is taken for it. The RTL keeps the request low for one cycle between two requests, and
passes a grant only to a request that was valid and unchanged in the cycle before, so a grant in
that cycle is given back rather than taken (specification, section Output arbiter). Bench test:
"arbiter: grant arrives in the cycle an input moves on".

Decisions
=========

The models needed these rules, which the specification should state:

- ``fc_release`` returns blocks(words stored), not blocks(W_len), since a cut packet holds only
  the blocks it wrote.
- free_v falls in the partition when a word of an accepted packet is passed to the top, so check 3
  of the next packet sees every block of the one before.
- The local reservation is blocks(W_len) of the request, and the settle adds blocks(words sent) to
  the sent count. A downlink packet reserves an MTU and settles the same way.
- The settle uses the VL latched at the grant. The SL-to-VL map can be rewritten while a packet is
  out, so the map is not read again.
- All changes to one VL's counts in one cycle (grant, permit, settle and a new FCCL) go into one
  write.
- The central stage holds ``cs_dn_req[5p+c]`` while it has a class-c packet for output p that has
  not started.
- A downlink permit that arrives with no packet waiting is a fault of the sender, like a word
  without a credit.
- When the peer goes down, a downlink packet already on the egress is ended with one more word
  carrying ``eg_eop`` and ``eg_bad``. That word counts in the settle, and the packet stays within
  its MTU reservation because its last word had not arrived.
- A VL15 permit reserves nothing and its packet is not counted.
- The head-of-queue timeout drops only a head that has not been granted, and releases its blocks.

What the models leave out
=========================

- One receive VL. A hit VL field is seen from VL0 as a lost packet and as an uncounted arrival.
- The wire and the FC path take no time, so an FCCL is never older than the FC block that set it.
- Cut-through. A packet is read after its last word is stored.
- The uplink, our own core reset, and packets cut by the transmitter's reset half way (their
  blocks at the partner come back only through the ABR rule of C2).
- The output's partner is a standard receiver whose FCCL never falls.
- In the pipeline model, the downlink FIFO is a flag for a permitted packet at its head, FCCL
  updates arrive between cycles, and the egress word credits and ``rd_ready`` never stall.
