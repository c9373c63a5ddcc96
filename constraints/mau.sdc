# Constraints shared by the func and shift modes (ps, fF); the caller sets ::sdc_mode

if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift}} {
  error "mau.sdc: set ::sdc_mode to func or shift before sourcing it"
}

# Clocks
# A revision at another core clock (the clock raise) names its period and its vector
# output budget in ::func_clk_period and ::func_output_delay before it reads func.sdc.
if {$::sdc_mode eq "func"} {
  set clk_period [expr {[info exists ::func_clk_period] ? $::func_clk_period : 925.9}]
  set ring_period 5000.0
  set ring_setup_uncertainty 150.0
} else {
  set clk_period 10000.0
  set ring_period 10000.0
  set ring_setup_uncertainty 300.0
}
# 3% of the period, rounded up to 0.1 ps (27.8 ps at 925.9 ps)
set clk_setup_uncertainty [expr {ceil(0.03 * $clk_period * 10.0) / 10.0}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold 10.0 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and regfile views are typical only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Test pins
# scan_en and scan_mode are static in each mode. The implementation flow leaves them
# free (::scan_pins_free), so that shift paths get hold repair.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
  set test_value [expr {$::sdc_mode eq "shift" ? 1 : 0}]
  # Mode pins: 0 in func, 1 in shift
  set_case_analysis $test_value [get_ports {scan_en scan_mode}]
}

# Port environment
# The block's timing views for chip integration (::handoff_views) leave the clock
# ports undriven, since the timing model would count the driver into every arc.
if {[info exists ::handoff_views] && $::handoff_views} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 10.0 [all_inputs]
set_load 10.0 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# The resets are clocked ports here too. Their bounds below cover what the
# synchronizers see.
set core_inputs [get_ports {phv_in_valid phv_in_data[*] scan_en scan_mode rst_n}]
set core_outputs [get_ports {phv_out_valid phv_out_data[*]}]
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]

set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
if {$::sdc_mode eq "func" && [info exists ::func_output_delay]} {
  set core_output_delay $::func_output_delay
} else {
  set core_output_delay [expr {0.38 * $clk_period}]
}
set_output_delay {*}$core_outside -max $core_output_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

if {$::sdc_mode eq "func"} {
  set ring_input_delay 2500.0
  set ring_output_delay 2500.0
} else {
  set ring_input_delay [expr {0.40 * $ring_period}]
  set ring_output_delay [expr {0.38 * $ring_period}]
}
set_input_delay {*}$ring_outside -max $ring_input_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_output_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports: chains 0 to 14 on clk, chain 15 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_output_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.38 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# Resets and crossings
# rst_n asserts asynchronously and is released through its own synchronizer, so the
# path to the synchronizers and the scan bypass is bounded to one clk period, input
# delay included, rather than timed to an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n needs no hold check, because its release is synchronized.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is bounded like rst_n, to one ring_clk period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# ring_rst_n needs no hold check, because its release is synchronized.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings are bounded to one clk period, so that a crossing word settles well
# within the two destination cycles that its qualifying toggle takes to synchronize.
set crossing_bound $clk_period

# Core to ring: the response, acknowledge and core_down are held data or toggles that
# the ring side reads only behind a two-flop synchronizer, so the path is bounded.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# Core to ring hold is not checked, because the held data is stable for many cycles.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: the held request, its toggle and ring_down cross the same way.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# Ring to core hold is not checked, for the same reason.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
