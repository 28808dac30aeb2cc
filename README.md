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

![apec_channel placed](runs/apec_channel_place.png)

The placed partition (run P5 of the runs table, commit 3e701e2): three tap
SRAMs on the west edge, pins on the east edge that faces the spine. The picture
is written by `flow/layout_image.py` and reduced to 480 pixels.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 7.142 ns | placed setup WNS -0.027 ns (apec_channel), +0.025 ns (apec); not yet signed off | P5, T4, 3e701e2 |
| placed setup slack before RTL freeze | better than -0.357 ns | met at both levels | P5, T4, 3e701e2 |
| sample period | 80 cycles | 80 (mean 80.008) | bench `workload`, 3e701e2 |
| update period | 640 cycles | 640 (mean 640.068) | bench `workload`, 3e701e2 |
| residual latency | under 80 cycles | 16 | bench `workload`, 3e701e2 |
| solver result at the partitions | within 200 cycles | about 135, RTL assertion at 198 passes in every run | bench, 3e701e2 |
| step size bound | stable up to mu = 1 | every code up to 32 stable | `model/stability.py`, 28833c0 |
| partition size | about 18,000 instances | 50,950 placed (46,464 without buffers) | P5, 3e701e2 |
| top's own size | about 14,000 instances | 26,538 placed (22,582 without buffers) | T4, 3e701e2 |
| partition shape | 1.4:1, 56% | 1,501.44 x 1,073.52 um core, 56.0% placed | P5, 3e701e2 |
| plain channel between partitions | at most 30 um | 22.68 um | T4, 3e701e2 |
| spine channels | at least 100 um | 111.84 um, global route not yet run | T4, 3e701e2 |
| mutants | 26 of 30, 14 of 20 | apec 29/30, 18/20; apec_channel 28/30, 18/20 | 9d05952 |
| line and branch coverage | 90% | 99.25%, 98.41% | 9d05952 |
| hold buffers | under 8% of cell area | not yet measured on a repaired design | |
| static IR drop | 1.5% per level | not yet run | |
| correlation | 4% of the period, 10% of wire capacitance | not yet run | |
| DRC, LVS | clean | not yet run | |

## Status

Closed: the specification (doc/plan.rst), interface (doc/interface.rst) and
review table (doc/design_review.rst); the bit-exact reference model with its
stability and convergence analyses; the RTL at full size; the self-checking
testbench with its twelve runs; the constraints by mode for both levels; the
flow library through placement; both levels placed on their designed
floorplans with setup slack better than the freeze floor.

Open: the clock tree, routing, GDS and hand-off views; the full sign-off run at
either level; the project's own sign-off scripts on a routed design. Every
known miss stands in `signoff/pending`. The design is not signed off.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), `yosys` with `read_slang`, `openroad`, `verilator`,
`iverilog`, `klayout`, and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, bench and mutants at both levels, the partition through global placement with its checks, early sign-off of both levels, unit tests |
| `make BLOCK=apec_channel place` | synthesis, floorplan, power grid and placement of the partition into `build/apec_channel/` |
| `make BLOCK=apec place` | the same for the top, with the partition's abstract |
| `make check-scan BLOCK=...`, `make check-reset BLOCK=...` | scan flush and four-state reset checks of a placed level |
| `signoff run signoff/apec.toml` | the full sign-off of the top (`signoff/apec_channel.toml` for the partition) |

The constraints source the sign-off tool's port-budget helper from its
installed folder (`/opt/signoff/sdc.tcl`), as the tool's own guide gives it.

Runs are recorded in `runs/runs.rst`, with a short record of each run that
decided something.
