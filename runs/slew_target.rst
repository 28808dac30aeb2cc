Slew target and repair settings
==============================

Runs P8 and G1 to G5 in the runs table, all of the partition at commit
5af0753 with the flow changes of 7dcfece applied in steps. They decided that
repair works to a 0.5 ns slew target from the clock tree on, and that global
placement and placement keep the kit's limit.

The routed partition of run P7 missed setup by 1.094 ns, and its worst paths
were not logic depth alone. Single gates drove long wires at slews that the
kit's default limit of 2.5 ns allows::

   g_slice[2].u_slice/word[2]_reg/Q (sg13g2_sdfrbpq_1)    163 fF   1.03 ns slew   1.04 ns
   g_slice[2].u_slice/_17553_/X (sg13g2_xor2_1)            69 fF   0.91 ns slew   0.78 ns
   g_slice[0].u_slice/_17047_/Y (sg13g2_nor4_2)           101 fF   1.36 ns slew   1.18 ns
   slack (VIOLATED)                                                              -1.09

The same nets showed the largest differences between global-route estimates
and extraction, and the tap SRAMs' address pins read 0.938 ns of slew against
their 0.595 ns limit. The reset tree had a 0.97 ns delay cell on its trunk and
two ``sg13g2_buf_1`` stages at 0.8 and 0.9 ns of slew, which gave the recovery
miss of 0.880 ns.

Run P8 set a flow-wide target of 0.5 ns (``set_max_transition`` after the
constraints are read) and grew the core by 5% for utilization. Its placed
slack fell from -0.418 ns to -1.217 ns. The worst paths now carried strings of
up to eight ``wire`` buffers inside the multipliers, and ten ``rebuffer``
cells in series on one filter product. The variants below took the same
design through placement to find which setting did this.

.. list-table::
   :header-rows: 1

   * - run
     - core
     - slew target in global placement
     - slew target in placement
     - setup repair
     - placed WNS (ns)
     - placed TNS (ns)
   * - P7
     - 3,128 x 284
     - kit
     - kit
     - worst path, no margin
     - -0.418
     - -18.5
   * - P8
     - 3,207 x 291
     - 0.5 ns
     - 0.5 ns
     - worst path, 0.1 ns margin
     - -1.217
     - -50.8
   * - G1
     - 3,207 x 291
     - 0.5 ns
     - kit
     - worst path, no margin
     - -1.077
     - -67.7
   * - G2
     - 3,207 x 291
     - 0.5 ns
     - 0.5 ns
     - every path, no margin
     - -0.642
     - -17.5
   * - G3
     - 3,128 x 284
     - 0.5 ns
     - 0.5 ns
     - worst path, 0.1 ns margin
     - -0.553
     - not recorded
   * - G4
     - 3,207 x 291
     - kit
     - kit
     - worst path, 0.1 ns margin
     - -0.371
     - not recorded
   * - G5
     - 3,207 x 291
     - kit
     - kit
     - every path, 0.1 ns margin
     - -0.493
     - -5.03

The target hurt most in global placement (G1 against G4, with the same
placement repair). Timing-driven placement weights nets from a trial repair,
and at 0.5 ns about 1,800 nets of this design need buffers (the first repair of
P8), so the weights probably no longer single out the critical nets. With the
target in global placement the results also swung widely: G3 on the P7 core
read -0.553 ns and P8 on the larger core -1.217 ns. With the kit's limit the
larger core placed at -0.371 ns (G4), against -0.418 ns for P7. Repairing every
violating path rather than the worst one lowered TNS but not WNS, because the
legalization after it moved the repaired cells (G5: -0.397 ns after repair,
-0.493 ns after legalization).

Global placement and placement now keep the kit's limit, as in G4. The
0.5 ns target applies from the clock tree on, with a 20% capacitance margin,
and the partition's global routes are repaired for slew and hold every time.
Setup is repaired 0.2 ns past zero after the tree, because P7 read 0.58 ns
worse at global route than after the tree.

Not checked: a target between 0.5 ns and the kit's limit in placement (a run
at 0.75 ns was stopped for cores), and the chains of ``rebuffer`` cells were
not removed by script as a separate step.
