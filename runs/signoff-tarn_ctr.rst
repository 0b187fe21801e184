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
