# apec set-up

# Synthesis
set synth_keep_modules {apec_solver* apec_gram* apec_reciprocal* apec_history*}
set synth_blackboxes {apec_channel}
# Each side's launch registers feed only its own two partitions, so the two identical sets stay.
set synth_keep_registers {left_* right_*}
set synth_period_ps 7142
set build_dir [expr {[info exists ::env(OUT_DIR)] ? [file dirname $::env(OUT_DIR)] : "build"}]
set block_lefs [list $build_dir/apec_channel/apec_channel.lef]
set partition_master apec_channel

# Floorplan
# The spine is the history SRAM stack (416.64 um) with a channel of 111.84 um on each side, sized
# for the 220 nets that pass it. The core adds the partitions' outlines and one plain channel of
# 22.68 um (six rows) between the two of a side.
set spine_width [expr {1334 * 0.48}]
set partition_channel [expr {6 * 3.78}]
set core_margin_x 10.08
set core_margin_y 11.34
set partition_lef [lindex $block_lefs 0]
if {[file readable $partition_lef]} {
  set channel [open $partition_lef r]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $channel] match partition_width partition_height
  close $channel
  set core_width [expr {2 * $partition_width + $spine_width}]
  set core_height [expr {2 * $partition_height + $partition_channel}]
}
set left_partitions {u_channel0 u_channel1}
set right_partitions {u_channel2 u_channel3}
set history_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_halo 10.0
set capture_band 40.0
set pin_layer Metal2
set target_utilization 0.56

# Scan
set scan_chains 5
set scan_chain_ports {core_clk {16 17 18 19} adc_clk {20}}
set scan_sync_first_stage {*.stage1*}

# Power grid
set grid_pin_layer TopMetal2
set grid_top_layer TopMetal2
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 75.6
set strap_offset 13.6
# TopMetal2 straps of 6 um keep 6 um apart, above the 5 um that lines wider than 5 um need.
set top_strap_width 6.0
set top_strap_spacing 6.0
set top_strap_pitch 60.0
set top_strap_offset 20.0
set partition_masters {apec_channel}

# Placement
# Repair from the clock tree on holds every net to 0.5 ns of slew, as in the partition.
set max_transition 0.5

# Setup repair at placement keeps 0.1 ns in hand for the clock tree.
set place_setup_margin 0.1
# The spine's logic is spread to half density, because at 0.62 its global route ended with 4
# overflowed edges after 100 congestion iterations (run T6).
set place_density 0.50
set flow_free_ports {scan_en}

# Reset feed
# The partitions' reset pins take a buffer of their own on the reset tree's root net.
set partition_feed_pins {core_rst_n}
set partition_feed_buffer sg13g2_buf_8
