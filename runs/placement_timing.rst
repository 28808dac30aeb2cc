Placement timing of both levels
===============================

Runs P1 to P5 (``apec_channel``) and T1 to T4 (``apec``) in the runs table.
They took placed setup slack at the slow corner from -1.111 ns in the partition
and -0.996 ns in the top to -0.027 ns and +0.025 ns, against the plan's floor
of -0.357 ns (5% of the period) before RTL freeze.

Ripple-carry adders
-------------------

The first partition placement (P1) missed by 1.111 ns with a TNS of -279 ns.
Its worst path was a 48-bit negate in the error history, mapped as a chain of
47 alternating ``nor2`` and ``nand2`` gates::

   u_error_history/magnitude[0]_reg/Q (sg13g2_sdfrbpq_2)     0.39
   u_error_history/_11305_/Y (sg13g2_nor2_2)                  0.69
   ...                                                        (46 more stages)
   u_error_history/magnitude_bits[46]_reg/D                   7.68
   slack (VIOLATED)                                          -1.11

Yosys maps ``$alu`` cells through ``$lcu`` to ripple carry in the fine step of
``synth``, and the ABC script maps for delay without restructuring such a chain.
Synthesis now maps carry chains as Kogge-Stone prefix trees (``synth
-extra-map +/choices/kogge-stone.v``), which gave 25 logic levels for that
negate against 47 and cost about 8% of cell area (P3, T2). The top's worst path,
the solver's delta-floor compare, left the report with it.

Timing-driven placement (P2) took the partition to -0.296 ns before the adder
change. Legalizing after setup repair had cost 0.16 ns of repaired slack, so
setup is repaired again after the last legalization (P4, T3 onward).

Long single-cycle paths
-----------------------

The remaining paths were arithmetic that one cycle cannot hold at the slow
corner. Each was split with a pipeline register that changes no value, and the
unit tests and the top-level testbench passed after every change:

- the solver's normalisation (diagonal maximum in two steps, each entry
  selected a cycle before its delta is added), its program step decoded from
  the next program counter, and the reciprocal's triple divisor formed a cycle
  after the divisor is captured;
- the solver's 24x24 multiplier as three 24x9 partial products, the tap
  slice's update product by halves of x, and the error history's gain product
  by bytes of e and its step scaling by halves of the step code;
- the tap slice's slot decode moved to its input register, with the window's
  base and end ages held in registers.

The solver job grew from 111 to 116 cycles and the step vector is ready 29
cycles after the last solver word instead of 28. The solver result still
reaches the partitions about 135 cycles after the block's last sample, within
the 200-cycle bound that the RTL assertion checks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - apec_channel WNS / TNS (ns)
     - apec WNS / TNS (ns)
   * - P1
     - first placement, ripple carry
     - -1.111 / -279.3
     - \-
   * - P2, T1
     - timing-driven placement
     - -0.296 / -5.39
     - -0.996 / -18.2
   * - P3, T2
     - Kogge-Stone adders
     - -0.320 / -6.36
     - -0.303 / -4.10
   * - P4, T3
     - solver normalisation and slot decode pipelined, repair after legalization, shared ties
     - -0.293 / -2.19
     - -0.117 / -0.15
   * - P5, T4
     - multipliers split, last repair after legalization, core resized for 56%
     - -0.027 / -0.034
     - +0.025 / 0

Tie cells were shared up to the kit's fanout limit of 8 within 40 um, and an
SRAM's tied pins share only among themselves. The partition keeps 1,038 tie
cells for 5,713 tied pins.

Open after P5 and T4: hold at the fast corner is not repaired at placement
(-0.289 ns in the partition, -0.220 ns at the top, mostly SRAM data-input
hold). The partition's worst setup paths are the error history's step-size
products. The floorplan check's orientation item for the middle tap SRAM fails
(73 cells on its nets lie north of its pin edge).
