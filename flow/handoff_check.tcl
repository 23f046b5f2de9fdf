# Reads the abstract and one mode's Liberty views back and compares them
set block $::env(BLOCK)
set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)

# Abstract
read_lef $::env(TECH_LEF)
read_lef $views/$block.lef
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  error "$views/$block.lef has no macro $block"
}
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_signals [$mterm getName]
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
puts "LEF: [llength $lef_signals] signal pins, supplies [lsort $lef_supplies],\
  obstructions on [lsort -unique $obstructed]"
if {[lsort $lef_supplies] ne {VDD VSS}} {
  error "the abstract has supply pins [lsort $lef_supplies]"
}

# Pin order against the abstract
set csv [open $views/${block}_pins.csv]
set listed [lmap line [lrange [split [string trim [read $csv]] \n] 1 end] {lindex [split $line ,] 0}]
close $csv
if {[lsort $listed] ne [lsort $lef_signals]} {
  error "the pin order lists [llength $listed] pins and the abstract [llength $lef_signals]"
}

# Liberty views of the mode, one corner each
# Views of the other mode hold other arcs under the same cell name, so they are read in a session
# of their own.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${block}_${mode}_$corner.lib
}

# Each view has exactly the pins of the abstract, bit by bit
foreach corner $corners {
  set lib_signals {}
  foreach pin [get_lib_pins ${block}_${mode}_$corner/$block/*] {
    if {![$pin is_bus]} {
      lappend lib_signals [get_name $pin]
    }
  }
  puts "${mode}_$corner: [llength $lib_signals] signal pins"
  if {[lsort $lib_signals] ne [lsort $lef_signals]} {
    error "${block}_${mode}_$corner.lib and the abstract have different pins"
  }
}

# Clock to output of the block's cell, with the functional constraints' load
# Clocks are propagated, as at the chip, so each arc keeps the block's own insertion delay. An
# ideal clock would take the model's clock-tree delay off again.
set clock_outputs {clk_fmt m_axis_tvalid clk_ring ring_out_valid}
set clocks [dict keys $clock_outputs]
set outputs [dict values $clock_outputs]

# Inputs that tell the modes apart: shift holds the resets off and times scan_en, and the
# functional mode does the opposite.
set mode_inputs {scan_en rst_core_n}
set timed_inputs [dict get {func rst_core_n shift scan_en} $mode]
set inputs [concat clk_core $mode_inputs]

set ports [concat $clocks $inputs $outputs]
set connections [lmap port $ports {string cat .$port ($port)}]
set probe [open $::env(PROBE_NETLIST) w]
puts $probe "module view_probe ([join $ports {, }]);"
puts $probe "  input [join [concat $clocks $inputs] {, }];"
puts $probe "  output [join $outputs {, }];"
puts $probe "  $block u_block ([join $connections {, }]);"
puts $probe "endmodule"
close $probe
read_verilog $::env(PROBE_NETLIST)
link_design view_probe
dict for {clock output} $clock_outputs {
  create_clock -name $clock -period 100 [get_ports $clock]
  set_output_delay 0 -clock $clock [get_ports $output]
}
create_clock -name clk_core -period 100 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports $mode_inputs]
set_load 0.020 [all_outputs]
set_propagated_clock [all_clocks]

# A setup check on the mode's own inputs at every corner, and none on the other mode's
set failed 0
puts [format "%-22s %-12s %10s" view input "slack ns"]
foreach corner $corners {
  foreach input $mode_inputs {
    set path [lindex [find_timing_paths -corner $corner -path_delay max -to [get_pins u_block/$input]] 0]
    set timed [expr {$path ne "" && [get_property $path endpoint_clock] ne ""}]
    puts [format "%-22s %-12s %10s" ${mode}_$corner $input [expr {$timed ? [format %.3f [get_property $path slack]] : "untimed"}]]
    if {$timed != ($input in $timed_inputs)} {
      puts "Error: $input is [expr {$timed ? "timed" : "untimed"}] in ${mode}_$corner"
      set failed 1
    }
  }
}
if {$failed} {
  error "the $mode views do not time the inputs of their mode"
}

# The corners are listed slow first, so the delays must rise along the reversed list.
puts [format "%-22s %-8s %-16s %8s %8s" view clock output "min ns" "max ns"]
dict for {clock output} $clock_outputs {
  set previous {}
  foreach corner [lreverse $corners] {
    set delays {}
    foreach side {min max} {
      set path [find_timing_paths -corner $corner -path_delay $side -to [get_ports $output]]
      lappend delays [get_property [lindex [get_property $path points] end] arrival]
    }
    puts [format "%-22s %-8s %-16s %8.3f %8.3f" ${mode}_$corner $clock $output {*}$delays]
    if {[llength $previous] && ([lindex $delays 0] <= [lindex $previous 0] || [lindex $delays 1] <= [lindex $previous 1])} {
      puts "Error: $output is no later at ${mode}_$corner than at the corner before"
      set failed 1
    }
    set previous $delays
  }
}
if {$failed} {
  error "clock to output does not rise from the fast corner to the slow one"
}
puts "pass: $mode hand-off views read back"
