Static IR drop estimate
=======================

The 3% static drop budget is split 1.0% (7 mV) inside a partition and 2.0% (14 mV) at the top.
Both levels were estimated with OpenROAD's ``analyze_power_grid`` ahead of sign-off, on the routed
partition and on the placed top, so that the grids can still change before the top is routed.
Every figure below is an estimate.

What the figures rest on
------------------------

- Typical corner (TT libraries, 0.7 V). M8 and M9 at sign-off's 0.01 per um of the platform's
  units (0.4 ohm a square), the other layers at the platform's values.
- No workload activity yet. Every net toggles in 20% of the cycles of its clock, inputs included,
  and clocks twice a cycle (``set_power_activity -global`` and ``-input``, 0.2).
- The partition with its extracted SPEF, fed over its block pins (the M5 straps).
- The top at placement (``place.def``), clocks still ideal and wires estimated from placement. It
  is fed at the bump points of ``signoff/tarn_ctr.toml``, each point a 1.6 um square, and every
  register file draws 3 mW and every partition the 18.4 mW of its own estimate.
- ``make ir-estimate-port`` and ``make ir-estimate-top`` (``flow/ir_estimate.tcl``) repeat the
  runs. Node voltages are in ``build/ir/LEVEL/NET.voltage.csv``.

Power at this activity:

.. list-table::
   :header-rows: 1

   * - Load
     - Power, mW
     - Note
   * - Partition, each
     - 18.4
     - plan estimate 25
   * - Top's own cells
     - 95.1
     - plan estimate 45, the top holds 35,000 flip-flops
   * - Register files, 32 x 3 mW
     - 96
     -
   * - Whole top
     - 339
     - 0.48 A, plan estimate 0.49 A

Results
-------

The top first missed its share on both rails. The grid and the bump map were then changed (see
below), and the same netlist was placed again on the new grid with the top's own stage scripts
(``build/tarn_ctr_grid/place.def``). The partition's figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst drop, first grid
     - Worst drop, new grid
     - Limit
   * - Partition, VDD / VSS
     - 1.61 / 1.59 mV (0.23%)
     - unchanged
     - 7 mV (1.0%)
   * - Top, VDD, cells
     - 20.7 mV (3.0%)
     - 13.4 mV (1.9%)
     - 14 mV (2.0%)
   * - Top, VDD, register files
     - 27.6 mV (3.9%)
     - 14.9 mV (2.1%)
     - 14 mV (2.0%)
   * - Top, VSS, cells
     - 26.1 mV (3.7%)
     - 11.6 mV (1.7%)
     - 14 mV (2.0%)
   * - Top, VSS, register files
     - 41.3 mV (5.9%)
     - 12.7 mV (1.8%)
     - 14 mV (2.0%)
   * - Top, partition supply pins, VDD / VSS
     - 14.3 to 15.2 / 16.9 to 19.6 mV
     - 8.1 to 10.9 / 7.4 to 9.8 mV
     - 14 mV (2.0%)

On the new grid the cells meet the share on both rails, as do VSS's register files and the
partition pins. One register file at the die's west end still reads 2.1% on VDD (see Open points).
The 1.5% aimed for, as margin for the workload's activity, is not reached on either rail.

The tool's own worst figure (about 0.6 V) still lies at ``_127311_``, the clock root multiplexer
above partition 3. Before the clock tree this one cell drives every clock pin and carries the whole
clock net's switching power, so its island (x 230 to 285 um, y 118 to 140 um) is left out of the
cell figures. The figures must be read again on the clock tree's database.

Cause on the first grid
-----------------------

Cells in the partition row read 4 to 6 mV (median) and cells in the memory strip 11 to 12 mV, and
9 mV even within 5 um of a bump, so most of the loss was vertical. Counting the grid's vias over a
40 um square of the strip showed why:

::

    strip_logic VDD stacks/cuts by bottom layer: M2:296/888 M3:296/592 M4:296/592 M5:20/40 M6:20/40 M7:20/40 M8:20/2800
    sram_u3_1   VDD stacks/cuts by bottom layer: M4:132/264 M5:15/30 M6:15/30 M7:15/30 M8:5/700
    port3       VDD stacks/cuts by bottom layer: M5:336/4746 M6:336/4746 M7:336/4746 M8:112/15680

The M5 to M8 stacks of the top and memory grids were held to two rows of cuts (about 14 ohm a
stack), one at every crossing of a 10.8 um M5 pitch and an 8 um M8 pitch, so each carried about
0.4 mA in the strip (6 mV). VSS was worse at the die's west and east ends because every VSS bump
sat in rows of its own, whose nearest column lay 47 and 43 um in from the edges (VDD 22 and 18 um),
and the VSS bump under the notch was missing.

Grid changes
------------

The stacks stay small and are more in number, because every extra row of cuts closes M6 tracks
that the crossbar needs across the strip, while extra stacks on the same M8 straps close none.
The changes are:

- M5 straps every 5.4 um instead of 10.8, and M8 straps every 4.8 um instead of 8 (same 1.2 um
  width). A wider M8 strap does not fit beside the port buffer band at the south edge.
- Four rows of cuts in the M5 to M8 stacks of the top grid. On the grid before this step the worst
  cells sat in the 10 um channels between memory pairs, where one M5 strap feeds the registers at
  the memories' pin edges.
- M5 straps over the register files every 1.44 um instead of 2.88, with four rows of cuts. Full
  stacks at 2.88 um read about 5 mV less at the register files than two rows at 1.44 um, but
  closed 285 M6 tracks at the middle cut (20%) against 109.
- M9 straps 1.5 um wide every 5 um instead of 1.6 um every 10, so each bump pad covers three straps
  of its rail instead of one or two.
- The bumps keep their places on the 25 um checkerboard, but the rails alternate along its rows
  and its columns, so both rails reach the die's ends. There are 45 VDD and 46 VSS bumps. The
  notch now drops a VDD bump. ``flow/tarn_ctr/bumps.tcl`` wrote the new sources into
  ``signoff/tarn_ctr.toml``.

Each step was judged on the drop map and on the congestion at the plan's two cuts. The first three
rows were grids built on the first placement, the last two full placements on the grid:

.. list-table::
   :header-rows: 1

   * - Grid, mV
     - VDD cells
     - VDD register files
     - VSS cells
     - VSS register files
     - Strip median, VDD / VSS
   * - First grid
     - 20.7
     - 27.6
     - 26.1
     - 41.3
     - 12.3 / 11.0
   * - Full stacks, first bumps and pitches
     - 16.5
     - 16.4
     - 22.4
     - 27.3
     - 8.9 / 7.3
   * - Bumps, M9 and memory straps, M5 5.4 um, M8 6 um, two rows
     - 17.3
     - 22.0
     - 14.5
     - 18.1
     - 6.9 / 6.6
   * - As above, M8 4.8 um, four rows over memories
     - 14.2
     - 15.0
     - 12.8
     - 12.8
     - 5.5 / 6.1
   * - As above, four rows in the top grid (new grid)
     - 13.4
     - 14.9
     - 11.6
     - 12.7
     - 4.9 / 5.4

Drop map of the new grid on VDD, in mV, the worst cell or register file in each 20 um square of the
strip. Columns start at x 0 um, and each row is labelled with its lower edge in um:

::

     200   7  7  3  4  6  6  6  3  5  6  6  5  5  5  6  6  5  4  4  6  6  5  3  5  5  6  .  .  .  .
     180   9  9  5  5  7  8 12  4  7  6  6  6  4  4  5  5  6  6  4  8  6  9  5  6  6 11 11 11  3  1
     160  12 12 11  6  6  8 10  9  4  5 10 10 10  6  5  7 10  8  4  6 10 10 10  6  7 11 12 11  5  4
     140  15 14 13  9  8  8 12 13  8  6 11 13 13 10  7  7 11 13  8  6 10 13 13  9  7 10 15 12 10  7
     120  10  9  9  8  5  5  9 10  7  5  8  8  .  .  5  5  9  9  7  5  9 10 10  8  6  8 10 10  9  7

Congestion
----------

The placement's quick global route (``place.cuts.txt``) and a count of the horizontal tracks that
the grid closes within 5.4 um of each cut:

.. list-table::
   :header-rows: 1

   * - Cut, figure
     - First grid
     - New grid
   * - Middle (x 295), wires / tracks
     - 2,913 / 5,558 (52.4%)
     - 2,929 / 5,558 (52.7%)
   * - Middle, M6 wires, M6 tracks closed by the grid
     - 775, 80 of 1,392
     - 760, 238 of 1,392
   * - Notch (x 509.5), wires / tracks
     - 868 / 1,983 (43.8%)
     - 789 / 1,983 (39.8%)
   * - Notch, M6 wires, M6 tracks closed by the grid
     - 441, 52 of 890
     - 419, 152 of 890
   * - Tightest global-route area, share of the die over 100%
     - 122%, 4.6%
     - 119%, 3.4%

The middle cut's M6 wires take 66% of the tracks the new grid leaves open (55% before). The global
route has no overflow on any layer, and the placement's worst core_clk slack is 49.6 ps (44.9 ps on
the first grid).

The M5 pitch of 5.4 um is below twice the 16 um length of the rail pieces beside each memory, so
pdngen now warns (PDN-0257, 32 times) that those rail pieces have no via up. They had none on the
first grid either, and they are fed along M1 and M2 from the rows beside them.

Open points
-----------

- The register file at the die's west end (``u_input_0.u_ram.u_ram_0``) reads 14.9 mV on VDD,
  0.9 mV over the share, while the cells 8 um from it read 12.3 mV. Its own stacks have four rows
  of cuts at 1.44 um, so most of that step lies in how the tool attaches the memory's current (next
  point). Full stacks over the two end memories, which few wires pass over, are the next step if
  sign-off confirms the figure. The worst cells (13.4 mV) sit beside port 7's memories under the
  notch, where the notch takes a VDD bump.
- ``analyze_power_grid`` reports one node for each macro's supply pin, so the partition pins' and
  the register files' figures depend on how the tool attaches a macro's current. They must be
  compared with sign-off's first IR report.
- Nothing here used the workload's activity, and the top had no clock tree. Sign-off's figure
  replaces these.
