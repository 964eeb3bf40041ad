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

The bar over all modules stays open (``signoff/pending``). No test that the
specification supports can see these survivors, because the specification fixes no
exact latency for the drain or for the register port after a reset.
