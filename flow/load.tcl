source flow/settings.tcl
set_thread_count $thread_count

proc read_kit {{corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs typical_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

  # the fast XOR and XNOR views carry arcs that the slow ones lack
  suppress_message STA 1111
  suppress_message STA 1212
  suppress_message STA 1140

  # the memories have one typical view, used at every corner
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
  }
}

proc load_stage {stage {corners {slow fast}}} {
  global build_dir dont_use_cells
  read_kit $corners
  read_db $build_dir/$stage.odb
  set_dont_use $dont_use_cells
}

proc read_constraints {} {
  global build_dir
  set ::flow_test_free 1
  read_sdc constraints/func.sdc
  set_max_fanout $::max_fanout [current_design]
}

# hold repair before routing aims this far above the memories' own hold
# time: routed, their clock pins arrived up to 20 ps later against their
# tile's registers than estimated (run 08)
proc set_memory_hold_margin {} {
  set memories [get_cells -filter "ref_name =~ fakeram*" *]
  set_clock_uncertainty -hold $::memory_hold_margin [get_pins -of_objects $memories -filter "name == clk"]
}

proc set_parasitics {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
