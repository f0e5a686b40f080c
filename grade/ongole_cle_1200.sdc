# Ongole-CLE top-level constraints, 1.2 GHz speed grade

# Mode and corner
# SDC_MODE is func, shift or merged. The layout flow uses merged, which leaves
# scan_en free at the functional clocks, so that shift paths get hold repair too.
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
    set clk_period 833.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AHB-Lite clock
if {$sdc_mode eq "shift"} {
    set hclk_period 10000.0
} else {
    set hclk_period 2500.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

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
# Leave them out with SDC_NO_DRIVERS when writing timing views, because the
# block's model would otherwise count the driver's delay into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only memories, in flat timing
# The memories sit inside the slices, so they are loaded only when the top is
# timed flat. The derates are those of constraints/cle_slice.sdc.
set macro_slow_late 1.52
set macro_fast_early 0.69
set macro_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $macro_cells]} {
    set macro_late 1.10
    set macro_early 0.90
    if {$sdc_role in {slow any}} {
        set macro_late $macro_slow_late
    }
    if {$sdc_role in {fast any}} {
        set macro_early $macro_fast_early
    }
    set_timing_derate -cell_delay -late $macro_late $macro_cells
    set_timing_derate -cell_delay -early $macro_early $macro_cells
}

# Port budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Budgets of each interface
if {$sdc_mode eq "shift"} {
    set update_budget [expr {0.30 * $clk_period}]
    set feature_budget [expr {0.30 * $clk_period}]
    set ahb_budget [expr {0.30 * $hclk_period}]
} else {
    set update_budget 360
    set feature_budget 410
    set ahb_budget 1250
}

# Update network, north edge
set_input_delay {*}$core -max $update_budget [get_ports {qry_valid qry_data* corr_ready}]
set_input_delay {*}$core -min 0 [get_ports {qry_valid qry_data* corr_ready}]
set_output_delay {*}$core -max $update_budget [get_ports {qry_ready corr_valid corr_data* corr_last}]
set_output_delay {*}$core -min 0 [get_ports {qry_ready corr_valid corr_data* corr_last}]

# Feature fill, south edge
set_input_delay {*}$core -max $feature_budget [get_ports {feat_valid feat_data*}]
set_input_delay {*}$core -min 0 [get_ports {feat_valid feat_data*}]
set_output_delay {*}$core -max $feature_budget [get_ports feat_ready]
set_output_delay {*}$core -min 0 [get_ports feat_ready]

# AHB-Lite and interrupt, west end
# hresetn is a synchronous reset of the hclk logic, so it is timed like the bus.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# Scan ports
# Chains 0 to 3 run on clk through the slices, and chain 4 holds the hclk
# registers of the AHB interface.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {0.30 * $clk_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.30 * $clk_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$fabric -max [expr {0.30 * $hclk_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$fabric -max [expr {0.30 * $hclk_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[4]}]

# Scan enable in the layout flow
# In merged mode scan_en is left free at the functional clocks, so that shift
# paths get hold repair. It changes only while the clocks run at the 10 ns
# shift period, and crosses the whole die to the slices, so give its paths
# eleven core cycles for setup and keep the hold check at the launch edge.
if {$sdc_mode eq "merged"} {
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]
}

# Core reset
# rst_n is asynchronous and enters only the two-flop synchronizers of each
# clock domain. Bound it to one core period and leave hold unchecked.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Core reset distribution
# The top's synchronous resets and the reset term of its clock-gate enables
# come from the register settled (ongole_cle.sv). It falls only with the reset
# synchronizer's output and then stays low for at least eight cycles, so a
# register that sees the fall one edge late is reset from the second edge on.
# At the first edge after it rises, the top takes no input that can move it
# out of its reset state (no LOAD, no handshake at its ports, nothing from the
# slices), so a register that sees the release one edge late ends in the same
# state as one that sees it on time. Where settled is high for one cycle only,
# it is low again for eight cycles from the next edge. Assertions in
# ongole_cle.sv check both claims in every testbench run. Its paths across the
# die take two cycles for setup, and hold stays at the launch edge. The
# register file reads a copy of its own, regs_rst_n, which no exception names:
# an access that waits at the release loads the acknowledge, the read data and
# the control registers at one edge.
set_multicycle_path -setup 2 -from [get_cells settled*]
set_multicycle_path -hold 1 -from [get_cells settled*]

# Register access crossing
# The only paths between hclk and clk are the four-phase request and
# acknowledge through two-flop synchronizers, the interrupt synchronizer, and
# the address, data and read data that the synchronized handshake qualifies
# while they are held. Bound each direction to the capturing clock's period and
# leave hold unchecked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $hclk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
