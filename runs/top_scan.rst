Top scan chains
===============

The top's own flip-flops became scan flip-flops and were stitched into eight chains on
``scan_in[71:64]`` and ``scan_out[71:64]``, by the same procedures as the partition's
(``flow/common/scan.tcl``): a serpentine over the placed flip-flops of each clock tree, with a
lockup latch where a chain passes from one tree to the next. The runs below were made with the flow
of commit eafbf95, whose placement log reads::

    scan: 35065 flip-flops swapped for their scan twins
    scan: scan_en reaches its loads through 1526 buffers in 3 levels
    scan: 8 chains stitched over 35065 flip-flops with 1 lockup latches

.. list-table:: Chains
   :header-rows: 1

   * - Ports
     - Flip-flops
     - Trees
   * - 64 to 70
     - 4,383 or 4,384
     - core_clk
   * - 71
     - 4,383
     - hclk (92), lockup latch, core_clk (4,291)

The ten synchronizer stages keep their plain flip-flops. ``make scan-shift-top`` flushes all 72
chains of the routed top with the partition's netlist in every column::

    SCAN-SHIFT 72 chains, 96625 flip-flops in chains, 96625 scan flip-flops in the netlist, 4529 cycles
    SCAN-SHIFT PASS

First run: a chain that started on hclk
---------------------------------------

The first stitch put the bus registers at the start of chain 64. In the functional mode
``scan_in[64]`` counted from core_clk, so its path into the first hclk flip-flop became a crossing
bounded by one core period, while in shift mode the same SI pin needed hold delay. After the clock
tree stage it missed both ways, and the hold repair left it::

    final |  0 | 49198 | 51 | 0 | 58 | +1.3% | -52.863 | -52.9 | 1 | u_ahb_slave.phase_addr\[3\]$_DFFE_PP_/SI
    final | 23 | 11152 |  0 | +0.9% | -96.218 | -96.218 | u_ahb_slave.phase_addr\[3\]$_DFFE_PP_/SI

The bus registers now open the last chain, as the specification's chain table has it, and
``scan_in[71]`` counts from hclk in the functional mode. The clock tree stage then met hold in every
scene.

Second run: the route gate on the partitions' scan inputs
---------------------------------------------------------

A partition chain that starts in a receive or transmit lane is bounded in the functional mode by
one core period from the top's scan input, with ``-ignore_clock_latency``. The input's delay
counts from the core tree's mean arrival, which that option does not remove, so the bound shrank
with the tree's insertion. On the global routes::

    input external delay   400.0 1074.5
    input56506/Y (BUFx6f)   17.4 1091.8
    u_port_6/scan_in[0]      0.1 1092.0   data arrival time
    library setup time      55.4 1055.4   data required time
                                  -36.6   slack (VIOLATED)

    gate: slow       setup    -36.6 ps, hold      8.4 ps
    Error: timing on the global routes is too far from met in slow for detailed routing

The scan inputs carry nothing in the functional mode, and the bound must stay within the
specification's 1.0 ns for ``set_max_delay``. Their budget outside went from 40% to 30% of the
core period (``signoff/tarn_ctr.toml`` and the functional SDC), which left these paths +81.3 ps
after routing. The scan outputs keep 40%.

Results
-------

.. list-table:: Route stage of the top, ps
   :header-rows: 1

   * - Figure
     - Before scan (denser grid run)
     - With the top's chains
   * - gate setup, SS
     - -21.3
     - -7.4
   * - gate hold, FF
     - -1.9
     - -2.9
   * - setup after the repair on extracted wires, SS
     - +3.3
     - +23.3
   * - hold after it, FF
     - +5.3
     - +5.0
   * - router violations
     - 0
     - 0

The clock tree stage inserted 9,922 hold buffers, most of them on chain steps between flip-flops
whose clocks arrive apart. Chains ordered along the tree's leaves after the tree is built would
need fewer; that was not tried.
