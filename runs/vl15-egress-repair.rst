Repair of the VL15 claim and the egress credits
===============================================

The repair of commit 4a018ae left two faults in the top's output path. The VL15 claim let the
claimant's data packet go ahead of other inputs' waiting VL15 packets and kept a busy output
waiting for a claimant that read a long packet elsewhere. Independently, 10-word packets from two
or more inputs left IDLE blocks between packets, because the egress credit loop was longer than
the eight credits covered. Both were mended at commit 9a6878a and both levels were laid out again
from that commit. The figures come from the top bench at seed 1 unless named, the failing lines
from the testbench of commit 9a6878a built with the RTL of commit 745ea52 in a scratch tree.

VL15 claim
----------

While a claim held, ``allow_q`` admitted every request of the claimant, data included, and kept
out every other input's VL15 request, and the claim ended at any grant to the claimant. The claim
also granted the claimant as soon as the output was free, whether or not the claimant was reading
another packet, and the crossbar lets only the selected input read, so the output waited for the
rest of that packet.

The mend has three parts:

- an input other than the one being read takes part at an output only while it would read a
  packet granted now within 8 words (``rd_soon`` from its read engine);
- while a claim holds, only VL15 requests take part, of every input, and the claim ends when the
  claimant's VL15 packet is granted;
- each output passes its claim and the words it still takes before it can read another packet
  (``take_left``) to the inputs. While a VL15 head can request, the input's scheduler hands a data
  packet to the read engine only if the engine ends it within those words, with two in hand, so
  the claimant is free when the output can grant it.

A first version held data out only while the claimant was within 24 words of the end of its packet.
It passed phase 7's share (99.89 %) but two of input 0's VL15 packets waited for over 13 us there:
the claimant took its next 66-word data packet just before the output reached the end of its own,
and with packets of one length on both sides the two stayed in step. A version that kept data
packets back only until the read engine was within 8 words of being free gave 308.5 ns of VL15
latency in phase 4 against the 250.1 ns bound.

Egress credits
--------------

The loop from a word leaving the egress buffer to the word that its credit lets in is eight cycles,
and ``out_ready`` keeps three credits back for reads in flight, so eight credits left five for the
loop, 6.4 cycles at line rate. Twelve credits put the partition at 62.4 % utilization after
placement, against the floorplan check's 58 % +- 3 in the fixed outline. Ten credits and a ten-word
buffer give 60.2 % and leave seven credits, 9.0 cycles.

Testbench cases
---------------

Phases 6 to 8 of the ``arbiter`` run, with every port on one VL, HOQ_LIMIT 0 and partners of 1,500
blocks that free them within 1 to 3 ns:

- phase 6 (VL15 order): input 3 streams 66-word packets to output 4; in each of 30 rounds input 5
  sends a VL15 packet and a data packet of 2 to 20 words behind it, and input 0 a VL15 packet, all
  to output 4, with both VL15 STARTs together. Input 5's data packet must leave after both VL15
  packets;
- phase 7 (VL15 stream): input 3 streams 66-word packets to output 4; input 0 sends 40 times a VL15
  packet to output 4 and two 66-word packets to output 1. Every VL15 packet that must leave
  leaves, and output 4 leaves at most four blocks empty a VL15 packet (two changes of input of one
  slot each);
- phase 8 (share): back-to-back 10-word packets from two to eight inputs to output 4, at least
  96.6 % of the slots busy (the share that FC blocks and ALIGN rows take at most left as margin),
  and 2-word packets from five inputs for the figure.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of commit 745ea52
     - RTL of commit 9a6878a
   * - Phase 6, data packets ahead of a waiting VL15 packet
     - 10 of 30 rounds, failed
     - 0 of 30
   * - Phase 7, empty blocks at output 4 (bound 4 a VL15 packet, 160)
     - 208 (98.27 % busy), failed
     - 8 (99.93 % busy)
   * - Phase 8, 10-word packets from 2 to 8 inputs
     - 95.56 to 96.46 %, failed
     - 99.91 to 99.96 % (seeds 1 to 4)
   * - Phase 8, 2-word packets from 5 inputs
     - 99.87 %
     - 99.91 % (99.91 to 100.00 % at seeds 1 to 4)
   * - Phase 4, worst VL15 latency (bound 250.1 ns)
     - 211.2 ns
     - 203.5 ns (203.5 to 221.4 ns at seeds 1 to 4)
   * - Phase 4, worst data latency of the claimant
     - 57.6 ns (bound 90.0 ns)
     - 90.9 ns (75.5 to 90.9 ns at seeds 1 to 4; bound 133.6 ns)

The claimant's data now waits when it does not fit in the output's remaining words, and phase 4's
bound on it was derived again: up to 22 words of output 7 and an empty cycle (29.2 ns), and two
VL15 packets read ahead (51.2 ns), since the input's scheduler reads VL15 first and holds two. The
old bound counted one VL15 packet and the 8-word window (36.8 ns), and the second VL15 packet was
possible on commit 745ea52 as well.

Two bench corrections came up on the way, both in conditions that the interface allows: in the
``permits`` run an uplink packet waiting in the read engine when its peer goes down may be dropped,
and a downlink packet cut before its last word was sent can come out at full length, ended bad.

Layout
------

Both levels were laid out again from synthesis (``make final-port views-port final-top``), since
the partition's egress and the top's inputs and outputs changed and no routed database of commit
833c636 was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Outcome
   * - 1, commit f144bc7 (twelve credits, fit read unregistered)
     - top route gate
     - setup -238.8 ps at SS on the global routes, 431 ends, worst
       ``u_input_7.u_sched.act_sl[3]``; the partition at 62.4 % utilization after placement
   * - 2, commit 9a6878a
     - final, both levels
     - partition: setup +22.9 ps and hold +8.5 ps in the flow's final report, 60.2 % utilization
       after placement; top: setup +28.1 ps and hold +6.4 ps after detailed routing, no router or
       antenna violation, setup +23.8 ps and hold +5.2 ps (+5.2 ps in shift mode at FF) after the
       ECO stage, in the flow's final report
