# Mollymawk-2SB, scan shift mode

# Clocks
# The tester drives one 25 MHz clock on all three clock pins, so the three
# clocks have the same period and waveform and are timed together. A chain hop
# from one tree to another is then an ordinary path, and its hold check sees the
# difference in insertion delay.
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_fmt -period 40 [get_ports clk_fmt]
create_clock -name clk_ring -period 40 [get_ports clk_ring]

set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -setup 0.8 [get_clocks clk_fmt]
set_clock_uncertainty -setup 2.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fmt clk_ring}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads, in the library's ns and pF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Resets held off
# The tester holds the three reset pins high while it shifts, so a shifted
# pattern never resets a domain.
set_case_analysis 1 [get_ports {rst_core_n rst_fmt_n rst_ring_n}]

# Channelizer, north, on clk_core
set_input_delay -clock clk_core -max 4.5 [get_ports chan_*]
set_input_delay -clock clk_core -min 0.8 [get_ports chan_*]

# Pass-through, west to east, on clk_fmt
set_input_delay -clock clk_fmt -max 12.0 [get_ports pt_in_*]
set_input_delay -clock clk_fmt -min 1.0 [get_ports pt_in_*]
set_output_delay -clock clk_fmt -max 12.0 [get_ports pt_out_*]
set_output_delay -clock clk_fmt -min -1.0 [get_ports pt_out_*]

# Dump stream to the formatter, east, on clk_fmt
set_input_delay -clock clk_fmt -max 11.0 [get_ports m_axis_tready]
set_input_delay -clock clk_fmt -min 1.0 [get_ports m_axis_tready]
set_output_delay -clock clk_fmt -max 11.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay -clock clk_fmt -min -1.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# Controller ring, south, on clk_ring
# The ring pins take the south tester budget here, because 45 ns does not fit
# a 40 ns period.
set_input_delay -clock clk_ring -max 18.0 [get_ports ring_in_*]
set_input_delay -clock clk_ring -min 2.0 [get_ports ring_in_*]
set_output_delay -clock clk_ring -max 18.0 [get_ports ring_out_*]
set_output_delay -clock clk_ring -min 2.0 [get_ports ring_out_*]

# Scan, south, on all three clocks
# The scan pins belong to the tester clock, which arrives on all three clock
# pins at once, and a chain may start or end in any domain. Each scan port is
# therefore timed against every clock. The checks differ only by each clock's
# uncertainty, so clk_ring sets the margin.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock clk_core -max 18.0 -add_delay $scan_inputs
set_input_delay -clock clk_core -min 2.0 -add_delay $scan_inputs
set_input_delay -clock clk_fmt -max 18.0 -add_delay $scan_inputs
set_input_delay -clock clk_fmt -min 2.0 -add_delay $scan_inputs
set_input_delay -clock clk_ring -max 18.0 -add_delay $scan_inputs
set_input_delay -clock clk_ring -min 2.0 -add_delay $scan_inputs
set_output_delay -clock clk_core -max 18.0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_core -min 2.0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_fmt -max 18.0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_fmt -min 2.0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_ring -max 18.0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_ring -min 2.0 -add_delay [get_ports scan_out*]

# Crossings between clk_core, clk_fmt and clk_ring
# Synchronizer first flops (meta_q) and qualified-data registers (*_cdc_q) of
# one clock, by their D pins
proc crossing_ends {clock} {
  set ends {}
  foreach pin [all_registers -clock $clock -data_pins] {
    set name [get_full_name $pin]
    if {[string match {*meta_q*/D} $name] || [string match {*_cdc_q*/D} $name]} {
      lappend ends $pin
    }
  }
  if {![llength $ends]} {
    error "no synchronizer or qualified-data register captures on $clock"
  }
  return $ends
}

# The functional crossings stay bounded as in the functional mode, because no D
# pin captures while shifting. Paths from the register's own clock stay timed,
# and so do the scan pins, which carry the chain hops between trees.
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
set_false_path -hold -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
set_false_path -hold -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
set_false_path -hold -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
