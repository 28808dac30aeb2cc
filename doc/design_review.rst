==================
apec design review
==================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Findings R1 to R15 come from that review.
The revised plan was reviewed again, and its four cases are S1 to S4. The
plan revised for the receive FIFO's overrun, the adc reset taken at one
core_clk edge and the step bound of 12 was reviewed in the same way, and its
cases are T1 to T10. Every
fix below is now part of the apec echo canceller plan and the apec interface
specification.

Testbench runs are named by their ``+test`` label. Every testbench run named
below has been run and passes at both levels (``apec`` and ``apec_channel``),
as part of the twelve runs listed in the section Verification of the apec
echo canceller plan. The model's vector generation, self-check, stability
analysis and convergence script have been run. In the sign-off runs of
release run R16 the mutant check catches 27 of 30 mutants and 18 of 20 in
control logic in ``apec``, and 30 of 30 and 19 of 20 in ``apec_channel``, and
the testbench covers 99.49% of the lines and 99.12% of the branches of
``apec_channel`` and 99.32% and 98.65% of ``apec``. The top-level global
route of R9 has been run (run T5 in the runs table). The netlist run of R1 has not been run on the
current netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A core reset in mid-traffic clears the Gram lags but leaves old samples
       in the history SRAMs. For the next 131 samples the recursion subtracts
       products of the old traffic, and the exact lags keep that error for
       ever, so after loud and then quiet traffic r0 turns negative. A
       gate-level run also starts from random SRAM contents and cannot match
       the model.
     - serious
     - After a core reset every history and tap word is written with zero
       (256 cycles) before ``tx_tready`` rises.
     - ``resets`` (core reset alone after full-scale traffic, then 20 blocks
       of quiet traffic, compared with the model) passes, and so does
       ``mixed`` with ``+seed=2`` from random flop values. The run on the
       netlist from random memories is not yet run.
   * - R2
     - The pass waited only for x(n). A converter that leaves reset 1,000
       cycles after the core lets passes reach their last slot without d(n),
       and an input register that takes x(n+1) early puts the residual 95
       cycles after the later sample.
     - serious
     - The pass waits before its last slot for x(n), d(n) and a free output
       entry, and takes x(n) and d(n) in one cycle. ``tx_tready`` is high only
       in that wait.
     - ``saturated`` (``tx_tvalid`` held high, late receive start, random
       ``rx_tvalid`` gaps) passes. ``workload`` passes with FIGURE
       residual_latency_cycles 16.
   * - R3
     - The lags move on with x(n0+1) while the solver still reads them, and
       P of block n0 arrives while pass n0+3 still applies the previous step
       vector.
     - serious
     - R + delta I is copied into the solver at the job start. P, the four
       residuals and the step vector are held in a second register set in
       each partition, which takes over at the HEAD slot of pass n0+4.
     - ``saturated`` (passes of 76.000 cycles, solver at its longest, every
       residual compared bit-exact) passes.
   * - R4
     - The residuals of a block are filtered while the previous update is
       still being written. On a narrowband input the loop roots have modulus
       sqrt(0.6875 mu), so mu = 1.6 diverges where the textbook algorithm
       converges.
     - serious
     - The delayed-error form is specified, and the step code is limited to
       ``MU_MAX`` (12, mu = 0.375, from the stability analysis of S2 with
       tones of different frequencies on the three transmit ports).
     - ``model/convergence.py`` at the bound reaches 56.9 dB on a tone after
       4,000 samples and 28.0 dB on band-limited noise after 24,000 samples.
       ``converge`` passes.
   * - R5
     - A block's update is written over passes n0+4 to n0+11, past the next
       block start. A step-size word at n0+9 changes 24 of the 64 words, and a
       clear there leaves 144 of the 384 taps nonzero.
     - serious
     - The settings are latched at each job start. A tap clear replaces one
       job's update word for word, and the next block's update is skipped.
     - ``config_positions`` (step-size word and clear at each of the eight
       block positions, then a clear with adaptation off, after which every
       residual equals 16 d) passes.
   * - R6
     - With ``res_tready`` low for 900 cycles the FIFO fills. The converter
       cannot wait, two samples are lost, and x(n+10) pairs with d(n+12) from
       then on without any report. A ``tx_tvalid`` gap of nine periods has the
       same effect.
     - serious
     - ``rx_tready`` is low only in reset. A full FIFO accepts, discards and
       counts each sample, one lost entry is written per discarded sample, and
       the core consumes one transmit sample per lost entry, flags its residual
       and skips that block's update.
     - ``backpressure`` and ``tx_gap`` pass.
   * - R7
     - An adc reset of 8 cycles while d(k+1) waits in the FIFO pairs x(k+1)
       with d(k+1), d(k+2) or d(k+3) depending on the clock phase, so a reset
       in mid-traffic has no defined result.
     - serious
     - An adc reset alone empties the FIFO and clears ``rx_active``, and the
       core keeps its taps, history, lags, block position and jobs. The first
       receive sample after the reset pairs with the next transmit sample
       (S3).
     - ``reset_sweep`` (each reset at its minimum length, in every adc_clk
       cycle of a sample period and around a FIFO read) passes with seeds 1
       and 2, and ``resets`` passes.
   * - R8
     - With delta = 0 and a constant transmit the pivots D1 to D3 are zero.
       Rounding leaves a residue of either sign and its reciprocal is huge,
       and a silent transmit asks for the reciprocal of zero.
     - serious
     - The decoder raises delta to ``DELTA_MIN``, the solver raises it to at
       least max R_ii >> 6, and the reciprocal of a pivot that is not positive
       is the largest word.
     - ``delta_zero`` (silent, constant and alternating transmit, bit-exact)
       passes and reaches the smallest pivot the floor allows (504). The
       model's pivot assertion holds in ``model/make_vectors.py``.
   * - R9
     - In a 540 um spine each channel beside the SRAM stack is 61.7 um wide,
       which gives about 154 usable tracks on Metal2 and Metal4 for about 220
       nets.
     - serious
     - Each channel is sized from its net count to at least 100 um, which
       gives a spine of 640.32 um with channels of 111.84 um.
     - The CI floorplan check holds the spine channels at 111.84 um and the
       plain channel at 22.68 um. The global route of the top with the
       partition abstracts (run T5) had no overflow on any layer, and at most
       139 of the 233 tracks of a layer cross the middle of a channel.
   * - R10
     - A lane count set only in the partition left the spine issuing 64
       filter slots with one lane, so each slice used half of its taps and the
       sample period read 80 instead of 144 cycles.
     - serious
     - ``FILTER_LANES`` is one constant in ``apec_pkg`` for the partition,
       the sequencer, the model and the testbench, and an elaboration
       assertion checks the filter slot count.
     - The elaboration assertion holds. Trial synthesis with
       ``FILTER_LANES`` = 1 (``scripts/trial_lanes``) gives 33,329 partition
       cells, and the bit-exact residual check passes in every run.
       ``tests/one_lane`` runs every top-level testbench run with
       ``FILTER_LANES`` = 1, where ``workload`` reads a sample period of 144
       cycles.
   * - R11
     - The plan understated SRAM hold and overstated read slack. Data-input
       hold on the 64x64 is 1.05 ns slow and 0.41 ns fast, not 0.85 and 0.34,
       and the read slack is 0.87 ns, not 1.2.
     - minor
     - The figures are corrected, and two delay cells per data pin (about 2%
       of cell area) are planned.
     - ``scripts/hold_share`` reads 2.32% on the routed partition (run P13)
       and 3.74% on the routed top (run T7), against a limit of 8%.
   * - R12
     - History word n is written after x(n) arrives, so a read of it in the
       last filter slot returns samples 256 periods old.
     - minor
     - x(n) and x(n-1) come from registers.
     - The bit-exact residual check passes in every run.
   * - R13
     - The next window starts to arrive 6 slots after the current one is
       complete, but the tap-update MAC needs 8 cycles.
     - minor
     - The MAC works on its own copy of the window.
     - The bit-exact residual check passes in ``saturated``.
   * - R14
     - A boundary register on ``scan_en`` makes it lag a cycle, and a scanned
       reset flip-flop resets the partition during shift.
     - minor
     - ``scan_en``, ``test_mode`` and ``core_rst_n`` are exempt from the
       boundary-register rule.
     - ``scripts/scan_flush`` passes through the four chains of the routed
       partition (run P13) and, on placed databases, through the top with its
       partitions.
   * - R15
     - The one-lane update period is 1,152 cycles, 56% over the outline is
       not 56% over the core, and each tap SRAM has about 205 tied pins that
       need at least 26 tie cells at fanout 8.
     - minor
     - Stated in the plan, with utilisation counted over the core area.
     - The CI floorplan check reads 55.5% placed over the core (run P13).
   * - S1
     - Transmit stops while receive samples keep arriving. The FIFO fills in
       the wait state and the write side counts lost samples, so when transmit
       resumes every transmit sample pairs with a receive sample from before
       the gap, and the pairing stays broken for good.
     - serious
     - Fixed (flush). In the wait state with ``rx_active`` set, a free
       output entry, ``tx_tvalid`` low and a full read side, the core
       discards the ``FIFO_DEPTH`` entries and flags the next residual, which
       still uses its own receive sample.
     - ``tx_gap`` passes.
   * - S2
     - The step-size bound assumed each update is applied at once. The taps
       are written over eight passes while the filter already uses the new
       words, so a loop with partly written taps can be unstable below
       mu = 1, and the regularisation floor was not checked either.
     - serious
     - Fixed (shared shift). The reference model's stability analysis
       models the partly written taps and the delta floor. It found the loop
       unstable above step code 1 with each step-vector word saturated on its
       own, so the four words now share one shift. Every code up to 32 is
       then stable on that input.
     - ``model/stability.py`` (every code tried stable on the rank-one
       input), ``model/convergence.py``, and ``converge`` at ``MU_MAX``
       passes.
   * - S3
     - After an adc reset alone the plan held ``tx_tready`` low until a
       receive sample arrived, so the new receive samples were paired with
       transmit samples that had waited through the reset.
     - serious
     - Fixed (passes continue on transmit alone). Passes go on with transmit
       samples alone (d = 0, flagged) and the core keeps its state. The first
       receive sample after the reset pairs with the next transmit sample,
       and its residual is not flagged.
     - ``resets`` and ``reset_sweep`` pass.
   * - S4
     - A tap clear could be dropped or left half done. A flagged block or an
       adc reset cancelled the pending job, so a clear committed then was lost
       or stopped after some of its eight passes with part of the taps still
       set.
     - serious
     - Fixed (a clear always completes). Mode CLEAR is chosen before the
       skip rules, so a lost entry never cancels a clear, and an adc reset
       never touches jobs, the pending clear or ``skip_next``. A clear job
       writes all 64 words of every slice.
     - ``config_positions`` (clear at every block position), ``backpressure``
       and ``resets`` with a clear pending or running pass.
   * - T1
     - The plan's parameter table gave ``MU_MAX`` = 16 while the text and the
       interface gave 12. The RTL, the model and the testbench read one
       constant, so a table value taken into the package would let codes 13
       to 16 through, and ``three_tones`` at 0.8, 1.6 and 2.4 rad/sample
       still passes at code 20.
     - minor
     - Fixed (table). The table gives 12.
     - ``model/stability.py`` exits with an error when ``MU_MAX`` is above
       the bound it finds. With ``MU_MAX`` set to 16 in a copy of the model it
       printed "MU_MAX must be lowered to 12" and exited with status 1.
   * - T2
     - The step bound's first failing set lay at the edge of the sweep (the
       lowest f0 and the closest spacing), closer tones, one tone on every
       port and other echo paths were not tried, and the 3 LSB rule after
       6,000 samples measures convergence speed as well as stability.
     - minor
     - Fixed (analysis). The analysis adds harmonic sets down to
       f0 = 0.002, triples 0.01 and 0.003 rad/sample apart, one tone on every
       port, and five seeds, each over 24,000 samples with a growth measure.
       Every code up to 12 settles or falls on every set, and the first code
       that grows is 16, so ``MU_MAX`` stays 12. On the new sets code 12
       misses the 3 LSB rule after 6,000 samples (up to 13.4 LSB), and is
       down to 1.2 to 2.6 LSB after 24,000, so these inputs converge slowly
       at every code from 4 up. This is listed in the plan, section
       Stability.
     - ``model/stability.py`` at commit 941dc93 (19 min 56 s on three
       processes).
   * - T3
     - A long stall ends with the lost count at 1023, and a receive sample
       arrives in the adc_clk cycle in which a lost entry is written. One row
       of the interface counted it lost and kept the pairing, and the overrun
       row entered overrun.
     - minor
     - Fixed (text). Overrun starts only when a sample is counted lost at
       1023 and no lost entry is written in that cycle, which is what the
       design does.
     - No testbench run hits this cycle on purpose. ``long_stall`` passes.
   * - T4
     - With adc_clk at 1.75 to 2.4 MHz, which the interface allows, a
       receive sample is written one adc_clk period after its handshake, and
       the residual leaves up to 100 core cycles after it, against the
       interface's "less than 80 core cycles".
     - minor
     - Fixed (text). The interface gives the latency as 20 core cycles plus
       one adc_clk period, under 80 cycles for adc_clk above 2.4 MHz. The
       requirement's latency of one sample period then holds only for
       adc_clk above 2.4 MHz, which the integration guide must pass on.
     - ``workload`` measures 17 cycles from the transmit handshake at
       35 MHz. No run uses a slower adc_clk.
   * - T5
     - An adc reset of 229 ns with adc_clk at 10 MHz is shorter than the
       chain of 5 core_clk and 4 adc_clk periods (436 ns) that the plan
       derives. The plan also did not say that adc_clk must run during a
       core reset, which the write side's clear needs.
     - minor
     - Fixed (text). The minimum is 8 periods of adc_clk (229 ns at 35 MHz),
       which covers the chain at any adc_clk frequency up to 35 MHz, and
       adc_clk must run throughout every reset.
     - ``reset_sweep`` runs every reset at its minimum at 35 MHz. No run uses
       a slower adc_clk.
   * - T6
     - The budget of the reset's minimum gave 3 core_clk periods for the
       hold to reach the core and 1 after the release, where a fall in the
       capture window takes 4 and an adc reset's hold ends at least 2 after
       the release. The total of 150 ns was right.
     - minor
     - Fixed (text).
     - None needed.
   * - T7
     - An adc reset during a flush. The plan did not say whether the hold
       ends the flush, or whether the flush's ``restart`` survives the
       reset.
     - minor
     - Fixed (text). The hold keeps the read pointer cleared and clears
       ``restart``, so the flush ends with the reset.
     - No testbench run resets during a flush on purpose. ``mixed`` resets at
       random times.
   * - T8
     - A design that reset the synchroniser carrying the hold with the write
       side's own reset would never clear the write side. The reset value of
       the core's copy of ``adc_rst_n`` was not given.
     - minor
     - Fixed (text). The core reset sets the core's copy to held. The hold
       reaches adc_clk only in the request of the write side's clear, which
       is low only while the write reset's input and the hold are both
       low, and the synchronisers of the read pointer and the overrun's end
       have no reset.
     - ``resets``, ``reset_sweep`` and the four-state reset check
       (``make check-reset``) pass.
   * - T9
     - The core's first sight of an overrun has no defined edge, and samples
       that arrive after the overrun ends but before the core's report falls
       were not described.
     - minor
     - Fixed (text). A transmit sample in the synchroniser's window either
       takes its entry or is flagged with d = 0, and both keep the pairing.
       The late samples are discarded without a count, ahead of the restart.
     - ``long_stall`` checks that no unflagged residual leaves its order.
   * - T10
     - The interface said ``adc_rst_n`` is asserted asynchronously on the
       write side, the parameter table called the lost count saturating,
       and the first transfers after a reset were given as exact edges
       where a synchroniser can add one.
     - minor
     - Fixed (text).
     - None needed.
