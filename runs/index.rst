Runs
====

Each row is a run of the partition flow that decided something. Slack is the worst at the stage
named, setup at the slow corner and hold over both corners (and shift mode where it was repaired),
in ps. Area is the cell area without fill.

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
