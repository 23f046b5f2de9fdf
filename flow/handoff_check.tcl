# Reads the abstract and the Liberty views back and compares them
set block $::env(BLOCK)
set views $::env(HANDOFF_DIR)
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

# Liberty views, one corner each
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${block}_$corner.lib
}

# Each view has exactly the pins of the abstract, bit by bit
foreach corner $corners {
  set lib_signals {}
  foreach pin [get_lib_pins ${block}_$corner/$block/*] {
    if {![$pin is_bus]} {
      lappend lib_signals [get_name $pin]
    }
  }
  puts "$corner: [llength $lib_signals] signal pins"
  if {[lsort $lib_signals] ne [lsort $lef_signals]} {
    error "${block}_$corner.lib and the abstract have different pins"
  }
}

# Clock to output of the block's cell, with the functional constraints' load
# Clocks are propagated, as at the chip, so each arc keeps the block's own insertion delay. An
# ideal clock would take the model's clock-tree delay off again.
set clock_outputs {clk_fmt m_axis_tvalid clk_ring ring_out_valid}
set clocks [dict keys $clock_outputs]
set outputs [dict values $clock_outputs]
set connections [lmap port [concat $clocks $outputs] {string cat .$port ($port)}]
set probe [open $::env(PROBE_NETLIST) w]
puts $probe "module view_probe ([join [concat $clocks $outputs] {, }]);"
puts $probe "  input [join $clocks {, }];"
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
set_load 0.020 [all_outputs]
set_propagated_clock [all_clocks]

# The corners are listed slow first, so the delays must rise along the reversed list.
set failed 0
puts [format "%-16s %-8s %-16s %8s %8s" corner clock output "min ns" "max ns"]
dict for {clock output} $clock_outputs {
  set previous {}
  foreach corner [lreverse $corners] {
    set delays {}
    foreach side {min max} {
      set path [find_timing_paths -corner $corner -path_delay $side -to [get_ports $output]]
      lappend delays [get_property [lindex [get_property $path points] end] arrival]
    }
    puts [format "%-16s %-8s %-16s %8.3f %8.3f" $corner $clock $output {*}$delays]
    if {[llength $previous] && ([lindex $delays 0] <= [lindex $previous 0] || [lindex $delays 1] <= [lindex $previous 1])} {
      puts "Error: $output is no later at $corner than at the corner before"
      set failed 1
    }
    set previous $delays
  }
}
if {$failed} {
  error "clock to output does not rise from the fast corner to the slow one"
}
puts "pass: hand-off views read back"
