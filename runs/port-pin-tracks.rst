Partition pins off the M5 tracks
================================

The first detailed route of the partition ended with 928 violations that did not fall after 13
rounds, all of them RightWayOnGridOnly on M5, one on each port's pin (``reports/route.drc.rpt``)::

    violation type: RightWayOnGridOnly
        srcs: net:rx_block[0]
        bbox = (0.0360, 0.0000) - (0.0600, 0.2400) on Layer M5

The floorplan snapped the pins to the M5 pitch from the technology LEF, whose offset is 0. The
platform's track script starts the M5 tracks at 12 nm, so every pin centre lay 12 nm off its
track. The floorplan now reads the origin and step of the block's own M5 track grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin centre of rx_block[0]
     - Router violations
   * - pins on the LEF grid
     - 0.048 um
     - 928
   * - pins on the track grid
     - 0.060 um
     - 0

The floorplan check still passes, since it allows a track of slack along the edge. The top's pin
script was not looked at.
