.. ============================================================================
.. rebanking.rst : latency and throughput checks after the rebanking
.. ============================================================================

=======================================================
Latency and throughput on the rebanked RTL and netlists
=======================================================

Each partition holds 24 ``fakeram7_128x64`` and one ``fakeram7_256x32``
in place of the withdrawn 256x64 macro. The bank mux lies between the macro
outputs and their register in the read cycle, so the latencies of the
datapath are meant to be those of single macros (Goshenite-COR memory map,
section 5). This run shows the latency and throughput checks of the
specification passing on the RTL and on the synthesized and final netlists
of both levels, the partition from run R13 and the top from run R18. The
benches gained a readout-rate check, since a readout at half rate had
passed the workload with its figure, and the canceller's read to
write-back latency gained an own check on the RTL.

1. Checks
=========

The requirements and the places where they are checked are given in the
following table.

======================================= ================= ============================================================
Requirement                             Specification     Checked by
======================================= ================= ============================================================
One sample every 8 cycles, no stall     sections 1, 2.2   Partition bench: a sample every 8 cycles without a gap, each
                                                          frame started at the case's spacing of ``8192 (N + 4)``
                                                          cycles, a start that finds ``sts_busy`` high fails, every
                                                          packet word compared with the model. Top bench:
                                                          ``OVERRUNS`` read back against the refused syncs (none in
                                                          the workload), every stream word compared.
``FIGURE cycles_per_sample`` at most 8  section 10        Both workload runs, printed only after every frame matched,
                                                          and held by the sign-off goal ``bench_cycles_per_sample``
Cancellation step, 3 cycles from plane  section 2.3       ``rx_last_bin`` run, peak at the last bin written, values
read to write-back of the same bin,                       compared at the packet, and ``check-cancel-latency`` (new)
next step reading what was written                        on the RTL, each read paired with its write 3 cycles later
Readout, one word per cycle against     sections 2.1,     New checks. The partition workload fails on a cycle with
credit, and the output FIFO streaming   5.4               no word while it holds credit, and the top workload fails
one word per cycle                                        on a cycle with no word inside a packet while
                                                          ``m_axis_tready`` is high
======================================= ================= ============================================================

The figure counts the cycles in which the bench drove samples, so it reads
``8 (n - 1) / n`` by construction (7.9995 and 7.9999). It shows that the
design kept up only together with the pass conditions around it. A test
copy of ``cor_readout.sv`` changed to issue a word every other cycle passed
the old workload run with 7.9995, because a frame of 2 periods leaves about
19,700 spare cycles within its spacing. The new readout checks fail on it,
and on a test copy of ``cor_readout_ctrl.sv`` that counts the output FIFO
as 8 entries instead of 16:

.. code-block:: text

   old bench, half-rate readout    FIGURE cycles_per_sample 7.9995, BENCH PASS
   new bench, half-rate readout    BENCH FAIL frame 0 word 1: no word in a cycle with credit held (cycle 33911)
   old top bench, 8 credits        FIGURE cycles_per_sample 7.9999, BENCH PASS (7,760 idle cycles in packets)
   new top bench, 8 credits        BENCH FAIL receiver 0 word 8: no stream word with m_axis_tready high (core cycle 30288)

The canceller's latency cannot be seen at the partition's ports, and the
sign-off bench may not reach inside the design. ``check-cancel-latency``
binds a monitor into ``cor_canceller`` and runs the partition bench's
workload and ``rx_last_bin`` runs on the RTL (Goshenite-COR checks, section 5).
Its bad input, a canceller whose first transmitter pair writes back at
stage 5, fails before the bench does:

.. code-block:: text

   cancel_latency +test=workload: pair 0 plane 0 range 0 read without a write 3 cycles later at cycle 30607 FAIL

2. Runs
=======

Both levels were run on 2026-12-21 from this branch with
``nice signoff run signoff/D.toml --only bench,gatesim -j 2`` and an output
folder of their own, the partition from 05:21 to 05:37 UTC and the top from
05:37 to 05:49 UTC. ``make latency-throughput`` repeats both runs and the
own check. The netlists were copied unchanged from the runs in the
following table, and their SHA-256 sums match the inputs of those runs'
sign-off reports.

=========== ================ ============= ===================== ===============
Level       Netlist          Run           File                  SHA-256 (start)
=========== ================ ============= ===================== ===============
``cor_rx``  synthesized      R13           ``1_synth.v``         ``6c11af07c25e``
``cor_rx``  final            R13 (ECO)     ``10_final.odb``      ``2c62099e5a84``
``cor_rx``  views for top    R13           ``cor_rx.lef``        ``ef3087f37684``
top         synthesized      R18           ``1_synth.v``         ``95db8c3444f6``
top         final            R18           ``10_final.odb``      ``45df1a8185d3``
=========== ================ ============= ===================== ===============

The sign-off command writes the final netlist from the final database, so
the ``10_final.v`` files of both runs were copied as well but not read.
Each gate-level run passes from three random starts and from all ones.
The top's gate-level runs simulate the top's netlist with the eight
partitions from their RTL, and the partition's netlists are simulated by
the partition bench alone, one copy (Goshenite-COR specification,
section 10).

3. Results
==========

The results of each level are given in the following table. Each entry of
a netlist column covers the four starts.

=========================== ============ ================= ================= ================
Check                       Level        RTL               Synthesized       Final
=========================== ============ ================= ================= ================
bench, every run            ``cor_rx``   12 of 12 pass     12 of 12 pass     12 of 12 pass
bench, every run            top          10 of 10 pass     10 of 10 pass     10 of 10 pass
``cycles_per_sample``       ``cor_rx``   7.9995            7.9995            7.9995
``cycles_per_sample``       top          7.9999            7.9999            7.9999
Readout rate                ``cor_rx``   777 words in 777  the same          the same
                                         cycles
Readout rate                top          8 x 777 words in  the same          the same
                                         6,303 cycles
Canceller latency           ``cor_rx``   3 cycles, 12,288  not checked       not checked
                                         reads
=========================== ============ ================= ================= ================

The workload lines were the same on the RTL and on every netlist and start.
On the partition:

.. code-block:: text

   READOUT frame 0: 4 targets, sts_lock low 28678 cycles after frm_start, 777 words in 777 cycles
   READOUT frame 1: 4 targets, sts_lock low 28678 cycles after frm_start, 777 words in 777 cycles
   READOUT frame 2: 6 targets, sts_lock low 30326 cycles after frm_start, 777 words in 777 cycles
   FIGURE cycles_per_sample 7.9995
   BENCH PASS

On the top:

.. code-block:: text

   READOUT frame 0: first word 23780 cycles after the sync, 8 packets of 777 words in 6303 cycles, at most 15 idle between receivers
   READOUT frame 1: first word 22150 cycles after the sync, 8 packets of 777 words in 6303 cycles, at most 15 idle between receivers
   FIGURE cycles_per_sample 7.9999
   BENCH PASS

Each partition frame of 2 periods ends its packet about 29,500 cycles after
``frm_start`` against a spacing of 49,152, and each top frame of 1 period
ends its readout about 30,100 cycles after the sync against 40,960. Between
two receivers the stream is idle for at most 15 cycles, against the
credit round trip of about 13 cycles that the specification plans.

The sign-off command's summary of each run:

.. code-block:: text

   cor_rx         PASS  bench    15 of 15 items passed, 384 s
                  PASS  gatesim  24 of 24 items passed, 631 s
                  figures: bench_cycles_per_sample=7.9995
   goshenite_cor  PASS  bench    14 of 14 items passed, 346 s
                  PASS  gatesim  20 of 20 items passed, 532 s
                  figures: bench_cycles_per_sample=7.9999

The own check on the RTL:

.. code-block:: text

   cancel_latency +test=workload: 10752 token reads, each written back 3 cycles later, nearest reread 634 cycles after its write PASS
   cancel_latency +test=frames +case=rx_last_bin: 1536 token reads, each written back 3 cycles later, nearest reread 626 cycles after its write PASS

The changed benches were also run through the design, coverage and mutant
checks (``--only lock,design,coverage,mutants -j 2``, 05:52 to 06:27 UTC),
with the same outcome as before the change:

.. code-block:: text

   cor_rx         design PASS  lines 97.1%  branches 92.6%  mutants 30 of 30, control 19 of 20
   goshenite_cor  design PASS  lines 96.1%  branches 90.9%  mutants 30 of 30, control 18 of 20

The survivors are those of the testbench document, section 4.

4. Open items
=============

The following were not checked, or disagree with the specification.

- The canceller latency is checked on the RTL only. The canceller's nets
  do not keep their names through synthesis, and the gate-level runs of
  the sign-off command simulate only the bench, which sees the ports. On
  the netlists the ``rx_last_bin`` packet is the only evidence.
- The step takes 824 cycles at ``LANES = 48``, since frames of 4 and 6
  targets differ by 1,648 cycles at ``sts_lock``. Section 2.3 of the
  specification counts four plane passes, the drain and an 18-cycle
  threshold test (about 830 cycles), while the table of section 4 gives
  810, which leaves out 14 of those cycles. No check holds the step to a
  figure until the specification settles it. The 112 extra cycles of eight
  steps (6,592 against the table's 6,480) fit well within the frame's
  margin of about 6,500 cycles.
- Section 2.3 allows a step's reads to hit bins written in the last
  cycles of the previous step, which the SRAM returns new because the
  write comes first. The planes are cancelled one after another, so the
  nearest read of a bin after its write-back comes 626 cycles later, even
  in ``rx_last_bin``, and no run exercises that case of the SRAM model.
- The gate-level runs use cells without delays, so they show function and
  cycle counts only. Timing on these netlists is the static timing of R13
  and R18, whose open rows (hold -3.2 ps and -2.0 ps at FF, setup -5.4 ps
  at SS on the top) are unchanged.
- No run simulates the top's netlist with the partitions' netlists inside
  it.
- The sign-off command records ``bench_cycles_per_sample`` from the RTL
  workload run only, so the gate-level figures above are read from its
  logs.

5. Repeat on the netlists of R24 and R26
========================================

The same checks were repeated on the netlists of the partition of R24 and
the top of R26, the databases of the 52% outline, on 2026-12-21. The
partition's bench and gate-level runs were made with
``signoff run signoff/cor_rx.toml --only bench,gatesim -j 2`` and an
output folder of their own (19:58 to 20:14 UTC); the top's are the bench
and gatesim groups of its full sign-off run of R26, and the canceller
latency check is the one of ``make checks`` in the same session. The
netlists are given in the following table.

=========== ================ ============= ===================== ===============
Level       Netlist          Run           File                  SHA-256 (start)
=========== ================ ============= ===================== ===============
``cor_rx``  synthesized      R24           ``1_synth.v``         ``6c11af07c25e``
``cor_rx``  final            R24 (ECO)     ``10_final.odb``      ``5d17cbb9f7e3``
top         synthesized      R25           ``1_synth.v``         ``95db8c3444f6``
top         final            R26           ``10_final.odb``      ``c8817fe6544b``
=========== ================ ============= ===================== ===============

Both synthesized netlists are byte for byte those of R13 and R18, since
the RTL is frozen and synthesis repeats exactly; the final netlists are
new. The results are given in the following table.

=========================== ============ ================= ================= ================
Check                       Level        RTL               Synthesized       Final
=========================== ============ ================= ================= ================
bench, every run            ``cor_rx``   12 of 12 pass     12 of 12 pass,    12 of 12 pass,
                                                           four starts each  four starts each
bench, every run            top          10 of 10 pass     10 of 10 pass,    10 of 10 pass,
                                                           four starts each  four starts each
``cycles_per_sample``       ``cor_rx``   7.9995            7.9995            7.9995
``cycles_per_sample``       top          7.9999            7.9999            7.9999
Readout rate                ``cor_rx``   777 words in 777  the same          the same
                                         cycles
Readout rate                top          8 x 777 words in  the same          the same
                                         6,303 cycles
Canceller latency           ``cor_rx``   3 cycles, 12,288  not checked       not checked
                                         reads
=========================== ============ ================= ================= ================

The workload lines of every run and start are those of section 3,
figure for figure:

.. code-block:: text

   cor_rx   READOUT frame 2: 6 targets, sts_lock low 30326 cycles after frm_start, 777 words in 777 cycles
            FIGURE cycles_per_sample 7.9995
   top      READOUT frame 1: first word 22150 cycles after the sync, 8 packets of 777 words in 6303 cycles, at most 15 idle between receivers
            FIGURE cycles_per_sample 7.9999

The sign-off command's summary of each run:

.. code-block:: text

   cor_rx         PASS  bench    15 of 15 items passed, 307 s
                  PASS  gatesim  24 of 24 items passed, 540 s
   goshenite_cor  PASS  bench    14 of 14 items passed, 174 s (in the full run)
                  PASS  gatesim  20 of 20 items passed, 505 s (in the full run)

The open items of section 4 stand as written, except the timing of the
gate-level runs' netlists: the static timing of these netlists is that of
the sign-off runs of R24 and R26, whose setup and hold items are all met.
