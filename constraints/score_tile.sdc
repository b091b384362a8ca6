# score_tile constraints (ASAP7 units: ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "score_tile.sdc: unknown mode '$mode'"
}

# core_clk
set period [dict get {func 1000 shift 5000} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# scan_en is held low in functional operation and high in shift, so each mode
# times only its own path into the scan flops and the clock gates' test pins.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# electrical limits
# Half the library's 320 ps limit, so that slow edges on long nets don't eat
# into the adder tree's thin margin.
set_max_transition 160 [current_design]
set_max_fanout 24 [current_design]

# input drivers and output load
# The engine drives every input, the clock included, through a medium buffer, and
# each output sees one buffer input and a short wire. The tile's timing views are
# written with score_tile_views set and no driver, because write_timing_model
# would add the driver's delay to every arc.
if {!([info exists ::score_tile_views] && $::score_tile_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set tile_outputs [get_ports {out_valid out_stat out_data[*] scan_out[*]}]
set_load 4 $tile_outputs

# port budgets
# The tile's inputs come from the engine's column registers, one cycle ahead of the
# tile's input register, and its outputs are taken by the east port register one
# cycle after the tile's output register. On the engine side the worst hop carries
# clock-to-output (about 50 ps), up to 400 um of buffered wire along the band or
# the outer strip (about 220 ps), 100 ps of skew between the levels, the 25 ps
# uncertainty and setup (about 20 ps), so it needs about 420 ps of the cycle. Half
# the period on each side leaves both levels margin. The minimum delays are taken
# as zero, which covers an engine register placed right at the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {$period / 2}]

set tile_inputs [get_ports {rst_n score_scale[*] key_valid key_chunk key_data[*]
  key_scale[*] key_pos[*] key_flag key_first key_last qload_valid qload_index[*]
  qload_data[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

set_output_delay {*}$outside -max $budget $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
