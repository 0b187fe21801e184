Partition ppm run
=================

The ppm run of the partition testbench is the bench run that the requirements ask for: every
receive lane on its own clock offset within ±100 ppm, two blocks of lane skew, and corrupted
packets among the traffic. It must show no elastic-buffer overflow and every corrupted packet
ended with END_BAD. Before this change it reported a skew of 1.96 blocks and printed no figure
for the other two.

Lanes and skew
--------------

.. list-table::
   :header-rows: 1

   * - Lane
     - Offset
     - Delay of its rows
   * - 0
     - +100 ppm, the rate of the partner's rows
     - one block
   * - 1
     - -100 ppm
     - none
   * - 2
     - -37 ppm
     - half a block
   * - 3
     - +64 ppm
     - 0.4 block

A lane sends a row at its first falling edge after the row's birth plus its delay. The rows are
now born 1 ps after a falling edge of lane 0, so lane 0 sends every row two of its own edges
later, 5.1195 ns after its birth, and the other lanes send it after its birth and less than
3.9 ns after it. The skew of a row therefore stays below 5.1195 ns, 1.9998 blocks of 2.56 ns,
whatever the phases. Lane 1 runs 200 ppm faster than the births and moves 0.512 ps a row
against them, so every 5,000 rows or so it sends a row within 0.512 ps of its birth, and the
skew comes that close to the bound. No run can pass two blocks, since the bound does not depend
on the seed.

Before, the rows were born 50 ps after a rising edge of lane 0, and the late lane was lane 3
(+100 ppm, one block of delay), which sent each row 5.02 ns after its birth.

Corrupted packets
-----------------

One packet in five is corrupted: a flipped payload or VCRC bit, END_BAD, a cut by an IDLE block
or by a block with an invalid sync header, or one to three words beyond W_len. The bench counts
a corrupted packet when the partner puts it on the wire, and counts it again when a packet with
its SLID leaves the transmit lanes ending with END_BAD. The second count is taken on the wire,
so it does not rest on the bench's own relay of ``ig_bad`` to ``eg_bad``.

The run used to shorten packets too. At seed 5 that made one corrupted packet, 29 of its 52
words sent, meet check 3: its PktLen asks for 13 blocks, the partner had charged the 8 it sent,
and its region had fewer than 13 free, so the parser discarded it as the specification says
(``discards 1 (1 for room)``), and it never reached the transmit lanes. Shortened packets stay
in the errors run. In the ppm run every corrupted packet now fits the credits that the partner
spent on it, so all of them must be forwarded.

The partition shows an overflow only as the sticky ``st_eb_overflow``, so ``eb_overflows`` is
the number of times the bench saw that flag rise. The run has no core reset after power-on, so
0 means that no elastic buffer was written while full during the whole run. The bench also
fails in the cycle the flag rises.

The run fails when ``eb_overflows`` is not 0, when no corrupted packet was sent, when
``corrupted_end_bad`` differs from ``corrupted_packets``, or when the skew is below 1.995 or
above 2.0 blocks.

Results
-------

``tests/run_port_bench.sh ppm`` at commit ef1a2a0 (seed 1)::

    RUN ppm seed 1 core 1.000 ns, lanes 2.560256 2.559744 2.559905 2.560164 ns, tx 2.560256 ns, 2 data VLs
    RESULT ig packets 650 (bad 117), tx packets 650 (END_BAD 117), eg words 20148, discards 0 (0 for room)
    RESULT vcrc errors 24, framing errors 53, fc_fccl 536, lane skew 1.99974 blocks, checks 4567
    RESULT port enabled again 0 times for lost credits, 0 packets dropped at the head
    RESULT seed 1, 30741 core cycles, 11759 rows sent
    FIGURE eb_overflows 0
    FIGURE corrupted_packets 117
    FIGURE corrupted_end_bad 117
    FIGURE lane_skew_blocks 2.00
    BENCH PASS

.. list-table:: Before and after, seed 1
   :header-rows: 1

   * - Figure
     - Before (commit 4bd63af)
     - After (commit ef1a2a0)
   * - ``lane_skew_blocks``
     - 1.96
     - 2.00 (1.99974)
   * - ``eb_overflows``
     - not printed (flag checked each cycle)
     - 0
   * - ``corrupted_packets``, ``corrupted_end_bad``
     - not printed (135 packets ended bad)
     - 117, 117
   * - core cycles
     - not printed
     - 30,741
   * - run time in the simulator
     - 0.6 s
     - 0.8 s

Seeds 1 to 10 were run with ``build/tb_port/obj/tarn_port_tb +test=ppm +seed=N +period_ns=1.0``
on the binary that the script builds, and all passed with 0 overflows and the skew at 1.99974
blocks:

.. list-table::
   :header-rows: 1

   * - Seed
     - Core cycles
     - Corrupted packets, all ended with END_BAD
   * - 1
     - 30,741
     - 117
   * - 2
     - 31,397
     - 134
   * - 3
     - 32,480
     - 118
   * - 4
     - 31,243
     - 153
   * - 5
     - 31,186
     - 112
   * - 6
     - 32,032
     - 129
   * - 7
     - 33,885
     - 127
   * - 8
     - 32,368
     - 129
   * - 9
     - 32,640
     - 141
   * - 10
     - 32,269
     - 135

Checks seen to fail
-------------------

Each check was run once at seed 1 on a copy of the bench in the build folder with one bad input.
The copies were not kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - rows born 50 ps after the edge of lane 0
     - ``ERROR ppm: lane skew reached only 1.98064 blocks``
   * - rows born 0.4 ps after it, so lane 0 is 5.1201 ns late
     - ``ERROR ppm: lane skew of 2.00004 blocks is beyond two``
   * - the bench's top model drops ``ig_bad`` of the corrupted packets
     - ``ERROR ppm: 53 of 117 corrupted packets ended with END_BAD``
   * - lane 0 overflowed on purpose after the traffic
     - ``ERROR ppm: st_eb_overflow was set 1 times``

The overflow case also failed the skew check (3.03349 blocks), since the other lanes were held
back to overflow lane 0. With ``ig_bad`` dropped, the 53 packets that still ended bad were those cut or too long, which
the egress ends with END_BAD from their length alone. No other check of the run failed, since
the bench's own expectation follows the relayed ``eg_bad``. With 2.00004 blocks of skew the
partition still locked and nothing overflowed, so the design's margin beyond two blocks was not
measured.

Not checked
-----------

- The skew at the moment the deskew locks is whatever the phases give at the first ALIGN rows. The
  run does not place a lock at the largest skew.
- The overflow figure counts rises of the sticky flag, not refused blocks, which the partition
  does not report.
