# Mollymawk-2SB, functional mode

# Clocks
create_clock -name clk_core -period 10 [get_ports clk_core]
create_clock -name clk_fmt -period 25 [get_ports clk_fmt]
create_clock -name clk_ring -period 100 [get_ports clk_ring]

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

# Test logic off
# Scan enable is low in functional use, so the scan flops take D and the clock
# gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay -clock clk_ring -max 45.0 [get_ports ring_in_*]
set_input_delay -clock clk_ring -min 5.0 [get_ports ring_in_*]
set_output_delay -clock clk_ring -max 45.0 [get_ports ring_out_*]
set_output_delay -clock clk_ring -min 5.0 [get_ports ring_out_*]

# Scan data, south
# While scan_en is low the scan inputs reach only scan pins that are not
# selected, so here they are bounded like asynchronous inputs and hold is not
# checked. The zero input delay gives the bound a clocked start, which keeps the
# first flop of each chain constrained.
set_input_delay -clock clk_core 0 [get_ports scan_in*]
set_max_delay 10 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# The scan outputs carry chain ends, which the tester reads only while
# shifting. A chain may end in any domain, so the output delay names all three
# clocks, and it only marks the ports as constrained.
set_output_delay -clock clk_core 0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_fmt 0 -add_delay [get_ports scan_out*]
set_output_delay -clock clk_ring 0 -add_delay [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# Resets
# Each reset pin feeds only the synchronizer of its own domain, which takes it
# at any time. The delay to those flops is bounded to one core period, and hold
# is not checked because release is timed by the synchronizer itself. The zero
# input delay only gives the bound a clocked start.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fmt 0 [get_ports rst_fmt_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]
set_max_delay 10 -ignore_clock_latency -from [get_ports {rst_core_n rst_fmt_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fmt_n rst_ring_n}]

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

# Data from another clock enters only at those D pins. A qualified-data
# register loads only while a synchronized request or acknowledge says that the
# source holds its value. The delay is bounded to one core period and hold is
# not checked, because the capture is not in step with the source. Paths from
# the register's own clock, such as its load enable, stay timed, and so do the
# scan pins, since the chain hops between trees are real hold paths in shift.
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
set_false_path -hold -from [get_clocks {clk_fmt clk_ring}] -to [crossing_ends clk_core]
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
set_false_path -hold -from [get_clocks {clk_core clk_ring}] -to [crossing_ends clk_fmt]
set_max_delay 10 -ignore_clock_latency -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
set_false_path -hold -from [get_clocks {clk_core clk_fmt}] -to [crossing_ends clk_ring]
