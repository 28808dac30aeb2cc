Runs
====

Each row is one run of the flow at the commit given, on this machine with four
threads. Slack is at the slow corner (1.08 V, 125 C) for setup and at the fast
corner (1.32 V, -40 C) for hold, with 5% derates and the clock uncertainty of
the constraints. Before the clock tree, hold is read with ideal clocks and no
hold repair, so it only shows the SRAM data-input hold that repair will have
to cover. Area is the standard-cell area of the placed design without macros.
A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - block
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - P1
     - 2be2ab0
     - apec_channel
     - placement
     - -1.111
     - -279.3
     - -0.291
     - \-
     - \-
     - 664,290
   * - P2
     - d997b5b
     - apec_channel
     - placement
     - -0.296
     - -5.39
     - -0.289
     - \-
     - \-
     - not recorded
   * - T1
     - db7dc77
     - apec
     - placement
     - -0.996
     - -18.2
     - -0.213
     - \-
     - \-
     - not recorded
   * - P3, T2
     - 56c9b4e
     - both
     - placement
     - -0.320 (channel), -0.303 (apec)
     - -6.36, -4.10
     - not recorded
     - \-
     - \-
     - not recorded
   * - P4, T3
     - b075e61
     - both
     - placement
     - -0.293, -0.117
     - -2.19, -0.15
     - not recorded
     - \-
     - \-
     - not recorded
   * - P5, T4
     - 3e701e2
     - both
     - placement
     - -0.027, +0.025
     - -0.034, 0
     - -0.289, -0.220
     - \-
     - \-
     - 750,222 (channel), 428,053 (apec)
   * - B1
     - 4ddd00f (placement of P2, back-end stages under development)
     - apec_channel
     - routed and extracted
     - -0.347 after the tree, -4.825 at global route, -5.180 extracted
     - -8.11, -727.9, not recorded
     - -0.029 after the tree, -0.141 at global route, -0.212 extracted
     - 0
     - not recorded
     - 816,669 after the tree
   * - T5
     - a95d8b7
     - apec
     - global route
     - -0.229 after the tree, -0.974 at the first global route
     - -0.95, -96.0
     - -0.023 after the tree, -0.725 at the first global route
     - 0
     - \-
     - not recorded
   * - P6
     - f42c6a3
     - apec_channel
     - global route
     - -0.418 placed, -0.607 after the tree, -1.113 at global route
     - -18.5, -27.4, -362.5
     - -0.295 placed, -0.080 after the tree, -0.141 at global route
     - 0
     - \-
     - not recorded
   * - P7
     - 5af0753
     - apec_channel
     - routed, GDS and views, sign-off run
     - -0.418 placed, -0.720 after the tree, -1.296 at global route, -1.274 routed
     - -18.5, -64.4, -613.9, -293.2
     - -0.295 placed, -0.085 after the tree, -0.042 at global route, +0.007 routed
     - 0
     - 0 after detailed route, 0 antenna
     - 797,895 placed, 878,841 routed
   * - P8
     - 7dcfece with the slew target in every stage
     - apec_channel
     - placement
     - -1.217 placed
     - -50.8
     - -0.292 placed
     - \-
     - \-
     - 846,205 placed
   * - G1 to G5
     - 7dcfece, placement variants of P8 (``slew_target.rst``)
     - apec_channel
     - placement
     - -1.077, -0.642, -0.553, -0.371, -0.493 placed
     - -67.7, -17.5, not recorded, -13.7, -5.03
     - about -0.29 placed
     - \-
     - \-
     - not recorded
   * - P9
     - 738b3b0
     - apec_channel
     - routed and extracted
     - -0.371 placed, -0.414 after the tree, -1.047 at global route, -1.278 routed
     - -13.7, not recorded, -339.4, -263.1
     - -0.294 placed, -0.171 after the tree, -0.022 at global route, -0.010 routed
     - 0
     - 0 after detailed route
     - 802,128 placed, 909,581 routed
   * - P9E
     - 0882c7b (ECO stage on P9's routed database)
     - apec_channel
     - routed again after the timing ECO
     - -0.603 after the repair, -0.722 routed
     - -14.9, -47.9
     - +0.050 routed
     - \-
     - 0 after the ECO's route
     - not recorded
   * - P10
     - e6e70f5
     - apec_channel
     - global placement (diverged)
     - -32.3 after global placement
     - \-
     - \-
     - \-
     - \-
     - not legal (DPL-0036)
   * - G6, G7
     - 0882c7b, placement variants of P10 (``placement_convergence.rst``)
     - apec_channel
     - placement
     - -0.294, -0.186 placed
     - -3.17, -4.36
     - about -0.29 placed
     - \-
     - \-
     - not recorded
   * - P11, P12
     - 0882c7b, 3e96af7 with fences of 1.6 and 1.35 times
     - apec_channel
     - global placement (not converged)
     - -124.7 after global placement
     - \-
     - \-
     - \-
     - \-
     - \-
   * - T6
     - 7dcfece, on the partition of P7
     - apec
     - routed (first pass), global route (second pass, 4 overflowed edges)
     - +0.108 placed, +0.004 after the tree, -3.792 at global route
     - 0, 0, -122.9
     - -0.211 placed, -0.020 after the tree, -4.822 at global route
     - 0, then 4
     - 0 after detailed route (first pass)
     - not recorded
   * - P13
     - 8875819 (RTL of 2d10c68), continuing from G6
     - apec_channel
     - routed, GDS and views, whole sign-off run (SIGNOFF OPEN)
     - -0.294 placed, -0.376 after the tree, -1.178 at global route, -0.435 routed, -0.176 at sign-off
     - -3.17, -3.62, -162.3, -7.28, -1.26
     - -0.294 placed, -0.071 after the tree, +0.015 at global route, +0.008 routed, +0.032 at sign-off
     - 0
     - 0 after detailed route, kit DRC and LVS clean
     - 788,571 placed, 886,387 routed
   * - T7
     - 594a5ab to 7546ff1, on the abstract and views of P9
     - apec
     - routed after the timing ECO, GDS and views, sign-off run stopped during DRC
     - -0.009 placed, -0.384 after the tree, -1.511 routed, -0.915 after the ECO
     - -0.009, -2.25, -56.1, -24.9
     - -0.219 placed, -0.030 after the tree, -1.521 routed, -0.004 after the ECO
     - 0
     - 0 after the ECO's route
     - 424,145 placed, 512,566 routed
   * - T8
     - 8875819, on the abstract and views of P13
     - apec
     - routed after the timing ECO, GDS and views, whole sign-off run
     - -0.009 placed, -0.243 after the tree, -9.711 at global route, -4.187 routed, -3.456 after the ECO
     - -0.009, -0.77, -1,257.9, -297.6, -217.7
     - -0.219 placed, +0.002 after the tree, -4.427 at global route, -1.312 routed, -0.501 after the ECO
     - 0
     - 0 after the ECO's route
     - 424,145 placed, 528,751 routed
   * - P14, P15
     - 5b2d4ec (P15's tree stage), from P13's placement
     - apec_channel
     - global route (P14 stopped in detailed route, P15 not routed)
     - -0.150 and -0.142 after the tree, -0.968 and -0.938 at global route
     - -0.88 and -0.32, -154.4 and -130.5
     - -0.059 and -0.060 after the tree, +0.016 and -0.035 at global route
     - 0
     - \-
     - 878,578 and 878,162 after the tree
   * - T9
     - 5b2d4ec, on T8's placement and the partition of P13
     - apec
     - routed after the timing ECO, GDS
     - -0.440 after the tree, -0.959 at global route, -1.019 routed, -0.481 after the ECO
     - -2.20, -97.8, -63.1, -10.0
     - +0.002 after the tree, -0.334 at global route, -0.139 routed, +0.010 after the ECO
     - 0
     - 0 after the ECO's route
     - 511,372 routed
   * - T10
     - 5b2d4ec with the first SRAM clock step, as T9
     - apec
     - routed after the timing ECO, GDS
     - -0.570 after the tree, -0.997 at global route, -0.995 routed, -0.281 after the ECO
     - -1.96, -88.1, -20.1, -4.10
     - -0.015 after the tree, -0.328 at global route, -0.281 routed, -0.004 after the ECO
     - 0
     - 0 after the ECO's route
     - 509,050 routed
   * - P16
     - 43d3fc3 with the partition's ECO on, on R2's routed partition
     - apec_channel
     - routed again after the timing ECO
     - -0.272 routed, +0.002 after the repair, -0.397 routed again
     - -3.29, 0, -2.53
     - -0.016 routed, +0.048 routed again
     - \-
     - 0 after the ECO's route
     - not recorded
   * - T11
     - 43d3fc3, on T8's placement and the partition of P13
     - apec
     - global route (stopped in detailed route, since R2 routes the same flow)
     - -0.464 after the tree, -0.943 at global route
     - -2.25, -74.5
     - -0.075 after the tree, -0.411 at global route
     - 0
     - \-
     - not recorded
   * - R1
     - 28a5be5, ``make THREADS=8 signoff`` (placement at 22a627f, same inputs)
     - both
     - GDS and views, whole sign-off runs and project checks (SIGNOFF FAIL on ``record``)
     - partition -0.142 after the tree, -0.938 at global route, -0.283 routed, -0.031 at sign-off; top -0.587, -1.129, -0.946 routed, -0.282 after the ECO, -0.224 at sign-off
     - partition -0.32, -130.5, -3.82; top -1.64, -127.7, -50.0, -28.6
     - partition +0.018 at sign-off; top +0.067 at sign-off
     - 0
     - 0, kit DRC and LVS clean at both levels
     - 888,340 (partition), 507,400 (top) routed
   * - R2
     - 43d3fc3, ``make THREADS=8 signoff`` (partition placement of R1)
     - both
     - GDS and views, whole sign-off runs and project checks; recorded sign-off runs SIGNOFF OPEN
     - partition -0.142 after the tree, -0.938 at global route, -0.272 routed, -0.024 at sign-off; top -1.047, -1.550, -1.514 routed, -0.268 after the ECO, -0.021 at sign-off
     - partition -0.32, -136.6, -3.29; top -3.80, -120.4, -64.3, -23.7
     - partition +0.008 at sign-off; top +0.044 at sign-off
     - 0
     - 0, kit DRC and LVS clean at both levels
     - 888,379 (partition), 506,796 (top) routed
   * - S1
     - 43d3fc3, R2's routed partition timed again at slow in sessions of one corner
     - apec_channel
     - routed (timing only)
     - -0.024 with the platform's Liberty, -0.272 with the kit's, on the flow's extraction
     - -0.03, -3.29
     - \-
     - \-
     - \-
     - \-
   * - R3
     - 19d33f9, ``make THREADS=8 signoff``
     - both
     - GDS at both levels; stopped in the partition's sign-off run by a machine restart, so no sign-off figure
     - partition -0.443 placed, +0.075 after the tree, -0.967 at global route, -0.276 routed, -0.125 after one ECO round on a scratch copy; top -0.431 after the tree, -0.954 at global route, -0.739 routed, -0.636 after the ECO
     - not recorded
     - partition +0.027 routed
     - 0
     - 0
     - not recorded
   * - R4
     - a03a21c, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
     - both
     - partition to GDS and views; top stopped in detailed route to give its threads to R6
     - partition -0.070 placed, -0.043 after the tree, -0.662 at global route, -0.428 routed, -0.120 after ECO round 1, -0.098 after round 2; top +0.062 placed, -0.123 after the tree, -0.458 at global route
     - partition -0.29, -0.08, -77.8, -4.63, -0.49, -0.26; top 0, -0.59, -23.3
     - partition +0.050 final; top -0.092 at global route (no hold repair there)
     - 0 at both levels
     - 0 after the partition's ECO
     - 867,367 (partition, final), 423,728 (top, placed)
   * - C1
     - a03a21c with three slice clock branches, on R4's placement
     - apec_channel
     - global route
     - -0.162 after the tree, -0.691 at global route
     - -0.62, -100.6
     - -0.047 after the tree, +0.040 at global route
     - 0
     - \-
     - not recorded
   * - C2
     - a03a21c with four clock branches, on R4's placement
     - apec_channel
     - global route
     - -0.056 after the tree, -0.527 at global route (-0.53 with the multicycle paths of 69a2a8f)
     - -0.58, -94.4 (-86.2)
     - -0.069 after the tree, +0.048 at global route
     - 0
     - \-
     - 864,954 after the tree
   * - E1
     - 69a2a8f with the clock upsizing of 4a55c55, a third ECO round on R4's final partition
     - apec_channel
     - routed and extracted
     - -0.098 before, -0.050 after
     - -0.14 before, -0.06 after
     - +0.041
     - \-
     - 0
     - not recorded
   * - R5
     - 69a2a8f, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``
     - both
     - both levels to GDS and views; stopped in the partition's sign-off run (after timing, routing and power, before DRC) to give its threads to R6
     - partition -0.050 placed, +0.090 after the tree, -0.569 at global route, -0.307 routed, -0.076 after ECO round 1, -0.041 final and at sign-off; top +0.062 placed, -0.500 after the tree, -0.778 at global route, -0.856 routed, -0.750 after ECO round 1, -2.016 final
     - partition -0.14, 0, -106.7, -8.33, -0.45, -0.18; top 0, -1.49, -26.7, -42.1, -23.2, -219.0
     - partition +0.050 final; top +0.046 final
     - 0 at both levels
     - 0 after each ECO round
     - not recorded
   * - R6
     - c52c05f, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, started at 4a55c55 (see ``release_runs.rst``)
     - both
     - GDS, views, recorded sign-off runs at both levels and every project check; apec_channel SIGNOFF PASS
     - partition -0.050 placed, +0.090 after the tree, -0.569 at global route, -0.307 routed, +0.010 after ECO round 1, +0.021 final and at sign-off; top +0.062 placed, -0.141 after the tree, -0.428 at global route, -0.861 routed, -0.125 after ECO round 1, -0.014 final and at sign-off
     - partition -0.14, 0, -106.7, -8.33, 0, 0; top 0, -0.44, -27.4, -43.8, -0.24, -0.014
     - partition +0.049 at sign-off; top +0.054 final
     - 0 at both levels
     - 0 after each ECO round; the kit's DRC and LVS clean at both levels
     - 870,899 (partition), 495,939 (top) routed
   * - E2
     - c52c05f, a third ECO round on R6's final top in a scratch copy of its build
     - apec
     - GDS and views (not signed off)
     - -0.014 before, -0.040 after
     - -0.014 before, -0.056 after
     - +0.054
     - \-
     - 0
     - not recorded
   * - T12
     - 2475b0b, the top on R6's partition in a scratch build tree
     - apec
     - GDS and views (not signed off)
     - +0.004 placed, -0.233 after the tree, -0.446 at global route, -0.566 routed, -0.178 after ECO round 1, -0.056 final
     - 0, -0.56, -41.4, -20.3, -16.1, -0.78
     - +0.052 final
     - 0
     - 0 after each ECO round
     - 496,300 routed
   * - T13
     - 8b8484f, T12's routed top, the ECO again
     - apec
     - GDS and views (not signed off)
     - -0.566 routed, -0.191 after ECO round 1, -0.064 final
     - -20.3, -13.3, -0.69
     - +0.052 final
     - 0
     - 0 after each ECO round
     - 497,561 routed
   * - T14
     - 8b8484f with a placement estimate ahead of the SPEF in the ECO, on T13's first round
     - apec
     - stopped in ECO round 2 (EST-0104)
     - -0.191 before
     - -13.3 before
     - \-
     - \-
     - \-
     - not recorded
   * - T15
     - 8b8484f with the solver's register file branches delayed in the ECO (not kept), T12's routed top
     - apec
     - GDS and views (not signed off)
     - -0.566 routed, -0.138 after ECO round 1, -0.091 final
     - -20.3, -0.26, -0.13
     - +0.046 final
     - 0
     - 0 after each ECO round
     - 497,519 routed
   * - R7
     - 344f07a, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, started at 2475b0b (see ``release_runs.rst``)
     - both
     - GDS, views, recorded sign-off runs at both levels and every project check; apec_channel SIGNOFF PASS
     - partition as R6 (the same layout), +0.021 final and at sign-off; top +0.004 placed, -0.233 after the tree, -0.446 at global route, -0.566 routed, -0.191 after ECO round 1, -0.064 final and at sign-off
     - partition as R6; top 0, -0.56, -41.4, -20.3, -13.3, -0.69
     - partition +0.049 at sign-off; top +0.052 at sign-off
     - 0 at both levels
     - 0 after each ECO round; the kit's DRC and LVS clean at both levels
     - 870,899 (partition), 497,561 (top) routed
   * - T16
     - a1a99d9 with the RTL of 8071bd8, the top on R7's partition in a scratch build tree
     - apec
     - GDS and views, sign-off's slack, clocks and electrical checks
     - +0.062 placed, -0.095 after the tree, -0.419 at global route, -0.753 routed, +0.102 after ECO round 1, +0.171 final and at sign-off
     - 0, -0.11, -17.5, -29.3, 0, 0
     - +0.049 final and at sign-off
     - 0
     - 0 after each ECO round
     - 499,060 routed
   * - T17
     - a1a99d9 with the RTL of 8071bd8 and the partition clock feed without its placement hold, on R7's partition
     - apec
     - stopped in detailed routing
     - +0.062 placed, +0.056 after the tree
     - 0, 0
     - +0.036 after the tree
     - \-
     - \-
     - not recorded
   * - T18
     - a1a99d9 with the RTL of 8071bd8, its finish report and the tree step of b80f5ba (an earlier comment), on R7's partition
     - apec
     - GDS and views, sign-off's slack, clocks and electrical checks, flat timing
     - +0.062 placed, +0.031 after the tree, -0.426 at global route, -0.831 routed, +0.107 after ECO round 1, +0.105 final and at sign-off
     - 0, 0, -14.2, -27.5, 0, 0
     - +0.055 final and at sign-off
     - 0
     - 0 after each ECO round
     - 498,880 routed
   * - R8
     - 37dcee1, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` (see ``release_runs.rst``)
     - both
     - GDS, views, recorded sign-off runs at both levels and every project check; SIGNOFF PASS at both levels
     - partition as R7 (the same layout); top +0.062 placed, +0.031 after the tree, -0.426 at global route, -0.831 routed, +0.107 after ECO round 1, +0.105 final and at sign-off
     - partition as R7; top 0, 0, -14.2, -27.5, 0, 0
     - partition +0.049 at sign-off; top +0.055 at sign-off
     - 0 at both levels
     - 0 after each ECO round; the kit's DRC and LVS clean at both levels
     - 870,899 (partition), 498,880 (top) routed
   * - T19
     - c9ce7f0, setup repair on R8's ``5_1_grt.odb`` of each level in a scratch session (see ``closure_round_two.rst``)
     - both
     - global route, repaired but not legalized or routed again
     - partition -0.57 before, -0.02 after; top -0.43 before, 0.00 after
     - partition -106.7, -0.03; top -14.2, 0
     - \-
     - \-
     - \-
     - not recorded
   * - N1 to N5
     - 196a5f2's estimate with trial settings, the correlation script on R8's routed levels (see ``closure_round_three.rst``)
     - both
     - global route of the routed netlist, timed against its extraction
     - N5 (the flow's estimate): partition 0 of 200 endpoints beyond 0.286 ns, top 4 of 200
     - \-
     - \-
     - 0
     - \-
     - as R8
   * - U1 to U3
     - 196a5f2's global-route stage (U1 and U2 with a 3-gcell reach) on R8's ``4_cts.odb`` of each level
     - both
     - global route
     - partition -0.484 first, -0.238 final (U1); top -0.640 first, +0.005 final (U2), -0.539 first, -0.051 final (U3)
     - \-
     - partition +0.040 (U1); top -0.062 (U2), -0.069 (U3), left to the routed ECO
     - 0
     - \-
     - not recorded
   * - K1
     - cb4c01d's flow with the spine's clock gates moved onto the register tree, the top from R8's placement on R8's partition
     - apec
     - GDS, sign-off's timing group
     - -0.279 at global route, -0.079 at ECO round 2, -0.042 final and at sign-off
     - \-
     - +0.054 at sign-off
     - \-
     - \-
     - not recorded
   * - R9
     - 196a5f2, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` (see ``release_runs.rst``)
     - apec_channel
     - stopped while the partition's views were written
     - -0.050 placed, +0.090 after the tree, -0.090 at global route, -0.299 routed, -1.463 after ECO round 1, -2.369 final
     - -0.14, 0, -0.10, -2.06, -119.3, -310.6
     - +0.050 final
     - 0
     - 0 after each ECO round
     - not recorded
   * - R10
     - c193695, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` (see ``release_runs.rst``)
     - both
     - GDS, views, sign-off and the project checks
     - partition as R9 to routed (-0.299), -0.144 after ECO round 1, -0.555 final; top +0.062 placed, -0.181 after the tree, +0.005 at global route, -0.260 routed, +0.004 after ECO round 1, +0.095 final
     - partition as R9 to routed, -1.24, -10.6; top 0, -0.23, 0, -3.83, 0, 0
     - partition +0.050 final; top -0.013 final
     - 0 at both levels
     - 0 after each ECO round
     - 872,269 (partition), 498,764 (top) routed
   * - F1, F2
     - c193695's global-route stage with a fanout repair after the antenna repair (F1) or the antenna repair first (F2), on R9's partition tree (see ``closure_round_three.rst``)
     - apec_channel
     - F1 final report; F2 stopped in the global-route stage (EST-0104)
     - F1 -0.444 at global route, -0.332 routed, -0.188 after ECO round 1, -0.180 final
     - F1 -5.06, -5.10, -1.64, -1.53
     - F1 +0.049 final
     - 0
     - 0 after each ECO round
     - not recorded
   * - F3, F4
     - F3 as F1 with setup repair after the fanout repair, on R9's partition tree; F4 the ECO of 74b852d on R10's routed partition (see ``closure_round_three.rst``)
     - apec_channel
     - F3 stopped in detailed routing; F4 final report
     - F3 -0.141 at global route; F4 -0.098 after ECO round 1, -0.046 final
     - F3 -1.22; F4 -0.10, -0.05
     - F4 +0.050 final
     - 0
     - F4 0 after each ECO round
     - not recorded
   * - V1
     - 00f4ff4, on R10's routed partition (see ``closure_round_four.rst``)
     - apec_channel
     - sign-off timing and electrical groups
     - +0.105 in round 1's own view, +0.008 on its extraction and at sign-off
     - 0
     - +0.023
     - 0
     - 0 after the ECO round
     - not recorded
   * - V2
     - 00f4ff4 with the Steiner estimate at the top, on R10's routed top
     - apec
     - ECO round 2, stopped
     - +0.308 in round 1's own view, -0.359 on its extraction
     - not recorded
     - +0.023
     - 0
     - 0 after the ECO round
     - not recorded
   * - V3, V4
     - V3 00f4ff4 and V4 cf18552, on R10's routed top with V1's partition views
     - apec
     - sign-off timing and electrical groups
     - V3 +0.004 after round 1 (electrical missed at sign-off); V4 +0.078 after round 2 and at sign-off
     - 0
     - V3 +0.029; V4 +0.000 (+0.0003 at sign-off)
     - 0
     - 0 after each ECO round
     - not recorded
   * - V5
     - the ECO of commit 1a65458 on R10's routed top with V1's partition views
     - apec
     - sign-off timing and electrical groups
     - +0.042 after round 1, +0.045 after round 2, at sign-off +0.045
     - 0
     - +0.034, +0.038; +0.057 at sign-off
     - 0
     - 0 after each ECO round
     - not recorded
   * - U4
     - d96a6bd's global-route stage on R10's trees after the clock tree
     - both
     - global route
     - partition -0.341 first, -0.027 at the stage's end; top -0.572, -0.018
     - not recorded
     - partition +0.048, top -0.026
     - 0
     - \-
     - not recorded
   * - R11
     - cf18552, ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` (see ``release_runs.rst``), release 1.1
     - both
     - GDS, views, sign-off and the project checks
     - partition as R10 to routed (-0.299), +0.008 after ECO round 1 and at sign-off; top as R10 to routed (-0.260), +0.004 after ECO round 1, +0.078 after round 2 and at sign-off
     - 0 at both levels after the ECO
     - partition +0.023, top +0.0003 at sign-off
     - 0 at both levels
     - 0 after each ECO round; the kit's DRC and LVS clean at both levels
     - 872,387 (partition), 498,779 (top) routed
   * - W1
     - ecff469, the partition to GDS with ten threads, ahead of R12
     - apec_channel
     - GDS
     - -0.050 placed, +0.090 tree, -0.027 global route, -0.140 routed, +0.095 after ECO round 1
     - not recorded
     - +0.035 after the ECO
     - 0
     - 0 after the ECO
     - 872,231 routed
   * - R12
     - d719d09, ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` (see ``release_runs.rst``)
     - both
     - partition GDS, views, sign-off and checks; top to its routed ECO, which stopped with GRT-0232
     - partition as W1, SIGNOFF PASS; top -0.014 tree, -0.140 global route, -0.120 routed
     - not recorded
     - partition +0.035 at sign-off; top -0.160 tree, -0.384 global route, -0.463 routed
     - 0
     - partition 0; top stopped
     - 872,231 (partition) routed
   * - T12
     - d719d09, the top on W1's partition with five threads, beside R12
     - apec
     - routed ECO round 1, stopped with GRT-0232
     - as R12's top
     - not recorded
     - as R12's top
     - 0
     - \-
     - not recorded
   * - T12b
     - T12's routed top, round 1 with the congestion allowed (4ab622a's route)
     - apec
     - ECO detailed routing, stopped at 313 violations after 12 iterations
     - \-
     - \-
     - \-
     - \-
     - 395 to 313, Metal4 and Metal5 shorts with the grid beside the history SRAMs
     - not recorded
   * - T12c
     - ec9bb89's tree on T12's placed top
     - apec
     - global route
     - -0.035 tree, -0.000 global route
     - not recorded
     - +0.011 tree, -0.073 global route
     - 0
     - \-
     - not recorded
   * - R13
     - ec9bb89, ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` on R12's build tree
     - both
     - partition as R12 (byte for byte); top to routed ECO round 3, stopped
     - top -0.035 tree, -0.000 global route, -0.361 routed, -0.133 and +0.117 at the start of ECO rounds 2 and 3
     - not recorded
     - top +0.011 tree, -0.073 global route, -0.193 routed, -0.020 and -0.024 at the start of rounds 2 and 3
     - 0
     - 0 after each ECO round
     - not recorded
   * - R14
     - 228ae66, ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` on R13's build tree (see ``release_runs.rst``)
     - both
     - GDS, views, sign-off and the project checks
     - partition as R12, +0.095 at sign-off; top as R13 to routed (-0.361), -0.133 and +0.115 at the start of ECO rounds 2 and 3, +0.116 in flat timing at sign-off
     - 0 at both levels after the ECO
     - partition +0.035, top +0.001 in flat timing at sign-off
     - 0 at both levels
     - 0 after each ECO round; the partition's sign-off clean; the top's LVS clean when run alone, its DRC unfinished at the time of writing, top not signed off
     - 872,231 (partition), 509,166 (top) routed
   * - X1
     - b1b87f0's RTL, the top on a copy of R14's tree with four threads
     - apec
     - placement with the four-state reset check, crossings, scan flush and early checks (all pass); then to routed ECO round 4, stopped
     - -0.022 placed, +0.013 tree, -0.024 global route, -0.298 routed, -7.586 to -8.970 at the start of ECO rounds 2 to 4
     - not recorded
     - -0.050 routed
     - 0
     - not recorded
     - not recorded
   * - R15
     - b1b87f0, ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` from an empty build tree
     - both
     - partition signed off (as R12, byte for byte but the GDS dates); top to routed ECO round 3, stopped
     - partition as R12; top as X1
     - not recorded
     - partition +0.035; top as X1
     - 0
     - partition clean
     - 872,231 (partition) routed
   * - X2
     - 88e305c's ECO on X1's routed top
     - apec
     - GDS and views; 14 sign-off checks (timing, clocks, electrical, crossings, equivalence, antennas, IR and others) and the four-state reset check pass
     - +0.073 at the start of ECO round 2
     - 0
     - +0.0003 at the start of ECO round 2
     - 0
     - 0 after the ECO
     - 504,530 routed
   * - R16
     - 88e305c, ``make THREADS=10 signoff SIGNOFF_FLAGS=--record`` from an empty build tree (see ``release_runs.rst``)
     - both
     - GDS, views, sign-off (SIGNOFF PASS at both levels) and the project checks
     - partition as R12, +0.095 at sign-off; top as X2, +0.073 at sign-off and in flat timing
     - 0 at both levels after the ECO
     - partition +0.035, top +0.0003 at sign-off
     - 0 at both levels
     - 0 after each ECO round; DRC and LVS clean at both levels
     - 872,231 (partition), 504,530 (top) routed
   * - Y2
     - 69e8447's ECO with the stage's 10% critical nets on its incremental global routes, on copies of R16's routed levels, ten threads at the top and four in the partition (see ``top_correlation.rst``)
     - both
     - ECO and finish
     - as R16 (the ECO's result byte for byte R16's at both levels)
     - as R16
     - as R16
     - 0
     - as R16
     - as R16
   * - Y9
     - 5102a50's ECO with touched nets given their first guides back where these still cover their pins, on a copy of R16's routed top with ten threads (see ``top_correlation.rst``)
     - apec
     - ECO (two repair rounds) and finish; correlation 19 of 200 endpoints beyond 0.286 ns
     - +0.061 at the start of ECO round 3
     - not recorded
     - +0.034 at the start of ECO round 3
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z1
     - 2566a6e with ``runs/trials/route_afresh.patch``, ECO and finish on a rebuild of R16's routed top, six threads (run record Top correlation after release run R16)
     - apec
     - ECO (three repair rounds, every net routed afresh in each) and finish; correlation 10 of 200 beyond 0.286 ns
     - +0.102 at the start of ECO round 4
     - not recorded
     - +0.008 at the start of ECO round 4
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z2
     - 2566a6e with ``runs/trials/tree_default_rule.patch`` and ``route_afresh.patch``, from the rebuild's placed top, four threads
     - apec
     - ECO round 3, stopped; correlation on round 2's layout 9 of 200
     - -0.156 at the start of ECO round 3
     - not recorded
     - +0.049 at the start of ECO round 3
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z3
     - 2566a6e with ``runs/trials/tree_default_rule.patch``, ECO on Z2's routed top, six threads
     - apec
     - ECO stage stopped after four rounds; correlation on round 4's layout 28 of 200
     - -0.069 at the start of ECO round 5
     - not recorded
     - +0.050 at the start of ECO round 5
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z4
     - 2566a6e with ``runs/trials/tree_default_rule.patch`` and ``sram_keepout.patch``, from the rebuild's placed top, ten threads
     - apec
     - global route, stopped
     - -2.358 on the first global-route estimate, -0.012 after its repair
     - not recorded
     - -1.280 on the global-route estimate
     - not recorded
     - \-
     - not recorded
   * - Z5
     - 2566a6e with the tree built with ``-apply_ndr none`` and the ECO routed afresh in the partition, from R16's placed partition, five threads
     - apec_channel
     - ECO (two repair rounds) and finish; correlation 0 of 200
     - +0.075 at the start of ECO round 3
     - not recorded
     - +0.028 at the start of ECO round 3
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z6
     - 2566a6e with ``runs/trials/tree_default_rule.patch`` and ``stack_term.patch``, from the rebuild's placed top, ten threads
     - apec
     - ECO stage stopped after four rounds; correlation on round 4's layout 0 of 200 (met)
     - -0.029 at the start of ECO round 5
     - not recorded
     - +0.052 at the start of ECO round 5
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z7
     - Z6's patches with ``eco_sizing_round`` 4 at the top, ECO on Z6's routed top, ten threads
     - apec
     - ECO stage stopped after four rounds
     - -0.030 at the start of ECO round 5
     - not recorded
     - +0.051 at the start of ECO round 5
     - 0
     - 0 after each ECO round
     - not recorded
   * - Z8
     - 2566a6e with ``runs/trials/tree_default_rule.patch``, ``stack_term.patch`` and ``route_margin.patch``, from the rebuild's placed top, ten threads
     - apec
     - GDS (ECO met after two repair rounds); correlation 1 of 200 (-0.287 ns); stage floors met but the route stage (-0.015)
     - +0.159 at the start of ECO round 3
     - 0
     - +0.032 at the start of ECO round 3
     - 0
     - 0 after each ECO round
     - not recorded

Records of the runs that decided something:

- ``trial_synthesis.rst``: the lane count (``FILTER_LANES``) and the cell counts.
- ``placement_timing.rst``: runs P1 to P5 and T1 to T4, from ripple-carry
  adders and long single-cycle paths to placed slack better than -0.357 ns at
  both levels.
- ``slice_fences.rst``: runs B1 and P6, the tap slices fenced into their
  bands because nets across a tap SRAM detoured round its end.
- ``partition_signoff.rst``: runs B1 and P7, the partition routed to GDS and
  its whole sign-off runs. ``signoff.csv`` holds the figures that the second
  sign-off run of P7 wrote with ``signoff run --record``.
- ``top_global_route.rst``: run T5, the spine channels hold their nets
  (review finding R9).
- ``slew_target.rst``: runs P8 and G1 to G5, the 0.5 ns slew target starts at
  the clock tree.
- ``placement_convergence.rst``: runs P9 to P12 and G6 and G7, global
  placement without timing-driven resizes, and the fences' size.
- ``timing_eco.rst``: runs P9E, P16, R4 and E1, the timing ECO on the
  extracted routed layout, in two rounds since R4.
- ``first_full_pass.rst``: runs P13, T7 and T8, both levels to GDS with
  their whole sign-off runs.
- ``rebuffer_strings.rst``: runs P14 and P15, strings of setup-repair
  buffers removed after the clock tree.
- ``spine_routing.rst``: runs T9 and T10, global-route resources in the spine
  and the history SRAMs' clock branches.
- ``release_runs.rst``: runs R1 to R16, ``make signoff`` from an empty
  build tree (R13 and R14 from R12's), their recorded sign-off runs, and
  trials W1, T12 to T12c, X1 and X2. R8 is release 1.0 and R11 release 1.1,
  and R16 signs off both levels with the current RTL.
- ``signoff_timer.rst``: run S1, the flow's timer made to read as sign-off's.
- ``slice_clock_branches.rst``: runs C1 and C2, clock branches of their own
  for the tap slices, not kept.
- ``step_vector_stability.rst``: the shared step-vector shift, which keeps
  the loop stable with the words saturated together.
- ``top_closure.rst``: runs T12 to T15, the partitions' reset feed, buffers at
  the history SRAM inputs and the solver's setup at the top.
- ``closure_round_two.rst``: runs T16 to T19 and M1 to M4, the solver's sum
  stage, the partitions' clock feed, the spine's clock arrivals, the
  partition's global-route estimate and setup repair at global route.
- ``closure_round_three.rst``: runs N1 to N5, U1 to U3, K1 and F1 to F3, the
  global-route estimate by net length, setup repair at global route, the
  spine's clock gates and the partition's reset tree after antenna repair.
- ``closure_round_four.rst``: trials V1 to V5 and U4, the routed ECO in rounds that
  end on their extraction, the top's hold at the history SRAM write enable,
  the partition's correlation net by net, and release run R11.
- ``top_correlation.rst``: trials Y1 to Y9, where the top's global-route
  estimate and extraction part on R16 (the tree's non-default rule, nets
  beside the SRAMs, nets that the routed ECO routes again), and the mends
  measured; trials Z1 to Z8, new layouts of the top (and in Z5 the
  partition) with a mend, and the trials' patches in ``trials/``. None is in
  the flow.
