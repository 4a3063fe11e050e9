.. ============================================================================
.. design_review.rst : findings of the plan review and their cover
.. ============================================================================

===========================
Goshenite-COR design review
===========================

1. Review
=========

The plan of Goshenite-COR was reviewed before any design work by reviewers
who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets
and reported only the faults they could show, each with its failing case.
The plan was then fixed, and the fixes stand in the Goshenite-COR
specification and the Goshenite-COR interface specification. Findings 13
and 14 come from working the alignment and reset rules of the interface
specification through the plan in the same way, and findings 16 to 20 from a
second reading of the plan against the readout, table and reset rules. Later work that changes the
architecture is reviewed again in the same way.

A finding is high when data is lost or wrong in normal operation, medium
when a function or a budget fails in a case the design must handle, and low
when the fault is narrow or only needs a rule written down.

2. Findings
===========

The findings are listed in the following table, with the failing case, the
severity, the fix or the reason for none, and the test or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``m_axis_tready`` falls for one cycle during receiver 3's packet. The
       partition's registered ready still shows 1, so it loads the next
       word into a full row stage and the word is lost. TLAST comes early
       and the frame fails the model.
     - high
     - The readout chain never stalls. A 16-word FIFO at the foot of the
       spine, deeper than the round trip of the farthest row (about 13
       cycles), returns credits, and a partition sends only against credit.
       The FIFO (about 2,100 flip-flops) is counted in the top's estimate.
     - ``goshenite_cor_tb`` top_basic with ``m_axis_tready`` low for 1, 2,
       10 and 1,000 cycles on receivers 3 and 7, at packet edges
       and on the first word after a change of receiver. ``cor_rx_tb``
       ``test=credit``.
   * - 2
     - A 72 dB and a 40 dB target in one plane. The mean power of all bins
       lies about 47 dB above the true noise, so with K = 20 the threshold
       is near 60 dB. The strong target is removed and the weak one is never
       recorded, whatever the value of K.
     - high
     - A power sum per plane, rebuilt from the written-back values of each
       step, so the noise estimate falls as targets are removed. The test
       multiplies instead of dividing.
     - ``cor_rx_tb`` ``case=rx_strong_weak``, target list and planes against
       the model. ``case=rx_noise`` for noise alone.
   * - 3
     - At a scale of 2\ :sup:`-7` the main lobe needs +128 in an 8-bit
       table. With +127, A/128 (-42 dB) stays at the peak, the next step
       records the same target again, and one target uses two steps.
     - medium
     - The main lobe is not taken from the table, and the peak's bin is set
       to zero. The table holds sidelobes only, at a scale of 2\ :sup:`-7`
       to 2\ :sup:`-10`, with its definition and sign convention in the
       interface specification, section 3.5.
     - ``cor_rx_tb`` ``case=rx_single``, with no duplicate in the target
       list. The reference model's self-test (``model/test_model.py``)
       shows that a table built with the mirrored convention records a
       duplicate target.
   * - 4
     - Software loads the inactive code set during a frame. In about 4 of
       128 writes a table write meets a code read on the single-port macro,
       so the write is lost or 32 chips of a pass are wrong.
     - medium
     - Code reads have priority and never fall in adjacent cycles. A table
       write waits in a one-entry holding register, and the loader issues
       at most one write every four core cycles.
     - ``cor_rx_tb`` ``case=rx_code_swap`` and ``goshenite_cor_tb``
       top_code_swap: the inactive set is loaded through a whole frame, and
       that frame and the next, on the new set, are bit-exact.
   * - 5
     - A target at 1.5 hypothesis spacings shows in planes 1 and 2 at all
       four transmitters. Cancelling only in the peak's plane spends all 8
       steps on it and leaves it at -9.5 dB, with its sidelobes, in planes
       0 and 3.
     - medium
     - Each step cancels in all four planes, each with its own value at the
       peak's transmitter and range. Steps take about four times longer, so
       frame syncs must be ``N + 4`` periods apart.
     - ``cor_rx_tb`` ``case=rx_straddle``. The frame spacing is held by
       ``test=workload`` of both testbenches (rx_workload and top_workload,
       frames at the minimum spacing).
   * - 6
     - With alternating read and write slots, a read-to-write latency of 6
       puts each write on a read slot. The peak search trails the last
       write by about 5 cycles, so a step started at the last write-back
       uses a stale peak.
     - medium
     - An odd read-to-write latency (3 cycles in the RTL). The next step
       starts after the last written value has passed the peak search and
       the threshold test.
     - ``cor_rx_tb`` ``case=rx_last_bin``, with the second step's peak at
       the last bin written (plane 3, range ``2 LANES - 1``).
   * - 7
     - ``hresetn`` pulses mid-frame after 5 table writes. The Gray write
       pointer jumps from 0111 to 0000, and the core sees a non-empty FIFO
       and replays stale and never-written entries onto all partitions,
       some into the active code set. A core reset alone lets new writes
       overwrite unread entries, and a fabric reset tears a configuration
       transfer.
     - high
     - Each domain's reset is synchronized into the other and clears that
       side's pointers and handshake. Neither side uses the crossing until
       both are out of reset, and AHB answers ERROR for core-domain
       resources meanwhile. The core drops code writes to the set of the
       running frame.
     - ``goshenite_cor_tb`` runs with each reset alone, in mid-load and
       mid-frame, followed by a load and a frame checked bit-exact.
       ``cor_rx_tb`` ``test=reset``.
   * - 8
     - ``hresetn`` is released through a two-flop synchronizer. A NONSEQ
       write in the first cycle after reset completes with OKAY while the
       slave's flip-flops are still in reset, and is lost.
     - medium
     - The slave's bus interface is reset by ``hresetn`` directly as a
       synchronous reset, and answers with wait states, or ERROR, while the
       logic behind it is held.
     - ``goshenite_cor_tb`` reset runs, with a read and a write in the first
       cycle after each reset ends.
   * - 9
     - A partition of 296 x 86 um is at about 51% with the synthesis cell
       estimate alone. Taps, SRAM hold buffers and 8 to 24% growth up to
       routing take it well above 52%.
     - medium
     - The core is sized from the routed estimate, about 28,000
       um\ :sup:`2`, which gives partitions of about 311 x 91 um and a block
       of about 634 x 396 um. The SRAMs are clocked about 40 ps early to cut
       hold buffers, and utilization is checked on the routed database.
     - The floorplan check in CI, and the routed utilization figure of each
       run.
   * - 10
     - The 256x32 macro is 42 um tall, and the band between two rows of
       21.6 um macros in an 86 um partition is 42.8 um, so each such macro
       walls off the lane band.
     - medium
     - The sample and sidelobe memories use 128x64 macros in the two edge
       rows (24 macros), and the single 256x32 code macro stands at the
       spine end.
     - The floorplan check in CI (macro rows, orientation, pin edges), and
       the congestion map of the first placement.
   * - 11
     - An all-ones code against a constant input of -128 sums to 131,072 =
       2\ :sup:`17`, which wraps an 18-bit accumulator.
     - low
     - 19-bit accumulators, shadow registers and unload path.
     - ``cor_rx_tb`` ``case=rx_fullscale``.
   * - 12a
     - A byte or halfword AHB write to a table clobbers its neighbours,
       since the macros have no write mask.
     - low
     - Such writes receive ERROR and have no effect.
     - ``goshenite_cor_tb`` AHB error cases.
   * - 12b
     - Pass 7 of a period is unloaded during the next period's replay. A bin
       without its period flags is rotated and summed as part of the next
       period, and in a frame of one period the canceller can start before
       the last unload.
     - low
     - Each bin carries its transmitter, range and its period's first and
       last flags through the unload, and the canceller waits for the last
       unload of the frame.
     - ``cor_rx_tb`` ``case=rx_single``, ``rx_fullscale`` and
       ``rx_code_swap``, whose frames have one period.
   * - 12c
     - A power shift chosen from the data makes the threshold test depend on
       the frame's content. ``LANES`` of 72 or 80 does not fit the unload of
       a pass (16 x 80 = 1,280 cycles against 1,024).
     - low
     - The shift is a configuration register (``PSHIFT``). ``LANES`` is 48,
       56 or 64, a multiple of 8.
     - ``cor_rx_tb`` ``case=rx_noise`` and ``test=workload``, with
       ``PSHIFT`` fitted to the case. ``LANES`` is set from the cell count
       of the first synthesis.
   * - 12d
     - The locked cell ceilings, 50,000 and 24,000, are twice the estimates,
       so they do not catch a partition that outgrows its floorplan.
     - low
     - None. The ceilings are twice the estimates by design, because
       synthesis settings alone move the count by half. The count is
       tracked against 25,000 and 12,000 by figures of the project.
     - The cell count of the first synthesis and of each placed run.
   * - 13
     - Receiver 0 has its valid in cycles 8k + 5 and receiver 1 in 8k + 7,
       both with a delay of 0. The slot strobe restarts at each sync, so a
       sync in cycle 8k makes receiver 1 release a sample 6 cycles older
       than receiver 0's, and a sync in cycle 8k + 2 one 2 cycles newer.
       Receiver 1's range bins move by one against receiver 0's from frame
       to frame.
     - medium
     - The SoC issues ``frame_sync`` at one fixed phase modulo 8 cycles
       relative to the receivers' valid strobes, and ``RX_DELAY`` is
       calibrated at that phase (Goshenite-COR specification, section
       5.3).
     - ``goshenite_cor_tb`` top_basic, with the receivers at distinct valid
       phases and ``RX_DELAY`` set, checks the release rule against the
       model. The phase rule belongs to the SoC and is not simulated.
   * - 14
     - Frames run on code set 1 when ``hresetn`` pulses alone. ``CODE_SET``
       then reads 0 while the core keeps set 1 in force. Software loads the
       other set, set 1, as the interface specification, section 3.4,
       describes. Its writes are answered OKAY. Those that reach the
       partitions while a frame runs on set 1 are dropped, and the others
       change the set in force under the next frame, with no error either
       way.
     - medium
     - After a reset of either domain alone, software writes ``CODE_SET``
       and ``COMMIT``, waits for ``CFG_PENDING = 0`` and then for
       ``TABLE_LOCK = 0``, and only then loads the set that ``CODE_SET``
       does not name (Goshenite-COR specification, section 6.2).
     - ``goshenite_cor_tb`` run with ``hresetn`` alone in mid-frame,
       followed by this sequence, a code load and a frame on the new codes
       checked bit-exact.
   * - 15
     - Two strong targets in one plane. Step 1 zeroes the first target's
       bin, and step 2 subtracts the second target's sidelobe from it, so
       the bin holds ``-A_2 S / 2^k`` again. When that residue is above the
       threshold, a later step records the first target's bin a second
       time (seen in the model's top_basic and top_code_swap cases).
     - low
     - None in the design. The specification's step zeroes only the peak
       of its own step, so a repeated bin is the defined outcome and the
       target list is exact against the model. Software that merges the
       list discards repeated (plane, transmitter, range) entries.
     - ``goshenite_cor_tb`` top_basic and top_code_swap compare every
       target word with the model, repeats included.
   * - 16
     - Receiver 0's last 16 words fill the output FIFO while
       ``m_axis_tready`` is low, and the top moves on to receiver 1. With
       16 credits at the start of each packet, receiver 1 sends 16 words into
       a full FIFO. With none, its first word is never sent.
     - high
     - A partition starts each packet without credit. The top gives one
       credit per cycle while the credits out, the words on the way and
       the FIFO's count stay below 16, and restarts the count when the
       packet's last word enters the FIFO.
     - ``goshenite_cor_tb`` ``+test=stall_boundary``, with
       ``m_axis_tready`` held low across each change of receiver, every word
       compared with the model.
   * - 17
     - Code set 1 is loaded in a burst, so several writes wait in the
       crossing FIFO, and a sync follows the selection of set 1. A frame
       sync during a sidelobe load starts a frame, and the partitions drop
       the sidelobe writes that arrive after it although each was answered
       OKAY. A commit taken within the seven cycles after a sync reaches the
       partitions before ``frm_start``, so the frame latches part of it.
     - high
     - ``CODE_SET`` acts only through the commit, which follows the table
       writes before it. Sidelobe writes are stored until the cancellation
       starts, which no OKAY write reaches. The core takes no commit
       between an accepted sync and the frame's first slot.
     - ``goshenite_cor_tb`` ``+test=table_race``, with a sync against a
       queued code load and commit and against a queued sidelobe load.
   * - 18
     - Offsets 0 to 7 of a sidelobe word are loaded, then offsets 0 to 3
       alone are written again. Without a write mask the write destroys
       offsets 4 to 7, and a design that collects both halves never writes
       it, or pairs it with a later write to another word.
     - medium
     - The partition reads the 64-bit word, replaces the written half and
       writes it back within the four-cycle spacing of table writes. Halves
       can be written in any order.
     - ``cor_rx_tb`` ``+test=sidelobe_rmw``, with single halves rewritten
       in random order and the next frame's cancellation checked.
   * - 19
     - Software programs the registers and commits, then ``hresetn`` pulses
       alone. The registers read their reset values while ``CFG_VALID``
       stays 1, so the next frame runs with the old values.
     - medium
     - The core clears ``CFG_VALID`` and cuts short a broadcast while the
       link is down after a reset of either domain, and ``STATUS`` shows
       ``CFG_VALID`` only with ``CORE_READY``. Syncs are overruns until a
       commit made after the reset.
     - ``goshenite_cor_tb`` ``+test=reset_config``, with each reset alone
       and syncs before and after the new commit.
   * - 20
     - A sync comes soon after a core reset. The alignment histories have
       restarted empty, so the first slots release zeros for samples taken
       before the reset, and the same sync and valid timing give different
       packets for different reset release times.
     - low
     - Only an accepted sync sets the slot strobe's phase, and no sync is
       accepted in the first 63 cycles after ``rst_n`` rises, by which time
       every history holds eight samples taken after the reset.
     - ``goshenite_cor_tb`` ``+test=reset_phase``, two reset release times
       with the same sync and valid timing giving identical packets.
