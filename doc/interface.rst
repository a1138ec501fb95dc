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
     - 19
     -
     - chains 0 to 15 are partition ``c div 4``'s chain ``c mod 4``, 16 and
       17 the top's core chains, 18 the top's sample chain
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
``tready`` are both 1. ``tready`` may be 0 for any number of cycles.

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

Every packet starts with a header beat, whose bits 63:60 give its type.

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
``H[a][u]``. The port accepts at most 3 beats in 4 cycles.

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
     - an active user's reciprocal or SINR was clipped (a zero diagonal, or
       ``N0`` of 0)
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

A tone with end of symbol also closes every group of its round. End of group
is set on the output of each tone that carried it. End of symbol is set on the
last tone output of the round in which a tone carried it.

Slots and table rewrites
------------------------

A tone is detected with the slot's tables and configuration as they stood
when the dispatcher sent it. The top counts the tones of each slot that are in
flight. A configuration packet for slot ``s`` waits at the port while the
count of ``s`` is not zero, and dispatch of ``s`` is held while it is written.
An H packet is accepted into the top's staging memory whenever a staging half
is free. When the Gram engine has finished it, dispatch of ``s`` is held, the
copy into the partition waits until the count of ``s`` is zero, and dispatch
of ``s`` resumes when the copy ends. When a dispatch and a packet for the same
slot meet in one cycle, the dispatch goes first.

Malformed input
===============

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - a tone whose ``tlast`` comes before beat 11
     - the missing samples are 0; sample flag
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
     - the slot is invalid until it is loaded again; extra beats are dropped
   * - a packet header with slot 24 or more
     - dropped up to its ``tlast``
   * - ``N0`` of 0, or a diagonal of the Gram matrix that is 0 or below
     - the reciprocal or SINR is clipped; saturation flag
   * - a group that breaks the round rule
     - see Output order

None of these can hang the block.

Resets
======

To be completed with the reset lengths of the implementation.
