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
with the correlation script. None of the mends is in the flow,
so the miss stands.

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

Open
----

The three effects are real at both levels, and a term for each narrows the
spread of the estimate, but no combination tried brings all 200 of the top's
endpoints within 0.286 ns on R16, and the sample gate's enable, launched and
captured on different trees from the clock port, stays at -0.29 to -0.44 ns
in every trial. None of the changes is in the flow, and no release run
followed. The correlation of the top stays missed and stands in
``signoff/pending``.
