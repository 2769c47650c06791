source [file dirname [info script]]/sta_kit.tcl

set handoff [require_env HANDOFF_DIR]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS FF}
set levels {varna_dwc dwc_tile}
set clocks(varna_dwc) {clk pclk}
set clocks(dwc_tile) {clk}
set resets(varna_dwc) {rst_n presetn}
set resets(dwc_tile) {rst_n}
set unread(varna_dwc) {paddr[0] paddr[1]}   ;# word offsets only
set unread(dwc_tile) {}

# Ports of the top timed on pclk. Every other port of either level is timed
# on clk.
set pclk_ports {psel penable pwrite paddr pwdata prdata pready pslverr presetn scan_in[8] scan_out[8]}

set passed 0
set failed 0
proc judge {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $text"
    } else {
        incr ::failed
        puts "FAIL $text"
    }
}

proc handoff_file {level name} {
    set path $::handoff/$level/$name
    require_files $path
    puts "read $path"
    return $path
}

# ABSTRACTS
# The kit's technology and cell abstracts, then each level's own.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
foreach level $levels {
    read_lef [handoff_file $level $level.lef]
}

# TIMING VIEWS
# The kit's cells and both levels' models at each corner, in one session.
define_corners {*}[string tolower $corners]
foreach corner $corners {
    set scene [string tolower $corner]
    set folder $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $files]} {
                puts "FAIL no $group $vt Liberty at corner $corner"
                exit 1
            }
            read_liberty -corner $scene [lindex $files 0]
        }
    }
    foreach level $levels {
        read_liberty -corner $scene [handoff_file $level ${level}_$scene.lib]
    }
}

# PORTS AND ARCS
# Bit names and directions of a model's ports, supplies left out.
proc model_ports {cell} {
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set members [list $port]
        if {[$port is_bus]} {
            set members {}
            set bits [$port member_iterator]
            while {[$bits has_next]} { lappend members [$bits next] }
            $bits finish
        }
        foreach member $members {
            lappend ports [$member name] [sta::liberty_port_direction $member]
        }
    }
    $iterator finish
    return $ports
}

# Arcs of a model as {related_pin role} pairs, by the pin that they end at
proc model_arcs {cell} {
    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set related [expr {$from eq "NULL" ? "-" : [$from name]}]
        dict lappend arcs [[$arc_set to] name] [list $related [$arc_set role]]
    }
    return $arcs
}

proc expected_clock {level pin} {
    if {$level eq "varna_dwc"} {
        regsub {\[[0-9]+\]$} $pin {} base
        if {[lsearch -exact $::pclk_ports $pin] >= 0 || [lsearch -exact $::pclk_ports $base] >= 0} {
            return pclk
        }
    }
    return clk
}

# Roles against one clock, as a sorted list of setup, hold and output.
proc sides {arcs pin clock} {
    set found {}
    if {![dict exists $arcs $pin]} { return {} }
    foreach arc [dict get $arcs $pin] {
        lassign $arc related role
        if {$related ne $clock} continue
        switch -- $role {
            setup - recovery { lappend found setup }
            hold - removal { lappend found hold }
            "Reg Clk to Q" { lappend found output }
        }
    }
    return [lsort -unique $found]
}

foreach level $levels {
    foreach corner $corners {
        set name ${level}_[string tolower $corner]
        set cell [get_lib_cells -quiet $name/$level]
        if {![llength $cell]} {
            judge 0 "$level $corner: no cell $level in library $name"
            continue
        }
        set arcs [model_arcs $cell]
        set ports [model_ports $cell]
        set inputs 0
        set outputs 0
        set missing {}
        dict for {pin direction} $ports {
            if {[lsearch -exact $clocks($level) $pin] >= 0 || [lsearch -exact $unread($level) $pin] >= 0} continue
            set clock [expected_clock $level $pin]
            set found [sides $arcs $pin $clock]
            if {$direction eq "input"} {
                incr inputs
                foreach side {setup hold} {
                    if {[lsearch -exact $found $side] < 0} { lappend missing "$pin $side against $clock" }
                }
            } elseif {$direction eq "output"} {
                incr outputs
                if {[lsearch -exact $found output] < 0} { lappend missing "$pin clock to output from $clock" }
            } else {
                lappend missing "$pin has direction $direction"
            }
        }
        set text "$level $corner arcs: $inputs inputs, $outputs outputs, unread [list $unread($level)]"
        append text ", [llength $missing] missing"
        if {[llength $missing]} { append text ": [join [lrange $missing 0 19] {, }]" }
        judge [expr {![llength $missing]}] $text

        # No arc from an input straight to an output
        set through {}
        dict for {pin arc_list} $arcs {
            foreach arc $arc_list {
                if {[lindex $arc 1] eq "combinational"} { lappend through "[lindex $arc 0] -> $pin" }
            }
        }
        judge [expr {![llength $through]}] "$level $corner input to output arcs: [llength $through] [lrange $through 0 9]"

        foreach reset $resets($level) {
            set text {}
            foreach clock $clocks($level) {
                set found [sides $arcs $reset $clock]
                if {[llength $found]} { lappend text "[join $found /] against $clock" }
            }
            set clock [expected_clock $level $reset]
            judge [expr {[sides $arcs $reset $clock] eq {hold setup}}] "$level $corner reset $reset: [join $text {, }]"
        }

        # Insertion delay of each clock pin, which the NPU's tree balances.
        foreach clock $clocks($level) {
            set roles {}
            if {[dict exists $arcs $clock]} {
                foreach arc [dict get $arcs $clock] { lappend roles [lindex $arc 1] }
            }
            set tree [expr {[lsearch -exact $roles "min clock tree path"] >= 0 && [lsearch -exact $roles "max clock tree path"] >= 0}]
            judge $tree "$level $corner clock $clock: [join [lsort -unique $roles] {, }]"
        }
    }
}

# ABSTRACT AGAINST MODEL
# The LEF's signal pins must be the model's bit for bit, and the supplies
# must be pins of the right use.
set database [ord::get_db]
foreach level $levels {
    set master [$database findMaster $level]
    if {$master eq "NULL"} {
        judge 0 "$level abstract: no macro $level in the LEF"
        continue
    }
    set lef_pins {}
    set supplies {}
    foreach term [$master getMTerms] {
        set type [$term getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            lappend supplies "[$term getName] $type"
        } else {
            lappend lef_pins [$term getName]
        }
    }
    set model_pins [dict keys [model_ports [get_lib_cells ${level}_ss/$level]]]
    set only_lef {}
    foreach pin $lef_pins { if {[lsearch -exact $model_pins $pin] < 0} { lappend only_lef $pin } }
    set only_model {}
    foreach pin $model_pins { if {[lsearch -exact $lef_pins $pin] < 0} { lappend only_model $pin } }
    judge [expr {![llength $only_lef] && ![llength $only_model]}] \
        "$level abstract: [llength $lef_pins] signal pins, only in the LEF: [lrange $only_lef 0 9], only in the model: [lrange $only_model 0 9]"
    judge [expr {[lsort $supplies] eq {{VDD POWER} {VSS GROUND}}}] "$level supplies: [lsort $supplies]"
    set micron [[$database getTech] getDbUnitsPerMicron]
    puts [format "outline %s %.3f x %.3f um" $level [expr {double([$master getWidth]) / $micron}] \
        [expr {double([$master getHeight]) / $micron}]]
}

# WRAPPER
# The top as a black box in a netlist of one instance, linked and timed as
# the NPU would see it, with the drivers and loads of the sign-off's port
# budgets and the clocks arriving at the macro's pins without latency.
file mkdir $handoff/read
set wrapper $handoff/read/varna_dwc_wrapper.v
set buses [dict create]
foreach {pin direction} [model_ports [get_lib_cells varna_dwc_ss/varna_dwc]] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit]} {
        set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
        dict set buses $base [list $direction $high]
    } else {
        dict set buses $pin [list $direction -1]
    }
}
set declarations {}
set connections {}
dict for {base entry} $buses {
    lassign $entry direction high
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend declarations "  $direction $range$base"
    lappend connections "    .$base\($base\)"
}
set output [open $wrapper w]
puts $output "module varna_dwc_wrapper ("
puts $output "[join $declarations ",\n"]\n);"
puts $output "  varna_dwc u_macro (\n[join $connections ",\n"]\n  );"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design varna_dwc_wrapper
judge [expr {[llength [get_cells -quiet u_macro]] == 1}] "wrapper: u_macro linked as [get_property [get_cells u_macro] ref_name]"

create_clock -name clk -period [expr {[info exists ::env(HANDOFF_PERIOD)] ? $::env(HANDOFF_PERIOD) : 941}] [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
# With ideal clocks the timer takes the model's insertion delay out of its
# arcs, as it would for a register at the pin. Propagated clocks keep it,
# which is what the NPU sees once its own tree is built.
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
# The crossings between clk and pclk are bounded inside the macro, so the
# figures below are taken within each clock.
set_false_path -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks clk]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command 0 -clock [expected_clock varna_dwc $name] $port
}

# With no delay outside, a setup slack s is the latest input delay that the
# pin takes, and a hold slack h makes -h the earliest. At an output the late
# arrival is the period less the setup slack and the early one the hold
# slack. Both count from the clock edge at the macro's own clock pin.
set groups {
    data_in   clk  {act_valid act_data[*] wgt_valid wgt_data[*] res_ready}
    data_out  clk  {act_ready wgt_ready res_valid res_data[*]}
    irq       clk  {irq}
    scan_en   clk  {scan_en}
    scan_in   clk  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_out  clk  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    rst_n     clk  {rst_n}
    apb_in    pclk {psel penable pwrite paddr[*] pwdata[*] scan_in[8]}
    apb_out   pclk {prdata[*] pready pslverr scan_out[8]}
    presetn   pclk {presetn}
}
foreach corner $corners {
    set scene [string tolower $corner]
    foreach {group clock patterns} $groups {
        set period [get_property [get_clocks $clock] period]
        set ports [get_ports $patterns]
        set input [expr {[get_property [lindex $ports 0] direction] eq "input"}]
        if {$input} {
            set late [worst_path max -scenes $scene -from $ports -to [get_clocks $clock]]
            set early [worst_path min -scenes $scene -from $ports -to [get_clocks $clock]]
        } else {
            set late [worst_path max -scenes $scene -to $ports]
            set early [worst_path min -scenes $scene -to $ports]
        }
        if {[lindex $late 0] eq "none" || [lindex $early 0] eq "none"} {
            judge 0 "wrapper $corner $group: setup or hold not timed through the model"
            continue
        }
        if {$input} {
            set figures [list latest [lindex $late 0] [lindex $late 1] earliest [expr {-[lindex $early 0]}] [lindex $early 1]]
        } else {
            set figures [list late [expr {$period - [lindex $late 0]}] [lindex $late 2] early [lindex $early 0] [lindex $early 2]]
        }
        puts [format "figure %s %s %s %s %.1f ps (%s), %s %.1f ps (%s)" $corner $group $clock {*}$figures]
    }
}

puts "handoff_read: $passed passed, $failed failed"
if {$failed} { exit 1 }
