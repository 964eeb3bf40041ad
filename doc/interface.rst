Aberlour-BC interface specification
===================================

The ``basecaller`` block takes wells of flow signals on an AXI4-Stream input, returns one
call per flow on an AXI4-Stream output, and is configured through a request/acknowledge
register port on its own clock. This document gives everything that can be seen at the
ports, in enough detail to verify the block from its pins.

Ports
-----

======================  ===  =====  =========  ====  ===========================================
Port                    Dir  Width  Clock      Edge  Function
======================  ===  =====  =========  ====  ===========================================
``core_clk``            in   1                 S     decoder clock, 133 MHz (7.5 ns); 118 MHz (8.47 ns) up to release 1.2
``core_rst_n``          in   1      async      S     decoder and stream reset, active low
``cfg_clk``             in   1                 S     register-port clock, 50 MHz (20 ns)
``cfg_rst_n``           in   1      async      S     register-port reset, active low
``s_axis_tdata``        in   64     core_clk   W     four signed 16-bit flow signals
``s_axis_tvalid``       in   1      core_clk   W
``s_axis_tlast``        in   1      core_clk   W     last beat of a well
``s_axis_tready``       out  1      core_clk   W
``m_axis_tdata``        out  32     core_clk   E     two calls
``m_axis_tvalid``       out  1      core_clk   E
``m_axis_tlast``        out  1      core_clk   E     last beat of a well
``m_axis_tready``       in   1      core_clk   E
``reg_req``             in   1      cfg_clk    S     request, held until acknowledged
``reg_we``              in   1      cfg_clk    S     1 for a write
``reg_addr``            in   12     cfg_clk    S     word address
``reg_wdata``           in   32     cfg_clk    S
``reg_ack``             out  1      cfg_clk    S     one cycle per request
``reg_rdata``           out  32     cfg_clk    S     valid with ``reg_ack``
``reg_err``             out  1      cfg_clk    S     valid with ``reg_ack``: refused, no effect
``test_mode``           in   1      static     S     1 in test: reset synchronizers bypassed
``scan_en``             in   1      static     S     1 in scan shift
``scan_in``             in   8      shift      S     scan chain inputs
``scan_out``            out  8      shift      S     scan chain outputs
======================  ===  =====  =========  ====  ===========================================

In functional use ``test_mode`` and ``scan_en`` are 0.

``core_clk`` and ``cfg_clk`` are asynchronous. The register port needs the ``cfg_clk``
period to be longer than 1.5 and shorter than 10 ``core_clk`` periods, which the nominal
clocks meet at 2.67 (2.36 at 8.47 ns). Below that range an access that a core reset
repeats can take the fields of the next request, and above it a core reset can leave the
port waiting for an acknowledge that it never takes. Both bounds allow for synchronizers
that resolve late. ``cfg_clk`` may stop while no request is in flight.

Well-signal stream
------------------

A transfer takes place at a rising edge of ``core_clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Bits ``16j+15:16j`` of ``s_axis_tdata`` carry flow ``4n + j``
of the well in beat ``n``, as a signed value in units of 1/256 base. ``s_axis_tlast`` marks
the last beat of a well, so a well has 4 to 512 flows in whole beats.

``s_axis_tready`` is a register output. It is low while ``core_rst_n`` is asserted and
while CONTROL.ENABLE is 0, and it is low when the block has no room for a further beat.
The block accepts at most one beat every four cycles on average, since its buffers take
one flow per cycle.

A well that reaches its 128th beat without ``s_axis_tlast`` is closed after that beat as a
512-flow well and decoded as such. STATUS.OVERFLOW is set, and every following beat up to
and including the next beat with ``s_axis_tlast`` is accepted and dropped. A 128-beat well
whose last beat carries ``s_axis_tlast`` is an ordinary well.

Call stream
-----------

Each well of ``N`` flows gives ``N / 2`` beats, in the order in which the wells entered.
Beat ``n`` carries flow ``2n`` in ``m_axis_tdata[8:0]`` and flow ``2n + 1`` in
``m_axis_tdata[24:16]``. Each call is ``{quality[5:0], length[2:0]}``, with the
homopolymer length in the low three bits. Bits 15:9 and 31:25 are zero.
``m_axis_tlast`` is high on the last beat of each well.

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` are register outputs and stay
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. ``m_axis_tvalid`` is
low while ``core_rst_n`` is asserted.

The output path holds four beats. Once a beat has waited 32 cycles or more with
``m_axis_tready`` low, and at least three more beats of its well follow it, the path is
full, so ``m_axis_tvalid`` stays high until those four beats have been transferred.

The calls of a well are those of the decoding model in the specification, computed with
the configuration in force when the well's first flow was decoded. Latency from a well's
last input beat to its first output beat depends on the other wells in the block; with an
empty block and an always-ready sink it is below ``2T * N + 1,500`` cycles, where
``T = 32 / ACS_LANES``.

Throughput
~~~~~~~~~~

With ``ACS_LANES = 4`` the block decides one flow of each of two wells every 16 cycles,
125 flows per 1000 cycles, when both slots have wells waiting and the sink is always
ready.

Register port
-------------

Handshake
~~~~~~~~~

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and keeps
all four stable until a cycle in which ``reg_ack`` is high. ``reg_ack`` is high for exactly
one ``cfg_clk`` cycle per request, and ``reg_rdata`` and ``reg_err`` are valid in that
cycle. If ``reg_req`` is still high in the cycle after ``reg_ack``, that is a new request.
``reg_rdata`` is zero for a write and for a refused access.

With both clocks running at their nominal periods (``core_clk`` at 7.5 or 8.47 ns,
``cfg_clk`` at 20 ns) and neither reset asserted, a request
is acknowledged between 8 and 14 ``cfg_clk`` cycles after the first cycle in which
``reg_req`` is high, the request itself included. The port is ready for a new request from
the sixth cycle after ``reg_ack``. A request raised then or later is acknowledged in its
8th cycle, or in its 9th or 10th when a synchronizer resolves late. A request raised
sooner waits for the previous handshake to return first. Every access is performed by the
core in 7 ``core_clk`` cycles, counted from the first cycle in which the core sees the
request.

The core sees a request from the second ``core_clk`` edge after the ``cfg_clk`` edge that
ends the first cycle of the request in which the port is ready, or from the third edge when
the request synchronizer resolves late. A read of an address below 0x400 takes the
register's value at its sampling edge, the edge that ends the third of the seven cycles.
That is the fifth ``core_clk`` edge after the ``cfg_clk`` edge above, or the sixth when the
synchronizer resolves late. A write to an address below 0x400 takes effect at its sampling
edge. After a write that clears ENABLE the last beat can be transferred at the next edge,
and after a write that sets it the first beat at the second edge after it.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Bits not listed read as zero and are ignored on write.
Release 1.2 adds INFO.REVISION and WELL_COUNT. In release 1.1 INFO.REVISION reads 0 and
address 0x003 is not in the map.

===========  ==================  ======  ===========================================================
Address      Name                Access  Contents
===========  ==================  ======  ===========================================================
0x000        CONTROL             RW      bit 0 ENABLE: 1 accepts wells on ``s_axis``
0x001        STATUS              RO/W1C  bit 0 IDLE, bit 1 OVERFLOW (write 1 to clear),
                                         bit 2 PARTIAL (a buffer holds part of a well; beats
                                         held while every buffer is taken do not set it)
0x002        INFO                RO      bits 3:0 ``ACS_LANES``, bits 7:4 REVISION (1 from release 1.2)
0x003        WELL_COUNT          RO      from release 1.2: bits 15:0 COMPLETED, bits 31:16 TRUNCATED
0x010-0x01F  PENALTY[0..15]      RW*     bits 11:0 penalty ``i``
0x020-0x03F  FLOW_ORDER[0..31]   RW*     bits 1:0 nucleotide of flow order entry ``j``
0x040-0x05F  PHRED[0..31]        RW*     bits 5:0 quality for margin ``m``
0x400-0x5FF  EMISSION_TABLE_0    RW*     entry ``a`` half ``b`` at ``0x400 + 2a + b``
0x600-0x7FF  EMISSION_TABLE_1    RW*     entry ``a`` half ``b`` at ``0x600 + 2a + b``
===========  ==================  ======  ===========================================================

Half 0 of an emission-table entry holds bits 31:0 of the 64-bit word (phase class ``2k``
of table ``k``) and half 1 bits 63:32 (phase class ``2k + 1``), each as
``{mu[15:0], w[7:0], o[7:0]}``.

Access rules
~~~~~~~~~~~~

* CONTROL, STATUS, INFO and WELL_COUNT (from release 1.2) can be accessed at any time.
* A write to INFO or WELL_COUNT, and any access to an address not in the map, is refused.
* The registers marked RW* can be accessed only while CONTROL.ENABLE is 0 and STATUS.IDLE
  is 1. Any other access to them is refused.
* A refused access has no effect, returns ``reg_err`` = 1 and ``reg_rdata`` = 0.

STATUS.IDLE is 1 when no buffer is waiting, decoding, complete or draining, no traceback
job is queued or running, and the output path holds no beat. A partly filled buffer does
not count against it. Counted in ``core_clk`` edges from the edge of a transfer to the
sampling edge of a read, IDLE reads 0 at most 10 edges after a well's last beat, and
reads 1 at most 4 edges after the last call beat when nothing else is in the block.
PARTIAL reads 1 at most 6 edges after a well's first beat when a buffer is free to take
it.

Enable
~~~~~~

Setting ENABLE opens ``s_axis``. Clearing it closes ``s_axis`` from the next cycle: a beat
accepted in the cycle in which the write takes effect is kept. Wells already whole are
decoded and drained with the configuration in force. A partly filled buffer is kept, and
its well continues to fill once ENABLE is set again and is then decoded with the
configuration in force at that time.

Well counts
~~~~~~~~~~~

From release 1.2, WELL_COUNT holds two counts of the wells since the last core reset, each
modulo 65,536. COMPLETED counts a well at the ``core_clk`` edge after the one at which its
beat with ``m_axis_tlast`` is transferred. TRUNCATED counts a well that the 128-beat rule
closes, at the second edge after the one at which its 128th beat is transferred on
``s_axis``. That is the edge at which the well sets STATUS.OVERFLOW. COMPLETED also counts
a truncated well once its last beat has been transferred, because such a well is decoded
and drained like any other.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================================  ===========================================
Case                                                    Outcome
======================================================  ===========================================
OVERFLOW set by a well and cleared by a write in the    the bit is 1 (the set wins)
same cycle
a beat accepted in the cycle in which ENABLE clears     the beat is kept
a table, penalty, flow-order or Phred access while      refused, ``reg_err``
STATUS.IDLE is 0
two wells waiting when a slot becomes free              the older well is taken
both slots free and one well waiting                    the slot whose turn comes first takes it
a call write and a signal read on one buffer            the read first, the call one cycle later
a ring write and a traceback read on one ring           the write first
a drain finishing and a new well needing a buffer       the buffer is free in the cycle after
                                                        its last drain read
a WELL_COUNT count changing at the sampling edge of a   the read returns the count before the
WELL_COUNT read (from release 1.2)                      change, so it includes that well only if
                                                        the edge that counts it comes earlier
======================================================  ===========================================

Resets
------

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

A core reset clears the decoder, every buffer's state, both streams and every
configuration register (ENABLE 0, penalties, flow order and Phred table 0, OVERFLOW 0).
From release 1.2 it also clears both counts of WELL_COUNT.
Wells in the block are lost, including a partly filled one. While it is asserted
``s_axis_tready`` and ``m_axis_tvalid`` are low. The source and the sink of both streams
must be reset with it, because a well cut by the reset is not resumed.

The contents of the emission tables are undefined at power-up and after a core reset,
because the reset can arrive inside a macro access. They must be written before decoding
is enabled, and an entry read before it is written returns whatever the macro holds.
The well-buffer and ring contents are never read before they are written.

A register request made while the core is in reset, or cut by a core reset, is
acknowledged only after the core has left reset and performed it. Such a request can be
performed twice, once before the reset and once after it. ``reg_ack`` is never given for a
request while the core is in reset. A request is never performed again by a core reset
that begins after the first ``cfg_clk`` edge that follows its ``reg_ack``. A ``reg_ack``
that is high when a core reset begins ends its cycle. The reset may undo the access or
perform it again, and the next request is performed and answered on its own.

``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

A cfg reset clears only the ``cfg_clk`` side of the register port. It changes no register
apart from a write in flight (below), and the counts of WELL_COUNT keep their values and
go on counting through it (from release 1.2). ``reg_ack`` is low while it is asserted. A
request in flight is abandoned: the core completes it or not, and no acknowledge is given
for it. After the reset the port starts no new request until its synchronized acknowledge
has read low for 8 consecutive ``cfg_clk`` cycles, so a late acknowledge of the abandoned
request is never taken for a new one. A request raised in the first cycle after the reset
is held and performed after that wait. The reset reaches the port through two ``cfg_clk``
stages and the synchronized acknowledge reads high for two more cycles, so the wait ends
in the 12th cycle after the reset at the earliest, and such a request is acknowledged no
sooner than its 20th cycle.

Test mode
~~~~~~~~~

With ``test_mode`` = 1 both reset synchronizers are bypassed and the resets act from their
pins. ``scan_en`` = 1 shifts the scan chains. Neither is used in functional operation.
With ``test_mode`` = 1 and ``scan_en`` = 0 the block follows the rules above, except that
a reset takes effect and ends at its pin without the synchronizer's two cycles. A core
reset can then begin and end between two ``core_clk`` edges.
