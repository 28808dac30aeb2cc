Top correlation after release run R16
=====================================

Release run R16 signs off both levels, but on its top 10 of the 200 worst
setup endpoints differ by more than 0.286 ns between the global-route
estimate and extraction (the correlation record of the top). This record
traces the differences on R16's routed levels and measures candidate mends.
Trials Y1 and Y3 to Y8 ran the correlation script's two sides, or its
estimate side with extra steps, in a scratch tree that read R16's build.
Trials Y2 and Y9 ran the ECO stage and finish alone on copies of R16's routed
databases with the commands that ``make`` gives them, and Y9 was then checked
with the correlation script. Trials Z1 to Z8 then laid the top, and in Z5
the partition, out again with a mend, on a rebuild of R16 at commit 2566a6e
(section New layouts). None of the mends is in the flow, so the miss stands.

Where the difference comes from
-------------------------------

Both sides were reported stage by stage for the ten worst endpoints. The two
families behave differently.

.. list-table::
   :header-rows: 1

   * - endpoint
     - launch clock, estimate minus extraction (ns)
     - data path (ns)
     - capture clock (ns)
     - slack difference (ns)
   * - ``u_stream_input.u_sample_gate.u_cell/GATE``
     - +0.191
     - +0.216
     - -0.024
     - -0.410
   * - ``u_history/g_port[2].u_sram.write_data[5]_reg/D``
     - +0.193
     - -0.273
     - +0.226
     - +0.325

The sample gate's enable is launched from the register tree and captured on
the tree that the builder makes for the SRAMs and partitions, so the two
clock paths share only the port net. The launch path runs through the
register tree's trunk (``core_clk``, the delay chain ``delaynet_51`` to
``delaynet_59`` and ``clknet_0_core_clk_regs``), whose nets, and some below
them, carry the tree's non-default rule. Its data path is the core
reset's fanout tree, most of it nets of five to seven pins whose guides run
up to 60% beyond their routes (``net14386``: 230 um of guide, 169 um routed, 32.5 fF against
21.1 fF extracted).

The write data paths of history SRAM 2 run through the channels between the
history SRAMs on long fanout nets, and the longest of them extract above
their estimate: ``u_history/_109_`` 221.7 fF against 153.1 fF,
``u_history/net13623`` 237.8 against 191.6, ``u_history/net15410`` 106.8
against 72.5.

Three effects
-------------

Each effect was measured on both levels of R16 as extracted over estimated
wire capacitance, summed over the nets of each class. The SRAM rows take
nets of more than 10 fF of estimated wire, and the spread of the
non-default-rule rows is over their nets of more than 5 fF. At the top,
"within 20 um of an SRAM" takes the history SRAM stack's outline, the
channels between the SRAMs included, and 20 um round it.

.. list-table::
   :header-rows: 1

   * - nets
     - apec
     - apec_channel
   * - clock nets with the tree's non-default rule
     - 0.724 (118 nets, spread 0.066)
     - 0.716 (146 nets, spread 0.053)
   * - other clock nets
     - 0.968 (929 nets)
     - not measured
   * - nets on their guides, half their route or more within 20 um of an SRAM
     - 1.136 (433 nets)
     - 0.979 (329 nets)
   * - nets on their guides, none of it there
     - 0.996 (3,708 nets)
     - 0.898 (4,239 nets)
   * - Steiner nets, half their route or more within 20 um of an SRAM
     - 1.136 (82 nets)
     - 1.086 (125 nets)
   * - Steiner nets, none of it there
     - 0.985 (3,913 nets)
     - 0.995 (4,597 nets)

The tree builder gives its upper levels a non-default rule with wider
spacing, and the estimate charges those nets at the layer values of ordinary
wire. Nets beside the SRAMs extract about 14% (top) and 9% (partition) above
the rest of their level, whose layer values average them out. This record
did not separate coupling to the SRAMs' own pins and obstructions from the
density of the access wiring there. The usage term scales Steiner nets by the
guide density along them but does not follow this, and it does not apply to
nets on their guides.

The third effect is the routed ECO's. The ECO routes every net that it
touches again with an incremental global route, among the routes of all the
other nets, and the nets so routed came out lower in the stack. Of the 201
nets over 100 um whose routed length the ECO changed by more than 5 um,
Metal5 carried 12,987 um before it and 7,088 um after it, and Metal3
23,438 um before and 27,846 um after. A fresh global route of the same nets
puts 13,442 um on Metal5. ``u_history/_109_`` went from Metal4 and Metal5
(188.6 fF) to Metal2 and Metal3 (221.7 fF) when one of its loads was upsized,
and ``clknet_1_0_1_core_clk``, on the sample gate's capture path, from Metal5
(236.2 fF) to Metal3 (275.7 fF) when its buffer was upsized from
``sg13g2_buf_8`` to ``sg13g2_buf_16``.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - apec, endpoints over 0.286 ns
     - largest difference (ns)
   * - R16
     - none
     - 10 of 200
     - -0.410
   * - Y1
     - R16's extraction with the 118 non-default-rule nets' capacitance times 1.344, as if they extracted like the other clock nets
     - 11 of 200
     - -0.367
   * - Y2
     - the ECO's incremental global routes given the stage's 10% critical nets
     - the ECO's result was byte for byte R16's at both levels
     - -0.410
   * - Y3
     - Steiner estimate within 20 gcells in place of 10, with the Steiner wire RC and usage term fitted for 10
     - 10 of 200
     - +0.341
   * - Y4
     - every net on its guides estimated again on its Steiner tree, carrying its guide resistance and guide capacitance
     - 4 of 200
     - -0.402
   * - Y5
     - as Y4 for the nets that scale: guide capacitance times 1 + 0.14 f, where f is the share of its guides within 20 um of an SRAM, and times 0.72 with the non-default rule
     - 1 of 200
     - -0.360
   * - Y6
     - Y5 with a usage term for nets on their guides (0.81 + 0.367 x usage)
     - 4 of 200
     - -0.354
   * - Y7
     - one term a class and level, intercept + slope x usage + share slope x f, fitted jointly (top: 0.779 + 0.385 x usage + 0.206 x f on nets on their guides, 0.680 + 0.404 x usage + 0.159 x f on Steiner nets), and 0.717 with the non-default rule
     - 1 of 200
     - -0.291
   * - Y8a
     - a trial copy of ``scripts/rc_fit`` extended to fit Y7's terms, run on R16 with the layer values and Steiner wire refitted on R16 too, terms fitted on an estimate made with the flow's layer values
     - 1 of 200
     - -0.343
   * - Y8b
     - the same fit repeated on Y8a's own estimate, as the generator needs to be self-consistent
     - 10 of 200
     - +0.314
   * - Y9
     - the routed ECO gives a touched net its first guides back when they still cover its pins (367 of 706 nets in round 1, two repair rounds), estimate as in the flow
     - 19 of 200
     - -0.443
   * - Y9A
     - Y9's layout with Y8a's estimate
     - 1 of 200
     - -0.360

Y5 brought the write data registers within the limit (the next largest
difference is -0.269 ns, at ``u_gram/change[54]_reg/D``) and kept the
partition at 0 of 200 (largest -0.240 ns, against -0.223 ns in R16). Y5 still
leaves the sample gate at -0.360 ns: its data path reads +0.226 ns on the
reset tree's guides, and its capture path -0.153 ns, most of it on
``clknet_1_0_1_core_clk`` after the ECO moved it to Metal3.

The terms of Y5 to Y8 and Y9A were fitted on R16's own nets, so none is a
test of a new layout, and the flow's global-route stage repairs on the estimate, so a
run with it would lay the top out differently. Even so, none meets the target
on the layout it was fitted on. The terms move the mean difference of the 200
endpoints (R16 +0.052 ns, Y6 +0.016 ns, Y8b +0.061 ns) and narrow the
weighted spread of extracted over estimated capacitance from 0.17 to 0.20 to
0.15 to 0.18, but the largest difference stays 0.29 to 0.36 ns. A 4% change of
the terms between Y8a and Y8b moved it from the sample gate (-0.343 ns) to
the solver's ``u_solver/diagonal_upper_peak[18]_reg/D`` (+0.314 ns). The
partition stayed at 0 of 200 in every trial, its largest difference between
-0.240 and +0.236 ns.

Y9 kept ``u_history/_109_`` on Metal4 and Metal5 (856 um, 373 um of it on
Metal5), but not ``clknet_1_0_1_core_clk``, whose upsized buffer moved 18 um
out of its first guides. The ECO needed a second repair round for a
capacitance limit (-0.0074 pF at the start of round 2) and ended at +0.061 ns of setup
and +0.034 ns of hold. Its layout moved the sample gate's extracted slack
from 0.380 to 0.423 ns and history SRAM 1's write data registers into the
200, and the misses rose to 19.

Tool limits met
---------------

The estimate can scale a net only through the placement's Steiner estimate.
``est::estimate_parasitic_net`` takes the Steiner tree and the wire RC set by
``set_wire_rc`` whatever the parasitics source. With the source set to global
routing and the layer values scaled by 0.72, ``delaynet_59_core_clk`` read
29.4 fF, near its Steiner estimate (25.7 fF at the set-up's wire RC), where
its guides give 96.8 fF unscaled. ``read_spef`` with a subset of the nets
drops the estimate on every other net (a net outside the file read 0 fF), and
``read_spef -name`` does not annotate the timed design. A term for nets on
their guides therefore means the Steiner re-estimate of Y4 and Y5.

New layouts
-----------

Trials Z1 to Z8 ran ``make`` with ``KEEP_PARTITIONS=1`` in scratch trees at
commit 2566a6e, with the patches in ``runs/trials`` applied, from a rebuild
of R16 at that commit (ten threads, partition and top to the detailed
route). The rebuild read R16's figures: -0.1404 and -0.2978 ns of setup on
the extraction of the routed partition and top, and +0.0949 ns after the
partition's ECO. Each trial's top reads the rebuild's partition views, and its
correlation was checked by ``scripts/correlation/run.sh`` with its tree's
scripts. The patches:

- ``route_afresh.patch``: each round of the routed ECO removes every route,
  picks the critical nets on the placement estimate, routes the netlist
  globally with the options of the global route stage and then in detail.
  The incremental route of the touched nets is left out of the result.
- ``tree_default_rule.patch``: the top's tree is built with
  ``-apply_ndr none``, so its nets take the default routing rule.
- ``sram_keepout.patch`` (on top of the tree patch): the global route keeps
  half of Metal3 to Metal5 in a 20 um band beside and above the history SRAM
  stack, and half of Metal3 and Metal5 below it and in its channels.
- ``route_margin.patch`` (on top of the other two): the global route stage
  repairs setup 0.15 ns past zero at the top, in place of 0.
- ``stack_term.patch`` (on top of the tree patch): the estimate multiplies
  each net's wire capacitance by 1 + 0.18 x its share of guide area within
  20 um of the stack; a net on its guides is estimated again on its Steiner
  tree with its guides' capacitance so scaled and the resistance of that
  length of wire.

.. list-table::
   :header-rows: 1

   * - trial
     - patches, start, threads
     - routed ECO, setup and hold at the start of each round (ns)
     - top's correlation
   * - Z1
     - route afresh, on the rebuild's routed top, six threads
     - -0.298 and -0.050; +0.119 and +0.023 (capacitance -0.0188 pF); +0.116 and +0.011 (-0.0006 pF); +0.102 and +0.008, met after three rounds of 14 to 18 minutes
     - 10 of 200, largest -0.371 ns at the sample gate's enable, then history SRAM 1's write data at +0.309 to +0.322 ns; wire capacitance +5.1%
   * - Z2
     - tree rule and route afresh, from the rebuild's placed top, four threads
     - -0.124 and -0.040 (slew -0.249 ns); -0.149 and -0.018; -0.156 and +0.049, stopped in round 3
     - on round 2's layout and its extraction: 9 of 200, all history SRAM write data, largest +0.384 ns; the sample gate's enable within the limit, the largest negative difference -0.279 ns (``u_gram/change[54]_reg/D``); -1.0%
   * - Z3
     - tree rule, on Z2's routed top (the flow's incremental ECO), six threads
     - -0.124 and -0.040; -0.087 and +0.030; -0.064 and +0.035; -0.063 and +0.045; -0.069 and +0.050, so the stage stopped after four rounds on history SRAM 2's write data
     - on round 4's layout: 28 of 200, largest +0.358 ns (the solver's ``register_value[18]`` of six registers, history SRAM 2's write data at up to +0.326 ns), mean difference +0.122 ns; -1.1%
   * - Z4
     - tree rule and keep-out, from the rebuild's placed top, ten threads
     - not reached: the global route stage's first estimate read -2.358 ns of setup and -1.280 ns of hold (-0.959 and +0.001 ns in the rebuild), and -0.012 and -1.280 ns after its setup repair; stopped there
     - not measured
   * - Z5
     - tree rule (at both levels) and route afresh, the partition from its placed database, five threads
     - -0.082 and -0.006 (R16 -0.140 and +0.009); -0.015 and +0.029; +0.075 and +0.028, met after two rounds of 23 and 21 minutes
     - the partition's: 0 of 200, largest +0.262 ns, +5.0% (R16: -0.223 ns, +6.0%)
   * - Z6
     - tree rule and stack term, from the rebuild's placed top (the flow's incremental ECO), ten threads
     - -0.130 and -0.039 (slew -0.096 ns); -0.131 and +0.051; -0.039 and +0.055; -0.020 and +0.051; -0.029 and +0.052, so the stage stopped after four rounds on history SRAM 2's write data
     - on round 4's layout: 0 of 200, largest -0.264 ns at the sample gate's enable, mean difference +0.006 ns; +0.6%. Met
   * - Z7
     - as Z6 with ``eco_sizing_round`` 4 in ``blocks/apec/eco.tcl``, so that rounds 1 to 3 may buffer, on Z6's routed top, ten threads
     - as Z6 in rounds 1 and 2; -0.039 and +0.055; -0.016 and +0.051; -0.030 and +0.051, so the stage stopped after four rounds on history SRAM 2's write data
     - not measured
   * - Z8
     - tree rule, stack term and route margin, from the rebuild's placed top (the flow's incremental ECO), ten threads
     - -0.015 and -0.051 (global route +0.110 and -0.035 on its estimate); -0.116 and -0.044; +0.159 and +0.032, met after two rounds; finished to GDS
     - 1 of 200: the sample gate's enable at -0.287 ns, then ``u_gram/change[54]_reg/D`` at -0.267 ns, mean difference +0.046 ns; +0.6%. Missed by 1 ps

Z4's band first held back 0.8 of Metal2 to Metal5; that global route still
overflowed on 2,594 edges after its 100 extra rounds, and its report gave
Metal2 3,519,947 resources against 246,761 without the band. It was stopped,
and the band of the table holds back half of Metal3 to Metal5 only. Z5
built the partition's tree with ``-apply_ndr none`` and routed its ECO
rounds afresh, as the patches do at the top.

What the new layouts show
-------------------------

The routed ECO's incremental route is not what breaks the limit. With every
net routed afresh in each round (Z1), the top still has 10 endpoints beyond
0.286 ns, the same two families as R16.

The tree's non-default rule and the nets beside the history SRAM stack
make two errors of opposite sign, and R16's top is held near the limit by
their sum. With the rule, the register tree's trunk is charged above its
extraction; without it, the same nets extract above their estimate, since
they run on Metal4 and Metal5 beside the stack. Wire capacitance in fF,
global-route estimate and extraction:

.. list-table::
   :header-rows: 1

   * - net
     - Z1, with the rule
     - Z3, without it
     - the stack term's estimate on Z3's layout
     - Z6, without the rule, with the stack term
   * - ``core_clk`` (port net)
     - 340.8, 250.5
     - 311.1, 286.7
     - 333.3, 286.7
     - 334.6, 295.7
   * - ``delaynet_59_core_clk``
     - 95.0, 61.2
     - 104.5, 137.9
     - 118.0, 137.9
     - 123.6, 143.5
   * - ``clknet_0_core_clk_regs``
     - 99.3, 63.4
     - 90.4, 134.0
     - 106.7, 134.0
     - 112.3, 134.7
   * - ``clknet_0_core_clk``
     - 103.6, 66.5
     - 109.7, 137.6
     - 129.5, 137.6
     - 128.7, 139.5

Without the rule the sample gate's enable is no longer among the misses
(Z2), but the mean difference of the 200 endpoints moves from +0.002 ns (Z1)
to +0.063 ns (Z2) and +0.122 ns (Z3), the estimate reading optimistic, and
the flow's own ECO no longer closes setup (Z3, on history SRAM 2's write
data). ``runs/trials/near_sram.py`` sums each layout's extracted and
estimated wire capacitance by the nets' place (nets of 10 fF and 50 um and
more, a class taking the nets with 30% or more of their routed length in it,
"away" those with 99% or more farther than 20 um from the stack):

.. list-table::
   :header-rows: 1

   * - class
     - Z1
     - Z2
     - Z3
     - Z6
     - Z8
   * - channels between the SRAMs
     - 1.133 (339 nets)
     - 1.174 (333)
     - 1.163 (344)
     - 1.001 (364)
     - 0.995 (361)
   * - beside the stack
     - 0.864 (207)
     - 1.129 (206)
     - 1.134 (199)
     - 1.006 (204)
     - 1.024 (212)
   * - above or below it
     - 1.118 (122)
     - 1.138 (114)
     - 1.188 (120)
     - 1.016 (130)
     - 1.015 (133)
   * - away from it
     - 0.939 (7,682)
     - 0.997 (7,636)
     - 0.999 (7,650)
     - 0.995 (7,641)
     - 0.994 (7,643)
   * - fit on nets of 72 um and more, against their routed share within 20 um
     - 0.934 + 0.109 x share
     - 1.002 + 0.189 x share
     - 1.003 + 0.181 x share
     - 0.998 + 0.008 x share
     - 0.999 + 0.008 x share

Without the rule, nets away from the stack extract at their estimate, and
nets beside it 13 to 19% above. With it, the rule's nets, most of them on
the trunk beside the stack, pull both figures down. The stack term of
``stack_term.patch`` is the fit on Z3. Its estimate on Z3's own layout (the
fourth column of the first table, and no new layout) leaves 7 of 200
beyond the limit against 28, all of them the solver's register file at
+0.292 to +0.322 ns, launched on the register tree, whose trunk still
extracts up to 26% above the scaled estimate there.

Z6 is the test of the two mends together: a new layout, laid out from the
placed top with the term in the global route stage's estimate and repairs.
On round 4's layout its correlation meets both targets (0 of 200, largest
-0.264 ns, +0.6%), and there each class of net extracts within 1.6% of its
estimate, the fit against the share falling to 0.998 + 0.008 x share. The trunk nets still
extract 10 to 20% above their estimate, which the margin of the limit
holds. Its routed ECO, the flow's own, ends 0.029 ns short of setup after
its four rounds, on history SRAM 2's write data, which the term now shows
at global route: the first round, with buffers, left setup where it began
(-0.131 ns), the second reached -0.039 ns, and the two sizing rounds
-0.020 and -0.029 ns. A third round with buffers (Z7) reached -0.016 ns,
and its sizing round fell back to -0.030 ns. With the global route stage
repairing setup 0.15 ns past zero (Z8), which the term makes worth doing,
the routed top read -0.015 ns before its ECO (R16 -0.298 ns) and +0.159 ns
after two rounds, and the finished top misses the correlation at one
endpoint, the sample gate's enable, by 1 ps (-0.287 ns against 0.286 ns).
That path runs from the core reset synchroniser through its fanout tree,
whose guides run longer than its routes. The keep-out of Z4 as tried costs 1.4 ns of setup and
1.3 ns of hold on the first estimate, and is not a mend.

Open
----

The tree on the default rule, the stack term in the global-route estimate
and a setup margin of 0.15 ns at global route (Z8) give a top that closes
its routed ECO in two rounds and misses the correlation at one endpoint by
1 ps, where R16 misses it at 10 endpoints, the worst by 0.124 ns. Z8 is a trial on the
rebuild's partition, and no run from an empty build tree has signed it off,
so none of the patches is in the flow. R16 stays the signed-off build, and
its correlation miss stands in ``signoff/pending``. The partition meets
both targets in R16 and in Z5.
