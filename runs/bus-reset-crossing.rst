Bus slave and register crossing under resets
============================================

The AHB slave in ``hclk`` passes each register access to the register file in ``core_clk`` with a
request toggle (``u_ahb_slave.req_q``), three held fields (``bus_write``, ``bus_addr``,
``bus_wdata``, 43 flip-flops) and an acknowledge toggle (``u_regs.ack_q``) with its read data. We
reviewed every path from ``hresetn`` and ``core_rst_n`` into the data and state flip-flops of this
crossing, and ran the top testbench's ``reset_core`` and ``reset_hclk`` runs with short core
resets and with resets placed on the edges of a transfer.

Cause
-----

A short core reset repeated the last register access. The register file cleared ``ack_q`` to 0,
while the slave returned ``req_q`` to the synchronized acknowledge only while it saw the core in
reset, and that view ended on the second ``hclk`` edge after the pin rose whatever the
acknowledge showed by then. With the toggle at 1 the core found the old request different from
its cleared acknowledge and served the held fields again, so ``PORT_CFG`` of port 1 read 001
after the reset.

The resets also reached the slave's data path. ``send`` included the bus reset and enabled both
``req_q`` and the 43 field flip-flops, which no reset clears afterwards, so ``hresetn`` falling
in the setup window of the sending edge could toggle the request with fields of the previous
access. ``core_up`` came straight from the clear pins of the hclk reset synchronizer and chose
between ERROR and completion in state WAIT, so ``core_rst_n`` falling in the setup window of an
``hclk`` edge could leave ``state_q[0]`` and ``ahb_hresp`` apart, a read ending OKAY with stale data.

Fix
---

- ``send`` no longer includes the bus reset. On the edge where ``hresetn`` falls the toggle and
  the fields load together, and the cut access completes in the core.
- The hclk view of the core reset passes through two more ``hclk`` flops (``u_core_up_sync``)
  behind its reset synchronizer, so the slave sees a clocked level. It falls within three edges
  of the pin, lasts at least one edge for any pulse, and ends on the fourth edge after the pin
  rises (the second before).
- In reset the register file clears ``ack_q`` and ``armed_q``, and it takes no request until the
  synchronized request equals the acknowledge. The slave still returns ``req_q`` to the
  acknowledge while it sees the core in reset, so a request left over from before the reset is
  dropped instead of served again.
- The acknowledge carries ``okay_q``, set when the core served the access and cleared only on the
  reset edge that clears a set acknowledge. A transfer whose request the reset dropped ends with
  ERROR. ``bus_rdata`` lost its reset, so it never changes while the slave samples it.

Paths from the resets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Path
     - Before
     - After
   * - ``hresetn`` to ``req_q`` and the fields
     - through ``send``, resolving apart in the setup window
     - none, ``send`` is ``core_up``, state ISSUE and no request pending
   * - ``hresetn`` to ``state_q``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - synchronous reset, held at least two edges
     - unchanged, every value that one edge can leave is legal and the next edge clears it
   * - ``core_rst_n`` to ``state_q`` and ``ahb_hresp``
     - ``core_up`` from clear pins, in the state machine and in ``refuse``
     - ``core_up`` from ``u_core_up_sync.sync_q``, clocked by ``hclk``
   * - ``core_rst_n`` to ``req_q``
     - through ``core_up`` (follow the acknowledge)
     - through the clocked ``core_up``
   * - ``core_rst_n`` to ``ack_q``
     - cleared, the old request then served again
     - cleared, the same value on the normal path whenever ``busy_q`` is set, no request taken
       until the toggles agree
   * - ``core_rst_n`` to ``okay_q``
     - none
     - changes only with ``ack_q``, so the slave never samples it while it moves
   * - ``core_rst_n`` to ``bus_rdata``
     - cleared, could change while the slave sampled it
     - none
   * - ``core_rst_n`` to the configuration registers
     - synchronous reset
     - unchanged, a write on the first reset edge is cleared on the next

Results
-------

Both runs were simulated with the project's four-state simulator, on the frozen RTL (8432428) and
on the mend, with the same testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Frozen RTL
     - Mend
   * - 20 core resets of 0.5 to 11 ns, 0 to 60 cycles after a write, every register read back
     - 10 left registers written
     - all at reset values
   * - 11 core resets from before the address phase to 1.8 ns after the request left
     - all ERROR, one write of 1.0 ns reset took effect
     - all ERROR, no write took effect
   * - 3 bus resets in the cycle where the request leaves
     - write dropped
     - write served whole
   * - ``reset_core`` / ``reset_hclk``
     - BENCH FAIL (11 errors) / BENCH PASS
     - BENCH PASS / BENCH PASS

In Verilator, as sign-off runs the bench, ``reset_core`` takes 5.1 s and ``reset_hclk`` 1.6 s, and
the eleven runs 25.6 s together. Sign-off's design and bench checks passed (55 of 55 items).

Lines from the frozen RTL::

  2954.8 ns ERROR reset_core: PORT_CFG 1 after a core reset of 0.5 ns 0 cycles after a write reads 00000001, expected 00000000
  16202.8 ns ERROR reset_core: PORT_CFG 3 after a core reset of 1.0 ns 12.5 ns after the write was posted reads 00000005, expected 00000000
  BENCH FAIL reset_core: 11 errors

The cases reach the slave's core reset in ISSUE and in WAIT and its send on the edge where
``hresetn`` falls.

Not checked
-----------

- A zero-delay simulation cannot show a setup-window race, so the fix of the second cause rests
  on the review above and not on a failing case.
- The ERROR that ``okay_q`` gives (request dropped by the reset, acknowledge changed by it) was
  not reached, because the clocked ``core_up`` ended each of these transfers first.
- The crossings check of sign-off, run on the repaired layout (``--only crossings``), found the
  ``okay_q`` crossing under the read-data entry. It found no crossing between the hclk reset
  synchronizer and ``u_core_up_sync``, both in ``hclk``, so that stage has no entry of its own and
  is named in the core reset's reason.
- A transfer whose address phase comes before the slave sees a short core reset can reach the
  core after the reset has ended and take effect there, with either response.
