# Ongole-CLE slice constraints

# Mode and corner
# SDC_MODE is func, shift or merged. The layout flow uses merged, which leaves
# scan_en free at the functional clock, so that shift paths get hold repair too.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift merged}} {
    error "SDC_MODE must be func, shift or merged, not $sdc_mode"
}
set sdc_role any
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sdc_role $::env(SIGNOFF_ROLE)
}

# Core clock
if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 909.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 6 [get_clocks clk]

# Scan enable
if {$sdc_mode eq "func"} {
    # Hold scan enable low, so that functional mode times no shift path
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Hold scan enable high, so that shift mode times the chains and open clock gates
    set_case_analysis 1 [get_ports scan_en]
}

# Design rules
set_max_transition 160 [current_design]
set_load 10 [all_outputs]

# Port drivers
# Leave them out with SDC_NO_DRIVERS when writing timing views, because the
# block's model would otherwise count the driver's delay into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only memories
# The late derate at the slow corner is the standard cells' largest SS/TT delay
# ratio (1.44) times the 5% OCV, and the early one at the fast corner their
# FF/TT ratio (0.73) likewise, as scripts/macro_derate.tcl measures them. Other
# corners take 10% each way. A session without a corner role takes both.
set macro_slow_late 1.52
set macro_fast_early 0.69
set macro_late 1.10
set macro_early 0.90
if {$sdc_role in {slow any}} {
    set macro_late $macro_slow_late
}
if {$sdc_role in {fast any}} {
    set macro_early $macro_fast_early
}
set_timing_derate -cell_delay -late $macro_late [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early $macro_early [get_lib_cells */fakeram_256x128]

# Port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Top-level interface
# Each way, 60% of the period lies outside the slice. In the worst placement
# (u_slice_0 or u_slice_7) fill_start, fill_valid and fill_busy run 650 um to
# the tile control at the centre, about 500 ps at SS with clock-to-output and
# 45 ps of port-register skew, and the boundary registers inside need far less
# than the 337 ps that remain.
set slice_inputs [get_ports {rst_n bc_* qv_data* fill_start fill_valid fill_data*}]
set slice_outputs [get_ports {ps_* fill_busy}]
if {$sdc_mode eq "shift"} {
    set slice_budget [expr {0.30 * $clk_period}]
} else {
    set slice_budget [expr {0.60 * $clk_period}]
}
set_input_delay {*}$core -max $slice_budget $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max $slice_budget $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# Scan ports
set scan_budget [expr {0.30 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
