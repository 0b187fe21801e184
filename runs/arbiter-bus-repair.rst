Repair of the output select, early grants and the bus write under a core reset
==============================================================================

The output arbiter and register crossing repairs of commit 1951580 left three faults, all in the
top: an output could stop for good after a one-word packet, an early grant to another input held
that input's reader idle for the rest of the packet being read, and a bus write caught by a short
core reset could end with ERROR yet take effect. They were mended together and the top was laid
out again from one commit. Each fault has a case in the top testbench that fails on the RTL of
commit 1951580 and passes after the mend: phases 4 and 5 of the ``arbiter`` run and new writes
in the ``reset_core`` run. The failing lines come from the testbench of commit 7915ecf built with
the RTL of commit 1951580 put back in a scratch tree, the figures after the mend from the same
testbench on the RTL of commit 4a018ae, seed 1 unless named.

The two arbiter cases were first written as runs of their own, ``oneword`` and ``vl15_idle``
(commit 97d505d). The sign-off command's bench takes twelve runs at most and runs the
list in the design file, which still stopped at the ``arbiter`` run, so its bench and mutants
checks never ran them: its mutants check of commit b9ffc9c left survivor 21 (the result clock gate
of input 7's descriptor row 27 enabled inverted) besides the two argued before. Commit 7915ecf
moved both cases into the ``arbiter`` run as its phases 4 (VL15) and 5 (one-word), after its own
phases and with its port settings, so the sign-off bench runs them. A scratch copy of the RTL with
that mutant fails phase 5 (``12429.0 ns ERROR arbiter: port 3 sent an unexpected packet``): a row
whose result clock runs while it should hold takes later lookups' results, and the packet behind a
waiting head leaves for the wrong port.

Output select after a one-word packet
-------------------------------------

The select moved to the next packet's input when the current packet's last word was taken
(``xb_take_last``), and the packet records made the next packet current a cycle later. A one-word
next packet is taken whole in that cycle, and the select read it as the end of the current packet
with another one waiting, so it stayed open on the old input. A grant made later never moved it,
the granted inputs held their grants, and every output that granted them stopped as well.

The select now keeps its own record. A packet granted while the selected one still has words to
come waits in ``wait_q`` and is selected at that packet's last take, and the packet records no
longer steer the select.

Phase 5 of the ``arbiter`` run keeps HOQ_LIMIT 0 and partners of 1,500 blocks, which now free them
within 1 to 3 ns. Every input sends 300 packets of 2 to 10 words to random outputs at 90 % of line
rate, and 40 % of the packets are cut short on the wire, so many are one word long.

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - commit 1951580
     - ``18834.0 ns ERROR arbiter: 193 packets still wait for their outputs, the group stopped``,
       538 packets forwarded in the phase
   * - commit 4a018ae
     - pass, 2,404 packets forwarded in the phase (2,399, 2,394 and 2,396 with seeds 2 to 4)

Early grants that hold an input idle
------------------------------------

The crossbar lets only the selected input read towards an output, and the output granted any
winning input its next packet while the current one was read. An input granted at an output still
reading another input's 66-word packet read nothing else until the select reached it, so its
packets for other outputs waited.

The input being read may still be granted its next packet at any time. Any other input is granted
only once the selected packet has at most 8 words left by its length in blocks, counted down from
four words a block with a per-word take from the crossbar (``xb_take``). Until then the output
grants nothing and the refused input serves its other classes.

This mend alone (commit 294ad6a) passed over VL15 requests. A refused VL15 head gives its data
classes a turn, so its request was often absent when the window opened, and the input being read
had been granted its next packet long before. Commit 235fedb adds a claim: a VL15 request that
wins while the output cannot grant it claims the output, and only the claimant's requests take
part until it is granted, or until it has been absent for 63 cycles in which it could have been
granted.

Phase 4 of the ``arbiter`` run keeps HOQ_LIMIT 0, partners of 1,500 blocks freeing them within 5
to 20 ns, and the run's ports: one VL on inputs 1 and 3 and on output 3, two on output 7. Input 1
streams 66-word VL0 packets to output 7. Input 3 sends 150 packets 5 to 40 cycles apart, one in
four a VL15 packet of 5 to 19 words for output 7 and the rest VL0 packets of 2 to 20 words for
output 3, which nothing else uses. The phase bounds the START-to-START latency of input 3's data
packets by 90 ns (39.8 ns uncontended, 11.2 ns for the window and the change of input, 25.6 ns for
a 19-word VL15 packet read ahead, 13.4 ns margin) and of its VL15 packets by 250 ns, and checks that
the data packets leave at the rate they came. VL15 packets of one input leave in order, so a VL15
packet that came while the one ahead of it still waited is timed from that packet's START at
output 7, when it became the head. Timed from its own START, such a packet took 290.6 ns at seed
2: it came 18 ns after the one ahead, and after that one had left it waited 84.5 ns more, for one
66-word packet that input 1 won in the window before its own request was made.

.. list-table::
   :header-rows: 1

   * - RTL
     - Data packets, worst latency
     - VL15 packets, worst latency
     - Outcome
   * - commit 1951580
     - 418.6 ns
     - 216.3 ns, 36 of 42 left
     - ``11826.0 ns ERROR arbiter: input 3's data packet 1317 to output 3 took 418.6 ns START to
       START, over 90.0``
   * - commit 294ad6a
     - 67.8 ns
     - 3,911.7 ns, 12 of 45 left
     - ``11666.0 ns ERROR arbiter: input 3's VL15 packet 1295 to output 7 took 3911.7 ns START to
       START, over 250.0 (12 of 45 VL15 packets left)``
   * - commit 4a018ae
     - 57.6 ns
     - 211.2 ns, 34 of 38 left
     - pass (seeds 2 to 4: 70.4, 65.3 and 70.4 ns; 216.3, 216.3 and 213.8 ns)

The data-rate check alone does not tell the RTL apart (100.04 % on commit 1951580, 100.00 % now);
the latency bound does. VL15 packets that do not leave were dropped at ingress with input 3's VL15
area full, which the phase allows.

The ``arbiter`` run's own phases keep their rate with 2-word packets, since a 2-word packet is
always within the window: 97.5 % of the slots from 7 inputs and 98.3 % from 4 inputs (99.1 %
before), against the 96 % bar. The ``workload`` run still gives 99.89 Gb/s a port and 21 cycles
of cut-through.

Bus write caught by a core reset
--------------------------------

The bus slave sees the core reset two ``hclk`` edges after the synchronizer, so a write whose
address phase was on the bus when ``core_rst_n`` fell could still send its request into a core that
had left a short reset and armed. The core performed it, the slave then saw the reset and answered
ERROR without waiting for the acknowledge, and its toggle, following the old acknowledge while the
core looked down, crossed twice more.

After its reset the register file now takes no request until it has seen the slave's view of the
core (``core_up``) fall and rise again, through a ``core_clk`` synchronizer and two more flip-flops.
While that view is low the slave ends its transfer with ERROR and returns its toggle to the cleared
acknowledge, so a request sent before it saw the reset is dropped, and the toggle has settled when
the core arms. The top's crossing list names the new synchronizer.

The ``reset_core`` run gained 70 writes, half to HOQ_LIMIT and half to SL2VL registers, whose
address phase is taken on the first ``hclk`` edge after ``core_rst_n`` falls, with pulses of 0.69 to
6.0 ns that fall 0.05 to 3.6 ns before that edge. After each, a read checks that the response
agrees with the value: ERROR and the reset value, or OKAY and the written value. The bench sees
only the pins, so it does not count how often the core performs a write. A trace of the RTL of
commit 1951580 showed each failing write performed two or three times, and one of the mended RTL
showed none performed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - commit 1951580
     - 26 of 70 writes fail, all with the fall 0.05 to 0.7 ns before the edge, e.g. ``write of
       00007750 to 004 with core_rst_n low for 0.69 ns from 0.70 ns before the address phase was
       taken ended ERROR and reads 00007750``
   * - mended RTL
     - pass, 70 writes ended ERROR with the reset value

Every case of this phase ends with ERROR, so the check that an OKAY comes with the written value
is in the run but not reached by it.

Whole bench
-----------

``tests/run_ctr_bench.sh`` on commit 7915ecf (RTL of commit 4a018ae) passed all 12 runs (44.4 s
together, on a loaded machine), and its ``arbiter`` run passed with seeds 2 to 4. The four-state
simulator passed the ``arbiter`` run with seed 1 as well (``tools/ctr_bench_sim.sh arbiter``; 73.0
ns and 211.2 ns worst in phase 4, whose random draws differ there).

Layout
------

The partition did not change, so its layout is that of the last sign-off. The top was laid out
again from synthesis in runs 1 to 3 (about 20 minutes each on 8 threads); run 4 redid the ECO
stage and the stages after it on run 3's routed database (about 10 minutes):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Outcome
   * - 1
     - commit 294ad6a (select, window, register file)
     - final
     - setup +27.9 ps, hold +6.3 ps; not kept, since the ``vl15_idle`` run of commit 97d505d then failed
   * - 2
     - commit 235fedb (VL15 claim)
     - route gate
     - setup -99.4 ps at SS on the global routes, ``u_input_6.u_sched.act_blocks[1]`` to
       ``u_output_0.claim_src_q[0]``; the claim's start, its idle count and the permit decision
       (through the claim mask in every request) ended the slowest 40 paths
   * - 3
     - commit 4a018ae (claim taken off the decision path)
     - final
     - setup +11.3 ps, hold +5.3 ps, no router violation; failed sign-off's static drop on VSS
   * - 4
     - commit 833c636 (run 3 with the ECO stage's move of clock buffers off the rail stubs)
     - final
     - setup +19.5 ps, hold +5.3 ps, no router violation; the layout of the sign-off run

Run 3's claim starts a cycle after the refusal from a registered copy of the refused winner,
counts the claimant's presence from the last cycle's requests, and keeps its mask in the register
that held the port enable, so the requests meet no more logic than in run 1. The bench figures did
not change. Synthesis gave 107,607 standard cells (105,401 before the repair). After the tree stage the
setup slack was +0.5 ps and the mean register arrival 506.4 ps at SS (549.0 ps in run 1).

The ECO stage read shift-mode hold flat at -64.3 ps at FF (``u_port_0/tx_rst_n``) and -100.0 ps
at SS (``u_port_1/tx_rst_n``), and padded 259 partition pins with 288 delay cells: 200
``eg_data``, 32 chain inputs, 8 receive and 8 transmit resets and 11 others. The padded pins keep at
least 84.5 ps of functional setup at SS (``u_port_2/scan_in[2]``).

The machine's build folder was lost after run 3, so ``make -j3 THREADS=8 final-port views-port
final-top`` rebuilt both levels from nothing at commit b9ffc9c (RTL and flow as in run 3, about 35
minutes). It repeated run 3: 107,607 standard cells from synthesis, setup +11.4 ps and hold +5.3 ps
after routing, and the same 288 delay cells at the same 259 pins. The sign-off run of that build at
commit 7915ecf was stopped when its ir check had failed (next section).

Static drop at the rail stubs between memories
----------------------------------------------

Sign-off's ir check of that layout read 2.66 % on VSS, against a limit of 2 %
(``fail drop/VSS: 2.6629 % (at most 2), 18.6 mV at memory_clock_u_input_1.u_ram.u_ram_0``); the
layout of commit afde5c3 had read 1.80 %. The worst points all lay on one rail, at y = 163.62 um,
in the 8 um gap between u_input_1's memories 0 and 1, with 12.3 and 11.4 mV on the same rail in
two other gaps. The rows in a gap are stubs between the memories' halos, and the grid reaches
their M1 and M2 rails only through the one pair of core M5 straps that crosses the gap (here at x
= 94.28 um); the memories' own straps end at their edges. That memory's clock buffer and a
BUFx16f clock leaf, each about 29 uW on the workload, sat 4.5 um from the strap at the rail's end.
The rail dropped 8.4 mV at the strap and 18.6 mV at the buffers, while the rails above and below
it, fed by the same strap, stayed near 6 mV.

The ECO stage (``flow/tarn_ctr/eco_rails.tcl``) now moves each clock-tree and memory-clock buffer
in a gap that stands more than 1.5 um from the gap's straps along its row to them, legalizes it
with the delay cells and routes its nets again: 298 buffers in the 31 gaps, 3.0 um on average
and 5.0 um at most, with up to 2.9 um of legalization. That took one scan-in hold end at FF from
+5.3 to +0.6 ps (``u_output_7.eg_data[116]``), so the stage then repairs hold ends under the
5 ps margin on extracted wires as the route stage does: 8 hold buffers in one round. After the
stage, setup is +19.5 ps at SS (+11.3 ps before) and hold +5.3 ps at FF, with no router
violation.

Sign-off's own drop script, run again with openroad on the new layout with the per-instance
power of the failed run (the 8 new buffers without power), gave 1.39 % on VSS and 1.57 % on VDD;
on the old layout the same script gave the 2.66 % of the failed check. The sign-off figures of
the new layout are in the run record Top sign-off. ``make cell-table`` on it gives 28,165 um2 of
the top's own cells and 62.0 % utilization at the end of the flow.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` at commit 833c636 gave SIGNOFF PASS for
``tarn_port`` (27 checks) and ``tarn_ctr`` (29 checks, 3 hours 25 minutes), with setup +32.4 ps
and hold +4.9 ps at the top, a drop of 1.57 % on VDD and 1.39 % on VSS, and every own check passed
(run record Top sign-off, section Layout of commit 833c636).
