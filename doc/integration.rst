==========================
Tarn-CTR integration notes
==========================

Tarn-CTR is handed to chip integration as one hard macro, the top ``tarn_ctr``, whose GDS holds
its eight port partitions (``tarn_port``, ``u_port_0`` to ``u_port_7``) and places for its 32
``fakeregfile_128x64`` register files. The partition's own views come with it, for flat timing of
the top and for a look inside. The ports and registers are specified in the interface
specification, and the reasons behind the floorplan, clocks and grid in the specification. These
notes give what the chip needs at the macro's edge.

The whole sign-off runs of the partition and of the top give SIGNOFF PASS on the layouts that
the flow of commit dbcd3e8 built, and every one of the project's own checks passes on them (run
records Top sign-off, section Layout of commit dbcd3e8, and Partition sign-off, section Sign-off
at commit dbcd3e8).

Unless a table names another run, its figures come from those layouts. The hand-off files were
written from them by ``make views``.

Floorplan
=========

.. figure:: images/tarn_ctr_units.png
   :width: 100%
   :alt: The top's placed cells coloured by unit, with the partitions along the south edge, the register files above them and the notch at the north-east corner

   The top's own cells coloured by unit (``make unit-image`` on the layout of commit dbcd3e8). Registers are
   coloured by their place in the RTL hierarchy, and every other cell by the unit of its nearest
   named neighbours.

The partitions stand in a row along the south edge, the register files of each port in one row
above its partition, and the top's logic in the strip above them. The crossbar sits in the middle
of the strip above partitions 3 and 4, the downlink FIFOs run along the north edge above their
ports, and each port's scheduler and VL buffer engines stay in its own column. Descriptor rows
fill most of the channels between the partitions. Port 7's central-link logic lies west of the
notch.

.. list-table:: Outlines, um
   :header-rows: 1
   :widths: 22 24 54

   * - Object
     - Size
     - Place
   * - ``tarn_ctr``
     - 589.95 x 214.11
     - die, origin at 0, 0; an L, with the notch cut out at the north-east corner
   * - notch
     - 80.028 x 32.13
     - x 509.922 to 589.95, y 181.98 to 214.11
   * - ``tarn_port``
     - 64.8 x 121.77
     - ``u_port_p`` at x 7.104 + 73.008 p, y 2.97, orientation N
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - four a port, y 131.76 to 165.36, in mirrored pairs facing 10.2 um channels

Both abstracts are those of the hand-off set. The partition routes M1 to M5 and the top M2 to M7.
M8 and M9 carry the top's grid, and the partitions' supply pins are their M5 straps.

Pins
====

Every signal pin is 0.24 um long, on M5 on the south and north edges and on M4 on the west and
east edges. The counts below are read from the abstracts of the
hand-off set.

.. list-table:: Pins of the top ``tarn_ctr``
   :header-rows: 1
   :widths: 14 8 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - M5
     - 4,409
     - ``rx_clk``, ``rx_block``, ``rx_header``, ``rx_rst_n``, ``tx_clk``, ``tx_block``,
       ``tx_header``, ``tx_rst_n`` and the partition chains ``scan_in[63:0]`` and
       ``scan_out[63:0]``, each port under its partition's south pins (x 7.2 to 582.9);
       ``core_clk`` at x 295.02 between partitions 3 and 4
   * - north
     - M5
     - 2,522
     - ``cs_up_*`` and ``cs_dn_*`` of every port (x 3.2 to 484.8), ports 0 to 4 above their own
       columns and ports 5 to 7 sharing the edge from column 5 to the lookup pins; ``fe_*`` of
       ports 0 to 6 (x 484.9 to 508.8)
   * - east
     - M4
     - 22
     - ``fe_*`` of port 7, y 157.98 to 180.88, under the notch
   * - west
     - M4
     - 115
     - ``ahb_*``, ``hclk``, ``hresetn``, ``core_rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en`` and the top's own chains ``scan_in[71:64]`` and ``scan_out[71:64]``,
       y 125.1 to 212.9
   * - supply
     - M9
     - 2
     - ``VDD`` and ``VSS``, the M9 straps, 1.5 um wide with each rail's straps 5 um apart, up
       to y 180.98 under the notch

.. list-table:: Pins of the partition ``tarn_port``
   :header-rows: 1
   :widths: 14 8 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - south
     - M5
     - 554
     - PHY receive and transmit, ``rx_rst_n``, ``tx_rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - M5
     - 375
     - ``core_clk``, ``core_rst_n``, ``ig_*``, ``lk_*``, ``eg_*``, ``fc_*``, ``cfg_*``, ``st_*``
   * - supply
     - M5
     - 2
     - ``VDD`` and ``VSS``, 22 straps each

The top keeps every pin of a partition's south edge straight under it, so the PHY's wires cross
only the 3 um port buffer band.

Notch and forwarding engine
===========================

The notch is left for the forwarding engine. It is a placement blockage and an obstruction on
every routing layer of the top, so the top holds no cell, wire or supply strap there; the M9
straps under it end at y 180.98.

The top's abstract gives the notch as an L of obstructions. The abstract writer closes the whole
die on every occupied layer, and the top's hand-off step (``flow/tarn_ctr/handoff.tcl``) cuts each
of those rectangles into the two rectangles of the L, then refuses the abstract if any pin or
obstruction still reaches into the notch (run record Top hand-off views). The kit's technology LEF has no overlap layer, so the
macro's ``SIZE`` stays the bounding box, 589.95 by 214.11 um. A chip floorplan that checks
overlap by a macro's box must allow the engine inside that box. The pad layer carries no
obstruction, so that bumps can reach the M9 straps.

Pins must lie on the die's box, so the lookup pins sit beside the notch rather than on its own
edges: those of ports 0 to 6 on the north edge just west of it, those of port 7 on the east edge
just south of it, each one row halo (1.08 um or 0.54 um) from the blockage. The pin table of the
specification (section Floorplan) still places them on the notch's west and south edges.

Each port has 22 lookup pins: ``fe_req_valid``, ``fe_req_dlid`` (16), ``fe_rsp_valid`` and
``fe_rsp_port`` (4). Requests leave from registers at the pins, and the answer to a request at the
pins in cycle t must be at the pins in cycle t + 4, with 450 ps outside the block each way.

Clocks
======

.. list-table:: Clocks at the top's pins
   :header-rows: 1
   :widths: 16 30 18 36

   * - Clock
     - Source
     - Period
     - Pin
   * - ``core_clk``
     - 156.25 MHz line reference x 6.4
     - 1.0 ns
     - south edge, x 295.02
   * - ``rx_clk[4p+n]``
     - PHY, recovered from lane n of port p, asynchronous
     - 2.5597 ns (2.56 ns, ±100 ppm)
     - south edge under partition p
   * - ``tx_clk[p]``
     - PHY transmit clock of port p, asynchronous to ``core_clk``
     - 2.5597 ns
     - south edge under partition p
   * - ``hclk``
     - fabric, asynchronous
     - 4.0 ns
     - west edge, y 197.39
   * - ``scan_clk``
     - tester, shift mode only
     - 10 ns
     - west edge, y 199.74

Setup uncertainty is 3 % of each period (76.8 ps on the lane clocks) and hold uncertainty 10 ps
on every clock. All clocks are asynchronous to each other.

The insertion below is the nominal latency from the die's clock pin to the flip-flops, from
extracted parasitics, and the skew the spread of those arrivals. ``core_clk`` counts the
flip-flops of both levels.

.. list-table:: Insertion and skew in the functional mode, ps (``make clock-report-top``)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Flip-flops
     - Insertion, SS
     - Skew, SS
     - Insertion, FF
     - Skew, FF
   * - ``core_clk``
     - 78,488
     - 471.5 to 559.5
     - 88.0
     - 291.1 to 342.4
     - 51.2
   * - ``rx_clk`` (32)
     - 623 or 624 each
     - 179.3 to 223.0
     - 7.3 at most
     - 103.9 to 142.1
     - 10.4 at most
   * - ``tx_clk`` (8)
     - 290 each
     - 145.0 to 154.4
     - 9.3
     - 89.3 to 94.0
     - 4.7
   * - ``hclk``
     - 101
     - 246.5 to 253.7
     - 7.2
     - 160.6 to 165.4
     - 4.8

The targets are 600 ps of insertion and 100 ps of skew for ``core_clk`` and 350 ps and 80 ps for
the lane clocks. With the 5 % derates the spread between the latest late and the earliest early
arrival of ``core_clk`` is 158.2 ps at SS and 95.0 ps at FF. The register files' clock pins lead
the flip-flops' mean arrival by 19.8 ps at SS and 14.6 ps at FF. Inside a partition
alone (``make clock-report-port``) ``core_clk`` takes 256.0 to 264.4 ps from the partition's pin
at SS, the lane clocks at most 203.6 ps with at most 10.9 ps of skew, and ``tx_clk`` 123.9 to
132.3 ps.

Shift mode
----------

A mux at the root of every clock domain selects ``scan_clk`` when ``scan_mode`` is 1: at the top
the ``core_clk`` and ``hclk`` roots, in each partition the ``core_clk`` root, one root for each of
the four ``rx_clk`` lanes and the ``tx_clk`` root. The top's ``core_clk`` mux feeds the partitions'
``core_clk`` pins, so in shift mode those pins carry ``scan_clk`` too, while each partition's own
root mux takes its ``scan_clk`` pin. The lane clocks pass through the top unmuxed. Synthesis
mapped each partition's core root mux to an OA222 cell in the form (not S + C)(S + F)(C + F), in
which no edge of the functional clock reaches the output in shift mode. Flat timing checks that
form and then disables the functional inputs, which a timer would otherwise trace through the
consensus term.

The scan tree reaches each partition's ``scan_clk`` pin as if no insertion lay behind it, because
the partition's timing views are functional. Behind the pin the partition's trees take 120 to 235
ps at SS, its transmit and lane registers about 100 ps before its core registers, so the
partitions' registers take ``scan_clk`` after the top's. On the layout of the frozen RTL (commit
4c401e1) the ungated ones were 78 ps later on average at SS and 33 ps at FF, and up to about 100
ps (run record Shift-mode views of the partition and the top's scan tree). The top's ECO stage
reads the routed top flat in shift mode and pads every partition pin through which a path keeps
less than 4 ps of hold. On the layout of commit dbcd3e8 it padded 132 pins with 150 delay cells,
and flat timing keeps 4.6 ps of shift-mode hold at FF and 29.9 ps at SS (run record Repair of the
VL15 claim and the egress credits, section Layout). An integrator who changes the scan clock's arrival at the partitions must run
that stage again. The scan tree's insertion and skew are not reported by a make target, since
``make clock-report-top`` covers the functional mode only.

Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 28 56

   * - Pin
     - Resets
     - Release and pulse
   * - ``core_rst_n``
     - the core logic of both levels, registers included
     - asynchronous; the top leaves reset on the second ``core_clk`` edge after the pin rises and
       the partitions three cycles later, on the fifth. ``core_clk`` must run while the pin is
       low
   * - ``hresetn``
     - the AHB slave only
     - asynchronous; released on the second ``hclk`` edge
   * - ``rx_rst_n[p]``
     - the four receive lanes of port p
     - asynchronous; each lane keeps blocks from the sixth edge of its own ``rx_clk`` once the
       core is out of reset
   * - ``tx_rst_n[p]``
     - the transmit lanes of port p
     - asynchronous; must stay low over at least two rising edges of ``tx_clk[p]``, which a
       pulse of two periods (5.12 ns) or longer meets at any phase

The specification requires no order between the resets. Each may be asserted and released alone,
also during traffic, with the effects that it lists (section Clocks, modes and resets). A domain's ports
accept nothing until it has left reset, so lanes released before the core only wait for it. After
the core reset every port is disabled (``PORT_CFG`` reads 0), and the central-link link-up bits
rise 16 cycles after the reset ends, whatever the width of the pulse. The core reset as seen in
``hclk`` ends on the fourth ``hclk`` edge after ``core_rst_n`` rises, and an AHB transfer whose
address phase comes before then ends with ERROR. A pulse of ``tx_rst_n`` over fewer than two edges lets rows written before the reset
leave ahead of the ALIGN row. The specification sets no minimum width for the other resets.

In the functional mode the reset pins reach only their synchronizers' clear pins, bounded by
1.0 ns (``set_max_delay``, no hold). In shift mode the synchronizers pass the pins through, and
the tester times the resets like any other input, with 4.0 ns outside.

Modes
=====

.. list-table:: Modes and their case values
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, 32 ``rx_clk``, 8 ``tx_clk``, ``hclk``; ``scan_clk`` held at 0
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` alone; ``core_clk``, ``rx_clk``, ``tx_clk`` and ``hclk`` held at 0

Both modes share one layout. The top has 72 scan chains: chains 8p to 8p+7 run through partition
p (``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]`` under it), and chains 64 to 71 are the top's own,
the last starting in the bus registers. ``scan_out`` carries the last flip-flop of each chain in
both modes.

Port budgets
============

The budgets count from the clock at the pin for the PHY ports, because the PHY launches data with
the clock that it sends, and from the mean arrival of the block's own register clock for the other
ports (in the constraints, a ``-reference_pin`` on a register's clock pin that sign-off's SDC
helper chooses). At SS the flip-flops take ``core_clk`` 480 to 552 ps after its pin, and the mean
lies between.

.. list-table:: Port budgets at the top
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Mode
     - Clock
     - Outside the block, max and min
   * - ``rx_block``, ``rx_header``
     - func
     - ``rx_clk``
     - input 1.0 ns after the clock pin, 0
   * - ``tx_block``, ``tx_header``
     - func
     - ``tx_clk``
     - output 1.1 ns before the clock pin, 0
   * - ``cs_up_*``, ``cs_dn_*``
     - func
     - ``core_clk``
     - 500 ps in and out, 0
   * - ``fe_*``
     - func
     - ``core_clk``
     - 450 ps in and out, 0
   * - ``ahb_*``
     - func
     - ``hclk``
     - 1.8 ns in and out, 0
   * - ``scan_in``, ``scan_out``
     - func
     - ``core_clk``, ``hclk`` or a lane clock
     - 400 ps in and out, 0; chains 8p, 8p+1 and 8p+7 from ``rx_clk[4p]``, ``rx_clk[4p+2]`` and
       ``tx_clk[p]``, chain 71 from ``hclk``
   * - resets
     - func
     - none
     - 1.0 ns to the synchronizers, no hold
   * - every port
     - shift
     - ``scan_clk``
     - 4.0 ns in and out (40 % of the period), 0

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF in the constraints and
in sign-off. The partition's north ports get 400 ps outside the partition and keep 600 ps inside,
and its PHY ports carry the top's PHY budgets at its own pins.

Against these budgets sign-off's slack check of the top, with the partitions by their views, reads
setup +38.2 ps at SS in the functional mode and hold +3.6 ps at FF in both modes. Flat timing over both levels (``make
flat-timing``) reads, in the functional mode, setup +28.9 ps at SS and hold +28.4 ps at SS and
+5.3 ps at FF, and in shift mode setup +3,979.6 ps at SS and hold +29.9 ps at SS and +4.6 ps at
FF.

Power grid and IR drop
======================

The static drop budget is 3 % of the supply on each rail (21 mV at 0.7 V), shared between the
levels because their drops add. The drops below are those of sign-off's ir check, with the power
of the workload's activity and 3 mW for each register file. It feeds the partition at its M5
supply pins and the top at the bump sources below.

.. list-table:: IR drop by level
   :header-rows: 1
   :widths: 30 18 52

   * - Level
     - Budget
     - Drop
   * - ``tarn_port``, M5 straps to the cell rails
     - 1.0 % (7 mV)
     - VDD 0.139 % (0.97 mV) and VSS 0.137 % (0.96 mV)
   * - ``tarn_ctr``, bumps through M9 and M8 to the partitions' M5 straps, the register files'
       M4 pins and the top's M2 rails
     - 2.0 % (14 mV)
     - VDD 1.57 % (11.0 mV), VSS 1.40 % (9.8 mV)

Added up, the two levels drop 12.0 mV (1.7 %) on VDD and 10.7 mV (1.5 %) on VSS, within the 21 mV.

The top was analysed with the bump plan below (``flow/tarn_ctr/bumps.tcl``, which writes the
sources of sign-off's configuration of the top). The chip's bumps must feed the M9 straps at
least as densely, or the top's share of the budget no longer holds.

.. list-table:: Bump plan
   :header-rows: 1
   :widths: 12 10 78

   * - Rail
     - Bumps
     - Centres, um
   * - VDD
     - 48
     - x 11.04 + 50 k (k 0 to 11), rows at y 19.42, 69.42, 119.42 and 169.42
   * - VSS
     - 46
     - x 28.54 + 50 k (k 0 to 11), rows at y 44.42, 94.42, 144.42 and 194.42, less the two that
       fall in the notch (x 528.54 and 578.54 at y 194.42)

Each pad is 16 um wide, centred on a strap of its rail, and covers three of its rail's M9 straps;
sign-off's sources put four points on every strap under a pad (576 for VDD and 552 for VSS).
Every point of the die lies within about 35 um of a pad of each rail.

Power on the workload
=====================

Sign-off's power check, with the activity of the top bench's workload run (every receive lane
saturated), reads 414.9 mW for the whole macro (its ``power_mw`` figure, with each partition at
its own figure of 10.50 mW). Its instance table gives 58.2 mW to the top's own cells and 176.8 mW
to the 32 register files, whose power rests on their typical view and is an estimate. The records
do not break the rest of the total down.

Hand-off set
============

``make views`` gathers the set in ``build/handoff/tarn_port`` and ``build/handoff/tarn_ctr``,
with a ``SHA256SUMS`` list in each. It runs each level's views in one session a corner, from the
final database and SPEF, with the functional SDC less its ``set_driving_cell`` lines: the timing
model would otherwise count the clock port's driver into every arc and show hold at the chip
about 25 ps better than flat timing does.

.. list-table:: Files of the set, sizes in bytes
   :header-rows: 1
   :widths: 30 24 46

   * - File
     - Size
     - Made by
   * - ``tarn_ctr.gds``
     - 316,871,116
     - the merge of the top's final DEF with the kit's cells and the partition's GDS; the register
       files' cells are empty, since the kit has no layout for them
   * - ``tarn_ctr.lef``
     - 1,113,781
     - the top's hand-off step at SS (``flow/tarn_ctr/handoff.tcl``), with the notch cut out
   * - ``tarn_ctr.ss.lib``, ``.ff.lib``, ``.tt.lib``
     - 18,662,905, 18,451,711 and 18,277,298
     - the same step, one session a corner, with the partition's view and the register file's
       typical view
   * - ``tarn_ctr.v``
     - 24,041,283
     - the top's finishing stage, without fill, decap and tap cells
   * - ``tarn_ctr.ss.spef``, ``.ff.spef``, ``.tt.spef``
     - 317,945,652 each
     - the top's finishing stage's extraction; the kit's rules hold one corner, so the three files
       are the same extraction
   * - ``tarn_ctr.func.sdc``, ``tarn_ctr.shift.sdc``
     - 8,266 and 2,110
     - the top's constraints of each mode
   * - ``tarn_port.gds``
     - 37,303,790
     - the merge of the partition's final DEF with the kit's cells
   * - ``tarn_port.lef``
     - 142,976
     - the partition's view stage at SS (``flow/tarn_port/views.tcl``), every layer up to M5
       closed over the block
   * - ``tarn_port.ss.lib``, ``.ff.lib``, ``.tt.lib``
     - 2,603,410, 2,682,760 and 2,669,141
     - the same stage, one session a corner
   * - ``tarn_port.v``
     - 3,822,628
     - the partition's finishing stage
   * - ``tarn_port.ss.spef``, ``.ff.spef``, ``.tt.spef``
     - 31,552,748 each
     - the partition's finishing stage's extraction, one corner as above
   * - ``tarn_port.func.sdc``, ``tarn_port.shift.sdc``
     - 5,745 and 1,606
     - the partition's constraints of each mode

The corners are the kit's, as the views' own headers give them: SS at 0.63 V and 100 C, FF at
0.77 V and 0 C, and TT at 0.70 V and 25 C. The top's GDS contains the partitions' layout and its
timing views their timing, while its netlist instantiates ``tarn_port``, whose netlist and SPEF
are the partition's own files.

After ``make views`` the technology LEF, both abstracts and the six Liberty files were read back
into OpenROAD in one session (``read_lef``, ``read_liberty``, and the master's obstructions listed
through its database). The top's abstract gives 589.95 by 214.11 um, 7,070 pins with the two
supplies, and two obstruction rectangles on each of 15 layers, none of them in the notch.

The timing views are of the functional mode alone. Shift-mode timing across a partition's edge
needs the netlists and SPEF of both levels (``make flat-timing`` does it). The SDC files source
sign-off's helper ``/opt/signoff/sdc.tcl`` for the mean register arrival, so they read only where
that helper is installed, with the clock trees built (``::clock_tree_built`` set to 1).

Known restrictions and open items
=================================

- The top's whole sign-off run takes about 4 hours, most of it in the timing audit that its
  clocks, sdc, constrained and exceptions checks share, which makes one path search for each of
  the top's 3,530 inputs on one thread (run record Cost of the timing audit's port searches).
- The register files have a typical Liberty view only, which the SS and FF views of the top use
  with 10 % derates. Every figure through a register file (timing views, power) is an estimate,
  and the GDS holds no layout for them.
- The timing models leave out exceptions with ``-through`` or ``-to``. In the partition those are
  the bounds between clocks and on the Gray pointers, which touch no port. At the top they are the
  bounds between ``hclk`` and ``core_clk``, inside the block, and those from the lane clocks to
  ``scan_out``, where the views may be tighter than the constraints.
- In shift mode the partitions' registers are clocked after the top's, and sign-off's shift-mode
  timing does not see the partition pins. The top's ECO stage pads every partition pin that flat
  timing of the routed top shows within 4 ps of shift-mode hold (132 pins and 150 delay cells on
  the layout of commit dbcd3e8), so a change to the scan clock's arrival at the partitions needs
  that stage again. Views of both modes were tried and did not route, because the partition's own
  domains take ``scan_clk`` about 100 ps apart (run record Shift-mode views of the partition and
  the top's scan tree).
- Flat timing relies on the OA222 form of the partitions' core root muxes (see Shift mode), and
  stops on a mux of another form.
- The register files' clock pins lead the flip-flops by 19.8 ps at SS and 14.6 ps at FF. The plan
  keeps that lead, since every path at the memories meets its limits with it (``make
  memory-paths-top``: input hold 3.8 ps at FF, read setup 76.0 ps at SS).
- ``tx_rst_n`` needs a pulse over two ``tx_clk`` edges (see Resets).
- Sign-off's early run on the final layout notes 32 inputs, the lane resets among them, that are
  timed by a ``set_max_delay`` alone, with no port budget.
- The top's testbench still lets two mutants through (a register file's write clock inverted, and
  the transmit FIFO's read-side reset held inactive, which shows only with a reset shorter than
  two ``tx_clk`` edges), and the partition's two in the FC generator, both argued from the RTL,
  not proved.
