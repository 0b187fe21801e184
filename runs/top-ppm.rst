Top bench at ±100 ppm
=====================

The ppm run of the top bench carries the requirements' deliverable: every receive lane on its own
clock at up to ±100 ppm, two blocks of lane skew, corrupted packets among the traffic, no
elastic-buffer overflow, and every corrupted packet ended with the bad-packet delimiter. The run
before this change printed only the skew as RESULT lines (1.96 blocks on every port) and did not
count the corrupted packets.

Set-up
------

Each port's four lanes run at +100, -100, +40 and -60 ppm, and the lane that takes each role
turns with the port, so that every lane position takes every role on two ports. The ports share
these four lane clocks, because each distinct clock edge costs a pass over the design. The
partner sends a row at the slowest lane's rate, and faster lanes send FILL when no block is ready.

- The +100 ppm lane gets each block one block period late, and its edges fall 10 ps before the
  block is due, so it samples each block almost two periods after the partner sent it.
- The -100 ppm lane takes each block at once. Its edges gain 0.5 ps a row on the partner's rows,
  and they reach the rows' arrival about 1,000 ns into the run, where the two lanes stand
  (2 x 2.56 - 0.0097) ns apart, 1.9962 blocks. This comes back once in 5,000 rows.
- The +40 and -60 ppm lanes are half and a quarter of a block late.
- The transmit clocks run at +100 ppm on even ports and -100 ppm on odd ones.

Traffic is 30 packets a port (65 % to port p + 3, 20 % to the uplink, 15 % to port p + 5, 5 % on
VL15) and 20 downlink packets a port. The central-stage model sends every uplink packet back down
to port p + 1, so that every packet ends on transmit lanes. 15 % of the data-VL packets are
corrupted: a flipped bit after the packet's id dword or in its VCRC (a VCRC error), END_BAD, or a
packet ended early but within its last block. A packet ended earlier than that may be dropped by
check 3, so the bench could not require its delivery. VL15 packets carry no fault here, since a full VL15 area may drop
them.

The run prints four figures and fails unless each is right, besides the bench's other checks
(every packet delivered whole and in order with its ending, credits, FC blocks, status counts):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - FIGURE
     - Rule
   * - ``eb_overflow_ports``
     - ports whose ``PORT_STATUS.eb_overflow`` is set at the end, must be 0
   * - ``corrupted_sent``
     - corrupted packets that the partners sent, at least 20
   * - ``corrupted_end_bad``
     - those that left a transmit port ending with END_BAD, must equal ``corrupted_sent``
   * - ``lane_skew_blocks``
     - the largest spread of one row's sampling edges over the four lanes, in 2.56 ns blocks;
       every port's must lie between 1.98 and 2.0

Results
-------

The bench was built with the Verilator options of ``tests/run_ctr_bench.sh`` from commit
ca67ae0 and run as ``build/tb_ctr/obj/tarn_ctr_tb +test=ppm +seed=N +period_ns=1.0``. The ppm run
is the same at 7605a10, where sign-off's bench check printed the same four figures. Seed 1
printed::

    RESULT port 0 lane skew up to 1.9962 blocks
    (the same for ports 1 to 7)
    FIGURE eb_overflow_ports 0
    FIGURE corrupted_sent 37
    FIGURE corrupted_end_bad 37
    FIGURE lane_skew_blocks 1.9962
    RESULT 400 packets transmitted (37 END_BAD), 52 on uplinks, 160 downlink packets made, 452 flows, 526 checks
    RESULT 240 lookups, 1511 uplink words, 0 uplink and 0 downlink packets cut by a link going down
    FIGURE cycles 3966
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - Seed
     - ``eb_overflow_ports``
     - ``corrupted_sent``
     - ``corrupted_end_bad``
     - ``lane_skew_blocks``
     - Core cycles
     - Result
   * - 1
     - 0
     - 37
     - 37
     - 1.9962
     - 3,966
     - pass
   * - 2
     - 0
     - 32
     - 32
     - 1.9962
     - 3,966
     - pass
   * - 3
     - 0
     - 36
     - 36
     - 1.9962
     - 3,902
     - pass

.. list-table:: Before and after, seed 1
   :header-rows: 1

   * - 
     - Before (commit 4bd63af)
     - After
   * - Lane offsets of a port
     - +100, -100, -100, +100 ppm, the same lanes on every port
     - +100, -100, +40, -60 ppm, roles turned per port
   * - Largest skew
     - 1.96 blocks, a RESULT line
     - 1.9962 blocks, a FIGURE line, checked against 1.98 and 2.0
   * - Overflow
     - status read, no figure
     - ``eb_overflow_ports 0``
   * - Corrupted packets
     - faults on VL15 and packets cut to fewer blocks, some of them allowed to be dropped, not
       counted
     - 37 sent, 37 ended with END_BAD
   * - Core cycles, CPU time
     - 4,758, 4.3 s
     - 3,966, 2.5 to 3.6 s on a loaded machine

The cycles fell because the status registers are now read once at the end instead of twice.

Checks seen to fail
-------------------

A copy of the bench with broken expectations (the skew bound lowered to 1.99 blocks, an overflow
expected on every port, one more END_BAD expected than sent), built once and not kept, failed the
run at seed 1 as it should::

    3966.8 ns ERROR ppm: port 0 reports an elastic-buffer overflow
    3966.8 ns ERROR ppm: port 0 lane skew 1.9962 blocks, expected 1.98 to 1.99
    3966.8 ns ERROR ppm: 37 of 37 corrupted packets ended with END_BAD
    BENCH FAIL ppm: 17 errors

Not checked
-----------

- The overflow figure counts ports, because ``PORT_STATUS.eb_overflow`` is a sticky bit. The
  number of overflowing writes is not seen at the pins.
- No run gives more than two blocks of skew, which the specification does not require to lock.
- Corrupted VL15 packets and packets that check 3 may drop are left to the errors run.
