Repair of the output arbiter, downlink, resets, flow control and deskew
======================================================================

Eight faults of the RTL frozen at b0f295d were mended together, and both levels were laid out
again from one commit. Each fault has a case in the project's testbenches that fails on the frozen
RTL and passes after the mend. The failing lines below come from runs of the simulator with the
RTL of commit 8432428 put back in a work tree and the new testbench kept. The figures after the
mend come from the same runs on the repaired RTL, and the benches' times from the Verilator build
that sign-off uses. The register crossing has a record of its own (Bus slave and register crossing
under resets), and the layouts have theirs (Top layout of the repaired RTL, Partition sign-off).

Output arbiter
--------------

An input holds a request for three cycles and drops it for at least one. The output could decide
on the third cycle, so the grant came after the request had ended and was given back, and the
round-robin pointer had already moved past that input. Inputs whose requests fell into step with
the decisions starved, 2-word packets filled about half of the output's slots, and a decision
could keep falling on a request's last cycle.

The output now registers each request's age. A request in its third cycle, or in the low cycle
after it, keeps its place in the round robin but is not granted, so every grant reaches a request
that is still held. The pointer moves only when the input takes the grant. Any input that wins may
be granted its next packet while the current packet is read. The crossbar lets only the selected
input read towards an output, and the selection moves on one cycle after the current packet's last
word is taken (``xb_take_last``), so a change of input costs one empty crossbar cycle.

The new ``arbiter`` run of the top testbench (HOQ_LIMIT 0, partner buffers of 1,500 blocks):

.. list-table::
   :header-rows: 1

   * - Case
     - Frozen RTL
     - Repaired RTL
   * - Seven inputs, back-to-back 2-word packets to output 2
     - ``2-word packets from 7 inputs fill 48.4 % of output 2, under 96.0 %``
     - 97.5 % of the slots, each input served 18 or 19 times
   * - Four inputs to output 5
     - ``output 5 served its busy inputs 0 to 27 times, not once a round``, 58.4 %
     - 99.1 %, each input served 32 or 33 times
   * - Seven inputs with one packet in five on VL15, every packet must leave
     - passes (the hang was not reproduced in about 30 settings)
     - passes

The 96 % bar follows from the decision spacing: a winner in its third or low cycle delays a
decision by one cycle at most, so a 3.84-cycle packet leaves at least every 4 cycles.

Downlink permits and rate
-------------------------

``permit_winner`` was a fixed priority, lowest class first, so class 3 got no permit while the
other classes were busy. It is now a round robin over the five classes.

A downlink packet took two of the output's decisions, its permit and its win as source 8 at the
FIFO head, so at most one downlink packet left every six cycles. A downlink packet at the FIFO
head is now no decision. It starts once the local packets already granted have passed, and no
local grant is made while it waits. The next permit of a class went only after the last word had
left the FIFO, so with long packets the egress ran dry once a packet. It now goes once the packet
has started at the FIFO head and its last word is in the FIFO.

.. list-table::
   :header-rows: 1

   * - Case (``arbiter`` run)
     - Frozen RTL
     - Repaired RTL
   * - Classes 0 to 3 requesting all the time, permits by class at output 6
     - 96, 95, 95, 0 (``class 3 got 0.0 % of the permits of output 6``)
     - 62, 62, 61, 62
   * - One class, packets of 30 to 66 words
     - 99.22 % of the slots (``leaves 0.78 % of its slots empty``)
     - 99.93 %
   * - Two classes of 2-word packets
     - 54.5 % (``under 76.8 %``)
     - 99.1 %
   * - One class of 2-word packets (plan: 38.4 % or more)
     - 48.4 %
     - 63.7 %

Transmitter reset and credits
-----------------------------

The egress counted a block in FCTBS only when it went to the framing, so the blocks that it dropped
in a transmitter reset stayed counted at the output and were never returned by the partner. The
egress (partition) now counts a block of every unmarked data packet as its first word leaves the
egress buffer, sent or dropped, so FCTBS equals the output's count for the same words, for
crossbar and downlink packets alike. The ``reset_tx`` run gained a phase in which port 6's partner
holds 17 blocks, seven inputs and the downlink send 40- to 66-word packets, ``tx_rst_n[6]`` is
pulled low three times in mid-packet, and two largest packets must then leave.

- Frozen RTL: ``port 6: 2 of the 2 largest packets sent after its transmit resets never left, so
  its output holds fewer credits than the 17 blocks free at its partner`` (BENCH FAIL, 4 errors).
- Repaired RTL: BENCH PASS, 8,042 cycles.

ABR after the enable rises
--------------------------

The parser set its block-count flag from the VL check alone at a packet's header, so the blocks of a
packet that arrived while the port was disabled were added to the ABR that the rise of
``cfg_enable`` had just cleared. The flag is now cleared while the port is disabled, and ABR steps
only while it is enabled. The partition's new ``enable_abr`` run raises ``cfg_enable`` 14 to 47
cycles after the START of a 9- to 20-word VL0 packet, with vl_count 2 and 3.

- Frozen RTL: ``first FCCL of VL0, cfg_enable 16 cycles after the START of a 9-word packet is 14,
  expected 13`` (3 of the 8 cases fail; in the others the first FC block leaves before a wrong
  block is counted).
- Repaired RTL: the first FC block of every VL carries the region size.

Lane skew of three blocks
-------------------------

The deskew gave up a row 8 core cycles after the first lane's ALIGN block, about 3.1 lane blocks,
and no window in core cycles separates two blocks from three at every phase. A lane holding its
ALIGN block no longer reads, so each entry in its elastic buffer is a block written after that ALIGN.
The buffer now reports three entries or more to the core (``rd_over_two``, from the synchronized
write pointer and the read index), and a row with such a lane is dropped. By the pointer timing,
skew up to 5.68 ns (2.22 blocks) always locks and skew from 6.68 ns (2.61 blocks) never does. The
partition's new ``skew`` run tries three and eight blocks, at 0 ppm and at +100 and -100 ppm, and
two blocks with each lane late in turn at four phases of ``core_clk``.

- Frozen RTL: ``lanes locked for 1961 cycles with 3 blocks of skew at +/-0 ppm``, ``190 ingress
  words passed``, ``st_eb_overflow set``; the same at +/-100 ppm.
- Repaired RTL: no lock with three or eight blocks; two blocks lock in every case.

FILL blocks never reach the elastic buffers, so FILL rows that follow an ALIGN row on the early
lanes hide that much skew: a partner that idles on whole FILL rows right after an ALIGN row can
still lock at three blocks. The plan's Alignment section says so.

Bench times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Verilator, the runs together
   * - Top
     - 12 (``arbiter`` added)
     - 25.4 s
   * - Partition
     - 11 (``enable_abr`` and ``skew`` added)
     - 2.9 s

Not done
--------

- The hang of the arbiter (seven inputs with VL15 mixed in) was not reproduced on the frozen RTL, so
  its case is a plain check that every packet leaves.
- Rates with local and downlink traffic mixed, and permit shares in mixed traffic, are not
  measured. The downlink rate of one class of short packets other than 2-word ones is derived in
  the plan, not measured.
- The Murphi models still free a class's permit at the packet's last word at the egress and let the
  downlink start take a grant slot. Both are stricter than the RTL, and ``make model`` was not run
  again.
