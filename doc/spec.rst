==========================
Kilauea-DET specification
==========================

Kilauea-DET detects the uplink of 32 receive antennas and up to 8 users
(layers) on one quarter of a 100 MHz carrier with 30 kHz tone spacing. For each
tone it forms the matched-filter output ``y_MF = H^H y``, refines the estimate
``x`` with up to three Richardson steps against the regularised Gram matrix
``A = H^H H + N0 I``, and turns ``x`` into bias-corrected max-log LLRs of 6
bits. The chip carries four of these detectors.

The block is one top level, ``kdet_top``, and one hardened partition,
``kdet_part``, placed four times. The top takes the antenna samples and the
channel estimates, computes each tone group's Gram matrix and reciprocals, and
restores the output order. Each partition detects the tones of its own slots.

This document is the specification of the design. ``doc/interface.rst`` gives
what is seen at the ports, and the bit-exact reference model in
``model/kdet_model.py`` implements the arithmetic defined here.

Throughput and organisation
===========================

A tone group is 4 PRBs (48 tones). The block holds 24 group slots. Slot ``s``
lives in partition ``s mod 4`` as local slot ``s div 4`` (0 to 5). Each
partition detects one tone every 128 core cycles, so the block detects one
tone every 32 cycles, or 31.25 Mtone/s at 1.0 GHz.

A quarter carrier has 69 PRBs, which is 17 full groups and one group of 12
tones. The 18 groups are split 5/5/4/4 over the partitions, so partition 0
carries 240 tones a symbol and needs 30,720 of the 35,714 core cycles of a
symbol (33.33 us plus the cyclic prefix share, 35.7 us at 30 kHz). The margin
is 14%.

The size parameter ``LANES`` (``kdet_pkg``) sets the complex MAC lanes of the
matched filter and of the Richardson unit. It is 2. With 1 the tone slot of a
partition doubles to 256 cycles and a chip needs eight detectors.

Number formats
==============

All arithmetic is on two's-complement integers. A complex value has its real
and imaginary parts in separate fields of the same format, real part in the
lower bits. ``Qm.n`` has ``m`` integer bits including the sign and ``n``
fraction bits; ``UQm.n`` is unsigned. Three helper functions define every
rounding and saturation:

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for ``s > 0``, with an arithmetic
  shift (round half up).
* ``sat(v, n)`` clamps ``v`` to the signed range of ``n`` bits.
* ``usat(v, n)`` clamps ``v`` to ``0 .. 2^n - 1``.

Complex operations apply them to each part.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
     - bits
     - note
   * - sample ``y[a]``
     - Q1.11
     - 12 + 12
     - antenna ``a`` = 0 to 31
   * - channel ``H[a][u]``
     - Q1.11
     - 12 + 12
     - antenna ``a``, user ``u``
   * - noise ``N0``
     - UQ4.12
     - 16
     - from the H packet header
   * - Gram ``A[u][v]``
     - Q4.12
     - 16 + 16
     - diagonal real
   * - matched filter ``yMF[u]``
     - Q4.12
     - 16 + 16
     - same scale as ``A``
   * - reciprocal ``d[u]``
     - UQ4.12
     - 16
     - 4.0 is ``0x4000``
   * - SINR ``s[u]``
     - UQ8.8
     - 16
     - slot constant from the Gram engine
   * - step ``w``
     - UQ1.7
     - 8
     - ``0x80`` is 1.0
   * - estimate ``x[u]``
     - Q4.12
     - 16 + 16
     - 1.0 is one unit of symbol amplitude
   * - LLR
     - integer
     - 6
     - -32 to 31

Gram engine (top)
-----------------

For ``u <= v``, with exact integer sums over the 32 antennas::

    P[u][v] = sum_a conj(H[a][u]) * H[a][v]
    A[u][v] = sat(rnd(P[u][v], 10), 16)              for u < v
    A[v][u] = (Re A[u][v], sat(-Im A[u][v], 16))
    A[u][u] = sat(rnd(Re P[u][u], 10) + N0, 16)      imaginary part 0

The products are Q2.22, so ``rnd(., 10)`` gives Q4.12. The sums fit in 30
bits and the accumulator has 40.

Reciprocal and SINR of each user, both by restoring division that returns the
floor of the quotient::

    d[u] = 0xFFFF, d_sat = 1                        if A[u][u] <= 0
    d[u] = min(0xFFFF, floor(2^24 / A[u][u]))       otherwise, d_sat = 1 if clipped

    s[u] = 0xFFFF, s_sat = 1                        if N0 = 0
    s[u] = usat(floor(A[u][u] * 2^8 / N0) - 2^8, 16) otherwise, s_sat = 1 if clipped at either end

``s[u]`` is the SINR of user ``u`` alone, ``mu / (1 - mu)`` with
``mu = 1 - N0 / A[u][u]``, which reduces to ``A[u][u] / N0 - 1``. It is a
constant of the slot, so we compute it once per group at the top instead of
once per tone in each partition. The partition's gain passes add the other
users' interference to it.

Matched filter (partition)
--------------------------

::

    Y[u]   = sum_a conj(H[a][u]) * y[a]              exact, under 2^28
    yMF[u] = sat(rnd(Y[u], 10), 16)

Richardson refinement (partition)
---------------------------------

The slot's configuration gives ``K`` (1 to 3 iterations) and the step ``w``.
The step applied to user ``u`` is ``w[u] = w`` in the base revision.
The same unit also runs the gain passes of a slot (see below).
``x(0) = 0``, and for ``k = 0 .. K-1``::

    z[u]  = rnd(sum_v A[u][v] * x[v], 12)        exact 40-bit sum; 0 when k = 0
    r[u]  = sat(yMF[u] - z[u], 16)
    p[u]  = sat(rnd(d[u] * r[u], 12), 20)
    q[u]  = rnd(w[u] * p[u], 7)
    x[u]  = sat(x[u] + q[u], 16)

All eight users are updated from the same ``x(k)``, whatever the user count,
so the H columns of inactive users still couple into the active ones. The
upstream sends zero columns for users it does not schedule. The first step
needs no MAC pass, because ``x(0) = 0``.

In the ECO revision a user whose reciprocal is 4.0 or more updates with half
the step: ``w[u] = w >> 1`` when ``d[u] >= 0x4000``, else ``w``. The same
``w[u]`` is used in the gain passes. The ECO revision section below gives
the comparison bit by bit and what it changes at the ports.

Gain passes (partition)
-----------------------

The bias and the SINR of a user depend on how much of its own symbol, and
how much of every other user's, the Richardson steps leave in its estimate.
With coupled users this is not the diagonal figure ``(1 - (1 - w)^K) mu``.
For example, with ``A = [[1, 0.5], [0.5, 1]]``, ``w = 1`` and ``K = 2`` the
estimate is ``0.75 s``, and with ``K = 1`` each user keeps gain 1 but sees
the other at 0.5, so its SINR is 4 however small ``N0`` is.

So the partition measures the gains with the same Richardson unit and the
same steps that the tones take. For each user ``v`` of the slot it runs one
gain pass, which is an ordinary Richardson run of ``K`` steps with the slot's
``A``, ``d`` and ``w[u]``, and with ``yMF`` replaced by column ``v`` of
``A - N0 I``, the matched filter's output for a unit symbol of user ``v``
alone and no noise::

    c[u]    = A[u][v]                             for u != v
    c[v]    = (sat(Re A[v][v] - N0, 16), 0)
    T[u][v] = x[u] after K steps from yMF = c

Then, for each user ``u``::

    g[u]   = usat(Re T[u][u], 13)                                      UQ1.12
    I[u]   = sum over v != u, v < n of (Re T[u][v]^2 + Im T[u][v]^2)  exact, Q.24
    P      = g[u]^2                                                   Q.24
    s'[u]  = 0                                      if P = 0
    s'[u]  = 0xFFFF                                 if N0 = 0 and I[u] = 0
    s'[u]  = min(0xFFFF, floor(P * 2^8 / I[u]))     if N0 = 0, otherwise
    s'[u]  = floor(s[u] * P / (P + rnd(s[u] * I[u], 8)))   otherwise   UQ8.8

where ``n`` is the slot's user count.

``s'`` is the SINR of the estimate, ``1 / (I / g^2 + 1 / s)``, which adds the
residual interference to the noise-limited SINR ``s`` of the Gram engine.
Only ``N0 = 0`` drops the noise term. A clipped ``s`` of 0xFFFF still counts
as noise, so that ``s'`` never reads higher than the clipped ``s`` allows.
With orthogonal columns ``T`` is diagonal, ``g`` is ``(1 - (1 - w)^K) mu``
within rounding and ``s' = s``.

``s'`` leaves out the noise that the steps carry over from other users'
matched-filter outputs, so it reads high where users are strongly coupled
and ``K`` is 2 or more: at a correlation of 0.8 and 20 dB, ``K = 2`` and
``w = 1`` it reads 19.8 dB against 15.6 dB. The LLRs are then too large by
that ratio, while their signs are right. Computing that noise needs eight
more passes on the unit vectors and a matrix product on the lanes, which
the present budget does not hold.

All eight columns are run whatever the user count, and users at or above the
count add no interference, because they do not transmit. A user that leaves
by a configuration packet keeps its H column in ``A`` until the next H
packet. In the ECO revision the passes use the halved steps too, so the gain
follows the ECO with no change of its own.

A table write to a local slot (a G word of the slot or its configuration)
marks the slot's gains stale. The Richardson unit runs the eight passes of a
stale slot before it takes the slot's next tone, and also on its own while
no tone is waiting and the matched filter is idle, between other slots'
tones. A write to the slot while its passes run starts them again from the
first column, so the stored values always follow the last write. While a
tone of the slot waits for the passes it stays in flight, so the top cannot
write the slot, and its slot release comes after the passes' last read.

Post-detection takes each pass's ``x`` in place of a tone and accumulates
``g`` and ``I``. After the last pass it computes ``s'`` with two serial
dividers and stores, for each of the 48 users of the six slots, the two
values that the tones use: the reciprocal ``inv`` of ``g`` for the user's
modulation and the LLR scale ``kk`` (16 bits each, as defined below). A
configuration write changes the modulation, so it marks the slot stale too.

A pass takes 29, 69 or 109 cycles in the Richardson unit for ``K`` of 1, 2
or 3, and 23 cycles in post-detection, and the store is complete 112 cycles
after the last pass. With ``LANES = 2`` a tone that waits for its slot's
passes leaves 319, 599 or 879 cycles later than one that does not, so a
reload costs the partition at most 9 tone slots, 1,152 cycles. A tone whose slot has not been written
meets no pass.

The upstream may send each partition at most two table events in a symbol,
an H packet or a configuration packet each, so the whole quarter carrier (18
groups) can be reloaded every three symbols, well above the one reload of
every group in each slot of 14 symbols that the block needs. Since a slot's
passes wait for its next tone, a symbol can meet the passes of two events of
the symbol before as well as its own. With ``LANES = 2`` partition 0 then
needs at most 30,720 + 4 x 1,152 = 35,328 of the 35,714 cycles of a symbol. The testbench's
``workload`` run measures 31,904 cycles in its slowest symbol with two
reloads a partition, and at most 928 cycles of passes in a round.

Post-detection and LLRs (partition)
-----------------------------------

For each active user (``u`` below the slot's user count) with ``m`` bits per
dimension (QPSK 1, 16-QAM 2, 64-QAM 3, 256-QAM 4), with the slot's ``g`` and
``s'`` from the gain passes (``inv`` and ``kk`` are stored once a slot)::

    den   = rnd(g[u] * AMP[m], 16)                                    Q.12
    inv   = 0xFFFF                                 if den = 0
    inv   = min(0xFFFF, floor(2^22 / den))         otherwise           UQ6.10
    zr    = sat(rnd(Re x[u] * inv, 10), 18)                           Q.12, PAM level units
    zi    = sat(rnd(Im x[u] * inv, 10), 18)
    kk    = usat(rnd(s'[u] * SCALE[m], 14), 16)                       UQ8.8

``AMP[m]`` is the PAM amplitude of a
unit-power constellation, ``sqrt(3 / (2 (M - 1)))`` with ``M = 4^m``, in
UQ0.16, and ``SCALE[m]`` is ``4 AMP^2`` in UQ2.14:

.. list-table:: Modulation constants
   :header-rows: 1

   * - ``m``
     - constellation
     - ``AMP[m]``
     - ``SCALE[m]``
   * - 1
     - QPSK
     - 46341
     - 32768
   * - 2
     - 16-QAM
     - 20724
     - 6554
   * - 3
     - 64-QAM
     - 10112
     - 1560
   * - 4
     - 256-QAM
     - 5026
     - 386

Each dimension ``z`` (``zr`` for the in-phase bits, ``zi`` for the quadrature
bits) gives ``m`` soft bits, with ``L = 4096`` as one PAM level::

    f0 = z
    h1 = |z|                      f1 = 2^(m-1) L - h1        (m >= 2)
    h2 = |h1 - 2^(m-1) L|         f2 = 2^(m-2) L - h2        (m >= 3)
    h3 = |h2 - 2^(m-2) L|         f3 = 2^(m-3) L - h3        (m = 4)
    LLR_b = sat(rnd(kk * f_b, 20), 6)

This is the usual piecewise-linear max-log LLR of Gray-coded PAM, with levels
at the odd integers and a positive LLR for a bit of 0. Bit 0 of each dimension
is 0 for positive levels. For example, a 16-QAM in-phase level of +3 carries
bits (0, 1) and -1 carries (1, 0).

LLR ``8u + b`` of a tone record is the in-phase bit ``b`` (``b < m``), and LLR
``8u + m + b`` the quadrature bit ``b``. LLRs of inactive users and unused bits
are 0.

Table layout
============

A partition holds six local slots.

.. list-table:: Partition memories
   :header-rows: 1

   * - memory
     - macro
     - content
   * - H tables
     - three ``fakeram_256x64``
     - local slot ``l`` in macro ``l div 2`` at base ``128 (l mod 2)``
   * - G table
     - one ``fakeram_256x64``
     - local slot ``l`` at base ``40 l``
   * - staging
     - one ``fakeregfile_128x64``
     - 8 tones of 16 words, tag in bits 63:48 of word 0

H word ``32 u + a`` of a slot (``u`` = 0 to 3) is ``{H[a][u+4], H[a][u]}``,
each entry 24 bits (``{Q, I}``), entry ``u`` in bits 23:0 and ``u+4`` in bits
47:24. Bits 63:48 are 0.

G word ``8 u + v`` (``u`` = 0 to 3) is ``{A[u+4][v], A[u][v]}`` with each
entry as ``{Im, Re}`` of 16 bits, ``A[u][v]`` in bits 31:0. G word ``32 + u``
(``u`` = 0 to 7) holds ``d[u]`` in bits 15:0, ``s[u]`` in bits 31:16, ``N0``
in bits 47:32, ``d_sat`` in bit 48 and ``s_sat`` in bit 49.

The configuration of a local slot is a register written through the table
write bus, in the layout of the configuration packet (``doc/interface.rst``).

Staging word ``j`` (0 to 15) of a tone holds samples ``2j`` and ``2j+1``,
``y[2j]`` in bits 23:0 and ``y[2j+1]`` in bits 47:24. Word 0 carries the
tone's 16-bit tag in bits 63:48.

Partition boundary
==================

Every pin of ``kdet_part`` is registered on both sides, so the wire between a
top register and a partition register gets a whole cycle less the two
registers' own delays. The sample and table-write buses are broadcast to the
four partitions, each with its own valid.

.. list-table:: ``kdet_part`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset from the top's reset tree, active low
   * - ``reset_done``
     - out
     - 1
     - registered; 1 once every register of the partition is out of reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains
   * - ``smp_valid``
     - in
     - 1
     - a staging word for this partition
   * - ``smp_first``
     - in
     - 1
     - word 0 of a tone
   * - ``smp_data``
     - in
     - 48
     - two samples
   * - ``smp_tag``
     - in
     - 16
     - with word 0: bits 2:0 local slot, bit 3 no usable tables, bits 15:4
       returned unchanged
   * - ``smp_credit``
     - out
     - 1
     - one pulse for each tone whose staging space is free again
   * - ``tw_valid``
     - in
     - 1
     - a table write for this partition
   * - ``tw_target``
     - in
     - 2
     - 0 H, 1 G, 2 configuration
   * - ``tw_addr``
     - in
     - 10
     - H: ``128 l + word``; G: macro address; configuration: local slot
   * - ``tw_data``
     - in
     - 64
     - word
   * - ``llr_valid``, ``llr_last``
     - out
     - 1
     - beat of an LLR record; the sixth beat has ``llr_last``
   * - ``llr_data``
     - out
     - 64
     - LLRs, beat ``j`` holds bits ``64j+63 .. 64j`` of the 384-bit record
   * - ``llr_tag``
     - out
     - 16
     - the tone's ``smp_tag``, on every beat
   * - ``llr_sat``
     - out
     - 1
     - an active user's ``d_sat`` or ``s_sat`` was set
   * - ``llr_ready``
     - in
     - 1
     - the partition sends a beat only in a cycle in which its registered
       copy of ``llr_ready`` is 1
   * - ``slot_release_valid``, ``slot_release_slot``
     - out
     - 1, 3
     - the partition has made its last read of this local slot's tables and
       configuration for a tone

The dispatcher starts with 8 staging credits for each partition and sends a
tone only against a credit. The top asserts ``llr_ready`` while its skid
buffer for that partition has room for 4 more beats. A table write is always
accepted. When it meets a lane's read on the same single-port macro, the write
goes first and the lane stalls for that cycle with its accumulators held.

A tone whose tag has bit 3 set is detected as usual, but its LLRs are output
as 0 and its ``llr_sat`` is 0, because its tables are stale or were never
written.

Tone timeline in a partition
============================

A partition works on three tones at once, one in each stage of 128 cycles:
the matched filter of tone n+2, the Richardson refinement of tone n+1 and the
post-detection of tone n. The matched filter reads one H word and one sample
a cycle for 128 cycles. The Richardson unit needs ``6 + (K - 1) (32 + M + 6)``
cycles with an ``M``-stage multiplier, about 90 for ``K = 3``. Post-detection
takes 16 cycles a user. After a table write to a slot, the slot's eight gain
passes go ahead of its next tone, at most 9 tone slots in all. So a tone leaves its partition about 3 x 128 cycles
after its staging is complete, plus the boundary registers.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - setup / hold uncertainty
     - domain
   * - ``clk_core``
     - 1.000 ns
     - 10 ns
     - 30 / 8 ps
     - everything but the sample ingress
   * - ``clk_smp``
     - 2.0345 ns
     - 10 ns
     - 60 / 8 ps
     - sample ingress and the FIFO's write side

The clocks are asynchronous. The only data crossing is the sample FIFO, whose
Gray pointers and reset handshake pass through two-stage synchronizers and are
bounded by ``set_max_delay`` of one core period. In ``func`` the test inputs
are held at 0. In ``shift`` ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns.

Every flip-flop is a scan flip-flop of the kit. Scan chains stay in one clock
domain: four chains in each partition and eight at the top (seven on
``clk_core``, one on ``clk_smp``). No chain ends on the first stage of a
synchronizer. Clock gates are the kit's ICG cell behind ``kdet_clock_gate``,
whose test enable is ``scan_en``, so every register shifts in ``shift``.

Clocks and resets
=================

The sample FIFO is the only path from ``clk_smp`` to ``clk_core``. It holds
four tones in the 64x64 register file, each in a region of 16 words with the
tag word at offset 0 and the 12 sample words at offsets 1 to 12. Both
pointers count whole tones in three bits of Gray code, the third being the
wrap bit. The write side moves its pointer when it writes a tone's tag word,
which is the tone's last write, and the read side moves its pointer after the
tone's last read. So the core side never sees part of a tone, and the sample
side never rewrites a region that is being read. Because the pointers count
tones, the FIFO holds four tones, not the 4.9 that 64 words would hold.

The stored tag word also carries the tone's beat count in bits 17:14. The read
side outputs sample words past the count as 0 and clears the tag word above
bit 13. Word 0 of a tone reaches the dispatcher 3 core cycles after its pop,
and words 1 to 12 follow on the next 12 cycles.

A sample reset alone reaches the dispatcher as a flush from the FIFO's read
side. The read side serves every pop issued up to the cycle in which the
reset request reaches it, because ``fifo_tone_ready`` is registered and a pop
keeps the side busy. It delivers that tone's 13 words into the dispatcher's
tone buffer whatever the staging credits, and only then clears its pointer,
acknowledges and raises the flush. The end of the sample reset therefore never
waits for a commit, and fresh tones may enter the FIFO while a popped tone
waits, but the dispatcher pops none of them before that tone is committed.

The flush closes every group of the round log that is still open, without
end of group, so that the next tone starts a new round with rank 0. A tone
that the dispatcher has popped but not yet committed still belongs to the
stream before the reset, however long it waits for a staging credit, a slot
hold or ring space. The flush then waits in ``flush_waiting`` until the cycle
after that tone's commit, so the tone is planned and logged in the round of
its own stream, and the flush closes what is still open after it. A group
that the tone itself closed (end of group, end of symbol, the tone limit or a
break of the round rule) is not closed a second time. The first tone of the
fresh stream therefore starts a new round in every case, as C4 of the design
review fixed it for the tones left in the FIFO. Like every tone, the waiting
tone is detected with its slot's tables as they stand at its commit, so a
slot that is reloaded while it waits gives it the new tables.

Each reset pin passes ``kdet_reset_sync`` and then a reset tree of a root
register and one register for each unit. A partition's reset passes one more
register at the top and the partition's own pin register. Every register is
reset synchronously. The top counts a partition's ``reset_done`` only after it
has seen it at 0 since its own reset, because the partition's reset starts and
ends later than the top's.

The FIFO's two sides reset each other through a handshake of a request and an
acknowledge in each direction. Each side spaces its request, its pointer clear
and its acknowledge by the counts below. Each spacing is longer than the 1 ns
wire bound plus two periods of the receiving clock, so the receiving side
captures the three in that order whatever the skew between the bits.

.. list-table:: Handshake spacing
   :header-rows: 1

   * - side
     - pointer clear after
     - acknowledge after
   * - sample
     - 2 ``clk_smp`` cycles (4.07 ns, against 3.0 ns)
     - 6 ``clk_smp`` cycles
   * - core
     - 7 ``clk_core`` cycles (7 ns, against 5.07 ns)
     - 15 ``clk_core`` cycles

The minimum reset lengths, and what the ports show during and after each
reset, are given in the Resets section of the Kilauea-DET interface.

Size
====

The first synthesis of each level (ORFS, slow corner, before scan and timing
repair) gave these counts:

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - cell area
     - flip-flops
   * - ``kdet_part``
     - 26,000
     - 71,445
     - 8,803 um2
     - 6,667
   * - ``kdet_top`` (own logic)
     - 14,000
     - 42,192
     - 6,100 um2
     - 10,819
   * - block (four partitions and the top)
     - 118,000
     - 327,972
     -
     -

The design is well over the plan with ``LANES = 2``. In the partition the
multipliers dominate: each complex MAC lane has four real multipliers of
1,100 to 1,900 cells, the turnaround and post-detection add ten more, and the
post-detection unit has eight dividers. At the top the LLR merge (per-record
tags, four skid buffers) and the Gram engine's flop buffers are the largest
parts. ``LANES = 1`` would remove one MAC lane from each unit but double the
tone slot to 256 cycles, which misses the block's rate of one tone every 32
cycles, so ``LANES`` stays at 2. No function was added or cut to move the
count. Less buffers and ties, the counts are 67,639 and 38,674 cells, under
the size check's bound of 1.5 times the limits' cell ceilings (78,000 and
42,000).

The gain passes after RTL freeze (design review C1) added 48 stored
reciprocals and LLR scales, eight interference sums and two dividers to the
partition, and removed the per-tone gain pipeline and seven of the eight
per-tone reciprocals. To weigh ``LANES`` again, the partition was
synthesized with both settings at the same commit (ORFS, slow corner):

.. list-table::
   :header-rows: 1

   * - ``kdet_part``
     - cells
     - less buffers and ties
     - cell and macro area
     - flip-flops
     - tone interval of the block
   * - ``LANES = 2``
     - 75,101
     - 71,015
     - 12,459 um2
     - 8,072
     - 32 cycles
   * - ``LANES = 1``
     - 57,270
     - 54,041
     - 10,358 um2
     - 7,189
     - 64 cycles

``LANES = 1`` saves 18,000 cells a partition, a quarter, but halves the rate
to one tone every 64 cycles, below the 23 Mtone/s the carrier needs (31.25
Mtone/s at 32 cycles). ``LANES`` stays at 2. The 71,015 cells stay under the
size check's bound of 78,000, and cells and macros fill 55% of the frozen
outline's core before placement, against 52% at freeze.

RTL freeze
==========

The RTL was frozen after the partition's first full pass and the top's pass
through global routing (runs kdet_part 06 and kdet_top 08), at the commit
that declares it in the README. Those runs called for no change to the
synthesized logic. The assertions of the LLR
merge and the dispatcher are now checked only after a reset held for four
cycles, because gate-level simulation starts every flip-flop at random, the
reset synchronizers included. They stay out of synthesis, so the netlists are
unchanged (a Yosys equivalence check of each changed module against the
earlier one proved every cell).

One change followed the freeze, for a failing test. The partition's final
netlist failed the bench's scan run in gate-level simulation (run kdet_part
06), because a scan shift in mid-traffic scrambles every block's state
through the real chains and the dispatcher's assertions fired before the
next reset. The six copies of the reset qualifier became one simulation-only
module, ``kdet_check_arm``, which also holds the assertions off from
``scan_en`` until the next reset held for four cycles. Its instances and the
``scan_en`` inputs of the merge's group log and the dispatcher's slot
counters are read only outside synthesis. Elaborated by Yosys with
``SYNTHESIS`` defined, before and after the change, the top's 259 modules
hold the same cells of every type, and only those two inputs are new. Line coverage was 100% in the partition and
branch coverage 99.2%, and the top's benches cover 99.9% and 99.4%.

The partition's outline at freeze is the one that the 52% starting
utilization gives: a core of 98.064 x 231.39 um inside a die of 100.224 x
233.55 um, for 8,803 um2 of cells and 3,090 um2 of SRAMs. This outline never
grows. Later RTL changes need a reason from a report, a review or a failing
test. Two have been made since, both after the top's first full pass:

* The LLR gain ignored coupling between users (design review C1), which the
  model's own test showed. The partition now measures the gain with its gain
  passes (see Gain passes), reviewed again as G1 to G5. Synthesis grew from
  71,500 to 75,101 cells at the same settings, and the outline stays.
* The top's two core scan chains of 5,255 flops set every pattern's shift
  time at three times the partitions'. The top now declares 24 scan ports in
  the RTL, so that its seven core chains are no longer than a partition's.
  The ports are tied to 0 in the RTL and stitched by the flow, so the
  synthesized logic is unchanged.

Floorplan
=========

Partition
---------

The partition outline is fixed by a starting utilization of 52% on its first
synthesis. Cells of 8,803 um2 and macros of 3,090 um2 (four 256x64 SRAMs of
16.72 x 42 um and one 128x64 register file of 8.36 x 33.6 um) need
11,893 / 0.52 = 22,871 um2 of core. A core of 98.064 x 231.39 um (22,691 um2,
52.4%) is a whole number of placement sites and rows; the die is 100.224 x
233.55 um, with the core 1.08 um inside it. The tall shape lets the four
west-edge macros stand in one column and keeps every partition pin on the
short north edge, facing the top's strip.

The three H macros and the staging register file stand in a column along the
west edge, from the north staging, H0, H1, H2, mirrored so that their pins
(all on one edge of the kit's macros) face east into the matched filter. The
G macro stands in the north-east corner with its pins facing west into the
Richardson lanes and the turnaround, which is where the ECO goes. A strip of
10.8 um under the north edge is kept for the boundary registers. In front of
every macro pin edge a strip of 4 um is held at half density for the hold
buffers that the SRAM inputs need, and every macro has a row halo of 1.08 um.

The pins are on the north edge in M5, west to east ``smp_``, ``tw_``,
``clk_core`` at the centre, ``llr_``, ``slot_release``, then reset, test and
scan. The grid has M1 and M2 rails, M5 straps every 5.4 um over the cells and
across every macro's M4 pins, and M6 straps every 5.4 um that are the
partition's supply pins. Signals route on M2 to M6.

Top
---

The four partitions stand in one row, P0 to P3 from west to east, all R0,
with their lower-left corners at x = 1.104, 111.36, 221.616 and 331.872 um.
That leaves plain channels of 10.03 um between them, within the 12 um limit.
The two 256x128 SRAMs stand stacked at the east end, 11.9 um east of P3, with
their pins facing west towards the merge. A strip of 52.9 um above the
partitions holds the top's own logic, ordered like the pins: the sample
ingress and the 64x64 FIFO in the west, the channel-estimate ingress, the H
staging SRAM and the Gram engine in the middle, the LLR merge in the east. The
die is 461.808 x 288.63 um (1.60:1). The north edge carries the three buses
west to east, samples, channel estimates, LLRs, each with bit 0 furthest west
and its handshake after its data; the west edge carries the clocks, resets,
test controls and scan. The grid adds M7 straps every 5.4 um over the
partitions' M6 pins, M8 every 20 um and M9 every 40 um, which carries the bump
sites on a 40 um array. M8 is that dense so that the M9 straps, which end at
the last M8 strap they meet, reach over the strip of top logic. The SRAMs get
M5 straps every 2.16 um across their M4 supply bars. The top routes on M2 to
M7.

Port budgets
------------

Port budgets count from the mean clock arrival at each level's port
registers. At the top they are the specification's: samples 900 ps of
2,034.5, channel estimates 400 ps and LLRs 450 ps of 1,000, and 2 ns of 10 in
``shift``. Every partition pin is registered on both sides, so the path from a
top register to a partition register is shared half and half: each partition
port has an input or output delay of 500 ps (-min 0), which leaves 470 ps for
the pin's own wire and buffering after the 30 ps of uncertainty. In ``shift``
every partition port has 2 ns. Hold at a partition pin gets no credit for the
top's clock-to-output.

Scan chains
-----------

Every flip-flop is swapped for the kit's scan flip-flop (``SDFH``) after the
floorplan, with its scan enable on ``scan_en``. The chains are stitched after
global placement, by location, within one clock domain. The flip-flops of a
domain are split by x into bands of equal count, one chain a band. A chain
runs from the north edge down through the rows of its band's west half and
back up through its east half, and each row is taken in the other direction
from the one before, so that the scan wires stay short. A synchronizer's first
stage is always followed by its own second stage, so that the first stage
feeds nothing but the second and no chain ends on it. Every flip-flop is on
the rising edge, so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flip-flops
   * - ``kdet_part``
     - 0 to 3, west to east
     - ``clk_core``
     - 2,012 each
   * - ``kdet_top``
     - 16 to 22, west to east
     - ``clk_core``
     - 1,500 to 1,506
   * - ``kdet_top``
     - 23
     - ``clk_smp``
     - 290

At the top the chains run through columns of 10.8 um instead of rows,
alternately down and up, because the partitions leave no horizontal layer
for the top's wires and a row-wise chain would hop across them.

Once the tree is built, the top's chains are put in a new order before any
hold is repaired. Each chain keeps its flip-flops and its ports, and visits
them in the order of a walk down the clock tree: a leaf's registers in
columns, then the branches below each buffer or clock gate, the one of latest
mean arrival first. With a 5% derate, a hop between two registers whose
clock paths part near the root sees hold against it whatever their mean
latencies, so neighbours on a chain should share their clock path down to the
leaf or close to it. Ordered by location alone, the chains took 13,287 hold
buffers (run kdet_top 08).

The top's ports ``scan_in[15:0]`` and ``scan_out[15:0]`` go straight to the
partitions' chains, four a partition. No chain of the top is longer than a
partition's, so the partitions' chains set the shift time of a pattern
(2,012 stages, 20.1 us at 10 ns, in kdet_part 08). The floorplan check holds
the top's longest chain to that length. The kit's scan
flip-flop has only an inverted output, so every stage of a chain inverts.
Each ``scan_in`` and ``scan_out`` has a buffer beside its pin.

Clock trees
-----------

Each partition builds its own tree from its ``clk_core`` pin with BUFx12
cells, and its wires are estimated on M5, where the tree is routed. The tree
builder would put the SRAMs and register files on a macro tree of their own,
clocked well apart from the registers that talk to them. Their clock pins are
therefore taken off the clock before the tree is built. After it, each macro
gets a BUFx12 of its own beside its clock pins, fed from the input of the
leaf buffer that serves the nearest register without a clock gate, so that
the macro is clocked with that leaf but does not load it. The partition's
registers are clocked 297 ps after its pin on the mean at SS (260 to 336 ps,
kdet_part 07), and the views record this delay for each corner.

The top's ``clk_core`` is built in two parts (``flow/top/clock_trunk.tcl``
and ``clock_balance.tcl``). A trunk of BUFx12 runs from the west pin along
the middle of the strip to a root above the middle of the partition row,
where it splits into a west and an east buffer. Each of these drives the
taps of its half: one tap beside each partition's ``clk_core`` pin, all four
at the same wire length from the root, and one tap for each group of the
top's sinks. The groups are the registers of each column of the strip (split
at the channel centres), the clock gates of each column with small (up to 32
registers) and large branches, and the port registers of each bus
(``m_llr_*`` and ``s_chest_*``). The tree builder then builds only below the
taps and the gates. Last, each tap gets BUFx4 delay cells until the mean
arrival of its registers at SS meets that of the latest group, a
partition's registers counting at their tap's arrival plus the partition's
own delay.

The targets follow from the 5% derate and the hold margin. A path between
two registers is derated over the part of their clock paths that they do not
share, so with clock paths parting at the side buffers the derate costs about
0.05 x 2 x 430 ps = 43 ps of hold or setup, against 60 to 90 ps when the
paths part near a 700 to 860 ps root (run kdet_top 10). The group means must
lie within a few ps of each other, well inside the 5 ps hold margin of the
top's repair plus the 8 ps uncertainty, and each bus's port registers within
30 ps of their mean. On the top of run kdet_top 11 the group means at SS lay
within 662 to 678 ps, the LLR port registers within 11 ps, and repair after
the tree needed 1,117 hold buffers against 3,880 to 4,225 before.
``clk_smp`` keeps a small tree of its own in the north-west (190 to 197 ps at
its port registers). Timing is repaired at both corners once the tree is
built, after the SDC is read again with the tree's mean arrival as the
reference of the port budgets.

Closure ECO
-----------

The top's last repair runs on the global router's wire estimate, and the
routed wires differ from it: in kdet_top 13 the repair read hold +5.2 ps,
and sign-off read -12.5 ps at FF on 104 endpoints behind one clock leaf
whose wire from its parent came out longer than estimated. The top's final
stage therefore ends with a closure ECO on the routed database
(``flow/eco/closure_eco.tcl``, run by the flow as its fill stage's hook,
so that ``make`` reruns it whenever the routed database or the script
changes):

* the routed top is extracted with the kit's extraction rules and timed at
  SS and FF in the flow's mode, whose constraints are never kinder than
  sign-off's;
* a register clock pin with more than 80 ps of slew at SS moves to the
  nearest leaf of the same root (the same clock gate or tap, through
  buffers only) whose driver is nearer and has no macro in the box between
  them; a clock buffer whose sinks still see more than 80 ps takes the
  next size (BUFx12 to BUFx16f to BUFx24). The limit of 60 ps holds at TT,
  and the buffer's output slew at SS is 1.46 times that at TT over its
  table, so 80 ps stands for about 55 ps;
* each endpoint with hold under 15 ps at either corner, or under 25 ps at a
  macro's pin, gets a BUFx2 (RVT) in front of its pin, in up to six rounds,
  unless its setup slack would fall under 10 ps, which the script then
  reports. The margin is for the new route: in kdet_top 14 a ring SRAM's
  address pin left at +10 ps read -2.3 ps at sign-off;
* each endpoint with setup under 10 ps at SS has the cells of its worst
  path swapped to SLVT, one at a time, where the endpoint gains and hold
  through the cell stays over 10 ps; hold buffers and the clock network are
  left alone;
* the new and resized cells are legalized with every other cell locked, and
  every signal and clock net is routed again on the guides, as the ECO
  revision's script does, since the detailed router cannot keep the
  unchanged nets' wires;
* a path that the router ends with a stub of zero extension 9 nm or less
  past its previous point loses the stub (it adds no metal, and the GDS
  writer's DEF reader would drop the extension before it);
* fill, supplies and antennas follow, the database is written, and only
  then is it extracted again for the report, since the extraction takes the
  router's patches out of the wires; the stage stops if the route is not
  clean.

A top that needs none of these edits is left as routed. The flow's own
hold repair after global routing is left out at the top
(``flow/top/post_grt.tcl`` repairs slew, load and setup only): in kdet_top
14 it looped over 370 passes on one register at the LLR merge's corner,
twice, and ``-max_passes`` did not bound it. In kdet_top 14 the closure ECO
put in 744 buffers and resized two leaf drivers; sign-off then read hold
at FF -2.3 ps on one SRAM address pin that the ECO had left at +10 ps
before the reroute, and the clock slew at the one register whose leaf
driver was resized stayed at 95.9 ps at TT, so a wire, not a driver, sets
it there.

ECO revision
============

The ECO revision changes one rule of the Richardson refinement. A user whose
reciprocal is 4.0 or more updates with half the slot's step, in the tones and
in the gain passes alike::

    w[u] = w >> 1      if d[u] >= 0x4000
    w[u] = w           otherwise

``d`` is UQ4.12, so 4.0 is ``0x4000`` exactly and takes the half step. The
comparison is therefore true when bit 15 or bit 14 of ``d[u]`` is set, and
the partition tests exactly these two bits of the G word that loads the
user's reciprocal. In terms of the Gram diagonal, a user takes the half step
when ``0 < A[u][u] <= 1024`` (0.25) and when ``A[u][u] <= 0``, where ``d`` is
clipped to ``0xFFFF``. A diagonal of 1025 gives ``d = 0x3FF0`` and the whole
step, while 1024 and 1023 give ``0x4000`` and ``0x4010`` and half the step.
The shift drops the last bit of the step, so a step of ``0xFF`` becomes
``0x7F`` for such a user.

The Richardson unit picks ``w[u]`` when it loads the slot's constants for a
tone or a gain pass, in the same cycle as ``d[u]``. A gain pass therefore
runs with the same ``w[u]`` as the slot's tones, and ``g`` and ``s'``
measure the halved step. Nothing else in the arithmetic changes.

At the ports the revision changes LLR values and nothing else. The users
concerned are the active users with ``d[u] >= 0x4000`` and the users coupled
to them through ``A``, whose estimates and gains each step mixes. With ``K = 1`` the
half step scales a user's estimate and its measured gain alike, so the LLRs
agree with the base revision up to rounding where ``inv`` does not clip. A user with a zero H column
keeps an estimate of 0 whatever its step, so its LLRs do not change either.
There is no new port or field, and the flags, the output order, the latency,
the cycle counts and the cost of a reload are those of the base revision. The
new gates lie between two registers inside the Richardson unit, the G read
register and the user's step register, so no path to or from a pin changes
and the partition's port budgets stand as they are.

The ECO configurations of both levels run the base testbench on the patched
RTL:

.. list-table::
   :header-rows: 1

   * - runs
     - case
     - what they cover
   * - ``workload``, ``corners``, ``symbol24``, ``malformed``, ``rewrite``,
       ``sparse``, ``backpressure``, ``scan``, ``coupled``,
       ``coupled_random``
     - the base cases as they stand
     - every base run on the ECO RTL, the tone interval of 32 cycles
       included. No base case has an active user with ``d >= 0x4000`` and
       a non-zero H column, so the model gives the same LLRs in both
       revisions, and the case check fails if that ever stops being true.
   * - ``resets``
     - ``reset``
     - the two base reset runs as one run with twice the sweeps (68 sample,
       12 core and 12 joint resets, every cycle of a sample transfer),
       because sign-off takes at most twelve runs
   * - ``eco_steps``
     - ``eco/eco_steps``
     - in every partition, every ``K`` and every step from ``0x40`` to
       ``0xC0``, with users at ``d`` of ``0x3FF0``, ``0x4000`` and
       ``0x4010`` and one at ``0x8000`` or ``0xCCCC``, each coupled to a
       stronger user, at 16-QAM to 256-QAM. Every tone of a slot with ``K``
       of 2 or 3 has other LLRs in the base revision, so the run fails on
       the base RTL.

ECO on the layout
-----------------

The ECO revision is made on the base partition's routed database by
``flow/eco/part_eco.tcl`` (``make eco-part``), and the top's ECO revision
reads the base top with the ECO partition's views (``make eco-top``). The
frozen RTL and the base flow are not touched; the patch in ``eco/`` is
applied to a copy (``make eco-rtl``), which the ECO's synthesis and its
sign-off read.

The script finds the gates' places from the base netlist by name: the
eight ``w_word`` registers of each bit, the step register that feeds them
(through its buffers, with the polarity checked), and ``g_q[15]`` and
``g_q[14]``, whose QN outputs give the comparison. It adds ten cells in the
Vt of the registers beside them:

* ``hi = NAND(QN15, QN14)``, true when ``d >= 0x4000``, and
  ``lo = AND(QN15, QN14)``, its complement;
* for bits 0 to 6, ``AO22(hi, step[i+1], lo, step[i])``, and for bit 7,
  ``AND(step[7], lo)``, each driving the D pins of that bit's eight
  ``w_word`` registers.

The buffers that then drive nothing are removed. No register is added, so
no clock leaf or scan chain changes. Each gate starts at the centre of the
pins it drives; the fill cells under it are removed, and the legalizer moves
only the new cells while every base cell is locked. The global router
routes the changed nets incrementally. The detailed router then routes
every signal net again on the guides: with the wires of the unchanged nets
kept, it routed the whole block again over them and stood at 760,415
violations a third of the way through (kdet_part 09, twice). Fill, the
supplies, extraction and GDS follow. Placement, the clock tree, the pins and
the outline are the base's; sign-off's frozen check compares them, with the
removed fill cells as its one exception, and its goal counts the cells
added and moved (at most 200).
