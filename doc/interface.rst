.. ============================================================================
.. interface.rst : ports, registers, tables and stream formats
.. ============================================================================

=====================================
Goshenite-COR interface specification
=====================================

Goshenite-COR correlates the samples of eight radar receivers against the
binary codes of four transmitters, sums each code period into four Doppler
hypotheses, removes the sidelobes of the strongest targets and streams each
frame out. This document gives everything that is seen at the ports of the
top, ``goshenite_cor``, and of its partition, ``cor_rx``, with the arithmetic
that fixes every output bit. The figures assume ``LANES = 48``, the value chosen from the first synthesis.
Where a figure depends on ``LANES`` the formula is given.

1. Clocks and resets
====================

1.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

=========== ======== ========= ===========================================
Clock       Port     Period    Logic
=========== ======== ========= ===========================================
core_clk    clk      1.000 ns  partitions, frame sequencer, alignment,
                               readout chain, AXI4-Stream output
fab_clk     hclk     2.500 ns  AHB-Lite slave and its register file
=========== ======== ========= ===========================================

In scan shift mode both clocks run at 10 ns. All logic uses the rising edge.

1.2 Resets
----------

Both resets are active low. ``rst_n`` belongs to ``core_clk`` and
``hresetn`` to ``fab_clk``. Each is synchronized in its own domain by two
flip-flops before it reaches the logic, so the logic leaves reset on the
second rising edge after the pin rises. The AHB-Lite bus interface (address
phase capture, ``hreadyout``, ``hresp``) is reset by ``hresetn`` directly,
sampled on ``hclk``. Every flip-flop has a synchronous reset or none. The
SRAMs are not reset, so the code and sidelobe tables keep their contents
through either reset.

The following table gives the effect of each reset when asserted alone.

=========================== ================================================
Reset asserted alone        Effect
=========================== ================================================
``rst_n``                   Every partition returns to idle and the running
                            frame is abandoned, including a packet that is
                            being sent. ``m_axis_tvalid`` is low from the
                            first edge of the reset until the core logic
                            leaves it. The overrun count, the core's copy of
                            the configuration and the output FIFO are
                            cleared, and ``STATUS.CFG_VALID`` falls.
                            Table writes still in the crossing FIFO and a
                            commit in flight are discarded. The fabric
                            registers keep their values. ``OVERRUNS`` reads
                            0 from when the fabric sees the core reset until
                            ``CORE_READY`` is 1 again, and then the count as
                            it counts up. A read never returns a value that
                            the count did not hold.
``hresetn``                 The fabric registers return to their reset
                            values. Table writes still in the crossing FIFO
                            and a commit in flight are discarded, and a
                            broadcast in progress is cut short. The core's
                            ``CFG_VALID`` falls once the core has seen the
                            reset, at most 3 ``hclk`` and 5 ``clk`` cycles
                            after ``hresetn`` falls. A frame accepted
                            before then, or already running, completes with
                            the configuration it latched at its start. The
                            overrun count is kept, and ``OVERRUNS`` shows it
                            again once ``CORE_READY`` is 1.
=========================== ================================================

After a reset of either domain alone, ``STATUS.CFG_VALID`` reads 0 and every
frame sync is ignored and counted until a ``COMMIT`` written after both
domains have left reset has been broadcast. A frame started after the reset
therefore runs with the register values of the last commit since then. The core
also ignores a frame sync in the first 63 cycles after ``rst_n`` rises
(section 2.3).

Neither side uses a crossing again until both domains are out of reset and
each has seen the other leave reset. While this is not so,
``STATUS.CORE_READY`` reads 0. An access to a core-domain resource
(``COMMIT``, either table) then receives an ERROR response while the core
domain is in reset, and waits while the crossing is being brought back into
use.

2. Top ports
============

2.1 Port list
-------------

All ports are on the south edge of the block, in the order of this table
from west to east, each bus least significant bit first. Receiver ``N``
runs from 0 to 7.

==================== ===== ========= =========================================
Port                 Dir   Clock     Function
==================== ===== ========= =========================================
``rxN_i[7:0]``       in    core_clk  receiver N sample, in-phase, signed
``rxN_q[7:0]``       in    core_clk  receiver N sample, quadrature, signed
``rxN_valid``        in    core_clk  receiver N sample strobe
``frame_sync``       in    core_clk  frame start request, one cycle
``hclk``             in              fabric clock
``hresetn``          in    fab_clk   fabric reset, active low
``hsel``             in    fab_clk   AHB-Lite slave select
``haddr[31:0]``      in    fab_clk   AHB-Lite address (bits 13:0 decoded)
``htrans[1:0]``      in    fab_clk   AHB-Lite transfer type
``hwrite``           in    fab_clk   AHB-Lite write
``hsize[2:0]``       in    fab_clk   AHB-Lite transfer size
``hburst[2:0]``      in    fab_clk   ignored
``hprot[3:0]``       in    fab_clk   ignored
``hmastlock``        in    fab_clk   ignored
``hwdata[31:0]``     in    fab_clk   AHB-Lite write data
``hready``           in    fab_clk   AHB-Lite bus ready
``hreadyout``        out   fab_clk   AHB-Lite slave ready
``hrdata[31:0]``     out   fab_clk   AHB-Lite read data
``hresp``            out   fab_clk   AHB-Lite response, 1 for ERROR
``m_axis_tdata``     out   core_clk  stream data, 128 bits
``m_axis_tvalid``    out   core_clk  stream valid
``m_axis_tready``    in    core_clk  stream ready
``m_axis_tlast``     out   core_clk  last word of a receiver's packet
``clk``              in              core clock
``rst_n``            in    core_clk  core reset, active low
``scan_en``          in              scan shift enable
``test_mode``        in              test mode
``scan_in[33:0]``    in              scan chain inputs
``scan_out[33:0]``   out             scan chain outputs
==================== ===== ========= =========================================

Chains 0 to 31 are the partitions' (chain ``4N + c`` is chain ``c`` of
receiver ``N``), chain 32 is the top's ``core_clk`` chain and chain 33 its
``fab_clk`` chain. ``scan_en`` and ``test_mode`` are held low in functional
operation.

2.2 Receiver inputs
-------------------

Each receiver delivers one sample every eight ``core_clk`` cycles with
``rxN_valid`` high for one cycle, at a phase of its own. A slot strobe
inside the block releases one sample of every receiver to the partitions
every eight cycles. At a slot in cycle ``T`` receiver ``N`` releases the
sample that is ``D_N`` places older than the most recent one among the
samples whose valid was high at the pins in cycle ``T - 2`` or earlier
(``D_N`` from ``RX_DELAY``, 0 to 7). If no such sample exists since reset,
the released sample is zero.

2.3 Frame sync
--------------

``frame_sync`` high in cycle ``c`` is accepted when every partition is idle
(its packet has been sent), the core holds a committed configuration
(``CFG_VALID``), no configuration broadcast is in progress and ``rst_n`` has
been high since cycle ``c - 63`` or earlier. An accepted sync restarts the slot
strobe, whose first slot is cycle ``c + 8``, and that slot carries sample 0
of period 0 of the frame. Slots then follow every eight cycles. A sync that
is not accepted is ignored and increments ``OVERRUNS``.

A sync in the cycle in which the previous frame's last word is transferred
on ``m_axis``, or in any later cycle, finds every partition idle. The
partitions can be idle sooner, from two cycles before that transfer with
``m_axis_tready`` high, and earlier with the stream stalled.

Only accepted syncs set the phase of the slot strobe. Its phase after a
reset is not defined and affects no frame. The wait after a core reset lets
every receiver's history fill with samples taken after the reset, so the
samples that a frame takes depend only on the cycle of its sync relative to
the receivers' valid strobes, and never on when a reset ended, provided the
valid strobes run through the reset and the wait after it.

A frame of ``N`` periods takes ``1024 N`` slots of samples. Its last plane
write follows about ``N + 1.13`` periods after its first sample, its
cancellation takes up to about 1.05 periods and the readout of all eight
packets about 1.01 periods, so frame syncs at full output rate must be at
least ``N + 4`` periods (``8192 (N + 4)`` cycles) apart.

2.4 AXI4-Stream output
----------------------

Each frame gives eight packets, one per receiver, in receiver order. Each
packet has ``9 + 16 LANES`` words (777 at ``LANES = 48``) in the format of
section 6, with ``m_axis_tlast`` on its last word. A word is transferred in
a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
``m_axis_tready`` may be low for any number of cycles and no word is lost.
``m_axis_tvalid`` never falls before its word is transferred, except at a
core reset.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave decodes ``haddr[13:0]`` of every transfer with ``hsel`` and
``hready`` high. IDLE and BUSY transfers receive an OKAY response with no
wait state. Every NONSEQ or SEQ transfer must be a 32-bit access
(``hsize = 2``) to a word-aligned address. An ERROR response takes two
cycles, as AHB-Lite requires, and a transfer that receives ERROR has no
effect. The following cases receive ERROR:

- an access with ``hsize`` other than 2, or to an address that is not
  word-aligned
- an address that no register or table occupies
- a write to a read-only register, or a read of a table
- a write to the code set that ``CODE_SET`` currently names
- a write to the sidelobe table while ``STATUS.TABLE_LOCK`` is 1
- an access to ``COMMIT`` or a table while the core domain is in reset

Every NONSEQ or SEQ transfer takes one wait state, so that ``hrdata``,
``hresp`` and ``hreadyout`` come straight from flip-flops. A transfer that
receives ERROR takes its wait state and then the two cycles of the ERROR
response. A table write also waits with ``hreadyout`` low while the crossing
FIFO (8 entries) is full or a commit is in flight, so table writes and
commits reach the partitions in the order of the bus. A write to ``COMMIT``
waits until the table writes before it have left the FIFO and the previous
commit has been broadcast, and the core broadcasts the commit only after
those writes, so a frame started after the commit uses tables that hold
every write made before it. ``COMMIT`` reads 0. Transfers in the first
cycles after ``hresetn`` rises wait until the logic behind the bus interface
has left reset, and an access to ``COMMIT`` or a table then waits until the
crossing is in use again (``CORE_READY``). A wait ends with ERROR if the
core domain is in reset or enters it.

3.2 Register map
----------------

The registers are listed in the following table. Offsets are byte addresses.
Reserved bits read 0 and are ignored on write.

====== =========== ==== ========= ============================================
Offset Name        Type Reset     Fields
====== =========== ==== ========= ============================================
0x000  ID          RO   see text  [31:8] 0x47C000, [7:0] ``LANES``
0x004  STATUS      RO   0         [0] CORE_READY, [1] CFG_PENDING,
                                  [2] TABLE_LOCK, [3] CFG_VALID,
                                  [4] TABLE_PENDING
0x00C  COMMIT      WO   -         any value starts a configuration transfer
0x010  OVERRUNS    RO   0         [7:0] frame syncs ignored, wrapping
0x020  PERIODS     RW   0         [5:0] periods per frame minus one
0x024  STEPS       RW   7         [2:0] maximum cancellation steps minus one
0x028  PSHIFT      RW   0         [4:0] right shift before the power
0x02C  SL_SCALE    RW   0         [1:0] sidelobe scale exponent minus 7
0x030  FA_CONST    RW   0x0140    [15:0] false-alarm constant, unsigned Q12.4
0x034  CODE_SET    RW   0         [0] code set used by later frames
0x038  RX_DELAY    RW   0         [3N+2:3N] alignment delay of receiver N
0x040  DSTEP0      RW   0         [15:0] phase step of Doppler hypothesis 0
0x044  DSTEP1      RW   0         [15:0] hypothesis 1
0x048  DSTEP2      RW   0         [15:0] hypothesis 2
0x04C  DSTEP3      RW   0         [15:0] hypothesis 3
0x1000 CODE        WO   -         code table, 256 words (section 3.4)
0x2000 SIDELOBE    WO   -         sidelobe table, 1,024 words (section 3.5)
====== =========== ==== ========= ============================================

``ID`` reads 0x47C00030 with ``LANES = 48``.

The status bits are defined in the following table. Bits from the core domain
are synchronized into ``fab_clk`` and lag the core by up to four ``hclk``
cycles.

============== =============================================================
Bit            Meaning
============== =============================================================
CORE_READY     both domains are out of reset and the crossings are in use
CFG_PENDING    a commit has not yet been broadcast to the partitions
TABLE_LOCK     a frame has been accepted and its cancellation has not ended
CFG_VALID      the core holds a configuration committed since the last
               reset of either domain, and CORE_READY is 1
TABLE_PENDING  the crossing FIFO or the table loader holds a table write
============== =============================================================

``TABLE_LOCK`` is defined only while ``CORE_READY`` is 1.

3.3 Configuration transfer
--------------------------

The registers from ``PERIODS`` to ``DSTEP3`` are a fabric-domain copy. A
write to ``COMMIT`` captures all of them at once and sends them to the core
by a request and acknowledge handshake. The core broadcasts the values to every partition and then sets
``CFG_VALID``. ``CFG_PENDING`` is 1 from the ``COMMIT`` write until the
broadcast has ended, so a frame sync issued after ``CFG_PENDING`` is seen at
0 uses the new configuration. Register writes after
the ``COMMIT`` write do not change the copy in flight. A partition latches
its configuration at the start of each frame, so a commit during a frame
applies from the next frame on. The core does not start a broadcast between
an accepted frame sync and that frame's first slot, so a frame never takes
part of a broadcast.

3.4 Code table
--------------

The code table holds two sets of four codes of 1,024 chips. Chip ``i`` of
transmitter ``t`` in set ``s`` is bit ``i mod 32`` of the word at byte offset
``0x1000 + 4 (128 s + 32 t + floor(i / 32))``. Chip value 0 stands for +1
and chip value 1 for -1, so ``s_t[i] = 1 - 2 c_t[i]``. The set in use by a
frame is the ``CODE_SET`` value of the commit in force when the frame
starts. A write to ``CODE_SET`` alone changes only the fabric register.

The slave answers ERROR to a write to the set that ``CODE_SET`` names at the
time of the write. The top also drops, without an error, a code write to the
set of the running frame, from the accepted frame sync until the frame's
cancellation has ended in every partition (the interval that ``TABLE_LOCK``
shows). A code write after that is stored and used, even while the frame's
packets still wait for ``m_axis_tready``. To change codes, software writes
the other set, then writes ``CODE_SET`` and ``COMMIT``. After a reset
``CODE_SET`` is 0, so set 1 can be loaded at once, and set 0 is loaded by
writing ``CODE_SET`` to 1 first.

3.5 Sidelobe table
------------------

The sidelobe table holds ``S[a][b][m]``, a signed 8-bit value for each
ordered pair of transmitters ``(a, b)`` and offset ``m`` from 0 to 255. It is
defined from the codes of the set in use as

    S[a][b][m] = round(2^k / 1024 x sum over n of s_a[n] s_b[(n - m + 128) mod 1024])

with ``k`` the sidelobe scale exponent, rounding half away from zero and
saturation to -128 and 127. The entry for ``a = b, m = 128`` (the main
lobe) is never read. Software computes the table and loads it. Entry
``S[a][b][m]`` is byte ``m mod 4`` (bits ``8 (m mod 4) + 7`` to
``8 (m mod 4)``) of the word at byte offset
``0x2000 + 4 (64 (4 a + b) + floor(m / 4))``.

Each pair of words at word offsets ``2j`` and ``2j + 1`` forms one 64-bit
memory word. A partition stores a table word by reading the memory word and
writing it back with that half replaced, so a write changes exactly its own
four entries, and words may be written in any order.

The slave answers ERROR to a sidelobe write while ``TABLE_LOCK`` is 1. Every
sidelobe write answered OKAY is stored. A write still in the crossing FIFO
when a frame starts reaches the partitions within about 50 cycles, long
before the cancellation of that frame starts (more than one period later),
and that cancellation uses it. A partition drops a sidelobe write only while
its cancellation runs, which a write answered OKAY never meets because
``TABLE_LOCK`` covers the cancellation of every partition.

3.6 Requests that meet
----------------------

The outcomes where requests can meet on one address or resource are given in
the following table.

======================================== =====================================
Case                                     Outcome
======================================== =====================================
Code write to the inactive set during a  The write is stored. The frame and
frame                                    the next, on either set, are exact.
``CODE_SET`` and ``COMMIT`` written      The commit waits for the queued
while code writes wait in the crossing   writes. A frame on the new set uses
FIFO                                     every one of them.
Code write to the set of the running     Dropped until the frame's
frame after ``CODE_SET`` has changed     cancellation has ended in every
                                         partition, even when ``CODE_SET`` no
                                         longer names the set. Stored and
                                         used after that.
Sidelobe write while ``TABLE_LOCK`` = 1  ERROR, no effect.
Sidelobe write that leaves the crossing  Stored before the frame's
after a frame has started                cancellation starts, and used by it.
Two writes to the halves of one 64-bit   Both stored, in either order, and
sidelobe word                            the word's other entries kept.
``COMMIT`` during a frame                The running frame keeps its
                                         configuration. The next uses the new.
Commit reaching the core between an      Broadcast after the frame's first
accepted sync and its first slot         slot. The frame uses the previous
                                         commit in full.
Register write during a commit in flight Kept in the register, not in the
                                         copy in flight.
Frame sync while any partition is busy,  Ignored, ``OVERRUNS`` increments.
during a configuration broadcast, or
before a commit made after the last
reset of either domain
Two syncs within one frame               The first starts the frame, the
                                         second is an overrun.
``m_axis_tready`` low at any time        The stream stalls, no word is lost,
                                         repeated or reordered, also across
                                         the end of one receiver's packet.
Access in the first cycle after          Wait states, then a normal response
``hresetn`` rises                        (ERROR for a core-domain resource if
                                         the core is still in reset).
Access in the first cycle after          ERROR for ``COMMIT`` and tables until
``rst_n`` rises                          ``CORE_READY``. Other registers OKAY.
Frame sync in the first 63 cycles after  Ignored and counted.
``rst_n`` rises
======================================== =====================================

4. Partition ports
==================

The partition ``cor_rx`` has the ports in the following table. Every input
is registered at the partition's edge and every output comes straight from
a flip-flop. ``rst_n`` is a synchronous reset, released by the top.

==================== ===== =============================================
Port                 Dir   Function
==================== ===== =============================================
``clk``              in    core clock
``rst_n``            in    synchronous reset, active low
``smp_i[7:0]``       in    aligned sample, in-phase
``smp_q[7:0]``       in    aligned sample, quadrature
``smp_valid``        in    slot strobe, one cycle in eight
``frm_start``        in    high with the first sample of a frame
``cfg_valid``        in    configuration bus write strobe
``cfg_addr[11:0]``   in    configuration bus word address
``cfg_data[31:0]``   in    configuration bus write data
``ro_data[127:0]``   out   readout word
``ro_valid``         out   readout word strobe
``ro_last``          out   last word of the packet
``ro_credit``        in    one credit per cycle high
``sts_busy``         out   a frame is running or its packet is not sent
``sts_lock``         out   a frame or its cancellation is running
``scan_en``          in    scan shift enable
``test_mode``        in    test mode
``scan_in[3:0]``     in    scan chain inputs
``scan_out[3:0]``    out   scan chain outputs
==================== ===== =============================================

4.1 Samples and frames
----------------------

``smp_valid`` is high in one cycle of every eight. ``frm_start`` is high
together with the ``smp_valid`` that carries sample 0 of period 0. It is
ignored while ``sts_busy`` is 1, except in the last two such cycles (the
cycle of ``ro_last`` and the one before it), where it is taken. Sample ``n``
of period ``p`` is the ``(1024 p + n)``-th sample from that one.
``smp_valid`` must keep its eight-cycle rhythm for the whole frame, and may
change its phase between frames. Outside a frame the samples are not used.
``sts_busy`` and ``sts_lock`` rise within three cycles of ``frm_start``.

4.2 Configuration bus
---------------------

A write takes one cycle with ``cfg_valid`` high, and writes come at most
one every four cycles. The address map is given in the following table.

================= ============================================================
``cfg_addr``      Contents
================= ============================================================
0x000 to 0x0FF    code table word ``128 s + 32 t + w``, as section 3.4
0x400 to 0x7FF    sidelobe table word ``64 (4 a + b) + floor(m / 4)``, as 3.5
0x800             PERIODS
0x801             STEPS
0x802             PSHIFT
0x803             SL_SCALE
0x804             FA_CONST
0x805             CODE_SET
0x808 to 0x80B    DSTEP0 to DSTEP3
================= ============================================================

The configuration registers have the fields and reset values of section 3.2
and are latched at ``frm_start``. A register written in the cycle of
``frm_start`` takes effect from the next frame. A code write in the cycle of
``frm_start`` is stored and used by that frame. A later code write for the
set of the running frame is dropped while the frame's passes read the codes
(``N + 1`` periods from ``frm_start`` for a frame of ``N`` periods), and is
stored after the frame's last plane write. The top's boundary for such
writes is given in section 3.4. A sidelobe write is stored by a
read-modify-write of its 64-bit memory word, which ends three cycles after
the write and needs the four-cycle spacing of the bus. It is dropped only
while the cancellation runs, from the last plane write of the frame until
``sts_lock`` falls, so a write during the frame's acquisition is stored and
used by the frame's cancellation. Writes to other addresses are ignored.
``sts_lock`` is 1 from ``frm_start`` until the cancellation ends.
``sts_busy`` is 1 from ``frm_start`` until the last word of the packet has
left on ``ro_data``.

4.3 Readout and credits
-----------------------

The partition sends a word only while it holds a credit, and each
``ro_credit`` cycle in which ``sts_busy`` is 1 at the port gives one credit.
The giver never lets the partition hold more than 31. The packet is the format of section 6, sent from the end of the
cancellation on, with ``ro_last`` on its last word. Credits left when the
packet ends, and ``ro_credit`` cycles while ``sts_busy`` is 0, are
discarded. The top gives credits to one partition at a time, in receiver
order, and moves to the next receiver when the last word of the packet
reaches its output FIFO. It keeps the credits it has given out, the words on
the way and the words in the FIFO within the FIFO's 16 entries, and takes
back the credits that a partition discarded at the end of its packet. A
partition starts its packet with no credit and the top gives one credit per
cycle while that sum is below 16, so the next receiver's first word waits
for a free entry whatever the state of ``m_axis_tready``.

5. Arithmetic
=============

5.1 Correlation
---------------

The lanes compute, for each transmitter ``t`` and range bin ``r`` from 0 to
``2 LANES - 1``, and for every period,

    R_t[r] = sum over n from 0 to 1023 of x[n] s_t[(n - r) mod 1024]

separately on I and Q, where ``x[n]`` is sample ``n`` of the period. The
sums are exact in 19 bits (the largest magnitude is 2^17).

5.2 Doppler rotation
--------------------

For period ``p`` of the frame and hypothesis ``d``, the phase is
``phi = (p x DSTEP_d) mod 65536`` and ``i = floor(phi / 256)``, with quadrant
``q = floor(i / 64)`` and ``j = i mod 64``. With the quarter-wave table
``T[k] = floor(16384 sin(pi k / 128) + 0.5)`` for ``k`` from 0 to 64, the
twiddle ``(c, s)`` is given in the following table.

=== ================= =================
q   c                 s
=== ================= =================
0   ``T[64 - j]``     ``T[j]``
1   ``-T[j]``         ``T[64 - j]``
2   ``-T[64 - j]``    ``-T[j]``
3   ``T[j]``          ``-T[64 - j]``
=== ================= =================

Each bin ``z = R_t[r]`` is rotated by the angle ``-2 pi i / 256``:

    y_I = floor((z_I c + z_Q s + 8192) / 16384)
    y_Q = floor((z_Q c - z_I s + 8192) / 16384)

The plane value ``P_d[t][r]`` (32 bits I and Q, two's complement, wrapping)
is set to ``y`` in period 0 and incremented by ``y`` in every later period.

5.3 Power, peak and noise
-------------------------

For a plane value ``v`` with ``PSHIFT = h``, the rounded component is
``u = floor((v + 2^(h-1)) / 2^h)`` (``u = v`` for ``h = 0``), saturated to
-32768 and 32767. The bin's power is ``u_I^2 + u_Q^2``. The bin index is
``8 LANES d + 2 LANES t + r``. The peak is the bin of highest power, and of
equal powers the one of lowest index. ``SUM`` is the sum of the powers of all
``32 LANES`` bins of the four planes, exact.

A cancellation step is taken while fewer than ``STEPS + 1`` steps have run,
the peak power is above zero, and

    512 LANES x peak power >= FA_CONST x SUM

(the peak is at least the mean power times ``FA_CONST / 16``). The test on
zero keeps a silent frame from recording empty targets.

5.4 Cancellation step
---------------------

A step records the peak as a target: its plane ``d*``, transmitter ``t*``,
range ``r*``, power and value ``P_d*[t*][r*]``. With ``A_d = P_d[t*][r*]``
for each plane as the step starts and ``k = SL_SCALE + 7``, every bin of
every plane is changed as follows.

- The bin ``(t*, r*)`` is set to zero in every plane.
- Every other bin becomes
  ``P_d[t][r] - floor((A_d S[t*][t][r - r* + 128] + 2^(k-1)) / 2^k)``,
  on I and Q separately.

The peak and ``SUM`` are then recomputed from the new values, and the test
of section 5.3 decides the next step.

6. Packet format
================

A packet has one header word, eight target words and ``16 LANES`` plane
words, in that order. The fields of the header are given in the following
table.

========= ==================================================================
Bits      Field
========= ==================================================================
[15:0]    frame number since the core reset, the first frame is 0, wrapping
[21:16]   PERIODS of the frame (periods minus one)
[27:24]   number of targets recorded, 0 to 8
[39:32]   ``LANES``
[106:64]  ``SUM`` after the last step, or before cancellation if none ran
others    0
========= ==================================================================

Target word ``k`` (0 to 7) describes the target recorded by step ``k``, or is
all zero if fewer than ``k + 1`` steps ran. Its fields are given in the
following table.

========= ==================================================================
Bits      Field
========= ==================================================================
[31:0]    I of ``P_d*[t*][r*]`` as the step started
[63:32]   Q of the same
[95:64]   power of the peak
[102:96]  ``r*``
[105:104] ``t*``
[109:108] ``d*``
[127]     1
others    0
========= ==================================================================

Plane word ``(d, r, e)``, for plane ``d`` from 0 to 3, range ``r`` from 0 to
``2 LANES - 1`` and transmitter pair ``e`` from 0 to 1, is word
``9 + 4 LANES d + 2 r + e`` of the packet. It holds ``P_d[2e][r]`` I in bits
31:0 and Q in bits 63:32, and ``P_d[2e+1][r]`` I in bits 95:64 and Q in bits
127:96.
