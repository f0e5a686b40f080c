# Ongole-CLE slice constraints, 1.2 GHz speed grade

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
# The grade closes on B0's hold uncertainty and transition limit
if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 833.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan enable
if {$sdc_mode eq "func"} {
    # Hold scan enable low, so that functional mode times no shift path
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Hold scan enable high, so that shift mode times the chains and open clock gates
    set_case_analysis 1 [get_ports scan_en]
}

# Design rules
set_max_transition 120 [current_design]
set_max_transition 120 -clock_path [all_clocks]
set_max_transition 120 -data_path [all_clocks]
set_load 10 [all_outputs]

# Port drivers
# Left out with SDC_NO_DRIVERS when writing timing views
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only memories
# The derates of the 1.1 GHz constraints: the cells' largest SS/TT ratio
# (1.44) times the 5% OCV late at the slow corner, their FF/TT ratio (0.73)
# early at the fast one, and 10% each way at other corners
set macro_late 1.10
set macro_early 0.90
if {$sdc_role in {slow any}} {
    set macro_late 1.52
}
if {$sdc_role in {fast any}} {
    set macro_early 0.69
}
set_timing_derate -cell_delay -late $macro_late [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early $macro_early [get_lib_cells */fakeram_256x128]

# Port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Top-level interface
# Budgets by group, from flat timing of A0's routed top at 0.833 ns
# (runs/g1200.rst, diagnosis): the longest outside trip at SS over the eight
# placements, and the shortest at FF for the minimum.
# - qv_data: from the centre to u_slice_7's far corner, 550 ps
# - bc, rst_n, fill control: 512 ps at most; 60%, since bc_valid gates the
#   query buffer's clocks, whose early gates leave no more time inside
# - fill_data: from the south strip under each slice, 231 ps
# - ps and fill_busy: back to the centre, 388 and 376 ps before the
#   capturing register's setup
proc slice_budget {ports fraction minimum direction} {
    global core clk_period sdc_mode
    # The minimum is the driving register's own, in scan shift too
    if {$sdc_mode eq "shift"} {
        set fraction 0.30
    }
    set ports [get_ports $ports]
    if {$direction eq "in"} {
        set_input_delay {*}$core -max [expr {$fraction * $clk_period}] $ports
        set_input_delay {*}$core -min $minimum $ports
    } else {
        set_output_delay {*}$core -max [expr {$fraction * $clk_period}] $ports
        set_output_delay {*}$core -min $minimum $ports
    }
}
slice_budget {qv_data*} 0.68 20 in
slice_budget {bc_* rst_n fill_start fill_valid} 0.60 40 in
slice_budget {fill_data*} 0.36 40 in
slice_budget {ps_*} 0.54 0 out
slice_budget {fill_busy} 0.60 0 out

# Scan ports
set scan_budget [expr {0.30 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
