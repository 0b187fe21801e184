Top on the denser power grid
============================

The top was rebuilt on the grid of the IR estimate (``runs/ir_estimate.rst``): M5 straps every
5.4 um, M8 every 4.8 um, four-row M5 to M8 stacks and M9 straps 1.5 um wide every 5 um. Placement
met (core_clk +49.6 ps at SS), but the route stage stopped at its gate::

    gate: slow       setup    -69.3 ps, hold     27.0 ps
    Error: timing on the global routes is too far from met in slow for detailed routing

The runs below start from that placement and repeat only the clock tree and route stages.

What changed on the new grid
----------------------------

The clock tree and global route stages of both grids compare as follows.

.. list-table:: core_clk, registers at SS, ps
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - tree buffers
     - 3,829
     - 2,585
   * - sinks per leaf, most leaves
     - 9 to 17
     - 17 to 48
   * - tree skew (CTS-0912)
     - 17.7
     - 51.1
   * - arrivals after the tree stage, min to max (middle spread)
     - 480.2 to 581.3 (21.0)
     - 457.8 to 581.0 (42.6)
   * - arrivals at the gate (middle spread)
     - 490.6 to 604.1 (34.6)
     - 477.0 to 662.6 (102.7)
   * - gcell edges over adjusted capacity
     - 27 (22 on M6)
     - 676 (667 on M6)
   * - buffers of the repair on global routes
     - 2,953
     - 7,900 to 8,450

Three things went wrong, and they add up:

- The global route is crowded on M6, where the four-row stacks close tracks. Long nets go round
  the crowded gcells, and the repair on the global routes buffers them heavily.
- Clock trunks with the non-default rule (double spacing) go round even further. On M4 to M7,
  ``clknet_9_3_0__048399_`` spans 72 um between its pins and got a global route of 211 um, and
  ``clknet_6_1_0__048399_`` spans 79 um and got 184 um. Without the rule, on M6 and M7, the same
  nets took 73 and 106 um. Over all ruled clock nets the route is 1.46 times the pin span, against
  1.33 on the old grid.
- The tree builder made fewer and larger leaves, so the tree was already twice as spread before
  routing. Its leaves are bounded by "the most that a leaf drives" (64 pins) on both grids, and the
  largest register slew rose from 38.8 to 47.1 ps. The estimate layer is not the cause: with
  ``set_wire_rc -clock -layer M6`` the tree came out the same, buffer for buffer.

Fix
---

- Clock nets get no non-default rule (``clock_ndr none``).
- A leaf drives at most 16 sinks (``clock_leaf_size``, passed as ``-sink_clustering_size``). The
  tree then has 3,179 buffers and a skew of 21.3 ps. After the tree stage the registers arrive at
  493.4 to 616.2 ps (middle spread 31.3), about 35 ps later than before, and core_clk setup is
  +4.7 ps at SS on placement parasitics.
- After the repair on the global routes every net is routed again from scratch, in order of its
  slack. The incremental route of the nets that the repair touched took 18 to 52 ps of the setup
  that it had won (old grid 6 ps). A full route keeps most of it.

Clock routing stays on M4 to M7.

Runs
----

Arrivals are those of the registers at SS after the repair on the global routes, where the gate is
read.

.. list-table:: Route stage gate, ps
   :header-rows: 1

   * - Run
     - Setup, SS
     - Hold
     - Arrivals, min to max (middle spread)
   * - flow before this change
     - -69.3
     - 27.0
     - 477.0 to 662.6 (102.7)
   * - clocks routed on M6 and M7, rule kept
     - -492.5
     - 33.3
     - 470.7 to 643.1 (91.8)
   * - clocks on M6 and M7, no rule
     - -73.4
     - 19.1
     - 481.9 to 654.0 (89.9)
   * - clocks on M6 and M7, no rule, leaves of 16
     - -58.2
     - 21.3
     - 527.5 to 718.6 (95.2)
   * - as above, with a second round of repair
     - -84.2
     - 20.8
     - 527.5 to 718.2 (94.7)
   * - clocks on M4 to M7, no rule, leaves of 16
     - -37.5
     - 21.2
     - 531.9 to 712.1 (84.4)
   * - as above, full route after the repair (flow)
     - -21.3
     - -1.9 (FF)
     - 522.6 to 690.6 (73.7)

Two settings were tried and left out. With clocks on M6 and M7 and the rule kept, the setup repair
was undone as a whole ("The repair is taken back (WNS -30.705 ...): it cost hold slack"), and the
design repair's 7,900 long-wire buffers stayed at -425 ps. A length limit on every clock net
(``set_net_routing -max_length``, 1.3 times the pin span plus 10 um) left the global route unchanged.

Results
-------

The flow then routed and finished the top. Detailed routing ended with no violation, and the repair on
extracted wires kept its second round ("Round 2 kept: setup slack 3.304, total 0.000, hold slack
5.228").

.. list-table:: Final figures, extracted parasitics, ps
   :header-rows: 1

   * - Figure
     - Old grid
     - New grid
   * - core_clk setup, SS
     - +21.6
     - +3.3
   * - core_clk setup, FF
     - not kept
     - +237.9
   * - hold, SS
     - not kept
     - +21.3
   * - hold, FF (worst of both modes)
     - +5.3
     - +5.3 (shift)
   * - registers at SS, min to max (middle spread)
     - 451.4 to 553.8 (27.5)
     - 487.8 to 634.3 (57.0)
   * - registers at FF, min to max (middle spread)
     - 289.6 to 363.4 (27.4)
     - 312.6 to 411.9 (44.1)
   * - router violations
     - 0
     - 0
   * - global route, edges over adjusted capacity (all with free tracks)
     - 22
     - 1,261

Antennas and DRC after fill found nothing (``check_drc: 0 violations``).

Not checked: the placement of these runs came before the reset register change of the placement
script, because only the clock tree and route stages were run again. Sign-off was not run on this
layout. Setup keeps only 3.3 ps at SS, and M6 is still crowded. Stacks that leave M6 its tracks where
the crossbar runs would take the pressure off both the clock and the repair.
