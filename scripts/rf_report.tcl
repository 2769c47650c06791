source [file dirname [info script]]/sta_kit.tcl

set corner [require_env CHECK_CORNER]
set netlist [require_env CHECK_NETLIST]
set spef [require_env CHECK_SPEF]
set sdc [require_env CHECK_SDC]
require_files $netlist $spef $sdc

read_kit_liberty $corner
read_verilog $netlist
link_design dwc_tile
read_spef $spef
require_annotation
set ::clock_tree_built 1
read_sdc $sdc

# REGISTER-FILE FLOPS
# Synthesis keeps the register names with their hierarchy prefix, and a
# packed array becomes one vector. result_q holds 32 bits a lane, and
# entry_q holds RF_DEPTH/4 entries of 32 bits a lane, lane 0 lowest.
proc rf_flops {name} {
    set found {}
    foreach cell [get_cells u_rf.${name}*] {
        if {[regexp "^u_rf\\.${name}\\\[(\\d+)\\\]" [get_full_name $cell] -> bit]} {
            lappend found [list $bit $cell]
        }
    }
    lsort -integer -index 0 $found
}

proc data_pins {flops} {
    lmap flop $flops { get_pins [get_full_name [lindex $flop 1]]/D }
}

proc lane_data_pins {flops lane} {
    set span [expr {[llength $flops] / 4}]
    data_pins [lrange $flops [expr {$lane * $span}] [expr {($lane + 1) * $span - 1}]]
}

set entries [rf_flops entry_q]
set results [rf_flops result_q]
set drains [rf_flops drain_word]
foreach {name flops} [list entry_q $entries result_q $results drain_word $drains] {
    if {![llength $flops] || [llength $flops] % 4} {
        puts "FAIL found [llength $flops] $name flops under u_rf"
        exit 1
    }
}
puts "flops entry_q [llength $entries] result_q [llength $results] drain_word [llength $drains]"

# START POINTS
set inside {}
set outside [all_inputs]
foreach pin [all_registers -clock_pins] {
    if {[string match u_rf.* [get_full_name $pin]]} {
        lappend inside $pin
    } else {
        lappend outside $pin
    }
}

# PORTS
# Rd: every path into the result registers of lane d from the register
# file's own flops (the entries, the read selects and the bypass).
# Wd: every path into the entries of lane d from the register file's own
# flops (the result register and the write selects).
# R4: every path into the drain register.
# W4: every path into an entry from outside the register file (the clear
# selects of the control and the reset).
set ports {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend ports R$lane [list -from $inside -to [lane_data_pins $results $lane]]
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend ports W$lane [list -from $inside -to [lane_data_pins $entries $lane]]
}
# Where each word has a clock gate of its own (release 2.1), the clear
# reaches the word through the enable of that gate.
set word_gates [get_pins -quiet u_rf.g_ring*/ENA]
lappend ports R4 [list -to [data_pins $drains]] W4 [list -from $outside -to [concat [data_pins $entries] $word_gates]]

foreach {port selection} $ports {
    foreach {check delay} {setup max hold min} {
        lassign [worst_path $delay {*}$selection] slack from to
        puts "port $port $check $slack from $from to $to"
    }
}
puts "done $corner"
