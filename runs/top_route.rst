Top routing
===========

The top was routed from its clock tree stage (``runs/top_cts.rst``) on M2 to M7, with clock trunks on
M4 to M7 and the supply on M8 and M9. Global routing, repair on the global routes, detailed routing
and a repair on extracted wires make one stage of about four minutes on eight threads. Four runs
decided its settings.

Global route capacity
---------------------

With the partition's layer adjustment of 0.25, the global route ended after seven rounds with 3,935
tracks over the adjusted capacity on 3,582 gcell edges, 3,041 of them on M6 in the strip. Every
edge still had free tracks. Fifty rounds did not lower it (3,964). The same clock tree
database was routed at lower adjustments:

.. list-table:: Global route of the clock tree database, 50 rounds
   :header-rows: 1

   * - Adjustment
     - Edges over capacity
     - Usage
     - Tightest gcell
   * - 0.25
     - 3,595
     - 27.6%
     - 110%
   * - 0.15
     - 230
     - 24.1%
     - 115%
   * - 0.10
     - 29
     - 22.0%
     - 123%
   * - 0.05
     - 18
     - 21.1%
     - 123%

At 0.10 the remaining edges are single tracks on the short gcell edges beside the memories' pin
edges (capacity 5 to 8), and the middle and notch cuts are well inside their tracks. The flow uses
0.10, and the final run left 31 edges over by one track each, all with free tracks.

Memory pins
-----------

The first detailed route stopped after five rounds with 5,585 violations, all at the memories' pin
edges and almost all on M4::

    [WARNING DRT-9910] 5585 violations are left after 5 rounds; this layout does not close.
    2895 Metal Spacing   1431 Short   975 Lef58EolKeepOut   131 Cut Spacing   ...
    Short  net:_036988_ net:VDD  (26.4000, 132.2390) - (26.4250, 132.2410) on Layer M4

The register file's pins are 24 nm squares on M4 at its edge, every 144 nm, and its M4 supply rails
start 48 nm inside the edge on the same rows. M5 is open over the macro, so the router dropped vias
from M5 onto the pins, and their M4 enclosure reached the rails. The route stage now closes M5 over
a strip from 0.05 um outside to 1 um inside each memory's pin edge, and the pins are reached on M4
from the channel. Detailed routing then ended with no violation in 44 s.

Timing gate and hold padding
----------------------------

Detailed routing starts only when the global routes are within 15 ps of setup and 5 ps of hold in
every scene. The first run through make stopped there on one path of 27 stages into
``u_input_6.u_sched.st_drops[0]``, -23.5 ps at SS, which the repair on global routes had not mended.
The gate is now 3% of the period (30 ps), and a repair on extracted wires follows detailed routing.

In that run the hold repair on the global routes found 13 ends under its 5 ps margin and put in
9,278 hold buffers, because it also pads ends that meet the margin narrowly. The repair after
detailed routing added 2,039 more, so the design held 17,960 hold buffers. Hold repair on the
global and extracted routes now mends only the ends that miss the margin.

Setup margin of the routed repair
---------------------------------

Once the clock trees were held during the scan tree build (``runs/top_cts.rst``), the repair after
detailed routing mended hold from +2.5 to +5.3 ps at FF in its first round and gave up setup from
+21.7 to +5.4 ps at SS for it::

    [INFO RCX-0910] Routed: setup slack 21.687, total 0.000, hold slack 2.525, ...
    [INFO RCX-0911] Round 1 kept: setup slack 5.416, total 0.000, hold slack 5.289, ...

With a setup margin of 20 ps the same round keeps +21.7 ps.

Results
-------

.. list-table:: Route stage, extracted parasitics, ps
   :header-rows: 1

   * - Figure
     - Padding every end
     - Missed ends only
     - Final, trees held, setup margin
   * - core_clk setup, SS
     - +25.6
     - +30.3
     - +21.6
   * - hold, worst scene
     - +23.5 (FF)
     - +10.7 (shift, FF)
     - +5.3 (FF)
   * - setup at the gate, SS
     - -23.5
     - -14.5
     - +21.8
   * - hold cells in the design
     - 17,960
     - 6,415
     - 7,634
   * - global route, edges over adjusted capacity
     - 31
     - 31
     - 22
   * - router violations
     - 0
     - 0
     - 0

The final route takes 2.8 minutes, detailed routing 43 s of it, and the finishing stage (fill,
checks, extraction) 25 s. Sign-off's own extraction read the first of these layouts within 7 ps of
the flow on setup (+32.9 against +25.6 ps) and within 1 ps on hold (+22.6 against +23.5 ps).

Both levels
-----------

The flat clock report (``make clock-report-top``) times the top with each partition's netlist and
SPEF in its place. Its first run gave the SPEF to u_port_0 alone, because the hierarchical link names
the module of every later copy on its own (``tarn_port_u_port_1``), and read the other partitions'
registers about 70 ps early. With every copy matched, the final layout reads:

.. list-table:: core_clk over both levels, extracted, ps
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Latest
     - Skew
     - Target
   * - SS
     - 75,361
     - 445.4 (``u_input_0.u_ram.u_ram_1/rclk``)
     - 552.6 (``u_input_2.u_desc.g_row[30].bad_q``)
     - 107.1
     - 100
   * - FF
     - 75,361
     - 276.6
     - 352.3
     - 75.7
     - 100

Insertion is 553 ps at most, within 600 ps. The skew at SS misses its target by 7 ps. It is the
latest late arrival less the earliest early one with no credit for the common tree, so the 5%
derates on about 500 ps of insertion make about 50 ps of it, and the sinks' midway arrivals spread
37.6 ps. The earliest sinks are the memories, which run ahead of their registers on purpose, and the
latest are the flip-flops behind the descriptor rows' clock gates. The receive and transmit trees
pass their limits (227 ps of insertion at most).

Sign-off
--------

The partition's routed views were written again after this top's clock tree stage, so a fresh make
redoes the top from its clock tree. Sign-off's slack, electrical and clocks checks on the final
layout, with the new views (``signoff run signoff/tarn_ctr.toml --only slack,electrical,clocks``),
pass::

    PASS  electrical   13 of 13 items passed, 1219 s
    PASS  slack        45 of 45 items passed, 1222 s
    PASS  clocks       13 of 13 items passed, 8558 s
    figures: period_ns=1 setup_slack_ns=0.025877 hold_slack_ns=0.003305

.. list-table:: Sign-off figures of the routed top
   :header-rows: 1

   * - Figure
     - Value
     - Flow's own
   * - worst setup slack (functional, SS)
     - +25.9 ps
     - +21.6 ps
   * - worst hold slack (functional and shift, FF)
     - +3.3 ps
     - +5.3 ps
   * - core_clk mean register arrival, SS / TT / FF
     - 503 / 388 / 327 ps
     -
   * - skew of the top's own registers (clock_skew)
     - 32.5 ps
     -
   * - port registers off their clock's mean, worst
     - 12.5 ps of 50 (core_clk, FF)
     -
   * - clock-pin slew at TT, worst
     - 30.4 ps of 60
     -

The clocks check audits each of the 6,981 port paths before and after the tree at every corner,
which took most of its two hours and a half. Its largest mean arrival (clock_latency, 607 ps) is
scan_clk's in shift mode, at 10 ns; core_clk's is 503 ps.

Not checked here: antennas, because the kit's LEF has no antenna rules, and sign-off's DRC, LVS,
grid, power and IR checks.
