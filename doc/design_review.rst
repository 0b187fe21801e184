=============
Design review
=============

The plan was worked through with concrete cases before any design work, and the fixes were
taken into the specification. Rows R1 to R12 come from the first pass over the plan, and rows S1
to S5 from a second pass over the fixes. Rows T1 to T4 come from the model check of the credit
protocol and the first partition bench runs, which changed the architecture, and from a pass over
those fixes. Each row gives the case that failed, its severity, the
fix as the specification now has it, and the run that covers it. The runs named are those of
the partition bench (workload, ppm, errors, vl15, fc, egress, reset_rx, reset_tx, reset_core) and
of the top bench (workload, ppm, reset_core, reset_rx, reset_tx, reset_hclk, errors, contention,
permits, lookup, hoq), where VL15 traffic at the top runs inside errors. The top's reset runs take
each reset alone in the middle of traffic and make an access in the first cycle after it ends:
``core_rst_n`` and ``hresetn`` with AHB transfers, every port's ``rx_rst_n`` with the block on the
first lane edge that the lanes keep, and every port's ``tx_rst_n`` with the first row after the
release. Every run of both benches passes at seed 1.

The partition bench applies each reset alone in mid-traffic and then accesses the ports behind it
in the first cycle that they accept. In reset_rx the lanes are reset four times in the middle of a
received packet, each release coming just ahead of a rising edge of another lane, and every lane
must drop the blocks of its edges 3 to 5 and keep the ALIGN row of its sixth edge. In reset_tx,
after one long reset and three of the shortest allowed (two ``tx_clk`` edges), a packet starts on
``eg`` in the first cycle of ``st_tx_ready``, and the first row sent is an ALIGN row. In
reset_core a packet starts on ``eg`` and ``cfg_enable`` rises in the first cycle after a core
reset.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 0 sends to port 5 on VL0, saturated, 256-byte payloads. The next packet's lookup
       result waited for a masked write and a peek while the previous packet was queued, and the
       output lost 4 to 5 cycles a packet (84 % of line rate, under 64 % with 2-word packets).
     - high
     - Every packet's result sits in its flip-flop descriptor (S3). The next packet is requested
       while the current one is read, the reader runs ahead to the writer, and the egress credits
       and the transmit FIFO hold the lead.
     - workload, back-to-back packets on one VL, ``port_gbps`` at least 99.5
   * - R2
     - One data VL, 1 KB packets, 16 credits. The partner waits about 30 cycles for the last
       block to be freed and advertised, plus an FC block behind an outgoing packet, so the port
       carried 55 % to 77 % of line rate.
     - high
     - A single data VL gets all 54 data blocks. The loop is derived (162 cycles worst case) and
       three largest packets fit in 51 blocks. The MTU follows the VL count.
     - workload, largest-packet ports
   * - R3
     - A subnet management packet on VL15 was discarded as an unknown VL, so no link could ever
       be brought up.
     - high
     - VL15 is class 4 with a 10-block area for two SMPs, outside credit flow control, served
       first and discarded when the area is full.
     - vl15
   * - R4
     - A bit error turns PktLen 23 into 535, or moves a packet from VL1 to a full VL3. The
       ingress wrote past its region or stalled into an elastic-buffer overflow, the egress
       misframed the rest of the VL, or the head waited for credits that never came.
     - high
     - The parser checks VL, length against the MTU and room in the region before anything is
       stored. Packets are stored at their received length (S4), and the egress ends a packet
       bad when its length and PktLen disagree.
     - errors
   * - R5
     - Downlink at line rate with a 4-word FIFO. The loop was five cycles, so four credits gave
       0.8 words a cycle against 0.78 needed, and one more stage on either side cut the port to
       85 Gb/s.
     - medium
     - The FIFO is 8 words, which covers a loop of 10.2 cycles: our 4 and up to 6 for the
       central stage.
     - workload, downlink ports
   * - R6
     - Output 5 has no VL0 credits and 16 VL2 credits. A VL0 packet at the head of downlink 5
       waits, and a VL2 packet behind it never leaves, which can deadlock a fabric that separates
       routes by VL.
     - high
     - Request and permit bits per class on both central links. A permit goes out only with a
       reservation for one largest packet, and lets one packet start (S1, S5).
     - contention, permits, credit protocol model
   * - R7
     - Port 2 sends a 64-word packet to port 5, and ``tx_rst_n[5]`` is held for 10 us after 20
       words. The egress stopped returning credits, port 2 stayed bound to the packet, and port
       2's other outputs and then its partner's credits stopped.
     - high
     - The egress keeps taking words while its transmitter is in reset, returns the credits and
       drops whole packets. The output keeps granting it (S2).
     - reset_tx: port 3's ``tx_rst_n`` alone for 400 cycles in the middle of a packet while the
       other outputs and input 2 must go on, then each other port's alone in the middle of a
       packet, each with ``st_tx_ready`` read 0, an ALIGN row first after the release and every
       packet started after the release sent
   * - R8
     - ``core_rst_n`` alone while the central stage stays up. Downlink words in flight were
       dropped and their credits lost for good, an uplink packet that had started was never
       ended, and the open packet on the wire was never ended.
     - high
     - Link-up bits each way. A side whose peer is down clears credits and permits, drops words
       and ends open packets bad, and eight credits are sent again at link-up. The tx domain
       keeps its own open-packet flag and sends END_BAD.
     - reset_core, with a central-stage model that stays up and a packet open on every port's
       transmit lanes and on both central links; in the partition bench also with an egress packet
       and a rise of ``cfg_enable`` in the first cycle after a core reset, and the port enabled again
       after the shortest disable (256 cycles)
   * - R9
     - A status read during ``core_rst_n`` held ``ahb_hreadyout`` low for the whole reset, which
       hangs the bus.
     - medium
     - Any access while the core reset is seen in ``hclk`` ends at once with a two-cycle ERROR.
     - reset_core: a read waiting on the core when the reset comes ends with ERROR, accesses
       during the reset get the two-cycle ERROR, a write in the first ``hclk`` cycle after it is
       served. reset_hclk: a bus reset before a read's request has left, with a write during the
       reset that must have no effect and a write in the first cycle after it, and a bus reset
       over one edge after a write's request has left, which must still take effect, with a read
       in the first cycle after it
   * - R10
     - 264 receive inputs with a 0 ns minimum delay and up to 350 ps of rx insertion need about
       385 ps of data delay, about 1,300 hold cells, and 1,100 port buffers were also missing
       from the partition count.
     - medium
     - Both are counted in the partition's unit table. The rx trees aim at about 100 ps with the
       pins beside their lanes, and the flow may use the kit's hold-buffer cells.
     - first synthesis and placement of the partition (counts, utilization)
   * - R11
     - The downlink FIFOs and uplink registers hold thousands of flip-flops, and about 4,350 macro
       input nets need hold buffers against the macros' 50 ps hold, so the top is far above
       18,000 cells.
     - medium
     - The specification carries the corrected count (about 51,000 with the descriptors and the
       8-word FIFOs) and clocks the macros about 30 ps early.
     - first synthesis of the top, hold at the fast corner after the clock tree
   * - R12
     - 108 um of partitions and an 89 um strip fill the 197 um die height, with no room for the
       south port buffers.
     - low
     - The die is 200 um tall with a 3 um buffer band.
     - floorplan check in CI
   * - S1
     - Ready bits kept a reservation for one largest packet standing on every class whose bit
       was up, whether a packet came or not. With four VLs the partner advertises 13 blocks a VL,
       and a standing reservation of 9 left 4, so local packets of 5 blocks or more on that VL
       were never granted.
     - high
     - A request bit per class from the central stage. The output reserves only for a requested
       packet and settles the unused credits when the packet's length is known at its end.
     - contention, permits
   * - S2
     - With the fix of R7 the output stopped granting a port whose transmitter was in reset. A
       head packet for that port then waited for the whole reset, and every packet behind it in
       the same class queue, bound for healthy outputs, waited too.
     - high
     - The output keeps granting a port whose transmitter is in reset, without a credit check,
       and the egress drops the packets. A head that gets no grant for ``HOQ_LIMIT`` cycles is
       discarded.
     - reset_tx, contention
   * - S3
     - A packet queued behind another had its lookup result written into the LRH reserved bits.
       The egress rewrites only the VL, so the bits left on the wire and the invariant CRC failed
       at the destination for every packet that had waited.
     - high
     - Results are kept in flip-flop descriptors. The stored packet is never modified, and only
       its VL is rewritten at the egress.
     - workload and contention, with the bench comparing every delivered byte except VL and VCRC
   * - S4
     - PktLen of a 6-word packet flipped to 263. Padding to 66 words wrote 60 words while the
       next packet kept arriving, so the elastic buffers overflowed, and 17 blocks were counted
       where the partner had spent 2, which moved its credit limit.
     - high
     - Packets are stored at their received length and cut at W_len, blocks are allocated as
       words arrive, and ABR counts the blocks of the wire length.
     - errors, ppm
   * - S5
     - A ready bit stays high for a cycle or two after its reservation is used, because it is
       registered at both ends. The central stage saw it still high after starting a packet and
       started a second one without a reservation, which then blocked the downlink as in R6.
     - high
     - Permits are pulses, each for exactly one packet, and the next permit of a class waits
       until that packet has started at the FIFO head and its last word is in the downlink FIFO.
     - permits
   * - T1
     - Partition bench, one data VL, back-to-back 1,024-byte packets. A packet's blocks came back
       only after its last word was read, so three whole packets held credits. FC blocks waited
       behind outgoing largest packets and the loop ran past the 172.8 cycles that 54 blocks
       cover, and the port carried 94.7 Gb/s.
     - high
     - The reader releases each block as its last word is read. Largest packets then hold 50
       blocks, and 54 blocks cover a loop of 185.6 cycles. Packets of 53 to 61 words reach line
       rate as well.
     - workload, ``port_gbps`` at least 99.5
   * - T2
     - With T1, an uplink packet of 9 blocks in a 13-block region waits for uplink credits after
       its first block has been read and released. A 1-block packet starts at that same block,
       and its end was taken by the reader as the end of the older packet, which then stopped
       at word 33 of 34.
     - high
     - The reader stops matching the writer against a packet once its last word is stored.
     - permits, an uplink packet held for credits while its region wraps
   * - T3
     - With S2, the partner holds its full credit. Its transmitter enters reset, a packet is granted
       without a credit check, the transmitter comes back before the packet reaches the egress,
       and the egress sends it, which overruns the partner.
     - high
     - The output marks a packet granted without a credit check with ``eg_drop``, and the egress
       drops exactly the marked packets whatever the transmitter does meanwhile.
     - reset_tx, packet granted during the reset and dropped after the transmitter returns
   * - T4
     - The central stage goes down and up again while a permit or credit pulse from before is on
       the link. The new central stage receives a permit it did not ask for, and extra credits
       beyond the 8-word FIFO.
     - high
     - Each side keeps its link-up bit at 0 for at least 16 cycles, one round trip, after it goes
       down, and our side for 16 cycles after the core reset ends.
     - permits, peer down for one cycle with a permit and credits in flight
