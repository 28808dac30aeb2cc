======================
apec integration guide
======================

Design
======

``apec`` is the echo canceller of the three-phase powerline modem, built in
IHP SG13G2 for a 140 MHz core clock. It is handed over as two hardened levels.
``apec_channel`` is the partition for one receive port, and ``apec`` is the
top, which places four of them (``u_channel0`` to ``u_channel3``) beside its
central spine. You integrate ``apec`` into the chip. ``apec_channel`` is
described here as well, because the views of ``apec`` refer to it and you
need its views to read them.

The figures in this guide come from release run R16
(``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` at commit 88e305c), which
built both levels from the RTL in an empty build tree and ran the sign-off
command and the project's own checks at each level. R16's partition is the
one of release run R12 (commit d719d09), reproduced exactly. Its netlist,
DEF, constraints, abstract and timing models have the same sha256 as R12's,
and its parasitics and GDS differ only in their date records. At both
levels the routed ECO met every check on its extraction after one round of
repair. The bad-input tests of the view check were made on release run R2
(commit 43d3fc3), and the sentence that gives them names R2. The project's
own checks that still fail are listed under Open items.

Views
=====

Each level writes its views under ``build/BLOCK/`` of the build tree. The
partition's views are made with::

   make BLOCK=apec_channel gds views

and the top's, which first rebuilds the partition, with::

   make BLOCK=apec gds views

Add ``KEEP_PARTITIONS=1`` to build the top on the partition already in the
tree. ``finish`` writes the DEF and the parasitics, ``gds`` the layout and
``views`` the netlist, the constraints, the abstract and the timing models.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 24 34 16 26

   * - view
     - file
     - target
     - levels
   * - layout
     - ``6_final.gds``
     - ``gds``
     - both
   * - abstract
     - ``BLOCK.lef``
     - ``views``
     - both
   * - timing models
     - ``BLOCK_slow.lib``, ``BLOCK_typ.lib``, ``BLOCK_fast.lib``
     - ``views``
     - both
   * - netlist
     - ``6_final.v`` (fill cells removed)
     - ``views``
     - both
   * - parasitics
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
     - ``finish``
     - both
   * - functional constraints
     - ``6_final.sdc``
     - ``views``
     - both
   * - shift constraints
     - ``6_final_shift.sdc``
     - ``views``
     - both
   * - placed and routed design
     - ``6_final.def``, ``6_final.odb``
     - ``finish``
     - both

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The SRAMs' fast views are characterised at -55 C, the
nearest corner that the kit has. The timing models are written by OpenROAD
(``write_timing_model``) from the final database with the routed parasitics
of their corner, and with the Liberty files that sign-off reads (the flow
platform's standard cells and the kit's SRAMs). Their constraints are the
functional SDC without its driving cells and test-mode case analysis, so one
model carries the shift mode's scan arcs as well.

Note these limits of the views:

- Both SDC files are written by ``write_sdc`` with the port budgets already
  resolved against one reference register (see Port timing).
  ``6_final.sdc`` is the functional mode and ``6_final_shift.sdc`` the scan
  shift mode, written from the repository's ``constraints/BLOCK/shift.sdc``.
  The repository's file sources the sign-off tool's port-budget procedure, so
  it can only be read where that tool is installed.
- The three parasitic files are one extraction with the platform's nominal
  rules. The slow and fast files scale its capacitance by 1.12 and 0.88, and
  resistance is the same in all three.
- The top's abstract is written for a chip that places ``apec`` as a
  block.
- Each input of a model has one setup and one hold value, measured with a
  sharp clock at its clock pin. Drive the clock pin from a buffer beside
  it. At fast the model agrees with a flat session within 10 ps up to
  0.025 ns of slew at the pin, and 0.62 ns of slew moved the partition's
  registers 0.114 ns later (run record Closure, second round).
- ``write_timing_model`` leaves the 5% derate out of the arcs, so a model's
  hold values are about 0.03 ns more optimistic at fast than flat timing with
  the derate. Keep that much hold margin on paths into a partition, or time
  them flat.

Outline and pins
================

Partition
---------

The abstract of ``apec_channel`` is a ``CLASS BLOCK`` macro of
1,559.52 x 1,122.66 um. Its core is 1,539.36 x 1,099.98 um, with a margin of
10.08 um at the sides and 11.34 um at the top and bottom. All 160 signal
pins are on Metal3 on the east edge, 0.72 x 0.20 um each at a pitch of
0.84 um. The top places the left pair R0 and the right pair MY, so every
partition's pins face the spine.

.. list-table:: Partition pins on the east edge (R0)
   :header-rows: 1
   :widths: 46 18 36

   * - pins
     - count
     - y (um)
   * - ``desired_sample``, ``desired_valid``, ``residual_sample``,
       ``residual_valid``
     - 30
     - 73.92 to 98.28
   * - ``regressor_data`` (in three groups of 24, one per tap slice)
     - 72
     - 242.76 to 874.44
   * - ``core_clk``, ``core_rst_n``, ``regressor_slot``, ``regressor_word``
     - 11
     - 473.76 to 482.16
   * - ``config_*``, ``solver_*``
     - 37
     - 635.04 to 665.28
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 10
     - 1,002.12 to 1,009.68

The port list and the meaning of each port are in the section Partition
ports of the apec interface specification.

The supply pins ``VDD`` and ``VSS`` are the partition's TopMetal1 straps,
2.2 um wide and running the full height of the block. There are 21 of each,
at a pitch of 75.6 um, the first ``VSS`` strap at x = 22.58 um and the first
``VDD`` strap at x = 28.78 um. The abstract adds a pin shape of
2.2 x 1.64 um at both ends of each strap, so each supply pin has 63 shapes.

The abstract blocks Metal1 to TopMetal1 over the block, so the top routes
nothing over a partition but its TopMetal2 grid. The obstructions start at
x = 3.215 um, which leaves a strip along the west edge open on every layer.
At the top that edge faces the die boundary, where nothing is placed.

Top
---

The die of ``apec`` is 3,779.52 x 2,290.68 um, with a core of
3,759.36 x 2,268.00 um. Every signal pin is on Metal2, 0.96 um apart, in the
spine's span of the edge.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 46 14 14 26

   * - pins
     - count
     - edge
     - x (um)
   * - ``adc_clk``, ``adc_rst_n``, ``core_clk``, ``core_rst_n``
     - 4
     - south
     - 1,872.00 to 1,874.88
   * - ``rx_tdata``, ``rx_tready``, ``rx_tvalid``
     - 50
     - south
     - 1,875.84 to 1,922.88
   * - ``tx_tdata``, ``tx_tlast``, ``tx_tready``, ``tx_tuser``,
       ``tx_tvalid``
     - 40
     - south
     - 1,923.84 to 1,961.28
   * - ``res_tdata``, ``res_tready``, ``res_tuser``, ``res_tvalid``
     - 67
     - north
     - 1,892.16 to 1,955.52
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 44
     - north
     - 1,956.48 to 1,997.76

The port list is in the section Top ports of the apec interface
specification.

.. list-table:: Placement inside the top
   :header-rows: 1
   :widths: 40 60

   * - object
     - place
   * - ``u_channel0``, ``u_channel1``
     - x = 10.08 um, y = 11.34 and 1,156.68 um, R0
   * - ``u_channel2``, ``u_channel3``
     - x = 2,209.92 um, y = 11.34 and 1,156.68 um, MY
   * - spine
     - x = 1,569.60 to 2,209.92 um (640.32 um)
   * - history SRAMs
     - stacked at the die centre, x = 1,681.44 um, leaving a channel of
       111.84 um on each side

The partitions of one side are 22.68 um apart, and that channel holds no
standard-cell rows. Rows stop 10.08 um from every partition and SRAM, which
is the keep-out that a partition needs around it. Signals route on Metal1 to
Metal5 in the spine and its channels.

Power
=====

Both levels have one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. You
connect the chip's TopMetal2 grid to the top's TopMetal2 straps, which are the
top's supply pins and end at its west and east edges.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - layer
     - width (um)
     - pitch (um)
     - direction
     - use
   * - Metal1
     - 0.44
     - row
     - horizontal
     - standard-cell rails, both levels
   * - Metal5
     - 2.0
     - 10.0
     - horizontal
     - straps over every SRAM, picking up its Metal4 supply columns
   * - TopMetal1
     - 2.2
     - 75.6
     - vertical
     - straps of both levels, 4.0 um between ``VDD`` and ``VSS``. They are the
       partition's supply pins.
   * - TopMetal2
     - 6.0
     - 60.0
     - horizontal
     - top only, full die width, 6.0 um between ``VDD`` and ``VSS``. They are
       the top's supply pins.

The top has 38 TopMetal2 straps of each net. ``VSS`` straps lie at
y = 28.34 + 60k um and ``VDD`` straps at y = 40.34 + 60k um (lower edge,
k = 0 to 37). Over each partition they cross the partition's 21 TopMetal1
straps of the same net, and a three-cut TopVia2 array at each crossing
connects them (399 per net per partition). TopMetal2 lines stay at least
6 um apart, above the 5 um that the kit needs beside lines wider than 5 um.

The top's supply pins also include 16 TopMetal1 shapes of 2.2 x 1.64 um per
net, where the spine's TopMetal1 straps reach the north and south edges
(x = 1,610.18 to 2,145.58 um). They are not needed for the connection.

The static IR drop of 3% per rail is shared, 1.5% for the top and 1.5% for
the partition, because the two drops add. R16's sign-off measured them with
the testbench's workload at the typical corner:

.. list-table:: Static IR drop, R16
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - power
     - ``VDD``
     - ``VSS``
   * - ``apec_channel``
     - 74.1 mW
     - 0.14% (1.64 mV)
     - 0.11% (1.28 mV)
   * - ``apec``
     - 329.2 mW, each partition counted at its own sign-off's 74.1 mW
     - 0.21% (2.47 mV)
     - 0.19% (2.32 mV)

The worst Metal1 rail carries 0.295 (partition) and 0.359 (top) of the kit's
DC current-density limit with the testbench's activity, at the fast corner.
The project's current density check measured both on R16's final databases,
with the activity of R16's sign-off run of each level.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 7.142 ns (140 MHz)
     - everything but the receive input. It is the only clock of the
       partition.
   * - ``adc_clk``
     - 28.571 ns (35 MHz)
     - receive input register, FIFO write side, the synchronisers of its
       reset and its clear. Asynchronous to ``core_clk``.
   * - both
     - 40 ns (25 MHz)
     - scan shift

``adc_clk`` may have any frequency up to 35 MHz and any phase relative to
``core_clk``, and it must run throughout every reset. The residual leaves at
most 20 core cycles plus one ``adc_clk`` period after the later of its two
handshakes, so it stays within one sample period (80 core cycles) only with
``adc_clk`` above 2.4 MHz.

The insertion delay below was measured with OpenSTA on R16's final views of
both levels, one corner per session. Each session read the final netlist, the
corner's parasitics and ``6_final.sdc``, with propagated clocks and without
the 5% derate, and with the Liberty files that sign-off reads (the flow
platform's standard cells, the kit's SRAMs). The figures run from the clock
port to the clock pins. The spread is the largest late arrival less the
smallest early one.

.. list-table:: Clock insertion delay, R16 (ns)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - sinks
     - corner
     - min
     - mean
     - max
     - spread
   * - ``apec_channel`` registers (5,711)
     - slow
     - 1.411
     - 1.677
     - 1.923
     - 0.511
   * - ``apec_channel`` registers (5,711)
     - fast
     - 0.590
     - 0.713
     - 0.871
     - 0.281
   * - ``apec_channel`` tap SRAMs (3)
     - slow
     - 1.751
     - 1.793
     - 1.834
     - 0.082
   * - ``apec`` spine registers on ``core_clk`` (3,238)
     - slow
     - 2.854
     - 3.110
     - 3.297
     - 0.443
   * - ``apec`` spine registers on ``core_clk`` (3,238)
     - fast
     - 1.277
     - 1.384
     - 1.474
     - 0.197
   * - ``apec`` history SRAMs (3)
     - slow
     - 1.355
     - 1.792
     - 2.647
     - 1.293
   * - ``apec`` partition ``core_clk`` pins (4)
     - slow
     - 1.438
     - 1.453
     - 1.461
     - 0.024
   * - ``apec`` partition ``core_clk`` pins (4)
     - fast
     - 0.687
     - 0.701
     - 0.709
     - 0.021
   * - ``apec`` registers on ``adc_clk`` (474)
     - slow
     - 0.929
     - 0.952
     - 0.978
     - 0.049
   * - ``apec`` registers on ``adc_clk`` (474)
     - fast
     - 0.397
     - 0.409
     - 0.423
     - 0.025

A partition register is therefore about 3.13 ns from the top's ``core_clk``
pin at the slow corner (1.453 + 1.677 ns on average), 0.02 ns later than
the spine's mean of 3.110 ns. Each partition's ``core_clk`` pin is driven by
its own ``sg13g2_buf_16`` beside the pin, and sees at most 0.079 ns of slew at
the slow corner and 0.033 ns at the fast corner. The history SRAMs are
clocked early on purpose, to give their read data more of the period. SRAMs 0
and 1 take their clock ahead of the delay string that they share with spine
clock gates (1.373 and 1.355 ns at the slow corner), and SRAM 2 takes it at
2.647 ns.

The skew among the registers at the ports is measured by the sign-off
command. At the slow corner R16's sign-off measured 0.256 ns in the partition
(461 port registers), and at the top 0.186 ns on ``core_clk`` (274 port
registers) and 0.014 ns on ``adc_clk`` (51), within the limits of 0.5 ns on
``core_clk`` and 0.857 ns on ``adc_clk``. The timing models carry their own
minimum and maximum clock tree paths (R16's slow models, rising edge:
``apec_channel`` 1.158 and 1.670 ns, ``apec`` 1.040 and 2.982 ns on
``core_clk`` and 0.813 and 0.862 ns on ``adc_clk``), which a chip-level timer
uses in place of the figures above.

Both resets are asserted low asynchronously and released through a two-flop
synchroniser in their own domain. The receive FIFO's write side takes
``adc_rst_n & core_rst_n``, and the core takes ``adc_rst_n`` through a
synchroniser on ``core_clk`` as well, whose output holds the FIFO's read side.
The write side's pointer, lost count, overrun and entries are cleared through
their flip-flops' reset pins by a third synchroniser on ``adc_clk``
(``u_rx_fifo.u_write_clear_sync``). Its request is low only while
``adc_rst_n & core_rst_n`` is low and the read side is held, so no entry is
cleared while the core may still read it. The clear then asserts at once, without an
``adc_clk`` edge and whatever ``scan_en`` is, and it is released with the
write side's own reset (at most one ``adc_clk`` edge apart), before the first
receive sample can be written. Either reset must stay low for at least 8
``adc_clk`` periods (229 ns at 35 MHz), so that it passes the synchronisers of
both domains and clears both sides of the receive FIFO. The partition's
``core_rst_n`` is the spine's synchronised core reset, and you never drive it
directly.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - cleared
     - kept
   * - ``core_rst_n``
     - every core register, history and taps (zeroed in 256 cycles after the
       release), settings, jobs, FIFO, lost count and overrun
     - nothing
   * - ``adc_rst_n``
     - FIFO, lost count, overrun, ``rx_active``
     - taps, history, lags, block position, settings, jobs, pending clear

The first transmit sample can be taken at the 325th rising ``core_clk`` edge
after ``core_rst_n`` rises, and the first receive sample at the third rising
``adc_clk`` edge after the later of the two releases. After an
``adc_rst_n`` alone the residuals are flagged in ``res_tuser`` until the
first receive sample after the reset is paired. The section Resets of the
apec echo canceller plan gives the full behaviour.

``test_mode`` = 1 bypasses the reset synchronisers, so each reset port reaches
its flip-flops directly. It must be 1 in scan shift and 0 in functional
operation. The partition's ``test_mode`` pin is not connected inside. Because
of that bypass, the top's timing models have combinational arcs from
``adc_rst_n``, ``core_rst_n`` and ``test_mode`` to ``rx_tready`` (0.89 to
1.11 ns in R16's slow model into 10 fF, with a sharp input).

Port timing
===========

Every budget counts from the mean clock arrival at the level's own
registers. ``6_final.sdc`` expresses this as ``-reference_pin`` on one
register clock pin near the mean, so the chip's registers at the other end
of each path must be clocked at the same time as the mean in the table
above. The minimum delay of every port is 0 ns, so each side repairs its own
hold. The constraints assume that ``sg13g2_buf_4`` drives every input and
that every output sees 10 fF.

.. list-table:: Top port budgets (ns)
   :header-rows: 1
   :widths: 38 16 16 30

   * - ports
     - clock
     - input or output delay
     - origin
   * - ``tx_tdata``, ``tx_tuser``, ``tx_tlast``, ``tx_tvalid``,
       ``res_tready``, ``scan_in[19:0]``
     - ``core_clk``
     - input 2.5
     - transmit budget of the specification
   * - ``tx_tready``, ``res_tdata``, ``res_tuser``, ``res_tvalid``,
       ``scan_out[19:0]``
     - ``core_clk``
     - output 3.2
     - residual budget of the specification
   * - ``rx_tdata``, ``rx_tvalid``
     - ``adc_clk``
     - input 12.9
     - receive budget of the specification
   * - ``rx_tready``
     - ``adc_clk``
     - output 12.9
     - receive budget
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``adc_clk``
     - input 2.5, output 3.2
     - stream budgets
   * - ``core_rst_n``, ``adc_rst_n``
     - none
     - maximum delay 7.142 from the port, no removal check
     - one core period to the synchronisers
   * - every port in shift mode
     - both at 40 ns
     - 10.0
     - a quarter of the shift period for the tester, and 30.0 at most from
       each reset port
   * - ``scan_en``
     - none
     - untimed, 30.0 to settle (see Scan)
     - the shift period less the tester's 10.0

.. list-table:: Partition port budgets (ns)
   :header-rows: 1
   :widths: 38 16 46

   * - ports
     - budget
     - split at the slow corner
   * - ``regressor_*``, ``desired_*``, ``solver_*``, ``config_*``,
       ``scan_in``
     - input 4.3
     - the top needs about 2.3 for its launch register and 1.33 mm of route,
       the partition gets 2.64 and used 0.9 at placement
   * - ``residual_*``, ``scan_out``
     - output 4.3
     - the partition gets 2.64 and used 0.95, the top needs about 3.3 for up
       to 2.41 mm of route and its capture register
   * - ``core_rst_n``
     - input 3.6
     - half the period for the reset tree on each side
   * - every port in shift mode
     - 12.0
     - the top's 10 ns for the tester and 2 ns of top-level route
   * - ``scan_en``
     - untimed, 28.0 to settle
     - the shift period less the 12 ns above (see Scan)

The partition budgets are derived in the section Partition port budgets of the
apec echo canceller plan. The sign-off configurations repeat each budget with
its driver and load.

In R16 the partition's ``6_final.sdc`` takes
``g_slice[1].u_slice/buffer[0]_reg`` as the reference register of
``core_clk``. The top's ``6_final.sdc`` takes
``u_history/read_pair[10]_reg`` as the reference register of ``core_clk`` and
``u_rx_fifo.g_entry[4].entry[24]_reg`` as that of ``adc_clk``. Read with it,
the top's worst setup at the slow corner is +0.073 ns, from
``u_history/_576_`` to ``u_history/g_port[2].u_sram.write_data[5]_reg``, and
its worst hold at the fast corner is +0.0003 ns, at the scan input (``SCD``)
of ``u_gram/new_age[56]_reg``. The routed ECO's last extraction reads the
same two figures.

The timing models give you the window at each pin. With the block's clock
pin as the reference, R16's models give:

.. list-table:: Timing models of R16, one pin each (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow
     - typ
     - fast
   * - ``apec_channel`` ``desired_valid`` setup
     - -0.841
     - -0.543
     - -0.387
   * - ``apec_channel`` ``desired_valid`` hold
     - 0.950
     - 0.607
     - 0.428
   * - ``apec_channel`` clock to ``residual_valid``
     - 1.937 to 1.980
     - 1.226 to 1.249
     - 0.826 to 0.845
   * - ``apec`` ``tx_tvalid`` setup
     - 0.845
     - 0.347
     - 0.077
   * - ``apec`` ``tx_tvalid`` hold
     - 1.989
     - 1.329
     - 0.972
   * - ``apec`` clock to ``res_tvalid``
     - 3.406 to 3.448
     - 2.182 to 2.208
     - 1.507 to 1.524

The hold of about 2.0 ns at the top's inputs is the top's own clock tree,
seen from its clock pin. A chip register that is clocked as late as the top's
registers (3.1 ns after the pin at the slow corner) meets it with the
budget's minimum delay of 0 ns.

Scan
====

Scan is full scan with ``sg13g2_sdfrbpq_1`` flip-flops, and no chain mixes
clock domains. Each partition has four chains, which the top passes through
unchanged as its chains 4k to 4k+3 for partition k. The spine adds four
``core_clk`` chains and one ``adc_clk`` chain. The lengths below were counted
by tracing each chain from ``scan_in[i]`` to the next scan input through the
final netlists of R16.

.. list-table:: Scan chains, R16
   :header-rows: 1
   :widths: 30 20 20 30

   * - top chains
     - clock
     - flops
     - where
   * - 0, 4, 8, 12
     - ``core_clk``
     - 1,428
     - partition chain 0
   * - 1, 5, 9, 13
     - ``core_clk``
     - 1,428
     - partition chain 1
   * - 2, 6, 10, 14
     - ``core_clk``
     - 1,428
     - partition chain 2
   * - 3, 7, 11, 15
     - ``core_clk``
     - 1,427
     - partition chain 3
   * - 16, 17
     - ``core_clk``
     - 810
     - spine
   * - 18, 19
     - ``core_clk``
     - 809
     - spine
   * - 20
     - ``adc_clk``
     - 474
     - spine

A load of the longest chain takes 1,428 shift cycles (57.1 us at 25 MHz). In
shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 40 ns, the
clock gates are open and the reset synchronisers are bypassed. The tester must
hold both resets inactive while it shifts. The shift SDC gives every port
10 ns at the top and 12 ns at the partition, and the top's bounds both
reset ports to 30 ns. The scan flush shifted 64 bits through every chain of
both levels of R16 without a mismatch (``SCAN FLUSH PASS`` at each level),
with each partition standing in at the top as one shift stage per chain.

``scan_en`` is not timed in either mode, because the shift constraints hold it
at 1 and the functional constraints at 0. You must change it as you change
the other shift inputs, within 10 ns after an active edge of the shift clocks,
and leave it stable until the next active edge. That gives it 30 ns to settle
at every scan flip-flop and clock gate (their SCE pins), counted from the
clock edge at the top's ports. A partition has 28 ns from its own
``scan_en`` pin, because its shift budget adds 2 ns of top-level route.

``scripts/scan_enable`` holds each level to its settling time in
``make signoff``. It reads the level's final database and parasitics at the
slow and fast corners with the shift constraints, frees ``scan_en``, launches
it at the active edge and times it to every SCE pin (and at the top to the
partitions' ``scan_en`` pins, through their timing models). It reports the
largest and smallest arrival after the clock edge at each register and the
settling time that the worst pin needs, with its setup time and the clock
uncertainty. It fails where that time is over 30 ns at the top or 28 ns in the
partition, or where an SCE pin has no path from ``scan_en``. The smallest
arrival is reported and not judged. It passes both levels of R16 with a wide
margin:

.. list-table:: Settling of ``scan_en``, R16 (ns)
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - level
     - corner
     - settling
     - limit
     - worst pin
   * - ``apec_channel``
     - slow
     - 2.502
     - 28.0
     - ``g_slice[0].u_slice/buffer[267]_reg/SCE``, reached 1.883 after the
       clock edge
   * - ``apec_channel``
     - fast
     - 1.084
     - 28.0
     - the same pin, reached 0.732 after the clock edge
   * - ``apec``
     - slow
     - 4.738
     - 30.0
     - ``u_channel0/scan_en``, through the partition's model
   * - ``apec``
     - fast
     - 1.800
     - 30.0
     - the same pin

The partition has 5,763 SCE pins, 5,711 on scan flip-flops and 52 on clock
gates. The smallest arrival is negative (-1.014 ns at the slow corner),
because the enable reaches those pins from the port before their clock
reaches them through the tree. The top has 3,745 SCE pins of its own, 3,712
on scan flip-flops and 33 on clock gates, and ``scan_en`` reaches the last of
them 3.300 ns after the clock edge at the slow corner
(``u_rx_fifo.g_entry[2].u_entry_gate.u_cell/SCE``).

Reading the views
=================

``scripts/views/run.sh`` reads the views of a build tree as you would::

   scripts/views/run.sh [BUILD [LEVEL ...]]

``BUILD`` defaults to ``build`` and the levels to both. The script first finds
every view of each level, and then reads them:

- It reads the abstract of a level that another level places in OpenROAD,
  beside the kit's technology and cell LEF, and checks its class, its
  outline against the DEF's die, its pins and its obstructions.
- It reads each timing model in OpenSTA, checks its corner, pins and arcs, and
  times one input and one output through a probe netlist.
- It links the netlist in OpenSTA with the flow platform's standard cells, the
  kit's SRAMs and the partition's models, reads the corner's parasitics and
  the SDC (``6_final.sdc``, or the repository's shift SDC in the shift
  mode), and reports the parasitic annotation, ``check_setup`` and the worst
  setup and hold slack, in the functional mode at each corner and the shift
  mode at slow and fast.

It fails on a missing view, an error of either tool, a session that stops
early, a figure that it cannot read, pins that differ between the abstract
and the models, and models whose clock-to-output delays are not in corner
order (slow, typical, fast). The tool logs go to ``VIEWS_LOGS`` or to a new
temporary folder. Note that ``report_lib_cell`` crashes both tools on these
models, so the script lists pins and arcs itself.

It was run from the repository's root on both levels of R16's build tree::

   scripts/views/run.sh BUILD apec apec_channel

The run ends with ``VIEWS PASS`` after 105 s. These are some of its lines, in
the order in which it prints them::

   views: apec has no abstract, because no level places it as a partition
   views: apec clock to res_tvalid 3.4475, 2.2077, 1.5237 ns at slow, typ, fast
   views: netlist func slow setup worst slack 0.073 ns, total 0.000 ns
   views: netlist func fast hold worst slack 0.000 ns, total 0.000 ns
   views: lef apec_channel outline 1559.52 x 1122.66 um
   views: lef   160 on Metal3, east edge
   views: lef routing layers left open over the block: TopMetal2
   views: apec_channel clock to residual_valid 1.9798, 1.2489, 0.8447 ns at slow, typ, fast
   views: apec_channel abstract and timing models have the same 160 signal pins
   views: netlist func slow setup worst slack 0.095 ns, total 0.000 ns
   views: netlist func fast hold worst slack 0.035 ns, total 0.000 ns
   views: every view read (105 s)
   VIEWS PASS

.. list-table:: Views read on R16
   :header-rows: 1
   :widths: 30 70

   * - view
     - result
   * - ``apec_channel.lef``
     - 1,559.52 x 1,122.66 um, equal to the DEF's die. 160 signal pins on
       Metal3 at the east edge, ``VDD`` and ``VSS`` on TopMetal1 (63 shapes
       each), Metal1 to TopMetal1 blocked from x = 3.215 um, TopMetal2 open.
       Same signal pins as the models.
   * - timing models
     - ``apec_channel`` 160 pins (139 in, 21 out), 137 setup and 137 hold
       arcs, 21 clock-to-output arcs and one minimum and one maximum clock
       tree path. ``apec`` 205 pins (116 in, 89 out), 118 setup and 114 hold
       arcs, 89 clock-to-output and 3 combinational arcs, and two clock tree
       paths of each kind. Each file at its corner's voltage and temperature,
       in corner order.
   * - ``apec_channel`` netlist, functional
     - 55,944 instances. Setup +0.095 ns (slow), hold +0.207 ns (slow) and
       +0.035 ns (fast). ``check_setup`` reports nothing.
   * - ``apec`` netlist, functional
     - 30,250 instances. Setup +0.073 ns (slow), hold +0.204 ns (slow) and
       +0.0003 ns (fast). ``check_setup`` finds no input delay on the two
       reset ports, which are bounded by a maximum delay only. For the same
       reason it lists the D input of
       ``u_rx_fifo.u_adc_reset_sync.stage1_reg``, where ``adc_rst_n`` enters
       the core's synchroniser, as unconstrained. That path is timed by the
       maximum delay, which it meets by 6.63 ns at the slow corner.
   * - shift mode
     - Setup met by 24.793 ns (partition) and 4.443 ns (top) at the slow
       corner, hold by 0.035 and 0.0003 ns at the fast corner. At the top
       ``check_setup`` lists ``rx_tready``, the partitions' ``core_rst_n``
       pins and the D input of ``u_rx_fifo.write_halted_reg`` as
       unconstrained, because the reset ports reach them through the
       synchronisers' bypass without a clock. The 30 ns maximum delay from
       each reset port bounds these paths, and at the slow corner
       ``rx_tready`` meets it by 18.85 ns and ``write_halted_reg`` by
       28.61 ns. It also lists the D input of
       ``u_rx_fifo.u_adc_reset_sync.stage1_reg``, as in the functional mode.
   * - parasitics
     - Every driver is annotated but unconnected ones: the clock tree's dummy
       loads, and in the partition the ``test_mode`` input (258 in all), in
       the top 24 unused history SRAM read bits, three partitions' unused
       ``residual_valid`` and one solver gate whose output has no load
       (294 in all).

The script does not read every view. The GDS of both levels is checked
for presence only. The top's abstract ``apec.lef`` and the ``6_final_shift.sdc``
of both levels are not read, because the script reads an abstract only for a
level that another level places and times the shift mode with the
repository's shift SDC. The kit's DRC and LVS read the GDS in the sign-off
run, and R16's sign-off found both levels clean (862 KLayout rules, with the
SRAMs and, at the top, the partitions as black boxes).

On release run R2, three bad inputs were tried in a scratch tree: a Liberty
file cut short (the fast model failed with a syntax error at its line 2,497),
the slow model renamed as the fast one (failed because its clock-to-output of
2.185 ns equals the slow one) and a missing typical parasitics file. Each run
ended with ``VIEWS FAIL``. These cases were not repeated on a later run.

Open items
==========

R16's sign-off passes both levels (``SIGNOFF PASS``, with 29 checks passed
in the partition and 30 at the top). The partition meets setup by 0.095 ns
and hold by 0.035 ns, with the worst tap SRAM data input slew at 0.463 ns
against 0.595 ns. The top meets setup by 0.073 ns at the slow corner and hold
by 0.0003 ns at the fast corner on its final views (OpenSTA, with the 5%
derate), and flat timing across both levels reads +0.073 ns setup and
0.000 ns hold, to the three decimals that it prints. Two of the project's own
checks still fail, so the make's sign-off target ends with three failed
steps:

- The stage floors miss at route, which is read on the routed database before
  the routed ECO. There the stage floor check reads -0.140 ns in the
  partition and -0.298 ns in the top, against the floor of 0 ns. Detailed
  routing repairs nothing, so the routed layout keeps what its extraction
  reads slower than the global-route estimate. The ECO then ends at
  +0.095 ns in the partition and +0.073 ns in the top, which meets its own
  floor of 0 ns.

- The top's correlation check fails. On the top's final layout the
  global-route estimate differs from extraction by more than 0.286 ns at 10
  of the 200 endpoints. The largest difference is -0.410 ns, at
  ``u_stream_input.u_sample_gate.u_cell/GATE``. The other nine are write data
  registers of history SRAM 2 (``u_history/g_port[2].u_sram.write_data``),
  among them the top's worst setup endpoint, where the estimate reads
  +0.287 to +0.325 ns more slack than extraction. Wire capacitance differs by
  -0.2%, within its target of 10%.

Every other stage meets its setup floor. The partition reads -0.050 ns
placed, +0.090 ns after the clock tree and -0.027 ns at global route, and the
top -0.022, +0.013 and -0.024 ns (the stage floor check), against floors of
-0.357, -0.30 and -0.25 ns.

The global-route estimate meets both correlation targets in the partition.
On R16's partition no endpoint of the 200 differs from extraction by more
than 0.286 ns (largest -0.223 ns), and wire capacitance differs by +6.0%.
The estimate's usage term was not fitted on this layout.

The reset route into the partitions meets setup. In R16's top the pins of
``u_channel0`` and ``u_channel2`` are fed from one ``sg13g2_buf_8``
(``core_rst_n_partition_feed_buffer``), which the output multiplexer of the
core reset synchroniser drives, and those of ``u_channel1`` and
``u_channel3`` through a second ``sg13g2_buf_8`` that it drives. Their setup
is met by 2.10 ns at the slow corner. In each round that repairs, the ECO
buffers every history SRAM input that is driven through a hold delay cell or
sees more than 0.45 ns of slew, and gives each SRAM output over its
capacitance limit one buffer. Its last extraction meets every slew and
capacitance limit. The worst slew left at a history SRAM input at the slow
corner is 0.435 ns, on ``A_DIN[13]`` of SRAM 1, against 0.595 ns.

Both levels end the routed ECO with no routing violation. The project's
checks gave these results in R16:

.. list-table:: Project checks, R16
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - ``apec_channel``
     - ``apec``
   * - sign-off command
     - pass (29 checks)
     - pass (30 checks)
   * - view check (see Reading the views)
     - pass
     - pass
   * - scan flush
     - pass
     - pass
   * - four-state reset
     - pass (600 samples, none unknown)
     - pass (749 samples, none unknown)
   * - scan enable
     - pass
     - pass
   * - current density
     - pass
     - pass
   * - hold buffer share
     - pass (1.54% of cell area, limit 8.0%)
     - pass (1.13%)
   * - correlation
     - pass
     - fail (10 of 200 endpoints over 0.286 ns)
   * - stage floors
     - fail at route (-0.140 ns)
     - fail at route (-0.298 ns)
   * - solver latency
     - pass (143 cycles, limit 198)
     - not run at this level
   * - launch registers
     - not run at this level
     - pass
   * - TopMetal2 spacing
     - not run at this level
     - pass
   * - flat timing
     - not run at this level
     - pass

These figures are estimates:

- The slow and fast parasitics are the nominal extraction with capacitance
  scaled by 1.12 and 0.88.
- The top's timing, IR drop and power rest on the partitions' timing models
  and abstract, not on a flat design.
- The SRAMs' fast corner is -55 C against the cells' -40 C.

No figure here rests on a typical-only SRAM model, because the kit has slow,
typical and fast views of both SRAMs.
