# Checks that stop the flow: constraints, macros and supplies

proc check_constraints {} {
  # Every name in the constraints must match an object.
  utl::teeStringBegin
  read_sdc $::env(FUNC_SDC)
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $text]
  if {$misses > 0} {
    error "Constraints: $misses commands in $::env(FUNC_SDC) match nothing."
  }

  if {![check_setup -verbose]} {
    error "Constraints: check_setup found unconstrained endpoints or other gaps."
  }
  puts "Constraints: every name matches and every endpoint is constrained"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < $name} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "Macros: [join $faults {; }]"
  }
  puts "Macros: [llength $macros] placed legally"
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "Supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open} {
    error "Supplies: $open supply pins are unconnected."
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Supplies: every supply pin is connected and both grids are whole"
}
