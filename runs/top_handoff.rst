Top hand-off views
==================

``make views THREADS=3`` wrote the hand-off set of both levels from the layouts that the flow of
commit 4c401e1 built. Nothing of the layout was rebuilt: every stage stamp held, and only the
top's GDS merge ran again, because its stamp had listed the partition's GDS and abstract by
absolute paths and the build had been made in another checkout. The merge took under a minute
and wrote a GDS of the same size, 307,837,606 bytes. The stamp now lists them by their paths in
the checkout (commit 8327a3a).

The notch in the abstract
-------------------------

With ``-bloat_occupied_layers`` the abstract writer closes each occupied layer with one rectangle
of the whole die. The notch's own obstructions make every routing layer occupied and vanish into
those rectangles, so the notch is lost. A copy of the partition's final database with an
obstruction added on every routing layer in one corner showed the same: its abstract closed M1 to
M9 and the pad layer over the whole block, and the corner's rectangles were gone, while the
writer without bloating kept them.

The top's hand-off step already cut each die-sized rectangle into the two rectangles of the L,
but it passed silently if none matched. Its first run cut 16 layers, the pad layer among them::

    abstract: 16 layers cut around the notch from 509.922, 181.980 to 589.950, 214.110, none inside it

The step now refuses an abstract in which no rectangle was cut or any pin or obstruction reaches
into the notch, and it leaves the pad layer out of the obstructions, since only the notch's
obstruction occupied it and the chip's bumps reach the M9 supply pins through it. The second
run::

    abstract: 15 layers cut around the notch from 509.922, 181.980 to 589.950, 214.110, none inside it

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - obstruction layers, each an L of two rectangles
     - 16 (with the pad layer)
     - 15
   * - rectangles inside the notch
     - 0
     - 0
   * - ``tarn_ctr.lef``, bytes
     - 1,113,865
     - 1,113,781

The check's own lines, run in ``tclsh`` on three copies of the writer's uncut abstract (the
hand-off abstract with each L joined again), passed once and failed twice, as it must::

    good        abstract: 15 layers cut around the notch from 509.922, 181.980 to 589.950, 214.110, none inside it
    badformat   abstract: 0 die-sized obstructions cut, 15 rectangles inside the notch from 509.922, 181.98
    badpin      abstract: 15 die-sized obstructions cut, 1 rectangles inside the notch from 509.922, 181.98

``badformat`` writes the die's rectangle as ``589.950 214.110``, as another writer might, and
``badpin`` adds a pin rectangle at (550, 200) inside the notch.

Read back into OpenROAD with the technology LEF, the top's abstract gives 589.95 by 214.11 um,
7,070 pins and two obstruction rectangles on each of 15 layers, none in the notch, and all six
Liberty files of the set load.

The top's three timing views took about three minutes a corner. Each view session passed with
two allowed warnings: the timing model leaves out exceptions with ``-through`` or ``-to``, and it
cannot know that the partitions' ``eg_vl[2]`` and ``eg_vl[3]``, which the top ties together low,
switch as one.

Not checked: the views were not compared with flat timing of the same layout, and no chip-level
tool placed the abstract beside a forwarding engine in the notch.
