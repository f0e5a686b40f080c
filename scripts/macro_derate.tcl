# Macro corner derates

set liberty_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set families {AO INVBUF OA SIMPLE SEQ}
set thresholds {RVT LVT SLVT}

# Count only the operating region, with inputs within the 160 ps transition
# limit and loads up to about a fanout of eight
set max_slew_ps 160.0
set max_load_ff 11.52

# Read the arguments
set check_files {}
if {[lindex $argv 0] eq "-check"} {
    set check_files [lrange $argv 1 end]
    if {![llength $check_files]} {
        puts stderr "macro_derate: -check needs at least one SDC file"
        exit 2
    }
} elseif {[llength $argv]} {
    puts stderr "usage: tclsh scripts/macro_derate.tcl ?-check FILE.sdc ..?"
    exit 2
}

# Find one Liberty file of a family, threshold and corner
proc liberty_file {family threshold corner} {
    global liberty_dir
    set found [glob -nocomplain -directory $liberty_dir "asap7sc7p5t_${family}_${threshold}_${corner}_nldm_*.lib*"]
    # Skip the later reissue of one FF file, so that every corner compares like releases
    set found [lsearch -all -inline -not $found *_250407.*]
    if {[llength $found] != 1} {
        error "expected one Liberty file for $family $threshold $corner in $liberty_dir, found [llength $found]"
    }
    return [lindex $found 0]
}

# Read the delay tables of one file into a dict keyed by cell, pin, arc and table
proc read_delays {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel

    set tables {}
    set cell ""
    set pin ""
    set arc 0
    set kind ""
    set rows {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell [regsub {_ASAP7_75t_[A-Z]+$} $name ""]
            set pin ""
        } elseif {[regexp {^pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
            set arc 0
        } elseif {[regexp {^timing\s*\(} $line]} {
            incr arc
        } elseif {[regexp {^(cell_rise|cell_fall)\s*\(} $line -> kind]} {
            set rows {}
            set index1 {}
            set index2 {}
        } elseif {$kind ne "" && [regexp {^index_1\s*\(\s*"([^"]*)"} $line -> values]} {
            set index1 [split [string map {" " ""} $values] ,]
        } elseif {$kind ne "" && [regexp {^index_2\s*\(\s*"([^"]*)"} $line -> values]} {
            set index2 [split [string map {" " ""} $values] ,]
        } elseif {$kind ne "" && [regexp {^(?:values\s*\(\s*)?"([-0-9.eE, ]+)"} $line -> values]} {
            lappend rows [split [string map {" " ""} $values] ,]
        }
        if {$kind ne "" && [llength $rows] && [regexp {\);$} $line]} {
            dict set tables [list $cell $pin $arc $kind] [list $index1 $index2 $rows]
            set kind ""
        }
    }
    return $tables
}

# Collect ratios between two corners over the operating region
proc corner_ratios {base other} {
    global max_slew_ps max_load_ff
    set ratios {}
    dict for {key table} $base {
        if {![dict exists $other $key]} continue
        lassign $table index1 index2 rows
        lassign [dict get $other $key] other_index1 other_index2 other_rows
        if {$index1 ne $other_index1 || $index2 ne $other_index2} continue
        foreach slew $index1 row $rows other_row $other_rows {
            if {$slew > $max_slew_ps} continue
            foreach load $index2 value $row other_value $other_row {
                if {$load ne "" && $load > $max_load_ff} continue
                if {$value > 1.0} { lappend ratios [expr {$other_value / $value}] }
            }
        }
    }
    return $ratios
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Measure every family and threshold
# The memories have a typical Liberty view only, so the constraints scale
# their delays by the standard cells' own corner ratios.
set slow_medians {}
set fast_medians {}
foreach threshold $thresholds {
    foreach family $families {
        set typical [read_delays [liberty_file $family $threshold TT]]
        set slow [corner_ratios $typical [read_delays [liberty_file $family $threshold SS]]]
        set fast [corner_ratios $typical [read_delays [liberty_file $family $threshold FF]]]
        if {![llength $slow] || ![llength $fast]} {
            puts stderr "macro_derate: no comparable delay tables in $family $threshold"
            exit 1
        }
        lappend slow_medians [median $slow]
        lappend fast_medians [median $fast]
        puts [format "%-7s %-5s %6d points   SS/TT %.3f   FF/TT %.3f" $family $threshold [llength $slow] [median $slow] [median $fast]]
    }
}

# Take the family that moves most, since the memory's own devices are unknown
set slow_ratio [tcl::mathfunc::max {*}$slow_medians]
set fast_ratio [tcl::mathfunc::min {*}$fast_medians]
puts [format "largest slow-down SS/TT %.3f, largest speed-up FF/TT %.3f" $slow_ratio $fast_ratio]

# Derates that the SDC should carry, with the 5% OCV on top
set ocv 0.05
set slow_late [expr {$slow_ratio * (1 + $ocv)}]
set fast_early [expr {min(0.90, $fast_ratio * (1 - $ocv))}]
puts [format "macro derate: slow corner late %.2f, fast corner early %.2f" $slow_late $fast_early]

# Compare with the constraint files
set failed 0
foreach path $check_files {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {name wanted} [list macro_slow_late $slow_late macro_fast_early $fast_early] {
        if {![regexp "set\\s+$name\\s+(\[0-9.\]+)" $text -> given]} {
            puts "FAIL $path: no value for $name"
            incr failed
        } elseif {abs($given - $wanted) > 0.01} {
            puts [format "FAIL %s: %s is %s, measured %.2f" $path $name $given $wanted]
            incr failed
        } else {
            puts [format "ok   %s: %s %s" $path $name $given]
        }
    }
}
exit [expr {$failed > 0}]
