# ARGUMENTS
# Pairs of key and value, as tools/tools.mk passes them.
array set arg {params {} dont_use {} threads 8}
array set arg $argv

set_thread_count $arg(threads)

# LIBRARIES
# RVT comes first, so that flops and clock buffers are RVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# Flops must map to RVT DFFHQN, whose SDFH twin takes its place at the
# floorplan. Scan flops and clock gates come only from the RTL and the swap.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL} $arg(dont_use)]

# DESIGN
set options {}
foreach param $arg(params) { lappend options -parameter $param }
read_rtl -top $arg(top) {*}$options {*}$arg(sources)
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $arg(sdc)

# MARGINS
# Port budgets count from the mean clock arrival at the registers, so the
# estimate gets no tree depth that would give input paths its latency.
set_layout_estimate -figures {latency 0}

# The scan swap and the tree come after synthesis, so the late derate is 5%
# over that of layout. A larger setup uncertainty was tried and lost slack,
# since the direct flop-to-port paths cannot meet it and relax the clock.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $arg(stages)

# REPORTS
file mkdir $arg(reports)
report_results > $arg(reports)/synth_results.txt
report_cell_usage -flat > $arg(reports)/synth_cells.txt
report_checks -path_count 20 > $arg(reports)/synth_paths.txt
write_register_record -flat $arg(reports)/synth_registers.tsv

set counts {all 0 buffer 0 tie 0 inverter 0 register 0 slvt 0 lvt 0 rvt 0 area 0.0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} { dict incr counts buffer }
    if {[get_property $cell is_inverter]} { dict incr counts inverter }
    if {[string match TIE* $master]} { dict incr counts tie }
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} { dict incr counts register }
    switch -glob $master {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}
dict set counts logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]
dict set counts area [format %.1f [dict get $counts area]]
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
set out [open $arg(reports)/synth_counts.txt w]
dict for {key value} $counts { puts $out "$key $value" }
close $out

write_netlist -flat -paths $arg(netlist)
