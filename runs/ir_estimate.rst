Static IR drop estimate
=======================

The 3% static drop budget is split 1.0% (7 mV) inside a partition and 2.0% (14 mV) at the top.
We estimated both levels with OpenROAD's ``analyze_power_grid`` ahead of sign-off, on the routed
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

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Worst drop
     - Limit
     - Where
   * - Partition, VDD
     - 1.61 mV (0.23%)
     - 7 mV (1.0%)
     - clock leaf buffers near (40, 16)
   * - Partition, VSS
     - 1.59 mV (0.23%)
     - 7 mV (1.0%)
     - clock leaf buffers near (39, 57)
   * - Top, VDD
     - 20.7 mV (3.0%) in cells, 27.6 mV (3.9%) at a register file
     - 14 mV (2.0%)
     - memory strip, y from 124 to 214 um
   * - Top, VSS
     - 26.1 mV (3.7%) in cells, 41.3 mV (5.9%) at a register file
     - 14 mV (2.0%)
     - west and east ends of the memory strip

The partition meets its share with a wide margin, and at the plan's 25 mW it would still read
about 0.3%.

The top misses on both rails. The tool's own worst figure is 677 mV (VDD) and 597 mV (VSS), but it
lies at ``_127311_``, the clock root multiplexer above partition 3. Before the clock tree this one
cell drives every clock pin and carries the whole clock net's switching power, so its island
(x 230 to 285 um, y 118 to 140 um) is left out of the cell figures above. The figures must be read
again on the clock tree's database.

Drop map
--------

Cells in the partition row read 4 to 6 mV (median). Cells in the strip above read 11 to 12 mV
(median), and 9 mV even within 5 um of a bump, so most of the loss is vertical rather than in the
M9 and M8 mesh. Counting the grid's vias over a 40 um square of the strip shows why:

::

    strip_logic VDD stacks/cuts by bottom layer: M2:296/888 M3:296/592 M4:296/592 M5:20/40 M6:20/40 M7:20/40 M8:20/2800
    sram_u3_1   VDD stacks/cuts by bottom layer: M4:132/264 M5:15/30 M6:15/30 M7:15/30 M8:5/700
    port3       VDD stacks/cuts by bottom layer: M5:336/4746 M6:336/4746 M7:336/4746 M8:112/15680

The M5 to M8 stacks of the top and memory grids are held to two rows of cuts, two cuts a level
(about 14 ohm a stack). At 5 uA/um^2 in the strip each stack carries about 0.4 mA, about 6 mV. The
partitions' stacks are not held and have 14 cuts a level.

VSS is worse than VDD at the die's west and east ends because the nearest VSS bump column lies 47
and 43 um in from the edge (VDD 22 and 18 um), and the VSS bump under the notch is missing.

A trial without ``-max_rows 2`` on both M5 to M8 connections (a scratch grid on the placed DEF,
same loads and bumps) gave:

.. list-table::
   :header-rows: 1

   * - Figure, mV
     - VDD now
     - VDD full stacks
     - VSS now
     - VSS full stacks
   * - Strip cells, median
     - 12.3
     - 8.9
     - 11.0
     - 7.3
   * - Strip cells, 99th percentile
     - 18.4
     - 13.9
     - 22.8
     - 19.2
   * - Cells, worst
     - 20.7
     - 16.5
     - 26.1
     - 22.4
   * - Register files, worst
     - 27.6
     - 16.4
     - 41.3
     - 27.3
   * - Partition supply pins
     - 14.3 to 15.2
     - 14.2 to 15.1
     - 16.9 to 19.6
     - 16.8 to 19.5

Full stacks take about a quarter off the strip's drop but do not reach 14 mV alone.

Open points
-----------

- The partition pins read 14 to 20 mV while the cells around the partitions read 3 to 6 mV, and
  the stacks onto their M5 pins have plenty of cuts. ``analyze_power_grid`` reports one node for
  each macro's supply pin, so this figure depends on how the tool attaches a macro's current. It
  must be compared with sign-off's first IR report before the grid is changed for it.
- The register files' drop may be overstated for the same reason.
- Nothing here used the workload's activity, and the top had no clock tree. Sign-off's figure
  replaces these.
