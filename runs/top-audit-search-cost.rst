Cost of the timing audit's port searches
========================================

Sign-off's timing audit of the top, which its clocks, sdc, constrained and exceptions checks share,
makes one OpenSTA search for every port, before and after the path exceptions, in each mode, on
one thread: ``find_timing_paths -path_delay min_max -from PORT`` for each of the 3,530 inputs and
``-to PORT`` for each of the 3,538 outputs. In the whole run on the layout of commit 4c401e1 the
shift audit took 3 hours 41 minutes and the functional one about 5 hours. We measured where the
time of one search goes, on that run's own inputs: its flat layout database and its SS extraction,
with the partitions and memories by their Liberty views, read in OpenROAD 26Q2 with its OpenSTA.
Nothing in the design was changed.

Cause
-----

A search from an input costs the same whatever the input reaches. ``rx_block[100]`` drives one
partition pin and finds no path in shift mode, yet its search takes as long as one from
``cs_dn_data[144]``, which finds two. Held to the one endpoint that it reaches (``-from PORT -to
PIN``), the same search takes 4 to 8 ms in shift mode and 11 to 18 ms in the functional mode,
against about 1 s without the ``-to``. The timer's own debug count shows that the forward search
from the port visits 4 to 14 arrivals. So 98 to 99 % of a search goes into the step after it:
without a ``-to``, the timer collects the path ends by visiting every endpoint of the design and
every path record held there, to find those that carry the search's filter. A search to an output
looks at its one endpoint and takes 0 to 17 ms. From the shift-mode log of ``make
port-search-cost``::

    search as-is          rx_block[100]          input  threads 1    0 paths   1022 to   1056 ms, processor   1020 to   1050 ms
    search as-is          cs_dn_data[144]        input  threads 1    2 paths   1039 to   1069 ms, processor   1040 to   1070 ms
    search one-endpoint   rx_block[100]          input  threads 1    0 paths      6 to      8 ms, processor      0 to     10 ms
    fanout rx_block[100]          1 endpoint pins, searched to u_port_0/rx_block[100]

The time therefore follows the size of the whole timing graph. The top has 674,985 vertices and
81,229 endpoints (81,221 in shift mode), which hold 798,711 path records in the functional mode and
918,325 in shift mode. On a quiet machine a search from an input cost 1.0 to 1.4 us for each record,
on the top and on the partition alone alike, whose 16,079 endpoints hold 149,621 records. Only an
input with a wide fan-out adds to that (``cfg_enable`` of the partition, with 146 endpoints, about
40 ms). Under the load of a sign-off run beside it (13 to 21 on the 15 cores) the same searches took
up to 1.7 times as long.

Most of the records sit on the D pins of the top's 35,009 flip-flops: 570,663 in the functional
mode (16 a pin) and 764,669 in shift mode (22 a pin), against 4 (rise and fall, early and late) on
an SI pin. The multiple comes from the removal of common clock path pessimism, which keeps arrivals
launched from different branches of the clock tree apart. The top carries 70,450 clock infos and
154,938 tags in the functional mode with 42 clocks, and still 70,040 and 153,956 with one. On the
partition alone, with that removal turned off as a measurement, the tags fell from 33,102 to 1,788,
the records from 149,621 to 68,030 and a search from about 200 to about 82 ms.

The number of clocks does not change the cost. With the 32 lane clocks merged into one and the 8
transmit clocks into one (4 clocks instead of 42, the exceptions kept), the records stayed at
798,711 and the searches took 975 to 1,090 ms against 956 to 996 ms. Shift mode, with one clock,
holds more records than the functional mode and is no faster. The eight path exceptions of the
functional SDC leave the records as they are (798,777 without them) but cost about a sixth of a
search: without them the searches took 789 to 845 ms.

Threads cut the collection: on the quiet machine the shift-mode searches took 968 to 1,035 ms on
one thread, 287 to 422 ms on 4 and 162 to 190 ms on 8. Sign-off's audit runs on one thread, which
no setting of the project changes.

For shift mode the audit's time follows from this: 2 passes of 3,530 inputs at 1.0 s quiet and 1.9 s
under load are 2.0 to 3.7 hours, and the outputs add about a minute. For the functional mode the
same sum gives at most 3.3 hours of the 5 hours measured. The rest is not explained by the search as
measured here. The audit's own handling of the paths it finds was not seen, since its scripts were
no longer at hand.

Conclusion
----------

A search from an input costs what the timer needs to visit every one of the top's 81,229 endpoints
and the 0.8 to 0.9 million path records held there, about 1 s at SS on one quiet thread and up to
2 s under load, and almost nothing for the port itself. The records follow from the top's
flip-flops and their scan pins (frozen RTL) and from the removal of clock path pessimism under the
5 % derates that the specification and sign-off require.

Nothing in the project's SDC, netlist or views can cut it materially while every requirement holds:

- Fewer clocks change neither the records nor the time. Merging the lane clocks would also declare
  32 asynchronous recovered clocks one clock.
- The path exceptions cost about a sixth of a functional-mode search, and shift mode has none.
  Each is a crossing or asynchronous-input bound (``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold``), which sign-off's constrained check requires in that form, so none can
  go. The audit's pass before the exceptions does without them already.
- The SI pins hold 18 % of the functional records. Disabling their checks in the functional mode
  would drop the paths that the scan ports' functional budgets call for, and save at most that
  share.
- Turning off the pessimism removal is not sign-off's analysis and is not the project's to set.
  It would also add back the derates' pessimism on the shared part of 358 to 552 ps of clock
  insertion to hold checks that keep +4.2 ps of margin at FF (not measured).
- The partitions and memories add 6,000 endpoints and 26,974 records, 3 % of the total.

What would cut it lies in the search itself, which is sign-off's: the same search held to the
port's fan-out endpoints took 4 to 18 ms, and 8 threads took a sixth of the time.

Figures
-------

On the quiet machine (load 3 to 8), at SS, one thread, each search repeated three times in one
session. The range is the least and the greatest wall time over the sample ports, and the
processor time agreed within 10 ms.

.. list-table::
   :header-rows: 1
   :widths: 26 7 10 11 9 9 11 10 7

   * - Case
     - Clocks
     - Endpoints
     - Records at endpoints
     - Tags
     - Clock infos
     - From an input, ms
     - To one endpoint, ms
     - To an output, ms
   * - Top, shift
     - 1
     - 81,221
     - 918,325
     - 75,060
     - 30,558
     - 980 to 1,074
     - 4 to 8
     - 0 to 10
   * - Top, functional
     - 42
     - 81,229
     - 798,711
     - 154,938
     - 70,450
     - 956 to 996
     - 13 to 16
     - 0 to 17
   * - Top, functional, no exceptions
     - 42
     - 81,229
     - 798,777
     - 154,936
     - 70,450
     - 789 to 845
     - 11 to 13
     - 0 to 14
   * - Top, functional, lane clocks merged
     - 4
     - 81,229
     - 798,711
     - 154,786
     - 70,450
     - 975 to 1,090
     - 14 to 18
     - 0 to 16
   * - Top, functional, core_clk alone, no exceptions
     - 1
     - 81,229
     - 798,421
     - 153,956
     - 70,040
     - 872 to 1,440
     - 11 to 14
     - 0 to 15
   * - Partition, functional
     - 6
     - 16,079
     - 149,621
     - 33,102
     - 15,698
     - 192 to 249
     - 1 to 46
     - 0 to 44
   * - Partition, shift
     - 1
     - 16,079
     - 117,498
     - 16,288
     - 7,294
     - 136 to 181
     - 0 to 42
     - 0 to 35
   * - Partition, functional, no exceptions
     - 6
     - 16,079
     - 146,533
     - 33,100
     - 15,698
     - 141 to 182
     - 1 to 34
     - 0 to 32
   * - Partition, functional, pessimism removal off
     - 6
     - 16,079
     - 68,030
     - 1,788
     - 26
     - 80 to 103
     - 0 to 21
     - 0 to 13

.. list-table:: Threads, top in shift mode, quiet machine
   :header-rows: 1

   * - Threads
     - From an input, ms
     - Every endpoint, unfiltered, ms
   * - 1
     - 968 to 1,035
     - 1,464 to 1,512
   * - 4
     - 287 to 422
     - 531 to 561
   * - 8
     - 162 to 190
     - 299 to 333

Earlier runs of the same targets, while the other sign-off run loaded the machine (13 to 21), gave
1,080 to 1,866 ms from an input in shift mode, 1,012 to 1,661 ms in the functional mode, 939 to
1,560 ms without the exceptions, 1,315 to 2,038 ms with the lane clocks merged, 1,127 to 1,630 ms
with core_clk alone and 511 to 838 ms on 4 threads, with the same counts.

Endpoints of the top in the functional mode, and the records held there:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Pins
     - Records
   * - Flip-flop D
     - 35,009
     - 570,663
   * - Flip-flop SI
     - 35,065
     - 140,260
   * - Clock gate enable
     - 1,600
     - 46,628
   * - Ports
     - 3,538
     - 14,152
   * - Partition pins
     - 3,408
     - 13,600
   * - Memory pins
     - 2,592
     - 13,374
   * - Others (A2, RESETN)
     - 17
     - 34

The sample ports are the inputs ``rx_block[100]``, ``rx_header[3]``, ``cs_dn_data[144]``,
``scan_in[3]`` and ``ahb_haddr[4]`` and the outputs ``cs_up_data[23]`` and ``tx_block[0]`` on the
top, and on the partition ``rx_block[100]``, ``rx_header[3]``, ``eg_data[100]``, ``scan_in[3]``,
``cfg_enable``, ``ig_data[23]`` and ``tx_block[0]``. In shift mode ``rx_block[100]``,
``rx_header[3]`` and ``tx_block[0]`` find no path on the top, because the lane and transmit clocks
are held low there, and with core_clk alone the receive inputs and ``ahb_haddr[4]`` find none,
because their partition pins and bus registers are then unclocked.

Commands
--------

The top's targets read a sign-off run's layout database and SS extraction, by default those in
``build/signoff/tarn_ctr``. Here they read those of the run on the layout of commit 4c401e1, kept in
a cache folder outside the build::

    make port-search-cost SIGNOFF_LAYOUT=.../final.odb SIGNOFF_SPEF_DIR=...
    make port-search-cost-func SIGNOFF_LAYOUT=... SIGNOFF_SPEF_DIR=...
    make port-search-cost-func-no-exceptions SIGNOFF_LAYOUT=... SIGNOFF_SPEF_DIR=...
    make port-search-cost-func-merged-clocks SIGNOFF_LAYOUT=... SIGNOFF_SPEF_DIR=...
    make port-search-cost-func-core-only SIGNOFF_LAYOUT=... SIGNOFF_SPEF_DIR=...
    make port-search-cost-threads SIGNOFF_LAYOUT=... SIGNOFF_SPEF_DIR=...
    make port-search-cost-port
    make port-search-cost-port-shift
    make port-search-cost-port-no-exceptions
    make port-search-cost-port-no-crpr

Each prints its figures and keeps its log in ``build/reports/search_cost``. The figures above come
from the measurement of commit 6dc355b. The partition is read from its routed DEF, because OpenROAD
refuses the router's database (schema revision 0.139 against its 0.129). Each session of the top
took 5 to 9 minutes and at most 4.1 GB.

Not measured
------------

- The FF and typical corners.
- The audit's own handling of the paths it finds, which the functional mode's extra time points to.
- The effect of another clock tree on the pessimism records, which needs a new layout.
- The pessimism removal turned off on the top.
- ``report_tag_groups`` and ``report_tags`` were not printed, for their size. The counts come from
  ``sta::tag_count``, ``sta::tag_group_count``, ``sta::clk_info_count`` and
  ``sta::endpoint_count``, the vertices from the graph's vertex iterator, and the records at each
  endpoint from its path iterators.

The whole run that followed, on the same layout with ``patience = 7``, ended with both audits
inside the 420-minute time-out: the functional audit took 3 hours 8 minutes and the shift audit 2
hours 42 minutes, on a machine less loaded than during the earlier run (run record Top sign-off,
section Whole run that passed, with the corrected limits).
