source flow/settings.tcl

# the gate-level views as a top's timing reads them: netlist, mode SDC and
# the SPEF of each corner. The shift session links the netlist with supply
# pins, so both netlists are read back.
set mode $::env(VIEW_MODE)
set netlist [expr {$mode eq "shift" ? "$build_dir/volturno_prs_pg.v" : "$build_dir/volturno_prs.v"}]
set sdc $build_dir/volturno_prs_$mode.sdc
set corners {slow fast}

proc fail {text} {
  puts "views_check_netlist: FAIL $text"
  exit 1
}

foreach file [list $netlist $sdc $build_dir/volturno_prs_slow.spef $build_dir/volturno_prs_fast.spef] {
  if {![file exists $file]} { fail "no $file" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
}

read_verilog $netlist
link_design $design_top
set cells [llength [get_cells *]]
if {$cells < 40000} { fail "$netlist links to only $cells cells" }

# a name that matches nothing is only a warning to the reader
proc read_quietly {file command} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } error]
  set messages [sta::redirect_string_end]
  puts $messages
  if {$failed} { fail "$file: $error" }
  set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $messages]
  if {[llength $complaints]} { fail "$file: [llength $complaints] complaints, first [lindex $complaints 0]" }
}
read_quietly $sdc { read_sdc $sdc }
if {[llength [all_clocks]] != 2} { fail "$sdc defines [llength [all_clocks]] clocks" }

foreach corner $corners {
  read_quietly volturno_prs_$corner.spef { read_spef -corner $corner $build_dir/volturno_prs_$corner.spef }
}

# drivers without a load (dummy clock loads, unused memory outputs) have no
# parasitics, and need none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins -quiet $name]] : [get_nets -quiet $name]}]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { lappend loaded $name }
}
if {[llength $loaded]} { fail "[llength $loaded] loaded nets without parasitics, as at [lrange $loaded 0 4]" }
puts "parasitics: every loaded net annotated"

report_checks -corner slow -path_delay max -format end -group_path_count 3
report_checks -corner fast -path_delay min -format end -group_path_count 3
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a hard macro carries its own input hold: without the budgets' driver, no
# path from an input may miss hold at either corner, nor any other path
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk hclk}} { lappend inputs $port }
}
set misses {}
foreach corner $corners {
  set worst_input ""
  foreach path_end [find_timing_paths -from $inputs -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst_input eq "" || $slack < $worst_input} {
      set worst_input $slack
      set input_end [get_full_name [[$path_end path] pin]]
    }
  }
  if {$worst_input eq ""} { fail "no hold path from an input at $corner" }
  puts [format "views_check_netlist: %s %s hold from the inputs %.1f ps at %s, setup %.1f ps, hold %.1f ps" $mode $corner \
    $worst_input $input_end [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  foreach check {max min} {
    if {[sta::worst_slack -$check -scene $corner] < 0} { lappend misses "[expr {$check eq "max" ? "setup" : "hold"}] at $corner" }
  }
}
if {[llength $misses]} { fail "negative slack: [join $misses {, }]" }
puts "views_check_netlist: PASS $netlist, $sdc and the slow and fast SPEF read back"
