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
     - setup +15.1 ps, hold +5.1 ps, no router violation; the layout of the sign-off run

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
and ``[3]`` of that port) does not cover. Both remaining misses come from the partitions taking
``scan_clk`` after the top's registers, which only a partition shift tree that meets the top's core
tree removes (run record Shift-mode views of the partition and the top's scan tree).

Not run
-------

No whole sign-off run was made on the trial's layout, and its slow shift-mode flat timing was not
run.
