source flow/lib/flow.tcl
source [file dirname [info script]]/sta_kit.tcl

set step [require_env SDC_STEP]
if {$step ni {write original written}} {
    puts "FAIL SDC_STEP is write, original or written, not $step"
    exit 1
}
set level [require_env SDC_LEVEL]
set build_dir [require_env BUILD_DIR]
set constraints [require_env SDC_FILE]
set corners {SS FF}
set scenes {slow fast}
require_files $constraints $build_dir/6_final.spef

# LIBRARIES
# Both corners in one session, so that the budgets' reference register is
# the one nearest the mean arrival at SS and FF together. The kit's
# sequential Liberty is read from mended copies. As shipped, the condition on
# a clock gate's falling arc disables its unconditioned rising arc once
# scan_en holds the gate open, so that no rising edge reaches the gated
# registers in shift.
set mended [require_env SDC_LIBERTY]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners {*}$scenes
foreach corner $corners scene $scenes {
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
            if {$group eq "SEQ"} {
                set file $mended/[file tail $file]
                require_files $file
            }
            read_liberty -corner $scene $file
        }
    }
}
if {$level eq "varna_dwc"} {
    set tile_views [require_env TILE_VIEWS]
    set srams {fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
    foreach sram $srams {
        read_lef $platform/lef/$sram.lef
    }
    read_lef $tile_views/dwc_tile.lef
    foreach corner $corners scene $scenes {
        foreach sram $srams {
            read_liberty -corner $scene $platform/lib/NLDM/$sram.lib
        }
        read_liberty -corner $scene $tile_views/dwc_tile_[string tolower $corner].lib
    }
}

# DESIGN
# The SDC is written from the routed DEF, since this OpenROAD cannot read the
# layout tool's database, and checked on the routed netlist of the hand-off.
if {$step eq "write"} {
    require_files $build_dir/6_final.def
    read_def $build_dir/6_final.def
} else {
    require_files $build_dir/6_final.v
    read_verilog $build_dir/6_final.v
    link_design $level
}
flow_set_rc

proc read_parasitics {} {
    foreach scene $::scenes {
        read_spef -corner $scene $::build_dir/6_final.spef
    }
}
read_parasitics

# The top's tile models raise notes of their own at the first timing update,
# which would land inside the reading of the constraints, so timing is
# brought up before them.
report_worst_slack -max

# CONSTRAINTS
# Written constraints must stand alone and read without a warning. The
# source may raise the note on arcs that the kit's FF Liberty has and its SS
# Liberty lacks, as its procedures time the design while it is read. The SPEF
# is read again afterwards, since a load set after it is timed without it.
if {$step eq "written"} {
    set input [open $constraints]
    set number 0
    while {[gets $input line] >= 0} {
        incr number
        if {[regexp {^\s*source\M|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
            puts "FAIL $constraints does not stand alone, line $number: $line"
            exit 1
        }
    }
    close $input
}
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    puts "FAIL $constraints does not read: $message"
    exit 1
}
set warnings {}
foreach line [split $text \n] {
    if {![regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $line]} continue
    if {$step ne "written" && [string match {*STA-1122*} $line]} continue
    lappend warnings $line
}
if {[llength $warnings]} {
    puts "FAIL $constraints: [llength $warnings] warnings, such as [lindex $warnings 0]"
    exit 1
}
if {$step eq "written" && ([llength [info procs *mean*arrival]] || [namespace exists ::clock_arrival])} {
    puts "FAIL $constraints left helper procedures in the session"
    exit 1
}
puts "PASS $constraints reads without warnings"
read_parasitics

# WRITE
if {$step eq "write"} {
    set written [require_env SDC_OUT]
    write_sdc -no_timestamp -digits 3 $written
    puts "PASS $written written"
    exit 0
}

# FIGURES
# Worst setup and hold slack at each corner, for the whole design and at
# each port, in ps.
set figures [open [require_env SDC_FIGURES] w]
proc slack {args} {
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq "none"} { return none }
    format %.3f $worst
}
foreach corner $corners scene $scenes {
    foreach {check delay} {setup max hold min} {
        puts $figures "worst $corner $check [slack -path_delay $delay -scenes $scene]"
        foreach port [all_inputs] {
            puts $figures "port $corner $check [get_full_name $port] [slack -from $port -path_delay $delay -scenes $scene]"
        }
        foreach port [all_outputs] {
            puts $figures "port $corner $check [get_full_name $port] [slack -to $port -path_delay $delay -scenes $scene]"
        }
    }
}
close $figures
puts "handoff_sdc: figures written"
