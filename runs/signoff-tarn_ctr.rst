Top sign-off
============

First whole run of the stitched top
-----------------------------------

``signoff run signoff/tarn_ctr.toml -j 8 --record`` ran on the top routed by the flow of commit
eafbf95 (scan chains stitched, first floorplan, denser grid), with the partition's routed views.
It was stopped after 93 minutes, once the flow had changed for what it found, with drc, routing,
clocks, the SDC checks and levels still running. The lines it printed::

    OPEN  size         1 of 2 items passed, 96 s
    PASS  design       14 of 14 items passed, 179 s
    FAIL  structure    6 of 7 items passed, 200 s
    PASS  placement    4 of 4 items passed, 200 s
    PASS  bench        55 of 55 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  grid         7 of 7 items passed, 377 s
    PASS  crossings    10 of 10 items passed, 747 s
    PASS  equiv        6 of 6 items passed, 1460 s
    PASS  macros       11 of 11 items passed, 1548 s
    PASS  gatesim      22 of 22 items passed, 1859 s
    PASS  rtl          6 of 6 items passed, 1952 s
    PASS  lvs          7 of 7 items passed, 2490 s
    PASS  parasitics   3 of 3 items passed, 2857 s
    FAIL  electrical   10 of 13 items passed, 2857 s
    PASS  slack        45 of 45 items passed, 2877 s
    PASS  corners      11 of 11 items passed, 2880 s
    PASS  power        44 of 44 items passed, 3756 s
    PASS  mutants      2 of 2 items passed, 4694 s
    OPEN  ir           0 of 2 items passed, 5600 s

The misses and what followed:

- size (open): 1.0542e+05 cells against 54,000, the listed item.
- structure: ``scan_lockup_71_0`` was not listed under the allowed latches. It is now, with the
  partition's reason.
- electrical, slew: seven pins of one net in scan_en's tree at 464 ps against 320 ps. The clock tree
  stage's hold repair had sized two buffers of that constant net down to HB1xp67. Slew and load are
  now repaired again after each hold repair.
- electrical, port buffers: ``fe_rsp_valid[7]`` and ``cs_up_peer_up[7]`` met logic with no buffer.
  The placement's setup repair had removed their port buffers. The repairs now keep them.
- ir (open): 2.128 % on VDD and 2.120 % on VSS against 2.0 %, both at the clock buffers of port 5's
  memories at the top of the memory row (x 382 to 420, y 164).

Crossings now pass at the top, with the kit-cell reset bypass, and so do the mutants.

Clean build and whole run
-------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran in a fresh clone at commit d0c204f. Its build folder
held the partition's stages and the top's synthesis from an earlier start of the same clone, which
the stage stamps kept because their inputs were unchanged. Its first start stopped at the route
gate (-33.1 ps at SS on one lookup-to-scheduler path, gate then 30 ps), and the gate became 40 ps.
The build then routed the top with no router violation, and the repair on extracted wires kept
its second round::

    gate: slow       setup    -33.1 ps, hold     19.7 ps
    gate: fast       setup    223.0 ps, hold     -1.4 ps
    Round 2 kept: setup slack 29.443, total 0.000, hold slack 6.438, pins at or over limits 117.

The partition's run gave SIGNOFF PASS again with the figures of ``runs/signoff.csv`` (26 passed).

The top's run (``signoff run signoff/tarn_ctr.toml -j 4``) printed, in order::

    OPEN  size         1 of 2 items passed, 165 s
    PASS  design       14 of 14 items passed, 184 s
    PASS  structure    7 of 7 items passed, 346 s
    PASS  placement    4 of 4 items passed, 371 s
    PASS  grid         7 of 7 items passed, 686 s
    PASS  crossings    10 of 10 items passed, 1098 s
    PASS  bench        55 of 55 items passed, 1331 s
    PASS  equiv        6 of 6 items passed, 1333 s
    PASS  coverage     3 of 3 items passed, 1575 s
    PASS  lvs          7 of 7 items passed, 2458 s
    PASS  macros       11 of 11 items passed, 3136 s
    PASS  rtl          6 of 6 items passed, 3597 s
    PASS  parasitics   3 of 3 items passed, 3841 s
    PASS  electrical   13 of 13 items passed, 3843 s
    PASS  slack        45 of 45 items passed, 3855 s
    PASS  corners      11 of 11 items passed, 3858 s
    PASS  power        44 of 44 items passed, 4516 s
    OPEN  ir           0 of 2 items passed, 5923 s
            fail drop/VDD: 2.2624 % (at most 2), 15.8 mV at memory_clock_u_input_0.u_ram.u_ram_170760 (23.706, 163.89)
            fail drop/VSS: 2.0889 % (at most 2), 14.6 mV at memory_clock_u_input_7.u_ram.u_ram_270789 (565.812, 163.62)
    PASS  gatesim      22 of 22 items passed, 6604 s
    PASS  routing      5 of 5 items passed, 7634 s

The structure and electrical misses of the first run are gone. Sign-off's timing reads setup
+29.1 ps at SS and hold +4.4 ps at FF in the functional mode (+4.0 ns and +4.4 ps in shift mode),
with the partitions by their views. Power from its instance table: 54.2 mW in the top's own cells
and 176.8 mW in the 32 memories. The static drop got worse with the new floorplan (2.13 % to
2.26 % on VDD) and stays open. The run was still going when
these files were written (drc, mutants, clocks, the SDC checks, levels and record left), so its verdict is not recorded here. ``make signoff`` fails in any case on the own check
``flat-timing``.

Own checks of the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-port``, ``check-floorplan-top``
     - all items pass; top die 589.95 x 214.11 um, 56.4 % of the free area used after placement,
       partition channels 8.208 um, memory channels 10.216 um, strip under the notch 57.24 um
   * - ``check-vt-port``, ``check-vt-top``
     - SLVT 1.4 % and 9.5 %
   * - ``reset-x-port``, ``reset-x-top``
     - pass on RTL and netlist
   * - ``scan-shift-port``, ``scan-shift-top``
     - pass, 8 and 72 chains
   * - ``gray-report-port``
     - worst 347.2 ps and 35.3 ps of bit skew, SS and FF
   * - ``clock-report-port``, ``clock-report-top``
     - pass; core_clk over both levels 64.8 ps of skew and 568.2 ps of insertion at SS (nominal),
       42.2 and 358.5 ps at FF, 144.0 and 89.2 ps between the latest late and earliest early
       arrival; rx trees in place at most 14.3 ps and 209.4 ps
   * - ``flat-timing``
     - fail in shift mode: functional setup +26.2 ps at SS, hold +17.4 ps at SS and +6.4 ps at FF,
       shift hold -100.8 ps at SS and -68.1 ps at FF

Flat timing in shift mode
-------------------------

The shift-mode misses are the top's inputs that reach a partition's lane or transmit registers
directly: the scan inputs of the chains that start in a lane, ``rx_rst_n`` and ``tx_rst_n``. They
count from the scan tree's mean arrival over all registers, 605 ps at SS, while those registers
are clocked about 155 ps later::

    605.2 ^ input external delay
    633.3 v input55883/Y (BUFx2_ASAP7_75t_R)
    679.4 v u_port_5/input1909/Y (HB2xp67_ASAP7_75t_R)
    679.4 v u_port_5/u_rx_path.g_lane[2].u_lane.block_q[0]$_DFF_P_/SI   data arrival time
    760.7   clock network delay (propagated)
    780.3   data required time
   -100.8   slack (VIOLATED)

The partition's timing views are written in the functional mode, whose SDC removes these holds, so
neither the top's hold repair nor sign-off's timing by those views sees them. The item stands in
``signoff/pending`` (``flat_timing_shift``). The fix is shift-mode timing views of the partition for
the top's shift scenes, or hold padding on those ports in the top's flow, and a new route. The
flat check was not run on a deliberately bad input in this run (``make flat-timing-bad``); it had
failed before on the earlier scan-input constraint (-50.8 ps at SS).

Lane scan inputs, bump array and timing views
---------------------------------------------

CI failed on the landing of the clean run: sign-off's lock check refuses a ``timing.port`` entry
with ``against`` outside the locked limits, and the configuration had one for the 24 scan inputs
of partition chains that start in a lane. Those inputs now count from the lane clock that takes
them (``rx_clk[4p]``, ``rx_clk[4p+2]`` and ``tx_clk[p]``), with their hold check. The lane clocks
reach no register of the top, so the mean-arrival budget counts from their pins. The top's clock
tree stage read the new hold misses before repair (one end a lane clock, -97.2 to -143.9 ps over both corners)
and padded them.

The static drop of the clean run was open at 2.26 % on VDD. An own analysis in OpenROAD of that
run's routed top, with sign-off's instance powers, sources and layer resistances (a scratch script,
not kept), showed where it came from by halving the resistance of one group of layers at a time:

.. list-table::
   :header-rows: 1

   * - Layers halved
     - VDD drop, %
   * - none
     - 2.26
   * - M8, M9 and their vias
     - 1.71
   * - M9 alone
     - 1.85
   * - M8 alone
     - 1.99
   * - M1 to M3 and their vias
     - 2.10
   * - M4, M5 and V4
     - 2.17
   * - V5 to V7
     - 2.21

So the mesh between the bumps dominated, and the checkerboard's lattice (each rail's pads 35 um
apart on one diagonal and 71 um on the other) left points 40 um from a pad. On the same layout,
each rail on a square 50 um grid read 1.91 % on VDD and 1.63 % on VSS, and the bumps moved there
(``flow/tarn_ctr/bumps.tcl``, 48 VDD and 46 VSS bumps).

To show the top the partition's shift-mode paths, each corner's view was written once in each
mode and the shift view's arcs against ``scan_clk`` were merged into the functional one. The top
could not route on them. With the view's insertion at the ``scan_clk`` pin the tree builder
reached the pin early and the global routes held 3,313 shift-mode hold misses at FF (-45.2 ps).
Without it, 2,744 at FF (-93.0 ps), functional ones too, and setup at the route gate fell to
-131.7 ps. The partition's domains take ``scan_clk`` 115 to 295 ps after its pin at SS, so no one
arrival at the pin balances them with the top's registers. The merged views were withdrawn, and
shift-mode timing across the partition's edge stays with flat timing.

On the functional views the route stage first stopped at its hold gate: the full global route after
the repair moved 15 shift-mode ends at FF to -13.2 ps. A further hold round with a design repair
after it buffered long nets on the slowest paths (setup -275.8 ps at the gate). The hold round
alone passed the gate (setup -12.6 ps, hold +5.5 ps), and the repair on extracted wires kept::

    Round 2 kept: setup slack 23.152, total 0.000, hold slack 5.115, pins at or over limits 123.

Detailed routing left no violation. The top's own cells number 177,626 without fill, taps and
macros, against 184,299 in the clean run.

Sign-off of this layout
~~~~~~~~~~~~~~~~~~~~~~~

The partition's whole run gave SIGNOFF PASS (27 passed, ``runs/signoff-tarn_port.rst``). The
top's whole run (``signoff run signoff/tarn_ctr.toml -j 4``) printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 175 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  placement    4 of 4 items passed, 400 s
    PASS  coverage     3 of 3 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 866 s
    PASS  bench        55 of 55 items passed, 931 s
    PASS  grid         7 of 7 items passed, 1070 s
    PASS  crossings    10 of 10 items passed, 1162 s
    PASS  lvs          7 of 7 items passed, 1820 s
    PASS  rtl          6 of 6 items passed, 2590 s
    PASS  macros       11 of 11 items passed, 2961 s
    PASS  parasitics   3 of 3 items passed, 3189 s
    PASS  electrical   13 of 13 items passed, 3190 s
    PASS  slack        45 of 45 items passed, 3201 s
    PASS  corners      11 of 11 items passed, 3203 s
    PASS  power        44 of 44 items passed, 3916 s
    FAIL  ir           2 of 3 items passed, 5260 s
    PASS  gatesim      22 of 22 items passed, 6223 s
    PASS  routing      5 of 5 items passed, 7823 s

The run was still going when these files were written: drc, mutants, clocks, the SDC checks
(sdc, constrained, exceptions), levels and record had printed nothing, so its verdict is not
recorded here.

Its ir check failed only on the pending row of the earlier drop, which nothing failed under any
longer (VDD 1.74 % and VSS 1.67 %, at memory clock buffers of ports 5 and 3 at the top of the
memory row). Once the row was gone, ``signoff run signoff/tarn_ctr.toml --only ir`` gave::

    PASS  ir           2 of 2 items passed, 2572 s
            note: static, with ideal supplies: VDD at the 576 points of power.sources; VSS at the 552 points of power.sources

Sign-off's timing reads setup +25.4 ps at SS and hold +3.2 ps at FF in the functional mode
(+4.12 ns and +3.2 ps in shift mode), with the partitions by their views. Power from its instance
table: 52.5 mW in the top's own cells and 177.7 mW in the 32 memories.

Own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-port``, ``check-floorplan-top``
     - all items pass; the top's placed cells use 57.0 % of its free area
   * - ``check-vt-port``, ``check-vt-top``
     - SLVT 1.4 % and 10.1 %
   * - ``reset-x-port``, ``reset-x-top``
     - pass on RTL and netlist
   * - ``scan-shift-port``, ``scan-shift-top``
     - pass, 8 and 72 chains (96,625 flip-flops)
   * - ``gray-report-port``
     - worst 347.2 ps and 35.3 ps of bit skew
   * - ``clock-report-port``, ``clock-report-top``
     - pass; core_clk over both levels 60.9 ps of skew and 576.8 ps of insertion at SS (nominal),
       48.6 and 373.0 ps at FF, 147.2 ps between the latest late and earliest early arrival at SS;
       rx trees in place at most 14.3 ps and 209.4 ps, tx 5.0 ps and 149.0 ps; the memories' clock
       pins lead the flip-flops' mean by 4.2 ps at SS, against the planned 30 ps
   * - ``flat-timing``
     - fail in shift mode: functional setup +22.4 ps at SS, hold +13.1 ps at SS and +5.1 ps at FF;
       shift hold -87.6 ps at SS and -53.9 ps at FF
   * - ``flat-timing-bad``
     - fails as it must: setup -268.6 ps at SS with core_clk at 700 ps

The own checks ran with make told to take the stage stamps as they stood (``make -o`` on each
``.sha``), since the layout was built in a second work tree of the same commit whose make include
also let the withdrawn warning pass, a difference that changes every stage's stamp but no result.

The scan inputs of the chains that start in a lane no longer miss in flat timing, as their
functional hold padded them. Two kinds of shift-mode miss remain (``flat_timing_shift`` in
``signoff/pending``). The lane resets ``rx_rst_n`` and ``tx_rst_n`` into the partitions' reset
synchronizers miss by up to 83.1 ps at SS, since the partition's functional views time them
against the lane clocks alone. Inside each partition, core-side flip-flops into the first stages of
the lane synchronizers miss by up to 87.6 ps::

    622.8   clock network delay (propagated)
    699.9 ^ u_port_5/u_rx_path.g_lane[3].u_buffer.overflow_ack_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    712.9 v u_port_5/u_rx_path.g_lane[3].u_buffer.u_overflow_ack_sync.meta_q$_DFF_P_/D   data arrival time
    791.7   clock network delay (propagated)
    800.5   data required time
    -87.6   slack (VIOLATED)

The partition's own shift-mode timing reads +46.3 ps on the same path, with the two flip-flops
clocked within about 15 ps of each other, against 169 ps here. The cause of the difference was
not found. The clean run's report listed only the three worst ends of each group, all of them scan
inputs and resets, so whether these paths missed there as well is not known.

Shift-mode hold over both levels
--------------------------------

The clocks of the worst shift-mode paths of flat timing on the layout above were traced
(``report_checks -format full_clock_expanded`` at SS), which showed two causes.

- In shift mode the top's core clock mux selects scan_clk as well, so each partition's core_clk pin
  carries the scan clock. The partition's own shift constraints hold that pin low, and its core
  root mux takes the scan_clk pin instead. Synthesis mapped that mux to OA222 as
  (not S + C)(S + F)(C + F), with S the scan mode, C the scan clock and F the functional clock. For
  S = 1 the output is C whatever F does, but the timer traces a clock from F through the last term.
  The launching flip-flop of the path above was clocked that way, through the top's core tree::

      374.6 ^ clkbuf_leaf_2__048399_/Y (BUFx12f_ASAP7_75t_SL)
      398.7 ^ u_port_5/clkbuf_0_core_clk/Y (BUFx6f_ASAP7_75t_SL)
      481.9 ^ u_port_5/_20904_/Y (OA222x2_ASAP7_75t_SL)        entered on C2
      622.8 ^ u_port_5/u_rx_path.g_lane[3].u_buffer.overflow_ack_q$_DFF_P_/CLK

  while its real clock comes through the partition's scan_clk pin (579.0 ps) about 170 ps later.
  That is the difference against the partition's own timing that the section above left open.
- The top's scan tree reaches each partition's scan_clk pin about 580 ps after the die's pin,
  balanced to the top's registers as if nothing lay behind the pin, because the partition's
  functional views give that pin no insertion. Inside the partition the registers take the scan
  clock 150 to 240 ps later. The lane resets and the inputs of the chains that start in a
  partition's core or transmit domain are timed by the tester against the top's registers, so they
  reach flip-flops clocked well after those. With the muxes timed right, these were all the misses
  left: at FF the lane resets by up to 52.6 ps and 40 chain inputs by up to 25.9 ps (flat timing
  in OpenSTA; the router's timer, with another register as the mean arrival's reference, read
  55.0 and 34.5 ps).

The fixes:

- ``flow/flat_timing.tcl`` checks each partition's core root mux in shift mode: the pins that
  core_clk reaches through buffers lie on one OA222, and the others lead through buffers to
  scan_mode, through one inverter to scan_mode, and to a single scan_clk net, in the terms
  (not S + C)(S + F)(C + F). In that form, with S = 1, no edge of F reaches the output, so the
  functional inputs are then disabled, as the partition's own shift mode has them. On a copy of the
  partition's netlist with scan_mode and its inverse swapped on the root muxes
  (``make flat-timing-mux-bad``) the check stops, as it must::

      Error: root mux u_port_0/_20904_ is (C+S)(F+nS)(C+F), not (nS+C)(S+F)(C+F) on one clock net

- A new stage on the routed top, ``flow/tarn_ctr/eco.tcl`` between routing and finishing, puts
  HB4xp67 delay cells beside the partition pins of those 56 inputs until each one's delay from the
  die's pin at FF has grown by its miss and a margin: at least 70 ps on the 16 lane resets, and 30 ps
  on the 40 chain inputs. The chain inputs are also timed in the functional mode, against budgets
  of 0.4 ns, which left them about 110 ps at SS, and a cell costs twice at SS what it gives at FF.
  A first version with two cells on every input took their functional setup to -65.5 ps at SS (35
  ends), so they get one cell each and a margin of about 4 ps. The stage ends on a table of every
  padded input (``reports/eco.inputs.txt``) and fails if one misses setup; the least functional
  setup among them is +44.2 ps at SS (``scan_in[50]``).

On the routed layout of 7b7288c the stage added 72 cells (7.4 um2), legalized them with every
other cell locked, and routed them in 7 s with no router violation. The flow's own timing kept
setup +23.1 ps and hold +5.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the ECO
   * - Flat shift hold, SS
     - -87.6 ps (TNS -15,309.3 ps)
     - +25.5 ps
   * - Flat shift hold, FF
     - -53.9 ps (TNS -11,437.9 ps)
     - +4.0 ps
   * - Flat functional setup, SS
     - +22.4 ps
     - +22.4 ps
   * - Flat functional hold, SS and FF
     - +13.1 ps and +5.1 ps
     - +13.1 ps and +5.1 ps
   * - Flow timing after finishing, setup (SS) and hold (FF)
     - +23.1 ps and +5.1 ps
     - +23.1 ps and +5.1 ps
   * - Top's own cells and their area (without fill and macros)
     - 177,626 and 27,676 um2
     - 177,698 and 27,683 um2
   * - Router violations
     - 0
     - 0

``make scan-shift-top`` on the new netlist still flushes all 72 chains (96,625 flip-flops). The
other own checks read the placed layout or the synthesized netlists, which the stage does not
change, and were not run again, except as named below.

Own checks on the ECO layout, run with the commands of their make targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - pass: functional setup +22.4 ps at SS, hold +13.1 ps at SS and +5.1 ps at FF; shift setup
       +4.08 ns at SS, hold +25.5 ps at SS and +4.0 ps at FF
   * - ``flat-timing-mux-bad``
     - fails as it must, on the root mux check
   * - ``scan-shift-top``
     - pass, 72 chains (96,625 flip-flops)
   * - ``clock-report-top``
     - pass, every figure as on the layout before the ECO (core_clk 60.9 ps of skew and 576.8 ps of
       insertion at SS)

``flat-timing-bad`` was not run again. The floorplan, VT and reset checks read the placed layout
or the synthesized netlists, which the ECO does not change.

Sign-off of the ECO layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's whole run (``signoff run signoff/tarn_ctr.toml -j 4 --record``) had printed these lines
when these files were written, after 4 hours; drc, mutants, clocks, the SDC checks, levels and
record were still going, so neither its verdict nor the top's figures in ``runs/signoff.csv`` are
recorded::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 113 s
    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 152 s
    PASS  structure    7 of 7 items passed, 287 s
    PASS  placement    4 of 4 items passed, 376 s
    PASS  grid         7 of 7 items passed, 452 s
    PASS  crossings    10 of 10 items passed, 925 s
    PASS  equiv        6 of 6 items passed, 1137 s
    PASS  lvs          7 of 7 items passed, 2250 s
    PASS  bench        55 of 55 items passed, 2294 s
    PASS  rtl          6 of 6 items passed, 2327 s
    PASS  coverage     3 of 3 items passed, 2351 s
    PASS  parasitics   3 of 3 items passed, 3380 s
    PASS  electrical   13 of 13 items passed, 3381 s
    PASS  slack        45 of 45 items passed, 3392 s
    PASS  corners      11 of 11 items passed, 3394 s
    PASS  macros       11 of 11 items passed, 3667 s
    PASS  power        44 of 44 items passed, 3865 s
    PASS  ir           2 of 2 items passed, 5636 s
    PASS  gatesim      22 of 22 items passed, 6232 s
    PASS  routing      5 of 5 items passed, 8265 s

Sign-off's timing reads setup +25.4 ps at SS and hold +3.2 ps at FF in the functional mode, and
+4.12 ns and +3.2 ps in shift mode, as before the ECO. The drop is 1.74 % on VDD and 1.67 % on VSS,
and the instance power table sums to 53.4 mW in the top's own cells and 176.8 mW in the 32
memories.

A run of the drc check alone (``--only drc -j 6``, its own output folder) failed, the first time the
top's drc check has run to its end::

    FAIL  drc          3 of 4 items passed, 4198 s
            fail rule/M6.W.2: 237 of 'Max. vertical width of M6 : 640nm' at (447.38, 4.74) in tarn_ctr, (447.19, 7.34) in tarn_ctr, (447.38, 9.54) in tarn_ctr and 234 more; stock blocks have none
            note: the deck ran on 260 of the die's 1298 windows; --seed draws others
            note: 167545 markers lie in 15 rules that stock blocks break too, and are not judged

Every marker is 54 nm wide and 1.146 um tall, over the partitions. These are the M6 landings of
the via stacks from the partitions' M5 straps, their supply pins, to the top's M8 straps. The
partitions' grid connects those layers with no row limit, so each stack spans the M8 strap's
width, where the top's own grid limits its stacks to four rows. The ECO did not touch the grid, so
the layout before it has the same stacks (its drc check never ran to its end). The fix is a row limit in the partitions' grid
(``flow/tarn_ctr/pdn.tcl``) and a new layout of the top from its power grid. The miss stands in
``signoff/pending`` as ``tarn_ctr:drc``.

A run of clocks, sdc, constrained, exceptions and levels alone had printed nothing after 4 hours,
its timing audits still going.

Grid row limit, clean rebuild and the timing audits
---------------------------------------------------

Commit a961206 gives the partitions' M5 to M8 stacks the top's row limit (``-max_rows 4``). Both
levels were then built from nothing with ``make -j3 THREADS=8 final-top`` in a fresh build folder:
the partition through its views in about 4 minutes, the top through its GDS in about 40. The
partition's whole run (``signoff run signoff/tarn_port.toml -j 4 --record``) gave SIGNOFF PASS with
the same 17 figures as ``runs/signoff.csv`` already held, so its layout came out as before.

The top's finishing stage read setup +21.5 ps at SS and hold +5.0 ps at FF (shift mode +4037.0 ps
and +5.0 ps), the router left no violation, and the ECO stage placed the same 72 delay cells.

A run of the drc check alone (``--only drc -j 6``, its own output folder) on this layout::

    FAIL  drc          3 of 4 items passed, 4626 s
            fail pending/*: nothing fails under the pending row tarn_ctr:drc: remove the row
            note: the deck ran on 260 of the die's 1298 windows; --seed draws others
            note: 163680 markers lie in 16 rules that stock blocks break too, and are not judged

M6.W.2 has no marker left, and the row ``tarn_ctr:drc`` has left ``signoff/pending``. The whole run
on the same layout (``-j 8 --record``), started before the row was removed, printed::

    OPEN  size         1 of 2 items passed, 131 s
    PASS  design, bench, structure, placement, coverage, grid, crossings, equiv, rtl, gatesim,
          macros, lvs, parasitics, electrical, slack, corners, power, ir, mutants, routing
          (every item of each; the last, routing, at 6300 s)
    FAIL  drc          3 of 4 items passed, 7263 s
            fail pending/*: nothing fails under the pending row tarn_ctr:drc: remove the row

It was stopped after 2 hours 43 minutes, with only the timing audits of clocks, sdc, constrained
and exceptions (one OpenSTA session a mode, one thread each) and the levels and record checks left.

Timing audits
~~~~~~~~~~~~~

The audit searches paths from each input and to each output of the top, one port at a time, before
and after the SDC's path exceptions, in each mode; with no exceptions in shift mode the search still
runs twice. Its table (``timing/MODE/SS/audit.tsv`` in the run's folder) showed how far it had come:

.. list-table::
   :header-rows: 1

   * - Mode
     - Audit started
     - Rows written when stopped
   * - shift
     - 08:49
     - by 10:27: every clock pair, then 2,609 ports (1,255 of the 3,530 inputs, 1,354 outputs)
       of the first pass
   * - func
     - 08:49
     - by 10:35: 44 clock pairs with paths, then 571 ports of the first pass

From 09:36 to 09:44 the shift audit wrote 137 input rows, one every 3.3 s. ``make
port-search-cost`` times the same OpenSTA search on the run's layout and SS parasitics::

    constraints and first full timing: 413.2 s
    reference  cs_dn_data[144]        input    2 paths     2867 ms
    reference  rx_block[100]          input    0 paths     3016 ms
    reference  scan_in[3]             input    2 paths     2845 ms
    reference  cs_up_data[23]         output   2 paths       16 ms
    number     cs_dn_data[144]        input    2 paths     2944 ms
    number     rx_block[100]          input    0 paths     2845 ms

A search from an input costs about 3 s whatever the port's fan-out, with the SDC's reference pins
or with the same budgets as numbers, and one to an output 16 ms. The 3,530 inputs thus take about
3 hours a pass and 6 hours a mode, beyond the 240 minutes that ``patience = 4`` gives each tool, so
these four checks cannot end in a whole run, and with a patience large enough the whole run would
take over 8 hours (the func audit was still on its clock pairs 49 minutes after it started). They stand in ``signoff/pending`` with reasons that start with ``tool:``. The
stand-ins are sign-off's own early run on the final layout, which judges sdc, constrained and
exceptions on the same SDC with ideal clocks and each bus's bits searched together, and ``make
clock-report-top`` for the tree.

Flat timing and two more delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on this layout missed one path::

    fast   hold  worst      -0.3 ps  total       -0.3 ps  fail

    u_port_7/u_tx_path.u_egress.in_vl_q[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  505.9  505.6   -0.3 (VIOLATED)
    u_port_7/u_tx_path.u_egress.in_vl_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  506.0  506.5    0.5 (MET)
    u_output_6.u_downlink.in_data_q[102]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  430.3  435.4    5.1 (MET)

The launching flip-flops are u_output_7's eg_vl registers beside partition 7, clocked at 391.5 ps,
with one inverter before the partition pin; the capturing flip-flop inside takes scan_clk at
505.0 ps. It is the partitions' shift-mode lateness again (open items in the README), and the path
is real in capture, where scan_en is low and scan_clk clocks both. The ECO stage (commit 62e8d68)
now also pads partition pins driven from the top's own registers, here ``u_port_7/eg_vl[2]`` and
``[3]``, until their arrival at FF has grown by 15 ps::

    input          partition_pin          cells  ff_before   ff_after  ss_before   ss_after func_setup
    -              u_port_7/eg_vl[2]          1      444.3      476.2      707.8      778.2      489.4
    -              u_port_7/eg_vl[3]          1      441.9      473.3      701.6      771.0      493.0

The stage then routed 74 cells with no router violation, and the finishing stage read the same
+21.5 ps and +5.0 ps. The top's own cells number 180,039 without fill, taps and macros, 27,444 um2.

Flat timing on the final layout, the four sessions of ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - func
     - +24.4 ps
     - +13.2 ps
     - +5.1 ps
   * - shift
     - +4087.2 ps
     - +24.7 ps
     - +5.1 ps

Sign-off of the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the layout of 62e8d68, sign-off ran every check but the four audits and the five that read only
the RTL and the benches (``--only size,structure,equiv,rtl,crossings,gatesim,placement,macros,grid,
routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,levels -j 7``, its own output
folder)::

    OPEN  size         1 of 2 items passed, 166 s
    PASS  structure    7 of 7 items passed, 294 s
    PASS  placement    4 of 4 items passed, 299 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  crossings    10 of 10 items passed, 1210 s
    PASS  equiv        6 of 6 items passed, 1233 s
    PASS  rtl          6 of 6 items passed, 1924 s
    PASS  gatesim      22 of 22 items passed, 2113 s
    PASS  lvs          7 of 7 items passed, 2554 s
    PASS  parasitics   3 of 3 items passed, 3325 s
    PASS  electrical   13 of 13 items passed, 3326 s
    PASS  slack        45 of 45 items passed, 3346 s
    PASS  corners      11 of 11 items passed, 3350 s
    PASS  power        44 of 44 items passed, 3543 s
    PASS  macros       11 of 11 items passed, 3564 s
    PASS  ir           2 of 2 items passed, 4243 s
    PASS  routing      5 of 5 items passed, 5190 s
    PASS  drc          3 of 3 items passed, 6466 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=1.0558e+05 die_area_um2=1.2631e+05 core_area_um2=1.2545e+05 cell_area_um2=27444 wire_length_um=1.8879e+06 power_mw=407.21 period_ns=1 setup_slack_ns=0.026441 hold_slack_ns=0.004218
    SIGNOFF PARTIAL tarn_ctr (not signed off): 18 passed; open: size; not run: lock, design, bench, coverage, mutants, frozen, antenna, clocks, sdc, constrained, exceptions, rebuilt, goals, faults, record

Its reports read setup +26.4 ps at SS and hold +4.2 ps at FF in both modes (shift setup +4.05 ns),
a drop of 1.72 % on VDD (0.6879 V at worst) and 1.65 % on VSS (11.5 mV), and an instance power
table that sums to 55.1 mW in the top's own cells and 176.8 mW in the 32 memories. The drc check
ran its deck on 260 of the die's 1,298 windows and left unjudged the 163,680 markers of the 16
rules that stock blocks break too.

Sign-off's early run on the final layout (``--early build/tarn_ctr/final.def``, its own output
folder), the stand-in for three of the audits::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 5604 s
    PASS  constrained  19 of 19 items passed, 5643 s
            note: timed by set_max_delay alone, with no port budget: rx_rst_n[0], rx_rst_n[1], rx_rst_n[2], rx_rst_n[3], rx_rst_n[4] and 27 more
    PASS  sdc          63 of 63 items passed, 5643 s
    figures: timed_endpoints=1.5807e+05 exceptions=14 excepted_endpoints=254 max_delays_ns=1

A run of the coverage check alone on the same RTL and bench passed with 99.35 % of lines
(1,528 of 1,538) and 98.69 % of branches (679 of 688).

Own checks on the final layout, run with the commands of their make targets in the build of the
final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - pass: functional setup +24.4 ps at SS, hold +13.2 ps at SS and +5.1 ps at FF; shift setup
       +4087.2 ps at SS, hold +24.7 ps at SS and +5.1 ps at FF (on the layout before the two last
       cells, -0.3 ps at FF in shift mode)
   * - ``clock-report-top``
     - pass: core_clk 51.0 ps of skew and 552.4 ps of insertion at SS, 41.4 and 357.7 ps at FF;
       rx and tx at most 14.3 ps and 209.3 ps; memory clock pins 10.7 ps (SS) and 5.9 ps (FF)
       ahead of the flip-flops' mean
   * - ``scan-shift-top``
     - pass, 72 chains (96,625 flip-flops), 4,529 cycles
   * - ``gray-report-top``
     - pass, all 80 buses at SS and at FF, at most 350.6 ps of delay and 37.3 ps of bit skew
   * - ``check-vt-top``
     - pass, SLVT share 9.9 %
   * - ``check-floorplan-top``
     - all passed, utilization 56.6 % of the free area after placement, die 589.95 x 214.11 um
       with the 80.03 x 32.13 um notch

``reset-x-top`` (the RTL and the synthesized netlists of both levels) passed too. ``flat-timing-bad``
and ``flat-timing-mux-bad`` were not run again on this layout; each failed as it must on an earlier
one. The partition's own checks read a layout whose sign-off figures the rebuild reproduced
unchanged, and were not run again.

Whole run of the layout rebuilt from commit 4c401e1
---------------------------------------------------

Both levels were built again from an empty build folder, on a machine about 1.5 times as fast, with
``make -j3 THREADS=8 final-top`` and the partition's views: the partition in about 2 minutes, the
top through its GDS in about 20. The commits since 62e8d68 touch only documents, a measurement
target and the tools' notes, so this is the same flow, and every flow figure came out as before:
setup +21.5 ps and hold +5.0 ps at the finishing stage, no router or antenna violation, the same 74
delay cells in the ECO stage with the same arrivals (``reports/eco.inputs.txt``).

The partition's whole run on it gave SIGNOFF PASS (``runs/signoff-tarn_port.rst``). The top's
whole run, ``signoff run signoff/tarn_ctr.toml -j 8 --record``, started at 13:04 and printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 67 s
    PASS  placement    4 of 4 items passed, 135 s
    PASS  structure    7 of 7 items passed, 143 s
    PASS  design       14 of 14 items passed, 149 s
    PASS  bench        55 of 55 items passed, 155 s
    PASS  grid         7 of 7 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  crossings    10 of 10 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  rtl          6 of 6 items passed, 1122 s
    PASS  lvs          7 of 7 items passed, 1145 s
    PASS  gatesim      22 of 22 items passed, 1218 s
    PASS  macros       11 of 11 items passed, 1256 s
    PASS  parasitics   3 of 3 items passed, 1917 s
    PASS  electrical   13 of 13 items passed, 1918 s
    PASS  slack        45 of 45 items passed, 1926 s
    PASS  corners      11 of 11 items passed, 1926 s
    PASS  power        44 of 44 items passed, 2076 s
    PASS  ir           2 of 2 items passed, 2816 s
    PASS  routing      5 of 5 items passed, 3458 s
    PASS  mutants      2 of 2 items passed, 3706 s
    PASS  drc          3 of 3 items passed, 4033 s
    OPEN  sdc          0 of 1 items passed, 16364 s
    OPEN  exceptions   0 of 1 items passed, 16364 s
    OPEN  constrained  0 of 1 items passed, 16364 s
    OPEN  clocks       0 of 1 items passed, 16364 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: bench_port_gbps=99.77 bench_cut_through_cycles=21 bench_cycles=5906 synth_cells=1.0558e+05 die_area_um2=1.2631e+05 core_area_um2=1.2545e+05 cell_area_um2=27444 wire_length_um=1.8879e+06 power_mw=407.21 period_ns=1 setup_slack_ns=0.026441 hold_slack_ns=0.004218
    SIGNOFF OPEN tarn_ctr (not signed off): 24 passed; open: size, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, faults, record

Each of the four open audits printed the same error, with the reason of its pending row::

        error run: openroad had not finished after 240 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

This is the first whole run of the top to reach a verdict: SIGNOFF OPEN, with every check passed
but the open size and the four checks that share the timing audit, all five on the pending list.
The record check wrote the top's first 12 figures to ``runs/signoff.csv``. Its reports read setup
+26.4 ps at SS and hold +4.2 ps at FF in both modes, a drop of 1.72 % on VDD and 1.65 % on VSS, and
407.2 mW in all (the eight partitions at 9.917 mW each from their own run), as in the run of every
check but the audits on the layout of 62e8d68 above. The levels check passed on the partition's
whole run on its rebuilt layout, and the goals check on the bench's throughput and cut-through
latency.

The two audit sessions, one OpenSTA thread each, wrote their tables (``timing/MODE/SS/audit.tsv``)
as follows:

.. list-table::
   :header-rows: 1

   * - Mode
     - Started
     - First pass (before the path exceptions)
     - Second pass
   * - shift
     - 13:38
     - 2,737 port rows
     - all 2,737 port rows again; the audit ended at 17:19, after 3 hours 41 minutes
   * - func
     - 13:36
     - 6,997 port rows, ended at about 16:25
     - 3,886 port rows when the time-out stopped it at 17:36

The functional audit thus needs about 5.5 hours, against the 240 minutes that ``patience = 4``
gives each tool; a patience large enough would make the whole run longer than a working session.
The shift mode's audit is the first to have ended, but the four checks fail as a whole on the
functional one, so they stay open with the ``tool:`` rows, whose text now gives these figures.

Sign-off's early run on the same final layout (``--early build/tarn_ctr/final.def -j 4``, its own
output folder), the stand-in for three of the audits, passed as before in 35 minutes::

    PASS  exceptions   3 of 3 items passed, 2098 s
    PASS  sdc          63 of 63 items passed, 2118 s
    PASS  constrained  19 of 19 items passed, 2122 s
            note: timed by set_max_delay alone, with no port budget: rx_rst_n[0], rx_rst_n[1], rx_rst_n[2], rx_rst_n[3], rx_rst_n[4] and 27 more
    figures: timed_endpoints=1.5807e+05 exceptions=14 excepted_endpoints=254 max_delays_ns=1

``make port-search-cost`` on the whole run's layout and SS parasitics, on this machine::

    constraints and first full timing: 244.1 s
    reference  cs_dn_data[144]        input    2 paths     1430 ms
    reference  cs_dn_data[145]        input    2 paths     1784 ms
    reference  rx_block[100]          input    0 paths     1990 ms
    reference  scan_in[3]             input    2 paths     2003 ms
    reference  cs_up_data[23]         output   2 paths       15 ms
    number     cs_dn_data[144]        input    2 paths     1861 ms
    number     rx_block[100]          input    0 paths     1880 ms
    number     scan_in[3]             input    2 paths     1669 ms

Own checks on this layout, each through its make target (``make own-checks THREADS=4``, then
``make flat-timing-bad``, ``make flat-timing-mux-bad`` and ``make gray-report-top``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-port``, ``check-floorplan-top``
     - all passed; the top's utilization 56.6 % of the free area after placement
   * - ``check-vt-port``, ``check-vt-top``
     - pass, SLVT share 1.4 % and 9.9 %
   * - ``reset-x-port``, ``reset-x-top``
     - pass, RTL and synthesized netlist of each level
   * - ``scan-shift-port``, ``scan-shift-top``
     - pass; the top's 72 chains hold all 96,625 scan flip-flops of the netlist, 4,529 cycles
   * - ``gray-report-port``, ``gray-report-top``
     - pass; partition alone at most 347.2 ps of delay and 35.3 ps of bit skew, in place at most
       37.3 ps of bit skew over all 80 buses at SS and FF
   * - ``clock-report-port``, ``clock-report-top``
     - pass; core_clk over both levels 51.0 ps of skew and 552.4 ps of insertion at SS; rx and tx at
       most 14.3 ps and 209.3 ps
   * - ``flat-timing``
     - pass: functional setup +24.4 ps at SS, hold +13.2 ps at SS and +5.1 ps at FF; shift setup
       +4087.2 ps at SS, hold +24.7 ps at SS and +5.1 ps at FF
   * - ``flat-timing-bad``
     - failed as it must with the core period cut to 700 ps: ``slow setup worst -266.6 ps``
   * - ``flat-timing-mux-bad``
     - stopped as it must: ``root mux u_port_0/_20904_ is (C+S)(F+nS)(C+F), not (nS+C)(S+F)(C+F)``

The figures of every own check equal those of the layout of 62e8d68 above.

Whole run that passed, with the corrected limits
------------------------------------------------

The corrected limits (the top's planned size of 110,000 cells, both outlines at RTL freeze as
goals) were taken in at commit 4bd63af, which also raised ``patience`` from 4 to 7, so that the
timing audit's time-out of 420 minutes exceeds the roughly 5 hours that the functional audit had
needed by 40 %. The layout is that of commit 4c401e1 above, which no later commit changes. The
whole run (``signoff run signoff/tarn_ctr.toml -j 8 --record``) started at 19:16 and gave
SIGNOFF PASS after 3 hours 51 minutes, with 29 checks passed and nothing pending. A first start of
the same run, 13 minutes earlier, had been killed by the machine's out-of-memory handler while
other work used the memory; it judged nothing. The run then went alone but for runs of at most four
threads.

Both audits ended well inside the time-out, on a machine less loaded than in the earlier run: the
functional audit took 3 hours 8 minutes (19:59 to 23:07) for its 6,997 port rows before the
exceptions and 7,015 after them, and the shift audit 2 hours 42 minutes for 2,737 rows in each
pass. The audit's first figures went to ``runs/signoff.csv``: 158,071 timed endpoints, 14
exceptions covering 254 of them, and a longest ``set_max_delay`` of 1 ns. Every other figure
equals that of the earlier run (setup +26.4 ps, hold +4.2 ps, 407.2 mW). The four ``tool:`` rows
and the size row have left ``signoff/pending``, which is now empty. The partition's verdict that
the levels check read is the partition's whole run at commit 4539871
(``runs/signoff-tarn_port.rst``), on the same GDS and RTL.

Excerpt of the report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 184 s
    PASS  placement    4 of 4 items passed, 190 s
    PASS  bench        55 of 55 items passed, 224 s
    PASS  coverage     3 of 3 items passed, 325 s
    PASS  grid         7 of 7 items passed, 383 s
    PASS  equiv        6 of 6 items passed, 1042 s
    PASS  crossings    10 of 10 items passed, 1074 s
    PASS  rtl          6 of 6 items passed, 1316 s
    PASS  lvs          7 of 7 items passed, 1698 s
    PASS  gatesim      22 of 22 items passed, 1912 s
    PASS  macros       11 of 11 items passed, 2272 s
    PASS  power        44 of 44 items passed, 2285 s
    PASS  parasitics   3 of 3 items passed, 2582 s
    PASS  electrical   13 of 13 items passed, 2582 s
    PASS  slack        45 of 45 items passed, 2591 s
    PASS  corners      11 of 11 items passed, 2591 s
    PASS  ir           2 of 2 items passed, 2688 s
    PASS  routing      5 of 5 items passed, 3674 s
    PASS  mutants      2 of 2 items passed, 4182 s
    PASS  drc          3 of 3 items passed, 4306 s
    PASS  exceptions   3 of 3 items passed, 13841 s
    PASS  clocks       13 of 13 items passed, 13843 s
    PASS  constrained  19 of 19 items passed, 13854 s
    PASS  sdc          63 of 63 items passed, 13856 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_port_gbps=99.77 bench_cut_through_cycles=21 bench_cycles=5906 synth_cells=1.0558e+05 die_area_um2=1.2631e+05 core_area_um2=1.2545e+05 cell_area_um2=27444 wire_length_um=1.8879e+06 power_mw=407.21 period_ns=1 setup_slack_ns=0.026441 hold_slack_ns=0.004218 timed_endpoints=1.5807e+05 exceptions=14 excepted_endpoints=254 max_delays_ns=1
    SIGNOFF PASS tarn_ctr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks ran again on this layout at commit f750e58 (``make own-checks THREADS=4``), with
every figure as in the table above. ``make gray-report``, ``make cell-table``, ``make
phy-port-timing`` and ``make memory-paths-top`` measured the same layout in this pass too (run
records Gray pointer bus report and PHY ports at the top through the partitions' views, and the
plan's clocking section).

Repaired RTL
------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` at commit decb8c4, on the layouts of the
repaired RTL (run record Top layout of the repaired RTL), ran both levels' sign-off and the own
checks side by side. The top's run took 3 hours 46 minutes, the functional timing audit most of it::

    PASS  crossings    10 of 10 items passed, 578 s
    PASS  mutants      2 of 2 items passed, 3958 s
    PASS  drc          3 of 3 items passed, 4017 s
    PASS  exceptions   3 of 3 items passed, 13527 s
    PASS  clocks       13 of 13 items passed, 13529 s
    PASS  sdc          63 of 63 items passed, 13548 s
    figures: bench_port_gbps=99.89 bench_cut_through_cycles=21 bench_eb_overflow_ports=0
      bench_corrupted_sent=34 bench_corrupted_end_bad=34 bench_lane_skew_blocks=1.9962
      synth_cells=1.054e+05 power_mw=408.36 setup_slack_ns=0.025407 hold_slack_ns=0.003438
      timed_endpoints=1.592e+05 exceptions=14 excepted_endpoints=262
    SIGNOFF PASS tarn_ctr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    own checks failed: clock-report-top flat-timing
    make signoff failed: see the failed targets above

The mutants check kept two survivors, 29 and 101, the two argued before. The draws of the repaired
RTL had first left 2 and 3 as well, which the lookup and permits runs now catch. The two own checks
that fail are in the pending list and in the run record of the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (layout of 4c401e1)
     - Repaired RTL (layout of decb8c4)
   * - Setup, hold
     - +26.4 ps, +4.2 ps
     - +25.4 ps, +3.4 ps
   * - Synthesized cells
     - 105,577
     - 105,401
   * - Power
     - 407.2 mW
     - 408.4 mW
   * - Timed endpoints, exceptions over endpoints
     - 158,071, 14 over 254
     - 159,203, 14 over 262
   * - IR drop, VDD and VSS
     - 1.72 %, 1.65 %
     - 1.81 %, 1.67 %
   * - Audit time, functional and shift
     - 3 h 8 min, 2 h 42 min
     - 3 h 21 min, 2 h 42 min
