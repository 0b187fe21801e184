Partition shift-mode hold and clock-input buffers
=================================================

The first routed partition was repaired in the functional mode alone, at the slow and the fast
corner. Sign-off's slack, electrical and clocks checks (``--only slack,electrical,clocks``) then
failed in shift mode and on the clock inputs::

    fail removal/shift/SS: -0.069539 ns (at least 0), core_rst_n to u_core_rst_sync.meta_q$_DFF_PN0_/RESETN; 10 of 12 endpoints miss
    fail hold/shift/FF: -0.053529 ns (at least 0), u_tx_path.u_tx_fifo.u_fifo.rd_ready$_SDFF_PP0_/QN to u_tx_path.u_tx_fifo.u_fifo.u_rd_ready_sync.meta_q$_DFF_P_/D; 34 of 15477 endpoints miss
    fail port_buffers: 6 ports meet logic with no buffer or pad between: rx_clk[0], rx_clk[1], rx_clk[2], rx_clk[3], scan_clk and 1 more

In shift mode every tree runs from scan_clk, so a synchronizer's first stage captures from another
tree as a path of one clock, with the skew between the trees (core_clk about 250 ps, tx_clk about
110 ps at the slow corner). The functional mode declares these crossings free of hold, and the
resets are asynchronous there, so the repair never saw them. The clock inputs drove their root
muxes directly, because the port buffering leaves out clock inputs and ports under case analysis.

Fix: from the clock tree on, the stages load both modes at both corners as four scenes (slow,
fast, shift_slow, shift_fast), and hold repair works on all of them. The shift scenes are defined
before the shift SDC is read, because its port budgets count from scan_clk's mean register arrival.
The placement puts a buffer on each clock input and on scan_clk.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst shift hold, fast
     - Worst shift removal, slow
     - Ports without buffer
     - Hold cells after the tree
   * - functional repair only
     - -53.5 ps (34 ends)
     - -69.5 ps (10 ends)
     - 6
     - 1,538
   * - both modes repaired, same netlist
     - met (stage report)
     - met (stage report)
     - 0
     - 2,935
   * - both modes, netlist of the newer RTL, to sign-off
     - met
     - met
     - 0
     - 4,037

Most of the added hold cells sit on paths that meet with little room in shift mode and get the
5 ps margin. The case analysis on scan_en leaves the unconditional hold checks on the scan
flip-flops' D pins in place in shift mode, so those paths count in the repair. The growth from the
second to the third row came with the new netlist and a later receive tree (up to 239 ps at the slow
corner), and was not looked into further.
