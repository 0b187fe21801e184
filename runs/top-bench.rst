Top bench: resets alone and the surviving mutants
=================================================

The requirements ask for each reset alone, in the middle of traffic, and for an access in the first
cycle after each reset ends. The top bench's four reset runs covered the core reset, the bus reset,
port 0's receive reset and port 3's transmit reset that way. The receive resets of the other
ports and the transmit resets of the other ports were asserted only all together, and some of the
specification's outcomes were not checked. Sign-off's mutants check also left two survivors.

Reset cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Run
     - Cases (new ones marked)
   * - ``core_rst_n``
     - reset_core
     - A packet open on every port's transmit lanes and on both central links. A register read
       whose request has left for the core when the reset comes must end with ERROR (new).
       Accesses during the reset get the two-cycle ERROR. A write whose address phase is the first
       ``hclk`` cycle after the reset ends there is served, and central-link pulses before our
       link-up bits rise are ignored.
   * - ``hresetn``
     - reset_hclk
     - A bus reset during traffic that cuts a read off before its request has left, with a write
       during the reset that must have no effect. The write in the first cycle after it now writes
       a new ``HOQ_LIMIT`` (3000) and is read back (new), where it wrote ``SL2VL`` 6 with the value
       it already held. A bus reset over one ``hclk`` edge after a write's request has left: the
       write must take effect (``HOQ_LIMIT`` 2500), and a read of ``ID`` in the first cycle after
       the reset must return ``ID`` with OKAY within 8 cycles (new).
   * - ``rx_rst_n[p]``
     - reset_rx
     - Every port's alone in the middle of a largest packet (ports 1 to 7 new), held for a status
       read after 150 cycles on port 0, with the other outputs required to go on, and after 30 on
       the others. ``PORT_STATUS`` must read neither ready nor aligned during the reset. Blocks on
       the first five lane edges after the release are ALIGN blocks, which would lock the lanes on the wrong row if kept, and the
       partner's ALIGN row comes on the sixth edge, the first that the lanes keep. A packet whose
       last row passed every lane six rows before the reset must still be delivered whole; before,
       every undelivered packet of the port was allowed to be lost (new).
   * - ``tx_rst_n[p]``
     - reset_tx
     - Every port's alone in the middle of a packet on it (all but port 3 new), held for a status
       read after 400 cycles on port 3, with the other outputs and input 2 required to go on, and
       after 20 on the others. ``PORT_STATUS.tx_ready`` must read 0 during the reset (new), only
       FILL may leave while it is asserted, and the first other row after the release must be
       ALIGN. A packet for the port that its partner starts after the release must be sent whole
       (new). The six short resets of exactly two ``tx_clk`` edges on all ports at once stay.

A transmit reset lets the packets for its port that their partners started before the release be
lost, since the output may have granted them during the reset with ``eg_drop``. Before, every
packet for the port was let off until 200 cycles after the release. A packet started after the
release reaches the output at least about 15 cycles later, after ``st_tx_ready`` has risen, which
takes two ``tx_clk`` edges and the core synchronizer, so the bench now requires it. A packet
started just before the release may be granted on either side of that rise, and is let off.

The case "the first transfer after a bus reset waits for the cut-off access to finish" cannot
arise at the bench's clocks. The slave leaves a bus reset on the second ``hclk`` edge after the pin
rises, so the next request leaves at least four edges after the cut-off one, and the core's answer
is back in ``hclk`` two edges after it left.

The four reset runs passed at seeds 1, 2 and 3, reset_tx at commit 7605a10 and the others at
ca67ae0, where they are the same. The bench was built with the Verilator options of
``tests/run_ctr_bench.sh`` and run as ``build/tb_ctr/obj/tarn_ctr_tb +test=RUN +seed=N
+period_ns=1.0``. Core cycles at seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit 4bd63af)
     - After
   * - reset_core
     - 4,210
     - 4,206
   * - reset_rx
     - 6,086
     - 6,202
   * - reset_tx
     - 5,970
     - 5,950
   * - reset_hclk
     - 4,294
     - 4,346

Checks seen to fail
-------------------

Three copies of the bench with broken expectations, built once each and not kept, failed as they
should at seed 1. The first expected OKAY for the read cut by the core reset, 2501 in
``HOQ_LIMIT``, ``ID`` plus one, ``PORT_STATUS`` ready bits of 01 under ``rx_rst_n`` and
``tx_ready`` 1 under ``tx_rst_n``::

    1514.8 ns ERROR reset_core: read of PORT_STATUS waiting on the core when the core reset came ended with OKAY
    2066.8 ns ERROR reset_hclk: read of ID in the first cycle after a short hresetn gave 74430001
    2098.8 ns ERROR reset_hclk: HOQ_LIMIT written by a transfer that hresetn cut off reads 000009c4, expected 000009c5
    3314.8 ns ERROR reset_rx: PORT_STATUS 0 is 0000003c while rx_rst_n is asserted
    2142.8 ns ERROR reset_tx: PORT_STATUS 3 is 00000033 while tx_rst_n is asserted

The first copy also set the settled margin of the receive resets to 0 rows, and that run found
no packet lost, so the design keeps even a packet whose last row passed the lanes as the reset
came. The second copy set it to -40 rows, which requires the packet cut by the reset, and failed::

    3197.7 ns ERROR reset_rx: packet 385 from port 0 class 0 to port 1 at port 1 has 5 of 16 words
    3458.8 ns ERROR reset_rx: packet 593 from port 1 class 1 to port 2 at port 2 has 4 of 66 words

The third let off no packet at a transmit reset's release, so packets granted during the reset
were required, and failed::

    14048.0 ns ERROR reset_tx: packet 365 from port 2 class 0 to port 3 was never delivered
    14048.0 ns ERROR reset_tx: 16 packets in all were never delivered

Surviving mutants
-----------------

``signoff run signoff/tarn_ctr.toml --only mutants -j 3 --out build/so-mutants`` on commit
4bd63af passed its two items in 1,521 s with these survivors::

    note: survivor 29 (all): rtl/tarn_vlbuf_ram.sv:49: u_input_0.u_desc.g_row[0].u_end_gate.clk inverted at pin wclk of u_input_1.u_ram.u_ram_2
    note: survivor 102 (control): rtl/tarn_cdc_fifo.sv:164: u_port_5.u_tx_path.u_tx_fifo.u_fifo.rd_rst_n stuck at 1 in 'rd_rst_n && rd_peer_ready', in the logic of u_port_5.u_tx_path.u_tx_fifo.u_fifo.rd_ready

No legal use that we found shows either of them, so neither has a new test. Both arguments rest on
reading the RTL, the macro's Liberty view and the interface, and are argued, not proved.

Survivor 29, one macro's write clock inverted (argued, not proved). The macro then stores each
word on the falling edge of ``core_clk`` instead of the next rising edge. Its write enable,
address and data come from flip-flops on the rising edge, so they are the same on both edges,
and the word is stored half a cycle early. The Liberty view times the read data from the rising
edge of ``rclk`` and gives no result for a read of the word being written, and the simulation model
returns the old word then. The two therefore differ only when a rising edge reads the address that
it writes. The reader never issues that read: a word of a packet still being written is read only
when its address differs from the writer's next address, a new packet starts only in blocks whose
words have all been read, and the one read without that check is the last word of a packet still
in the buffer when ``PORT_CFG.enable`` rises again. The specification gives no outcome for such a
packet, since it asks that enable stay 0 for 256 cycles so that stored packets have left, and the
RTL ends it bad with a word that may already be overwritten. A read of a word in the cycle after
its write, which the reader makes whenever it catches up with the writer, returns the new word
with and without the mutant.

Survivor 102, the transmit FIFO's read-side reset held inactive in its ready flag (argued, not
proved). The reader still takes over the write pointer while in reset, so the FIFO's rows from
before the reset are still dropped. Only its ready flag now falls through the writer instead of at
once: the transmit reset also resets the writer through ``st_tx_ready`` within about three core
cycles, and the writer's fallen up flag reaches the reader two ``tx_clk`` edges later. The flag is
thus late by two or three edges, and this reaches the pins only when ``tx_rst_n`` rises before that
round trip ends, which takes a pulse shorter than the two ``tx_clk`` edges that the interface
requires (section Resets at the ports). The six resets of reset_tx are the shortest that the rule
allows, held over exactly two edges with 0.3 ns to spare on either side, at six phases of
``core_clk``, and they pass with the mutant.

Sign-off run
------------

``signoff run signoff/tarn_ctr.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/so-bench`` on commit 7605a10 took 17 min 29 s::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        55 of 55 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 1045 s
    figures: bench_port_gbps=99.77 bench_cut_through_cycles=21 bench_cycles=5906 bench_eb_overflow_ports=0 bench_corrupted_sent=37 bench_corrupted_end_bad=37 bench_lane_skew_blocks=1.9962
    SIGNOFF PARTIAL tarn_ctr (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - 
     - Commit 4bd63af
     - Commit 7605a10
   * - Lines, branches covered
     - not run
     - 99.545 % (1,531 of 1,538), 98.837 % (680 of 688)
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20 (``--only mutants -j 3``, 1,521 s)
     - 29 of 30, 19 of 20 (1,045 s with ``-j 4``)
   * - Survivors
     - 29, 102
     - 29, 102
   * - The 11 runs on the RTL, as sign-off builds them
     - not run
     - 20.7 s, 18.6 s CPU
   * - The 11 runs on the mutant build, CPU
     - 34.0 s
     - 32.4 s

The lock check, left out of the excerpt, judged nothing in that checkout; it passed in the top's
whole run.
The uncovered branches include the bus slave's core reset in its ISSUE state (the reset_core read is
cut in WAIT, after its request has left) and ISSUE waiting on an earlier access, which the clocks
of the specification do not allow after a bus reset (see above).
