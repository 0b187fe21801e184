Partition sign-off
==================

The partition ``tarn_port`` passed a whole sign-off run (``signoff run signoff/tarn_port.toml
--record``) on its routed layout, built from commit c845c2c by ``make final-port``, with its figures
written to ``runs/signoff.csv``. Earlier runs of the same session had failed in four places, each
fixed at its cause before this one:

- the scan tree named its buffers like their output nets, and the netlist reader refused the
  final netlist, which stopped rtl, structure, crossings, equiv, power and ir;
- synthesis folded the reset synchronizers' scan bypass into a cell through which the raw
  ``tx_rst_n`` reached 277 transmit flip-flops in the functional mode (crossings); the bypass is
  now built from kit cells in ``tarn_reset_bypass``;
- the bench still expected ``scan_out`` low, which the stitched chains drive (gatesim, power, ir);
- ``runs/signoff.csv`` had no row yet (record).

Excerpt of the report::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  crossings    18 of 18 items passed, 88 s
    PASS  equiv        5 of 5 items passed, 153 s
    PASS  lvs          7 of 7 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 183 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  corners      11 of 11 items passed, 184 s
    PASS  slack        39 of 39 items passed, 185 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  bench        17 of 17 items passed, 401 s
    PASS  gatesim      18 of 18 items passed, 424 s
    PASS  drc          3 of 3 items passed, 483 s
    PASS  mutants      2 of 2 items passed, 523 s
    PASS  power        8 of 8 items passed, 542 s
    PASS  ir           2 of 2 items passed, 586 s
    PASS  rtl          6 of 6 items passed, 722 s
    PASS  constrained  19 of 19 items passed, 765 s
    PASS  clocks       25 of 25 items passed, 765 s
    PASS  exceptions   3 of 3 items passed, 765 s
    PASS  sdc          27 of 27 items passed, 766 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_port_ingress_cycles=11.9 bench_port_egress_cycles=13.6 bench_port_gbps=100.4 bench_lane_skew_blocks=1.96 synth_cells=20615 die_area_um2=7890.
    SIGNOFF PASS tarn_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Later runs
----------

The partition gave SIGNOFF PASS again, with the same figures in ``runs/signoff.csv``, in a whole
run of sign-off 1.6d on the layout built by the flow of commit 65859be, and in the clean
``make signoff`` of commit d0c204f (``runs/signoff-tarn_ctr.rst``), where the flow's files of the
partition had not changed.

It passed once more (27 passed, with the record check now comparing its figures), in a whole run
of sign-off 1.6d on the same layout, rebuilt in this pass (the flow's files of the partition are
those of commit 7b7288c). A run before it, on a partition built from a variant of the functional constraints
that was then withdrawn, failed drc and lvs only because the partition's GDS was older than its
database: the flow had not yet redone the GDS, which the top's stages don't need.

A later whole run (``-j 4 --record``, sign-off 1.6d) on the partition rebuilt from commit 4c401e1
in an empty build folder gave SIGNOFF PASS (26 passed; the record check, with ``--record``, wrote
the figures and compared none), with the same 17 figures that ``runs/signoff.csv`` holds: setup
+33.2 ps, hold +4.7 ps, 9.92 mW. Its mutants check passed with two survivors noted, both in
``tarn_fc_gen``: the condition of a forced FC update inverted (line 90) and a lane FIFO's read
reset stuck at 1 in the refresh age's logic (line 97).

Two whole runs of this pass (``-j 4 --record``, sign-off 1.6d), on the same layout, which the flow
of commit 4c401e1 built and later commits build alike, gave SIGNOFF PASS with 27 checks passed,
the goals among them now that the limits hold the partition's outline at RTL freeze (7,890.7 um2
of die against 7,900). The first ran at commit 4bd63af, which took in the corrected limits. The
second ran at commit 4539871, after the bench's ppm run had been made to reach two blocks of lane
skew and print its deliverable figures, and after the reset cases were added. Its record check
wrote 20 figures, among them ``bench_eb_overflows=0``, ``bench_corrupted_packets=117``,
``bench_corrupted_end_bad=117`` and ``bench_lane_skew_blocks=2``. The timing figures are those of
the earlier runs (setup +33.2 ps, hold +4.7 ps, 9.92 mW). The commits after 4539871 change only
documents and report scripts.

Repaired RTL
------------

The repair of the ABR count, the deskew's skew limit and the egress's FCTBS count (run record
Repair of the output arbiter, downlink, resets, flow control and deskew) changed the partition, and
its layout was built again. Two sign-off runs on the way failed and decided the flow:

.. list-table::
   :header-rows: 1

   * - Run
     - Failed item
     - Change that followed
   * - whole run, layout of commit f7b1835
     - ``hold/shift/FF: -0.00141 ns, scan_in[1] to u_rx_path.g_lane[2].u_lane.block_q[38]$_DFF_P_/SI``
       (the flow read +4.4 ps there); ``die_area_um2: 7908.2 (at most 7900)``
     - hold margin 10 ps (ef37a92), since sign-off takes the input's delay from the tree of
       another lane's register that takes the port; outline held at its 447 rows of RTL freeze
       (0c71a37)
   * - whole run, layout of commit 0c71a37
     - ``wire_length_um: 1.5978e+05, recorded as 1.5482e+05`` (the record check, run without
       ``--record``)
     - none; the record is written by the run below

``make signoff SIGNOFF_ARGS=--record`` at commit decb8c4, whose partition files are those of
0c71a37, gave SIGNOFF PASS with 27 checks passed in 8 minutes 21 seconds::

    PASS  slack        39 of 39 items passed, 134 s
    PASS  mutants      2 of 2 items passed, 412 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_port_gbps=100.4 bench_eb_overflows=0 bench_corrupted_packets=117
      bench_corrupted_end_bad=117 bench_lane_skew_blocks=2 synth_cells=20764 die_area_um2=7890.7
      cell_area_um2=4731.2 power_mw=10.009 setup_slack_ns=0.03567 hold_slack_ns=0.007815
    SIGNOFF PASS tarn_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (commit 4539871)
     - Repaired RTL (commit decb8c4)
   * - Setup, hold
     - +33.2 ps, +4.7 ps
     - +35.7 ps, +7.8 ps
   * - Synthesized cells
     - 20,615
     - 20,764
   * - Cell area, wire length
     - 4,747.0 um2, 154,821 um
     - 4,731.2 um2, 159,779 um
   * - Power
     - 9.92 mW
     - 10.01 mW
   * - Placed utilization
     - 58.0 %
     - 58.1 %

``make signoff SIGNOFF_ARGS=--record`` at commit afde5c3, whose partition files are still those of
0c71a37, built the same partition layout and gave SIGNOFF PASS with 27 checks passed again, with
every figure of the run above unchanged (setup +35.7 ps, hold +7.8 ps, 10.009 mW, wire length
159,779 um).

Sign-off at commit 833c636
--------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` at commit 833c636, whose partition files are
still those of 0c71a37, rebuilt the partition in a fresh build folder and gave SIGNOFF PASS with
27 checks passed (not applicable: frozen, macros, antenna, rebuilt, levels, faults, record), with
every figure of the runs above unchanged: setup +35.7 ps, hold +7.8 ps, 10.009 mW, cell area
4,731.2 um2, wire length 159,779 um, 20,764 synthesized cells, 100.4 Gb/s on the bench. The
mutants check kept survivors 19 and 22, those argued in the run record Partition mutants.

Sign-off at commit dbcd3e8
--------------------------

The repair of the VL15 claim and the egress credits (run record Repair of the VL15 claim and the
egress credits) changed the partition's egress buffer (ten entries and ten credits, a defined read
past the tenth entry) and its route stage (design repair with ``scan_mode``'s case analysis
lifted), and the partition was laid out again from synthesis at commit dbcd3e8. ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 THREADS=8`` on a checkout of commit 0cb75f5, whose later
commits change records only, built it in a fresh build folder and gave SIGNOFF PASS with 27 checks
passed in about 10 minutes (the sdc check, the last, ended 609 s after the start)::

    PASS  bench        19 of 19 items passed, 95 s
    PASS  electrical   13 of 13 items passed, 130 s
    PASS  slack        39 of 39 items passed, 131 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 450 s
    PASS  sdc          27 of 27 items passed, 609 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_port_gbps=100.4 bench_eb_overflows=0 bench_corrupted_packets=140
      bench_corrupted_end_bad=140 bench_lane_skew_blocks=2 synth_cells=21645 die_area_um2=7890.7
      cell_area_um2=4927.9 power_mw=10.497 setup_slack_ns=0.036178 hold_slack_ns=0.009061
    SIGNOFF PASS tarn_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
      faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 833c636
     - Commit dbcd3e8
   * - Setup, hold
     - +35.7 ps, +7.8 ps
     - +36.2 ps (SS), +9.1 ps (FF)
   * - Synthesized cells
     - 20,764
     - 21,645
   * - Cell area, wire length
     - 4,731.2 um2, 159,779 um
     - 4,927.9 um2, 160,848 um
   * - Power
     - 10.01 mW
     - 10.50 mW
   * - Static IR drop
     - 0.17 %
     - 0.14 % (0.97 mV)
   * - Placed utilization
     - 58.1 %
     - 60.4 %

The mutants check kept survivors 19 and 23 of 30, the two argued in the run record Partition
mutants (there numbered 19 and 22): the FC generator's forced refresh cleared a cycle early, and
the refresh age counter's reset dropped.
