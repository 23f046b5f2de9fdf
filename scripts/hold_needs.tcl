# Hold delay that each endpoint needs: the delay of the hold cells on its worst hold path less its
# slack, at one corner in functional mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CHECK_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_[string map {m40C m55C} $corner].lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted wires where the database is routed, else estimates from the placement
if {$::env(CORNER_SPEF) ne ""} {
  read_spef $::env(CORNER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Hold cells: the repair's, by name, and every delay cell
proc is_hold_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  expr {[string match $::env(HOLD_BUFFER_NAMES) $name] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Endpoints: register data pins, output ports and the SRAMs' input pins
set endpoints [all_registers -data_pins]
lappend endpoints {*}[all_outputs]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![string match *CLK $pin] && [$iterm getNet] ne "NULL"} {
      lappend endpoints [get_pins [$inst getName]/$pin]
    }
  }
}

# One line for each endpoint within 3 ns of failing: endpoint, start, slack, delay of the hold
# cells on the path and their count, in ns
set paths [find_timing_paths -path_delay min -to $endpoints -group_path_count 200000 -endpoint_path_count 1 -slack_max 3.0]
if {[llength $paths] == 0} {
  error "Hold needs: no hold path found in $::env(LAYOUT_DB)"
}
set out [open $::env(NEEDS_OUT) w]
foreach path $paths {
  set points [$path points]
  set delay 0.0
  set count 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set name [get_full_name $pin]
    set cell [lindex [split $name /] 0]
    if {$previous ne "" && [llength [split $name /]] == 2 && [get_property $pin direction] eq "output" && [is_hold_cell $cell]} {
      set delay [expr {$delay + [$point arrival] - $previous}]
      incr count
    }
    set previous [$point arrival]
  }
  puts $out [format "%s %s %.4f %.4f %d" [get_full_name [$path pin]] [get_full_name [[lindex $points 0] pin]] \
    [expr {1e9 * [$path slack]}] [expr {1e9 * $delay}] $count]
}
close $out
puts "Hold needs: [llength $paths] endpoints at the $corner corner written to $::env(NEEDS_OUT)"
