source flow/varna_dwc/setup.tcl

# Each corner is written in a session of its own, from constraints without
# the driving cells, so that the model's arcs hold neither the other
# corner's clock to output nor the NPU's clock buffer.
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
# The timer warns here that a model cannot see the tiles' tied inputs
# (cfg_tile_id, and u_tile0's partial-sum inputs) switch together. Those pins
# are constant by design, so the constraints are read without the strict
# check of the other stages.
read_sdc $build_dir/views/$design.views.sdc

# The constraints cut hold from both resets, because their release passes a
# synchronizer. The model takes that cut back, so that rst_n and presetn
# carry the removal of the first synchronizer stage beside its recovery and
# the NPU sees both sides of the window.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]

flow_set_rc
read_spef $build_dir/6_final.spef

# The models hold the Liberty tables alone, as sign-off reads a block.
layout_aim_tables

if {$corner eq "SS"} {
    write_abstract_lef $build_dir/views/$design.lef
}
write_timing_model -library_name ${design}_[string tolower $corner] $build_dir/views/${design}_[string tolower $corner].lib
