# Worst setup and hold endpoints of each mode and corner as the timing ECO times them (a query)
source [file join [file dirname [info script]] .. flow modes.tcl]

set work $::env(SPREAD_WORK)
file mkdir $work

# Libraries and database, as the ECO reads them
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] .. flow cut_resistance.tcl]
load_modes

# Extraction and capacitance scaling, the same lines as the ECO's
set capacitance_scale {slow 1.12 typ 1 fast 0.88}
extract_parasitics -ext_model_file $::env(RC_RULES)
set nominal $work/nominal.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
foreach corner $::env(CORNERS) {
  set scale [dict get $capacitance_scale $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "ECO spread: no capacitance unit of 1 PF in $nominal"
  }
  set spef $work/$corner.spef
  set file [open $spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
}

# The worst endpoints of one scene, each with its worst slack in ns. An endpoint among the worst
# overall is also among the worst of its own path group, so count paths a group are enough.
proc worst_endpoints {scene delay count} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "ECO spread: slack \"$slack\" of $pin in $scene is not a number"
    }
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  if {[dict size $worst] == 0} {
    error "ECO spread: no $delay path in scene $scene"
  }
  return [lrange [lsort -real -stride 2 -index 1 $worst] 0 [expr {2 * $count - 1}]]
}

# Table
set count 20
set file [open $::env(SPREAD_TSV) w]
puts $file "mode\tcorner\tkind\tendpoint\tslack_ns"
set rows 0
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    foreach {kind delay} {setup max hold min} {
      foreach {pin slack} [worst_endpoints $scene $delay $count] {
        puts $file [format "%s\t%s\t%s\t%s\t%.6f" $mode $corner $kind $pin $slack]
        incr rows
      }
    }
  }
}
puts $file "end\t$rows"
close $file
puts "eco_spread: $rows endpoints in $::env(SPREAD_TSV)"
