Closure, second round
=====================

Release run R7 signed off the partition and left the top 0.064 ns short of
setup on the solver. Flat timing missed hold at fast by 0.018 ns into
``u_channel3``, and the partition's global-route estimate read 19% more wire
capacitance than its extraction. Runs T16 to T18 rebuilt the top from its
synthesis on R7's partition in scratch build trees (``make BLOCK=apec
KEEP_PARTITIONS=1 THREADS=6 gds views``). Runs M1 to M4 timed R7's routed
partition again with the correlation script's estimate trials, and run T19
repaired setup on release run R8's global routes. T16 and T18
ran the sign-off command's slack, clocks and electrical checks, and T18 ran
the flat timing check. None ran DRC or LVS.

Solver sum stage
----------------

R7's worst path ran from the multiplier's output register through the add
of c, both saturation compares and the register file's write multiplexer in
one cycle, 30 levels. Its nets carry little wire, so logic set the delay.
This excerpt comes from the report that finish now writes
(``final_setup_wire.txt``), run on R7's final database:

.. code-block:: text

   Worst setup path at slow: u_solver/mul_value[0]_reg/Q to
     u_solver/g_register[4].register_value[9]_reg/D, slack -0.064 ns
   net                          driver             arrival   wire_pF  total_pF
   u_solver/mul_value[0]        sg13g2_sdfrbpq_2     3.680    0.0200    0.0363
   u_solver/_10010_             sg13g2_nor2_2        3.856    0.0029    0.0139
   ...  23 nets of 0.0004 to 0.0183 pF of wire
   u_solver/net13299            sg13g2_buf_8         8.906    0.0665    0.1139
   u_solver/net13298            sg13g2_buf_16        9.119    0.0422    0.0864
   u_solver/write_data[9]       sg13g2_a21oi_2       9.377    0.0332    0.0495
   u_solver/net13264            sg13g2_buf_8         9.610    0.0185    0.0395

The sum is now registered (``sum_value``), and saturation and the write follow
in the next cycle. The scoreboard already holds a step until its operands are
written, so the program did not change. A job takes 124 cycles instead of 116,
and index 10 reaches the partition ports at most 143 cycles after the accept
(``scripts/solver_latency``), against 198 at the assertion. The bench, coverage
and mutants passed at both levels with R7's survivors.

T16 changed only the RTL. Its worst path at sign-off is
``u_solver/select_diagonal_reg`` into the normalisation sum, a path that had
slack in R7.

Clock arrival in the spine
--------------------------

The capture registers of R7's path sat 0.28 ns before the launch register in
the path report, although their late arrivals were 3.244 and 3.218 ns. The
difference is the 5% derate on paths that share almost nothing. The register
file's sixteen clock gates hang on the tree that the builder makes for its
non-register sinks (the history SRAMs, the partitions and every clock gate),
and that tree splits from the register tree at the ``core_clk`` port. The
capture clock is timed early at 0.95 and the launch clock late at 1.05 over
about 3 ns each, and common path pessimism removal gives back only the port.
The same holds between any gated and ungated register of the spine (1,572 and
1,513 in R7).

The tree was not changed in this round. Putting the clock gates on the
register tree, so that the two paths share their trunk, is the change to try
next. The late arrivals at slow, with the derate, over all spine registers on
``core_clk``:

.. list-table::
   :header-rows: 1

   * - run
     - registers
     - gated, min to max
     - ungated, min to max
     - spread
   * - R7
     - 3,085
     - 2.901 to 3.419
     - 3.032 to 3.382
     - 0.518
   * - T18
     - 3,124
     - 2.462 to 3.154
     - 2.786 to 3.091
     - 0.692

In T18 the builder no longer balances the partitions on its second tree, and
that tree's delay chain came out shorter. The spine's mean arrival fell from
3.175 to 2.864 ns, and the gated registers moved further from the ungated ones.

Partition clock feed
--------------------

In R7 two leaf buffers of the second tree each drove two partition clock pins
1,145 um apart, through 1.8 kohm of wire to the far pin. Flat timing at fast
read the ``u_channel3`` pin at 0.62 ns of slew, which slowed the partition's
first clock buffer and its input wire by 0.114 ns. The partition's timing
model gives one hold value for each input, which was measured with a sharp
clock at the pin, so the top's sign-off read +0.108 ns where flat timing read
-0.018 ns on ``left_solver_data[1]_reg`` into ``u_channel3/solver_word[1]_reg``.
Of the 0.126 ns, the slew accounts for 0.114 ns. Another 0.030 ns is the 5%
derate, which ``write_timing_model`` leaves out of the model's arcs, and the
flat data path gains back 0.016 ns. The pin capacitance of the model (0.1206
pF) equals the partition's own clock net, and the stitched parasitics are
correct. Without the derate, the model agrees with a flat session within
10 ps up to 0.025 ns of slew at the pin.

The tree step now gives each partition clock pin a root-size buffer beside
it. The two buffers of a column hang on one buffer level with the middle of
their pins, and both columns on one buffer beside the tree's root, three
buffers as before. In T17 ``improve_placement`` moved these buffers up to
390 um away, so T18 holds them in place after their first legalization. T17 was
stopped during detailed routing.

.. list-table:: Partition clock pins at the top, final extraction, with the derate
   :header-rows: 1

   * - run
     - slow arrival (ns)
     - fast arrival (ns)
     - fast slew (ns)
   * - R7
     - 1.386 to 1.636
     - 0.598 to 0.803
     - 0.189 to 0.612
   * - T18
     - 1.279 to 1.312
     - 0.521 to 0.547
     - 0.029 to 0.030

T18's flat timing passed: functional setup +0.021 ns at slow (inside the
partition, as at its own sign-off), hold +0.049 ns at fast and +0.179 ns at
slow, in both modes.

Partition estimate
------------------

The global router's gcell is 15 pitches of the middle track pitch of Metal2 to
Metal4. With the platform's 0.48 um tracks that is 7.2 um, a grid of 216 by
155 gcells, and neither ``global_route`` nor its settings take another size.
Runs M1 to M4 route R7's partition netlist again in the correlation script,
with the trials that its README describes. Global routing ended without
overflow in each.

.. list-table::
   :header-rows: 1

   * - run
     - estimate
     - endpoints over 0.286 ns
     - largest difference (ns)
     - wire capacitance
     - global route time
   * - R7
     - guides on the 7.2 um grid
     - 89 of 200
     - -0.624
     - +19.2%
     - 4 s
   * - M1
     - guides on a 3.6 um grid (tracks of Metal2 and Metal4 halved)
     - 8 of 200
     - +0.360
     - +8.5%
     - 303 s, 85 extra rounds
   * - M2
     - Steiner estimate on the 34,703 nets within 2 gcells
     - 4 of 200
     - -0.349
     - +6.6%
     - 4 s
   * - M3
     - the same within 3 gcells (40,619 nets)
     - 1 of 200
     - +0.324
     - +4.2%
     - 4 s
   * - M4
     - M3 with the Steiner capacitance times 1.048
     - 1 of 200
     - +0.306
     - +5.2%
     - 4 s

The factor of M4 is the ratio of extracted to Steiner wire capacitance over
all nets within 3 gcells in M3. Within 1 gcell M2's method left 23 endpoints,
and within 4 it left 1 at +2.8%. The endpoint left in M1, M3 and M4 is
``g_slice[2].u_slice/lane_sum[28]_reg/D``, at the end of 28 stages of short
nets. Every estimate reads it optimistic (extracted 0.224 ns, M4 0.530 ns),
because the extracted nets are slightly larger at nearly every stage and the
slew difference builds up along the chain.

No run met both targets, so the flow's global-route stage is unchanged and the
stage floor of -0.25 ns stays missed. M2 to M4 replace each short net's
parasitics with ``est::estimate_parasitic_net``, which the tool's source marks
as a debugging command. The timer then needs ``sta::delays_invalid``, and
every later ``estimate_parasitics`` undoes the change.

Global-route floors
-------------------

Release run R8 read -0.569 ns at global route in the partition and
-0.426 ns in the top, against the floor of -0.25 ns. The global-route stage
repairs slew and hold at most, because setup repair there once ran for over
15 minutes without finishing a pass. Run T19 opened R8's ``5_1_grt.odb`` of
each level in a scratch session with the stage's constraints and estimate and
ran ``repair_timing -setup -setup_margin 0 -repair_tns 100
-match_cell_footprint``:

.. list-table::
   :header-rows: 1

   * - level
     - before (WNS, TNS)
     - after (WNS, TNS)
     - repair
     - time
   * - ``apec_channel``
     - -0.57, -106.7 ns
     - -0.02, -0.03 ns
     - 266 buffers, 240 cells resized
     - 56 s
   * - ``apec``
     - -0.43, -14.2 ns
     - 0.00, 0.00 ns
     - 68 buffers, 52 cells resized
     - 17 s

The new cells were neither legalized nor routed again, and the layouts of
both levels would change, so the repair is not in the flow. It needs a
release run of its own.

Not checked
-----------

The trial runs ran no DRC, LVS or sign-off beyond the three checks named
above. The model's agreement range was measured at fast on ``u_channel3``
alone.
