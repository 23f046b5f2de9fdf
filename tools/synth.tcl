# Synthesis of the block with gatesyn: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# Libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# Cells left to layout: scan flops and lockup latches come with the scan scripts, delay cells with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_design_rules -same_polarity -keep_tap_names

# Registers as written
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_fmt_n rst_ring_n}

set_flatten_separator .
set includes {}
foreach dir $::env(RTL_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top mollymawk -ignore_assertions {*}$includes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Room on the core clock for what layout adds: scan flops, placed wires and
# repair buffers cost about 0.7 ns on the longest core paths of the first
# placements, and synthesis keeps no margin of its own.
set_clock_uncertainty -setup [expr {0.3 + $::env(SYNTH_CORE_MARGIN)}] [get_clocks clk_core]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/mollymawk.v
