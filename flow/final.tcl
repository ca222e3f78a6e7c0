source flow/load.tcl
load_stage eco_swap
set ::clock_tree_built 1
read_constraints
set_parasitics

set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
    DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement

# the upper mesh has no resistance in the kit's view of the layers
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

# the clock tree stage gave some buffers and their output nets one name,
# which a Verilog netlist cannot hold
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final.spef }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
