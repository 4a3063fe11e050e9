.. ============================================================================
.. specification.rst : design, floorplan, clocking and budgets
.. ============================================================================

===========================
Goshenite-COR specification
===========================

1. Design
=========

Goshenite-COR is the correlator of a phase-coded MIMO radar with four
transmitters and eight receivers. Each receiver delivers one complex sample
(8-bit I and Q) every eighth cycle of the 1.0 GHz core clock, without stall.
For each code period of 1,024 chips the block correlates the samples against
the binary codes of the four transmitters, which gives ``2 LANES`` range bins
per transmitter (96 at ``LANES = 48``, the value set from the first
synthesis). A Doppler accumulator
rotates each period's bins by four Doppler hypotheses and sums up to 64
periods coherently into a frame. Between frames a sidelobe canceller removes
the auto- and cross-correlation sidelobes of the strongest targets, and the
frame is then streamed out on a 128-bit AXI4-Stream. Software configures the
block and loads its code and sidelobe tables through a 32-bit AHB-Lite slave
on the 400 MHz fabric clock.

The block is one top, ``goshenite_cor``, which holds eight copies of one
hardened partition, ``cor_rx``. Receiver N is processed in instance
``u_rxN``. All SRAMs are inside the partitions. The top holds the AHB-Lite
slave with its register file, the table loader, the frame sequencer, sample
alignment, the readout chain and the AXI4-Stream output. What is seen at the
ports and registers, and the arithmetic that fixes each output bit, are
defined in the Goshenite-COR interface specification. The word layouts of
the memories are given in the Goshenite-COR memory map.

The main figures of the design are given in the following table.

============================== ==========================================
Quantity                       Value
============================== ==========================================
Receivers, transmitters        8, 4
Sample rate per receiver       125 MS/s, one sample every 8 core cycles
Code period                    1,024 chips = 1,024 samples = 8,192 cycles
Range bins per transmitter     ``2 LANES`` (128)
Doppler hypotheses             4
Periods per frame ``N``        1 to 64
Cancellation steps per frame   1 to 8
SRAM macros                    25 per partition, 200 in all
Cells (planned)                25,000 per partition, 12,000 in the top
Core clock, fabric clock       1.000 GHz, 400 MHz, asynchronous
============================== ==========================================

Figures marked planned are estimates that are measured after placement and
corrected from the first placed run.

2. Partition datapath
=====================

2.1 Data flow
-------------

The partition works on whole code periods. A ping-pong sample buffer
collects one period in one bank while the other bank, which holds the
previous period, is replayed eight times, once for each lag group. Lag group
``g`` (0 to 7) is transmitter ``floor(g / 2)`` and half ``g mod 2``, so lane
``j`` of pass ``g`` computes range bin ``r = (g mod 2) LANES + j`` of that
transmitter. The units are listed in data-flow order in the following table.

==================== ============================================= =======================
Unit                 Function                                      Rate
==================== ============================================= =======================
Sample writer        Packs four samples into a 64-bit word and     one write per 32 cycles
                     writes the bank that is filling
Sample reader        Reads the replayed bank, registers the        one sample per cycle
                     sample and broadcasts it to the lanes
                     through one register copy per group of 8
                     lanes, kept from merging in synthesis
Code generator       Reads the active code set (32 chips a word),  about 35 reads a pass
                     shifts one chip a cycle into a
                     ``LANES``-bit register, and reloads that
                     register from a shadow copy at each pass
                     boundary
Lanes                ``acc += chip ? -x : x`` on I and Q. At the   one add per cycle and
                     last sample of a pass the sum moves to the    lane
                     lane's shadow register and the accumulator
                     restarts with the first product of the next
                     pass
Unload               Two-level pipelined mux (groups of 8 lanes,   one bin per 16 cycles
                     then the groups) over the shadow registers.
                     Each bin carries its transmitter, range and
                     its period's first and last flags
Doppler accumulator  Twiddle from a 16-bit phase accumulator and   four planes per 16
                     a quarter-wave sine table, one time-shared    cycles
                     pipelined multiplier, read-modify-write of
                     each plane. Period 0 writes instead of adding
Canceller            Up to 8 steps after the frame's last write,   3 cycles from read to
                     each over the four planes in turn, with the   write-back
                     four transmitters of a plane in parallel
Readout              Header, target list and the four planes, two  one word per cycle
                     bins of one range per 128-bit word            against credit
==================== ============================================= =======================

2.2 Pass and period timing
--------------------------

A period is 1,024 samples at one sample every 8 cycles, so it lasts 8,192
cycles. A pass reads the 1,024 samples of the replayed bank in order at one
sample per cycle and takes 1,024 cycles. The eight passes therefore fill the
8,192 cycles of the next period with no spare cycle, and they must run back
to back without a bubble. Pass 0 of a replay must start less than about 500
cycles after its period boundary, for the reason given in section 3.2.

The unload reads one bin every 16 cycles, because the Doppler accumulator
spends one multiplier cycle on each of the 16 real products of a bin (four
hypotheses, four products each). The ``LANES`` bins of a pass take
``16 LANES`` cycles and are unloaded during the next pass, so

    16 LANES <= 1024

which holds with no margin at ``LANES = 64``. Pass 7 of a period is unloaded
during pass 0 of the next period, which is why each bin carries its period
flags.

The cycle budget of a frame is derived in the following table at
``LANES = 64``, the largest legal value, which bounds the other two.

===================================== =================================== ===============
Interval                              Derivation                          Periods
===================================== =================================== ===============
Samples of a frame                    ``1,024 N`` samples x 8 cycles      ``N``
Replay of the last period             8 passes x 1,024 cycles             1.000
Unload of its last pass               64 bins x 16 cycles = 1,024         0.125
Last plane write after first sample   sum of the above and the pipeline   ``N + 1.13``
Cancellation, 8 steps                 8 x 1,080 = 8,640 cycles            1.05
Readout of 8 packets                  8 x 1,033 = 8,264 cycles, plus 8    1.02
                                      credit round trips of about 13
                                      cycles
Frame                                 sum                                 ``N + 3.2``
Frame sync spacing                    with about 0.8 period of margin     ``N + 4``
===================================== =================================== ===============

The readout of 8 x 1,033 words alone takes 1.01 periods. The top moves to
the next receiver only when the last word of a packet has reached its
output FIFO, so each packet also costs one credit round trip. The margin
of about 0.8 period (6,500 cycles) covers these round trips and short stalls
of ``m_axis_tready``. Frame syncs at full output
rate must therefore be at least ``8192 (N + 4)`` cycles apart.

2.3 Canceller
-------------

While the frame's last period is written, the power of each final bin is
computed and each plane keeps its peak and its power sum. The noise power is
the sum over the four planes divided by the ``32 LANES`` bins, and the
threshold test multiplies instead of dividing. A step is taken while fewer
than the configured number of steps have run and the global peak is at least
the noise power times the false-alarm constant.

A step records the peak as a target and reads the value of each plane at
the peak's transmitter and range. It then takes from each bin of each plane
that plane's value times the sidelobe table entry for the pair of
transmitters and the range offset, scaled by ``2^-k``. The bin of the peak itself is set to zero
in every plane, so the main lobe never comes from the table and the table
holds sidelobes only. Cancelling in all four planes keeps a target that lies
between two hypotheses from taking every step. The peak search and the power
sums run on the written-back values, so the noise estimate falls as targets
are removed.

Each plane macro alternates read and write slots, so the read-to-write
latency must be odd. It is 3 cycles, from the read request to the write
request of the same bin, with the sidelobe table read issued 3 cycles ahead
of the plane read. One plane takes ``4 LANES + 8`` cycles (``2 LANES``
ranges, each read and written, and the pipeline), and one step takes
``4 (4 LANES + 8)`` cycles plus the drain of the pipeline and an 18-cycle
threshold test, ``16 LANES + 56`` cycles in all (824 at ``LANES = 48``).
The plan's latency of 5 cycles was cut to 3 when the multiplier and the
write-back add were pipelined, because the sidelobe read moved ahead of the
plane read instead. The next step starts only after the last written value
has passed the peak search and the threshold test. Its reads of the plane
values may hit a bin written in the last cycles of the previous step, which
the SRAM returns new because the write comes first. A test must place the
peak at the last bin written.

2.4 Bit widths and rounding
---------------------------

The widths are listed in the following table. The exact arithmetic,
including all rounding, saturation and wrapping, is given in the Goshenite-COR
interface specification, section 5.

=================== ============================== ================================
Value               Width                          Reason
=================== ============================== ================================
Sample              8 bits I and Q, signed         input format
Lane sum            19 bits I and Q                ``1024 x 128 = 2^17`` needs 18
                                                   bits of magnitude and a sign
Twiddle             16 bits, Q1.14                 ``T[64] = 16384``
Rotated bin         rounded to the lane scale      ``+8192``, then ``/ 16384``
Plane value         32 bits I and Q, wrapping      64 x ``2^17 sqrt 2`` is below
                                                   ``2^24``
Power input         16 bits, after ``PSHIFT``      saturated to -32768 and 32767
Bin power           32 bits, unsigned              at most ``2^31``
Power sum           43 bits                        ``32 LANES`` bins of ``2^31``
Sidelobe entry      8 bits signed, scale ``2^-k``  ``k = 7`` to 10
=================== ============================== ================================

The lane accumulator is sized by the full-scale case: an all-ones code
against a constant input of -128 sums to ``+131,072 = 2^17``, which wraps an
18-bit signed accumulator.

3. Memories
===========

3.1 Banking
-----------

The memories are built from the listed 128x64 and 256x32 single-port macros,
25 per partition and 200 in all. The withdrawn 256x64 macro is not used. The
roles of the macros are given in the following table, and the word layouts
and macro areas in the Goshenite-COR memory map.

================= ================= ===== ======================================
Memory            Macro             Count Word address
================= ================= ===== ======================================
Sample buffer     fakeram7_128x64   4     bank ``b``, half ``h = floor(n / 512)``,
                                          address ``floor((n mod 512) / 4)``
Code replicas     fakeram7_256x32   1     ``128 s + 32 t + floor(i / 32)``
Sidelobe table    fakeram7_128x64   4     macro ``b``, address
                                          ``32 a + floor(m / 8)``
Doppler planes    fakeram7_128x64   16    macro ``(d, t)``, address ``r``
================= ================= ===== ======================================

Each macro has a one-cycle read. Where several macros feed one register
(the two halves of a sample bank, the four transmitters of a plane at the
accumulator, the planes and transmitter pairs at the readout), the bank mux lies between the macro outputs
and that register in the read cycle, so the latencies of the datapath are
the same as with single macros. The sidelobe macros are divided by the
second transmitter ``b`` and the Doppler macros by plane and transmitter, so
that the canceller reads the four transmitters of a plane, and their four
table entries, in one cycle.

3.2 Sample buffer
-----------------

Each bank of the sample buffer is split by sample index, samples 0 to 511
in one macro and 512 to 1023 in the other. Pass 7 of a replay ends in the
next period, while the writer has already started to fill the same bank with
that period's samples. The writer starts at the low addresses and the end of
pass 7 reads the high addresses, so the two fall on different macros. Let
``L`` be the cycle, counted from a period boundary, in which pass 0 of a
replay starts. Counted from the boundary at which the writer starts to
refill a bank, pass 7 of that bank's last replay reads samples 0 to 511 in
cycles ``L - 1024`` to ``L - 513``. The writer's first word (samples 0 to 3)
is written about 25 cycles after the boundary, so ``L`` must stay below
about 500 cycles.

3.3 Code macro
--------------

The code macro has two users. The code generator reads the active set,
about 35 words a pass (32 streamed words and the preload of the shadow
register), never in adjacent cycles, and has priority. Table writes go to the
inactive set. A write that meets a read waits in a one-entry holding
register and is written in the next free cycle, which comes at most one
cycle later. The table loader issues at most one write every four core
cycles, so the holding register is always empty when the next write comes.
The macros have no write mask, so tables take only 32-bit writes.

3.4 Simulation models
---------------------

The project has its own simulation models of both macros, because the
kit's model of the 128x64 macro is an empty stub and its 256x32 model ORs
the written data into the word. In both models a write replaces the word,
and the output holds its value in a write cycle and in a cycle with the
enable low.

4. Sizing
=========

``LANES`` is the sizing parameter. The lane groups of the unload mux make it
a multiple of 8, and the unload of a pass must fit in the next pass, so it is
48, 56 or 64. Above 64 the unload no longer fits (``16 x 72 = 1152``), a
plane of ``2 LANES`` ranges no longer fits a 128-word macro, and the range
offsets ``r - r*`` outgrow the 256 offsets of the sidelobe table. A cell
count that asks for more lanes is answered by correcting the planned size,
not by adding macros. The figures that depend on ``LANES`` are given in the
following table.

===================================== ========= ========= =========
Figure                                48        56        64
===================================== ========= ========= =========
Range bins per transmitter            96        112       128
Unload of a pass (cycles)             768       896       1,024
Cancellation step (cycles)            824       952       1,080
Eight steps (periods)                 0.80      0.93      1.05
Packet words ``9 + 16 LANES``         777       905       1,033
Readout of 8 packets (periods)        0.76      0.88      1.01
===================================== ========= ========= =========

The first synthesis is counted, and ``LANES`` is set to the value whose
partition count comes nearest 25,000 cells. The first synthesis gave 72,679
cells at 64 lanes, 69,284 at 56 and 65,583 at 48, so ``LANES`` is 48 (run
R01). Every count is far above the estimate, because the Doppler
multiplier, the power squares, the canceller and the inverters on the QN
outputs of the scan-ready flops cost more than planned, while 16 lanes are
about 3,500 cells. The placed count of each run is recorded against the same
estimate.

5. Top
======

5.1 Units
---------

The units of the top are given in the following table.

======================= ======== =============================================
Unit                    Clock    Function
======================= ======== =============================================
AHB-Lite slave          fab_clk  bus interface, register file, error
                                 responses
Table loader            both     8-entry asynchronous FIFO of table writes,
                                 issued on the configuration bus at most one
                                 every four core cycles
Configuration transfer  both     request and acknowledge handshake of the
                                 committed registers, then broadcast to the
                                 partitions
Frame sequencer         core_clk frame sync acceptance, overrun count,
                                 ``frm_start``
Sample alignment        core_clk per-receiver delay of 0 to 7 samples and
                                 the common slot strobe
Readout chain           core_clk one register stage per partition row,
                                 credits, 16-word output FIFO
AXI4-Stream output      core_clk one packet per receiver and frame
======================= ======== =============================================

5.2 Configuration and tables
----------------------------

The configuration registers live in the fabric domain. A commit copies them
to the core by a handshake, and the core broadcasts them to all eight
partitions over one write bus (``cfg_``) along the spine, with the table
writes on the same bus. A partition latches its configuration at the start
of each frame, so a commit during a frame applies from the next frame. The
core holds back a commit from an accepted sync until the frame's first slot,
because a broadcast word that reached the partitions in that window would
be latched with the older ones. A commit is sent only after the table
writes ahead of it, so a frame on a newly selected code set sees every
write made before the commit.

The sidelobe macros have no write mask, while the bus carries 32 of the 64
bits of a word. A partition therefore reads the word, replaces the half that
was written and writes it back, within the four cycles between bus writes,
using its 64-bit write register and a few control flops. The only reader of
the table is the canceller, so writes are taken until the cancellation
starts. Every write that the slave answers OKAY reaches the partitions before
then, because ``TABLE_LOCK`` covers each frame from its sync to the end of
the last partition's cancellation and the crossing FIFO drains in about 50
cycles.

The cases that receive an AHB ERROR response, and the outcomes where requests
meet on one resource, are given in the Goshenite-COR interface
specification, sections 3.1 and 3.6.

5.3 Sample alignment and frame start
------------------------------------

Sample alignment takes each receiver's sample with its own valid, delays it
by a programmable 0 to 7 samples and releases all eight receivers together
on a slot strobe once every eight cycles. A frame sync is accepted only when
all partitions are idle, a configuration is valid and no broadcast is in
progress. It restarts the slot strobe, and the first slot, eight cycles
after the sync, carries sample 0 of period 0. A sync that is not accepted is
counted as an overrun. The release rule is given in the Goshenite-COR
interface specification, section 2.2.

After a core reset the slot strobe runs from whatever phase the reset left,
and only an accepted sync sets it. The alignment histories restart empty at
reset and release zero for a sample they do not hold, so the sequencer
accepts no sync in the first 63 cycles after ``rst_n`` rises. By the first
slot each history then holds eight samples taken after the reset, and the
samples of a frame do not depend on when the reset ended.

Because the slot strobe restarts at each accepted sync, the samples that
the receivers release together depend on the phase of the sync modulo 8
cycles against each receiver's valid. A receiver whose valid lies in the
other part of the eight cycles moves by one sample, and so by one range
bin, against the others when the sync phase changes. The SoC must therefore
issue ``frame_sync`` at one fixed phase modulo 8 cycles relative to the
receivers' valid strobes, and ``RX_DELAY`` is calibrated at that phase.

5.4 Readout chain and output
----------------------------

The readout chain passes each partition's 128-bit words south through one
register stage per partition row, and it never stalls. A 16-word FIFO at the
foot of the spine returns one credit (``ro_credit``) to the partition being
read for each word it can take, and the partition sends a word only against
a credit. The top keeps its credits given out, the words on the way and the
words in the FIFO within the 16 entries, so backpressure of any length on
``m_axis_tready`` loses no word. The FIFO streams the farthest partition at
one word per cycle as long as its depth exceeds the credit round trip of
the farthest row, about 13 cycles (planned), so 16 entries leave a margin of
3. A partition starts its packet without credit, and the top's count
restarts at the last word of each packet, so the next receiver's first word
waits for a free entry however long ``m_axis_tready`` stays low. The credit
rule is given in the Goshenite-COR interface specification, section 4.3.

Credits that reach a partition after the last word of its packet are
discarded, since ``sts_busy`` has fallen. The eight cycles between an
accepted sync and its first slot keep such credits ahead of the next
``frm_start``. This holds while the credit path and the readout path
together are shorter than the ``sts_busy`` path, the ``frm_start`` path
and those eight cycles, which the top must keep when it pipelines the spine.

The top sends one AXI4-Stream packet per receiver and frame, in receiver
order, with ``m_axis_tlast`` on the last word, and holds ``m_axis_tvalid``
low while the core domain is in reset.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The clocks and modes are named as in the following table. The locked
limits use these names.

============ ========= ========================================== ===============
Clock        Port      Function mode ``func``                     Scan shift mode
                                                                  ``shift``
============ ========= ========================================== ===============
``core_clk`` ``clk``   1.000 ns, setup uncertainty 30 ps          10.0 ns
``fab_clk``  ``hclk``  2.500 ns, setup uncertainty 75 ps,          10.0 ns
                       asynchronous to ``core_clk``
============ ========= ========================================== ===============

Hold uncertainty is 8 ps in both modes. The partition has ``core_clk``
only.

6.2 Resets
----------

Every flip-flop has a synchronous reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. ``rst_n`` (core) and ``hresetn``
(fabric) are asserted asynchronously at the pins and released through a
two-flop reset synchronizer in their own domain. The core reset reaches the
partitions through a registered tree as their synchronous ``rst_n``. The
bus interface of the AHB-Lite slave (address-phase capture, ``hreadyout``
and ``hresp``) is reset by ``hresetn`` directly as a synchronous reset,
because AHB-Lite releases HRESETn on an HCLK edge. A transfer in the first
cycle after reset is therefore answered, with wait states while the logic
behind it is still held.

Both crossings are reset-coherent. Each domain's reset is synchronized into
the other domain and clears that side's FIFO pointers and handshake state,
and neither side uses a crossing again until both domains have left reset.
A reset of one domain alone can therefore neither replay stale FIFO entries
nor tear a configuration transfer. A core reset alone returns all
partitions to idle, abandons the running frame and clears the core's copy of
the configuration, while the fabric registers keep their values. A fabric
reset alone returns the fabric registers to their reset values and discards
pending table writes and a commit in flight, while the running frame
completes with the configuration it latched. In both cases the core's
configuration stops being valid. The loader clears ``CFG_VALID`` and cuts
short a broadcast whenever the link between the domains is down, so the
next frame waits for a commit made after the reset and never runs with
values that differ from the registers. No port accepts a transfer
while the logic behind it is in reset. The complete effect of each reset
alone is given in the Goshenite-COR interface specification, section 1.2.

After a reset of either domain alone, ``CODE_SET`` in the fabric and the
code set in force in the core can differ, and the core drops, without an
error, a code write to the set of its running frame. Once ``CORE_READY`` is
1, software must therefore write ``CODE_SET`` and ``COMMIT``, wait for
``CFG_PENDING = 0`` and then, in a read at least four ``hclk`` cycles later,
for ``TABLE_LOCK = 0``, before it loads the set that ``CODE_SET`` does not
name.

6.3 Scan and clock gating
-------------------------

The design has full scan with ``scan_en`` and ``test_mode``. Clock gates are
ASAP7 integrated clock gating cells behind a wrapper (``cor_icg``), with
their scan enable driven by ``scan_en``. SRAMs, clock gates and synchronizers
are all behind wrappers. Chains never mix clock domains. Each partition has
4 chains, stitched by placement, and the top adds one chain for each clock
domain, 34 chains in all (numbered as in the Goshenite-COR interface
specification, section 2.1).

7. Floorplan
============

7.1 Outline
-----------

The block is a rectangle 1.6 times as wide as it is tall. A spine runs north
from the middle of the south edge between two columns of four partitions,
``u_rx0`` to ``u_rx3`` on the west side from south to north and ``u_rx4``
to ``u_rx7`` on the east side. The east column is the same partition
mirrored (MY), so that each partition has its ports on the edge that faces
the spine. A strip along the south edge holds the pins and the top's
interface logic.

The outline is derived from the partition core area as follows. A partition
of 25,000 cells has about 4,000 um\ :sup:`2` of cells with scan flip-flops at
synthesis, which grows by up to a quarter through repair, the clock tree and
hold buffers, to about 5,000 um\ :sup:`2`. With 9,019 um\ :sup:`2` of macros
the partition holds about 14,000 um\ :sup:`2`, which needs 26,960
um\ :sup:`2` at 52% utilization, and about 28,000 um\ :sup:`2` with the taps
and halos. The resulting planned sizes are given in the following table.

============================ ======================================= =============
Figure                       Derivation                              Planned value
============================ ======================================= =============
Partition core area          (5,000 + 9,019) / 0.52, taps, halos     28,000 um\ :sup:`2`
Partition outline            at the block's aspect                   311 x 91 um
Spine width                  at most 12 um                           12 um
Channels between rows        at most 12 um                           4 um
South pin strip                                                      20 um
Block width                  2 x 311 + 12                            634 um
Block height                 4 x 91 + 3 x 4 + 20                     396 um
Aspect                       634 / 396                               1.60
Lane band in a partition     91 - 2 x 21.6                           47.8 um
============================ ======================================= =============

Utilization is 52% at most on the routed database, counted as cells, taps
and macros over the core. These figures are corrected from the first
placement, and the outline becomes a goal at RTL freeze.

7.2 Pins
--------

All interfaces are on the south edge, where the front end and the DSP
interconnect abut. The 456 signal pins follow their frozen order from west
to east: receivers 0 to 7, frame sync, AHB-Lite, AXI4-Stream, then the clock,
reset and test pins, each bus LSB first, as listed in the Goshenite-COR
interface specification, section 2.1. They are clustered about the foot of
the spine, with the input and output flip-flops beside their pins.

All traffic between the pins and the eight partitions funnels through the
foot of the spine. About 410 signals cross it (136 sample wires, the 130-bit
readout chain, the 45-bit configuration bus, credits, status, starts and
scan), against about 770 vertical tracks on M3, M5 and M7 in 12 um (planned).
The top also crosses the partitions on M7.

Each partition has its 208 ports on the edge facing the spine, on M4 and M6.
Every partition input goes straight to a flip-flop and every output comes
straight from one, so the wire along the spine has the whole cycle less
skew.

7.3 Inside a partition
----------------------

The ports, control, sample reader and the code macro (the only 42 um tall
macro) lie at the spine end of the partition. The 24 macros of 16.72 x 21.6
um stand in two rows of twelve along the north and south edges, with the
sample and sidelobe macros nearest the spine end and the Doppler macros
beyond them. Each row is made of pairs whose pin edges (M4, on one side of
the macro) face a shared pin channel. The lanes fill the band between the
rows, with the unload mux, the Doppler datapath and the canceller between
the lanes and the macros they use. Macros are flush with the core edge, with
halos and soft blockages at the mouths of the pin channels.

7.4 Routing layers
------------------

Partitions route on M1 to M6 with pins on M4 and M6. The top routes on M1 to
M7 and crosses the partitions on M7, which the partitions leave free apart
from power. M8 and M9 carry power only.

8. Power grid
=============

The partition grid has M1 and M2 rails and M5 and M6 straps, and is pinned
on M6. The top joins the partitions with M7 straps and carries an M8 and M9
mesh, which analysis feeds at bump sites on M9. Static IR drop is limited to
3% per rail, shared between the levels because their drops add, as given in
the following table.

================= ============ ====================================
Level             IR drop      Grid
================= ============ ====================================
``cor_rx``        1.0%         M1 and M2 rails, M5 and M6 straps
``goshenite_cor`` 2.0%         M7 straps, M8 and M9 mesh, bumps
Total             3.0%
================= ============ ====================================

Analysis assumes 1.5 mW per SRAM macro, 37.5 mW of the partition's planned
70 mW. At about 0.6 W over 634 x 396 um (about 2.4 W/mm\ :sup:`2`,
planned) the top's drop binds. Bumps of each rail are placed about 48 um
apart or closer, about 104 sites per rail over the block, each feeding a
tile of 48 x 48 um and about 5.5 mW, with the M9 strap width to suit.

9. Timing
=========

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV on cells and nets. The SRAMs have only a typical view, so they
get 10%, and the figures that rest on them are estimates. The budgets are
given in the following table.

============================ =================================================
Item                         Budget
============================ =================================================
Core clock                   1.000 ns, setup uncertainty 30 ps
Fabric clock                 2.500 ns, setup uncertainty 75 ps
Hold uncertainty             8 ps
SRAM read                    218 ps typical, 240 ps with the 10% derate
SRAM setup and hold          50 ps, 55 ps with the derate
SRAM clock                   about 40 ps ahead of the flip-flops that drive
                             its inputs (planned)
Register skew                43 ps at SS, 27 ps at FF, latest less earliest
                             register clock arrival in the partition
Crossings                    ``set_max_delay`` of 1.0 ns on each synchronizer,
                             handshake and Gray-coded pointer
Long paths                   pipelined in the RTL until their placed slack at
                             SS is within 5% of the period
============================ =================================================

Clocking the SRAMs early lets their 55 ps hold be met with few buffers, and
their read paths pay for it. A read path still has about 0.77 ns
(1.000 + 0.040 - 0.030 - 0.240 ns) for the bank mux, the wire and the setup
of the capturing flip-flop. The lane add, the unload mux tree, the sample
broadcast and the multiplier stages are the long paths.

The register skew budget follows from the shortest register-to-register
path, a scan link from ``QN`` to ``SI``. Such a link holds by itself the
clock-to-output of ``SDFHx1`` less the greater hold of ``D`` and ``SI`` less
the 8 ps hold uncertainty, from the kit's Liberty at 1.44 fF, data edges up
to 40 ps and the worse of a 20 and a 40 ps clock edge: 62.3 - 11.3 - 8 =
43 ps at SS and 35.0 - 10.4 - 8 = 16.6 ps at FF. At SS the budget is that
figure, so that no link needs a hold buffer at the slow corner. FF is the
hold corner, where repair mends the links in any case, and the budget
allows each link one of the smallest delay cells (``HB1xp67``, about 11 ps
at FF), so 27 ps. Setup would allow about 860 ps (the 1,000 ps period less
the 30 ps uncertainty and about 110 ps of clock-to-output and setup at SS),
and the 10 ps hold repair margin is the repair's own, kept on top of the
budget.

The clock tree is built per partition, and the top's tree
balances the registers of the top that face the partitions to the partitions'
internal insertion delay.

The port budgets of the top in ``func`` are given in the following table.
In ``shift`` all ports have 3.0 ns in and out. Port drivers are
``BUFx4_ASAP7_75t_L``, output loads are 5 fF, and the minimum input and
output delays are 0.

========================== ========= =======================================
Ports                      Clock     Budget
========================== ========= =======================================
``rxN_*``                  core_clk  input 400 ps
``frame_sync``             core_clk  input 450 ps
AHB-Lite (``h*``)          fab_clk   input 1.0 ns, output 1.2 ns
``m_axis_*``               core_clk  output 550 ps, ``m_axis_tready`` input
                                     550 ps
Clock, reset and test                50% of the period
========================== ========= =======================================

The partition's port budgets are the designers' own and stand in its
unlocked configuration. Flat timing of the top with all eight partitions is
checked by a script of the project.

10. Sign-off
============

Sign-off is run on each level with a configuration that includes
the locked limits. The levels and their limits are given in the following
table.

================= ============= ========= ======== ==================================
Level             Cells ceiling Top layer IR drop  Throughput goal
================= ============= ========= ======== ==================================
``cor_rx``        50,000        M6        1.0%     ``bench_cycles_per_sample`` <= 8
``goshenite_cor`` 24,000        M7        2.0%     ``bench_cycles_per_sample`` <= 8
================= ============= ========= ======== ==================================

The cell ceilings are twice the estimates, because synthesis settings alone
move the count by half. The count is tracked against 25,000 and 12,000 by
the project's figures. The partition has a testbench of its own, so that its
gate-level runs simulate one copy.

The workload run of each level's testbench prints
``FIGURE cycles_per_sample X``, where X is the number of core cycles from
the first to the last sample driven at full rate divided by the number of
samples driven per receiver. The line is printed only when each frame of
the run matched the reference model and no overrun was counted, so a
missing figure fails the goal.

Short scripts of the project cover the targets that the sign-off command does
not measure: utilization, channel widths, SLVT share (at most 32% of cells),
skew and insertion delay, flat timing of the top, a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and the absence of any 256x64 instance in any
netlist.

CI runs the design and testbench checks of both levels, the flow through
global placement of the partition, the early sign-off run of each level,
and a script that holds the placed design and the flow settings to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).
