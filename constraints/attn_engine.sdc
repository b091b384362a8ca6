# attn_engine constraints (ps, fF); mode from SIGNOFF_MODE
source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)] && ![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
}
set mode [expr {[info exists SIGNOFF_MODE] ? $SIGNOFF_MODE : "func"}]

# clocks
if {$mode eq "shift"} {
    set core_period 5000
    set ring_period 5000
} else {
    set core_period 1000
    set ring_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan enable
# Sign-off holds scan_en per mode. The flow runs without SIGNOFF_MODE and leaves it
# free, so that shift paths get their hold repair in the same run as the functional ones.
if {[info exists SIGNOFF_MODE]} {
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }
}

proc ports_except {ports names} {
    set kept {}
    foreach port $ports {
        if {[get_full_name $port] ni $names} {
            lappend kept $port
        }
    }
    return $kept
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk ports
set core_outside [at_mean_arrival core_clk]

set fill_in [get_ports -filter "direction == input" fill_*]
set fill_out [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_outside -max 375 $fill_in
set_input_delay {*}$core_outside -min 0 $fill_in
set_output_delay {*}$core_outside -max 375 $fill_out
set_output_delay {*}$core_outside -min 0 $fill_out

set desc_in [get_ports -filter "direction == input" desc_*]
set desc_out [get_ports -filter "direction == output" desc_*]
set_input_delay {*}$core_outside -max 400 $desc_in
set_input_delay {*}$core_outside -min 0 $desc_in
set_output_delay {*}$core_outside -max 400 $desc_out
set_output_delay {*}$core_outside -min 0 $desc_out

set p_out [get_ports p_*]
set_output_delay {*}$core_outside -max 400 $p_out
set_output_delay {*}$core_outside -min 0 $p_out

set stat_in [get_ports -filter "direction == input" stat_*]
set stat_out [get_ports -filter "direction == output" stat_*]
set_input_delay {*}$core_outside -max 415 $stat_in
set_input_delay {*}$core_outside -min 0 $stat_in
set_output_delay {*}$core_outside -max 415 $stat_out
set_output_delay {*}$core_outside -min 0 $stat_out

# ring_clk ports
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan ports
# Chain 23 runs through the ring_clk registers and every other chain through core_clk.
# Scan ports only toggle in shift mode, and they get a fifth of the core_clk period
# outside the block in either mode.
set scan_outside [expr {$core_period / 5}]
set core_scan_in [ports_except [get_ports {scan_in[*]}] {scan_in[23]}]
set core_scan_out [ports_except [get_ports {scan_out[*]}] {scan_out[23]}]
set_input_delay {*}$core_outside -max $scan_outside $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_outside $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $scan_outside [get_ports {scan_in[23]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_outside -max $scan_outside [get_ports {scan_out[23]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[23]}]

# scan_en reaches registers of both clocks.
set_input_delay {*}$core_outside -max $scan_outside [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $scan_outside [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# In the flow scan_en is free, but it only ever switches in shift mode, where every
# clock runs at 5000 ps. Its paths to both clocks are bounded by that period, so
# that the flow does not chase 1 ns through its 4,000-odd loads. Sign-off holds it
# constant in both modes, so this bound never reaches sign-off.
if {![info exists SIGNOFF_MODE]} {
    set_max_delay 5000 -from [get_ports scan_en]
}

# resets
# Both resets are asynchronous at the pin and only reach the reset synchronizers.
# Their assertion is bounded to one core_clk period and their removal is not timed,
# because release is synchronized inside the design.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock domain crossings
# core_clk and ring_clk are asynchronous. The configuration and status snapshots cross
# through a request and acknowledge pair of synchronizers while the data stays stable,
# so each crossing is bounded to one core_clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
