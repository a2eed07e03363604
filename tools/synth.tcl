set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}
source $::env(SYNTH_RC)

# sources
set channel [open $::env(SYNTH_FILES)]
set files [split [string trim [read $channel]] "\n"]
close $channel

set options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$files

# registers keep their names and bits until the outline is frozen
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $::env(SYNTH_RESETS)]} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# port budgets count from the mean clock arrival at the registers, so the tree must not be charged to them
set_clock_latency 0 [all_clocks]

# the clock gates of the source stay, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages
report_results
report_estimate -path_count 10
report_checks -path_count 5
write_netlist $::env(SYNTH_NETLIST)

# cell counts by threshold flavour
set counts [dict create cells 0 registers 0 RVT 0 LVT 0 SLVT 0 macros 0 area 0.0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
        dict incr counts macros
        continue
    }
    dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $ref]} {
        dict incr counts registers
    }
    set area [get_property $cell area]
    if {$area ne ""} {
        dict set counts area [expr {[dict get $counts area] + $area}]
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts macros]}]
set report [open $out/cells.txt w]
puts $report [format "%-12s %8s %8s %8s %8s %8s %8s %7s %14s" level cells macros registers RVT LVT SLVT slvt% cell_area_um2]
puts $report [format "%-12s %8d %8d %8d %8d %8d %8d %6.1f%% %14.0f" $top [dict get $counts cells] [dict get $counts macros] \
    [dict get $counts registers] [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    [expr {$logic ? 100.0 * [dict get $counts SLVT] / $logic : 0.0}] [dict get $counts area]]
close $report
