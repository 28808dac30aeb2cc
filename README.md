# apec echo canceller

apec cancels, at each of the four receive ports (three phases and neutral) of a
three-phase powerline modem, the echo of its three transmit signals. It is an
affine-projection adaptive filter of order 4 with 128 taps per transmit port,
filtering one sample per port every 80 cycles and updating its taps once every
640 cycles at 140 MHz, in IHP SG13G2. The top level `apec` holds the spine
(stream interfaces, receive FIFO, three 256x32 history SRAMs, Gram recursion,
4x4 solver) and four hardened partitions `apec_channel`, one per receive port,
each with three 64x64 tap SRAMs, two 12x18 filter lanes and one tap-update MAC
per transmit port.

![apec_channel routed](runs/release_apec_channel.png)

![apec routed](runs/release_apec.png)

The routed partition and top of release run R14. In the partition each tap
slice lies below its own tap SRAM on the west side, the error history and
combine logic on the east side, and the signal pins on the east edge, which
faces the spine. The top places the four partitions on either side of the
spine, whose three history SRAMs sit in the middle of its column. Cells are
coloured by unit. The pictures are written by `flow/layout_image.py` with
`make gds`.

## Release run R14

Release run R14 is `make THREADS=10 signoff` with `HOME` set at commit
228ae66 (run record Release builds). R14 ran on the build tree of runs R12
and R13 and redid every stage whose inputs had changed. R12 built both
levels from an empty tree at commit d719d09, and its top's routed ECO
stopped on congestion. R13 and R14 each changed the flow and rebuilt the
stages that the change reached, the top from its clock tree on. The
partition that R14 signs off is R12's, byte for byte:

    SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top is not signed off. Its recording run was started beside the make
once the top's views were written, while the partition's sign-off of the
same build was still running. Every check of the top that it finished
passed (26 of them, among them slack, electrical, crossings, equivalence,
mutants and IR drop) except one item of LVS, which found no sign-off report
of the partition when it looked
(`error inside/apec_channel: nothing shows that this macro is clean`). LVS
alone, run again afterwards on the same build, passed
(`SIGNOFF PARTIAL apec: 2 passed`, lock and lvs). A full sign-off run of the
top is still to be made. The project's four-state reset check also fails at
the top, and the route stage floor is missed at both levels (below).

Release 1.1 is release run R11 at commit cf18552, the last release that the
sign-off command passed at both levels, and release 1.0 is release run R8 at
commit 37dcee1. Both were built from RTL with `MU_MAX` = 32, the FIFO's
saturating lost count and the adc reset asserted on the read side without a
clock edge.

## Targets

Figures come from release run R14 unless the row says otherwise. The
partition's figures are those of R12's partition, which R14 signs off. The
runs table (run record Runs) gives each stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.142 ns, no negative slack at sign-off | apec_channel: setup +0.095 ns, hold +0.035 ns; apec: setup +0.116 ns and hold +0.001 ns in flat timing on R14's final views (the top's sign-off slack check passed); recovery and removal met | R14 sign-off |
| flat timing across both levels | no negative slack | met in both modes: setup +0.116 ns at slow, hold +0.001 ns at fast and +0.135 ns at slow | R14 |
| placed setup slack | better than -0.357 ns | apec_channel -0.050 ns, apec +0.067 ns | R14 |
| stage floors | placement -0.357, tree -0.30, global route -0.25, route before the routed ECO 0, routed ECO 0 ns | apec_channel -0.050, +0.090, -0.027, -0.140, +0.095 ns; apec +0.067, -0.035, -0.000, -0.361, +0.116 ns; the route floor is missed at both levels | R14 |
| sample period | 80 cycles | 80 | bench `workload`, R14 sign-off |
| update period | 640 cycles | 640 | bench `workload`, R14 sign-off |
| residual latency | under 80 cycles | 17 | bench `workload`, R14 sign-off |
| solver result at the partitions | within 200 cycles | at most 143 (`scripts/solver_latency`); the RTL assertion at 198 passes in every run | R14 |
| step size bound | every accepted code stable (up to `MU_MAX`) | `MU_MAX` = 12 (mu = 0.375): at every code up to 12 the residual settles or falls on every input, first growing code 16. 3 LSB after 6,000 samples: first miss at code 13 on the original tone sets, but code 12 misses it on tones 0.01 rad/sample apart (up to 12 LSB, 1.3 LSB at 24,000 samples) | `python3 model/stability.py`, 941dc93 |
| partition size | about 18,000 instances | 49,524 synthesised, 55,941 placed and routed | R14 |
| top's own size | about 14,000 instances | 24,287 synthesised, 30,564 placed and routed | R14 |
| partition outline | at most 1,751,000 um2 (outline at RTL freeze) | 1,559.52 x 1,122.66 um, 1,750,811 um2, 60.5% utilization | R14 sign-off |
| top outline | at most 8,658,000 um2 | 3,779.52 x 2,290.68 um, 8,657,671 um2 | R14 sign-off |
| plain channel between partitions | at most 30 um | 22.68 um | R8 (same floorplan in R14) |
| spine channels | at least 100 um, confirmed by a top-level global route | 111.84 um, no overflow | R8 (same floorplan in R14) |
| mutants | 26 of 30, 14 of 20 | apec_channel 30/30, 19/20; apec 28/30, 16/20; every survivor explained (the plan, section Verification) | R14 sign-off |
| line and branch coverage | 90% | apec_channel 99.49%, 99.12%; apec coverage check passed (figures not read out) | R14 sign-off |
| hold buffers | under 8% of cell area | apec_channel 1.54% (821 cells), apec 1.62% (507 cells) | R14 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no place under 5 um (76 straps) | R14 |
| clock skew at port registers | within the sign-off window | met at both levels: 0.256 ns at slow in the partition; the top's clocks check passed, its figure not read out | R14 sign-off |
| clock slew | 150 ps at the typical corner | met: 98.1 ps (apec_channel); the top's clocks check passed, its figure not read out | R14 sign-off |
| static IR drop | 1.5% per level | apec_channel 0.14%, apec 0.21% (VDD) and 0.23% (VSS) | R14 sign-off |
| DRC, LVS | clean | apec_channel: the kit's DRC and LVS clean; apec: LVS clean when run alone after the partition's report, DRC not finished in the top's run at the time of writing | R14 sign-off |
| electrical limits | Liberty's slew, capacitance and fanout | met at both levels | R14 sign-off |
| grid current density | within the kit's DC limits | worst Metal1 rail at 0.295 (apec_channel) and 0.363 (apec) of its limit, testbench activity | R14 |
| correlation | 4% of the period, 10% of wire capacitance | global route against extraction on the same netlist: apec_channel 0 of 200 endpoints over (largest -0.223 ns), +6.0%, met; apec 0 of 200 over (largest -0.213 ns), +4.6%, met | R14 |
| scan enable settling | within the tester's 28 ns (partition pin) and 30 ns (top port) | apec_channel 2.50 ns at slow; apec 5.01 ns at slow, at the partitions' `scan_en` pins | R14 |
| power, typical corner, workload activity | no limit | apec_channel 74.1 mW, apec not read out of the top's run | R14 sign-off |

## What is closed and what is open

Closed in R14:

- the step bound: `MU_MAX` is 12, the largest code at which every input that
  the stability analysis runs settles or falls (the plan, section Stability);
- a `res_tready` stall longer than the lost count can hold puts the receive
  FIFO in overrun, which restarts the pairing with a flagged residual;
- an adc reset reaches the core at one defined core_clk edge, and the FIFO's
  write side clears only after the read side is held;
- both regressor launch register sets are kept through synthesis
  (`scripts/launch_registers`);
- the correlation of the global-route estimate with extraction at both
  levels, on layouts that the usage term was not fitted on;
- the history SRAMs' clock pins no longer share delay strings with the
  spine's clock gates, which had left two SRAMs late and their inputs short
  of hold in R12.

Open after R14:

- the top's sign-off: one full run of the sign-off command on R14's top is
  still to be made (see Release run R14);
- the four-state reset check of the top fails on R14: `tx_tready` is
  unknown from about 320 core cycles after the release (344 of 749
  samples). The FIFO's write side now clears only on adc_clk edges during a
  reset, and with `scan_en` and `test_mode` unknown during the reset, as the
  check drives them, the scan multiplexers of its flip-flops keep the
  unknown value. The partition's check passes;
- the route stage floor: the routed databases before the routed ECO read
  -0.140 ns (apec_channel) and -0.361 ns (apec) against 0 ns, because
  detailed routing repairs nothing and the extraction reads slower than the
  global-route estimate. The ECO then meets its own floor of 0 ns;
- `scan_en` is untimed in both modes, which hold it by case analysis.
  `scripts/scan_enable` measures its settling on the final layout, and the
  integration guide gives the tester's window;
- R14 is not a run from an empty build tree: it follows R12 and R13 in the
  same tree (run record Release builds);
- the spine's clock gates hang on the tree that the builder makes for the
  SRAMs and partitions, so a path between a gated and an ungated register
  loses about 0.3 ns to the derate. This is not a miss (trial K1 moved them
  and lost setup at the top).

The route stage floor and the top's four-state reset check stand in
`signoff/pending` with their figures. No
earlier ECO script or patch is kept outside the flow: every routed ECO is
the flow's own stage.

## Hand-off views

`make views` writes the views of a level into `build/BLOCK/` (`make BLOCK=apec
views` builds the partition's first). The apec integration guide, in `doc/`,
describes each view, the outlines, pins, power, clocks,
port budgets and scan chains.

| view | file under `build/BLOCK/` | levels |
|---|---|---|
| layout | `6_final.gds` | both |
| abstract | `BLOCK.lef` | both (the top's for chip integration) |
| timing models, slow, typical and fast | `BLOCK_slow.lib`, `BLOCK_typ.lib`, `BLOCK_fast.lib` | both |
| netlist, fill cells removed | `6_final.v` | both |
| parasitics, slow and fast | `6_final_slow.spef`, `6_final_fast.spef` | both |
| constraints, functional and shift modes | `6_final.sdc`, `6_final_shift.sdc` | both |
| routed database | `6_final.odb` | both |
| layout picture | `reports/6_final.png` | both |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level; only its SIGNOFF PASS signs a level off), `yosys`
with `read_slang`, `openroad` and `sta`, `verilator`, `iverilog`, `klayout`,
and the IHP SG13G2 kit under `$PDK_ROOT` with the flow platform under
`$FLOW_HOME`. Run `make signoff` with `HOME` set, because magic, which the
sign-off command runs for LVS, crashed at start-up without it (run R10).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the partition through global placement with its checks, the top's synthesis with its launch register check (`scripts/launch_registers`), early sign-off of both levels, unit tests and the solver latency (`scripts/solver_latency`) |
| `make BLOCK=apec_channel place` | synthesis, floorplan, power grid and placement of the partition into `build/apec_channel/` |
| `make BLOCK=apec_channel route eco finish gds views` | clock tree, routing, the timing ECO, in rounds until its extraction meets every check (four at most), GDS and hand-off views of the partition |
| `make BLOCK=apec place` | the partition to its final views, then the top placed on its routed abstract |
| `make BUILD=DIR KEEP_PARTITIONS=1 BLOCK=apec gds views` | the top on partitions already finished in `DIR` |
| `make signoff` | both levels to GDS, the sign-off command and every project check at each level, the partition's beside the top's build (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-scan BLOCK=...`, `make check-reset BLOCK=...` | scan flush and four-state reset checks of a placed level |

The constraints source the sign-off tool's port-budget helper from its
installed folder (`/opt/signoff/sdc.tcl`), as the tool's own guide gives it.

Runs are recorded in the runs table (run record Runs, in `runs/`), with a short record of each run that
decided something.
