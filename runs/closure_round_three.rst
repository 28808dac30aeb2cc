Closure, third round
====================

Release run R8 signed off both levels but missed the correlation targets and
the global-route stage floors. This round changed the global-route estimate
and added setup repair to the global-route stage. Runs N1 to N5 timed R8's
routed levels again with the correlation script, in a scratch tree that read
R8's build. Runs U1 to U3 ran the global-route stage alone on R8's trees
(``4_cts.odb``) with ``openroad -exit flow/global_route.tcl``.

Estimate by net length
----------------------

The estimate of R8 charged every net its guides, with one value a layer that
run R3 had fitted on guide length. A guide reaches the centre of each gcell
that a pin lies in, so the excess over the route falls with the net's length.
On R8's routed levels the extracted side of the correlation script gives this
ratio of estimated to extracted wire capacitance, by the net's routed length.
The guides column is R8's own estimate, and the Steiner column is the
script's placement side, which charges each net its Steiner tree at the
set-up's wire RC.

.. list-table::
   :header-rows: 1

   * - routed length (um)
     - partition nets
     - guides
     - Steiner
     - top nets
     - guides
     - Steiner
   * - under 5
     - 10,270
     - 3.30
     - 1.08
     - 5,413
     - 2.86
     - 0.92
   * - 5 to 10
     - 11,181
     - 2.06
     - 0.98
     - 4,513
     - 1.77
     - 0.86
   * - 10 to 22
     - 14,144
     - 1.52
     - 0.95
     - 5,731
     - 1.34
     - 0.88
   * - 22 to 50
     - 9,140
     - 1.20
     - 0.94
     - 5,130
     - 1.10
     - 0.87
   * - 50 to 100
     - 5,429
     - 1.12
     - 0.97
     - 3,517
     - 1.02
     - 0.89
   * - 100 to 500
     - 5,492
     - 1.04
     - 1.01
     - 4,346
     - 0.94
     - 0.94
   * - over 500
     - 254
     - 1.02
     - 0.88
     - 669
     - 0.94
     - 0.93

The Steiner tree follows the route at every length, but each level sits at
its own ratio. Over the nets within 72 um of Steiner wire the extraction gives
1.050 times the Steiner capacitance in the partition and 1.143 times at the
top, and the ratio changes by less than 0.02 between 22 and 200 um. The top's
routes run round the partitions and the history SRAMs, and its extraction
gives 10% more capacitance per um of routed Metal3 than the partition's.

The flow's estimate (``flow/estimate.tcl``) now charges nets whose pins lie
within ten gcells (72 um) their Steiner tree at the level's own Steiner wire
RC, and the rest their guides. ``scripts/rc_fit/run.sh --global-route`` fits
the layer values on routed wire (DEF against the nominal SPEF, both levels of
R8) and each level's Steiner wire capacitance on the correlation script's
output of R8. The global-route stage, the stage floors and the correlation
script's estimate side call the same procedure. ``estimate_parasitics``
gives every net its guides again, so the stage calls it after each repair and
before each report.

All runs below time R8's layouts, the ones that the fit came from.

.. list-table::
   :header-rows: 1

   * - run
     - estimate
     - partition endpoints over 0.286 ns
     - largest (ns)
     - wire capacitance
     - top endpoints over 0.286 ns
     - largest (ns)
     - wire capacitance
   * - R8
     - guides, layer values of R3
     - 89 of 200
     - -0.624
     - +19.2%
     - 30 of 200
     - +0.385
     - +1.9%
   * - N1
     - Steiner within 3 gcells at the set-up's wire RC, layer values of R8's routed wire
     - 10 of 200
     - -0.372
     - +10.9%
     - 5 of 200
     - -0.359
     - +2.8%
   * - N2
     - as N1 within 6 gcells
     - 0 of 200
     - -0.250
     - +5.3%
     - 4 of 200
     - +0.324
     - -0.8%
   * - N3
     - as N1 within 10 gcells
     - 0 of 200
     - +0.283
     - +2.3%
     - 32 of 200
     - +0.394
     - -3.2%
   * - N4
     - as N2 with each level's Steiner wire RC
     - 1 of 200
     - -0.288
     - +7.4%
     - 4 of 200
     - -0.314
     - +2.4%
   * - N5
     - as N3 with each level's Steiner wire RC (the flow's estimate)
     - 0 of 200
     - +0.213
     - +5.0%
     - 4 of 200
     - -0.311
     - +1.5%

N3 shows the top's Steiner wire 14% short once it covers more nets: the
solver's ``diagonal_lower_peak`` and ``norm_sum`` paths read up to 0.39 ns
optimistic. N5 gives the partition the targets with 0.073 ns in hand.

The top's four endpoints in N5 are ``u_residual_output.tail[1]``, ``[8]``,
``[13]`` and ``[15]``, behind one path from ``res_tready`` through six
``sg13g2_buf_1`` fanout buffers. The estimate reads each of those nets 10 to
60% above the extraction. Their wires run 140 to 375 um near the port edge
with few neighbours. The extraction gives them 0.137 to 0.158 fF per um of
routed wire (``net13694``: 374 um, 51.4 fF), where the history SRAM's write
data bus, run in parallel on Metal3, gives 0.245 fF per um (``u_history/net16434``:
490 um, 119.9 fF). A value a layer charges both at the mean.

The chain into ``g_slice[2].u_slice/lane_sum[28]_reg/D`` was compared net by
net on R8 with M3's estimate, which read it 0.324 ns optimistic. Setting its
27 nets to their extracted capacitance and resistance closed 0.315 ns of
that. Wire delay differed by 3.5 ps in all and the Steiner resistance cost at
most 18 ps, so the miss is capacitance, shown as cell delay on weak drivers.
Routed length times the layer values matched the extraction within about
0.1 fF a via, and the Steiner lengths matched the routed ones, so pin access
and vias are not the cause. On the nets that missed most, 58 to 83% of the
extracted capacitance is coupling to 170 to 470 um Metal5 runs across the
slice (0.22 to 0.28 fF/um). A per-pin capacitance recovers about 0.09 fF a
pin, and a scale on every wire large enough for this chain (1.136) would put
the total 18% over the extraction. No such term went into the estimate. A
term that follows the tracks in use around each net would serve both this
chain and the top's port path, and was neither built nor tried.

Release run R10 built both levels with this estimate, and its layouts are
the first that the fit did not see. At the top the correlation met both
targets (0 of 200 endpoints beyond 0.286 ns, largest -0.195 ns, +1.8%). The
partition had 9 of 200 beyond (largest +0.338 ns, +5.1%), registers of
``g_slice[0].u_slice/buffer`` that the estimate read optimistic. Those paths
were not taken apart net by net.

The correlation script was run once on a bad input: R8's partition with the
global-route layer RC and both Steiner wire capacitances raised by half. It
gave CORRELATION FAIL with 200 of 200 endpoints beyond the limit and +57.5%
of wire capacitance.

Setup repair at global route
----------------------------

The stage now repairs setup on its estimate (``repair_timing -setup
-setup_margin 0 -repair_tns 100 -match_cell_footprint``), then slew and hold
where the block asks for them, then legalizes and routes globally again, as
it did after its slew and hold repair. The repair starts from the estimate's
slack (-0.484 ns on U1, the same as the stage's first report), so it works on
the new estimate. Nets that it changes take their guides until the estimate
that follows.

.. list-table::
   :header-rows: 1

   * - run
     - level and reach
     - first estimate (ns)
     - after setup repair (ns)
     - stage's final report (ns)
     - repair time
     - hold at fast (ns)
   * - U1
     - partition, 3 gcells
     - -0.484
     - -0.235
     - -0.238
     - 32 s, 91 buffers, 115 resized
     - +0.040
   * - U2
     - top, 3 gcells
     - -0.640
     - +0.006
     - +0.005
     - 38 s, 19 buffers
     - -0.062
   * - U3
     - top, 10 gcells
     - -0.539
     - -0.010
     - -0.051
     - 11 s
     - -0.069

The top keeps its hold for the routed ECO, as before. Legalization placed
every new cell at the top without a DPL error. U1's worst path after repair
ends at ``g_slice[1].u_slice/increment[24]_reg`` through 27 logic levels and
three ``wire`` buffers that the placement's repair put on one long net. The
partition's slew and hold repair took 237 s, and the stage 673 s in all
(236 s in R8).

Spine clock gates
-----------------

The tree builder separates a clock's sinks into a macro tree and a register
tree, and puts every sink that is not a register clock pin on the macro tree,
clock gates included. R8's top hangs all 25 ``core_clk`` gates there, behind
7 to 19 cells, while the register tree starts behind its own seven delay
buffers. The two share only the port, so common path pessimism removal gave
0.000 ns on every path between a gated and an ungated register.

Run K1 moved each gate after the tree onto the register tree net whose
arrival lines the gate's registers up with the ungated ones, with 0.05 ns
charged for each 100 um of distance and at most 8 loads a net, and removed the
buffers left without loads. It rebuilt the top from R8's placement on R8's
partition with the flow of cb4c01d, before the changes above (``make
BLOCK=apec KEEP_PARTITIONS=1 THREADS=4 finish``), and ran the sign-off
command's timing group, which holds the slack, clocks and electrical checks. Figures between registers come from OpenSTA on the flow's SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - K1
   * - spread of late arrivals at the spine's registers, slow (ns)
     - 0.692
     - 0.405
   * - worst gated to ungated setup, slack and pessimism removed (ns)
     - 0.372, 0.000
     - 0.320, 0.212
   * - worst ungated to gated setup, slack and pessimism removed (ns)
     - 0.506, 0.000
     - 0.767, 0.212
   * - hold buffers after the tree
     - 359
     - 88
   * - sign-off setup, hold (ns)
     - +0.105, +0.055
     - -0.042, +0.054
   * - port skew, clock slew
     - 0.383 ns, 87.5 ps
     - 0.237 ns, 86.7 ps

K1 missed setup at sign-off on seven endpoints, worst
``u_history/g_port[2].u_sram.write_data[14]_reg`` from ``u_history/_576_``,
a path between two ungated registers that the routed ECO left short. The
change was not kept, and the tree stays as R8's. It also moved the eight
``adc_clk`` gates of the receive FIFOs, and one gate
(``u_stream_input.u_sample_gate``) ended 506 um from its new driver. No second
run was made with the setup repair at global route, and K1 ran no routing,
DRC, LVS, power or flat timing check.

Reset tree after the antenna repair
-----------------------------------

Release runs R9 and R10 rebuilt the partition with both changes, and its
stages up to the routed database were byte for byte the same in both. The
global-route stage read -0.090 ns and the routed partition -0.299 ns (TNS
-2.06 ns), against R8's -0.569 and -0.307 ns (TNS -8.33 ns). The routed ECO
then lost the reset tree. The stage's antenna repair, its last step, had put
six diodes on the reset tree's root net, which then had 12 loads, and the
stage's report showed it:

.. code-block:: text

   max fanout
   Pin                                   Limit Fanout  Slack
   fanout23744/X                             8     12     -4 (VIOLATED)

The ECO's first round repairs fanout before setup, and split the net with
two buffers in series. A repair sees no parasitics on the nets that it makes,
so the recovery paths from ``core_rst_n`` looked met until the next
extraction, and each round's fanout repair changed the tree again. R9 allowed
``sg13g2_buf_1`` there and ended at -2.369 ns. R10, with the weak buffers
barred (commit c193695), ended at -0.555 ns on the same path
(``g_slice[0].u_slice/finish_index[1]_reg/RESET_B``), the two new
``sg13g2_buf_4`` driving 0.14 and 0.28 pF. In R8 the root net had six loads
and the path 0.272 ns of slack.

Trials F1 to F3 ran the partition's global-route stage again on R9's tree
(``4_cts.odb``), and where it finished, detailed routing, both ECO rounds and
the final report, with four or six threads. Trial F4 ran both ECO rounds and
the final report on R10's routed partition (``5_route.odb``) with six
threads.

.. list-table::
   :header-rows: 1

   * - run
     - change to the stage
     - global route (ns)
     - routed (ns)
     - after ECO round 1 (ns)
     - final (ns)
   * - R10
     - none (commit c193695)
     - -0.090
     - -0.299
     - -0.144
     - -0.555
   * - F1
     - after the antenna repair, slew and fanout repair on the placement estimate, then legalize, route again and repair antennas again
     - -0.444
     - -0.332
     - -0.188
     - -0.180
   * - F2
     - the antenna repair first, then routed again ahead of the timing repairs
     - stopped
     - \-
     - \-
     - \-
   * - F3
     - as F1, with setup repair after the fanout repair
     - -0.141
     - stopped
     - \-
     - \-
   * - F4
     - none; the ECO leaves nets over the fanout limit by their diodes alone untouched (commit 74b852d)
     - -0.090
     - -0.299
     - -0.098
     - -0.046

In F1 the fanout repair put one ``sg13g2_buf_4`` on the root net, which
drove 0.32 pF at 0.52 ns of slew and cost the recovery paths 0.53 ns at
global route. Routed before the ECO, the buffer was extracted in its first
round, but neither round repaired the path, which ended the worst at
-0.180 ns. The second round's setup repair started at -0.064 ns on a data
register (``g_slice[2].u_slice/buffer[183]_reg/D``) while the round's own
report read -0.188 ns, so the repair did not take up the recovery paths. F2
stopped in the first setup repair with EST-0104 (inconsistent parasitics
state): after ``repair_antennas`` in the same session, ``repair_timing`` and
``repair_design`` stop on the global-route estimate even once the design is
routed again, and only the placement estimate served (F1). F3's setup
repair sized the new root buffer up to ``sg13g2_buf_8`` and read -0.141 ns on
the recovery paths at global route. F3 was stopped in detailed routing once
R10's sign-off showed that its electrical check counts antenna diodes as
capacitance and not as fanout, so that the diodes break no limit there.

The ECO now keeps such nets out of its repairs, and F4 left the reset tree as
routed. Its recovery paths ended at +0.22 ns, and its worst path is
``g_slice[0].u_slice/increment[0]_reg`` to ``buffer[187]_reg`` at -0.046 ns,
the path that R10's sign-off read at -0.060 ns. The second round's setup
repair ended its own view of that endpoint at +0.096 ns, short of its 0.15 ns
margin, and the nets that it changed had no parasitics until the final
extraction. F4 ran no sign-off, and the change has had no
release run.
