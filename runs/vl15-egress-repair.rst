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
       after placement; top: route gate +0.5 ps, setup +23.8 ps and hold +5.2 ps after the ECO
       stage. Own checks all passed. Sign-off of the partition failed its electrical check, 13 pins
       over the 0.32 ns slew limit at SS (worst ``_21963_/A1``, 0.3539 ns), and the top's run was
       stopped
   * - 3, commit 5884323 (partition design repair with scan_mode's case analysis lifted)
     - top route gate
     - partition electrical check passed on a trial of this commit (13 of 13); top: setup -80.7 ps
       at the gate, worst ``scan_out[64]`` at -272.6 ps before repair, core tree register arrival
       mean 600.8 ps at SS. Two trials with ``set_opt_config -area_per_period 20`` (one also with
       ``-close_reachable 1``) ended at -249.3 ps and were not kept
   * - 4, commit dbcd3e8 (egress read defined past the tenth entry, chain ends nearer scan_out)
     - final, both levels
     - partition: setup +19.9 ps and hold +9.2 ps, 60.4 % utilization after placement; top:
       -21.5 ps before and +16.6 ps after the repair at the gate, +21.5 ps and +5.5 ps after
       detailed routing, tree register arrival mean 512.6 ps (592.0 at most) at SS, setup +20.0 ps
       and hold +5.4 ps (+5.4 ps in shift mode at FF) in the flow's final report

The partition's slew miss lay on the net of the lane 2 reset bypass's ``scan_mode`` inverter, which
synthesis shares with six OA222 gates: an INVx1 that reaches from the middle of the partition to its
south edge. Both modes hold ``scan_mode`` by case analysis, so the timer gives the net no slew and
the design repair passed it over. A second design repair after the hold repair saw nothing either
(0.3692 ns at sign-off on that trial). The route stage now lifts ``scan_mode``'s case analysis for
its design repair, which buffered three nets where it had buffered two.

The port equivalence step of CI, on commit 5884323, ended INCONCLUSIVE: the ten-entry buffer's read
pointer indexed past the array at the unreached values 10 to 15, and synthesis was free to fill that
read. Those indexes now read entry 0, and the check gave EQUIVALENT for the synthesized and placed
netlists in a scratch tree.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 THREADS=8`` on a checkout of commit 0cb75f5,
whose RTL, constraints and flow are those of commit dbcd3e8, rebuilt run 4's layouts in a fresh build
folder with the same figures and gave SIGNOFF PASS at both levels: the partition with 27 checks
passed (setup +36.2 ps, hold +9.1 ps, 0.14 % drop), the top with 29 (setup +38.2 ps, hold +3.6 ps,
1.57 % drop on VDD, 4 hours 11 minutes), and every own check passed (run records Top sign-off and
Partition sign-off, sections on commit dbcd3e8). The top's bench check gave the figures of the
table above at seed 1: 0 data packets ahead in phase 6's order case, 99.93 % with 8 empty blocks in
the stream case, 99.91 to 99.96 % for 10-word packets from 2 to 8 inputs and 99.91 % for 2-word
packets from 5 inputs.
