Workload FC rate
================

The top bench's workload run passed at seeds 1, 2 and 6 and missed the 99.5 goal at seeds 3, 4
and 5. At those seeds the lowest ports are the largest-packet ports 0 and 2. Every row of
their streams was listed from a local copy of the testbench that printed each transmitted and each
generated row (the copy is not kept), over the 26 packets of the measured window.

Cause
-----

Our transmit stream is the same on every seed. Every one of the 25 gaps carries one FC block
beside the END and costs one slot, and the two ALIGN gaps cost three slots each with that FC block
inside. The partner's stream carries an FC block at every second gap only, and its ALIGN gaps cost
three or four slots, depending on where its FC blocks fall. The seed moves only the partner's
stream, between 1,758 and 1,764 slots, while ours takes 1,770.

The question was whether the partner needs our FC block at every gap. With one data VL and largest
packets at line rate, the FC block that returns block 13 of a packet must be taken within 109
cycles of its release for the assumed 40-cycle partner, and gaps come every 87 cycles, so it does.
The bench's own partner reacts at once, and it still had only 20 credits left after every start,
of which a skipped gap would take 17. A rule that waits for FCCL to move by a few blocks
keeps the loop covered only up to 6 blocks and still sends a block at every gap with largest
packets, so it would not change this figure. The FC generator and the framer were left as they
are.

The partner model sends fewer blocks for two reasons:

- It picks an FC block once per packet that it puts on the wire, so in back-to-back traffic a
  block goes at most every second gap, however often its FCCL changes. The rule picks the next
  block 8 cycles after the last one went.
- Its receive buffer is 128 blocks and frees whole packets 10 to 40 ns after they arrive, so its
  FCCL changes once per packet, where ours changes with every block read.

It also waits 16 rows (41 cycles) before it takes a slot, where the rule waits 32 cycles.

::

    RESULT port 2 to port 0: 26 packets, offered 2250.2 ns, sent in 2265.6 ns, 0 credit stall rows
    RESULT port 0 sent 46 FC blocks and received 32
    FIGURE port_gbps 99.32

    port 0 transmit:  1354.47 +3 FC ALIGN ALIGN ALIGN ALIGN IDLE;  1444.07 +1 FC IDLE;  1531.11 +1 FC IDLE
    partner 2, seed 4: 1659.11 +1 FC IDLE;  1746.15 +0;  1833.19 +0;  1917.67 +3 FC ALIGN ALIGN ALIGN ALIGN IDLE
    partner 2, seed 1: 1833.19 +1 FC IDLE;  1920.23 +4 IDLE IDLE IDLE ALIGN ALIGN ALIGN ALIGN IDLE

(Gap lines: time of the END in ns, extra slots, blocks between END and START.)

Fix
---

The plan, section FC block rate, now derives why an FC block is needed at every gap with largest
packets, states the bound of one slot per packet that follows, and says that the ``port_gbps``
figure holds against a partner that frees blocks one at a time and picks its next FC block as the
rule does. The partner model belongs to the testbench and is unchanged. No RTL changed, so the
figures below are the same before and after.

.. list-table:: Workload run, RTL as committed plus the working tree's benches (sent 2265.6 ns on every seed)
   :header-rows: 1

   * - Seed
     - ``port_gbps``
     - Offered by partner 0, ns
     - Offered by partner 2, ns
     - ``cut_through_cycles``
     - Result
   * - 1
     - 99.65
     - 2257.9
     - 2257.9
     - 21
     - pass
   * - 2
     - 99.55
     - 2257.9
     - 2255.4
     - 21
     - pass
   * - 3
     - 99.44
     - 2252.8
     - 2255.4
     - 21
     - fail
   * - 4
     - 99.32
     - 2257.9
     - 2250.2
     - 21
     - fail
   * - 5
     - 99.44
     - 2252.8
     - 2257.9
     - 21
     - fail
   * - 6
     - 99.54
     - 2255.4
     - 2257.9
     - 21
     - pass

The partition bench passed all 9 runs at seed 1, and lint of both levels gave no warning. The
other ten runs of the top bench were not run again, since no RTL changed. The figure stays under
its goal at three seeds until the partner model follows the rule.
