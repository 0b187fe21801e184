Partition routed to GDS
=======================

The partition went from its synthesized netlist through scan insertion, clock trees, routing and
finishing to a GDS, its LEF abstract and timing views at the slow, fast and typical corners, in
one make run of under three minutes on eight threads (synthesis included). The netlist was that of
the RTL with eg_drop and an elastic-buffer depth of 8. Every stage's run record passed its checks.

Scan: 7,651 flip-flops swapped for SDFH twins, 8 chains stitched by location (1,214, 1,214, 878,
878, 878, 878, 877 and 878 long), 3 lockup latches, and scan_en through 333 buffers
(``reports/scan.chains.txt``). The placed netlist is proved equal to the RTL with scan_en at 0 and
scan_out tied low in its copy.

Worst slack by stage, ps (setup at the slow corner, hold at both; shift mode from the tree on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup core_clk
     - Setup rx, tx
     - Hold slow
     - Hold fast
     - Hold shift, fast
     - TNS
   * - place (estimates, ideal clocks)
     - 103.7
     - 1,033
     - not timed
     - not timed
     - not timed
     - 0
   * - cts
     - 26.4
     - 892
     - 31.9
     - 8.5
     - 9.5
     - 0
   * - global route
     - 20.1
     - 885
     - 28.5
     - 6.2
     - 6.2
     - 0
   * - route (extracted)
     - 19.2
     - 891
     - 27.6
     - 8.2
     - 8.2
     - 0
   * - final (extracted, after fill)
     - 19.1
     - 891
     - 27.7
     - 8.3
     - 8.3
     - 0

Clock trees, register arrivals with derates, ps (``reports/final.clocks.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner
     - Spread
     - Fast corner
     - Spread
   * - core_clk
     - 232 to 289
     - 56
     - 147 to 184
     - 36
   * - rx_clk_0 to rx_clk_3
     - 158 to 239
     - 40 to 45
     - 98 to 152
     - 28 to 32
   * - tx_clk
     - 116 to 145
     - 29
     - 72 to 91
     - 19

Layout figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 64.8 x 120.96 um
   * - utilization, placed and final
     - 58 % and 63 %
   * - cells without fill, taps and end caps, final
     - 26,959
   * - hold cells
     - 4,037
   * - clock buffers
     - 422
   * - global route overflow
     - 0 (usage 33.8 %, tightest gcell 98 %)
   * - wire length
     - 209 mm
   * - router violations, after routing and after fill
     - 0 and 0
   * - antenna violations
     - 0 (the kit's LEF has no antenna rules)

Sign-off's slack, electrical and clocks checks pass on this layout (``--only
slack,electrical,clocks``, 8 minutes)::

    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        39 of 39 items passed, 109 s
    PASS  clocks       25 of 25 items passed, 488 s
    figures: period_ns=1 setup_slack_ns=0.027302 hold_slack_ns=0.00721

Its worst setup slack is 27.3 ps (functional, SS) and its worst hold slack 7.2 ps (shift, FF). The
mean register arrivals it reads at SS are 258 ps for core_clk, 176 to 215 ps for the receive lanes
and 127 ps for tx_clk, the largest clock-pin slew at the typical corner is 33.5 ps, and the port
registers lie within 4 ps of their clock's mean. Its clock_skew figure is 97 ps.

On the same layout the placement, grid, routing, DRC, LVS, constrained and structure checks pass
(DRC on 36 of 91 windows, with 18,221 markers in 13 rules that stock blocks break too; LVS by
tracing metal to the cell pins, since the kit has no deck; antenna not applicable). The structure
check needed the three lockup latches listed as allowed latches.

The hold cells go to scan flip-flops' D pins (1,740, mostly the receive inputs), to SI pins along
the chains (1,674, where neighbours in a chain hang on different branches of a tree), to the
transmit outputs (498, for shift mode) and a few to the synchronizers and resets.

What failed or was not checked:

- Sign-off's crossings check fails because the configuration lists no [[crossing]] yet: 4,995
  crossings between the lane clocks, core_clk, tx_clk and the resets. Its drafts name synchronizer
  and reset schemes for most and leave the transmit FIFO's rows into the tx lane open. None runs
  through a scan chain, since scan_en is held at 0 there.
- The receive trees reach 158 to 239 ps at the slow corner against the plan's aim of about 100 ps,
  within the 350 ps limit. Each lane's registers stretch 40 to 70 um up the core in a strip one
  eighth of the edge wide, and the row clock gates add a level.
- core_clk's spread at the slow corner, 56 ps with the 5 % derates, is above the 50 ps that the plan
  gives the partition tree; the spread without derates is about 30 ps.
- Chains 0 and 1 pass from one lane's tree to the next through a lockup latch. In the functional
  mode the layout times that path between two lane clocks that the SDC does not relate. Sign-off's
  constrained check passes, and its crossing search finds no path between two lanes.
- The die is 121 um tall, not the 108 um of the plan, because the outline is sized for the scan
  flip-flops and the netlist has grown; the top's floorplan reads the height from the abstract.
