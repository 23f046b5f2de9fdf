# Clock arrival by sink group at one corner in functional mode, without derates
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(CHECK_CORNER)
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_[string map {m40C m55C} $corner].lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(FUNC_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)

# Sink groups, the first pattern that matches a clock pin wins
set groups {
  clk_core {u_chan_input.pin_* "channel input registers" *.u_macro/* "SRAM clock pins" * "other core sinks"}
  clk_fmt {u_passthrough.stage1_* "pass-through stage 1" u_passthrough.stage2_* "pass-through stage 2"
    u_passthrough.stage3_* "pass-through stage 3" *.u_macro/* "dump buffer read port" u_dump_reader.* "dump reader"
    * "other fmt sinks"}
  clk_ring {* "ring sinks"}
}

puts [format "%-16s %-8s %-26s %5s %7s %7s %7s" corner clock group sinks earliest mean latest]
dict for {clock patterns} $groups {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} continue
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      error "Clock groups: no clock arrival at $name"
    }
    foreach {pattern group} $patterns {
      if {[string match $pattern $name]} {
        dict lappend arrivals $group $arrival
        break
      }
    }
  }
  foreach {pattern group} $patterns {
    if {![dict exists $arrivals $group]} {
      error "Clock groups: no sink of $clock in the group $group"
    }
    set values [dict get $arrivals $group]
    puts [format "%-16s %-8s %-26s %5d %7.3f %7.3f %7.3f" $corner $clock $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
