# apec_channel set-up

# Synthesis
set synth_keep_modules {apec_tap_slice* apec_combine* apec_error_history*}
set synth_blackboxes {}
set synth_keep_registers {}
set synth_period_ps 7142
set block_lefs {}

# Floorplan
# Core of 3,207 sites by 291 rows (1,539.36 x 1,099.98 um at 1.40:1), derived in The apec echo
# canceller, section Partition. It is 5% larger than 56% utilization needs, because the slice
# fences and the repair inside them placed 58.9% (run P7).
set core_width [expr {3207 * 0.48}]
set core_height [expr {291 * 3.78}]
set core_margin_x 10.08
set core_margin_y 11.34
set tap_sram RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_halo 10.0
set pin_layer Metal3
set target_utilization 0.56

# Scan
set scan_chains 4
set scan_chain_ports {core_clk {0 1 2 3}}
set scan_sync_first_stage {*.stage1*}

# Power grid
set grid_pin_layer TopMetal1
set grid_top_layer TopMetal1
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 75.6
set strap_offset 13.6
set partition_masters {}
set partition_feed_pins {}

# Placement
# Hold every net to 0.5 ns of slew from the clock tree on. With the kit's default limit of 2.5 ns,
# single gates drove long wires at over 1 ns and cost up to 1.2 ns on the worst paths of run P7,
# and the tap SRAMs' address pins missed their 0.595 ns limit after extraction. Placement keeps
# the kit's limit, because with the tight target there the placed partition read -1.08 to
# -1.22 ns, against -0.37 ns without.
set max_transition 0.5

# Setup repair at placement keeps 0.1 ns in hand for the clock tree.
set place_setup_margin 0.1
set place_density 0.62
set flow_free_ports {scan_en}
