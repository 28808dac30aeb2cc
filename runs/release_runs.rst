Release builds
==============

Runs R1, R2 and R6 to R11 in the runs table. Each is ``make THREADS=8
signoff`` in a fresh clone of the repository with an empty build tree of its
own, which takes both levels from the RTL to GDS and hand-off views, runs the
sign-off command on the partition and then on the top, and runs every project
check. R8 is release 1.0, the first release run that the sign-off command
passes at both levels, and R11 is release 1.1. R12 and R13 ran with ten
threads.

Run R12
-------

R12 ran ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` with ``HOME`` set
from 10:07 UTC on 27 December 2026 in a fresh clone at commit d719d09, the
first build of the RTL with the step bound of 12, the receive FIFO's overrun
and the adc reset taken at one core_clk edge, and of the flow with both
launch register sets kept. It is also the first release run with the
global-route estimate's usage term (d96a6bd) and the ECO's SRAM input
buffering ahead of its repairs (1a65458). ``make signoff`` now runs the
partition's sign-off and checks beside the top's build.

The partition passed its sign-off (recording run and release bar) and every
project check but the route stage floor:

.. code-block:: text

   SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

   stage_floors: route          -0.140 ns against     0.0 ns, missed (own timing of 5_route.odb)
   stage_floors: eco             0.095 ns against     0.0 ns, met (own timing of 6_final.odb)
   endpoints outside the limit                   0 of 200  58 of 200      0
   wire capacitance difference                      +6.0%      -2.3%    10%

The partition's correlation is the first on a layout that the usage term was
not fitted on, and it meets both targets (largest difference -0.223 ns, wire
capacitance +6.0%). The ECO met every check after one round, at +0.095 ns
setup and +0.035 ns hold.

The top's routed ECO stopped in its first round:

.. code-block:: text

   round 1 start (5_route extracted): setup_slow -0.1201, ..., hold_slow -0.5120, ..., hold_fast -0.4634, ..., slew_slack -0.8608, capacitance_slack -0.0058
   [INFO RSZ-0032] Inserted 459 hold buffers.
   flow: buffered 79 SRAM inputs behind delay cells
   flow: 1667 nets touched by the ECO, 1015 unrouted
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The hold misses were at history SRAM 0's address and data pins (up to
-0.46 ns at the fast corner) and at SRAM 1's, 510 endpoints in all, where
R11's top had started its ECO at -0.014 ns. The tree had left SRAMs 0 and 1
behind a string of nine delay buffers (``delaybuf_18`` to ``delaybuf_26``)
that also clocked four spine clock gates (``u_gram/u_sample_gate``,
``u_gram/g_pair[1].u_gate``, ``u_solver/g_register[13].u_gate`` and
``u_stream_input.u_sample_gate``), so the removal of delay buffers whose
loads are all SRAM clock pins kept them. Those two SRAMs were thus clocked
through the string while SRAM 2, whose string was removed, was not, and hold
repair covered the difference with delay cells at their pins. Trial T12b on the same
database let the incremental route finish with congestion, and detailed
routing then fell only from 395 to 313 violations in twelve iterations, all
but one Metal4 and Metal5 shorts with the power grid beside the history
SRAMs, so it was stopped.

Commit 4ab622a lets the incremental route finish with congestion and stops a
round that leaves a routing violation. Commit ec9bb89 moves each SRAM clock
pin ahead of a delay string that it shares, after the tree. Trial T12c of
the top's tree and global route with it moved the pins of SRAMs 0 and 1 and
read -0.035 ns setup and +0.011 ns hold after the tree (R12: -0.014 and
-0.160 ns) and -0.000 and -0.073 ns at global route (R12: -0.140 and
-0.384 ns).

Runs R13 and R14
----------------

R13 ran ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` with ``HOME`` set
from 12:13 UTC in a fresh clone at commit ec9bb89, in a copy of R12's build
tree, so that make redid only the stages whose inputs had changed. It redid
the partition's clock tree and ECO, which gave R12's databases byte for byte
(``6_final.odb`` has the same SHA-256), and the top from its clock tree on.
The top's tree moved the clock pins of history SRAMs 0 and 1, as in T12c:

.. code-block:: text

   flow: moved 2 SRAM clock pins ahead of shared delay strings, 17 delay buffers removed in all
   round 1 start (5_route extracted): setup_slow -0.3614, ..., hold_fast -0.1928, ..., slew_slack -0.6222, capacitance_slack 0.0022
   [INFO RSZ-0032] Inserted 209 hold buffers.
   flow: 0 routing violations left after the ECO
   round 2 start (5_2_eco_1 extracted): setup_slow -0.1333, ..., hold_fast -0.0199, ..., slew_slack 0.1265, capacitance_slack 0.0022
   round 3 start (5_2_eco_2 extracted): setup_slow 0.1174, ..., hold_fast -0.0243, ..., slew_slack 0.0976, capacitance_slack 0.0027
   [INFO RSZ-0033] No hold violations found.

The first round's route now finished clean, with 209 hold buffers where R12
had needed 459. The hold misses left after it are scan inputs
(``SCD``) of ``u_solver/g_register[13]``, whose registers are clocked
through one of the gates on the delay string, at -0.02 ns on the
extraction. Hold repair in rounds 2 and 3 did not see them, so the rounds
would have ended at their cap of four, and R13 was stopped in round 3.

Commit 228ae66 puts a delay cell ahead of each pin that misses hold at the
start of two rounds in a row. On round 3's input it took the worst of the
pins to +0.05 ns on the repair's own timing. R14 ran ``make THREADS=10
signoff SIGNOFF_FLAGS=--record`` from 13:18 UTC in a fresh clone at commit
228ae66 on R13's build tree. It redid the partition's ECO (the same
databases again) and the top's ECO, which put the delay cells at the six
``SCD`` pins in its second round and met every check at the start of its
third:

.. code-block:: text

   flow: 6 pins miss hold on the extraction, 6 of them in the round before too
   flow: put sg13g2_dlygate4sd1_1 ahead of 6 pins that missed hold in two rounds
   round 3 start (5_2_eco_2 extracted): setup_slow 0.1154, ..., hold_fast 0.0007, ..., slew_slack 0.0947, capacitance_slack 0.0022

The make's recording run of the partition passed (``SIGNOFF PASS
apec_channel: 29 passed``), as did its partition checks but the route stage
floor. Because the make starts the top's sign-off only after the partition's
checks, the top's recording run was started beside it once the top's views
were written, from R14's checkout on its build tree with an ``--out`` of its
own, and the top's checks were run from a second clone at 228ae66 with a
build tree of its own for their outputs. The make was then stopped before
its own top steps had finished, since they repeated those runs.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 122 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  crossings    8 of 8 items passed, 84 s
   PASS  ir           2 of 2 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 976 s
   ERROR lvs          11 of 12 items passed, 505 s
           error inside/apec_channel: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

   (lvs alone, afterwards)
   SIGNOFF PARTIAL apec (not signed off): 2 passed; ...
           note: black boxes, not checked inside: apec_channel (passed in build/signoff/apec_channel/report.json)

.. list-table:: Project checks of R14's top (partition: the make's steps on R12's partition)
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - launch registers
     - LAUNCH REGISTERS PASS
     - every partition reads its own side's 111 flops, in ``1_synth.v`` and ``6_final.v``
   * - hold-buffer share
     - HOLD SHARE PASS
     - 1.54% (821 cells) and 1.62% (507 cells) of cell area, limit 8%
   * - stage floors, partition
     - STAGE FLOORS FAIL
     - -0.050, +0.090, -0.027, -0.140 (route, missed), +0.095 ns (ECO)
   * - stage floors, top
     - STAGE FLOORS FAIL
     - +0.067, -0.035, -0.000, -0.361 (route, missed), +0.116 ns (ECO)
   * - correlation, partition
     - CORRELATION PASS
     - 0 of 200 endpoints beyond 0.286 ns (largest -0.223 ns), wire capacitance +6.0%
   * - correlation, top
     - CORRELATION PASS
     - 0 of 200 beyond (largest -0.213 ns), +4.6%
   * - grid current density, both levels
     - EM PASS
     - worst Metal1 rail at 0.295 and 0.363 of its limit, testbench activity
   * - TopMetal2 spacing
     - TM2 SPACING PASS
     - no place under 5 um among 76 straps
   * - scan enable settling
     - SCAN ENABLE PASS
     - 2.50 ns (partition, limit 28 ns) and 5.01 ns (top, at the partitions' ``scan_en`` pins, limit 30 ns) at slow
   * - flat timing
     - FLAT TIMING PASS
     - functional setup +0.116 ns at slow, hold +0.001 ns at fast and +0.135 ns at slow, in both modes
   * - scan flush, both levels
     - SCAN FLUSH PASS
     - every chain shifts at both levels
   * - four-state reset, partition
     - RESET XCHECK PASS
     - no control output unknown after reset
   * - four-state reset, top
     - RESET XCHECK FAIL
     - ``tx_tready`` unknown in 344 of 749 samples, from about 320 core cycles after the release
   * - solver latency
     - SOLVER LATENCY PASS
     - at most 143 cycles from the accept to index 10, limit 198

The top's recording run started at 13:49 UTC, while the make's recording
run of the partition was rewriting its report, and its LVS found no
partition report when it looked. LVS alone on the same build afterwards
passed. The top's run had passed 26 checks and was still in DRC when this
record was written, so its verdict can only be SIGNOFF FAIL, and R14's top
is not signed off. A full sign-off run of the top on R14's build is the
step that remains.

The top's four-state reset check fails. The FIFO write side's flip-flops no
longer have an asynchronous clear: they clear on adc_clk edges while the
read side is held. The check drives ``scan_en`` and ``test_mode`` unknown
during the reset, so the scan multiplexers of those flip-flops pass the
unknown value, the write pointer and the overrun level stay unknown, and so
does ``tx_tready`` once the first pass reaches its wait position. The
earlier asynchronous clear did not depend on the scan inputs. This stands in
``signoff/pending``.

The top's EM step in the second clone first ran before the partition's and
failed (``no build/em/apec_channel/power.txt: check the partition first``).
It was run again after the partition's, with the activity of the top's
sign-off run, and passed. ``runs/signoff.csv`` holds the partition's
figures that R14's recording run wrote. Its rows of the top are still R11's,
because the top's recording run had not ended. ``runs/correlation_*.txt``
hold the correlation steps of R12's partition and R14's top (the build
folder in them is written as ``build/``).

Release 1.1: run R11
--------------------

R11 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` with ``HOME`` set
from 23:09 UTC on 26 December 2026 in a fresh clone at commit cf18552, whose checkout did not move. It is the first release
run with the routed ECO in rounds that end on their extraction (run record
Closure, fourth round). The flow is deterministic at eight threads, so both
levels repeat R10's stages to the routed database byte for byte. The
partition's ECO met every check after one round (+0.008 ns setup, +0.023 ns
hold), and the top's after two (+0.078 ns setup, +0.000 ns hold). R11 had
been started once before at commit 00f4ff4 and was stopped during the
partition's detailed routing, when trial V3 showed that the ECO's judge read
no electrical limit.

Both recording runs in the make:

.. code-block:: text

   SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS apec: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars, each level in a run of its own on R11's build with its own
``--out`` (``signoff run signoff/NAME.toml --release``):

.. code-block:: text

   SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS apec: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run was started beside the make once the partition
was built. The top's first release run, started before the make's recording
run of the top had renewed ``runs/signoff.csv``, failed only its record check
against R8's figures (``excepted_endpoints: 7512, recorded as 7508``). It was
run again after that recording run, and the line above is that second run's.

.. list-table:: Run R11 against R10 and release 1.0 (R8)
   :header-rows: 1

   * - figure
     - ``apec_channel`` R8
     - ``apec_channel`` R11
     - ``apec`` R8
     - ``apec`` R11
   * - setup at global route, first estimate and final (ns)
     - -0.569 (no repair)
     - -0.309, -0.090
     - -0.426 (no repair)
     - -0.488, +0.005
   * - setup routed, before the ECO (ns)
     - -0.307
     - -0.299
     - -0.831
     - -0.260
   * - setup at each ECO round's start, extracted (ns)
     - \-
     - -0.299, +0.008
     - \-
     - -0.260, +0.004, +0.078
   * - setup at sign-off, slow corner (ns)
     - +0.021
     - +0.008
     - +0.105
     - +0.078
   * - hold at sign-off, fast corner (ns)
     - +0.049
     - +0.023
     - +0.055
     - +0.0003
   * - clock pin slew at typical, port skew at slow (ns)
     - 93.5 ps, 0.250
     - 90.5 ps, 0.303
     - 87.5 ps, 0.383
     - 80.3 ps, 0.372
   * - static IR drop
     - 0.14%
     - 0.14%
     - 0.22%
     - 0.19%
   * - routed cell area (um2)
     - 870,899
     - 872,387
     - 498,880
     - 498,779
   * - power, typical corner, workload activity
     - 74.1 mW
     - 74.2 mW
     - 327.9 mW
     - 328.2 mW

The top's hold at sign-off, +0.0003 ns, is the history SRAM write enable of
R10's miss (run record Closure, fourth round). R11's second ECO round put a
buffer on it for slew after its hold repair, as R10's did, and the
extraction read +0.000 ns. Commit 1a65458 buffers such inputs ahead of the
repairs, and trial V5 with it ended the same top at +0.057 ns. R11 ran
without that commit.

The make's own project checks run one after another after both sign-off
runs. By 03:04 UTC its scan flush and four-state reset checks of both levels
and its hold-buffer share had passed, and it was running the stage floors.
So that every check's verdict is on record, the remaining checks were run
beside the make on R11's build, from a second clone at cf18552 with a build
tree of its own for their outputs:

.. list-table:: Project checks of R11
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan flush, both levels (the make)
     - SCAN FLUSH PASS
     - every chain shifts at both levels
   * - four-state reset, partition (the make)
     - RESET XCHECK PASS
     - no control output unknown after reset
   * - four-state reset, top (the make)
     - RESET XCHECK PASS
     - no control output unknown after reset
   * - hold-buffer share
     - HOLD SHARE PASS
     - 1.53% (819 cells) and 1.52% (464 cells) of cell area, limit 8%
   * - stage floors, partition
     - STAGE FLOORS PASS
     - -0.050, +0.090, -0.090, +0.008 ns
   * - stage floors, top
     - STAGE FLOORS PASS
     - +0.062, -0.181, +0.005, +0.078 ns
   * - correlation, partition
     - CORRELATION FAIL
     - 8 of 200 endpoints beyond 0.286 ns (largest +0.321 ns), wire capacitance +5.1%
   * - correlation, top
     - CORRELATION PASS
     - 0 of 200 beyond (largest -0.235 ns), +1.9%
   * - grid current density, both levels
     - EM PASS
     - worst Metal1 rail at 0.295 and 0.461 of its limit
   * - TopMetal2 spacing
     - TM2 SPACING PASS
     - no place under 5 um among 76 straps
   * - flat timing
     - FLAT TIMING PASS
     - functional setup +0.028 ns at slow, hold +0.0003 ns at fast (shown as 0.000) and +0.158 ns at slow, in both modes
   * - solver latency
     - SOLVER LATENCY PASS
     - at most 143 cycles from the accept to index 10, limit 198

``runs/signoff.csv`` is R11's record, and ``runs/correlation_*.txt`` the
correlation steps run beside the make (the build folder in them is written
as ``build/``). The partition's correlation misses only on
``g_slice[0].u_slice/buffer`` registers, as in R10. The usage term of commit
d96a6bd meets both targets on R11's layouts (partition 0 of 200, largest
-0.224 ns, +6.0%; top 0 of 200, -0.221 ns, +1.9%), but those layouts through
routing are R10's, which the term was fitted on.

Release 1.0: run R8
-------------------

R8 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from 09:33 to 12:20
UTC on 26 December 2026 in a fresh clone at commit 37dcee1, and its checkout
did not move. It follows the trial runs T16 to T18 (run record Closure,
second round): the solver registers its sum ahead of saturation and the
register write, and the tree step feeds each partition's clock pin from a
buffer beside it. R8's partition is R7's, with the same ``6_final.def``, and
R8's top is T18's, with the same ``6_final.def``.

Both levels are signed off:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 114 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  lvs          10 of 10 items passed, 528 s
   SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 86 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  lvs          11 of 11 items passed, 447 s
   PASS  drc          3 of 3 items passed, 963 s
   SIGNOFF PASS apec: 30 passed; not applicable: frozen, rebuilt, faults, record

Both recording runs finished, so ``runs/signoff.csv`` is R8's record. The
release bars were then run on R8's build, each level in a run of its own
(``signoff run signoff/NAME.toml --release``):

.. code-block:: text

   SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS apec: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Release 1.0 (run R8, commit 37dcee1)
   :header-rows: 1

   * - figure
     - ``apec_channel``
     - ``apec``
   * - placed setup (ns)
     - -0.050
     - +0.062
   * - setup after the tree, global route, routed (ns)
     - +0.090, -0.569, -0.307
     - +0.031, -0.426, -0.831
   * - setup after ECO rounds 1 and 2, flow extraction (ns)
     - +0.010, +0.021
     - +0.107, +0.105
   * - setup at sign-off, slow corner (ns)
     - +0.021
     - +0.105 (``u_solver/select_diagonal_reg`` to ``u_solver/norm_sum[34]_reg``)
   * - hold at sign-off, fast corner (ns)
     - +0.049
     - +0.055
   * - electrical
     - met
     - met
   * - clocks (clock pin slew at typical, port skew)
     - met (93.5 ps, 0.250 ns)
     - met (87.5 ps, 0.383 ns)
   * - static IR drop
     - 0.14%
     - 0.22%
   * - die area (goal)
     - 1,750,811 um2 (at most 1,751,000)
     - 8,657,671 um2 (at most 8,658,000)
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - line and branch coverage
     - 99.49%, 99.12%
     - 99.31%, 98.41%
   * - power, typical corner, workload activity
     - 74.1 mW
     - 327.9 mW

The top's worst path at sign-off carries little wire. The excerpt below is
from the report that finish writes (``final_setup_wire.txt``):

.. code-block:: text

   Worst setup path at slow: u_solver/select_diagonal_reg/Q to u_solver/norm_sum[34]_reg/D, slack 0.105 ns
   net                          driver             arrival   wire_pF  total_pF
   u_solver/select_diagonal     sg13g2_sdfrbpq_1     3.238    0.0016    0.0052
   net14996                     sg13g2_buf_4         3.442    0.0342    0.0494
   u_solver/net14995            sg13g2_buf_8         3.618    0.0372    0.0556
   ...  25 nets of 0.0004 to 0.0473 pF of wire
   u_solver/net16124            sg13g2_buf_2         8.925    0.0286    0.0317
   u_solver/_00541_             sg13g2_o21ai_1       9.205    0.0227    0.0254

The project's own checks in the same run, after which ``make signoff`` ended
with ``signoff: 4 steps failed``:

.. list-table:: Project checks of R8
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan flush, both levels
     - SCAN FLUSH PASS
     - every chain shifts at both levels
   * - four-state reset, both levels
     - RESET XCHECK PASS
     - no control output unknown after reset
   * - hold-buffer share
     - HOLD SHARE PASS
     - 1.51% (807 cells) and 1.52% (464 cells) of cell area, limit 8%
   * - stage floors, partition
     - STAGE FLOORS FAIL
     - -0.050, +0.090, -0.569 (missed), +0.021 ns
   * - stage floors, top
     - STAGE FLOORS FAIL
     - +0.062, +0.031, -0.426 (missed), +0.105 ns
   * - correlation, partition
     - CORRELATION FAIL
     - 89 of 200 endpoints beyond 0.286 ns, wire capacitance +19.2%
   * - correlation, top
     - CORRELATION FAIL
     - 35 of 200 endpoints beyond 0.286 ns (largest +4.270 ns), wire capacitance +1.9%; 30 of 200 (largest +0.385 ns) with the script of c9ce7f0
   * - grid current density, both levels
     - EM PASS
     - worst Metal1 rail at 0.318 and 0.436 of its limit
   * - TopMetal2 spacing
     - TM2 SPACING PASS
     - no place under 5 um among 76 straps
   * - flat timing
     - FLAT TIMING PASS
     - functional setup +0.021 ns at slow (inside the partition), hold +0.049 ns at fast and +0.179 ns at slow, in both modes
   * - solver latency
     - SOLVER LATENCY PASS
     - at most 143 cycles from the accept to index 10, limit 198

The top's correlation step at 37dcee1 timed each global-route endpoint by
the first path group that it found. The largest difference, +4.270 ns at
``desired[15]_reg/D``, was that register's max_delay path from the receive
FIFO (4.55 ns of slack) against its ``core_clk`` path from ``tx_tvalid``
(0.28 ns extracted). Commit c9ce7f0 takes the worst group, and run again on
R8's build with it the top reads 30 of 200 endpoints beyond 0.286 ns and
+1.9%. ``runs/correlation_apec.txt`` is that run. Its endpoints over the limit
are history SRAM write data registers, which the estimate reads 0.34 to
0.39 ns optimistic. They were not among the 200 worst in R7, whose worst path
was 0.169 ns lower. On the 1,377 nets of the 200 paths the extraction gives
25% more capacitance per um of Metal3 (0.1985 against 0.1586 fF/um) and 22%
more of Metal5 than the estimate's layer values, and the worst of those nets,
``u_history/net16434``, reads 90 fF estimated and 120 fF extracted. The layer
values were fitted on release run R3's levels and were not fitted again on R8. The partition's
figures are R7's, as its layout is.

The global-route floors are missed at both levels, because that stage
repairs no setup, and the top's current density rose from 0.319 to 0.436 of
the limit next to the new clock buffers beside the tree's root.

Run R10
-------

R10 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from 17:53 UTC on
26 December 2026 in a fresh clone at commit c193695, whose checkout did not
move. Its partition repeats R9's stages to the routed database byte for byte,
and its routed ECO kept ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out. R10 is not
a release, because neither level passes the sign-off command's slack check.
The top's sign-off below ran beside the make in a folder of its own
(``signoff run signoff/apec.toml -j 4 --out ...``) on R10's build.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 160 s
         fail recovery/func/slow_1p08V_125C: -0.53881 ns (at least 0), core_rst_n to g_slice[0].u_slice/finish_index[1]_reg/RESET_B; 40 of 312 endpoints miss, by 9.928 ns in all
         fail setup/func/slow_1p08V_125C: -0.059746 ns (at least 0), g_slice[0].u_slice/increment[0]_reg/Q to g_slice[0].u_slice/buffer[187]_reg/D; 1 of 11693 endpoints miss, by 0.05975 ns in all

   FAIL  slack        37 of 39 items passed, 210 s
         fail hold/func/fast_1p32V_m40C: -0.012886 ns (at least 0), u_history/g_port[0].u_sram.write_enable_reg/Q to u_history/g_port[1].u_sram.u_macro/A_WEN; 2 of 7851 endpoints miss, by 0.01487 ns in all

The first block is the partition's, the second the top's. The electrical
check of both notes that antenna diodes count as capacitance, and not as
fanout. The partition's run in the make also ended its LVS with an error,
``magic exited with -11`` at start-up, because R10 was started with ``HOME``
unset. Run again with ``HOME`` set (``signoff run signoff/apec_channel.toml
--only lvs``), the partition's LVS passed (10 of 10 items). The top's LVS in
the run beside the make then stopped at the partition, which had not been
signed off (``nothing shows that this macro is clean``), and in the make's
own run of the top it met the same crash of magic. The make was stopped at
21:24 UTC during the top's DRC, before the project checks, which it runs
after both sign-off runs. The correlation and the stage floors were run on
R10's build beside it, and the other project checks were not run on R10.
``runs/signoff.csv`` stays R8's record.

.. list-table:: Run R10 against release 1.0 (R8)
   :header-rows: 1

   * - figure
     - ``apec_channel`` R8
     - ``apec_channel`` R10
     - ``apec`` R8
     - ``apec`` R10
   * - placed setup (ns)
     - -0.050
     - -0.050
     - +0.062
     - +0.062
   * - setup after the tree (ns)
     - +0.090
     - +0.090
     - +0.031
     - -0.181
   * - setup at global route, first estimate and final (ns)
     - -0.569 (no repair)
     - -0.309, -0.090
     - -0.426 (no repair)
     - -0.488, +0.005
   * - setup routed, before the ECO (ns)
     - -0.307
     - -0.299
     - -0.831
     - -0.260
   * - setup after ECO rounds 1 and 2, flow extraction (ns)
     - +0.010, +0.021
     - -0.144, -0.555
     - +0.107, +0.105
     - +0.004, +0.095
   * - hold, flow extraction, final (ns)
     - \-
     - +0.050
     - \-
     - -0.013
   * - correlation, endpoints beyond 0.286 ns and wire capacitance
     - 89 of 200, +19.2%
     - 9 of 200, +5.1%
     - 30 of 200, +1.9%
     - 0 of 200, +1.8%
   * - routed cell area (um2)
     - 870,899
     - 872,269
     - 498,880
     - 498,764

The top met its setup at every stage from global route on, and the gap from
global route to the routed top fell from 0.405 to 0.265 ns. Its hold miss of
0.013 ns is at a history SRAM's write enable. The flow's final report read
the same figure, and its cause was not looked into. The partition's misses are described in
the run record Closure, third round (section Reset tree after the antenna
repair). The correlation figures come from the correlation script run on
R10's build beside the make.

Run R9
------

R9 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from 16:41 UTC on
26 December 2026 in a fresh clone at commit 196a5f2, the first with the
global-route estimate by net length and setup repair at global route (run
record Closure, third round). It was stopped at 17:52 while the partition's
views were written, because the partition had missed setup by 2.369 ns.

.. list-table:: Partition of R9 (slow setup, fast hold, ns)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placed
     - -0.050
     - -0.14
     - \-
   * - after the tree
     - +0.090
     - 0
     - +0.008
   * - global route, first estimate
     - -0.309
     - -29.0
     - -0.056
   * - global route, after setup repair
     - -0.086
     - -0.09
     - -0.056
   * - global route, final
     - -0.090
     - -0.10
     - +0.043
   * - routed, before the ECO
     - -0.299
     - -2.06
     - -0.003
   * - after ECO round 1
     - -1.463
     - -119.3
     - +0.015
   * - final
     - -2.369
     - -310.6
     - +0.050

The global-route stage read -0.090 ns against R8's -0.569 ns, and the routed
partition -0.299 ns (TNS -2.06 ns) against R8's -0.307 ns (TNS -8.33 ns). The
first ECO round then broke the reset tree. Removing one strung rebuffer cell
left a reset net over the fanout limit, and the round's slew and fanout repair
inserted two ``sg13g2_buf_1``. The repairs see no parasitics on the nets that
they make, so the buffers looked fine until the next extraction:

.. code-block:: text

   Worst setup path at slow: core_rst_n to g_slice[0].u_slice/finish_index[1]_reg/RESET_B, slack -2.369 ns
   net                                              driver             arrival   wire_pF  total_pF
   net28194                                         sg13g2_buf_1         6.642    0.1361    0.1393
   net28240                                         sg13g2_buf_1         8.271    0.2757    0.2958

The top's ECO has kept ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of its
repairs since run R5 for this reason. The partition's had allowed them, since
R6's routed ECO had left no slew miss, and commit c193695 bars them there too.
R9 ran no sign-off, and the top was not built.

Run R7
------

R7 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from 04:48 to
08:16 UTC on 26 December 2026, beside the trial runs T12 to T15 (run record
Top closure after R6). It was started at commit 2475b0b, and its checkout was
moved forward twice while it ran, each time before the first stage that reads
a changed file:

- to 8b8484f during the top's placement. The change buffers each history
  SRAM input over 0.45 ns of slew in the top's ECO and repairs the top's
  setup 0.3 ns past zero. It also adds the partition bench's check of each
  handed-over update window. The partition's ECO had run at 2475b0b, and at
  8b8484f its SRAM input buffers are off, so its commands are the same.
- to 344f07a during the partition's sign-off run, before the top's. The
  change takes the top's electrical row out of ``signoff/pending``.

R7 therefore stands for commit 344f07a, and it was not signed off, because
its top missed setup. R7's partition is R6's: its
``6_final.def`` is byte for byte the same file, so the partition's stages
repeat exactly from an empty tree.

The partition is signed off:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 124 s
   PASS  electrical   19 of 19 items passed, 119 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  lvs          10 of 10 items passed, 487 s
   SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top is open on one check, with its pending row:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 108 s
           fail setup/func/slow_1p08V_125C: -0.063877 ns (at least 0),
           u_solver/mul_value[0]_reg/Q to u_solver/g_register[4].register_value[9]_reg/D;
           37 of 7783 endpoints miss, by 0.6866 ns in all
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 182 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  lvs          11 of 11 items passed, 545 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN apec (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

Both recording runs finished, so ``runs/signoff.csv`` is R7's record.

The release bars were then run on R7's build, each level in a run of its own
(``signoff run signoff/NAME.toml --release``), both while the project checks
ran:

.. code-block:: text

   SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL apec (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

With ``--release`` nothing may be open, so the top's open slack fails.

.. list-table:: Run R7 (commit 344f07a)
   :header-rows: 1

   * - figure
     - ``apec_channel``
     - ``apec``
   * - placed setup (ns)
     - -0.050
     - +0.004
   * - setup after the tree, global route, routed (ns)
     - +0.090, -0.569, -0.307
     - -0.233, -0.446, -0.566
   * - setup after ECO rounds 1 and 2, flow extraction (ns)
     - +0.010, +0.021
     - -0.191, -0.064
   * - setup at sign-off, slow corner (ns)
     - +0.021
     - -0.064 on 37 of 7,783 endpoints (``u_solver/mul_value[0]_reg`` to ``u_solver/g_register[4].register_value[9]_reg``)
   * - hold at sign-off, fast corner (ns)
     - +0.049
     - +0.052
   * - electrical
     - met
     - met
   * - clocks (clock pin slew at typical, port skew)
     - met (93.5 ps, 0.250 ns)
     - met (98.8 ps, 0.223 ns)
   * - static IR drop
     - 0.14%
     - 0.155%
   * - die area (goal)
     - 1,750,811 um2 (at most 1,751,000)
     - 8,657,671 um2 (at most 8,658,000)
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - line and branch coverage
     - 99.49%, 99.12%
     - 99.31%, 98.41%
   * - power, typical corner, workload activity
     - 74.1 mW
     - 327.6 mW

The project's own checks in the same run, after which ``make signoff`` ended
with ``signoff: 4 steps failed``:

.. list-table:: Project checks of R7
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan flush, both levels
     - SCAN FLUSH PASS
     - every chain shifts at both levels
   * - four-state reset, both levels
     - RESET XCHECK PASS
     - no control output unknown after reset
   * - hold-buffer share
     - HOLD SHARE PASS
     - 1.51% (807 cells) and 1.46% (446 cells) of cell area, limit 8%
   * - stage floors, partition
     - STAGE FLOORS FAIL
     - -0.050, +0.090, -0.569 (missed), +0.021 ns
   * - stage floors, top
     - STAGE FLOORS FAIL
     - +0.004, -0.233, -0.446 (missed), -0.064 ns (missed)
   * - correlation, partition
     - CORRELATION FAIL
     - 89 of 200 endpoints beyond 0.286 ns, wire capacitance +19.2%
   * - correlation, top
     - CORRELATION PASS
     - 0 of 200 endpoints beyond 0.286 ns (largest -0.239 ns), wire capacitance +2.3%
   * - grid current density, both levels
     - EM PASS
     - worst Metal1 rail at 0.318 and 0.319 of its limit
   * - TopMetal2 spacing
     - TM2 SPACING PASS
     - no place under 5 um among 76 straps
   * - flat timing
     - FLAT TIMING FAIL
     - functional setup -0.064 ns at slow (the solver path of the top's sign-off); hold -0.018 ns at fast in both modes (``left_solver_data[1]_reg`` into ``u_channel3/solver_word[1]_reg``), +0.128 ns at slow

The reset route that R6's flat session missed by 0.209 ns now meets, and
its setup miss is the top's own solver path, as at sign-off. Its new hold
miss at the fast corner is a top register into a partition's input register.
The top's sign-off reads hold through the partition's timing model and
finds +0.052 ns at worst. In the flat session the partition's first clock
buffer takes 0.51 ns behind the top's leaf buffer, which drives five loads
and 0.48 pF, and the four partitions' clock pins spread by 0.216 ns at the
fast corner, against 0.069 ns in R6 (the integration guide, section Clocks
and resets). Why the model gives the partition's input registers a different
clock arrival was not traced.

The top's correlation now meets both targets. R6's outliers were history
SRAM write-data registers and solver registers, and why they came within the
limit in R7 was not traced. The partition's global-route estimate is still
19.2% high in wire capacitance. As a further attempt, the layer RC was fitted
again on R6's levels with every net, short ones included, instead of nets of
20 um and more: each fitted value moved by under 1% and the total stayed 9%
high. The excess therefore lies in the guides' length on short nets, which a
per-layer value cannot take out. That refit was not put into the flow.

Run R6
------

R6 ran ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` from 01:01 to
04:14 UTC on 26 December 2026, beside other runs. It was started at commit
4a55c55, and its checkout was moved forward twice while it ran, each time
before the first stage that reads a changed file:

- to bc81c9d during the top's detailed route, before the top's ECO. The
  change keeps ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of the top's ECO
  repairs, after run R5's top fell to -2.016 ns on two such buffers. The
  partition's ECO had run at 4a55c55; at bc81c9d its list of excluded
  buffers is empty, so its commands are the same.
- to 1f3a6e4 and then c52c05f before each level's sign-off run. These change
  only ``signoff/pending`` and records.

R6 therefore stands for commit c52c05f. That its partition's stages repeat
exactly from an empty tree was shown by R7, whose partition layout is the
same file.

The partition is signed off:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  lvs          10 of 10 items passed, 436 s
   SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top is open on two checks, each with its pending row:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 112 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst
           u_history/g_port[0].u_sram.u_macro/A_ADDR[2] 1.204 ns (at most 0.5952),
           u_history/g_port[2].u_sram.u_macro/A_ADDR[0] 0.6174 ns (at most 0.5952)
   OPEN  slack        38 of 39 items passed, 114 s
           fail setup/func/slow_1p08V_125C: -0.013708 ns (at least 0),
           u_core_reset_sync.stage2_reg/Q to u_channel1/core_rst_n; 1 of 7783 endpoints miss
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN apec (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

Both recording runs finished, and ``runs/signoff.csv`` held R6's record
until R7. The top's recording run read a checked layout of 137.6 MB, and each
of the kit's DRC decks finished within 6 minutes (1,127 s for the whole check,
with the tools' time-outs doubled by ``patience = 2``). The 204 MB layout and the
53-minute deck of R2's recording run were not seen again, and their cause,
which lay in a build tree that no longer exists, was not found.

The release bars were then run on R6's build, each level in a run of its own
(``signoff run signoff/NAME.toml --release``):

.. code-block:: text

   SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL apec (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults

With ``--release`` nothing may be open, so the top's two open checks fail.

.. list-table:: Run R6 (commit c52c05f)
   :header-rows: 1

   * - figure
     - ``apec_channel``
     - ``apec``
   * - placed setup (ns)
     - -0.050
     - +0.062
   * - setup after the tree, global route, routed (ns)
     - +0.090, -0.569, -0.307
     - -0.141, -0.428, -0.861
   * - setup after ECO rounds 1 and 2, flow extraction (ns)
     - +0.010, +0.021
     - -0.125, -0.014
   * - setup at sign-off, slow corner (ns)
     - +0.021
     - -0.0137 on 1 of 7,783 endpoints (``u_core_reset_sync.stage2_reg`` to ``u_channel1/core_rst_n``)
   * - hold at sign-off, fast corner (ns)
     - +0.049
     - +0.054
   * - electrical
     - met
     - 3 history SRAM address slews over the limit at slow (``A_ADDR[2]`` of port 0 at 1.204 ns against 0.595 ns)
   * - clocks (clock pin slew at typical, port skew)
     - met (93.5 ps, 0.250 ns)
     - met (77.1 ps, 0.275 ns)
   * - static IR drop
     - 0.14%
     - 0.18%
   * - die area (goal)
     - 1,750,811 um2 (at most 1,751,000)
     - 8,657,671 um2 (at most 8,658,000)
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - line and branch coverage
     - 99.49%, 99.12%
     - 99.31%, 98.41%
   * - power, typical corner, workload activity
     - 74.1 mW
     - 327.7 mW

The project's own checks in the same run, after which ``make signoff`` ended
with ``signoff: 5 steps failed``:

.. list-table:: Project checks of R6
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - scan flush, both levels
     - SCAN FLUSH PASS
     - every chain shifts at both levels
   * - four-state reset, both levels
     - RESET XCHECK PASS
     - no control output unknown after reset
   * - hold-buffer share
     - HOLD SHARE PASS
     - 1.51% (807 cells) and 1.66% (504 cells) of cell area, limit 8%
   * - stage floors, partition
     - STAGE FLOORS FAIL
     - -0.050, +0.090, -0.569 (missed), +0.021 ns
   * - stage floors, top
     - STAGE FLOORS FAIL
     - +0.062, -0.141, -0.428 (missed), -0.014 ns (missed)
   * - correlation, partition
     - CORRELATION FAIL
     - 89 of 200 endpoints beyond 0.286 ns, wire capacitance +19.2%
   * - correlation, top
     - CORRELATION FAIL
     - 13 of 200 endpoints beyond 0.286 ns, wire capacitance +1.9%
   * - grid current density, both levels
     - EM PASS
     - worst Metal1 rail at 0.318 and 0.291 of its limit
   * - TopMetal2 spacing
     - TM2 SPACING PASS
     - no place under 5 um among 76 straps
   * - flat timing
     - FLAT TIMING FAIL
     - functional setup -0.209 ns at slow (reset recovery into ``u_channel1``); hold +0.128 ns slow and +0.037 ns fast in both modes

The flat timing check now takes the top's port budgets from a session of the
top with the partitions as macros, as sign-off does, where R2's flat session
had averaged the clock arrival over the partitions' registers too. That
moved every budget, and R2's hold misses of -0.558 and -0.303 ns on
``scan_in[17]`` are gone. Its setup miss is the reset route into the fourth
partition, which the top's sign-off sees at the partition's pin as
-0.0137 ns. Why the flat figure is 0.2 ns larger was not traced.

The correlation check compares one netlist: the routed database's own
extraction against a fresh global route of the same netlist. Guides on short
nets run about twice their routed length, so the partition's estimate is
pessimistic by 19.2% in wire capacitance even with the layer RC fitted on
guide length (``runs/correlation_apec_channel.txt``).

Earlier release builds
----------------------

How R1 and R2 were made
^^^^^^^^^^^^^^^^^^^^^^^

R1 began as ``make THREADS=8 BLOCK=apec_channel place`` at commit 22a627f and
continued as ``make THREADS=8 signoff`` at 28a5be5 in the same tree. The
commits between them change no input of synthesis, floorplan or placement,
so make kept those stages and redid the rest. The placement reproduced run
P13's (-0.294 ns, 55.5%). ``make signoff`` took from 16:50 to 18:51 on this
machine, beside other runs.

R2 is commit 43d3fc3. Its tree started with R1's partition through placement
(the stages and their stamps, whose inputs were unchanged), and make redid
everything from the partition's clock tree on. It took from 17:42 to 19:50.

R1 and R2 results
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - R1 (28a5be5)
     - R2 (43d3fc3)
   * - partition: routed, flow extraction (ns)
     - -0.283
     - -0.272
   * - partition: setup at sign-off (ns)
     - -0.031 on 2 endpoints
     - -0.024 on 2 endpoints
   * - partition: hold at sign-off (ns)
     - +0.018
     - +0.008
   * - partition: slew misses
     - 4 tap SRAM data inputs, up to 0.721 ns
     - 4 tap SRAM data inputs, up to 0.723 ns
   * - top: after the ECO, flow extraction (ns)
     - -0.282
     - -0.268
   * - top: setup at sign-off (ns)
     - -0.224 on 17 endpoints (history SRAM 0 read)
     - -0.021 on 2 endpoints (solver multiplier)
   * - top: hold at sign-off (ns)
     - +0.067
     - +0.044
   * - top: clocks
     - pass
     - clock slew 159.9 ps against 150 ps on 4 pins
   * - top: electrical
     - 6 SRAM input slews up to 1.24 ns, 3 SRAM output loads up to 88 fF
     - 2 SRAM output loads up to 80.6 fF
   * - hold cells (share of cell area)
     - 2.33%, 2.81%
     - 2.33%, 2.80%
   * - correlation, endpoints over 0.286 ns
     - 42 and 10 of 200
     - 98 and 18 of 200
   * - correlation, wire capacitance
     - +22.0%, +8.4%
     - +22.0%, +8.4%
   * - current density, worst Metal1 rail
     - pass at both levels
     - 0.375 and 0.378 of the limit
   * - flat timing (ns)
     - setup -0.257, hold -0.547 slow, -0.300 fast
     - setup -0.246, hold -0.558 slow, -0.303 fast

In both runs every sign-off check passes but slack and electrical at each
level, clocks at R2's top and three bookkeeping checks. ``record`` failed at
both levels, because ``runs/signoff.csv`` still held the figures of P13 and
T8. ``levels`` failed at the top, because the partition's verdict was FAIL on
that account. In R1 ``clocks`` failed only because its pending row was no
longer needed: port skew and clock slew passed. DRC and LVS are clean at both
levels in both runs, as are equivalence, the RTL match, gate-level
simulation, IR drop, antennas and the crossings.

Two of R1's project checks failed on a fault of the Makefile: the top's scan
flush and reset checks first run the partition's, and the ``CHECKED_DB`` given
on the top's command line reached the partition's make, which then checked
the top's database as the partition. With the fix (commit 39918cc) both pass
on R1's top. R2 predates the fix and failed the same way; the two checks were
then run with the fixed Makefile on R2's databases, and both pass.

The sign-off figures were then recorded from R2's databases, and the pending
list brought to R2's misses. At the partition this was a whole run
(``signoff run signoff/apec_channel.toml -D build=R2 --record``), which gave
SIGNOFF OPEN: 27 checks pass, with slack and electrical open. The top's whole
recording run was stopped after 1 hour 47 minutes, still in DRC: one of the
kit's DRC decks had run for 53 minutes where it took 4 in R2's own run, on a
checked layout of 204 MB against 139 MB, which was not explained. The top's
figures were therefore recorded with ``--only size,routing,exceptions,slack``
and ``--only placement``. A run with ``--only power`` gave 31.5 mW,
because without the testbench it has no activity, so its figure was not
kept: the power row stays at T8's 329.3 mW, within 2% of R2's whole-run
329.1 mW. No top run with the renewed record has been made.

What was open after R2
^^^^^^^^^^^^^^^^^^^^^^

- The partition's step scaling path (``step_size`` to ``partial_high``) is
  28 levels of logic and misses by 0.024 ns at sign-off. The partition's ECO
  does not close it (run P16).
- Hold delay cells drive four tap SRAM data inputs over 250 to 320 um of
  Metal5. Global route estimates their slew under the 0.4 ns target, and the
  extracted slew is up to 0.723 ns.
- At the top, the solver's multiplier path misses by 0.021 ns after the ECO,
  and the tree stage reads -1.047 ns on a net whose strung rebuffer cells were
  removed and whose slew (1.76 ns) the repair after the removal left.
- Two history SRAM read outputs drive 80.6 and 67.7 fF against the SRAM's
  64 fF limit, and four registers on the gated sample clock see 159.9 ps of
  clock slew at the typical corner.
- Correlation, the stage floors and flat timing fail at both levels.
