Closure, fourth round
=====================

Release run R10 met the global-route floors at both levels but failed
sign-off's slack at both: the partition's routed ECO ended on paths that its
last round had repaired without parasitics, and the top's last round left a
hold miss at a history SRAM write enable. This round makes the ECO end on
extracted figures and looks at the partition's correlation misses net by net.
Trials V1 to V5 ran the ECO stage alone on R10's routed databases
(``5_route.odb`` and its extraction) in a scratch tree, with the commands that
``make`` gives the stage.

Routed ECO in rounds
--------------------

Each round now starts from the extraction of the one before, and judges it
before it repairs anything. The judge reads, from that extraction:

- the worst setup and recovery slack at the slow and fast corners,
- the worst hold and removal slack at both corners,
- the worst slack to a slew limit and to a capacitance limit, against the
  Liberty and SDC limits alone, as sign-off reads them.

A round whose input meets all of them writes that input as the stage's result
(``5_3_eco.odb``). Otherwise it repairs, and the next round judges the result.
The cap is four repair rounds. The fifth session only judges, and the stage
fails with the figures when its input still misses. ``reports/eco_rounds.txt``
gives each round's figures and ``reports/runtime.txt`` each session's time.
From round 3 on, setup is repaired by sizing within the footprint alone
(``repair_timing -skip_buffering -skip_gate_cloning -skip_pin_swap
-skip_buffer_removal``), so that those rounds make no new net.

The judge was run once on a bad input: R10's routed partition with the cap
set to zero repair rounds. The stage stopped with its figures (``5_route still
misses after 0 ECO rounds: setup_slow -0.299, ... hold_fast -0.003``) and exit
status 1. On V3's first-round layout with a cap of one round it stopped on
``capacitance_slack -0.0003``.

Estimate for repaired nets
--------------------------

A net that a repair makes has no extracted parasitics until the next round,
and the timer gave it wire load models (EST-0027). The partition's rounds now
give such nets the placement's Steiner estimate at the level's Steiner wire RC
(the one that the global-route stage uses on short nets), and read the
extraction again over it for every net whose pins are as routed. The estimate
is made after the ECO's own edits (diode nets, removed buffer strings, SRAM
output buffers), because repairs stop with EST-0104 on nets edited after it.

.. list-table::
   :header-rows: 1

   * - trial
     - level and input
     - estimate for repaired nets
     - round 1's own view (ns)
     - round 1's extraction (ns)
     - outcome
   * - R10
     - partition, R10's flow
     - none
     - \-
     - -0.144
     - -0.555 after two rounds, sign-off FAIL
   * - V1
     - partition, R10's ``5_route.odb``
     - Steiner
     - +0.105
     - +0.008 setup, +0.023 hold
     - met after one round
   * - V2
     - top, R10's ``5_route.odb``
     - Steiner
     - +0.308
     - -0.359 setup
     - stopped after round 1
   * - V3
     - top, R10's ``5_route.odb``
     - none
     - +0.301
     - +0.004 setup, +0.029 hold
     - timing met after one round, electrical missed

At the top the estimate made the repair optimistic. V2's worst path after
round 1 runs from ``u_history/_576_`` to
``u_history/g_port[2].u_sram.write_data[12]_reg`` through two ``sg13g2_buf_8``
that its slew repair had added (``load_slew16572``, ``load_slew16434``) and a
string of ``sg13g2_buf_1`` fanout buffers, with nets of 0.12 to 0.21 pF. The
top therefore keeps wire load models on repaired nets (``eco_estimate`` is 0
in its ECO settings) and the partition uses the estimate.

V1 was carried through the finish stage and the sign-off command's timing
and electrical groups (``signoff run --only
slack,electrical,clocks,parasitics,corners``, its own ``--out``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 219 s
   PASS  corners      12 of 12 items passed, 220 s
   PASS  clocks       10 of 10 items passed, 371 s
   figures: period_ns=7.142 setup_slack_ns=0.007952 hold_slack_ns=0.022657

Its slack group reported every item met. It showed FAIL only because the
scratch tree still held the pending row for the partition's slack, which
sign-off rejects once nothing fails under it.

V3 was carried the same way, on V1's partition views:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 119 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_history/g_port[2].u_sram.u_macro/A_DOUT[12] 64.32 fF (at most 64)
   PASS  slack        39 of 39 items passed, 120 s
   figures: period_ns=7.142 setup_slack_ns=0.003697 hold_slack_ns=0.032735

The flow's own extraction read the same pin at 64.3 fF. The judge had only
timing then, and the ECO's SRAM output buffering, which parses
``report_check_types -max_capacitance -violators``, had never fired: in this
OpenROAD that report lists no violators, although the report without
``-violators`` names this pin as violated. Every earlier release run logged
``buffered 0 SRAM outputs``. Commit cf18552 reads the worst pin of the report
instead, in the judge and in a loop that buffers SRAM outputs until the worst
pin is no longer one. V4 continued V3 from its first round with that commit.

.. code-block:: text

   round 2 start (5_2_eco_1 extracted): setup_slow 0.004, ..., hold_fast 0.029, ..., slew_slack 0.1333, capacitance_slack -0.0003
   round 3 start (5_2_eco_2 extracted): setup_slow 0.078, ..., hold_fast 0.000, ..., slew_slack 0.1441, capacitance_slack 0.0040

Round 2 buffered the SRAM output and two SRAM inputs, and took 1,275 s.
Round 3 found its input met and wrote it. The finish stage and the same
sign-off groups then gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.142 setup_slack_ns=0.077922 hold_slack_ns=0.000309

The hold figure is the history SRAM write enable again (next section). The
judge then compared slack as reported to 1 ps, so a slack between -0.0005 and
0 ns would have passed it and failed sign-off. It reads 0.1 ps since the
change that trial V5 below tried.

Hold at the history SRAM write enable
-------------------------------------

R10's top missed hold at the fast corner by 0.013 ns at
``u_history/g_port[1].u_sram.u_macro/A_WEN``, launched by
``u_history/g_port[0].u_sram.write_enable_reg`` (synthesis merges the equal
write-enable registers of ports 0 and 1), and by 0.00 ns at the same macro's
``A_REN``. Both pins were fine at the start of R10's second round (hold
+0.029 ns on the extraction). That round's SRAM input rule found both over
0.45 ns of slew and put a ``sg13g2_buf_4`` beside each pin
(``sram_input_buffer_2_118224`` and ``sram_input_buffer_1_5118161``) after its
hold repair. The buffer sharpens the edge at the pin and moves the net's long
wire ahead of it, and the round ended without another look at hold. The final
extraction read the miss.

With the rounds above, a hold miss left by one round is repaired by the next
on its extraction. V4 shows the same mechanism at a smaller scale: its second
round buffered the same two pins for slew after its hold repair, and the
write enable ended at +0.0003 ns at sign-off, met by nothing. The cause is the
ECO's order of steps, so the inputs that a round finds near their slew limit
are now buffered ahead of the repairs, where hold repair sees the buffer, and
only the inputs behind a delay cell are buffered after it. Trial V5 ran that
ECO, with the judge reading 0.1 ps, on R10's routed top and V1's partition
views:

.. code-block:: text

   round 1 start (5_route extracted): setup_slow -0.2596, ..., hold_fast -0.0139, ..., capacitance_slack -0.0000
   round 2 start (5_2_eco_1 extracted): setup_slow 0.0422, ..., hold_fast 0.0340, ..., capacitance_slack -0.0003
   round 3 start (5_2_eco_2 extracted): setup_slow 0.0447, ..., hold_fast 0.0381, ..., capacitance_slack 0.0040

and, through the finish stage, the same sign-off groups all passed:

.. code-block:: text

   figures: period_ns=7.142 setup_slack_ns=0.044705 hold_slack_ns=0.056512

Against V4 the top's final setup fell from +0.078 to +0.045 ns and its hold
rose from +0.0003 to +0.057 ns. Release run R11 had started before this change
and runs without it.

The top's global-route stage still
leaves hold to the routed ECO. Its hold misses at global route are small
(-0.026 ns in R10 after its setup repair), the first routed round repairs
them on the extraction (R10: -0.014 ns before, +0.029 ns after), and delay
cells added on the estimate at the top would be placed against figures that
the extraction then reads differently, as V2 showed for setup.

Partition correlation on R10
----------------------------

On R10, the first layout that the estimate's fit had not seen, the
partition's correlation had 9 of 200 endpoints beyond 0.286 ns, every one
``g_slice[0].u_slice/buffer[*]_reg/D``, read 0.29 to 0.34 ns optimistic. The
three worst were taken apart net by net on the extracted path's own pins
(estimate minus extraction, slow corner):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack difference (ns)
     - data path length, Steiner against routed (um)
     - data wire capacitance (fF)
     - capacitance per um, estimate against extraction (fF/um)
     - data cells, data wires, clocks (ps)
   * - ``buffer[185]``
     - +0.347
     - 1,101 against 1,126
     - 195 against 230
     - 0.177 against 0.204 (0.110 ground, 0.094 coupling)
     - -275, -23, +59 launch and +113 capture
   * - ``buffer[315]``
     - +0.346
     - 1,157 against 1,172
     - 203 against 239
     - 0.175 against 0.204 (0.110, 0.093)
     - -259, -25, +59 and +125
   * - ``buffer[187]``
     - +0.338
     - 1,219 against 1,239
     - 214 against 251
     - 0.175 against 0.202 (0.111, 0.092)
     - -263, -26, +59 and +113
   * - slice 1 ``buffer[185]``
     - +0.073
     - 978 against 962
     - 165 against 168
     - coupling 0.065
     - -57, -14, +123 and +114

The Steiner lengths are within 2% of the routes and the ground capacitance
per um is the same in every slice, so length, pin access and resistance are
not the cause (wire delay differs by 23 to 26 ps a path). The coupling per um
is: 0.093 fF/um on slice 0's paths against 0.065 to 0.082 on the same paths
in slices 1 and 2, about 18% more capacitance on weak drivers. The clock adds
about 55 ps. The estimate over-reads clock nets, which carry little coupling,
and on the other slices that lands on both trees and cancels, while slice 0's
launch branch (``clknet_3_0_0_core_clk_regs``) carries 0.135 fF/um of
coupling and does not.

Slice 0 alone, because its increment-to-buffer logic sits in the upper band
of the slice (x 525 to 980 um, y 200 to 290 um), under partition-level nets
on Metal4 and Metal5. Routed density along these nets' gcells is 0.45 um/um2
on Metal4 and 0.70 on Metal5, against 0.21 to 0.39 and 0.52 to 0.62 on the
same paths in slices 1 and 2. The global route sees it too: the mean guide
usage along the path is 0.62 against 0.52 to 0.56.

The estimate now carries that term. Each Steiner net's wire capacitance is
scaled by ``intercept + slope x usage``, clipped to 0.7 to 1.5, where usage
is the mean count of guides over tracks in the Metal2 to Metal5 gcells of the
net's own guides. Nets on their guides are unchanged, and so is the reach.
``scripts/rc_fit/run.sh --global-route`` fits it per level on the Steiner
nets of 20 um and more of R8 and R10 together, and writes it to the
global-route layer RC:

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - term
     - spread of extracted over Steiner capacitance
   * - ``apec_channel``
     - 33,777
     - 0.6902 + 0.4707 x usage
     - 0.175, 0.156 with the term
   * - ``apec``
     - 20,194
     - 0.7068 + 0.3860 x usage
     - 0.167, 0.149 with the term

R8 and R10 fitted apart give nearly the same terms (partition 0.686 + 0.476
and 0.694 + 0.465, top 0.697 + 0.400 and 0.717 + 0.372). With the term, on
the layouts that it was fitted on:

.. list-table::
   :header-rows: 1

   * - level
     - run
     - endpoints beyond 0.286 ns
     - largest (ns)
     - wire capacitance
   * - ``apec_channel``
     - R8
     - 0 of 200, 0 before
     - -0.203, +0.213 before
     - +5.9%, +5.0% before
   * - ``apec_channel``
     - R10
     - 0 of 200, 9 before
     - -0.256, +0.338 before
     - +6.0%, +5.1% before
   * - ``apec``
     - R8
     - 0 of 200, 4 before
     - -0.277, -0.311 before
     - +1.5%, +1.5% before
   * - ``apec``
     - R10
     - 0 of 200, 0 before
     - +0.188, -0.195 before
     - +1.8%, +1.8% before

The term costs 21 to 28 s a call in the partition and 11 to 15 s at the
top, against about 15 s for the estimate without it. Run with the top's slope
raised to 2.0, the correlation script gave CORRELATION FAIL (195 of 200
beyond, largest -0.837 ns, +19.9%). These figures are on the fit's own data.
The term was fitted after release run R11 had started, so R11's stages and
its correlation check ran without it. Trial U4 ran the global-route
stage with the term on R10's trees after the clock tree (``4_cts.odb``, four
threads):

.. list-table::
   :header-rows: 1

   * - level
     - first estimate (ns)
     - after setup repair
     - stage's end
     - stage time (s)
   * - ``apec_channel``, R10
     - -0.309
     - -0.086
     - -0.090
     - 479 (eight threads)
   * - ``apec_channel``, U4
     - -0.341
     - +0.005
     - -0.027
     - 737
   * - ``apec``, R10
     - -0.488
     - +0.010
     - +0.005
     - 175 (eight threads)
   * - ``apec``, U4
     - -0.572
     - +0.004
     - -0.018
     - 321

Both stay above the stage floor of -0.25 ns. The next release run is the
first to build with the term, and its layouts are the check that the fit did
not see.

Release run R11
---------------

Release run R11 (commit cf18552) built both levels with the ECO in rounds.
Its layouts repeat R10's to the routed database, and its ECO repeats trials
V1 (partition, met after one round) and V4 (top, met after two). The
sign-off command passes both levels, in the make's recording runs and in the
release bars. The project's checks on it are in the run record Release
builds. Of this round's targets it closes the slack at both levels and every
stage floor. The partition's correlation still misses (8 of 200 endpoints,
+0.321 ns, without the usage term, which R11 predates). Commits 1a65458 (SRAM
input buffers ahead of the repairs) and d96a6bd (the usage term) came after
R11's start and have had no release run.
