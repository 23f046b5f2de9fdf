# Via resistance for extraction from the technology LEF. The platform's RC settings give each cut a
# tenth of the LEF's resistance, which made the ECO read the clock trunks' delays short of
# sign-off's, so a flow that sets ECO_CUT_RESISTANCE to lef takes the LEF's values instead.
if {[info exists ::env(ECO_CUT_RESISTANCE)] && $::env(ECO_CUT_RESISTANCE) ne ""} {
  if {$::env(ECO_CUT_RESISTANCE) ne "lef"} {
    error "ECO_CUT_RESISTANCE is $::env(ECO_CUT_RESISTANCE), not lef"
  }
  set file [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set cuts 0
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER (\w+)$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END (\w+)$} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL"} {
        puts [format "Cut resistance of %s: %.2f ohm in the database, %s in the LEF" $layer [$tech_layer getResistance] $ohms]
        $tech_layer setResistance $ohms
        incr cuts
      }
    }
  }
  close $file
  if {$cuts < 5} {
    error "Cut resistance: only $cuts cut layers with a resistance in $::env(TECH_LEF)"
  }
}
