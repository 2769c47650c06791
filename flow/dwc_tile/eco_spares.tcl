set corners {SS FF}
source flow/dwc_tile/setup.tcl
source flow/lib/spares/spares.tcl
source tools/hooks/eco.tcl

set prefix spare_
set spare_layers M2-M3
read_db $::env(START_DB)
set ::clock_tree_built 1
flow_read_sdc $sdc_file
flow_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# UNITS
# The register file's write muxes drive the entries' data pins, and its read
# muxes are the first cells behind the entries' outputs.
proc unit_drivers_and_loads {pattern} {
    set drivers {}
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [$iterm getInst] 1 }
        }
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && ![string match SDFH* [[$load getMaster] getName]]} { dict set loads $load 1 }
        }
    }
    list [dict keys $drivers] [dict keys $loads]
}

lassign [unit_drivers_and_loads {^u_rf\.entry_q}] rf_write rf_read

# Quadrants of the 4 x 4 PE array, two rows by two columns each.
set quadrants {{} {} {} {}}
foreach inst [$block getInsts] {
    if {[regexp {^g_row\\?\[(\d)\\?\]\.g_col\\?\[(\d)\\?\]\.u_pe\.} [$inst getName] -> row column]} {
        set quadrant [expr {2 * ($row / 2) + $column / 2}]
        lset quadrants $quadrant [concat [lindex $quadrants $quadrant] [list $inst]]
    }
}

# The hop adder is the logic of the first PE row that psum_in reaches before
# a register.
set hop_adder {}
set frontier {}
foreach port [$block getBTerms] {
    if {[string match psum_in_data* [$port getName]]} { lappend frontier [$port getNet] }
}
set seen [dict create]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [string match SDFH* [[$inst getMaster] getName]]} continue
            dict set seen $inst 1
            if {[regexp {^g_row\\?\[0\\?\]\.} [$inst getName]]} { lappend hop_adder $inst }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set frontier $next
}

set units [list \
    [list rf_muxes clk [concat $rf_write $rf_read]] \
    [list pe_rows01_cols01 clk [lindex $quadrants 0]] \
    [list pe_rows01_cols23 clk [lindex $quadrants 1]] \
    [list pe_rows23_cols01 clk [lindex $quadrants 2]] \
    [list pe_rows23_cols23 clk [lindex $quadrants 3]] \
    [list hop_adder clk $hop_adder]]
foreach unit $units {
    puts "unit [lindex $unit 0]: [llength [lindex $unit 2]] cells"
}

# SPARE GROUPS
# At least the share of the synthesized cells that the specification asks for.
set in [open $::env(SYNTH_NETLIST)]
set synthesized [regexp -all -line {^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(} [read $in]]
close $in
set minimum [expr {int(ceil($synthesized * $::env(SPARE_SHARE_PCT) / 100.0))}]
puts "spares: at least $minimum spare cells for $synthesized synthesized cells"

global_route -start_incremental
lassign [flow_add_spares $units $::env(SPARE_REACH) $minimum clk $prefix $report_dir/spare_groups.txt] spare_cells touched_nets
global_connect

# ROUTING
# The tie nets are new, and each leaf that took a spare flop loses its wiring
# and is routed again on the clock layers. The tie nets stay on M2 and M3,
# since the top routes over the tile on M4 to M7 wherever the abstract leaves
# room.
puts "spares: [llength $spare_cells] cells, [llength $touched_nets] nets routed"
layout_keep_net_layers [lsearch -all -inline -glob [lmap net $touched_nets {$net getName}] ${prefix}*] $spare_layers
flow_finish_spares $touched_nets $build_dir $report_dir $signal_layers $fill_cells

# FINAL
flow_check_design
flow_report final $report_dir/6_final.txt
flow_report_clocks $report_dir/6_final
