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

The routed partition and top of release run R8. In the partition each tap
slice lies below its own tap SRAM on the west side, the error history and
combine logic on the east side, and the signal pins on the east edge, which
faces the spine. The top places the four partitions on either side of the
spine, whose three history SRAMs sit in the middle of its column. Cells are
coloured by unit. The pictures are written by `flow/layout_image.py` with
`make gds`.

## Release 1.0

Release 1.0 is release run R8, `make THREADS=8 signoff` in an empty build tree
at commit 37dcee1, whose checkout did not move (run record Release builds).
The sign-off command passes both levels:

    SIGNOFF PASS apec_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS apec: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars (`signoff run signoff/NAME.toml --release` on R8's build)
pass both levels too. Two of the project's own checks still fail, the stage
floors at global route and the correlation of the global-route estimate with
extraction (see What is closed and what is open).

## After release 1.0: run R10

The flow after release 1.0 estimates global routes by net length and repairs
setup at global route (run record Closure, third round). Release run R10,
`make THREADS=8 signoff` in an empty build tree at commit c193695 with its
checkout unmoved, rebuilt both levels with it. It is not a release, because
the sign-off command's slack check fails at both levels: the partition misses
recovery by 0.539 ns and setup by 0.060 ns, the top misses hold by 0.013 ns
at a history SRAM's write enable. Release 1.0 is built by commit 37dcee1.

| figure | R8 (release 1.0) | R10 |
|---|---|---|
| global route, partition and top (floor -0.25 ns) | -0.569, -0.426 ns | -0.090, +0.005 ns |
| routed before the ECO, partition and top | -0.307, -0.831 ns | -0.299, -0.260 ns |
| correlation, partition | 89 of 200 beyond 0.286 ns, +19.2% | 9 of 200 (largest +0.338 ns), +5.1% |
| correlation, top | 30 of 200 beyond, +1.9% | 0 of 200 (largest -0.195 ns), +1.8%, met |
| final setup, partition and top (flow's extraction) | +0.021, +0.105 ns | -0.555, +0.095 ns |

The partition's recovery miss is on the reset paths from `core_rst_n`. The
global-route stage's antenna repair put six diodes on the reset tree's root
net, which then had 12 loads against the limit of 8, and the routed ECO's
fanout repair split it with two buffers that it could not time. Sign-off
counts diodes as capacitance and not as fanout, so the ECO now leaves such a
net alone (commit 74b852d). Run again on R10's routed partition, the ECO then
ended at -0.046 ns on one data path, with the reset paths at +0.22 ns (trial
F4, no sign-off). That change has had no release run.

## Targets

Figures come from release run R8 unless the row says otherwise. The runs
table (run record Runs) gives each stage.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 7.142 ns, no negative slack at sign-off | apec_channel: setup +0.021 ns, hold +0.049 ns; apec: setup +0.105 ns, hold +0.055 ns; recovery and removal met | R8 sign-off |
| flat timing across both levels | no negative slack | met in both modes: setup +0.021 ns at slow (inside the partition), hold +0.049 ns at fast and +0.179 ns at slow | R8 |
| placed setup slack | better than -0.357 ns | apec_channel -0.050 ns (TNS -0.14 ns), apec +0.062 ns | R8 |
| stage floors | placement -0.357, tree -0.30, global route -0.25, route 0 ns | apec_channel -0.050, +0.090, -0.569 (missed), +0.021 ns; apec +0.062, +0.031, -0.426 (missed), +0.105 ns | R8 |
| sample period | 80 cycles | 80 | bench `workload`, R8 sign-off |
| update period | 640 cycles | 640 | bench `workload`, R8 sign-off |
| residual latency | under 80 cycles | 17 | bench `workload`, R8 sign-off |
| solver result at the partitions | within 200 cycles | at most 143 (`scripts/solver_latency`); the RTL assertion at 198 passes in every run | R8 |
| step size bound | stable up to mu = 1 | every code up to 32 stable | `model/stability.py`, 28833c0 |
| partition size | about 18,000 instances | 49,524 synthesised, 55,859 placed and routed | R8 |
| top's own size | about 14,000 instances | 24,210 synthesised, 30,040 placed and routed | R8 |
| partition outline | at most 1,751,000 um2 (outline at RTL freeze) | 1,559.52 x 1,122.66 um, 1,750,811 um2, 60.4% utilization | R8 sign-off |
| top outline | at most 8,658,000 um2 | 3,779.52 x 2,290.68 um, 8,657,671 um2 | R8 sign-off |
| plain channel between partitions | at most 30 um | 22.68 um | R8 |
| spine channels | at least 100 um, confirmed by a top-level global route | 111.84 um, no overflow | R8 |
| mutants | 26 of 30, 14 of 20 | apec_channel 30/30, 19/20; apec 28/30, 18/20; every survivor explained (the plan, section Verification) | R8 sign-off |
| line and branch coverage | 90% | apec_channel 99.49%, 99.12%; apec 99.31%, 98.41% | R8 sign-off |
| hold buffers | under 8% of cell area | apec_channel 1.51%, apec 1.52% | R8 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no place under 5 um (76 straps) | R8 |
| clock skew at port registers | within the sign-off window | met at both levels (0.250 and 0.383 ns) | R8 sign-off |
| clock slew | 150 ps at the typical corner | met: 93.5 ps (apec_channel), 87.5 ps (apec) | R8 sign-off |
| static IR drop | 1.5% per level | apec_channel 0.14%, apec 0.22% | R8 sign-off |
| DRC, LVS | clean | the kit's DRC and LVS clean at both levels | R8 sign-off |
| electrical limits | Liberty's slew, capacitance and fanout | met at both levels | R8 sign-off |
| grid current density | within the kit's DC limits | worst Metal1 rail at 0.318 (apec_channel) and 0.436 (apec) of its limit, testbench activity | R8 |
| correlation | 4% of the period, 10% of wire capacitance | global route against extraction on the same netlist: apec 30 of 200 endpoints over, +1.9% (with the script of c9ce7f0); apec_channel 89 of 200 over, +19.2%; R10 in the section above and in `runs/correlation_*.txt` | R8 |
| power, typical corner, workload activity | no limit | apec_channel 74.1 mW, apec 327.9 mW | R8 sign-off |

## What is closed and what is open

Closed in R8:

- setup at the top's sign-off, +0.105 ns where R7 missed by 0.064 ns. The
  solver now registers the sum of its multiply-add ahead of saturation and the
  register write, which costs 8 cycles of the solver's 200-cycle bound (at
  most 143 used);
- flat timing across both levels. Each partition's clock pin is now driven
  by a buffer beside it, so the pins see 0.03 ns of slew at fast instead of up
  to 0.61 ns, which the partitions' timing models cannot carry, and the four
  pins lie within 0.028 ns of each other (0.216 ns in R7);
- the top's route floor of 0 ns, met at +0.105 ns.

Closed earlier: the partition's sign-off (R7, the same layout since R6), the
top's electrical limits and reset route into the partitions (R7), the step
code's two-cycle paths under the `step_settled` assertion, the flow's timer
against sign-off's, the clock slew at the top's registers and the history
SRAM output loads (R6).

Open in R8:

- the global-route stage floor of -0.25 ns at both levels (-0.569 and
  -0.426 ns), because that stage repairs no setup. On R8's global routes
  setup repair took a minute or less and reached -0.02 and 0.00 ns (run T19),
  but it changes both layouts and is not in the flow until a release run
  has checked it;
- correlation of the global-route estimate with extraction. The partition has
  89 of 200 endpoints beyond 0.286 ns and +19.2% of wire capacitance, because
  guides on short nets run long. Four estimate trials came to 1 of 200 and
  +5.2% at best, and none went into the flow (run record Closure, second
  round). The top has 30 of 200 beyond, at +1.9%: its path nets carry 25% more
  capacitance per um of Metal3 than the estimate's layer values, which
  makes the history SRAM write data paths read optimistic;
- the spine's clock gates hang on the tree that the builder makes for the
  SRAMs and partitions, which shares only the clock port with the register
  tree, so a path between a gated and an ungated register loses about
  0.3 ns to the derate. This is not a miss, and it was not changed.

The first two stand in `signoff/pending` with their figures.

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
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the partition through global placement with its checks, early sign-off of both levels, unit tests and the solver latency (`scripts/solver_latency`) |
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
