First full pass of both levels
==============================

Runs P13 and T7 in the runs table. They took the retimed RTL (commit
2d10c68) through every stage to GDS at both levels, with the flow of commit
8875819, and ran the whole sign-off on both.

Partition
---------

P13 continues from the placement variant G6 of the placement convergence
record (the floorplan, global placement and placement of the committed flow).
Its stages read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - floor (ns)
   * - placement
     - -0.294
     - -3.17
     - -0.294 (no hold repair yet)
     - -0.357
   * - clock tree
     - -0.376
     - -3.62
     - -0.071
     - -0.30
   * - global route
     - -1.178
     - -162.3
     - +0.015
     - -0.25
   * - routed, extracted by the flow
     - -0.435
     - -7.28
     - +0.008
     - 0
   * - sign-off, slow corner
     - -0.176
     - -1.255 (12 endpoints)
     - met
     - 0

The worst path at global route ran through 20 ``sg13g2_buf_1`` rebuffer cells
in series on the error history's step scaling, which setup repair at the clock
tree had left::

   u_error_history/rebuffer30024/X (sg13g2_buf_1)    0.19
   ...                                               (18 more, 0.10 to 0.13 each)
   u_error_history/rebuffer30000/X (sg13g2_buf_1)    0.14
   slack (VIOLATED)                                 -1.18

The timing ECO removed 277 such cells and read +0.051 ns after its repair,
but the routed result was -1.208 ns: a long-wire buffer from its
``repair_design`` drove 0.30 pF on the reset tree once routed (1.41 ns), and
without ``repair_design`` setup repair stopped with RSZ-0074 on a net that the
removal had joined. The partition therefore keeps its routed database as it
is (the ECO is off in its ECO file), and the strings stay in.

The whole sign-off run (``signoff run signoff/apec_channel.toml -D
build=BUILD --record``) passes every check but two: setup at the slow corner
(-0.176 ns on 12 of 11,693 endpoints, from the error history's step scaling)
and slew on two tap SRAM data inputs (0.606 ns against 0.595 ns). DRC, LVS,
equivalence, the RTL match, gate-level simulation, IR drop, antennas and the
clocks pass. Against run P7 setup improved from -1.094 ns on 305 endpoints and
recovery from -0.880 ns to met.

Top
---

T7 placed the top on the abstract of partition run P9, whose pins and outline
are the same as P13's, and used P9's timing views for its clock tree and ECO.
It placed at -0.009 ns, read -0.384 ns after the tree and -1.511 ns routed,
and -0.212 ns after the ECO's repair. Routed again it read -0.915 ns, because
hold repair on the extracted layout put five delay cells on the reset tree,
whose removal checks at the partitions' boundary registers had read -1.5 ns.

Its whole sign-off run (with P13's views) left open: recovery -0.871 ns and
setup -0.272 ns on that reset tree, the partition abstract's obstructions,
which differ from P9's by 0.48 um at the west edge (the ``macros`` check holds
the layout to the LEF it was made with), and clock slew of 162 ps against 150
ps on four register clock pins at the typical corner. Run T8 repeats the top
on P13's abstract and views.

Not checked here: a second ECO round at either level.
