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

The routed partition and top of release run R11. In the partition each tap
slice lies below its own tap SRAM on the west side, the error history and
combine logic on the east side, and the signal pins on the east edge, which
faces the spine. The top places the four partitions on either side of the
spine, whose three history SRAMs sit in the middle of its column. Cells are
coloured by unit. The pictures are written by `flow/layout_image.py` with
`make gds`.

## Release 1.1

Release 1.1 is release run R11, `make THREADS=8 signoff` with `HOME` set in an
empty build tree at commit cf18552, whose checkout did not move (run record
Release builds). The sign-off command passes both levels, in the make's
recording runs and in the release bars run on R11's build:

    SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS apec: 31 passed; not applicable: frozen, rebuilt, faults

R11 is the first release with setup repair at global route, the global-route
estimate by net length, and the routed ECO in rounds that end on their
extraction (run records Closure, third round and Closure, fourth round).
The project's own checks on R11 pass (scan flush, four-state reset, hold
share, stage floors, current density, TopMetal2 spacing, flat timing, solver
latency, and the top's correlation), except the partition's correlation,
which has 8 of 200 endpoints beyond its limit. Commits 1a65458 and d96a6bd, after cf18552, change the routed
ECO and the global-route estimate, so `make signoff` at a later commit builds
a different layout from R11's.

Release 1.0 is release run R8 at commit 37dcee1. It passed the sign-off
command at both levels but missed the global-route stage floors and the
correlation targets. Release runs R9 and R10 between the two releases were
not signed off (run record Release builds).

## Targets

Figures come from release run R11 unless the row says otherwise. The runs
table (run record Runs) gives each stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.142 ns, no negative slack at sign-off | apec_channel: setup +0.008 ns, hold +0.023 ns; apec: setup +0.078 ns, hold +0.0003 ns; recovery and removal met | R11 sign-off |
| flat timing across both levels | no negative slack | met in both modes: setup +0.028 ns at slow, hold +0.0003 ns at fast and +0.158 ns at slow | R11 |
| placed setup slack | better than -0.357 ns | apec_channel -0.050 ns, apec +0.062 ns | R11 |
| stage floors | placement -0.357, tree -0.30, global route -0.25, route before the routed ECO 0, routed ECO 0 ns | apec_channel -0.050, +0.090, -0.090, +0.008 ns; apec +0.062, -0.181, +0.005, +0.078 ns; all met | R11 |
| sample period | 80 cycles | 80 | bench `workload`, R11 sign-off |
| update period | 640 cycles | 640 | bench `workload`, R11 sign-off |
| residual latency | under 80 cycles | 17 | bench `workload`, R11 sign-off |
| solver result at the partitions | within 200 cycles | at most 143 (`scripts/solver_latency`); the RTL assertion at 198 passes in every run | R11 |
| step size bound | every accepted code stable (up to `MU_MAX`) | `MU_MAX` = 12 (mu = 0.375): at every code up to 12 the residual settles or falls on every input, first growing code 16. 3 LSB after 6,000 samples: first miss at code 13 on the original tone sets, but code 12 misses it on tones 0.01 rad/sample apart (up to 12 LSB, 1.3 LSB at 24,000 samples) | `python3 model/stability.py`, 941dc93 |
| partition size | about 18,000 instances | 49,524 synthesised, 55,941 placed and routed | R11 |
| top's own size | about 14,000 instances | 24,210 synthesised, 30,037 placed and routed | R11 |
| partition outline | at most 1,751,000 um2 (outline at RTL freeze) | 1,559.52 x 1,122.66 um, 1,750,811 um2, 60.5% utilization | R11 sign-off |
| top outline | at most 8,658,000 um2 | 3,779.52 x 2,290.68 um, 8,657,671 um2 | R11 sign-off |
| plain channel between partitions | at most 30 um | 22.68 um | R8 (same floorplan in R11) |
| spine channels | at least 100 um, confirmed by a top-level global route | 111.84 um, no overflow | R8 (same floorplan in R11) |
| mutants | 26 of 30, 14 of 20 | apec_channel 30/30, 19/20; apec 28/30, 18/20; every survivor explained (the plan, section Verification) | R11 sign-off |
| line and branch coverage | 90% | apec_channel 99.49%, 99.12%; apec 99.31%, 98.41% | R11 sign-off |
| hold buffers | under 8% of cell area | apec_channel 1.53% (819 cells), apec 1.52% (464 cells) | R11 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no place under 5 um (76 straps) | R11 |
| clock skew at port registers | within the sign-off window | met at both levels (0.303 and 0.372 ns at slow) | R11 sign-off |
| clock slew | 150 ps at the typical corner | met: 90.5 ps (apec_channel), 80.3 ps (apec) | R11 sign-off |
| static IR drop | 1.5% per level | apec_channel 0.14%, apec 0.19% | R11 sign-off |
| DRC, LVS | clean | the kit's DRC and LVS clean at both levels | R11 sign-off |
| electrical limits | Liberty's slew, capacitance and fanout | met at both levels | R11 sign-off |
| grid current density | within the kit's DC limits | worst Metal1 rail at 0.295 (apec_channel) and 0.461 (apec) of its limit, testbench activity | R11 |
| correlation | 4% of the period, 10% of wire capacitance | global route against extraction on the same netlist: apec 0 of 200 endpoints over (largest -0.235 ns), +1.9%, met; apec_channel 8 of 200 over (largest +0.321 ns), +5.1%, missed | R11 |
| power, typical corner, workload activity | no limit | apec_channel 74.2 mW, apec 328.2 mW | R11 sign-off |

## What is closed and what is open

Closed in R11:

- the global-route stage floor at both levels (-0.090 and +0.005 ns against
  -0.25 ns), with setup repair at global route and the estimate by net
  length;
- the top's correlation, which had 30 of 200 endpoints beyond 0.286 ns in R8;
- the routed ECO's end: each round is judged on its extraction, so the stage
  leaves no slack, slew or capacitance miss that sign-off then finds.

Open after R11:

- correlation of the partition's global-route estimate with extraction: 8 of
  200 endpoints beyond 0.286 ns (largest +0.321 ns), at +5.1% of wire
  capacitance. The misses are slice 0's buffer registers, where the
  extraction carries more coupling per um than elsewhere. Commit d96a6bd
  scales each Steiner net by a term on the global route's usage along it,
  which meets both targets on R8's, R10's and R11's layouts, but R11's
  layouts through routing are R10's, on which it was fitted, and no release
  run has built with it yet (run record Closure, fourth round);
- the top's hold at sign-off is +0.0003 ns, at a history SRAM write enable.
  Commit 1a65458 changes the ECO's order of steps, which took the same top
  to +0.057 ns in trial V5, and it has had no release run;
- the route stage floor: the routed databases before the routed ECO read
  -0.299 ns (apec_channel) and -0.260 ns (apec) against 0 ns, because
  detailed routing repairs nothing and the extraction reads slower than the
  global-route estimate. The ECO then ends at +0.008 and +0.078 ns, which
  meets its own floor of 0 ns;
- the spine's clock gates hang on the tree that the builder makes for the
  SRAMs and partitions, so a path between a gated and an ungated register
  loses about 0.3 ns to the derate. This is not a miss (trial K1 moved them
  and lost setup at the top).

The correlation and the route stage floor stand in `signoff/pending` with
their figures.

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
| `make signoff` | both levels to GDS, then the sign-off command and every project check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-scan BLOCK=...`, `make check-reset BLOCK=...` | scan flush and four-state reset checks of a placed level |

The constraints source the sign-off tool's port-budget helper from its
installed folder (`/opt/signoff/sdc.tcl`), as the tool's own guide gives it.

Runs are recorded in the runs table (run record Runs, in `runs/`), with a short record of each run that
decided something.
