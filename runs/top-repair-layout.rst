Top layout of the repaired RTL
==============================

The repaired RTL (run record Repair of the output arbiter, downlink, resets, flow control and deskew)
was laid out from synthesis with the flow of the frozen design, whose layout had passed sign-off.
Each run below is a whole top flow of about 13 minutes on 6 to 8 threads, in one build folder, on
the partition of the same commit. The flow of commit 8432428 on the frozen RTL, built beside them as a
reference, gave its recorded layout again (setup +21.5 ps and hold +5.0 ps in the flow's final
report).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - Outcome
   * - 1
     - register crossing and partition repairs, frozen flow
     - route gate
     - setup -284.2 ps on the global routes after the complete reroute, on
       ``u_input_0.u_ram.rd_bank_q`` to ``u_crossbar.xb_data[803]``
   * - 2
     - all repairs, frozen flow
     - route
     - GRT-0116 under ``u_port_2``: 501 nets to cross the buffer band from 153.3 to 168.7 um,
       against 497 tracks
   * - 3
     - all repairs, partition hold margin 10 ps
     - route
     - setup met (+10.2 ps) after the repair on global routes, then GRT-0116 at the same place
       (498 nets, 503 tracks) in the incremental route
   * - 4
     - incremental route between repairs may keep overflow
     - eco
     - route gate passed (+8.5 ps); five ECO delay cells of port 5's chain inputs were legalized
       about 30 um away, up in the channel, and those inputs missed functional setup by up to
       134.0 ps
   * - 5
     - buffer band kept free of the top's logic through global placement (commit 8e25432)
     - final
     - setup +15.1 ps, hold +5.1 ps, no router violation; the layout of the sign-off run of
       commit decb8c4
   * - 6
     - band filled to at most 20 %, ECO padding read from flat timing (commit afde5c3)
     - final
     - setup +18.0 ps, hold +5.4 ps, no router violation; the layout of the sign-off run of
       commit afde5c3

The congestion report of runs 2 and 3 named the PHY nets of ``u_port_2`` together with repair
buffers, clock nets and scan-enable nets, and the placed DEF showed descriptor registers
(``blocks_q``, ``sl_q``), their gates and about 80 repair buffers in the band, against 14 repair
buffers in the reference layout. The band is meant for the port buffers, so run 5 keeps the top's
logic out of it with a placement blockage that is taken away before the port buffers are placed.

Own checks on run 5
-------------------

``make signoff`` ran the own checks on this layout. All passed but two:

- ``clock-report-top``: ``core_clk`` insertion over both levels 601.6 ps at SS (skew 60.9 ps),
  against 600 ps. Four flip-flops (``u_input_6.u_desc.g_row[42].result_q``) are over the limit and
  1,795 lie within 8 ps of it. The clock tree stage's figures show the whole tree later: mean
  register arrival 595.6 ps at SS in the tree stage, against 540.0 ps in the reference layout, with
  3,631 leaf buffers against 2,959 (leaves of 12 or 13 registers where the reference had 16).
- ``flat-timing``: shift-mode hold at the partition pins, -50.3 ps at FF (6.1 ns in all) and
  -21.8 ps at SS. The partitions' scan clock pins are reached from a tree balanced to the core tree,
  so the later core tree takes the partitions' registers later still behind their own scan insertion
  (106 ps later than the reference register on ``tx_rst_n[7]``'s path at FF, against 49 ps in the
  reference layout), beyond the ECO stage's fixed padding. Functional mode passes (setup +20.3 ps
  at SS, hold +9.2 ps at SS and +5.2 ps at FF).

Trial with a partial blockage
-----------------------------

A trial kept the blockage but let global placement fill the band to 20 % (``create_blockage
-max_density 20``), at the commit of the sign-off run, in a second build folder. It was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (frozen RTL)
     - Run 5, hard blockage
     - Trial, 20 % blockage
   * - Tree stage, register arrival mean / max at SS (flow's figure)
     - 540.0 / 598.2 ps
     - 595.6 / 656.1 ps
     - 545.1 / 598.8 ps
   * - ``core_clk`` insertion and skew at SS (``make clock-report-top``)
     - 552.4 / 51.0 ps
     - 601.6 / 60.9 ps
     - 553.6 / 48.5 ps
   * - Final setup / hold (flow's report)
     - +21.5 / +5.0 ps
     - +15.1 / +5.1 ps
     - +18.0 / +7.0 ps
   * - Worst ECO chain input, functional setup
     - not kept
     - +93.0 ps
     - +62.7 ps
   * - Flat shift-mode hold at FF
     - +5.1 ps
     - -50.3 ps
     - -18.1 ps (``u_output_7.eg_data[91]`` to ``u_port_7``'s egress, and two parser inputs)

The trial brings the tree back to the reference's insertion. It still misses shift-mode hold on
paths from the top's registers into ``u_port_7``, which the ECO stage's fixed list (``eg_vl[2]``
and ``[3]`` of that port) does not cover. No whole sign-off run was made on the trial's layout.

Run 6: the partial blockage and padding from flat timing
--------------------------------------------------------

Run 6 takes the trial's blockage into the flow and replaces the ECO stage's fixed lists. The
partitions take ``scan_clk`` after the top's registers, and the ECO stage cannot see that in the
top's own timing, whose partition views are functional. The stage now writes the routed netlist
and reads it flat with the partition's netlist and SPEF in shift mode, at FF and at SS in two
sessions side by side (``flow/tarn_ctr/eco_hold.tcl``). Every partition pin through which a path
keeps less than 4 ps of hold gets delay cells beside it until its arrival has grown by the
shortfall at both corners, each step with the smallest of the four delay cells that covers what
is missing. A path that misses hold without entering a partition would stop the stage, and none
did. The fixed lists of the frozen RTL's layout are kept in ``flow/tarn_ctr/eco_fixed_lists.tcl``,
outside the flow.

The tree stage gave the trial's figures again (mean register arrival 545.1 ps and at most 598.8 ps
at SS), and the route stage ended at setup +18.0 ps.

.. list-table:: Shift-mode hold in flat timing, worst slack in ps
   :header-rows: 1

   * - Layout
     - FF
     - SS
   * - Run 6 routed, before the ECO stage (its lists)
     - -70.7 (``u_port_7/tx_rst_n``)
     - -101.4 (``u_port_7/tx_rst_n``)
   * - Run 6 after the ECO stage (``make flat-timing``)
     - +4.4 (``u_port_6`` egress ``in_data_q[118]``)
     - +27.5

The stage padded 139 pins with 178 cells (102 HB1xp67, 32 HB2xp67, 7 HB3xp67 and 37 HB4xp67),
and detailed routing of the changed nets ended with no violation.

.. list-table:: Padded partition pins by kind
   :header-rows: 1

   * - Pins
     - Count
     - Delay cells
   * - ``rx_rst_n`` and ``tx_rst_n``
     - 16
     - 33
   * - chain inputs ``scan_in``
     - 32
     - 51
   * - egress data ``eg_data``
     - 73
     - 76
   * - flow-control release ``fc_release_class`` and ``fc_release_blocks``
     - 12
     - 12
   * - ``eg_vl``
     - 6
     - 6

The padded pins keep at least 56.7 ps of functional setup at SS (``u_port_7/scan_in[5]``), in
the ECO stage's report. Flat functional timing of run 6 gives setup +19.4 ps at SS and hold
+25.8 ps at SS and +6.8 ps at FF.

``make signoff`` at commit afde5c3 ran every own check on this layout, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 5 (commit decb8c4)
     - Run 6 (commit afde5c3)
   * - ``core_clk`` insertion and skew at SS (``make clock-report-top``)
     - 601.6 / 60.9 ps, failed
     - 553.6 / 48.1 ps, passed
   * - ``core_clk`` insertion and skew at FF
     - 374.8 / 35.7 ps
     - 353.0 / 35.9 ps
   * - Flat shift-mode hold, FF / SS (``make flat-timing``)
     - -50.3 / -21.8 ps, failed
     - +4.4 / +27.5 ps, passed
   * - Flat functional setup at SS, hold at SS / FF
     - +20.3, +9.2 / +5.2 ps
     - +19.4, +25.8 / +6.8 ps
   * - SLVT share of the top (``make check-vt-top``)
     - 9.4 %
     - 9.8 %
   * - Top placed utilization (``make check-floorplan-top``)
     - 56.6 %
     - 57.6 %

The top's cells after the whole flow rose from 174,804 to 182,100 (``make cell-table``), most of
it in hold buffers: the tree stage's hold repair inserted 10,678, against 6,161 hold buffers in
the final layout of run 5. About 4,300 of them feed the scan inputs of downlink FIFO row registers
from the row register before them in the chain. Why the earlier tree needs more there was not
examined.
