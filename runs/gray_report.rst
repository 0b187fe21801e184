Gray pointer bus report
=======================

The Gray pointer buses were reported one table a level, found by the names of the pointer
registers and of their synchronizers, so a whole bus that those names missed would have been left
out without a message. The measurement now starts from
the synchronizers: every first stage with indexed bits (``meta_q[i]``) is traced back from its D
pin to the one register that launches it, and the buses found are held against
``flow/gray_buses.txt`` in both directions. At the top each of the partition's ten buses is
expected in each of the eight instances, and none in the top's own logic, whose only crossing of
data (the AHB registers) uses a request and acknowledge toggle. ``make gray-report`` runs both
levels and writes the committed ``flow/gray_report.rst``.

Run on the layouts in ``build/``
--------------------------------

``make gray-report`` ran at commit 214da00 on the routed layouts of both levels (final stage stamps
d32f139e5799 for ``tarn_port`` and eb4a4fe2474d for ``tarn_ctr``). Make found the partition's
stages up to date, and the top's stage stamps, which ``make gray-report-top`` does not check, were
recomputed alone and matched those of the layout. The partition's session took about 2 minutes,
the top's flat session 26 minutes and about 8 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Worst delay, ps
     - Worst skew, ps
   * - partition alone
     - SS
     - 347.2 (transmit FIFO read pointer)
     - 35.3 (lane 3 write pointer)
   * - partition alone
     - FF
     - 156.3 (transmit FIFO read pointer)
     - 13.6 (transmit FIFO read pointer)
   * - top, every instance
     - SS
     - 350.6 (transmit FIFO read pointer)
     - 37.3 (lane 3 write pointer)
   * - top, every instance
     - FF
     - 157.3 (transmit FIFO read pointer)
     - 14.3 (lane 3 write pointer)

The limits are 1.0 ns and 200 ps, so the worst bus keeps 649 ps of delay and 163 ps of skew. The
eight instances give identical figures. The in-place delays are 0.1 to 3.9 ps longer than the
partition's own, since the top times the partition on the flow's SPEF and the partition alone on
parasitics extracted again from its DEF.

Bad inputs
----------

``make gray-report-bad`` passed, each of its three runs failing as it must::

    Error: 3 Gray pointer bus problems in tarn_port, see build/reports/gray_bad/limits.txt
      u_rx_path.g_lane[0].u_buffer.u_fifo.wr_ptr_gray: skew 30.0 ps at slow, limit 30 ps
      u_rx_path.g_lane[3].u_buffer.u_fifo.wr_ptr_gray: skew 35.3 ps at slow, limit 30 ps
      u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray: delay 347.2 ps at slow, limit 300 ps

    Error: 3 Gray pointer bus problems in tarn_port, see build/reports/gray_bad/list.txt
      unparsed line 13 of build/reports/gray_bad/buses.txt: u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray four
      u_rx_path.g_lane[4].u_buffer.u_fifo.wr_ptr_gray: listed bus not found in the netlist
      u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray: bus synchronizer u_tx_path.u_tx_fifo.u_fifo.u_rd_ptr_sync not in the list

    Error: Gray pointer bus report not written: build/reports/gray_bad/top_short.txt: bit table header missing

The first run has the limits cut to 300 ps and 30 ps, the second a list that names a fifth lane
and garbles the transmit read pointer's line, and the third gives the merge the top's table cut
after 100 lines. The bad runs are made on the partition alone, so the top's flat session is not
repeated for them.

Not checked
-----------

- The skew is the spread of the bits' arrivals at their first stages. The clock skew between the
  first-stage flip-flops of one synchronizer is not added to it.
- Only the functional constraints are timed. In shift mode every domain takes scan_clk, so the
  pointers do not cross clocks.
- ``make gray-report-top`` requires only that the top's final netlist and SPEF exist, so a stale top
  layout would be measured without a message. The report names the stamps of the layouts it read.
