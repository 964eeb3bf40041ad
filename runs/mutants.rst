Mutant runs
===========

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in control logic
and runs the ten testbench runs on each.

First run (commit 39bac57)
--------------------------

23 of 30 were caught over all modules, against the bar of 26, and 15 of 20 in control
logic, against 14. Survivor 7 was a clock gate's test pin stuck at 0, which shows only
when ``scan_en`` rises. The configuration did not yet declare the scan ports and
``scan_en`` as inserted test logic, so the tool could not set it aside.

Fix and second run (commit 924eeec)
-----------------------------------

An ``[[inserted]]`` entry now holds ``scan_en`` at 0 for the functional comparisons and
lists the scan ports. The tool set aside mutants 4 and 7 (an input-queue load whose
data equals the capture register's, and the test pin) and drew two more.

===============================  =========  ==========
Figure                           First run  Second run
===============================  =========  ==========
Caught, all modules (bar 26)     23 of 30   25 of 30
Caught, control logic (bar 14)   15 of 20   15 of 20
===============================  =========  ==========

The five survivors over all modules were each examined against the RTL, and one was
built and run by hand (18, with a counter of drain reads at zero credits added to a
scratch copy): the drain then never read at zero credits and every run passed.

=========  =================================================================================
Survivor   Why no port shows it
=========  =================================================================================
12         The slot-busy term of IDLE is masked by the buffer-busy term, which is high
           whenever a slot holds a well.
16         A table capture flag that a core reset leaves set reloads the capture register
           once after the reset. The register is read only after a new table read.
18         The drain waits for its credit before the odd read of a beat instead of the even
           one. The FIFO never overflows, and beats only leave a few cycles later.
20         The cfg reset is released one ``cfg_clk`` cycle early. The port then waits for
           the acknowledge to read low for 8 cycles, so requests are still performed.
23         The request synchronizer's second stage keeps its value through a core reset,
           so a request cut by the reset is performed a cycle earlier. The specification
           allows it to be performed twice.
=========  =================================================================================

The bar over all modules stayed open after the second run.

Third run (RTL of commit c7cd027, testbench with the new checks)
----------------------------------------------------------------

The RTL change of commit c7cd027 moved part of the draw, which then had seven survivors
over all modules: 12, 16, 18, 20, 23, 26 and 31. The interface specification now states
three rules that the RTL already met (the output path holds four beats, a request after
a cfg reset is acknowledged no sooner than its 20th cycle, and a core reset that begins
after the cycle following ``reg_ack`` never performs the request again), and the
testbench checks them:

=========  ===================================================  ==================
Survivor   New check                                            Run that fails
=========  ===================================================  ==================
18         ``m_axis_tvalid`` stays high through four beats      random_backpressure
           once a beat has waited 32 cycles
20         first acknowledge after a cfg reset no sooner than   cfg_reset
           the 20th ``cfg_clk`` cycle (the RTL gives exactly
           20, the mutant 19)
23         core-reset pulses of 2 ns between two edges in test  core_reset
           mode, just after an acknowledged write; the mutant
           performs the write again
=========  ===================================================  ==================

Mutant 23 does not show in functional mode, because the reset synchronizer holds the
internal reset over two edges and that clears the stage anyway, so the new trials raise
``test_mode``. Six functional-mode resets timed from the acknowledge were added as well.
They pass and catch nothing.

===============================  ==========  ==========
Figure                           Second run  Third run
===============================  ==========  ==========
Caught, all modules (bar 26)     25 of 30    26 of 30
Caught, control logic (bar 14)   15 of 20    16 of 20
===============================  ==========  ==========

Survivors of the third run:

=========  =================================================================================
Survivor   Why no test catches it
=========  =================================================================================
12         The slot-busy term of IDLE is masked by the buffer-busy term, which is high
           whenever a slot holds a well.
16         The extra capture after a core reset is overwritten by a new table read before
           anything uses it.
26, 31     ``acs_lane.sv`` line 27, lane 2: each mutated comparison sits in one of the 16
           copies of ``penalty_index(...) == index`` and only swaps the result between two
           values that the copy does not compare against, so no output changes. The
           tool's proof did not finish in its time, so they count as survivors.
=========  =================================================================================

The bench runs take about 18.8 s together (limit 40 s), and coverage is 99.2% of lines
and 98.8% of branches.

Survivors of the third run examined (RTL of commit 65d053d)
-----------------------------------------------------------

The mutant check was run again on the RTL of commit 65d053d, whose changes are assertions
and a parameter check, and drew the same 30 and 20 mutants with the same verdicts:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 661 s
   note: survivor 12 (all): rtl/decoder_core.sv:348: decoder_core.sequencer.slot_busy[0] stuck at 0 in '|slot_busy', in the logic of config_regs.decoder_busy (Yosys's $reduce_or, pin A, bit 0 of 2)
   note: survivor 16 (all): rtl/sram_256x64.sv:38: decoder_core.tables.emission_table[0].sram.read_pending is never reset
   note: survivor 26 (all): rtl/acs_lane.sv:27: bit 1 of 'length + 1' inverted in 'predecessor == ((length + 1) & 7)', in the logic of decoder_core.lane_pair[2].acs_unit.penalty (Yosys's $eq, pin B, bit 1 of 3)
   note: survivor 31 (all): rtl/acs_lane.sv:27: bit 2 of a constant inverted in 'predecessor == ((length + 1) & 7)', in the logic of decoder_core.lane_pair[2].acs_unit.penalty (Yosys's $eq, pin A, bit 2 of 3)

Each of the four survivors over all modules was traced through the mutated netlist that the
tool writes. None of them can change a port in any cycle, so no testbench check was added
and the bench is unchanged.

Mutant 12 removes ``slot_busy[0]`` from ``decoder_busy``, which feeds only the IDLE flag.
IDLE is set when no buffer is waiting, decoding or draining, no traceback job is left, the
output path is empty and ``decoder_busy`` is low. Slot 0's busy flag is set on the same
edge as the buffer that it takes moves from WAITING to DECODING, and it is cleared at the
end of the turn of the well's last flow. The buffer leaves DECODING only when the call of
that last flow is written, and that call comes from the final traceback job, which starts
after the flow's result. So ``buffers_busy`` is high in every cycle in which
``slot_busy[0]`` is, the removed term is always masked, and STATUS.IDLE and the refusal of
table and parameter accesses cannot change. A copy of the RTL with a monitor on this rule
was run through all ten runs. It saw no cycle with a busy slot and no busy buffer, and a
buffer left DECODING at least 21 cycles after its slot was freed (in the 4-flow wells). The
tool's proof found no difference within 8 cycles of a start from all zeros but could not
prove the rule, so the mutant counts as a survivor.

Mutant 16 removes the reset of ``read_pending``, the enable of the capture register of
emission table 0. In functional mode the core reset passes through its reset synchronizer
and lasts at least two ``core_clk`` edges. The pin enable is held low meanwhile, so the
first of those edges clears ``read_pending`` and the mutant behaves exactly as the RTL. In
test mode the reset comes from its pin. A pulse that falls between the edge on which
table 0 performs a read and the edge that would capture the word leaves ``read_pending``
high, and the first edge after the pulse then loads the capture register with the
macro's output instead of leaving it at zero. That word is never used. The emission lanes
take table data only with ``e1_valid``, and the configuration registers only at the
capture stage of a table read. Both are cleared by the same reset and are raised again
only by a new issue or a new table read, whose own capture comes first. A scratch run of
22 test-mode pulses placed between edges, during decoding and during table 0 reads through
the register port, left ``read_pending`` high at 5 of them. It passed on the RTL and on
the mutant.

Mutants 26 and 31 each change one of the 128 unrolled copies of ``penalty_index(predecessor,
length, phase) == index`` in lane 2. In that lane the function returns 10 when the
predecessor equals the length, 14 when it equals the length plus one, and the predecessor
otherwise. Each mutant changes only the second comparison, so it can only swap the result
between 14 and the predecessor, and in both copies neither value is the index compared:

=========  ======================  ==================================  ====================
Mutant     Copy (predecessor,      Second comparison true at length    Copy true at length
           index)                  (RTL, mutant)                       (RTL and mutant)
=========  ======================  ==================================  ====================
26         6, 10                   5, 3                                6
31         4, 12                   3, 7                                never
=========  ======================  ==================================  ====================

Both copies were evaluated at all eight lengths and are equal to the RTL's, so these two
are equivalent mutants. The tool's proof covers the whole block and returned no answer
(its logs are empty), so they count as survivors.

===============================  =========  ================================
Figure                           Third run  Run on the RTL of commit 65d053d
===============================  =========  ================================
Caught, all modules (bar 26)     26 of 30   26 of 30
Caught, control logic (bar 14)   16 of 20   16 of 20
===============================  =========  ================================

The four survivors in control logic (94, 99, 100 and 110, in the traceback engine of ring 1
and the load of emission table 1) were not examined here.

Runs of signoff 1.6d (final-4 and release-1, commit b73caf3)
------------------------------------------------------------

The installed ``signoff`` 1.6d draws and sorts the mutants differently. On the RTL and
bench of commit b73caf3 it caught 27 of 30 over all modules (5 more proved equivalent,
2 set aside) and 16 of 20 in control logic (3 more proved equivalent, 2 set aside), in
both runs.

=========  ============================================================================
Survivor   Change
=========  ============================================================================
12         ``slot_busy[0]`` stuck at 0 in ``|slot_busy`` of ``config_regs.decoder_busy``,
           the survivor 12 of the table above
16         ``read_pending`` of emission table 0's SRAM wrapper never reset
36         bit 5 of the constant ``8'hff`` inverted in the first-bits select of
           ``metric_store`` ``read_metrics``
94         ``phase`` of traceback engine 1 never reset
100        ``issue_valid`` stuck at 1 in the load of emission table 1
110        ``call_valid`` stuck at 1 in ``call_valid && !call_ready`` of traceback engine 1
114        ``core_reset_n & (armed | ~acknowledge_sync)`` inverted in ``reg_port_cfg``
           ``armed``
=========  ============================================================================

Survivors 36, 94, 100, 110 and 114 have not yet been examined, and none has a new test.

Survivors of signoff 1.6d examined (RTL of release 1.1)
-------------------------------------------------------

``signoff run signoff/basecaller.toml --only design,bench,coverage,mutants`` was run on the
RTL of release 1.1 with the testbench that carries the two new checks below. The draw is
the same 30 and 20 mutants, and every verdict other than those of 94 and 114 is unchanged.

=========  ======================================================  ====================
Survivor   New check                                               Runs that fail
=========  ======================================================  ====================
94         four core resets timed from the last beat of a pair     core_reset
           of 128-flow wells, so that each falls in a traceback
           job of one slot or both, each followed by a STATUS
           read raised as the reset ends, which must read IDLE
114        a request raised from the sixth cycle after the last    all ten, registers
           ``reg_ack`` is acknowledged in its 8th cycle, checked   first
           on every such access and on 16 reads in ``registers``
           raised 6 to 21 cycles after the last acknowledge
=========  ======================================================  ====================

Mutant 94 leaves the step sequence of traceback engine 1 running through a core reset. A
job cut by the reset keeps cycling through its read phases while everything around it is
held, and after the reset the engine runs a job of 127 reads from cleared registers, so
STATUS.IDLE stays 0 for about 500 cycles. Three of the four resets fall in a job of engine
1, and the mutant fails at each of them:

.. code-block:: text

   BENCH FAIL cycle 47860: STATUS 00000000 reg_err 0 after a core reset 1500 cycles after the last beat, expected 00000001
   BENCH FAIL cycle 49815: STATUS 00000000 reg_err 0 after a core reset 1650 cycles after the last beat, expected 00000001
   BENCH FAIL cycle 54575: STATUS 00000000 reg_err 0 after a core reset 2150 cycles after the last beat, expected 00000001

Mutant 114 inverts the rule that arms the acknowledge on the ``cfg_clk`` side. While the
synchronized acknowledge is low the flag reads 0, and it rises only in the first cycle in
which the acknowledge reads high, so ``reg_ack`` comes one cycle late. The interface
specification (Register port, Handshake) allows the 9th and 10th cycle only for a
synchronizer that resolves late, which a simulation never does, so the check holds the
request to the 8th cycle while both clocks run at their nominal periods:

.. code-block:: text

   BENCH FAIL cycle 21163: read of 002 raised 6 cfg_clk cycles after the last reg_ack acknowledged in cycle 9, not 8

The RTL gives exactly 8 on every such access of the ten runs (67 of them in ``registers``).

===============================  ==============  ========================================
Figure                           Release 1.1     Release 1.1 RTL, new checks
===============================  ==============  ========================================
Caught, all modules (bar 26)     27 of 30        27 of 30
Caught, control logic (bar 14)   16 of 20        18 of 20
Lines and branches covered       99.2%, 98.8%    99.2%, 98.8%
Bench runs, sum of run times     11.5 s          12.1 s (``core_reset`` from 0.7 to 1.0 s)
===============================  ==============  ========================================

Survivors of this run
~~~~~~~~~~~~~~~~~~~~~

=========  ===============================================================================
Survivor   Status
=========  ===============================================================================
12         no port shows it (argued above for the third run)
16         no port shows it (argued above for the third run)
36         no port shows it, argued below
100        no port shows it, argued below
110        no port shows it, argued below
=========  ===============================================================================

Mutant 36 changes the initial pattern of one state outside phase class 0 from 65535 to
65503 (bit 5 of the low byte), and only at flow 0. At flow 0 every state in phase classes
0, 1 and 3 has a predecessor in class 0, whose candidate is a penalty of at most 4095, so
its best candidate, pointer and new metric do not change. Its new metric is at most 4095 +
16575 = 20670. A state in class 2 has no predecessor in class 0, so its best candidate
is at least 65503 and its new metric at least 65503 in both designs. The flow 0 records
of pointers and margins can differ, but no job reads the record of flow 0. At flow 1 every
state has at least two predecessors in classes 0, 1 and 3, whose candidates are at most
20670 + 4095 = 24765, and the candidates from class 2 are at least 65503. Best, pointer
and runner-up of every state are therefore the same as the RTL's from flow 1 on. The
minimum, argmin and end margin of flow 0 come from states below 20671 and do not change
either.

Mutant 100 holds the load of emission table 1 high, so its pin registers read the table
in every cycle without a write. A read leaves the macro's contents unchanged. The capture
register then holds, in every cycle, the word that the pins read two cycles before, at the
address that the RTL would also have loaded in a cycle with an issue or a port access. The
emission lanes take the table word only at E1, in the cycle after the capture of their own
issue's read, and the configuration registers take it only in the cycle after the capture
of the port's read. In both cycles the word is the RTL's, and the mutant's next capture
comes one edge later than the use.

Mutant 110 sets ``call_valid`` of engine 1 in the cycle after a cycle in which its
``call_ready`` was low, also when no call was loaded. ``call_ready`` is low only in the
cycle after a call of the engine met a signal read of its buffer and went into the hold,
and a signal read of that buffer comes only once in each 16 cycles, so the extra call is
accepted in its first cycle. It repeats the last call, with the same buffer, flow and data,
so the buffer word is written again with the value that it already holds. The next real
call is loaded on the same edge as in the RTL, and the engine stays busy for one more cycle
only while its buffer is decoding. The repeated call is never the last call of a well,
because a final job writes only after its slot has stopped reading that buffer, so it moves
no buffer out of DECODING.

Assertions of the arguments
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule that these arguments rest on is an assertion in ``tb/invariants.sv``, bound into
the RTL module that holds its signals. The bench files and ``tb/invariants.sv`` were built
together with Verilator as signoff builds the bench, and all ten runs passed on the RTL.
The antecedents held often (in ``workload`` alone 33,287 busy cycles of the decoder, 64
flow 0 results, 32,768 table uses by the lanes and 364 held calls in each engine, and in
``registers`` 270 table reads through the port). Each assertion was then seen to fail on
a broken copy of the RTL:

=========================  ========  =======================================  ==============================
Assertion                  Mutants   Broken copy                              Runs in which it fails
=========================  ========  =======================================  ==============================
``decoder_with_buffer``    12        ``decoder_busy`` tied to 1               all ten
``first_metrics``          36        initial pattern 65535 in class 0 too     all ten
``no_flow_zero_record``    36        a final job reads one record more        all but ``workload``, whose
                                                                              wells are 512 flows long
``port_table_fresh``       16, 100   table capture one cycle late             ``registers``, ``cfg_reset``
``lane_table_fresh``       16, 100   table capture one cycle late             the other eight runs
``held_call_not_last``     110       a call waits for a signal read of any    ``mixed_lengths``,
                                     buffer                                   ``length_sweep``,
                                                                              ``traceback_jobs``,
                                                                              ``random_backpressure``,
                                                                              ``overflow_and_disable``
=========================  ========  =======================================  ==============================

``signoff run --only design,bench`` refuses a ``bind`` in a file that ``design.json``
lists among the bench files. With the checkers at the end of ``tb/basecaller_tb.sv`` its
design check reported:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design: tb/basecaller_tb.sv:1049 bind config_regs, tb/basecaller_tb.sv:1056 bind decoder_core, tb/basecaller_tb.sv:1067 bind traceback_engine

``tb/invariants.sv`` is therefore not listed, and signoff's bench, coverage, gate-level and
mutant runs do not include it. ``scripts/bench_seeds`` compiles it beside the bench files,
so every seeded run checks the assertions: ``make bench-seeds`` at 20 or 40 seeds and
``make bench-seeds-ci`` at two seeds on every landing. ``make verif-selftest`` ties
``decoder_busy`` to 1 in a copy of the RTL and expects ``decoder_with_buffer`` to fail.

Function checks with the seeded testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same checks were run again once these tests joined the power-up sequence and seeds of
``tb/README.rst``, with ``signoff run signoff/basecaller.toml --only function,lock``: lock,
design, bench (14 of 14), coverage, gate-level runs (20 of 20) and mutants passed, with
27 of 30 caught over all modules and 18 of 20 in control logic, the survivors above, and
the throughput figures unchanged (125.1 and 107.12 decisions per 1000 cycles), so
``runs/signoff.csv`` kept its values. ``make bench-seeds`` passed every run at every seed
with the assertions of ``tb/invariants.sv``.

Patched design of release 1.2
-----------------------------

``signoff/basecaller_well_count.toml`` draws the mutants from the patched RTL of release
1.2 and runs the eleven runs of the patched testbench on each. In run final-6 it caught 27
of 30 over all modules (5 proved equivalent, 2 set aside) and 18 of 20 in control logic (3
proved equivalent, 2 set aside), with the survivors 12, 16, 36, 100 and 110 of the draw
above, and coverage reached 99.2% of lines and 98.8% of branches. No mutant fell in the
lines that the change adds. CI runs this draw on every landing (``make eco-function``), and
the draw of release 1.1's locked RTL runs in ``make signoff``.

Release 2.0 (stage A0, ``core_clk`` at 7.5 ns)
-----------------------------------------------

At 7.5 ns the locked register master holds no access to its settled rule, and
``registers`` fails with no mutant on (``tb/README.rst``, Nominal period). Sign-off's
coverage and mutant checks of ``signoff/basecaller.toml`` then stop before they draw:

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 118 s
           error run: with no mutant on, run test=registers of basecaller_tb does not pass on the RTL as Yosys reads it: BENCH FAIL cycle 23501: 0 of 16 reads were raised once the port was ready

The draw of the 2.0 RTL was therefore taken with ``make function-nominal``, which runs
bench, coverage and mutants of ``signoff/basecaller_nominal.toml`` with the register master
copied at 7.5 ns. A first run with that copy and the locked bench alone caught 26 of 30
over all modules (survivors 12, 14, 16 and 37) and 18 of 20 in control logic (100 and
110). The extra bench ``traceback_queue_tb`` was then added for survivor 14:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 528 s
   note: survivor 12 (all): rtl/decoder_core.sv:351: decoder_core.sequencer.slot_busy[0] stuck at 0 in '|slot_busy', in the logic of config_regs.decoder_busy (Yosys's $reduce_or, pin A, bit 0 of 2)
   note: survivor 16 (all): rtl/sram_256x64.sv:38: decoder_core.tables.emission_table[0].sram.read_pending is never reset
   note: survivor 37 (all): rtl/metric_store.sv:114: bit 5 of a constant inverted in 'first_bits[half] ? 8'hff : entry[8*half +: 8]', in the logic of decoder_core.store.read_metrics (Yosys's $mux, pin B, bit 5 of 8)
   note: survivor 100 (control): rtl/emission_tables.sv:35: decoder_core.sequencer.issue_valid stuck at 1 in 'issue_valid | access', in the logic of decoder_core.tables.emission_table[1].load
   note: survivor 110 (control): rtl/traceback_engine.sv:258: traceback.engine[1].unit.call_valid stuck at 1 in 'call_valid && !call_ready', in the logic of traceback.engine[1].unit.call_valid

===============================  ===================  ===============================
Figure                           Locked bench alone   With ``traceback_queue_tb``
===============================  ===================  ===============================
Caught, all modules (bar 26)     26 of 30             27 of 30 (26 by the locked
                                                      bench, 6 proved equivalent,
                                                      2 set aside)
Caught, control logic (bar 14)   18 of 20             18 of 20 (3 proved equivalent,
                                                      2 set aside)
Lines and branches covered       99.2%, 98.8%         99.2% (1021 of 1029), 98.8%
                                                      (414 of 419)
===============================  ===================  ===============================

The eleven runs of the locked bench take 16.3 s together, and each run of
``traceback_queue_tb`` about 1.5 s.

Sign-off counts an extra bench for mutants but not at a release, where the locked bench
alone gives 26 of 30 over all modules and meets the bar with no margin.

Survivor 14
~~~~~~~~~~~

Mutant 14 clears the final flag of a job when it moves from entry 2 to entry 1 of the job
queue of engine 0. That happens only when the engine pops with three jobs waiting and a
final job in entry 2. The runs of the locked bench reach three waiting jobs in engine 1
only (``traceback_jobs``, ``length_sweep`` and ``mixed_lengths``), and at most one in
engine 0. ``traceback_queue_tb`` starts each group of the ``traceback_jobs`` wells at a
chosen phase of the slot schedule, and at phase 0 engine 0 holds the final jobs of the
100-flow well and of two 4-flow wells behind the block job of flow 95. The mutant turns
the third into a block job, which never writes the last call of its well, and the bench
stops on its watchdog. The mutant's own command
(``mutants/runs/14.log.cmd``) gives:

.. code-block:: text

   RUN traceback queue, resume phase 0, core_clk period 7.500 ns
   BENCH FAIL watchdog at cycle 73444, source 52 of 541 beats, sink 102 of 1082 beats, wells 4 in and 3 out

The same command with ``+signoff_mutant=150`` (no mutant) and with ``+resume_phase=8``
ends in ``BENCH PASS``. On the RTL with the assertions, a copy whose entry 1 drops the
flag in both engines stops at ``no_flow_zero_record`` in the engine of the phase.

Survivor 37
~~~~~~~~~~~

Mutant 37 sets bit 5 of the low byte of the flow 0 pattern of one state outside phase
class 0, so that state reads 65503 instead of 65535 at flow 0 and at no other flow. It is
the mutant 36 of the draws on release 1.1 under a new number, since ``metric_store`` has
not changed since commit 65d053d. The argument above still holds with stage A0. The pair
decision and the candidates of A0 are exact 17-bit sums, so every state in classes 0, 1
and 3 keeps its best candidate from class 0 (at most 4095), its pointer, and a margin of 31.
A state in class 2 can change its best and margin at flow 0, but its metric stays at
65503 or above, no job reads the record of flow 0, and from flow 1 every state takes its
best and runner-up from candidates of at most 24765. No test at the ports can therefore
catch it.

A copy of the RTL with the low byte of the pattern at 0xdf in all 24 states outside class
0 passed all eleven runs with ``tb/invariants.sv`` and the register master at 7.5 ns, and
both runs of ``traceback_queue_tb``. ``tests/a0_check.sv``, which compares every A0 read of the store
with the pattern, stops at once on such a copy (``make verif-selftest``):

.. code-block:: text

   a0_check: A0 read of state 1 is 57311, expected 65535 (slot 1 cycle 0 first 1)

Weakness of the mutant runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant runs simulate the RTL as Yosys reads it, without assertions, and they
build only the bench files of ``design.json`` and of ``[[extra_bench]]``. The rules that
moved into the RTL (``decoder_with_buffer``, ``no_flow_zero_record``,
``held_call_not_last``) therefore catch no mutant there, and neither do the checkers that
``scripts/bench_seeds`` binds from ``tb/invariants.sv`` and ``tests/a0_check.sv``.
Survivors 12, 16, 37, 100 and 110 rest on written arguments whose rules are checked only
in the seeded runs of the unmutated RTL.
