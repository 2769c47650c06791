# INPUTS
# The timer passes no arguments to its script, so each session takes its
# inputs from the environment. A missing one ends it with a failure.
proc require_files {args} {
    foreach path $args {
        if {![file isfile $path]} {
            puts "FAIL missing input $path"
            exit 1
        }
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

# LIBRARIES
# One corner a session. The kit ships two versions of some libraries, and
# the first is taken, as in the flow.
proc read_kit_liberty {corner} {
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            if {![llength $files]} {
                puts "FAIL no $group $vt Liberty at corner $corner"
                exit 1
            }
            read_liberty [lindex $files 0]
        }
    }
}

# The SRAMs have a typical view only, which is read at every corner.
proc read_sram_liberty {} {
    foreach sram {fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
        set file $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib
        require_files $file
        read_liberty $file
    }
}

# PATHS
# Worst selected path as {slack_ps startpoint endpoint}, or {none - -}
# where none matches.
proc worst_path {delay args} {
    set worst {none - -}
    foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
        set slack [get_property $end slack]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set worst [list [format %.1f $slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# PARASITICS
# Ends the session with a failure where a net that has loads got no
# parasitics, such as from a SPEF that names other instances. Outputs that
# drive nothing have no net in the SPEF and are left out.
proc require_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            puts "FAIL parasitic annotation report not understood: $line"
            exit 1
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        puts "FAIL [llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]"
        exit 1
    }
}

# DESIGN
# A level with its constraints against the built tree. The top is read
# flat, with the tile's netlist and SPEF (CHECK_TILE_NETLIST, CHECK_TILE_SPEF)
# for each of its eight instances, whose names are returned.
proc read_flat_design {corner design netlist spef sdc} {
    read_kit_liberty $corner
    set tiles {}
    if {$design eq "varna_dwc"} {
        set tile_netlist [require_env CHECK_TILE_NETLIST]
        set tile_spef [require_env CHECK_TILE_SPEF]
        require_files $tile_netlist $tile_spef
        read_sram_liberty
        read_verilog $tile_netlist
    }
    read_verilog $netlist
    link_design $design
    if {$design eq "varna_dwc"} {
        for {set index 0} {$index < 8} {incr index} {
            if {![llength [get_cells -quiet u_tile$index]]} {
                puts "FAIL no instance u_tile$index in $netlist"
                exit 1
            }
            lappend tiles u_tile$index
        }
    }
    read_spef $spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    require_annotation
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
    return $tiles
}
