Top placement timing
====================

The first placement of the top (``make place-top``, SS, 5% derates, 3% setup uncertainty, ideal
clocks, placement parasitics) missed ``core_clk`` by 32 ps and the core-reset bound by 216 ps::

    u_output_1.ret_q[30]$_SDFF_PP0_/D      940.0  972.2  -32.2 (VIOLATED)
    u_output_7.hold_q[0]$_SDFF_PP0_/D      942.1  958.3  -16.2 (VIOLATED)
    u_regs.bus_rdata[4]$_SDFFE_PP0P_/D     941.6  955.3  -13.7 (VIOLATED)
    u_output_7.permit_turn_q$_SDFFE_PP0P_/D 942.1 954.0  -11.9 (VIOLATED)
    core_rst_n -> u_port_7/core_rst_n     arrival 439.7, required 223.9 (776.1 library setup), -215.8

Failing paths and causes
------------------------

Most failing ``core_clk`` paths were logic of the top's outputs and register file, with little
wire:

- ``u_downlink.rd_ptr_q`` to ``ret_q`` (outputs 1 and 6). The end of a downlink packet comes from
  the FIFO head through an 8:1 select, and then rippled through the three 8-bit adders that
  summed four kinds of credit return into ``ret_q``. About 25 levels, four of them full adders
  in a carry chain.
- ``avail_q`` to ``hold_q``, ``permit_turn_q`` and ``permit_q`` (output 7). Whether a grant was made
  was found by reducing the picked bit, which sat behind the request check, the 9-bit lowest-bit
  select (written as an increment) and the round-robin mask.
- ``cs_up_peer_up`` to ``bus_rdata``. The pin arrives 500 ps into the cycle and went straight into
  the read multiplexer.
- The partitions took ``core_rst_n`` from the west-edge pin. The partition view then put a 776 ps
  check on its pin, and the 400 ps of buffers across the die to partitions 5 to 7 did not fit in
  the 224 ps left under the 1.0 ns bound.

The other misses (``hoq_limit`` to ``expired``, ``rsp_port_q`` to ``act_sl``, ``act_blocks``) lie in
the input side, whose scheduler was shortened on its own before the final run.

Changes
-------

- The output registers each source of credit returns on its own (``ret_xb_q``, ``ret_dn_q`` and
  ``ret_q`` for give-backs and releases), and ``sent_q`` sums the three. Together they stay within
  -62 to 124, as the single 8-bit sum did, so the counts are the same.
- The grant decision is taken beside the arbiter: any candidate when every source may start, or
  the current input's own win when only it may. The lowest-bit select and the round-robin mask
  are prefix ORs, and ``out_ready`` compares the three possible next credit counts.
- The register file registers the six status bits of every port before the read multiplexer.
  A read returns them one cycle older.
- Each partition's ``core_rst_n`` comes from a ``core_clk`` register fed by the top's synchronized
  reset (``port_rst_q``), and the partition synchronizes it again. The pin reaches only the top's
  synchronizers, and the partition pins are ordinary recovery paths. In ``scan_mode`` the pin
  passes. The partitions leave reset three cycles after the top. Placement left these registers
  up to 140 um from their partitions, so the register and the gates to the pin now start beside
  the pin and are held there through global placement.
- The partition views were written again from its placement with the scan chains stitched. Chains
  that begin or end in a lane domain tie ``scan_in`` and ``scan_out`` to a lane clock, which has no
  common period with ``core_clk`` and stopped the report. Those paths are bounded by one core
  period. The top's placement now passes 16 unconstrained endpoints (``rx_rst_n``, ``tx_rst_n``) in
  place of 88.

Results
-------

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - ``core_clk`` worst
     - Worst endpoint
   * - first placement
     - -32.2 ps
     - ``u_output_1.ret_q[30]``
   * - output, register file and reset registers
     - +61.7 ps
     - ``u_input_0.u_sched.act_sl[*]``
   * - reset registers held at the pins
     - +35.5 ps
     - ``u_output_0.sent_q[47]``
   * - crossbar returns folded back into ``ret_q`` (not kept)
     - +31.7 ps
     - ``u_output_2.sent_q[23]``
   * - final, with the scheduler's shorter HOQ and lookup paths
     - +44.9 ps
     - ``u_output_6.sent_q[35]``

The second and third runs used the input side of the working tree at that time. The final run
is the committed RTL. Every run after the first used the partition views of 06:30.

.. list-table:: Placed top, SS, ideal clocks
   :header-rows: 1

   * - Figure
     - First placement
     - Final
   * - ``core_clk`` worst / TNS / failing
     - -32.2 / -255.8 ps / 21
     - +44.9 / 0 ps / 0
   * - reset bound worst (path delay group)
     - -215.8 ps, 7 failing
     - +151.9 ps (``tx_rst_n``)
   * - ``core_rst_n`` to the top's synchronizers
     - +640.8 ps
     - +647.2 ps
   * - ``hclk`` / ``rx_clk_*`` / ``tx_clk_*``
     - +1517 / +1382 / +1137 ps
     - +1554 / +1324 / +1124 ps
   * - worst hold
     - not recorded
     - +2.6 ps
   * - cells after synthesis (registers)
     - 103,596 (34,096)
     - 105,237 (35,000)
   * - placed own cells, SLVT share
     - 145,989, 3.6%
     - 150,485, 8.7%

.. list-table:: Paths named above, final run
   :header-rows: 1

   * - Path
     - Before
     - After
   * - downlink head to credit returns
     - -32.2 ps (``ret_q``)
     - +218.4 ps (``ret_dn_q``), ``ret_xb_q`` +254.0 ps
   * - ``avail_q`` to ``hold_q`` / ``permit_turn_q`` / ``permit_q``
     - -16.2 / -11.9 / -0.2 ps
     - +107.1 / +63.4 / +47.9 ps
   * - ``above_q`` / ``out_ready``
     - +6.4 / +21.5 ps
     - +59.8 / +157.3 ps
   * - status inputs to ``bus_rdata``
     - -13.7 ps
     - +132.8 ps
   * - partition ``core_rst_n`` pins
     - -215.8 ps from the pin
     - +749.4 ps from ``port_rst_q``

The new partition view checks ``core_rst_n`` at 40 ps instead of 776 ps, so part of the reset
gain comes from the partition. With the registers held at the pins, about 180 ps reach the pin,
which would also fit the old check.

The worst paths are now the 12-bit credit sums of the outputs (``sent_q`` +44.9 ps, ``avail_q``
+38 to +112 ps across runs). They are ripple adders of ten full adders, each followed by a
buffer, and they move by 30 ps from one placement to the next. They are the first to shorten if
the clock tree takes more than the margin.

The quick global route has no overflow after five extra rounds (743 tracks short after the first
pass), with 17.9% of all tracks used (M4 31.3%). The tightest gcell is at 122% of what detailed
routing fills easily, at (462.8, 135.7) um, and 4.6% of the die is above 100% (8% before). The
middle cut carries 52.4% of its tracks (46% before) and the cut under the notch 43.8% (39%).

Checks
------

- Lint of ``tarn_ctr`` with all warnings is clean.
- Equivalence of the synthesized top against the RTL: equivalent, for the second run's netlist
  and for the final one.
- Top-level bench, all eleven runs, with the input side frozen as it was before the change: the
  output and register-file changes alone give the same pass and fail list, the same messages
  and the same figures. With the reset change as well, no new message appears. ``ppm`` passes
  and three ``cs_up_req`` messages of ``reset_core`` are gone, because the partitions start three
  cycles later. Those messages come from the uplink permits, and the other runs fail as before.
- Not run: the clock tree, routing, the fast corner at the top and the shift-mode constraints.
