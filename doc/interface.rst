=======================
Kilauea-DET interface
=======================

This is what a user of ``kdet_top`` sees at its ports. The arithmetic behind
the LLRs is in the specification (``doc/spec.rst``).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 491.52 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     -
     - 1 during scan test, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     -
     - chains 0 to 15 are partition ``c div 4``'s chain ``c mod 4``, 16 to
       22 the top's core chains from west to east, 23 the top's sample chain
   * - ``s_smp_tdata``
     - in
     - 64
     - ``clk_smp``
     - antenna samples
   * - ``s_smp_tuser``
     - in
     - 13
     - ``clk_smp``
     - tone tag, read on the first beat of a tone
   * - ``s_smp_tlast``, ``s_smp_tvalid``, ``s_smp_tready``
     - in, in, out
     - 1
     - ``clk_smp``
     - AXI4-Stream handshake
   * - ``s_chest_tdata``
     - in
     - 64
     - ``clk_core``
     - channel-estimate and configuration packets
   * - ``s_chest_tlast``, ``s_chest_tvalid``, ``s_chest_tready``
     - in, in, out
     - 1
     - ``clk_core``
     - AXI4-Stream handshake
   * - ``m_llr_tdata``
     - out
     - 64
     - ``clk_core``
     - LLRs
   * - ``m_llr_tuser``
     - out
     - 17
     - ``clk_core``
     - tone tag and flags, on every beat
   * - ``m_llr_tlast``, ``m_llr_tvalid``, ``m_llr_tready``
     - out, out, in
     - 1
     - ``clk_core``
     - AXI4-Stream handshake

A transfer takes place on a rising edge of its clock where ``tvalid`` and
``tready`` are both 1. ``tready`` may be 0 for any number of cycles. With no
tone or packet waiting inside the block, ``s_smp_tready`` and
``s_chest_tready`` are 1.

Samples
=======

A tone is 12 beats. The 768 bits of beats 0 to 11 (beat ``j`` is bits
``64j+63 .. 64j``) hold 32 samples of 24 bits: sample ``a`` is in bits
``24a+23 .. 24a``, with I in the lower 12 bits and Q in the upper 12. Beat 11
has ``s_smp_tlast``.

``s_smp_tuser`` is read on the first beat of a tone:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - slot (0 to 23)
   * - 10:5
     - tone within the group (0 to 47)
   * - 11
     - end of group: the group's last tone
   * - 12
     - end of symbol: the symbol's last tone

The upstream sends each symbol in rounds of up to four groups, at most one a
partition (slot mod 4), with the round's tones interleaved and its groups in
PRB order. The output keeps the order of the groups' first tones, and within a
group the order of its tones.

Channel estimates and configuration
===================================

Every packet starts with a header beat, whose bits 63:60 give its type. Bits
that no field uses are ignored.

.. list-table:: Configuration packet, one beat
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - slot
   * - 11:8
     - user count, 1 to 8
   * - 13:12
     - iterations, 1 to 3
   * - 23:16
     - step ``w``, UQ1.7
   * - 47:24
     - modulation of user ``u`` in bits ``26+3u .. 24+3u``: 1 QPSK, 2 16-QAM,
       3 64-QAM, 4 256-QAM
   * - 63:60
     - type 1

.. list-table:: H packet header
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - slot
   * - 31:16
     - ``N0``, UQ4.12
   * - 63:60
     - type 2

The header of an H packet is followed by exactly 96 beats, the last with
``s_chest_tlast``. Their 6,144 bits hold 256 entries of 24 bits, entry ``e``
in bits ``24e+23 .. 24e`` (I in the lower 12 bits). Entry ``8a + u`` is
``H[a][u]``. The port accepts at most 3 beats in any 4 consecutive cycles.

A slot becomes valid when both an H packet and a configuration packet for it
have been accepted, and the Gram engine has finished the H packet.

LLRs
====

A tone is output as 6 beats. The 384 bits of beats 0 to 5 hold 64 LLRs of 6
bits, LLR ``i`` in bits ``6i+5 .. 6i``. LLR ``8u + b`` belongs to user ``u``
(the bit order is in the specification). Beat 5 has ``m_llr_tlast``.
``m_llr_tuser`` is the same on every beat of a tone:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - slot
   * - 10:5
     - tone
   * - 11
     - end of group
   * - 12
     - end of symbol
   * - 16:13
     - flags

.. list-table:: Flags
   :header-rows: 1

   * - bit
     - name
     - set when
     - LLRs
   * - 0
     - sample
     - the tone had the wrong number of beats, or its tone number was 48 or
       more
     - detected from the samples as stored
   * - 1
     - table
     - the slot number was 24 or more, or the slot was not valid when the tone
       was dispatched
     - all 0
   * - 2
     - saturation
     - an active user's reciprocal or SINR was clipped (a zero diagonal,
       ``N0`` of 0, or an SINR beyond the range of its format); never set
       together with the table flag
     - detected with the clipped values
   * - 3
     - order
     - the tone's group broke the round rule
     - detected as usual

Output order
------------

Groups are output in the order of their first tones, and the tones of a group
in their order of arrival. The dispatcher keeps a log of groups. A group opens
at the first tone of its slot and closes at its tone with end of group.

A round is open from its first group until every group in it has closed, or
until a tone with end of symbol. The first group after that starts a new round
with rank 0, and each further group that joins the round takes the next rank.
A group joins the open round if the round has fewer than four groups and none
of them is of the same partition. A new group that cannot join breaks the
round rule: the open round ends at once, its open groups are closed as they
stand, and the new group starts a new round with rank 0. Every tone of the
breaking group carries the order flag. A group that is closed without its end
of group tone is output without an end-of-group beat.

A group also closes after its 54th tone, the size of a reorder ring, so the
next tone of its slot opens a new group, which breaks the round rule, even
when it was the last open group of its round. Slots 24
to 31 count as partition ``slot mod 4`` in this rule. A later tone
of a group that a rule break has closed opens a new group. A tone with end of
symbol also closes every group of its round. End of group
is set on the output of each tone that carried it. End of symbol is set on the
last tone output of the round in which a tone carried it. The merge outputs a
tone of a group that is still open only once a later tone of that group has
been detected or the group has closed, because until then it may be the
round's last tone and carry end of symbol. So output stops at an open group
until more input comes.

Slots and table rewrites
------------------------

A tone is detected with the slot's tables and configuration as they stood
when the dispatcher sent it. The top counts the tones of each slot that are in
flight. A configuration packet for slot ``s`` is taken into the block,
dispatch of ``s`` is held from the next cycle, and the port takes no further
beat while the count of ``s`` drains to zero and the packet is written.
An H packet is accepted into the top's staging memory whenever a staging half
is free. When the Gram engine has finished it, dispatch of ``s`` is held, the
copy into the partition waits until the count of ``s`` is zero, and dispatch
of ``s`` resumes when the copy ends. When a dispatch and a packet for the same
slot meet in one cycle, the dispatch goes first.

Which configuration a tone gets therefore depends on when it is sent. With
the FIFO empty, a staging credit free and no hold on its slot, the dispatcher
sends a tone at most 14 core cycles after the port took its last beat, and
its first word reaches the partition's pins a cycle later. With the Gram
engine and the slot idle, the copy of an H packet ends with its last
table-write beat at most 1,653 core cycles after the port took the packet's
last beat.

After each H packet or configuration packet the slot's partition measures the
slot's LLR gains again, before the slot's next tone, which then leaves up to
879 cycles later (``K = 3``, with ``LANES = 2``). The upstream may send each
partition at most two such table events in a symbol. More are handled, but the
symbol time is then not bounded. At two a symbol the quarter carrier still
keeps its rate: with ``LANES = 2`` a symbol takes at most 35,328 of its 35,714
cycles in partition 0, and at most 31,904 cycles in the testbench's
``workload`` run.

Malformed input
===============

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - a tone whose ``tlast`` comes before beat 11
     - the beats after ``tlast`` are taken as 0; sample flag
   * - a tone whose beat 11 has no ``tlast``
     - the tone ends at beat 11 and the beats up to ``tlast`` are dropped;
       sample flag
   * - tone number 48 or more
     - sample flag
   * - slot number 24 or more
     - dispatched to partition ``slot mod 4`` with zero LLRs; table flag
   * - a packet of unknown type
     - dropped up to its ``tlast``
   * - a configuration packet longer than one beat
     - ignored, and its beats dropped up to ``tlast``
   * - user count 0 or above 8, iterations 0, or a modulation code of 0 or
       above 4 for an active user
     - the slot's configuration is marked bad, so its tones get the table flag
   * - an H packet with fewer or more than 96 data beats
     - the slot is invalid until a good H packet for it is accepted, and keeps
       its configuration; extra beats are dropped
   * - a packet header with slot 24 or more
     - dropped up to its ``tlast``
   * - ``N0`` of 0, or a diagonal of the Gram matrix that is 0 or below
     - the reciprocal or SINR is clipped; saturation flag
   * - a group that breaks the round rule
     - see Output order

None of these can hang the block.

Resets
======

``rst_core_n`` and ``rst_smp_n`` are asynchronous at the pins and active low.
Each is synchronized in its own clock domain and passed down a pipelined reset
tree, so the logic sees it as a synchronous reset a few cycles after the pin.
Both clocks must run during either reset, because the synchronizers and the
FIFO handshake below need edges of both. At power-up both resets are asserted
together. Either can also be asserted alone while the other domain runs.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - counted in
     - minimum length
   * - ``rst_core_n``
     - ``clk_core`` cycles
     - 32
   * - ``rst_smp_n``
     - ``clk_smp`` cycles
     - 24

A shorter reset is not supported.

What each reset does
--------------------

A core reset clears the whole core domain, the four partitions included.
Every slot becomes invalid and must be loaded again with an H packet and a
configuration packet before its tones are detected, and tones of an invalid
slot get the table flag as usual. Tones in the detector, in the LLR merge and
in the sample FIFO are dropped without output. The sample side stops, drops
the tone it is receiving and holds ``s_smp_tready`` at 0 until the core is out
of reset. If the core reset interrupts a tone at the sample port, the ingress
drops the rest of that tone, up to and including its ``s_smp_tlast``, once it
runs again. The next tone is received normally. After a core reset the first
beat that ``s_chest_tready`` takes is read as a packet header, so a packet that
the reset interrupted is sent again from its header.

A sample reset clears the sample ingress. The tone being received is dropped,
and so are the tones waiting in the FIFO, except as described in Ports during
and after a reset for a tone that ends just after the pin falls. A tone that the core had already
started to read from the FIFO is completed. The core keeps its slots and the
tones it has already dispatched, whose LLRs are output as usual. Groups that
the dropped tones leave open are closed without end of group, as described in
Output order, and the next tone starts a new round. After the reset the first
beat accepted is the first beat of a tone.

A tone that the core popped from the FIFO before the reset and has not yet
dispatched belongs to the stream before the reset, even when it waits for a
staging credit until long after the reset (the LLR output held back, say). It
joins its group and round as if no reset had come, and is output with the
rest of them. Only then are the groups that are still open closed, so the
first tone of the fresh stream starts a new round with rank 0 and without the
order flag, and never joins a group or round of the old stream. The waiting
tone does not hold the sample reset. Its words are already in the core, so
the port takes the first beat of the fresh stream as after any sample reset
(Minimum length, below), and the fresh tones wait in the FIFO, which fills
and stops the port after four tones. The waiting tone is detected with its
slot's tables as they stand when it is dispatched.

When both are asserted together the outcome is that of a core reset, and the
sample ingress also starts afresh.

The FIFO is emptied from both sides through a two-way handshake. The side in
reset raises a request. The other side finishes a tone that it is reading,
stops, clears its pointer and acknowledges, and only then does the side in
reset leave reset with its own pointer at 0. So neither side ever sees a
pointer of the other that belongs to the time before the reset.

Minimum length
--------------

Every stage between the pin and a register is itself a register: the two
synchronizer stages, the two stages of the reset tree, and the top's and the
partition's registers on the partition's reset pin. A reset therefore reaches
each register as long as it was at the pin, only later, and these stages add
to the latency of the release but not to the length. A register behind a
clock gate sees the reset at the same edge as the others, because the reset is
ORed into the gate's enable and the gate's latch is open in the second half of
the cycle before that edge.

What the length has to cover is the FIFO handshake, which does not follow the
pin. We choose the length so that the acknowledge has arrived before the
release reaches the handshake, which then releases at once. With a sample
period of 2.03 ns and a wire delay of at most one core period on every
crossing (1 ns), the round trip of a core reset is:

.. list-table:: Handshake of a core reset
   :header-rows: 1

   * - step
     - time (ns)
   * - core request register
     - 1.0
   * - wire
     - 1.0
   * - sample synchronizer, with one period for a late capture
     - 6.1
   * - sample side stops, clears its pointer after 2 cycles and acknowledges
       after 6
     - 14.2
   * - wire
     - 1.0
   * - core synchronizer, with one period for a late capture
     - 3.0
   * - total
     - 26.3

That is 27 core cycles, plus one for the synchronizer's uncertainty at each
end of the reset, or 29. The minimum of 32 leaves 3 cycles in hand. The round
trip of a sample reset is longer in sample cycles, because the core first
completes a tone that it has popped:

.. list-table:: Handshake of a sample reset
   :header-rows: 1

   * - step
     - time (ns)
   * - sample request register
     - 2.0
   * - wire
     - 1.0
   * - core synchronizer, with one period for a late capture
     - 3.0
   * - core completes a popped tone (pop and 13 word reads)
     - 14.0
   * - core stops, clears its pointer after 7 cycles and acknowledges after
       15
     - 16.0
   * - wire
     - 1.0
   * - sample synchronizer, with one period for a late capture
     - 6.1
   * - total
     - 43.1

That is 22 sample cycles, and 24 with the synchronizer's uncertainty at each
end. The spacing of 2 sample cycles (7 core cycles) between request, pointer
clear and acknowledge makes sure that the receiving side captures them in that
order even with the full wire skew between the bits.

Ports during and after a reset
------------------------------

Edges below are counted from the first rising edge of the named clock after
the pin changes, as edge 1. A late capture in the synchronizer of the pin adds
one edge to each single figure. The figures for ``s_smp_tready`` after a core
reset cross both synchronizers and already cover it. The table gives the
last edge at which a transfer can still take place after the pin falls, and
the first edge at which one can take place again after it rises. A port is 0
between the two.

.. list-table::
   :header-rows: 1

   * - event
     - ``s_smp_tready`` (``clk_smp``)
     - ``s_chest_tready`` (``clk_core``)
     - ``m_llr_tvalid`` (``clk_core``)
   * - ``rst_core_n`` falls
     - last transfer at edge 7 at the latest
     - last transfer at edge 5
     - last beat at edge 5
   * - ``rst_core_n`` rises
     - first transfer at edge 5 to 8
     - first transfer at edge 13
     - no beat until a tone has been detected
   * - ``rst_smp_n`` falls
     - last transfer at edge 5
     - unchanged
     - unchanged
   * - ``rst_smp_n`` rises
     - first transfer at edge 7
     - unchanged
     - unchanged

After ``rst_core_n`` rises, ``s_smp_tready`` waits for the core side of the
FIFO, and its edge depends on the phase between the clocks, hence the range.
``s_chest_tready`` waits until every partition has reported that it is out of
reset. When the two resets overlap, asserted together or not, each port follows
the later of its two rows.

A sample beat that is accepted after a reset pin falls and before
``s_smp_tready`` goes to 0 belongs to the dropped tone, except that a tone
whose last beat is taken at edge 1 or 2 after ``rst_smp_n`` falls (3 with a
late capture) may still enter the FIFO, where it is kept or dropped like the
tones waiting there. No port accepts a
transfer while the logic behind it is in reset.

ECO revision
============

The ECO revision of the block has the same ports, packet formats, flags,
output order and reset behaviour as the base revision, and keeps its rate of
one tone every 32 cycles and the cost of a reload. Only LLR values differ.

A user whose Gram diagonal is 0.25 or less (a reciprocal of 4.0 or more,
``0x4000`` included) is refined with half the configured step, and its LLR
gain is measured with that half step. Such users are weak ones, received at
a quarter of unit power or less, or users with a zero H column. The LLRs of
these users, and of the users coupled to them, change when the slot has 2 or
3 iterations. With 1 iteration they agree with the base revision up to
rounding where ``inv`` does not clip, and users with a zero H column keep LLRs of 0. The step field of
the configuration packet keeps its meaning, and the block halves it for each
such user on its own. The specification's ECO revision section gives the
exact rule.
