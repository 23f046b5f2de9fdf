# Holds a layout and the flow's settings to the floorplan and scan targets of the plan.
# LAYOUT_DB names the database, CHECK_STAGE is floorplan, place or final. Exits 1 on any miss.

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place final}} {
  error "CHECK_STAGE must be floorplan, place or final, not $stage"
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set misses 0

proc judge {ok what} {
  if {$ok} {
    puts "pass: $what"
  } else {
    puts "MISS: $what"
    incr ::misses
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# A clock net driven by one of the gates that take no spare flip-flop
proc skipped_clock {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach gate $::skipped_gates {
      if {[string match $gate.* [[$iterm getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Flow settings as written in the settings file (CHECK_SETTINGS, flow/config.mk by default) and
# the files that it includes, a later value taking the place of an earlier one
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne "" ? $::env(CHECK_SETTINGS) : "flow/config.mk"}]
set settings [dict create]
proc read_settings {path} {
  set config [open $path]
  foreach line [split [string map [list "\\\n" " "] [read $config]] \n] {
    if {[regexp {^include\s.*[^\w.]([\w.]+\.mk)$} $line -> included]} {
      read_settings [file join [file dirname $path] $included]
    } elseif {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
      dict set ::settings $name [string trim $value]
    }
  }
  close $config
}
read_settings $settings_file
set skipped_gates [expr {[dict exists $settings SPARE_CLOCK_GATES_SKIPPED] ? [dict get $settings SPARE_CLOCK_GATES_SKIPPED] : ""}]
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_HALO SCAN_CHAINS DIE_AREA CORE_AREA CORE_UTILIZATION_TARGET CORE_UTILIZATION_MARGIN
    SPARE_CLUSTERS SPARE_CELLS DECAP_TARGET_PF DECAP_CELLS} {
  if {![dict exists $settings $name]} {
    error "$settings_file sets no $name"
  }
}

# Outline as frozen in the settings
set die [$block getDieArea]
set die_setting [lmap value [dict get $settings DIE_AREA] {format %.2f $value}]
set die_built [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.2f [um $dbu]}]
judge [expr {$die_built eq $die_setting}] "die $die_built (frozen outline $die_setting)"
set core [$block getCoreArea]
set core_setting [lmap value [dict get $settings CORE_AREA] {format %.2f $value}]
set core_built [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [um $dbu]}]
judge [expr {$core_built eq $core_setting}] "core $core_built (frozen outline $core_setting)"

# Core size and shape
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 1.8) <= 0.05}] [format "core %.1f x %.1f um, aspect %.3f (1.8 +- 0.05, east-west long)" $core_width $core_height $aspect]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill and decap cells take no share of the utilization.
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  set target [expr {100.0 * [dict get $settings CORE_UTILIZATION_TARGET]}]
  set margin [expr {100.0 * [dict get $settings CORE_UTILIZATION_MARGIN]}]
  judge [expr {abs($utilization - $target) <= $margin}] [format "utilization at the floorplan %.1f%% (%.0f +- %.0f)" $utilization $target $margin]
} else {
  puts [format "note: utilization %s %.1f%%" [dict get {place "after placement" final "of the routed layout"} $stage] $utilization]
}

# Macros: two rows flush with the north and south core edges, pins towards the band
judge [expr {[llength $macros] == 6}] "[llength $macros] macros (6)"
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box yMin] > $centre_y} {
    judge [expr {[$macro getOrient] eq "R0" && [$box yMax] == [$core yMax]}] "$name in the north row, R0 and flush ([$macro getOrient])"
  } else {
    judge [expr {[$macro getOrient] eq "MX" && [$box yMin] == [$core yMin]}] "$name in the south row, MX and flush ([$macro getOrient])"
  }
}

# Channels between macros that face each other
set least_channel 1e9
foreach macro $macros {
  set box [$macro getBBox]
  foreach other $macros {
    if {$other eq $macro} continue
    set box2 [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$box2 yMax]) - max([$box yMin], [$box2 yMin])}]
    set overlap_x [expr {min([$box xMax], [$box2 xMax]) - max([$box xMin], [$box2 xMin])}]
    if {$overlap_y > 0 && [$box2 xMin] >= [$box xMax]} {
      set least_channel [expr {min($least_channel, [um [expr {[$box2 xMin] - [$box xMax]}]])}]
    }
    if {$overlap_x > 0 && [$box2 yMin] >= [$box yMax]} {
      set least_channel [expr {min($least_channel, [um [expr {[$box2 yMin] - [$box yMax]}]])}]
    }
  }
}
judge [expr {$least_channel >= 60.0}] [format "narrowest channel between macros %.2f um (60 or more)" $least_channel]

# Keep-outs: placement blockages cover each macro with its halo, and no cell enters them
set halo [ord::microns_to_dbu [dict get $settings MACRO_HALO]]
judge [expr {$halo > 0}] "macro halo of [dict get $settings MACRO_HALO] um"
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {max([$core xMin], [$box xMin] - $halo)}]
  set yl [expr {max([$core yMin], [$box yMin] - $halo)}]
  set xh [expr {min([$core xMax], [$box xMax] + $halo)}]
  set yh [expr {min([$core yMax], [$box yMax] + $halo)}]
  lappend keep_outs [list $xl $yl $xh $yh]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= $xl && [$blockage yMin] <= $yl && [$blockage xMax] >= $xh && [$blockage yMax] >= $yh} {
      set covered 1
    }
  }
  judge $covered "keep-out round [$macro getName]"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out xl yl xh yh
    if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# Pins: side, layer direction and the pass-through order
set sides {
  chan_* north clk_core north rst_core_n north
  pt_in_* west
  pt_out_* east m_axis_* east clk_fmt east
  ring_* south scan_* south clk_ring south rst_ring_n south rst_fmt_n south
}
set die [$block getDieArea]
set wrong {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set direction [[$box getTechLayer] getDirection]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set wanted ""
  foreach {pattern want} $sides {
    if {[string match $pattern $name]} {
      set wanted $want
      break
    }
  }
  set layer_ok [expr {$side in {west east} ? $direction eq "HORIZONTAL" : $direction eq "VERTICAL"}]
  if {$side ne $wanted || !$layer_ok} {
    lappend wrong "$name on $side ([$box getTechLayer] getName)"
  }
  set centre_of($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer_of($name) [[$box getTechLayer] getName]
}
judge [expr {$unplaced == 0}] "$unplaced ports without a pin"
judge [expr {[llength $wrong] == 0}] "pin sides and layers [lrange $wrong 0 4]"

set in_order 1
set previous_y ""
for {set bit 0} {$bit < 129} {incr bit} {
  set west pt_in_data\[$bit\]
  set east pt_out_data\[$bit\]
  if {![info exists centre_of($west)] || ![info exists centre_of($east)]} {
    set in_order 0
    break
  }
  if {$centre_of($west) != $centre_of($east) || ($previous_y ne "" && $centre_of($west) <= $previous_y)} {
    set in_order 0
  }
  set previous_y $centre_of($west)
}
judge $in_order "pass-through bit 0 southmost, same order and height on both edges"

# Signal routing layers
set top [dict get $settings MAX_ROUTING_LAYER]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
judge [expr {$top eq "Metal5"}] "MAX_ROUTING_LAYER $top (Metal5)"
judge [expr {[[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel] >= 1}] \
  "MIN_ROUTING_LAYER [dict get $settings MIN_ROUTING_LAYER] (Metal1 or above)"
set high_pins [lmap name [array names layer_of] {
  expr {[[$tech findLayer $layer_of($name)] getRoutingLevel] > $top_level ? $name : [continue]}
}]
judge [expr {[llength $high_pins] == 0}] "signal pins on Metal5 or below [lrange $high_pins 0 4]"
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
judge [expr {$high_wires == 0}] "$high_wires signal wires above Metal5"

# Scan chains, traced from each scan input to its scan output
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[[$input getMTerm] getName] in {A CLK}} {
          set source $input
        }
      }
    }
    if {$source eq ""} break
    set net [$source getNet]
  }
  return ""
}

# The next element of the shift path behind a net: a scan pin, a lockup latch or a scan output,
# looking through buffers, delay cells and inverters, each with the number of inversions on the way
proc shift_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
      lappend found [list latch $inst $inverted]
    } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[shift_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
      lappend found {*}[shift_loads [[$inst findITerm Y] getNet] [expr {$inverted + 1}]]
    }
  }
  return $found
}

# Spare cells that an ECO wired into the design, listed one instance a line in SPARES_IN_USE
set in_use {}
if {[info exists ::env(SPARES_IN_USE)] && $::env(SPARES_IN_USE) ne ""} {
  set file [open $::env(SPARES_IN_USE)]
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set in_use $name 0
    }
  }
  close $file
}

if {$stage in {place final}} {
  set chain_count [dict get $settings SCAN_CHAINS]
  judge [expr {$chain_count == 12}] "SCAN_CHAINS $chain_count (12)"
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      judge 0 "scan_in\[$chain\] drives a chain"
      continue
    }
    set net [$port getNet]
    set flops 0
    set last ""
    set last_domain ""
    set crossings 0
    set bare_crossings 0
    set end ""
    set latch_before 0
    set inversions 0
    while {1} {
      set next [shift_loads $net]
      if {[llength $next] != 1} {
        set end "a fork or a dead end after $flops flops"
        break
      }
      lassign [lindex $next 0] kind what inverted
      incr inversions $inverted
      if {$kind eq "port"} {
        set end $what
        break
      }
      if {$kind eq "latch"} {
        set latch_before 1
        set net [[$what findITerm Q] getNet]
        continue
      }
      set domain [clock_root [$what findITerm CLK]]
      if {$last_domain ne "" && $domain ne $last_domain} {
        incr crossings
        if {!$latch_before} {
          incr bare_crossings
        }
      }
      set latch_before 0
      set last_domain $domain
      set last $what
      incr flops
      set on_chain([$what getName]) 1
      set net [[$what findITerm Q] getNet]
      if {$net eq "NULL" || $flops > 100000} {
        set end "an open scan output"
        break
      }
    }
    lappend lengths $flops
    judge [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $flops flops, ends at $end"
    judge [expr {$inversions % 2 == 0}] "chain $chain: $inversions inverters on the shift path, an even number"
    judge [expr {$crossings <= 1 && $bare_crossings == 0}] "chain $chain: $crossings crossings between clock trees, $bare_crossings without a lockup latch"
    if {$last ne ""} {
      judge [expr {![string match *.meta_q* [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer's first stage"
    }
  }
  if {[llength $lengths] && [tcl::mathfunc::min {*}$lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge [expr {$longest <= 1.1 * $shortest}] "chain lengths $shortest to $longest, within 10%"
  } else {
    judge 0 "every chain holds flops"
  }
  # Every scan flip-flop that the walk did not reach, unused spares aside
  set unchained 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [info exists on_chain([$inst getName])]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $in_use [$inst getName]]} {
      incr spare_flops
    } else {
      incr unchained
    }
  }
  judge [expr {$unchained == 0}] "$unchained scan flops outside the chains, besides $spare_flops unused spare flip-flops"
  judge [expr {[tcl::mathop::+ {*}$lengths] > 0}] "[tcl::mathop::+ {*}$lengths] flops on the chains"
}

# Spare clusters: the planned cells beside each unit, flip-flops on a clock net with reset tied
# high, every other input tied low, every output open, at most eight inputs on a tie cell. A spare
# in use drives a load and may take any input from the design instead.
if {$stage ne "floorplan"} {
  set reach 150
  set cluster_cells [dict get $settings SPARE_CELLS]
  set planned [tcl::mathop::+ {*}[dict values $cluster_cells]]
  foreach entry [dict get $settings SPARE_CLUSTERS] {
    lassign [split $entry :] unit half
    set label [string range $unit 2 end][expr {$half eq "" ? "" : "_$half"}]
    set spares {}
    set faults {}
    set used_count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match spare_${label}_* $name] || [string match spare_${label}_tie* $name]} continue
      set master [[$inst getMaster] getName]
      if {![dict exists $cluster_cells $master]} {
        lappend faults "$name is a $master"
      }
      lappend spares $inst
      set used [dict exists $in_use $name]
      if {$used} {
        dict set in_use $name 1
        incr used_count
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$used} {
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
              lappend faults "$name/$pin drives nothing, though listed in use"
            }
          } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend faults "$name/$pin drives a load, though not listed in use"
          }
          continue
        }
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$net eq "NULL"} {
          lappend faults "$name/$pin is open"
          continue
        }
        set driver ""
        set driver_name ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getMaster]
            set driver_name [[$other getInst] getName]
          }
        }
        if {$pin eq "CLK"} {
          if {[$net getSigType] ne "CLOCK" && $stage eq "final"} {
            lappend faults "$name/CLK is on [$net getName], not a clock net"
          }
        } elseif {!$used} {
          set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
          if {$driver eq "" || [$driver getName] ne $tie || ![string match spare_${label}_tie* $driver_name]} {
            lappend faults "$name/$pin is not tied by a $tie of the cluster"
          } elseif {[llength [$net getITerms]] > 9} {
            lappend faults "[$net getName] ties [expr {[llength [$net getITerms]] - 1}] inputs"
          }
        }
      }
    }

    # Reach: every spare within the reach of the median of its unit's registers
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend xs [lindex [$inst getLocation] 0]
        lappend ys [lindex [$inst getLocation] 1]
      }
    }
    if {$half ne "" && [llength $xs] > 0} {
      set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set half_xs {}
      set half_ys {}
      foreach x $xs y $ys {
        if {($half eq "west") == ($x < $middle)} {
          lappend half_xs $x
          lappend half_ys $y
        }
      }
      set xs $half_xs
      set ys $half_ys
    }
    # Before the trees, the spare flip-flops take as many of the unit's clock nets as they can.
    if {$stage eq "place"} {
      set unit_clocks {}
      foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
          set net [[$inst findITerm CLK] getNet]
          if {$net ne "NULL" && ![skipped_clock $net]} {
            dict set unit_clocks [$net getName] 1
          }
        }
      }
      set spare_clocks {}
      set spare_flop_count 0
      foreach inst $spares {
        if {![[$inst getMaster] isSequential]} continue
        incr spare_flop_count
        set net [[$inst findITerm CLK] getNet]
        set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {![dict exists $unit_clocks $name]} {
          lappend faults "[$inst getName]/CLK is on $name, which no register of $unit takes"
        }
        dict set spare_clocks $name 1
      }
      set wanted [expr {min($spare_flop_count, [dict size $unit_clocks])}]
      judge [expr {[dict size $spare_clocks] >= $wanted}] \
        "spares $label: flip-flops on [dict size $spare_clocks] of the unit's [dict size $unit_clocks] clock nets ($wanted at least)"
    }
    set far 0
    if {[llength $xs] > 0 && [llength $spares] > 0} {
      set unit_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set unit_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      set spare_x [lindex [lsort -integer [lmap inst $spares {lindex [$inst getLocation] 0}]] [expr {[llength $spares] / 2}]]
      set spare_y [lindex [lsort -integer [lmap inst $spares {lindex [$inst getLocation] 1}]] [expr {[llength $spares] / 2}]]
      foreach inst $spares {
        lassign [$inst getLocation] x y
        if {abs($x - $spare_x) + abs($y - $spare_y) > [ord::microns_to_dbu 60]} {
          incr far
        }
      }
      set offset [um [expr {abs($spare_x - $unit_x) + abs($spare_y - $unit_y)}]]
    } else {
      set offset inf
    }
    judge [expr {[llength $spares] == $planned && [llength $faults] == 0}] \
      "spares $label: [llength $spares] cells ($planned), $used_count in use[expr {[llength $faults] ? ", [llength $faults] faults, first [lindex $faults 0]" : ""}]"
    judge [expr {$offset <= $reach && $far == 0}] [format "spares %s: %s from the unit's registers (%d at most), %d cells over 60 um from the cluster" \
      $label [expr {$offset eq "inf" ? "no distance measured" : [format "%.0f um" $offset]}] $reach $far]
  }

  set strangers [dict keys [dict filter $in_use value 0]]
  judge [expr {[llength $strangers] == 0}] \
    "[dict size $in_use] spares listed in use[expr {[llength $strangers] ? ", [llength $strangers] of them in no cluster, such as [lindex $strangers 0]" : ""}]"
}

# Decap: the planned capacitance, beside the clock cells and spread over the band
if {$stage eq "final"} {
  set capacitance [dict get $settings DECAP_CELLS]
  set bin [ord::microns_to_dbu 200]
  set sum_ff 0.0
  set decap_count 0
  set decap_bins {}
  set free_bins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      dict set free_bins [expr {$x / $bin}],[expr {$y / $bin}] 1
    }
    if {![dict exists $capacitance $master]} continue
    set sum_ff [expr {$sum_ff + [dict get $capacitance $master]}]
    incr decap_count
    lassign [$inst getLocation] x y
    dict set decap_bins [expr {$x / $bin}],[expr {$y / $bin}] 1
  }
  set target [dict get $settings DECAP_TARGET_PF]
  judge [expr {$sum_ff / 1000 >= $target}] [format "decap %d cells, %.0f pF (%s at least)" $decap_count [expr {$sum_ff / 1000}] $target]
  # Bins that hold fill or decap cells had free sites; those under the macros' channels have none.
  set covered [expr {100.0 * [dict size $decap_bins] / max(1, [dict size $free_bins])}]
  judge [expr {$covered >= 90}] [format "decap in %d of %d bins of 200 um with free sites, %.0f%% (90%% at least)" \
    [dict size $decap_bins] [dict size $free_bins] $covered]
}

if {$misses} {
  puts "check_floorplan: $misses misses on $::env(LAYOUT_DB)"
  exit 1
}
puts "check_floorplan: all targets met on $::env(LAYOUT_DB)"
