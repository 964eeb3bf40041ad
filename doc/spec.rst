Aberlour-BC base caller specification
=====================================

The ``basecaller`` block decodes wells of flow signals into homopolymer calls with a
32-state Viterbi decoder and a per-flow quality. It is hardened flat on IHP SG13G2 at
133 MHz (``core_clk``, 7.5 ns, release 2.0) with a 50 MHz register port (``cfg_clk``), and
the chip places it four times. Releases 1.0 to 1.2 were closed at 118 MHz (8.47 ns). It contains eight SRAM macros and about 33,000 standard cells
(47,680 after synthesis and 50,355 placed in run final-3, of which 38,074 are logic
cells). The ports, the register map and the behaviour seen at them are given
in the Aberlour-BC interface specification. This document gives the decoding rules, the
units, the pipeline, the memories, the well life cycle, and the physical plan.

The decoder follows the structure of the nanopore HMM basecaller described in *Low power
reprogrammable DNA basecaller with an efficient HMM accelerator for real time nanopore
sequencing* (sections on the Viterbi datapath and path-metric storage): log-domain
parameters precomputed by the host, path metrics normalized by their minimum, and
ping-pong metric storage. Its state model and its 36-bit widths are not used.

Decoding model
--------------

State and transitions
~~~~~~~~~~~~~~~~~~~~~

A state is ``s = 4h + p``, with homopolymer length ``h`` (0 to 7) and phase class ``p``
(0 to 3). Every state has eight predecessors, one for each length ``i`` (0 to 7) at the
previous flow. The phase class ``q`` of predecessor ``i`` of state ``(h, p)`` is:

============================  =================  ================  =============
Condition                     Transition         ``q``             Penalty index
============================  =================  ================  =============
``i = h``                     carry-forward      ``(p+1) mod 4``   ``8 + p``
``i = (h+1) mod 8``           incomplete ext.    ``(p+3) mod 4``   ``12 + p``
otherwise                     in phase           ``p``             ``i``
============================  =================  ================  =============

The sixteen penalties are 12-bit unsigned values set by the host.

Emission
~~~~~~~~

For flow signal ``x`` (16-bit signed, 1/256 base) the emission of state ``(h, p)`` is::

    d = sat12(x - mu)                 # -2048 .. 2047
    e = o + ((w * d * d) >> 16)       # 0 .. 16575

``mu`` is 16-bit signed, ``w`` and ``o`` are 8-bit unsigned. ``d * d`` needs 23 bits,
``w * d * d`` 30 bits, and the shifted product 14 bits, so ``e`` fits 15 bits. The
parameters of state ``(h, p)`` at flow ``f`` come from emission table ``k = p div 2`` at
entry ``{band, nucleotide, h}`` (8 bits), where ``band = f div 64`` and ``nucleotide`` is
entry ``f mod 32`` of the flow order (2 bits). Each 64-bit entry holds phase class
``2k`` in bits 31:0 and ``2k + 1`` in bits 63:32, each as ``{mu[15:0], w[7:0], o[7:0]}``
from the most significant end.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

Let ``M(i, q)`` be the stored metric of state ``(i, q)`` after the previous flow of the
same well (16-bit unsigned). For flow 0 of a well the stored metrics are replaced by the
initial pattern: 0 for every state with ``q = 0`` and 65535 for every other.

For each state the eight candidates ``c_i = M(i, q) + penalty`` are formed in 17 bits.
The compare-select gives:

* ``best``, the smallest candidate; among equal candidates the lowest ``i`` wins,
* ``pointer``, that ``i`` (3 bits),
* ``second``, the smallest of the other seven candidates (equal to ``best`` on a tie).

The new metric and the margin are::

    metric = sat16(best - m + e)       # 0 .. 65535
    margin = min(second - best, 31)    # 5 bits

``m`` is the smallest stored metric of the previous flow of the same well, so that the
stored metrics stay near zero. For flow 0, ``m = 0``. ``best - m`` is never negative
because every penalty is at least zero.

Per-flow results
~~~~~~~~~~~~~~~~

At the end of every flow the decoder forms:

* ``argmin``, the state with the smallest new metric; the lowest state index wins a tie,
* ``end_margin = min(g - b, 31)``, where ``b`` is the smallest new metric of all states
  and ``g`` is the smallest new metric among states whose length differs from that of
  ``argmin``.

The survivor record of a flow holds ``pointer`` and ``margin`` of all 32 states.

Traceback and calls
~~~~~~~~~~~~~~~~~~~

Tracing from state ``s_f`` at flow ``f``, the state at flow ``f - 1`` is predecessor
``pointer(f, s_f)`` of ``s_f``, with its phase class from the table above.

The call of flow ``f`` is the length ``h`` of the traced state ``s_f``. The margin stored
at flow ``f + 1`` on the traced path measures the choice between predecessors, that is,
the confidence in the state at flow ``f``. The quality of flow ``f`` is therefore::

    quality(f) = phred[margin(f + 1, s_(f+1))]     for f < L
    quality(L) = phred[end_margin(L)]              for the last flow L of the well

``phred`` is the 32-entry table of 6-bit values set by the host. Each job uses its own
traced path for both the calls and the margins. The margin stored at flow 0 is never
used.

A well of ``N`` flows (``N`` a multiple of 4, 4 to 512, last flow ``L = N - 1``) is traced
in jobs:

* a block job after each flow ``F = 95 + 32j`` (``j = 0, 1, ...``) with ``F < L``. It
  traces from ``argmin(F)`` down to flow ``F - 95`` and gives the calls of flows
  ``F - 95`` to ``F - 64``, so that every call has at least 64 flows of decision depth;
* one final job after flow ``L``. It traces from ``argmin(L)`` and gives the calls of
  every flow that no block job gave, from ``U = 32 * (number of block jobs)`` to ``L``.

A block job never falls on flow ``L``, so the final job takes its place there. No job
steps past flow 0 of its well. A well of 96 flows or fewer gets only the final job, which
gives all its calls. For a longer well the final job gives 68 to 96 calls.

The reference model (``model/basecaller_model.py``) is bit-exact to these rules.

Units
-----

========================  ================================================================  ============
Unit (module)             Contents                                                          Planned cells
========================  ================================================================  ============
``emission_lane`` x 4     stages E1 to E3                                                   8,000
``acs_lane`` x 4          stages A0 to A3                                                   10,000
``metric_store``          2 slots x 2 banks x 32 states x 16 bits in flops, predecessor       9,000
                          selects; ``flow_minimum`` (running minimum, argmin, end margin)
``traceback``             ``survivor_writer``, two ``traceback_engine`` with job queues,       3,000
                          Phred lookup
``stream_input``,         ``s_axis`` capture and unpacking, buffer control, slot             2,500
``well_buffers``,         sequencer, call drain and ``m_axis`` framing
``slot_sequencer``,
``call_output``
``reg_port_cfg``,         ``cfg_clk`` side, crossings, configuration registers                 800
``reg_port_core``,
``config_regs``
========================  ================================================================  ============

The planned cell counts are the specification's own. The count of the first synthesis is
recorded in ``runs/``.

Wrappers
~~~~~~~~

Every macro, clock gate and synchronizer sits behind a wrapper module:

================  =======================================================================
Wrapper           Contents
================  =======================================================================
``sram_512x16``   ``RM_IHPSG13_1P_512x16_c2_bm_bist``, BIST pins tied off, ``A_DLY`` high,
                  read-data capture register
``sram_256x64``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``, as above
``sram_512x64``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``, as above
``clock_gate``    ``sg13g2_slgcp_1``, test enable from ``scan_en``
``bit_sync``      two-flop synchronizer, reset value set by parameter
``reset_sync``    asynchronous assertion, release through two flops, bypassed in test mode
================  =======================================================================

An SRAM wrapper has the ports ``clock``, ``enable``, ``write``, ``address``,
``write_data``, ``write_mask`` and ``read_data``. Its inputs are driven by flops of the
owning unit (the pin registers). A read is an access with ``enable`` high and ``write``
low. If the pin registers hold a read in cycle ``n``, ``read_data`` holds the word from
cycle ``n + 2`` until the cycle after the next read of the same macro is captured. A
write leaves ``read_data`` unchanged. In this document, "a read issued in cycle ``n``"
means that the owning unit's logic forms the access in cycle ``n``, the pin registers hold
it in ``n + 1``, and the data is in ``read_data`` from ``n + 3``.

Clock gates
~~~~~~~~~~~

Every register bank with a common enable is clocked through a ``clock_gate``: the metric
store (one gate for each slot, bank and group of ``ACS_LANES`` states, 32 gates with four
lanes), the pipeline registers of each stage (enabled by the stage's valid bit), the
configuration registers, the traceback engines and job queues, the SRAM read-data capture
registers and the output path. The test enable of every gate is ``scan_en``.

Schedule
--------

Slots and turns
~~~~~~~~~~~~~~~

Two well slots, A (0) and B (1), take turns of ``T = 32 / ACS_LANES`` cycles (8 with four
lanes, 16 with two). In slot cycle ``t`` (0 to ``T - 1``) lane ``k`` processes state
``s = ACS_LANES * t + k``. With four lanes this is length ``h = t`` and phase class
``p = k``. A slot issues one flow of its well in each of its turns, so one flow is decided
every ``T`` cycles and the block decides ``ACS_LANES / 32`` flows per cycle (125 per 1000
cycles with four lanes).

``ACS_LANES`` is a parameter of the top with the values 4 (the planned layout) and 2 (the
fallback, which elaborates and gives the same calls, but has no floorplan of its own).

Pipeline
~~~~~~~~

For an item issued in cycle ``I`` (slot ``S``, slot cycle ``t``, flow ``f``):

=====  ===========  =====================================================================
Cycle  Stage        Work
=====  ===========  =====================================================================
I      issue        slot, slot cycle, flow index, buffer; emission-table entry and signal
                    address formed (a signal read only at ``t = 0``)
I+1    (pins)       SRAM pin registers
I+2    (read)       SRAM access, captured at the macro pins (not counted in the balance);
                    read steering registered for the metric store
I+3    E1 / A0      signal carried to the lanes, ``x - mu``, saturation flags /
                    predecessor select, penalty add, first compare level decided
I+4    E2 / A1      magnitude and square / first level selected, second compare level
                    with runner-up
I+5    E3 / A2      weight product with ``o - m`` added above the shift, giving ``e - m`` /
                    third compare level with runner-up, pointer, margin
I+6    A3           add ``e - m``, saturate, metric written
I+7                 minimum of the slot cycle's states
I+8                 survivor bytes and, after the last slot cycle, the flow results
=====  ===========  =====================================================================

The metric of slot cycle ``t`` is read at A0 in cycle ``I + 3`` and written at the end of
A3 in cycle ``I + 6``, so the recursion takes 4 of its 8 allowed cycles. A slot's next
flow is issued ``2T`` cycles later, and its first read, at ``I + 2T + 3``, comes ``T - 2``
cycles after the last write of the flow before ends (``I + T + 5``). Subtracting ``m`` in the emission
path rather than in A3 keeps A3 short. The running minimum of a flow issued from ``I0`` is
complete at the end of cycle ``I0 + T + 6``, and the next flow of the slot selects it for
E2 at ``I0 + 2T + 4``, so with four lanes it has 5 cycles to spare (13 with two). Stage A0 was added for
release 2.0 (see Speed grade of release 2.0) and leaves both of these unchanged, because
A0 runs beside E1 and A3 stays in cycle ``I + 6``.

Metric store
~~~~~~~~~~~~

Each slot has two banks of 32 metrics. Flow ``f`` of a well writes bank ``f mod 2`` and
reads bank ``(f - 1) mod 2``; flow 0 reads the initial pattern instead. A state's bank
entry is written once per flow, by its own lane, through the gate of its slot, bank and
group, so a read and a write never meet on one entry.

Stage balance
~~~~~~~~~~~~~

The worst path of every stage from E1 to A3, A0 included, as derated delay at the slow
corner with clock-to-output included, must lie between 4.7 and 6.55 ns after closure at
7.5 ns (the ratio limit of 1.4 is met with 0.006 to spare at the edges of that window).
Releases 1.0 to 1.2 used a window of 5.3 to 7.4 ns at 8.47 ns. Carry-save values may cross
a stage boundary. ``scripts/stage_table.py`` measures the table from placed or routed
timing.

Steering registers
~~~~~~~~~~~~~~~~~~

The slot, slot cycle, bank parity, flow index, band and nucleotide steer every predecessor
select and parameter address. They are registered once per lane and per region so that no
register drives more than 24 loads. Every clone carries a ``keep`` attribute, since flat
synthesis merges equal registers, and the clone record in ``runs/`` gives its fanout and
slack before and after.

Memories
--------

=========================  ==================================  ==========================
Instance                   Macro                               Use
=========================  ==================================  ==========================
``well_buffer[0..3]``      RM_IHPSG13_1P_512x16_c2_bm_bist     one well each, signals then
                                                               calls
``emission_table[0..1]``   RM_IHPSG13_1P_256x64_c2_bm_bist     table ``k``: phase classes
                                                               ``2k`` and ``2k+1``
``survivor_ring[0..1]``    RM_IHPSG13_1P_512x64_c2_bm_bist     slot A and slot B records
=========================  ==================================  ==========================

Well buffer
~~~~~~~~~~~

Address ``f`` holds the signal of flow ``f``. After the signal has been read, the call of
flow ``f`` is written at the same address as ``{7'b0, quality[5:0], length[2:0]}``.

Each buffer has one port, used by exactly one of these at a time according to its state:
fill writes (filling), the signal read of each flow and the call writes (decoding), and
drain reads (draining). When a call write meets a signal read of the same buffer in one
cycle, the read is performed and the call waits in a one-entry hold for the next cycle.

Emission table
~~~~~~~~~~~~~~

Both tables are read at the same entry in every issue cycle. The register port reads and
writes them 32 bits at a time through the macro's bit mask, only while the decoder is
idle and disabled.

Survivor ring
~~~~~~~~~~~~~

Ring ``r`` belongs to slot ``r``. A flow's record is four 64-bit words, word ``w`` holding
states ``8w`` to ``8w + 7``, state ``s`` in bits ``8(s mod 8) + 7 : 8(s mod 8)`` as
``{margin[4:0], pointer[2:0]}``. The address is ``{flow pointer[6:0], word[1:0]}``, so a
ring keeps 128 flows. The flow pointer of a ring advances by one for every flow that its
slot decides and runs on across wells, so a new well never overwrites records that a job
of the old well still needs (see below). Writes have priority, and the slot's traceback
engine reads the ring in the other cycles.

Well life cycle
---------------

Wells enter in order and are written to buffers 0, 1, 2, 3, 0 and so on. A buffer is
free, filling, waiting, decoding, complete, draining and then free again:

==========  ==================================================================
State       Meaning
==========  ==================================================================
free        holds nothing
filling     receives the flows of the newest well
waiting     holds a whole well, not yet taken by a slot
decoding    taken by a slot; its calls are not all written
complete    all calls written, waiting for its turn to drain
draining    its calls are read out to ``m_axis``
==========  ==================================================================

Fill
~~~~

Beat flow ``j`` is ``s_axis_tdata[16j+15:16j]``, oldest first, and the buffer takes one
write per cycle. A well closes at the beat with ``s_axis_tlast``, or at its 128th beat
(512 flows) if that beat has no TLAST. In the second case the sticky overflow status bit
is set, and every following beat up to and including the next beat with TLAST is
accepted and dropped.

Slot assignment
~~~~~~~~~~~~~~~

A slot is free from the turn after it issues the last flow of its well. In the first
cycle of each of its turns, a free slot takes the oldest waiting buffer, if any, and
issues its flow 0 in that turn. Wells are therefore taken in input order, and wells of
unequal length never leave a slot idle while a well waits.

Traceback engines
~~~~~~~~~~~~~~~~~

Each slot has its own engine and ring. At the end of each flow the decoder reports the
flow index, whether it is the well's last, the buffer, ``argmin`` and ``end_margin``. The
engine queues a block job or a final job as the rules in the decoding model require. A
job holds its start state, ring pointer, start flow, the number of steps and calls, the
buffer, and (for a final job) ``end_margin``.

A step reads one ring word, selects the state's byte, gives the call of the flow and forms
the next state and address, in three cycles when no write takes the port. The calls are
written into the well's buffer in descending flow order. A job of 96 steps takes at most
about 400 cycles, and the same slot decides a flow every ``2T`` = 16 cycles.

The queue of each engine holds four jobs besides the one that runs. At most one block job
of a slot is outstanding, since block jobs are 32 flows (512 cycles) apart and a job
completes within 400 cycles, and at most one final job per buffer can be waiting. With
wells of 100, 512, 4 and 4 flows in buffers 0 to 3, slot B keeps the 512-flow well while
slot A queues the final jobs of the other three behind the block job of flow 95, which
the four entries hold.

A ring record must not be overwritten before every job that needs it has read it. A
step reads the records of its flows from the newest to the oldest, and a job reads at
most 95 records (the state at its lowest flow follows from the record above it). A write
can delay a step by one cycle, so a step takes at most four cycles and a job at most 380.
The tightest case is a block job, whose oldest record is overwritten 33 flows (528
cycles) after its start flow: it starts at once, since the jobs ahead of it finished
within 1,536 cycles of its well's start, and ends with 148 cycles in hand. A final job
that waits for the block job of its own well needs ``63 + d`` records, where ``d`` (4 to
32) is the distance from that block job's flow, and ends with at least 296 cycles in
hand. These bounds assume that a call is taken within one cycle, which the one-entry
hold of the well buffers gives. The RTL carries an assertion that the writer never
overwrites a record that a queued or running job still needs.

When the last call of a well has been written the buffer is complete. Buffers drain in
input order. A buffer is free in the cycle after its last drain read is performed at the
macro.

Output
~~~~~~

A draining buffer is read once per cycle while the output path has room. Two calls form a
beat (flow ``2j`` in ``m_axis_tdata[8:0]``, flow ``2j + 1`` in ``[24:16]``, other bits
zero) with TLAST on the well's last beat. Beats cross the die through two register stages
into a four-entry FIFO at the east edge whose head drives the ``m_axis`` ports. The drain
side holds one credit per FIFO entry and gets a credit back, through two register stages,
for every beat that leaves.

Register port and configuration
-------------------------------

The ``cfg_clk`` side holds the request, raises a request level and keeps the address, write
flag and write data stable in hold registers while the level travels. The core side
registers the fields when its synchronized request first rises, performs the access in a
fixed number of cycles, keeps the read data and error in hold registers, and raises an
acknowledge level, which it lowers after the request level falls. The hold registers
have no reset. Each request also carries a tag bit, which the ``cfg_clk`` side turns over
with every new request. The core returns the tag of the access it performed beside its
acknowledge, and the ``cfg_clk`` side takes an acknowledge only with the tag of the
request in flight. The core also lowers its acknowledge when the tag turns over, so an
access repeated after a core reset inside the acknowledge cycle is never taken for the
request that follows it. The returned tag has no reset, so that a core reset changes only
the acknowledge of the pair. The configuration registers (control, status, penalties, flow order, Phred
table) are ``core_clk`` flops beside the logic that reads them, and the emission tables are
SRAM. The interface specification gives the map, the access rules and the reset
behaviour.

Clocks and resets
-----------------

``core_clk`` and ``cfg_clk`` are asynchronous. ``core_rst_n`` and ``cfg_rst_n`` are active low,
asserted asynchronously and released through a ``reset_sync`` in their own domain.
``core_rst_n`` also has a ``reset_sync`` on ``cfg_clk``, which holds the acknowledge back while
the core is in reset. In test mode every reset synchronizer is bypassed and the resets
come from their pins.

The crossings are:

======================================  ============  ==================================
Signal                                  Direction     Scheme
======================================  ============  ==================================
request level                           cfg to core   two-flop synchronizer
acknowledge level                       core to cfg   two-flop synchronizer, resets to 1
request tag                             cfg to core   two-flop synchronizer
acknowledge tag                         core to cfg   two-flop synchronizer, changes only
                                                      while the acknowledge is low
address, write flag, write data holds   cfg to core   held, qualified by the request
read data and error holds               core to cfg   held, qualified by the acknowledge
``core_rst_n``                          to cfg        reset synchronizer
======================================  ============  ==================================

Test
----

Full scan uses eight chains: seven on ``core_clk`` of about equal length and one on
``cfg_clk``, stitched by placement. No chain mixes clocks or ends on a synchronizer's first
stage. In mode ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both resets are held
inactive. In mode ``func`` both are 0. The scan ports are declared in the RTL with
``scan_out`` tied low, and are connected when the chains are stitched.

Speed grade of release 2.0
--------------------------

Release 2.0 closes the same function, register map, outline and pins at ``core_clk``
7.5 ns (133.3 MHz). The throughput per cycle does not change, so the block decides 16.7
million flows per second instead of 14.75 million.

Stage budget
~~~~~~~~~~~~

In run final-6 the worst path of the block (A1, 7.209 ns of derated stage delay) had
0.870 ns beside it at the slow corner: the scan flop's setup time, 0.25 ns of setup
uncertainty and the derate of the clock paths below their common point. The same share
at 7.5 ns leaves 6.63 ns for a stage. The window of Stage balance ends at 6.55 ns, 0.08 ns
inside that, and starts at 4.7 ns, so that any two stages inside it meet the 1.4 ratio.

The share is not the same at every stage, since it takes in the skew between the branches
that launch and capture the stage (the design review of release 2.0, F2). Each stage
therefore has its own budget: the delay that its least-slack path could take and still
meet setup, which is the period less the share measured beside that path.
``scripts/stage_table.py`` prints each stage's budget under the table. The window's edge
of 6.55 ns is the design target of every stage; a stage whose measured budget falls under
it is held to its budget, which sign-off's setup check holds every path to. In run
final-8 the budgets were 6.587 ns (E1) to 6.818 ns (A2), all above the window's edge.

Release 1.2's stages, as final-6 routed them at 8.47 ns, were E1 5.80, E2 5.85, E3 6.23,
A1 7.21, A2 6.82 and A3 6.35 ns. Placed at 7.5 ns with the flow's repair (run
explore-1, ideal clocks), the same RTL gave E1 5.92, E2 6.11, E3 6.20, A1 6.47, A2 6.48
and A3 6.36 ns. The repair bought A1 and A2 with upsizing, and the propagated clocks and
routed wires of final-6 add about 0.4 ns to a stage, so A1 and A2 would end near 6.9 ns,
above the 6.63 ns that the clock allows.

New stage
~~~~~~~~~

The recursion used 3 of its 8 allowed cycles, so a stage is added to the ACS lanes in
the cycle of E1, where the metric store can already be read. The work of the lanes is
spread over four stages:

=====  ======  ===========================================================================
Stage  Cycle   Work
=====  ======  ===========================================================================
A0     I+3     predecessor select, penalty select and add, and the first compare level
               decided on the four addends of each pair, giving 8 candidates and 4 pair
               decisions
A1     I+4     first level selected by the registered decisions, second compare level
               with runner-up
A2     I+5     third compare level with runner-up, pointer, and the margin (moved from A3)
A3     I+6     add ``e - m``, saturate, metric written (unchanged)
=====  ======  ===========================================================================

A0 starts from registers that are one cycle earlier than in release 1.2: the store's
slot, bank and flow 0 copies are taken in the read cycle (``I + 2``) and registered once
more in the store, and the length copies of the store and the lanes follow the read
cycle's slot cycle. Each pair decision drives about 35 loads, so it is registered twice,
one copy for the best and one for the runner-up. The emission path is unchanged: A3 still
meets ``e - m`` in cycle ``I + 6``, and the running minimum keeps its 5 spare cycles
(Pipeline). Each lane gains 241 flops and loses 177, so the block has 256 flops more
(6,332 after synthesis against 6,076).

Placed at 7.5 ns (run place-a0, ideal clocks, the flow's repair) the new stages measured
E1 6.20, E2 5.70, E3 6.45, A0 6.57, A1 5.29, A2 6.15 and A3 6.41 ns, a ratio of 1.24.
A0 carries the select, about 3.2 ns, and the 18-bit pair difference, about 3.3 ns. A1
has about 1.2 ns in hand.

Memories
~~~~~~~~

The slow-corner clock-to-output of the macros, from their Liberty views at the smallest
load, against the read-data capture register one cycle later:

================================  ===================  =====================================
Macro                             Clock to output      Read slack at placement, ideal clock
================================  ===================  =====================================
RM_IHPSG13_1P_256x64_c2_bm_bist   5.15 ns              +0.72 to +0.79 ns
RM_IHPSG13_1P_512x16_c2_bm_bist   6.25 ns              -0.08 to +0.07 ns
RM_IHPSG13_1P_512x64_c2_bm_bist   6.42 ns              -0.07 to +0.12 ns
================================  ===================  =====================================

The macros' inputs have 5.9 to 6.3 ns of setup slack at placement, so the read paths are
met by clocking each macro early. The lead of each macro is set from its own read and
input paths (Clocking).

Ports
~~~~~

The chip keeps 65% of the period for the well-signal stream and 45% for the call
stream, so the block has 2.625 ns for ``s_axis`` capture and for ``s_axis_tready``, and
4.125 ns for ``m_axis``. Placed at 7.5 ns with ideal clocks, the capture of ``s_axis``
had +1.72 ns, ``s_axis_tready`` +1.60 ns, ``m_axis_tready`` +1.46 ns and the ``m_axis``
outputs +3.21 ns. The budgets follow the tree, so the port registers stay within 500 ps
of the mean clock arrival as before.

Cells and power
~~~~~~~~~~~~~~~

Synthesis at 7.5 ns gave 48,312 cells (47,338 for release 1.2's RTL at the same clock),
and placement 1,413,404 um2 with the macros, 56% of the core. The power goals are the
energy per decision of release 1.1's goals at the new clock: 30.0 x 8.47 / 7.5 = 33.9 mW
in all and 10.0 x 8.47 / 7.5 = 11.3 mW in the clock network, at the workload run and the
typical corner. Release 1.2 drew 25.45 and 6.32 mW at 8.47 ns, which scale to 28.7 and
7.1 mW at 7.5 ns before the added flops and the upsizing of the faster repair.

Floorplan
---------

Outline
~~~~~~~

The core is sized for 53% starting utilization, counting the standard-cell area after
scan replacement and the macros. The synthesis before RTL freeze gave 674,705 um2 of
cells and the macros 667,803 um2, so the core needs 2,533,000 um2. The die is 1.6 times
as wide as it is tall, with the kit's 17.5 um core margin (rounded to the site grid),
which gives ``(1.6 H - 35)(H - 35) = 2,533,000`` and ``H = 1,287`` um. On the grid:

======  ======================================  =================
Area    Corners (um)                            Size (um)
======  ======================================  =================
Die     (0, 0) to (2060.80, 1288.00)            2060.80 x 1288.00
Core    (17.76, 18.90) to (2042.88, 1270.08)    2025.12 x 1251.18
======  ======================================  =================

The outline is fixed at RTL freeze (commit c7cd027) by ``FIXED_DIE_HEIGHT`` in
``flow/config.mk``. ``flow/floorplan.tcl`` still runs the derivation on the current
netlist and reports it beside the fixed outline, and stops if the fixed core would hold
the cells at under 50% or over 56%. The frozen RTL synthesizes to 679,402 um2 after
scan, which is 53.17% of the fixed core.

Macros
~~~~~~

The data flow runs west to east, and the macros form two strips with their pins facing
the middle band.

=========================  ==============================================  ===========
Place                      Macros                                          Orientation
=========================  ==============================================  ===========
north strip, flush with    ``well_buffer[0]``, ``emission_table[0]``,      pins down
the core's top edge        ``survivor_ring[0]``
south strip, 80 um above   ``well_buffer[3]``, ``emission_table[1]``,      pins up
the core's bottom edge     ``survivor_ring[1]``
west of the middle band    ``well_buffer[1]`` (pins down) over             facing
                           ``well_buffer[2]`` (pins up)
=========================  ==============================================  ===========

The strips hold 236.80 + 784.48 + 784.48 = 1,805.76 um of macros with the outer macros
flush with the core's east and west edges, so each strip has two gaps of
(2,025.12 - 1,805.76) / 2 = 109.68 um, against the 40 um that the south-strip wiring
needs and the 80 um channel minimum. Between the north strip and the south strip the
middle band is 788.5 um high at the ring columns. At the west edge the two inner well
buffers leave a 245.8 um opening for the ``s_axis`` pins and their capture registers.
Every macro has a 20 um keep-out. The north-strip gaps lead only to the core edge and
are blocked, and the south-strip gaps carry soft blockages at placement.

Pins
~~~~

``s_axis_*`` (67 pins) are on the west edge in the opening between the inner well
buffers, ``m_axis_*`` (35 pins) on the east edge across the middle band, and the clocks,
resets, ``reg_*``, ``test_mode`` and ``scan_*`` (100 pins) on the south edge, with
``core_clk`` and ``core_rst_n`` below the gap between ``emission_table[1]`` and
``survivor_ring[1]``. Signals route on Metal2 to Metal5.

Power grid
~~~~~~~~~~

Metal1 rails run along the cell rows. TopMetal1 straps, 2.2 um wide at a 75.6 um pitch,
run vertically over the whole core and are the block's supply pins. A macro's ``VDD!``
pins on Metal4 lie only in the 38.8 um band along its pin edge and ``VDDARRAY!`` from
45.5 um to its far edge, so each macro gets Metal5 straps (4 um every 10 um, ``VDD`` and
``VSS`` alternating) placed inside each of its bands by ``flow/pdn.tcl`` from the
macro's own pin shapes. Core Metal5 straps parallel to the rails would block the rails'
via stacks to TopMetal1, so Metal5 carries supply over the macros only. TopMetal2 is
left to the chip.

Clocking
~~~~~~~~

``core_clk`` enters at the south pin, through the gap between ``emission_table[1]`` and
``survivor_ring[1]``. Every register is clocked through four stages below the top tree:
its clock gate, a root buffer beside the gate, a branch buffer of at most eight leaves
and a leaf buffer of at most eight flops (the library's fanout limit). Registers without
an enable are taken in groups of up to 64 within 600 um, and each group has a
``sg13g2_buf_2`` in place of a gate, so that gated and free registers pass the same
number of stages. The branches are built from placement by ``flow/clock_branches.tcl``.
A set of loads wider than 150 um (leaves) or 600 um (branches) is first cut at its widest
gap, and any other set is cut at right angles to its wider side into groups of equal
size, so that no group joins two distant clusters or is left with one or two loads. Each
buffer is the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose estimated
load stays within 50, 120 or 250 fF, counting 4 fF a pin and 0.17 fF/um over 1.2 times
the half perimeter of its loads and its own place. A root buffer is at least a ``sg13g2_buf_4`` and sits beside its
gate, so that a gate always drives one small load.

The tree builder then joins the gates and stand-ins only (233 on ``core_clk`` and 3 on
``cfg_clk`` in run final-5), with a ``sg13g2_buf_2`` over each cluster of up to eight within 100 um, an
H-tree of ``sg13g2_buf_8`` with a buffer at least every 300 um, and a ``sg13g2_buf_16`` at
the root. It takes a gate for a flop, so a branch that is faster than most (few loads,
short wires) reaches its registers early. Such a branch gets ``sg13g2_buf_1`` stages
between its root buffer and its branch buffer (``flow/clock_balance.tcl``), where they
stop with the gate, until its registers' mean arrival at the slow corner is within half
a stage of the arrival that 85% of the clock's registers reached before balancing.

The eight macros' clock pins hang on a branch of their own, and each macro is clocked
ahead of the registers' mean arrival by a lead of its own (``flow/cts_post.tcl``). The
lead splits the setup slack of the macro's read data evenly with that of its inputs,
within the hold margin at both corners, and is at most 1.2 ns (``MEMORY_CLOCK_LEAD``).
At 7.5 ns the even split asks 2.5 to 3.1 ns, because the inputs have about 6 ns of
slack. A lead that large took the registers' mean arrival from 2.65 to 5.09 ns in a
trial, and the derates on that latency cost the ``s_axis`` capture 0.23 ns, so every
macro sits at the cap, with its read data 0.8 to 1.9 ns inside the clock after global
route. The inputs' hold time (up to 1.05 ns at the slow corner) bounds the lead from
below. The branch is padded with ``sg13g2_buf_2`` stages where a macro would otherwise
be clocked more than 50 ps before its lead, and with ``sg13g2_buf_8`` stages ahead of the
register tree where the latest macro would be clocked after it. After global route the
branches are balanced again towards the median, on global-route parasitics, by adding
``sg13g2_buf_1`` stages to early branches and taking balance buffers out of late ones
(``flow/clock_balance.tcl``). Registers on port paths stay within 500 ps of the mean arrival. ``cfg_clk``
stays in the south channel with the ``cfg_clk`` side of the register port.

Timing closure
~~~~~~~~~~~~~~

Sign-off extracts the routed wires with the kit's OpenRCX rules and times the slow
corner at 1.12 times their nominal capacitance and the fast corner at 0.88 times, with
resistance unscaled. The flow estimates and extracts at the same factors
(``flow/rc.tcl``), so that its slack reads as sign-off's. With nominal wires the first
routed database met setup by 0.01 ns in the flow and missed it by 0.31 ns at sign-off.

The flow works to these margins, each taken from a measured loss:

=====================  ==========  ========================================================
Margin                 Value       Reason
=====================  ==========  ========================================================
setup, after the tree  0.1 ns      global routing cost 0.18 ns of setup slack (run route-1)
and at global route
setup, stages A0, A3   0.3, 0.2    run route-a0 routed A0 at 6.650 ns against the 6.55 ns
                       ns          window with the general margin, by extra uncertainty
                                   at the stage's end registers only
hold                   0.15 ns     repaired to 0.1 ns, run route-2 kept 0.021 ns at
                                   sign-off's fast corner on a scan path between two
                                   gated branches of the metric store
slew and capacitance   80% of the  routed pins of the macros reached 0.67 ns and 83 fF
                       limit       against 0.6 ns and 64 fF (run route-1)
=====================  ==========  ========================================================

The global-route estimate takes the capacitance of Metal2 to Metal5 from a fit of
extracted wire capacitance to routed length (0.145 to 0.166 fF/um nominal, over 3,777
nets longer than 100 um of a routed database of release 1.2), because the platform gives
Metal5 0.086 fF/um and long nets, which the router puts there, came out up to 45% under
their extracted load. With the fit the same nets come out within 0 to 6% on the median.
``make rc-fit`` (``scripts/rc_fit.tcl`` and ``scripts/rc_fit.py``) is the generator of
these values, written after they were set; it has run on the routed database of run
final-7 only, not on the database of release 1.2 that the values came from. There it
fitted 0.143 to 0.166 fF/um over 4,034 nets, within 5.3% of the values in use (Metal2 the
furthest), and the global-route estimate of the 645 nets that span more than 400 um came
out 4.1% over their extracted load on the median, 18.2% under at the 10th percentile and
34.0% over at the 90th. The estimate comes from a new global route of the database with
the flow's settings, since the router's guides can't be read back for it.

A macro output whose farthest load lies more than 150 um from the pin gets a
``sg13g2_buf_4`` at the pin after placement, kept from later repair by a dont-touch
mark. Run route-2 estimated one such net under the flow's 51 fF before routing and
extracted it at 68 fF against the pin's 64 fF (a load 240 um away), so the limit is
not left to the estimate. At placement 82 of the 320 macro outputs were that far.

What the routed wires still break is repaired on the routed database by
``flow/eco.tcl``. The database is extracted in a session of its own and the extraction
is read at each corner's factor. A repeater over its slew or capacitance limit is
resized, any other such driver gets a buffer at its pin, and setup or hold is repaired
only where it is negative. Only the new and resized cells are legalized, and only the
nets whose pins changed or whose cells moved are routed again, so every other wire stays
as it was routed.

RTL units and their connections
-------------------------------

The top ``basecaller`` instantiates the units below and connects them by these names.
Packed arrays put element 0 in the lowest bits. Every unit is clocked by ``core_clk``
(``clock``) and reset by the synchronized ``core_rst_n`` (``reset_n``), except
``reg_port_cfg``.

``config_regs`` to the decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ===========================================================
Signal              Width  Meaning
==================  =====  ===========================================================
``penalties``       192    penalty ``i`` in bits ``12i+11:12i``
``flow_order``      64     nucleotide of flow order entry ``j`` in bits ``2j+1:2j``
``phred``           192    quality of margin ``m`` in bits ``6m+5:6m``
``enable``          1      CONTROL.ENABLE, to ``stream_input``
==================  =====  ===========================================================

Emission-table access from ``config_regs`` to ``decoder_core``: ``table_request`` (one
cycle), ``table_write``, ``table_select`` (table 0 or 1), ``table_entry`` (8),
``table_half`` (1: bits 63:32), ``table_write_data`` (32). For a request in cycle ``n``,
``table_read_data`` (32, the selected half) is valid in cycle ``n + 3``.

``well_buffers`` and ``decoder_core``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =========  ==================================================
Signal              Width  From       Meaning
==================  =====  =========  ==================================================
``next_ready``      1      buffers    the oldest buffer not yet taken is waiting
``next_buffer``     2      buffers    its index
``next_last_flow``  9      buffers    its last flow index (``N - 1``)
``take``            1      decoder    one cycle: a slot takes ``next_buffer``
``signal_read``     1      decoder    read the signal of ``signal_flow`` in buffer
                                      ``signal_buffer`` (issued this cycle)
``signal_buffer``   2      decoder
``signal_flow``     9      decoder
``read_data``       64     buffers    ``read_data`` of buffer ``b`` in bits
                                      ``16b+15:16b``
==================  =====  =========  ==================================================

``next_ready`` falls in the cycle after ``take``. The signal read of flow 0 is issued in
the cycle of ``take``, while the buffer is still waiting. A ``signal_read`` issued in cycle
``n`` is always performed in ``n + 1`` and its data is in ``read_data`` from ``n + 3``
until the next read of that buffer.

``decoder_core`` to ``traceback``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ==============  =====================================================
Signal                Width           Meaning
====================  ==============  =====================================================
``survivor_valid``    1               A3 results of one slot cycle, registered (cycle I+8)
``survivor_slot``     1
``survivor_cycle``    4               slot cycle ``t``
``survivor_pointer``  3 x ACS_LANES   lane ``k`` in bits ``3k+2:3k``
``survivor_margin``   5 x ACS_LANES   lane ``k`` in bits ``5k+4:5k``
``flow_done``         1               one cycle, with the survivor of ``t = T - 1``
``done_slot``         1
``done_flow``         9               flow index
``done_last``         1               last flow of the well
``done_buffer``       2
``done_state``        5               ``argmin``
``done_margin``       5               ``end_margin``
``decoder_busy``      1               a slot holds a well or the pipeline holds an item
====================  ==============  =====================================================

``traceback`` and ``well_buffers``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each engine ``r`` (bit or field ``r`` of each signal): ``call_valid``,
``call_buffer`` (2), ``call_flow`` (9), ``call_data`` (9, ``{quality, length}``),
``call_last`` (the well's last call) and ``call_ready`` from ``well_buffers``. A call is
taken in a cycle with ``call_valid`` and ``call_ready`` high. ``traceback_busy`` is high
while any job is queued or running or a call has not been taken.

``stream_input`` and ``well_buffers``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_valid``, ``fill_data`` (16), ``fill_end`` (this flow closes the well) and
``fill_ready`` from ``well_buffers``. A flow is written in a cycle with ``fill_valid`` and
``fill_ready`` high. ``overflow_set`` (one cycle) goes from ``stream_input`` to
``config_regs``, and ``partial`` (a buffer is filling) from ``well_buffers``.

``call_output`` and ``well_buffers``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``drain_ready``, ``drain_buffer`` (2), ``drain_last_flow`` (9) from ``well_buffers``;
``drain_read``, ``drain_flow`` (9) and ``drain_done`` (with the last read) from
``call_output``. A drain read issued in cycle ``n`` is performed in ``n + 1`` and its data is
in ``read_data`` from ``n + 3``. ``buffers_busy`` (a buffer is waiting, decoding, complete
or draining) and ``output_empty`` (no beat in the output path) go to ``config_regs`` for the
idle status.

Change of release 1.2
---------------------

Release 1.2 added the register WELL_COUNT and the INFO field REVISION (the interface
specification, Register map). It was made as an engineering change on the routed
database of release 1.1, with the RTL and testbench changes kept as patches and applied
to release 1.1's cells by a script, so that nothing of release 1.1 was placed or routed
again (``runs/eco_1_2.rst``). Release 2.0 carries the change in the RTL and the
testbench: the last call beat's handshake is registered in ``call_output`` and counted
in ``config_regs``, and INFO.REVISION reads 1. The ECO's patches, script and sign-off
configuration remain at commit b0b810c, from which release 1.2 is rebuilt.
