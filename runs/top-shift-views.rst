Shift-mode views of the partition and the top's scan tree
=========================================================

The partition's timing views are written from its functional SDC alone, so the top sees no
partition register on ``scan_clk``. In shift mode its scan tree takes each partition's ``scan_clk``
pin for a sink with no insertion behind it, and neither the flow's hold repair nor sign-off's
timing sees the partition pins that the tester's inputs and the top's registers reach in that
mode. Flat timing of the routed layout does, and the ECO stage pads the 58 pins that it showed
short of hold. We tried to remove that workaround at its cause, in three runs of the top's flow
from the placement of commit 4bd63af's layout, in a build folder of their own. None of them
reached detailed routing, so none of this is in the flow, and the layout of commit 4c401e1 stays
the signed-off one.

Views of both modes
-------------------

Each corner's view was written twice, from the functional and from the shift SDC, each in a
session of its own, and the shift view's arcs related to ``scan_clk`` (1,844 at SS: setup, hold,
recovery and removal checks, clock-to-output arcs and the ``scan_clk`` pin's clock tree paths)
were added to the functional view by a small script. The shift view gives ``scan_clk`` 120.5 ps
of least and 235.5 ps of greatest insertion at SS: inside a partition the transmit and lane
registers take ``scan_clk`` about 100 ps before the core registers. At the top, the partition's
``core_clk`` and ``scan_clk`` pins then both carry ``scan_clk`` in shift mode, because the top's
core tree reaches ``core_clk`` through its own root mux. The router's run record flags that
(STA-3792). Stopping ``scan_clk`` at the ``core_clk`` pins with ``set_sense -stop_propagation``
left those pins unclocked (STA-9762 at the tree stage), so the message was let pass instead.

Run A: the scan tree built to the views' insertion
--------------------------------------------------

The tree builder reads a block's clock tree paths, so the scan tree now put each partition's
``scan_clk`` pin about 230 ps ahead of the top's registers (``cts.scan_clk`` report of the tree
stage, nominal arrivals in ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - shift_slow mean
     - shift_fast mean
   * - top registers (35,076)
     - 643.8
     - 431.8
   * - partition ``scan_clk`` pins (8)
     - 415.2
     - 282.2

That balances the partitions' core registers with the top's, but puts their transmit registers
about 100 ps ahead of them, so the outputs that the tester samples with a zero minimum delay
missed hold. The tree stage's hold repair left 9,000 hold buffers where the flow of commit 4c401e1
has 7,650, 2,425 of them in the band along the south edge (138 before): 1,968 on ``tx_block``, 63 on
``tx_header`` and 58 on ``scan_in``. Global routing then stopped (GRT-0232), with 759 tracks of
overflow left after 50 passes and 730 nets to cross a 15 um stretch of the south edge at
``u_port_5`` where the router counts 514 tracks.

Run B: the scan tree without insertion
--------------------------------------

With ``-no_insertion_delay`` the tree builder also dropped the insertion of the trees behind the
top's root muxes, which it otherwise counts. The top's registers in shift mode spread from 519.8
to 980.3 ps at SS (334.5 ps between the midway arrivals), so the run was stopped after the tree.

Run C: the views' checks without the clock tree paths
-----------------------------------------------------

With the ``scan_clk`` pin's clock tree paths left out of the merged view (their insertion is
already in the values of the checks), the tree came out as in the flow of commit 4c401e1: the
partition pins at the top registers' mean (637.7 against 636.9 ps at SS, 413.8 against 426.7 ps
at FF), and the partitions' registers after them. The hold repair added 7,730 buffers, about 80
more than before, on the lane resets and the chain inputs. After repair on the global routes,
shift mode still missed hold at 40 pins, all of them partition chain inputs (``scan_in[2]`` to
``[6]`` of each partition), by up to 44.8 ps at FF and 20.0 ps at SS, and the route stage's
timing gate stopped the run. The repair could not pad them, because the same inputs carry the
functional mode's 0.4 ns budget into the chains' first registers, and the padding that hold needs
took back setup that the repair could not win back (RSZ-9487).

Flat timing of the routed layout of commit 4c401e1, with the ECO stage's 30 ps at FF on those
inputs, gives them 18.7 ps of shift-mode hold at FF. Before the ECO they missed it by up to 25.9
ps. Timed through the view they still missed it by 44.8 ps after the repair, so the view reads
about 20 ps more pessimistic there than flat timing, which credits the common path of the scan
tree inside the partition.

Worst shift-mode hold in flat timing at the partitions' inputs, layout of commit 4c401e1 after its
ECO stage, from a session set up as ``flow/flat_timing.tcl``'s that reports the paths through every
partition input (not committed):

.. list-table::
   :header-rows: 1

   * - Inputs
     - FF
     - SS
   * - lane and transmit resets (24 pins)
     - +19.0 ps
     - +62.7 ps
   * - chain inputs (64 pins)
     - +18.7 ps
     - +80.6 ps
   * - every other input (3,304 pins)
     - +6.2 ps
     - +50.5 ps

Memory clock lead
-----------------

Two tree stages of the same build folder also tried to reach the plan's 30 ps memory clock lead,
which the routed layout of commit 4c401e1 misses (10.7 ps at SS). Aiming 10 ps further ahead,
with the tolerance halved to 4 ps and five rounds, gave 23.2 ps on average over the 32 memories
on the tree step's estimate, against 20.5 ps in the flow of commit 4c401e1. Candidate nets up to
80 um away, in place of 40, gave 16.3 ps, because the longer wires cost more than the earlier
nets gain. Both were dropped, and the plan keeps the lead that the flow reaches, since every path
at the memories meets its limits with it (``make memory-paths-top``).

What follows
------------

The cause lies inside the partition: in shift mode its domains take ``scan_clk`` about 100 ps
apart, so no single arrival at its pin suits both its inputs, which reach the late core
registers, and its outputs, which leave the early transmit registers. A partition whose shift
tree delays the transmit and lane roots to meet the core tree would give one insertion at its
pin, and the top's tree could then be built to it. That needs the partition rebuilt and signed
off again, and was not tried. Until then the flow keeps the functional views, the tree as it is
and the ECO stage's padding, and flat timing checks the partitions' pins in shift mode.
