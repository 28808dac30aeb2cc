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

The routed partition and top of release run R16. In the partition each tap
slice lies below its own tap SRAM on the west side, the error history and
combine logic on the east side, and the signal pins on the east edge, which
faces the spine. The top places the four partitions on either side of the
spine, whose three history SRAMs sit in the middle of its column. Cells are
coloured by unit. The pictures are written by `flow/layout_image.py` with
`make gds`.

## Release run R16

Release run R16 is `make THREADS=10 SIGNOFF_FLAGS=--record signoff` with
`HOME` set, in a fresh clone at commit 88e305c with an empty build tree (run
record Release builds). It built both levels from the RTL to GDS and views
in 59 minutes, and with the sign-off runs and the project's checks it took
84 minutes. It signed both levels off:

    SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS apec: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars (`signoff run --release`) on the same build, with the
figures that R16 recorded, pass at both levels too:

    SIGNOFF PASS apec_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS apec: 31 passed; not applicable: frozen, rebuilt, faults

Every project check passed at both levels (scan flush, four-state reset,
launch registers, hold share, current density, TopMetal2 spacing, scan
enable settling, solver latency and flat timing) except the route stage
floor at both levels and the correlation of the top, which stand in
`signoff/pending` with their figures (below). The partition is R12's,
reproduced exactly: its netlist, DEF, abstract and timing models have the
same checksums, and its GDS differs only in the dates of its records.

Release 1.1 is release run R11 at commit cf18552 and release 1.0 is release
run R8 at commit 37dcee1, both signed off at both levels. They were built
from RTL with `MU_MAX` = 32, the FIFO's saturating lost count and the adc
reset asserted on the read side without a clock edge.

## Targets

Figures come from release run R16 unless the row says otherwise. The runs
table (run record Runs) gives each stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.142 ns, no negative slack at sign-off | apec_channel: setup +0.095 ns, hold +0.035 ns; apec: setup +0.073 ns, hold +0.0003 ns; recovery and removal met | R16 sign-off |
| flat timing across both levels | no negative slack | met in both modes: setup +0.073 ns at slow, hold +0.000 ns at fast (to three decimals) and +0.204 ns at slow | R16 |
| placed setup slack | better than -0.357 ns | apec_channel -0.050 ns, apec -0.022 ns | R16 |
| stage floors | placement -0.357, tree -0.30, global route -0.25, route before the routed ECO 0, routed ECO 0 ns | apec_channel -0.050, +0.090, -0.027, -0.140, +0.095 ns; apec -0.022, +0.013, -0.024, -0.298, +0.073 ns; the route floor is missed at both levels | R16 |
| sample period | 80 cycles | 80 | bench `workload`, R16 sign-off |
| update period | 640 cycles | 640 | bench `workload`, R16 sign-off |
| residual latency | under 80 cycles | 17 | bench `workload`, R16 sign-off |
| solver result at the partitions | within 200 cycles | at most 143 (`scripts/solver_latency`); the RTL assertion at 198 passes in every run | R16 |
| step size bound | every accepted code stable (up to `MU_MAX`) | `MU_MAX` = 12 (mu = 0.375): at every code up to 12 the residual settles or falls on every input, first growing code 16. 3 LSB after 6,000 samples: first miss at code 13 on the original tone sets, but code 12 misses it on tones 0.01 rad/sample apart (up to 12 LSB, 1.3 LSB at 24,000 samples) | `python3 model/stability.py`, 941dc93 |
| partition size | about 18,000 instances | 49,524 synthesised, 55,941 placed and routed | R16 |
| top's own size | about 14,000 instances | 24,256 synthesised, 30,243 placed and routed | R16 |
| partition outline | at most 1,751,000 um2 (outline at RTL freeze) | 1,559.52 x 1,122.66 um, 1,750,811 um2, 60.5% utilization | R16 sign-off |
| top outline | at most 8,658,000 um2 | 3,779.52 x 2,290.68 um, 8,657,671 um2 | R16 sign-off |
| plain channel between partitions | at most 30 um | 22.68 um | R8 (same floorplan in R16) |
| spine channels | at least 100 um, confirmed by a top-level global route | 111.84 um, no overflow | R8 (same floorplan in R16) |
| mutants | 26 of 30, 14 of 20 | apec_channel 30/30, 19/20; apec 27/30, 18/20; every survivor explained (the plan, section Verification) | R16 sign-off |
| line and branch coverage | 90% | apec_channel 99.49%, 99.12%; apec 99.32%, 98.65% | R16 sign-off |
| hold buffers | under 8% of cell area | apec_channel 1.54% (821 cells), apec 1.13% (348 cells) | R16 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no place under 5 um (76 straps) | R16 |
| clock skew at port registers | within the sign-off window | met at both levels: 0.256 ns (apec_channel) and 0.186 ns (apec, core_clk) at slow | R16 sign-off |
| clock slew | 150 ps at the typical corner | met: 98.1 ps (apec_channel), 139.0 ps (apec) | R16 sign-off |
| static IR drop | 1.5% per level | apec_channel 0.14%, apec 0.21% (VDD) and 0.19% (VSS) | R16 sign-off |
| DRC, LVS | clean | clean at both levels, the kit's decks with no waiver; the SRAMs and, at the top, the partitions are checked as black boxes, and the sign-off's DRC did not check density | R16 sign-off |
| electrical limits | Liberty's slew, capacitance and fanout | met at both levels | R16 sign-off |
| grid current density | within the kit's DC limits | worst Metal1 rail at 0.295 (apec_channel) and 0.359 (apec) of its limit | R16 |
| correlation | 4% of the period, 10% of wire capacitance | global route against extraction on the same netlist: apec_channel 0 of 200 endpoints over (largest -0.223 ns), +6.0%, met; apec 10 of 200 over (largest -0.410 ns), -0.2%, missed | R16 |
| scan enable settling | within the tester's 28 ns (partition pin) and 30 ns (top port) | apec_channel 2.50 ns at slow; apec 4.74 ns at slow, at the partitions' `scan_en` pins | R16 |
| power, typical corner, workload activity | no limit | apec_channel 74.1 mW, apec 329.2 mW with its four partitions | R16 sign-off |

## What is closed and what is open

Closed in R16:

- the top's four-state reset check passes: the receive FIFO's write side is
  now cleared through its flip-flops' reset pins by `u_write_clear_sync`,
  whose request needs both the write reset's input and the core's hold, so
  the clear needs no adc_clk edge and no known `scan_en` (the plan, section
  Resets). The core still sees an adc reset at one defined core_clk edge,
  and nothing is cleared while the core may still read it;
- one run from an empty build tree at one commit signs off both levels;
- the routed ECO gives each SRAM output over its capacitance limit one
  buffer (R15 strung 64 on one pin);
- the step bound, the FIFO's overrun, the adc reset at one core_clk edge,
  both launch register sets and the untimed `scan_en`, as in R14.

Open after R16:

- the route stage floor: the routed databases before the routed ECO read
  -0.140 ns (apec_channel) and -0.298 ns (apec) against 0 ns, because
  detailed routing repairs nothing and the extraction reads slower than the
  global-route estimate. The ECO then meets its own floor of 0 ns;
- the top's correlation: 10 of 200 endpoints differ by more than 0.286 ns
  between the global-route estimate and the extraction, the largest by
  -0.410 ns at the sample clock gate's enable, and nine history SRAM write
  data registers by +0.29 to +0.33 ns. Two errors of opposite sign meet
  there: the tree's non-default-rule nets extract at about 0.72 of their
  estimate, and nets within 20 um of the history SRAM stack extract about
  14% above it in R16, and 13 to 19% on trial layouts without the rule (run
  record Top correlation after release run R16). Routing every net
  afresh in the routed ECO leaves the miss as it is (trial Z1). With the
  tree on the default rule, an estimate term for the stack and setup
  repaired 0.15 ns past zero at global route, a trial top closes its routed
  ECO in two rounds (+0.159 ns) and misses the correlation at one endpoint,
  the sample gate's enable, by 1 ps (trial Z8: -0.287 ns, +0.6%). No run
  from an empty build tree has signed that layout off, so none of the three
  changes is in the flow. R14's top met the target, and the partition meets
  it;
- `scan_en` is untimed in both modes, which hold it by case analysis.
  `scripts/scan_enable` measures its settling on the final layout, and the
  integration guide gives the tester's window;
- the mutant that removes the reset of the write clear synchroniser's
  second stage survives: it delays the clear to the first adc_clk edge,
  which no port shows while adc_clk runs through a reset (the plan, section
  Verification);
- the spine's clock gates hang on the tree that the builder makes for the
  SRAMs and partitions, so a path between a gated and an ungated register
  loses about 0.3 ns to the derate. This is not a miss (trial K1 moved them
  and lost setup at the top).

The route stage floor and the top's correlation stand in `signoff/pending`
with their figures. Every routed ECO is the flow's own stage, and R16 needs
no other ECO or metal-change script. The patches of the correlation trials
Z1 to Z8 and the script that sums their nets by place lie in `runs/trials`,
outside the flow, the build and CI. They apply to commit 2566a6e, where
`git apply` takes `tree_default_rule.patch` first for the keep-out and the
stack term, and `stack_term.patch` before `route_margin.patch`.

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
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the partition through global placement with its checks, the top's synthesis with its launch register check (`scripts/launch_registers`), early sign-off of both levels, unit tests, the top-level bench with one filter lane (`tests/one_lane`) and the solver latency (`scripts/solver_latency`) |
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
