Partition mutants
=================

Sign-off's mutants check of the partition left two survivors, both in the FC generator
(``tarn_fc_gen``). We looked for a legal use of the ports that shows either of them and found
none, so both stay as open items, argued equivalent and not proved.

.. list-table:: ``signoff run signoff/tarn_port.toml --only mutants -j 4``
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Survivors
     - Time
   * - commit 4bd63af
     - 28 of 30 (93.3 %)
     - 20 of 20, 1 proved equivalent
     - 19, 22
     - 142 s
   * - commit d161846
     - 28 of 30 (93.3 %)
     - 20 of 20, 1 proved equivalent
     - 19, 22
     - 109 s

The draw did not move, since no RTL changed. At commit 4bd63af reset_rx was the run that failed
first for 37 of the 48 caught mutants. With its four resets it is slower, and at d161846 reset_tx
took its place. At ef1a2a0, where reset_tx has its short resets too, egress fails first for 30
and reset_core for 15 (the mutants check inside the run below).

Survivor 19
-----------

``rtl/tarn_fc_gen.sv:90``: the condition that clears ``force_q[v]`` is inverted, so the forced
refresh that ``cfg_enable`` rising sets is cleared in the next cycle, before the first block is
chosen. The generator then relies on its refresh age alone. The age of a VL counts the cycles
since its last FC block was taken and stops at 255, and a VL whose age is 255 is due.

No FC block is taken while ``cfg_enable`` is low, because the pending block is cleared with it.
The last block before a disable is taken at most in the first cycle that sees ``cfg_enable`` low,
and the first block after the rise is chosen three cycles after it. The age has therefore
reached 255 by then whenever the port stayed disabled for 254 cycles or more, and the
specification asks for 256. A core reset sets every age to 255. In both cases every operational
VL is due at the rise, with the mutant as without it.

The reset_core run now disables the port for exactly 256 cycles, just after both VLs have sent
their forced FC blocks and with their FCCL unchanged, so that only the forced refresh or the age
can send them again. We ran it with copies of ``tarn_fc_gen`` in the build folder, each with one
mutant written in by hand, and the bench built against them (not kept):

.. list-table::
   :header-rows: 1

   * - Design
     - Disable
     - reset_core
   * - as committed
     - 256 cycles
     - pass
   * - survivor 19
     - 256 cycles
     - pass
   * - as committed
     - 100 cycles, outside the specification
     - pass
   * - survivor 19
     - 100 cycles, outside the specification
     - ``ERROR reset_core: first FCCL of VL0, enabled again after 256 cycles is -1, expected 27``
       and ``first FC block for VL0 153.2 ns after cfg_enable rose``

(The message of the last row still names 256 cycles, since only the wait was changed.) The
mutant shows when the disable is short of the rule, and the run sits at the rule, so no better
legal test exists. All nine runs also pass with the mutant.

Survivor 22
-----------

``rtl/tarn_fc_gen.sv:97``: the core reset no longer sets the age to 255, so it keeps its count
through the reset. The age is read only through the VL's due flag. After a core reset the
generator sends nothing until ``cfg_enable`` rises, and the rise forces a block for every
operational VL, which stays forced until that VL's block is taken. Taking it sets the age to 0.
Before that the age cannot decide anything, so the mutant changes no output in any sequence that
begins with a core reset. All nine runs pass with it, reset_core included, where the port is
enabled in the first cycle after a core reset.

Wording for the open items
--------------------------

We propose this text for the README's item on the partition's survivors:

    In the partition's testbench two mutants of the FC generator survive, and no legal use of
    the ports shows either (argued from the RTL, not proved). With the forced refresh cleared one
    cycle after ``cfg_enable`` rises, every operational VL is still due, because no FC block is
    taken while the port is disabled and its refresh age reaches 255 after 254 cycles, fewer than
    the 256 that the specification asks, while a core reset sets it to 255. The reset_core run
    disables the port for exactly 256 cycles just after its FC blocks went out, and the mutant
    survives it; with 100 cycles, outside the specification, the same run catches it. With the
    age counter's reset dropped, the counter is never read before a VL's first FC block after
    the reset clears it, because the generator is silent until ``cfg_enable`` rises and the rise
    forces a block for every operational VL.

Function checks and CI cost
---------------------------

The checks that CI runs on the partition, ``signoff run signoff/tarn_port.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so-bench``, at commit ef1a2a0::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 189 s
    figures: bench_port_ingress_cycles=11.9 bench_port_egress_cycles=13.6 bench_port_gbps=100.4 bench_eb_overflows=0 bench_corrupted_packets=117 bench_corrupted_end_bad=117 bench_lane_skew_blocks=2
    SIGNOFF PARTIAL tarn_port (not signed off): 4 passed; not applicable: lock; not run: ...

The same command on an export of commit 4bd63af, run just after it on the same machine:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 4bd63af
     - Commit ef1a2a0
   * - whole command, wall time
     - 2 min 54 s
     - 3 min 13 s
   * - mutants check
     - 172 s
     - 189 s
   * - simulation of the nine runs (``rtl_simulation_s``)
     - 2.29 s
     - 2.88 s
   * - lines, branches covered
     - 100 %, 99.68 %
     - 100 %, 99.68 %
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The machine carried a load of about 20 on its 15 cores from other work during both, so the wall
times are only a guide. The lock check, left out of the excerpt, judged nothing in that checkout;
it passed in the whole runs of the partition.

The figures of the bench check were recorded in ``runs/signoff.csv`` with ``signoff run
signoff/tarn_port.toml --only bench -j 4 --record``, because the skew moved from 1.96 to 2.00,
beyond the record check's 2 %, and the three new figures had no row.
