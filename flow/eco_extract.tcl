source flow/load.tcl
load_stage route
set block [ord::get_db_block]

# the clock tree stage gave some buffers and their output nets one name,
# and the SPEF reader then takes a node of such a net for a pin of the
# buffer and drops it (STA-1652)
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# extract_parasitics drops the router's patches from the database it
# reads, so the renamed database is written first and this session saves
# nothing after the extraction
save_stage eco_renamed

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
