# Nominal parasitics of a routed database, which each corner scales through the SPEF's unit
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(LAYOUT_DB) has no routed signal net to extract"
}

# The flow's RC settings leave 2 ohm a cut in the database. The kit's technology LEF gives the
# values below, which extraction takes instead.
set tech [[ord::get_db] getTech]
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(NOMINAL_SPEF)
