Partition reset runs
====================

Three resets reach the partition: ``core_rst_n``, ``rx_rst_n`` and ``tx_rst_n``. The
specification asks for each reset alone in mid-traffic, and for an access in the first cycle
after it ends, at the ports that the reset holds. We read the three reset runs of the partition
testbench against that and added the cases that were missing.

``rx_rst_n`` is one pin for all four lanes, so no reset of one lane alone can reach the
partition. What each lane has of its own is the release: a synchronizer in its own ``rx_clk``,
and the rule that it keeps blocks from the sixth rising edge of that clock after the pin rises.
The missing cases were therefore per lane.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Before
     - Now
   * - ``rx_rst_n``
     - One reset in the middle of a received packet, released at one phase. ALIGN, data and
       data on edges 3 to 5 of every lane, then the ALIGN row. A single lane that kept the data
       block of edge 4 or 5 dropped it before the lock and was not seen. We also found that edge 6
       could carry the partner's last unfinished row instead of the ALIGN row, and that five rows
       stayed queued in each lane for the rest of the run.
     - Four resets, each in the middle of a received packet and each released 20 ps ahead of a
       rising edge of lane 0, 1, 2 and then 3. On edges 3 to 5 every lane sends ALIGN and data,
       then ALIGN on the lane whose edge follows the release and data on the others, and the
       ALIGN row on edge 6, followed by a VL15 packet that must reach ``ig_*``. A lane that keeps
       any of those blocks locks out of step or counts a framing error, and a lane that drops
       edge 6 loses the ALIGN row and the packet, so each lane is judged on its own. The
       partner's last row is completed with IDLE and the lanes are emptied before each release.
   * - ``tx_rst_n``
     - One long reset in the middle of a transmitted packet. A packet starts on ``eg`` in the
       first cycle of ``st_tx_ready`` and must be sent whole, and the first row that is not FILL
       must be ALIGN. Only the last first-cycle packet of a run was checked.
     - The same, then three of the shortest resets allowed, low over exactly two ``tx_clk``
       edges, each while the lanes still send the tail of a packet that has left ``eg``, so each
       cuts a packet on the wire. ``st_tx_ready`` must fall, the first row after each must be
       ALIGN, and a packet held on ``eg`` must start in the first cycle of ``st_tx_ready`` and be
       sent whole. Every first-cycle packet of a run is now checked.
   * - ``core_rst_n``
     - With packets open on both sides. A packet starts on ``eg`` in the first cycle after the
       reset. ``cfg_enable`` rose 260 cycles after the last of twelve short core resets.
     - ``cfg_enable`` rises in the first cycle after the last short reset, more than 256 cycles
       after it fell, and both VLs must advertise their whole regions (FCCL 27). The port is
       then disabled for exactly 256 cycles, once those FC blocks are out, and both VLs must be
       advertised again at once, although their FCCL has not changed.

Bench faults found on the way
-----------------------------

- The preamble of the rx release held the lanes' queues for five edges while the partner went on
  producing rows, and nothing drained them. After four releases each lane held 16 to 18 rows,
  more than the 10 rows that the bench takes to be in flight when a reset starts. An FC block 12
  rows before the reset was then expected although the reset lost it
  (``ERROR reset_rx: fc_fccl VL0 553, expected VL0 548``), and a packet behind it was taken
  for a discard. The partner now waits until every lane has sent the ALIGN row.
- The partner stopped once it had no whole row left, and kept the blocks of an unfinished one.
  After the release its first row was that one, completed with IDLE, so edge 6 carried the END
  of the last packet before the reset and the ALIGN row came a few edges later. The last row is
  now completed and sent before the lanes close.
- The credit model recorded no value while the port was disabled, and its history went on as if
  the cycles had run together, so after each new enable the bench compared an FC block with model
  values as far from it as the port had been disabled (300 cycles or more). The history now
  restarts at every enable.

Results
-------

``tests/run_port_bench.sh`` at commit ef1a2a0, seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit 4bd63af)
     - After
   * - reset_rx
     - pass, 0.1 s, 61 packets on ``ig`` (1 bad), 442 checks
     - pass, 0.3 s, 181 packets on ``ig`` (3 bad), 1,299 checks, 10,661 core cycles
   * - reset_tx
     - pass, 0.1 s, 59 packets sent, 432 checks
     - pass, 0.2 s, 122 packets sent, 870 checks, 9,208 core cycles
   * - reset_core
     - pass, 0.2 s, 752 checks
     - pass, 0.2 s, 756 checks, 8,483 core cycles

Of the four rx resets, one found the last word of its packet already on its way, so that packet
ended good and three ended bad. All four cuts counted as framing errors, as the specification
asks for a packet cut by the loss of alignment. All nine runs passed at seeds 1 to 8, and
all nine passed in the four-state simulator (``tools/port_bench_sim.sh``, seed 1) once the bench's
file list named the two kit cells of the scan reset bypass.

Each of the three short transmit resets cut a packet on the wire (after 59, 19 and 41 words),
and the packet held on ``eg`` behind it was sent whole.

Checks seen to fail
-------------------

Each was run once at seed 1 on a copy of the bench with one bad input, not kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - blocks of lane 2 one edge early, its ALIGN row on edge 5
     - ``ERROR reset_rx: packet 110 (VL15, 11 words) was discarded although its region had room``
   * - blocks of lane 0 one edge early
     - ``ERROR reset_rx: packet 26 (VL15, 11 words) was discarded although its region had room``
   * - blocks of lane 1 one edge late, ALIGN on edge 6
     - ``ERROR reset_rx: packet 68 (VL15, 11 words) was discarded although its region had room``
   * - blocks of lane 3 one edge late
     - ``ERROR reset_rx: packet 150 (VL15, 11 words) was discarded although its region had room``
   * - first FCCL expected one above the region size
     - ``ERROR reset_core: first FCCL of VL0, enabled in the first cycle out of reset is 27, expected 28``
   * - short transmit resets of 1.0 ns, over no ``tx_clk`` edge
     - ``ERROR reset_tx: the first row after the reset is not an ALIGN row``, at all three

In each rx case the probe packet was lost, the next packet on ``ig`` showed it missing, and the
discard count fell short at the end (``st_discards is 0, expected 1 to 7``).

Before the partner's last row was completed, the first case had passed, because the ALIGN row
came a few edges after edge 6 and the shifted lane still kept it. That is how the third fault
above was found.

Not covered
-----------

- Transmit resets shorter than two ``tx_clk`` edges, which the interface forbids, except as the
  bad input above.
- An ``fc_release`` in the first cycle after the core reset. The port is disabled then, and
  releases stop while it is disabled.
