Runs
====

Each row is a run of a level's flow that decided something. Slack is the worst at the stage
named, setup at the slow corner and hold over both corners (and shift mode where it was repaired),
in ps. Area is the cell area without fill. The records named hold the report lines, the cause and
the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Area, um2
   * - port-clock-buffers (RVT tree)
     - cts
     - 56.5
     - 0
     - 8.2
     - not routed
     - not routed
     - not kept
   * - port-pin-tracks (pins off track)
     - route
     - not timed
     - not timed
     - not timed
     - 0
     - 928
     - not kept
   * - port-shift-hold (functional repair only)
     - final
     - 40.2
     - 0
     - 8.3 (shift -53.5 at sign-off)
     - 0
     - 0
     - 4,649
   * - port-routed
     - final and views
     - 19.1
     - 0
     - 8.3
     - 0
     - 0
     - 4,820
   * - top_place_timing (first top placement)
     - place
     - -32.2
     - -255.8
     - not timed
     - 0
     - not routed
     - 17,465 synthesized
   * - top_place_timing (outputs, status bits, partition resets)
     - place
     - 44.9
     - 0
     - 2.6
     - 0
     - not routed
     - not kept

Synthesis at the slow corner, cells (``build/flow/counts.txt``, ``make counts``):

.. list-table::
   :header-rows: 1

   * - Run
     - ``tarn_port``
     - ``tarn_ctr`` own cells
     - Note
   * - first synthesis, ``EB_DEPTH`` 6
     - 25,039
     - 134,307
     - storage rows on enable multiplexers
   * - clock-gated storage rows
     - 19,685
     - 101,954
     - 1,600 clock gates at the top
   * - depth sweep, placed (6, 7, 8)
     - 21,208, 21,488, 22,072
     - 
     - 8 comes nearest 28,000 with the hold buffers still to come


The top's runs from its placement on are listed the same way. Setup is core_clk's at SS, and hold
the worst of both corners in both modes, on placement parasitics at the clock tree stage and on
extracted parasitics after routing. Area is the top's own cell area without fill and taps.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Area, um2
   * - top_cts (memories on leaf nets, no scan tree)
     - cts
     - 0.2
     - 0
     - -297.2 (shift)
     - not routed
     - not routed
     - not kept
   * - top_route (adjustment 0.25, no keep-out at the memories)
     - route
     - not timed
     - not timed
     - not timed
     - 3,582 edges over adjusted capacity
     - 5,585
     - not kept
   * - top_route (padding every hold end)
     - final
     - 25.6
     - 0
     - 23.5
     - 31 edges, all with free tracks
     - 0
     - 24,531
   * - top_route (missed hold ends only)
     - final
     - 30.3
     - 0
     - 10.7
     - 31 edges, all with free tracks
     - 0
     - 23,857
   * - top_cts and top_route (trees held, setup margin)
     - final, GDS and views
     - 21.6
     - 0
     - 5.3
     - 22 edges, all with free tracks
     - 0
     - 23,958
   * - top_new_grid (denser grid for the drop share)
     - final
     - 3.3
     - 0
     - 5.3 (shift, fast)
     - 1,261 edges over the adjusted capacity, all with free tracks
     - 0
     - not kept
   * - top_scan (first chain on hclk)
     - cts
     - -52.9 (scan input bound)
     - not kept
     - -96.2 (shift)
     - not routed
     - not routed
     - not kept
   * - top_scan (lane-clock scan inputs at 40 %)
     - route gate
     - -36.6 (scan input bound)
     - -614.5
     - 8.4
     - 586 edges over the adjusted capacity, all with free tracks
     - not routed
     - not kept
   * - top_scan (scan inputs at 30 %)
     - final and GDS
     - 23.3
     - 0
     - 5.0
     - 1,007 edges over the adjusted capacity, all with free tracks
     - 0
     - 27,512
   * - signoff-tarn_ctr (clean build, route gate at 30 ps)
     - route gate
     - -33.1
     - -175.7
     - -1.4 (FF)
     - 852 edges over the adjusted capacity, all with free tracks
     - not routed
     - not kept
   * - signoff-tarn_ctr (clean build, gate at 40 ps)
     - final, GDS and views
     - 29.4
     - 0
     - 6.4
     - 852 edges over the adjusted capacity, all with free tracks
     - 0
     - 27,683
   * - signoff-tarn_ctr (merged timing views, the pin's insertion kept)
     - global route
     - -110.9
     - -2,991.1
     - -45.2 (shift, FF, 3,313 ends)
     - not read
     - not routed
     - not kept
   * - signoff-tarn_ctr (merged timing views, no insertion at the scan_clk pin)
     - route gate
     - -131.7
     - -1,290.3 at global route
     - -93.0 (shift, FF, 2,744 ends)
     - not read
     - not routed
     - not kept
   * - signoff-tarn_ctr (functional views, lane scan inputs on their lane clocks)
     - route gate
     - -12.6
     - not read
     - -13.2 (shift, FF, 15 ends)
     - not read
     - not routed
     - not kept
   * - signoff-tarn_ctr (extra hold round with a design repair)
     - route gate
     - -275.8
     - -74,381.0
     - 2.2
     - not read
     - not routed
     - not kept
   * - signoff-tarn_ctr (extra hold round alone)
     - final and GDS
     - 23.1
     - 0
     - 5.1
     - 750 tracks over the adjusted gcell capacity
     - 0
     - 27,676
   * - signoff-tarn_ctr (ECO stage for shift-mode hold into the partitions, two cells on every input)
     - ECO stage
     - -65.5
     - -908.9
     - 5.1
     - not read (incremental)
     - 0
     - not kept
   * - signoff-tarn_ctr (ECO stage, one cell on each chain input)
     - final and GDS
     - 23.1
     - 0
     - 5.1
     - not read (incremental)
     - 0
     - 27,683
   * - signoff-tarn_ctr (row limit on the partitions' stacks, clean rebuild)
     - final and GDS
     - 21.5
     - 0
     - 5.0
     - 500 tracks over the adjusted gcell capacity
     - 0
     - not kept
   * - signoff-tarn_ctr (ECO stage also on u_port_7's eg_vl[2] and [3])
     - final and GDS
     - 21.5
     - 0
     - 5.0
     - not read (incremental)
     - 0
     - 27,444
   * - signoff-tarn_ctr (clean rebuild of 4c401e1, whole sign-off run SIGNOFF OPEN)
     - final and GDS
     - 21.5
     - 0
     - 5.0
     - not read (same flow as the row above)
     - 0
     - 27,444
   * - signoff-tarn_ctr (the same layout, corrected limits, patience 7: SIGNOFF PASS)
     - final and GDS
     - 21.5
     - 0
     - 5.0
     - not read (same layout)
     - 0
     - 27,444
   * - top_handoff (hand-off views of that layout, notch cut out of the abstract)
     - views
     - as above
     - as above
     - as above
     - not routed again
     - 0
     - 27,444
   * - top-shift-views A (partition views of both modes, scan tree to their insertion)
     - global route, stopped (GRT-0232)
     - not timed
     - not timed
     - not timed
     - 759 tracks after 50 passes
     - not routed
     - not kept
   * - top-shift-views B (the same, scan tree without insertion)
     - cts, stopped (shift-mode spread of 460.5 ps at SS)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
   * - top-shift-views C (the views without the scan_clk tree paths)
     - global route, stopped at the timing gate
     - 2.2
     - 0
     - -44.8 (shift, FF, 40 chain inputs)
     - not read
     - not routed
     - not kept
   * - top-audit-search-cost (the timing audit's port search, a measurement on sign-off's layout of 4c401e1)
     - final, not rebuilt
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - 27,444
   * - top-phy-port-timing (PHY ports through the partitions' views, sign-off's layout of 4c401e1)
     - final, not rebuilt
     - 859.1 (PHY ports only, SS)
     - 0
     - 24.3 (PHY ports only, FF)
     - not read
     - not read
     - 27,444
   * - top-repair-layout (runs 1 to 3, repaired RTL)
     - route
     - -284.2 (run 1), +10.2 (run 3)
     - not kept
     - 18.9
     - GRT-0116 under u_port_2 (runs 2 and 3)
     - not routed
     - not kept
   * - top-repair-layout (run 4, overflow kept between repairs)
     - eco
     - +8.5 at the route gate
     - 0
     - 5.5
     - 0
     - not kept
     - not kept
   * - top-repair-layout (run 5, buffer band blockage)
     - final
     - 15.1
     - 0
     - 5.1
     - 0
     - 0
     - 27,730
   * - top-repair-layout (trial, 20 % band blockage)
     - final
     - 18.0
     - 0
     - 7.0
     - 0
     - not kept
     - not kept
   * - top-repair-layout (run 6, 20 % band blockage, ECO list from flat timing)
     - final
     - 18.0
     - 0
     - 5.4
     - 0
     - 0
     - 28,022
   * - signoff-tarn_ctr (layout of afde5c3, whole sign-off run SIGNOFF PASS, own checks passed)
     - final and GDS
     - 23.6 at sign-off
     - 0
     - 4.9 at sign-off
     - 0
     - 0
     - 27,458
   * - signoff-tarn_port (repaired RTL)
     - final and views
     - 35.7 at sign-off
     - 0
     - 7.8 at sign-off
     - 0
     - 0
     - 4,731
   * - arbiter-bus-repair (run 1, select, window and register file)
     - final
     - 27.9
     - 0
     - 6.3
     - 0
     - 0
     - not kept
   * - arbiter-bus-repair (run 2, VL15 claim)
     - route gate
     - -99.4 on global routes
     - not kept
     - not timed
     - not kept
     - not routed
     - not kept
   * - arbiter-bus-repair (run 3, claim off the decision path, static drop 2.66 % on VSS)
     - final
     - 11.3
     - 0
     - 5.3
     - 0
     - 0
     - 28,164
   * - arbiter-bus-repair (run 4, clock buffers off the rail stubs between memories)
     - final
     - 19.5
     - 0
     - 5.3
     - 0
     - 0
     - 28,165
   * - signoff-tarn_ctr (layout of 833c636, whole sign-off run SIGNOFF PASS, own checks passed)
     - final and GDS
     - 32.4 at sign-off
     - 0
     - 4.9 at sign-off
     - 0
     - 0
     - 27,600
   * - vl15-egress-repair (run 1, twelve credits, VL15 fit read unregistered)
     - route gate
     - -238.8 on global routes
     - -21,508.1
     - 22.5
     - not kept
     - not routed
     - not kept
   * - vl15-egress-repair (run 2, ten credits, fit registered; partition slew miss at sign-off)
     - final
     - 23.8
     - 0
     - 5.2
     - 0
     - 0
     - not kept
   * - vl15-egress-repair (run 3, partition repair with scan_mode free)
     - route gate
     - -80.7 on global routes
     - -1,349.3
     - 27.5
     - not kept
     - not routed
     - not kept
   * - vl15-egress-repair (run 4, egress read defined, chain ends nearer scan_out)
     - final
     - 20.0
     - 0
     - 5.4
     - 0
     - 0
     - 28,494
   * - signoff-tarn_port (layout of dbcd3e8, whole sign-off run SIGNOFF PASS)
     - final and views
     - 36.2 at sign-off
     - 0
     - 9.1 at sign-off
     - 0
     - 0
     - 4,928
   * - signoff-tarn_ctr (layout of dbcd3e8, whole sign-off run SIGNOFF PASS, own checks passed)
     - final and GDS
     - 38.2 at sign-off
     - 0
     - 3.6 at sign-off
     - 0
     - 0
     - 28,494

The records of testbench runs build no layout, so they are listed apart.

.. list-table::
   :header-rows: 1

   * - Record
     - Runs
     - Result
   * - top-ppm
     - top bench ppm run at seeds 1 to 3
     - pass at every seed: no elastic-buffer overflow, every corrupted packet ended with END_BAD
       (37 of 37 at seed 1), lane skew 1.9962 blocks
   * - top-bench
     - top bench reset runs at seeds 1 to 3, sign-off's bench, coverage and mutants checks
     - the reset runs pass at every seed; sign-off passed bench, coverage and mutants (29 of 30
       and 19 of 20 caught), survivors 29 and 102 argued, not proved
   * - port-ppm
     - partition bench ppm run at seeds 1 to 10
     - pass at every seed: no elastic-buffer overflow, 117 of 117 corrupted packets ended with
       END_BAD at seed 1, lane skew 2.00 blocks
   * - port-resets, port-mutants
     - partition bench reset runs, sign-off's bench, coverage and mutants checks
     - pass; survivors 19 and 22 argued, not proved
   * - bus-reset-crossing
     - top bench ``reset_core`` and ``reset_hclk`` on the frozen RTL and on the mend, review of
       the reset paths into the register crossing
     - frozen RTL fails ``reset_core`` (registers written after short core resets), the mend
       passes both
   * - rtl-repair
     - new top ``arbiter`` run, partition ``enable_abr`` and ``skew`` runs, extended top
       ``reset_tx``, each on the frozen RTL and on the repair
     - each case fails on the frozen RTL and passes on the repair, except the arbiter's hang, not
       reproduced; 2-word packets fill 97.5 % (7 inputs) and 99.1 % (4 inputs) of an output
   * - arbiter-bus-repair
     - top bench ``arbiter`` run's VL15 and one-word phases and ``reset_core`` writes caught by a
       core reset, on the RTL of commit 1951580 and on the mend, seeds 1 to 4
     - each case fails on commit 1951580 and passes on the mend; 2-word packets fill 97.5 % (7
       inputs) and 98.3 % (4 inputs) of an output
   * - vl15-egress-repair
     - top bench ``arbiter`` run's phases 4 and 6 to 8, on the RTL of commit 745ea52 and on the
       mend, seeds 1 to 4
     - phases 6 to 8 fail on commit 745ea52 and pass on the mend; 10-word packets from 2 to 8
       inputs fill 99.91 to 99.96 % of an output's slots, 2-word packets from 5 inputs 99.91 %
