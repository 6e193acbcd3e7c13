# ============================================================
# flat_timing.tcl : one mode and corner of the flat chip
# ============================================================

if {[catch {

# design
foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# parasitics
# Each partition instance takes the partition's own extraction under its path.
proc annotate {} {
    read_spef $::top_spef
    foreach part $::parts { read_spef -path $part $::part_spef }
}
annotate
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# constraints
# The budget procedures measure the tree only once clock_tree_built is set, as in sign-off.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
# At the top's sign-off the partitions are timing models, so the top's
# port budgets are measured against its own registers. The flat run
# keeps that reference: each time sign-off's budget procedures are read, their
# list of registers leaves out the partitions'.
proc keep_top_registers {} {
    catch {rename ::clock_arrival::latencies_all {}}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [::clock_arrival::latencies_all $skip] {
            dict filter $pins script {pin corners} {expr {![string match u_part* [sta::get_full_name $pin]]}}
        }
    }
}
rename source ::flat_source
proc source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[string match */signoff/sdc.tcl [lindex $args end]]} {
        keep_top_registers
    }
    return $result
}

cd $root
foreach file $sdc { source $file }
cd $out
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
write_sdc -no_timestamp -digits 6 effective.sdc

# A net's reduced model is kept from the arrival search of the budgets, so the SPEF is read again.
annotate

# slack
foreach side {max min} {
    report_worst_slack -$side -digits 6 > worst_$side.rpt
    report_tns -$side -digits 6 > tns_$side.rpt
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
        -format json -digits 6 > paths_$side.json
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > paths_$side.rpt
}

# partition boundary
# Clock pins and pins that case analysis holds constant are left out of -through, because they
# carry no data path, and in shift a search through the clock pin had not ended after eight minutes.
proc inside_loads {part pin} {
    set net [get_nets -quiet $part/[string range [get_full_name $pin] [string length $part/] end]]
    if {![llength $net]} { return {} }
    lmap load [get_pins -quiet -of_objects $net] { if {[sta::pin_direction $load] ne "input"} continue; set load }
}
file mkdir boundary
foreach part $parts {
    foreach {way direction} {in input out output} {
        set file boundary/${part}_$way
        set kinds [open $file.pins w]
        set pins {}
        foreach pin [get_pins -quiet -filter "direction == $direction" $part/*] {
            set kind timed
            if {$way eq "in"} {
                set loads [inside_loads $part $pin]
                if {![llength $loads]} {
                    set kind unloaded
                } elseif {[llength [lmap load $loads { if {![sta::is_clock $load]} continue; set load }]]} {
                    set kind clock
                } elseif {![llength [lmap load $loads { if {[sta::pin_sim_logic_value $load] in {0 1}} continue; set load }]]} {
                    set kind constant
                }
            }
            puts $kinds "$kind\t[get_full_name $pin]"
            if {$kind eq "timed"} { lappend pins $pin }
        }
        close $kinds
        foreach side {max min} {
            if {![llength $pins]} {
                close [open ${file}_$side.json w]
                continue
            }
            report_checks -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack -format json -digits 6 > ${file}_$side.json
        }
    }
}

# clock insertion delay
# Each register clock pin and each first cell behind a partition's clock pin gets the mean of its
# early and late arrival, the measure that sign-off's budget procedures take of the tree.
set latency [open latency.tsv w]
set seconds_to_ns 1e9
dict for {clock pins} [::clock_arrival::latencies $macros] {
    dict for {pin corners} $pins {
        dict for {scene time} $corners {
            puts $latency [join [list register $clock [get_full_name $pin] [format %.6f [expr {$time * $seconds_to_ns}]]] \t]
        }
    }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $latency [join [list reference {*}[split $key ,]] \t]
}
foreach part $parts {
    foreach pin [get_pins -quiet -filter "direction == input" $part/*] {
        foreach load [inside_loads $part $pin] {
            if {![sta::is_clock $load]} continue
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise] {
                dict for {scene time} $corners {
                    puts $latency [join [list boundary $clock [get_full_name $pin] [get_full_name $load] \
                        [format %.6f [expr {$time * $seconds_to_ns}]]] \t]
                }
            }
        }
    }
}
close $latency

} message]} {
    puts "Error: $message"
    exit 1
}
puts "FLAT TIMING DONE"
