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
