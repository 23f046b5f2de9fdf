# Clock tree targets of each domain in one mode at one corner, on a database after the clock tree
set skew_limit 0.6
set insertion_limit 2.7
set port_limit 0.5

set mode $::env(CHECK_MODE)
set sdc_of_mode [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
if {![dict exists $sdc_of_mode $mode]} {
  error "CHECK_MODE must be one of [dict keys $sdc_of_mode], not $mode"
}
set sdc [dict get $sdc_of_mode $mode]

# Libraries of the corner. The kit characterizes the SRAMs' fast view at -55 C.
set corner $::env(CHECK_CORNER)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
if {$corner ni $corners} {
  error "CHECK_CORNER must be one of $corners, not $corner"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_[string map {m40C m55C} $corner].lib
}

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Arrivals are read without the on-chip variation derates, so that a sink's early and late arrival
# are one figure and the spread is that of the tree itself.
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# Parasitics of the corner, scaled from the nominal extraction
set spef $::env(CORNER_SPEF)
read_spef $spef

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    error "Clock targets: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# The database escapes brackets in instance names, and the timer does not.
proc pin_name {inst pin} {
  return "[string map {\\ {}} [$inst getName]]/$pin"
}

# Sinks of each domain: register, latch and SRAM clock pins
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  error "Clock targets: $sdc creates no clock"
}
array set arrival_of {}
array set domain_of {}
foreach clock $clocks {
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    error "Clock targets: $clock has no sinks"
  }
  set sink_names [lmap pin $sinks {get_full_name $pin}]
  set port_net [[$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {[pin_name [$iterm getInst] [[$iterm getMTerm] getName]] in $sink_names} {
      incr direct
    }
  }
  if {$direct > 8} {
    error "Clock targets: $clock drives $direct of its sinks straight from the pin, so the tree is not built"
  }
  foreach pin $sinks {
    # A macro with two ports is listed under both clocks, with both its clock pins.
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} continue
    set name [get_full_name $pin]
    set arrival_of($name) [arrival $pin]
    set domain_of($name) $clock
    dict lappend sinks_of $clock $name
  }
}

# Port registers of the functional mode: those that a data input reaches and those that drive a
# data output, where a macro counts by the clock pin of its port. In shift the ports serve only
# the tester.
set port_sinks {}
if {$mode eq "func"} {
  proc sink_of {pin} {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[[[[ord::get_db_block] findInst $cell_name] getMaster] isBlock]} {
      set port [string index [lindex [split [get_full_name $pin] /] end] 0]
      return "$cell_name/${port}_CLK"
    }
    foreach candidate [get_pins -of_objects $cell] {
      if {[info exists ::domain_of([get_full_name $candidate])]} {
        return [get_full_name $candidate]
      }
    }
    return ""
  }

  # Antenna diodes end a path without a clock.
  proc is_antenna {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
  }

  set data_inputs {}
  set data_outputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match clk_* $name] && ![string match rst_* $name] && ![string match scan_* $name]} {
      lappend data_inputs $port
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set port_sinks {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {![get_property $pin is_port] && ![is_antenna $pin]} {
      lappend port_sinks [sink_of $pin]
    }
  }
  foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend port_sinks [sink_of $pin]
    }
  }
  set port_sinks [lsort -unique $port_sinks]
  if {[llength $port_sinks] == 0} {
    error "Clock targets: no register found on a port path"
  }
  if {"" in $port_sinks} {
    error "Clock targets: a port path ends on a cell with no clock sink"
  }
}

# Figures of each domain
set misses 0
proc judge {ok what} {
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "MISS: $what"
    incr ::misses
  }
}

puts "Clock arrivals in $mode mode at the $corner corner, parasitics from $spef, in ns"
puts [format "%-9s %6s %5s %7s %7s %7s %7s %11s %6s %9s" [dict get {func domain shift tree} $mode] sinks srams earliest latest mean skew \
  "srams from" ports "port off"]
set verdicts {}
foreach clock $clocks {
  set names [dict get $sinks_of $clock]
  set arrivals [lmap name $names {set arrival_of($name)}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  set sram_arrivals {}
  foreach name $names {
    if {[string match *.u_macro/?_CLK $name]} {
      lappend sram_arrivals $arrival_of($name)
    }
  }
  set sram_range [expr {[llength $sram_arrivals] ? [format "%.3f-%.3f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]] : "-"}]

  set port_count 0
  set port_off 0.0
  set port_worst ""
  foreach name $port_sinks {
    if {$domain_of($name) ne $clock} continue
    incr port_count
    set off [expr {abs($arrival_of($name) - $mean)}]
    if {$off >= $port_off} {
      set port_off $off
      set port_worst $name
    }
  }

  set port_figures [expr {$mode eq "func" ? [list $port_count [format %.3f $port_off]] : {- -}}]
  puts [format "%-9s %6d %5d %7.3f %7.3f %7.3f %7.3f %11s %6s %9s" $clock [llength $names] [llength $sram_arrivals] \
    $earliest $latest $mean $skew $sram_range {*}$port_figures]
  set first [lindex $names [lsearch -exact -real $arrivals $earliest]]
  set last [lindex $names [lsearch -exact -real $arrivals $latest]]
  lappend verdicts [list [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns (%s), from %s to %s" $clock $skew $skew_limit $first $last]]
  lappend verdicts [list [expr {$latest <= $insertion_limit}] [format "%s insertion delay %.3f ns (%s)" $clock $latest $insertion_limit]]
  if {$port_count} {
    lappend verdicts [list [expr {$port_off <= $port_limit}] [format "%s port registers within %.3f ns of the mean (%s), worst %s" $clock $port_off $port_limit $port_worst]]
  }
}
# Chain hops between trees, in shift
# The tester clock enters all three pins at once, so where a chain passes from one tree to another
# the difference in arrival is a hold path. The stitcher puts a lockup latch on the launch tree at
# each such hop. It passes the bit on half a period later, which covers a difference of up to half
# the shift period either way.
if {$mode eq "shift"} {
  set report_file $::env(SCAN_REPORT)
  set listed [dict create]
  set chain_lines 0
  set channel [open $report_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+): lockup latch (\S+) from (\S+) to (\S+)$} $line -> chain latch from to]} {
      dict set listed $latch [list $chain $from $to]
    } elseif {[regexp {^chain \d+: \d+ flops, from \S+ to \S+$} $line]} {
      incr chain_lines
    } elseif {[string trim $line] ne ""} {
      error "Clock targets: unexpected line in $report_file: $line"
    }
  }
  close $channel
  if {$chain_lines == 0} {
    error "Clock targets: $report_file lists no chain"
  }

  # Cell that drives a scan input, past buffers, delay cells and inverters; empty for a port
  proc chain_source {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      if {$net eq "NULL"} {
        error "Clock targets: [pin_name $inst $pin] is not connected"
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return ""
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "Clock targets: [$net getName] has no driver"
      }
      if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
        return $driver
      }
      set net [[$driver findITerm A] getNet]
    }
    error "Clock targets: no register within 20 cells of [pin_name $inst $pin]"
  }

  proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
  }

  # Every scan flop whose scan input comes from another tree or through a latch
  set hops {}
  foreach inst [$block getInsts] {
    # Spare flip-flops are on no chain, with their scan input on a tie cell.
    if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
    set source [chain_source $inst SCD]
    if {$source eq ""} continue
    set latch ""
    if {[string match sg13g2_dllrq* [[$source getMaster] getName]]} {
      set latch $source
      set source [chain_source $latch D]
      if {$source eq "" || ![is_scan_flop $source]} {
        error "Clock targets: [$latch getName] is not fed by a scan flop"
      }
    } elseif {![is_scan_flop $source]} {
      error "Clock targets: the scan input of [$inst getName] comes from [$source getName]"
    }
    set launch [pin_name $source CLK]
    set capture [pin_name $inst CLK]
    foreach pin [list $launch $capture] {
      if {![info exists domain_of($pin)]} {
        error "Clock targets: no clock arrival at $pin"
      }
    }
    if {$latch eq "" && $domain_of($launch) eq $domain_of($capture)} continue
    lappend hops [list $launch $capture $latch]
  }

  puts ""
  puts "Chain hops between trees in shift mode at the $corner corner, in ns"
  puts [format "%-5s %-14s %-9s %7s %-9s %7s %10s %7s" chain "lockup latch" launch arrival capture arrival difference gate]
  foreach hop $hops {
    lassign $hop launch capture latch
    set difference [expr {$arrival_of($capture) - $arrival_of($launch)}]
    set half_period [expr {[get_property [get_clocks $domain_of($capture)] period] / 2.0}]
    set chain ?
    if {$latch eq ""} {
      set latch_name none
      set latch_arrival -
      lappend verdicts [list 0 [format "hop from %s on %s to %s on %s has no lockup latch, capture minus launch %.3f ns" \
        $launch $domain_of($launch) $capture $domain_of($capture) $difference]]
    } else {
      set latch_name [$latch getName]
      set gate [pin_name $latch GATE_N]
      if {![info exists arrival_of($gate)]} {
        error "Clock targets: no clock arrival at $gate"
      }
      set latch_arrival [format %.3f $arrival_of($gate)]
      set reported 0
      if {[dict exists $listed $latch_name]} {
        lassign [dict get $listed $latch_name] chain from to
        set reported [expr {$from eq $domain_of($launch) && $to eq $domain_of($capture)}]
        dict unset listed $latch_name
      }
      set covered [expr {$reported && $domain_of($gate) eq $domain_of($launch) && abs($difference) < $half_period}]
      lappend verdicts [list $covered [format "chain %s hop from %s to %s, capture minus launch %.3f ns (%.1f), lockup latch %s on %s%s, launch %s, capture %s" \
        $chain $domain_of($launch) $domain_of($capture) $difference $half_period $latch_name $domain_of($gate) \
        [expr {$reported ? "" : ", which the scan report does not list for this hop"}] $launch $capture]]
    }
    puts [format "%-5s %-14s %-9s %7.3f %-9s %7.3f %10.3f %7s" $chain $latch_name $domain_of($launch) $arrival_of($launch) \
      $domain_of($capture) $arrival_of($capture) $difference $latch_arrival]
  }
  dict for {latch entry} $listed {
    lappend verdicts [list 0 "$latch of chain [lindex $entry 0] in $report_file lies on no hop between trees"]
  }
}

foreach verdict $verdicts {
  judge {*}$verdict
}

if {$misses} {
  puts "clock_targets: $misses misses in $mode mode at the $corner corner on $::env(LAYOUT_DB)"
  exit 1
}
puts "clock_targets: all targets met in $mode mode at the $corner corner on $::env(LAYOUT_DB)"
