# ============================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================

# arguments: LEVEL OUT_DIR SDC THREADS RTL_FILES..
lassign $argv level out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set defines {}

# grade
# A grade other than the base names its SRAM and its design's defines.
if {[info exists ::env(SYNTH_SRAM)] && $::env(SYNTH_SRAM) ne ""} {
    set sram $::env(SYNTH_SRAM)
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    set defines $::env(SYNTH_DEFINES)
}

# libraries
# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

set_thread_count $threads

# clock gate
# The kit marks its integrated clock gate dont_use. Inferred gates get SCE on a
# constant here, and the layout's scan step moves it to test_mode.
set clock_gate_cell sg13g2_slgcp_1
unset_dont_use $clock_gate_cell

# layout margin
# Paths between registers are built 5% longer than the derated estimate, to leave
# room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# register rules
# Registers keep their names and stay apart, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# Enables of fewer bits keep their multiplexers, which cost less than a gate and its tree.
set_clock_gating -cells $clock_gate_cell -min_bits 8

# hierarchy
# Units stay modules through the build so that cells can be counted per unit.
set_keep_hierarchy -all -across

# sources
set define_options {}
foreach define $defines {
    lappend define_options -define $define
}
if {$level eq "mtd_top"} {
    set_reset_inputs {rst_n ring_rst_n}
    read_rtl -top mtd_top -blackbox mtd_part {*}$define_options $rtl_files
} else {
    set_reset_inputs rst_n
    read_rtl -top $level {*}$define_options $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

# kit cells placed by the RTL
# Clock gates, clock muxes and clamp gates stay exactly as written.
set placed_cells [get_cells -hierarchical -quiet -filter {ref_name =~ sg13g2_*}]
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}
puts "kit cells held: [llength $placed_cells]"

synthesize -stages $out_dir/stages

# equivalence hints
# The hints name the clock gates, which the checker must read as enables.
write_hints $out_dir/stages

# cells per unit
# Cells of kept modules are named UNIT/..., and the rest are the level's own glue logic.
# Macros are the SRAMs in the partition and the partitions in the top.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set units {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    set unit [expr {$slash > 0 ? [string range $name 0 $slash-1] : "(glue)"}]
    set area [get_property $cell area]
    set master [get_property $cell ref_name]
    set kind other
    if {![string match sg13g2_* $master]} {
        set kind macros
    } elseif {[dict exists $registers $name]} {
        set kind registers
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[string match sg13g2_tie* $master]} {
        set kind ties
    }
    foreach row [list $unit (total)] {
        if {$row ni $units} {
            lappend units $row
            foreach key {cells registers buffers ties macros other area} {
                set count($row,$key) 0
            }
        }
        incr count($row,cells)
        incr count($row,$kind)
        set count($row,area) [expr {$count($row,area) + ($area eq "" ? 0.0 : $area)}]
    }
}
set report [open $out_dir/cells_per_unit.txt w]
puts $report [format "%-24s %8s %9s %8s %6s %6s %12s" unit cells registers buffers ties macros area_um2]
foreach row [lsort $units] {
    puts $report [format "%-24s %8d %9d %8d %6d %6d %12.1f" $row $count($row,cells) \
        $count($row,registers) $count($row,buffers) $count($row,ties) $count($row,macros) $count($row,area)]
}
close $report

# reports
report_results                  > $out_dir/results.txt
report_cell_usage               > $out_dir/cells_by_module.txt
report_cell_usage -flat         > $out_dir/cells_flat.txt
report_design_area              > $out_dir/area.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_check_types -violators   > $out_dir/electrical.txt
report_self_check               > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# netlist
write_netlist -flat -paths $out_dir/$level.v
