# Ongole-CLE synthesis

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set platform_dir [file join $env(FLOW_HOME) platforms asap7]
set_thread_count $env(SYNTH_THREADS)
puts "synth: $top into $out_dir, thresholds $env(SYNTH_VT), $env(SYNTH_THREADS) threads"

# Slow-corner cells, memories last
set lib_dir [file join $platform_dir lib NLDM]
foreach vt $env(SYNTH_VT) {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Keep to cells that the layout can scan and route
# Every flop must be a DFFHQN, which the layout swaps for its SDFH twin. The
# ICG cells stay barred for inference, and the instantiated gates remain.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Wires of the process
read_lef -tech [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $env(SYNTH_VT) {
    set tag [string map {VT ""} $vt]
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach lef $env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
flow_source [file join $platform_dir setRC.tcl]

# Layout margin
# The figures give paths between registers 5% more derate than the constraints,
# so that placement starts from met timing. They also take the clock tree's
# latency as zero, because the port budgets count from the registers' mean
# clock arrival and not from the clock port.
set_layout_estimate -figures $env(SYNTH_FIGURES)

# Registers as the RTL names them
# Sign-off compares registers with the RTL by name, so none is merged, dropped
# for being constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set rtl_options {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$env(SYNTH_RTL)

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build
synthesize -effort $env(SYNTH_EFFORT)
write_netlist $out_dir/synth.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -violators > $out_dir/design_rules.txt

# Count cells by kind and threshold
set total 0
set flops 0
set gates 0
set thresholds {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    incr total
    if {[string match DFF* $ref]} {
        incr flops
    }
    if {[string match ICG* $ref]} {
        incr gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> tag]} {
        dict incr thresholds $tag
    }
}
set lines [list "cells $total" "flops $flops" "clock_gates $gates"]
dict for {tag count} $thresholds {
    lappend lines [format "vt_%s %d %.1f%%" $tag $count [expr {100.0 * $count / max(1, $total)}]]
}
lappend lines [format "worst_slack_ps %.1f" [worst_slack -max]]
lappend lines [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
set summary [open $out_dir/summary.txt w]
puts $summary [join $lines "\n"]
close $summary
puts "synth: [join $lines {, }]"
