.. ============================================================================
.. memory_map.rst : old and new SRAM banking of cor_rx
.. ============================================================================

==========================
Goshenite-COR memory map
==========================

1. Macros
=========

All memories of Goshenite-COR lie in the partition ``cor_rx``, and the top
has none. The partition is built from two macro shapes of the ASAP7 SRAM
set, both single-port, with a one-cycle read and no write mask. They replace
the withdrawn 256x64 macro, which is listed for comparison. The shapes are
given in the following table. Outlines are the ``SIZE`` of each macro's LEF,
and all areas in this document are computed from them.

===================== ========== ============== =============== =============
Macro                 Words x    LEF outline    Area            Status
                      bits       (um)           (um\ :sup:`2`)
===================== ========== ============== =============== =============
``fakeram7_128x64``   128 x 64   16.72 x 21.60  361.152         used
``fakeram7_256x32``   256 x 32   8.36 x 42.00   351.120         used
``fakeram_256x64``    256 x 64   16.72 x 42.00  702.240         withdrawn
===================== ========== ============== =============== =============

The Liberty files give an ``area`` of 343.985 um\ :sup:`2` for both used
shapes and 687.971 um\ :sup:`2` for the withdrawn one. These are not the
outlines and are not used here.

2. New banking
==============

The partition holds 25 macros, 200 in the block. The memories are given in
the following table.

=============== =============================================== ================= =====
Memory          Contents                                        Macro             Count
=============== =============================================== ================= =====
Sample buffer   2 banks x 1,024 samples x 16 bits               fakeram7_128x64   4
Code replicas   2 sets x 4 transmitters x 1,024 chips           fakeram7_256x32   1
Sidelobe table  16 transmitter pairs x 256 offsets x 8 bits     fakeram7_128x64   4
Doppler planes  4 hypotheses x 4 transmitters x 128 ranges x    fakeram7_128x64   16
                64 bits
Total                                                                             25
=============== =============================================== ================= =====

The storage is 204,800 bits per partition, the same as in the old banking.

2.1 Sample buffer
-----------------

Bank ``b`` (0 or 1) holds one code period, and the two banks take alternate
periods. Each bank is split by sample index into half ``h = floor(n / 512)``,
so macro ``(b, h)`` holds samples ``512 h`` to ``512 h + 511`` of bank ``b``.
Sample ``n`` is at word address ``w = floor((n mod 512) / 4)`` (bits
``n[8:2]``), in slot ``k = n mod 4``. The word layout is given in the
following table.

=========== ======================================
Bits        Contents
=========== ======================================
63:48       sample ``512 h + 4 w + 3``, ``{q[7:0], i[7:0]}``
47:32       sample ``512 h + 4 w + 2``
31:16       sample ``512 h + 4 w + 1``
15:0        sample ``512 h + 4 w``
=========== ======================================

Slot ``k`` lies at bits ``16k + 15`` to ``16k``, with ``i`` in the low byte.
The writer fills one bank while the reader replays the other. The split by
index keeps the writer, which starts a period at the low addresses, and the
end of the last pass of the previous replay, at the high addresses of the
same bank, on different macros.

2.2 Code replicas
-----------------

The single 256x32 macro holds both code sets. Chip ``i`` of transmitter
``t`` in set ``s`` is bit ``i mod 32`` of the word at address
``128 s + 32 t + floor(i / 32)``. Chip value 0 stands for +1 and 1 for -1.
The address is the same as the configuration bus address of the word, and
the AHB offset is ``0x1000`` plus four times the address (Goshenite-COR
interface specification, sections 3.4 and 4.2). The code generator reads the
active set with priority, and table writes to the other set wait in a
one-entry holding register for a free cycle.

2.3 Sidelobe table
------------------

Macro ``b`` holds the entries ``S[a][b][m]`` of each pair whose second
transmitter is ``b``, so that the canceller reads the entries of all four
transmitters in one cycle. Entry ``S[a][b][m]`` is byte ``m mod 8`` (bits
``8 (m mod 8) + 7`` to ``8 (m mod 8)``) of the word at address
``32 a + floor(m / 8)``. The four first transmitters fill the 128 words.

Software writes the table in 32-bit words at configuration bus address
``0x400 + w``, with ``w = 64 (4a + b) + floor(m / 4)``. The bits of ``w``
select the macro and address as given in the following table.

=============== ================================================
Field of ``w``  Use
=============== ================================================
``w[9:8]``      ``a``, bits 6:5 of the macro address
``w[7:6]``      ``b``, the macro
``w[5:1]``      bits 4:0 of the macro address
``w[0]``        0 for bits 31:0 of the word, 1 for bits 63:32
=============== ================================================

The macro has no write mask, so each 32-bit write is a read-modify-write in
the partition. The 64-bit word is read, the half that ``w[0]`` names is
replaced and the word is written back within the four-cycle spacing of
table writes (Goshenite-COR interface specification, section 3.5).

2.4 Doppler planes
------------------

Macro ``(d, t)`` holds plane ``d`` of transmitter ``t``. Range ``r`` is at
address ``r``, and addresses ``2 LANES`` to 127 are unused when ``LANES`` is
below 64. The word layout is given in the following table.

=========== ================================================
Bits        Contents
=========== ================================================
63:32       Q of ``P_d[t][r]``, 32-bit two's complement
31:0        I of ``P_d[t][r]``, 32-bit two's complement
=========== ================================================

The accumulator updates macros ``(0, t)`` to ``(3, t)`` for each bin of
transmitter ``t``. The canceller reads and writes macros ``(d, 0)`` to
``(d, 3)`` of one plane together, and the readout reads ``(d, 2e)`` and
``(d, 2e + 1)`` for one packet word. The word halves are those of the packet
word (Goshenite-COR interface specification, section 6).

3. Old banking
==============

The withdrawn 256x64 macro held all memories except the code replicas, in
12 macros per partition beside the one 256x32 code macro. The old banking
is given in the following table. The word layouts within a 64-bit word were
those of section 2.

=============== ================= ===== ===============================================
Memory          Macro             Count Arrangement
=============== ================= ===== ===============================================
Sample buffer   fakeram_256x64    2     one macro per bank, address ``floor(n / 4)``
Code replicas   fakeram7_256x32   1     as in section 2.2
Sidelobe table  fakeram_256x64    2     512 words, eight transmitter pairs per macro
Doppler planes  fakeram_256x64    8     two macros per plane, two transmitters each
Total                             13
=============== ================= ===== ===============================================

4. Macro area
=============

The macro area per partition, computed from the LEF outlines of section 1,
is given in the following table.

=============== ========================== =========================== =========
Memory          Old (um\ :sup:`2`)         New (um\ :sup:`2`)          Change
=============== ========================== =========================== =========
Sample buffer   2 x 702.240 = 1,404.480    4 x 361.152 = 1,444.608     +40.128
Code replicas   1 x 351.120 = 351.120      1 x 351.120 = 351.120       0
Sidelobe table  2 x 702.240 = 1,404.480    4 x 361.152 = 1,444.608     +40.128
Doppler planes  8 x 702.240 = 5,617.920    16 x 361.152 = 5,778.432    +160.512
Partition       8,778.000                  9,018.768                   +240.768
Block (8 x)     70,224.000                 72,150.144                  +1,926.144
=============== ========================== =========================== =========

The new banking costs 240.77 um\ :sup:`2` (2.7%) more per partition, because
two 128x64 macros are 20.06 um\ :sup:`2` larger than one 256x64 macro. These
figures agree with the 9,019 um\ :sup:`2` that sizes the partition in the
Goshenite-COR specification, section 7.1.

5. Latency and access
=====================

5.1 Read cycle
--------------

Each macro has a one-cycle read, as the withdrawn one had, and the
Liberty views of all three shapes give the same typical read, setup and
hold times (Goshenite-COR specification, section 9). Every memory registers its request (enable, write and address) in
flip-flops at the macro's inputs. The macro reads on the next edge, and in
the cycle after that the data passes the bank mux and is taken by the
first register behind it. The bank mux therefore lies in the read cycle,
between the macro outputs and that register, and adds no cycle. Its delay
comes out of the read path budget of that section.

The read latency is counted in core clock cycles from the edge that
registers the request at the macro's inputs to the edge that takes the
data behind the bank mux. It is given for both bankings in the following
table, with the register that takes the data (RTL names) and the width of
the bank mux in front of it.

=============== =========================== =========== =========== ======= =======
Memory          Register behind the macros  Mux, old    Mux, new    Latency Latency
                                                                    old     new
=============== =========================== =========== =========== ======= =======
Sample buffer   ``word`` (sample reader)    2:1, bank   4:1, bank   2       2
                                                        and half
Code replicas   ``stream_word``,            none        none        2       2
                ``preload_word``
Sidelobe table  canceller's ``pick`` and    up to 2:1   none, macro 2       2
(canceller)     ``high_bytes``                          ``b`` per
                                                        transmitter
Sidelobe table  write register ``word``     up to 2:1   4:1         2       2
(table write)
Doppler planes  ``held``, one per           4:1, plane  4:1, plane  2       2
                transmitter
=============== =========================== =========== =========== ======= =======

Writes take one cycle in both bankings, since a registered write request
is stored on the next edge. The figures of each unit that rest on these
latencies are therefore the same in both bankings, as follows.

- The sample reader loads ``word`` two cycles after the request register
  and releases a sample to the lane copies two cycles later.
- A sidelobe table write is read, merged and written back in four cycles.
  The write-back request is registered three cycles after the bus write,
  and the next bus write comes no sooner than the fourth.
- The canceller issues the write request of a plane bin three cycles after
  its read request, with the table read issued three cycles ahead of the
  plane read (Goshenite-COR specification, section 2.3). It takes all four
  table entries in the one capture cycle and multiplies the second
  transmitter pair a cycle later from ``high_bytes``.
- The readout takes two transmitters of ``held`` into ``ro_data`` one cycle
  after the read register, through the transmitter pair mux.

5.2 Users of each macro group
-----------------------------

The users of each macro group are given in the following table.

=============== ================================= ========================================
Macro group     Writes                            Reads
=============== ================================= ========================================
Sample buffer   writer, one word per 32 cycles,   reader, one word per 4 cycles, replayed
                filling bank                      bank
Code replicas   table loader, at most one word    code generator, about 35 words a pass,
                per 4 cycles, inactive set        never in adjacent cycles
Sidelobe table  table loader, read-modify-write   canceller, one word per range, every
                of one word per 4 cycles, outside second cycle
                the cancellation
Doppler planes  accumulator, then canceller       accumulator, canceller, readout
=============== ================================= ========================================

The accumulator, the canceller and the readout use the Doppler macros in
turn within a frame, so they never meet on a macro. The accumulator makes
one read and one write of each plane macro of a transmitter per 16 cycles,
and the canceller alternates read and write slots. In the old banking two
transmitters shared each plane macro and all 16 pairs shared two table
macros, so a plane gave two values a cycle and the table two words. The
new banking gives the canceller the four transmitters of a plane, and
their four table entries, in one cycle. The latency and throughput checks
are the workload runs of both testbenches on the RTL and on the netlists,
which hold ``bench_cycles_per_sample`` to at most 8 (Goshenite-COR
specification, section 10).

6. Kit views
============

The flow's set-up step copies the ASAP7 views that the flow uses into a
run-time kit under ``build/``. It leaves out all ``fakeram_256x64`` views
and fails if one is found in the copy. A netlist that instantiates the
withdrawn macro therefore fails to link in any later stage, and a sign-off
script of the project confirms that no netlist holds a 256x64 instance.
The simulation models of the two used macros are written by the project
(Goshenite-COR specification, section 3.4).
