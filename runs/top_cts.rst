Top clock trees
===============

The top's trees were built on the placement of ``runs/top_place_timing.rst`` (core_clk +44.9 ps at
SS with ideal clocks), with the partition's routed views at both corners, SLVT buffers, clock wires
estimated on M5 and a skew limit of 40 ps. The core_clk root mux moves to the channel between
partitions 3 and 4, right above the partitions, and every clock input gets a buffer: the lane and
scan clocks below each partition pin, core_clk and hclk beside their die pins. Four runs decided
how the register files and the scan clock are clocked. The stage takes about five minutes on eight
threads.

Register files on leaf nets
---------------------------

The memories' clock pins come off the root net before the tree is built and are hung on the
register tree after it. The first run tied both pins of each memory straight to the leaf net whose
driver arrival came nearest the mean of the flip-flops around it, less 30 ps. Each memory pin is
25 fF, and up to six memories shared one leaf, so the memories came out late instead of early::

    u_input_5.u_ram.u_ram_2   flops 557.1 ps   memory 604.8 ps   lead -47.8 ps
    u_input_6.u_ram.u_ram_3   flops 557.1 ps   memory 606.3 ps   lead -49.2 ps

Each memory now has a buffer of its own (BUFx6f, SLVT) beside its pins. Its input takes the tree net
whose arrival best meets the local flip-flop mean less the lead and the buffer's delay, and three
rounds of measurement move a buffer that is more than 8 ps off to a better net. The leads are now
9.8 to 27.1 ps at SS (``reports/cts.memory_clocks.txt``). The tree's levels are about 25 ps apart,
so the nets on offer do not give 30 ps everywhere.

Shift mode
----------

In shift mode scan_clk runs through both root muxes. The first run built the trees in the
functional mode alone, where the bus tree (87 registers near the west edge) is about 250 ps shorter
than the core tree. The register file's crossings between the two then failed hold in shift mode,
and the unbuffered scan_clk net to the core mux made it worse::

    shift_slow  scan_clk  hold  -1975.1 ps   7,492 failing
    final |  2 | 4403 | ... | -297.150 | -105357.305 | u_regs.wdata_q\[5\]$_DFFE_PP_/D

Hold repair put in 4,403 buffers and still left -297 ps. The scan clock now gets a tree of its own
in shift mode, built from its input buffer above the standing trees. The tree builder delays the
bus branch to meet the core branch (shift-mode arrivals of 610 to 697 ps at a bus register against
606 to 707 ps at a core register), and shift hold closes with the functional repair.

That tree builder run also resized the standing core tree. The top's register arrivals, midway
between early and late, spread 21.0 ps right after the functional tree and 56.4 ps after the scan
tree. The cells of the functional trees are now held (dont_touch) while the scan tree is built, and
the spread stays at 21.0 ps.

Skew limit
----------

A limit of 0 (no skew on purpose, and the repairs keep the tree) was tried against the limit of
40 ps, before the trees were held. It spread the top's flip-flops further (middle spread 69.5
against 56.2 ps at SS) for the same setup slack, so the 40 ps limit stays.

Results
-------

.. list-table:: Clock tree stage, slack in ps, placement parasitics
   :header-rows: 1

   * - Figure
     - First run
     - Scan tree, trees free
     - Final
   * - core_clk setup, SS
     - +0.2
     - +8.7
     - +19.3
   * - hold, worst scene
     - -297.2 (shift)
     - +15.8 (shift, FF)
     - -0.5 (two memory inputs, FF)
   * - hold buffers added
     - 4,403
     - 6,912
     - 4,538
   * - memory lead over local flip-flops, SS
     - -49 to -10
     - +10 to +27
     - +10 to +27
   * - top flip-flops, middle spread at SS
     - not kept
     - 56.2
     - 21.0

The two memory data inputs (``u_input_2.u_ram.u_ram_1/wdata_in[59]`` and ``[62]``) that end the
stage at -0.5 ps are repaired on the global routes. The setup repair swapped 26,807 cells to
another threshold voltage, and the SLVT share of the top's own cells rose from 8.7% at placement to
23.2%, under the limit of 25%.

.. list-table:: core_clk arrivals of the final run, ps (``reports/cts.core_clk.txt``)
   :header-rows: 1

   * - Sinks
     - SS min / mean / max
     - FF min / mean / max
   * - top flip-flops (34,913)
     - 480.2 / 528.8 / 581.3
     - 312.3 / 347.6 / 388.6
   * - memory clock pins (64)
     - 468.9 / 511.8 / 557.2
     - 307.6 / 335.8 / 364.6
   * - partition pins
     - 244.1 / 269.6 / 292.6
     - 165.5 / 183.9 / 200.0
   * - partition flip-flops (pin and view insertion)
     - 483.5 / 523.7 / 561.3
     - 319.9 / 348.1 / 373.6

Minimum is the earliest early arrival and maximum the latest late one, so the spread of all sinks
(112.4 ps at SS, 80.9 ps at FF) holds the 5% derates, about 50 ps at SS. The spread of the sinks'
midway arrivals, in which the derates cancel, is 35.7 ps at SS and 32.0 ps at FF. Insertion is
581 ps at most.

Most hold buffers sit on the core-clock inputs (``cs_dn_*`` and the lookup answers). Their minimum
input delay of 0 counts from the register nearest the mean, early, while their own registers are
timed late, so each needs about 90 ps of data delay at SS.

Not checked here: the clock-pin slew at the typical corner (sign-off's 60 ps), which the stage
does not load, and flat timing across both levels.
