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

The placed partition of run P5 (commit 3e701e2): three tap SRAMs on the west
edge with their pins facing south into their own bands, and the signal pins on
the east edge, which faces the spine. The picture is written by
`flow/layout_image.py` and reduced to 480 pixels.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 7.142 ns, no negative slack at sign-off | apec_channel routed: setup -1.094 ns, recovery -0.880 ns, hold met; apec not routed | P7 sign-off, 5af0753 |
| placed setup slack before RTL freeze | better than -0.357 ns | -0.027 ns (apec_channel), +0.025 ns (apec) without slice fences; -0.418 ns (apec_channel) with them | P5, T4 (3e701e2); P7 (5af0753) |
| sample period | 80 cycles | 80 (mean 80.008) | bench `workload`, 5af0753 |
| update period | 640 cycles | 640 (mean 640.068) | bench `workload`, 5af0753 |
| residual latency | under 80 cycles | 17 | bench `workload`, 2d10c68 |
| solver result at the partitions | within 200 cycles | about 135, RTL assertion at 198 passes in every run | bench, 5af0753 |
| step size bound | stable up to mu = 1 | every code up to 32 stable | `model/stability.py`, 28833c0 |
| partition size | about 18,000 instances | 54,879 placed (47,282 without buffers) | P7, 5af0753 |
| top's own size | about 14,000 instances | 26,538 placed (22,582 without buffers) | T4, 3e701e2 |
| partition shape | 1.4:1, 56% | 1,501.44 x 1,073.52 um core; 58.9% placed, open | P7, 5af0753 |
| plain channel between partitions | at most 30 um | 22.68 um | T4, 3e701e2 |
| spine channels | at least 100 um, confirmed by a top-level global route | 111.84 um, no overflow, at most 139 of 233 tracks used | T5, a95d8b7 |
| mutants | 26 of 30, 14 of 20 | apec 29/30, 18/20; apec_channel 28/30, 18/20 | 9d05952 |
| line and branch coverage | 90% | 99.25%, 98.41% (apec) | 9d05952 |
| hold buffers | under 8% of cell area | 1.65% after the partition's clock tree | P7, 5af0753 |
| static IR drop | 1.5% per level | apec_channel passes (0.15% on the first routed run); apec not run | P7 and B1 sign-off |
| DRC, LVS | clean | apec_channel: kit DRC and LVS clean; apec not run | P7 sign-off, 5af0753 |
| correlation | 4% of the period, 10% of wire capacitance | 96 of 200 endpoints over, +34.5% capacitance (apec_channel, first routed run) | B1, 4786802 |

## Status

Done: the specification (doc/plan.rst), interface (doc/interface.rst) and
review table (doc/design_review.rst); the bit-exact reference model with its
stability and convergence analyses; the RTL at full size; the self-checking
testbench with twelve runs, passing at both levels with mutants and coverage in
CI; the constraints by mode for both levels; the flow library from synthesis to
GDS and hand-off views; both levels placed on their designed floorplans; the
partition routed to a DRC- and LVS-clean GDS; the top taken through global
route, which confirms the spine channels.

Open, each with its figure in `signoff/pending` and the runs table:

- the partition's setup slack after routing (-1.094 ns at sign-off), which the
  slice fences improved from -5.7 ns but did not close, and its recovery and
  electrical misses (`runs/partition_signoff.rst`; every other check of its
  whole sign-off passes, DRC and LVS included);
- the partition's utilization (58.9% placed against 56%) since the fences;
- the top's detailed route, GDS and sign-off, and flat timing on routed views;
- the project's current-density and correlation checks, which fail on the
  routed partition.

The design is not signed off.

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every level), `yosys` with `read_slang`, `openroad`, `verilator`,
`iverilog`, `klayout`, and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants at both levels, the partition through global placement with its checks, early sign-off of both levels, unit tests |
| `make BLOCK=apec_channel place` | synthesis, floorplan, power grid and placement of the partition into `build/apec_channel/` |
| `make BLOCK=apec_channel route finish gds views` | clock tree, routing, GDS and hand-off views of the partition |
| `make BLOCK=apec place` | the top, placed on the partition's abstract |
| `make signoff` | both levels to GDS, then the sign-off command and every project check |
| `make check-scan BLOCK=...`, `make check-reset BLOCK=...` | scan flush and four-state reset checks of a placed level |

The constraints source the sign-off tool's port-budget helper from its
installed folder (`/opt/signoff/sdc.tcl`), as the tool's own guide gives it.

Runs are recorded in `runs/runs.rst`, with a short record of each run that
decided something.
