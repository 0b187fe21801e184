Partition clock trees on SLVT buffers
=====================================

The first clock tree of the partition was built with the tree builder's own choice of buffers
(RVT), on the placement of the synthesized netlist of that day (19,650 cells before scan). Every
receive lane came out with 230 to 300 ps of insertion at the slow corner, and hold repair then
put 3,498 hold cells into the design, most of them on the 264 receive inputs, whose minimum input
delay is 0 ns against the rx_clk pin.

The receive lanes are tall strips, one eighth of the south edge wide, and each lane's tree has
six levels: the root mux, a root buffer, the trunk, the elastic buffer's row clock gates and two
levels of leaf buffers. Larger sink clusters did not remove a level. Faster buffers shorten every
level, so the same tree ran with LVT and with SLVT buffers, and SLVT was kept. The clock buffers are
a few hundred cells, far inside the SLVT share.

Register clock arrivals at the slow corner, derates included, ps:

.. list-table::
   :header-rows: 1

   * - Buffers
     - core_clk
     - rx_clk_0
     - Hold cells after repair
   * - RVT, the tree builder's choice
     - 300 to 376
     - 232 to 298
     - 3,498
   * - RVT, sink clusters of 30 within 40 um
     - 325 to 404
     - 205 to 257
     - not run
   * - LVT
     - 250 to 312
     - 167 to 213
     - not run
   * - SLVT
     - 209 to 262
     - 152 to 192
     - 1,830

Latency report of the SLVT trial at the slow corner::

    Clock rx_clk_0
    rise -> rise
        min     max
        0.0     0.0 source latency
      152.3         network latency ...
              191.8 network latency ...
    ---------------
      152.3   191.8 latency
               39.5 skew

The receive trees still miss the plan's aim of about 100 ps at the slow corner (they reach it at
the fast one), because the row clock gates are a level of their own. Setup slack of core_clk
after hold repair fell from 56 to 18 ps on that netlist, and stayed positive.
