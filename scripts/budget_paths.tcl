# ============================================================
# budget_paths.tcl : endpoints short of a slack margin
# ============================================================

if {[catch {

# job
foreach name {root top libs netlists spef parts part_spef macros sdc mode corner role margin out} {
    set $name $::env(BUDGET_[string toupper $name])
}
file mkdir $out

# design
foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design $top

# parasitics
proc annotate {} {
    read_spef $::spef
    foreach part $::parts { read_spef -path $part $::part_spef }
}
annotate
report_parasitic_annotation > $out/annotation.rpt

# constraints
# Sign-off times a level in openroad, where the budget procedures leave the macros out of the
# clock's sinks. In sta they would count them, so the list is handed in. At the chip level the
# partitions' registers are left out too, as in the top's sign-off, where they are models.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
proc own_sinks {} {
    proc ::clock_arrival::macros {} { return $::macros }
    if {![llength $::parts]} return
    catch {rename ::clock_arrival::latencies_all {}}
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
        dict map {clock pins} [::clock_arrival::latencies_all $skip] {
            dict filter $pins script {pin corners} {expr {![string match u_part* [sta::get_full_name $pin]]}}
        }
    }
}
rename source ::budget_source
proc source {args} {
    set result [uplevel 1 [list ::budget_source {*}$args]]
    if {[string match */signoff/sdc.tcl [lindex $args end]]} { own_sinks }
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

# The arrival search of the budgets keeps each net's reduced model, so the SPEF is read again.
annotate

# reference pins of the port budgets
set references [open references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] { puts $references [join [split $key ,] \t] }
close $references

# endpoints short of the margin
set seconds_to_ns 1e9
foreach side {max min} {
    report_worst_slack -$side -digits 4 > worst_$side.rpt
    report_tns -$side -digits 4 > tns_$side.rpt
    set table [open endpoints_$side.tsv w]
    puts $table [join {slack_ns check endpoint startpoint launch capture arrival_ns} \t]
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                  -slack_max $margin]
    foreach end $ends {
        set launch [get_property $end startpoint_clock]
        set capture [$end target_clk]
        puts $table [join [list \
            [format %.4f [expr {[$end slack] * $seconds_to_ns}]] [$end check_role] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
            [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
            [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
            [format %.4f [expr {[[$end path] arrival] * $seconds_to_ns}]]] \t]
    }
    close $table
    report_checks -path_delay $side -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -fields {slew cap fanout} -digits 4 > paths_$side.rpt
}

} message]} {
    puts "Error: $message"
    exit 1
}
puts "BUDGET PATHS DONE"
