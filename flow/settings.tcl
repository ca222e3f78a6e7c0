set design_top volturno_prs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# kit
set vt_list {LVT RVT SLVT}
set vt_tags {L R SL}
set primary_vt [lindex $vt_tags 0]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram7_128x64}

proc vt_libs {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}
set slow_libs [vt_libs SS]
set fast_libs [vt_libs FF]
set typical_libs [vt_libs TT]
set macro_libs {}
foreach master $macro_masters { lappend macro_libs $lib_dir/$master.lib }

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags { lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $platform_dir/lef/$master.lef }

# cells kept out of synthesis and repair; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC*}
set gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set hold_cell HB1xp67_ASAP7_75t_$primary_vt

# synthesis
set clk_period_ps 1111
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set gate_min_flops 4
set sync_modules {prs_sync prs_reset_sync}

# floorplan
set core_utilization 0.54
# frozen from the synthesized netlist: 8,074 um2 of cells and 18,476 um2 of
# memories at 54%, twice as wide as tall
set core_size {313.956 156.600}
set aspect_ratio 0.5
set core_margin 2.16
set west_strip_width 30.0
set macro_halo 1.0
# rows left between a tile's memories and the south and north edges, so
# that the stream pins under a memory can reach the tile's channel: about 190
# header stream pins lie under each head buffer and 70 result pins over each
# table copy
set south_pin_channel 9.72
set north_pin_channel 5.40
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# scan
set scan_chains_clk 15
set scan_chains_hclk 1

# power grid: layer width spacing pitch offset. M5 has two sets 5.376 um
# (112 tracks) apart: at 10.8 um alone, rows that end at a memory's halo
# were fed from up to 10.8 um along the rails, and the clock buffers there
# dropped 3.65% (run 08)
set grid_straps {
  M5 {0.120 0.072 10.8 2.16}
  M5 {0.120 0.072 10.8 7.536}
  M6 {0.288 0.096 10.8 2.16}
  M7 {0.544 0.128 21.6 4.32}
  M8 {1.600 0.400 21.6 4.32}
  M9 {1.600 0.400 21.6 10.8}
}
set memory_strap {0.120 0.072 4.32 1.08}

# placement
set place_density 0.62
set place_padding 1
set max_fanout 24

# clock tree. Buffers and gates on the clock's path are SLVT: in LVT the
# latest register's clock arrived 428 ps after the port, against 350. The
# balance may take a cell one step to LVT.
set clock_vt SL
# the host clock's tree builder, and the root, trunk and half buffers of clk
set clock_buffer BUFx12f_ASAP7_75t_$clock_vt
set trunk_buffer BUFx16f_ASAP7_75t_$clock_vt
# the upper tree runs on M6 and M7 (see clock_layers), the leaves are short
set clock_wire_layer M6
# branch drivers at the taps: the tile gates, the beat capture gates and the
# buffer of each group's free sinks
set tile_gate_cell ICGx5_ASAP7_75t_$clock_vt
set free_branch_cell BUFx4_ASAP7_75t_$clock_vt
# gates on clk with more registers than this are branch drivers
set leaf_tree_loads 64
# a branch driver drives a branch buffer beside it, which drives two upper
# buffers, each of them two section
# buffers, each section buffer the middle buffers of one part of the
# branch, and each middle buffer one part of its leaf drivers. A gate's
# clock pin counts four load units.
set branch_buffer_cell BUFx16f_ASAP7_75t_$clock_vt
set upper_buffer_cell BUFx16f_ASAP7_75t_$clock_vt
set section_buffer_cell BUFx16f_ASAP7_75t_$clock_vt
set middle_buffer_cell BUFx8_ASAP7_75t_$clock_vt
set middle_split_span 40
set middle_split_loads 24
# leaf drivers by the registers they drive. Registers of a leaf driver
# spread over this many um (width plus height), or more than this many of
# them, are split into parts. At 30 um, an ICGx3 with 16 registers in two
# groups 27 um apart gave them 62 ps of slew at the typical corner (run 10).
set leaf_gate_sizes {12 x2 24 x3 32 x4}
set leaf_buffer_sizes {12 x4 16 x6f 32 x8}
set leaf_split_span 25
set leaf_split_loads 16
set memory_buffer_cell BUFx4_ASAP7_75t_$clock_vt
# passes of the balance of the upper, section, middle and leaf drivers, the
# tolerance (ps) within which a driver keeps its cell, and the sizes and
# flavours it chooses from
set clock_balance_passes 2
set clock_balance_tolerance 3
# the tables that predict a swap are read at this input slew (ps), and a
# candidate's own output slew must stay this far (ps) inside the target
set clock_balance_input_slew 40
set clock_balance_slew_margin 8
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_balance_flavours {SL L}
# hold buffers may reach this share of the instances
set hold_buffer_percent 25
set memory_hold_margin 20
# design repair after the tree keeps this share (percent) inside the slew
# and capacitance limits, for the routed wires
set slew_margin 20
set cap_margin 10
# clock drivers are sized up until their sinks' slew at the slow corner
# is within this (ps); 60 ps at the typical corner is about 73 here
set clock_slew_target 64
# memory clock pins lead the mean of their tile's registers by this much
set memory_clock_lead 25

# routing
set signal_layers M2-M7
# the router holds to the clock range only the clock nets that drive no
# register: here the root, trunk, half, branch, upper, section and middle
# nets. On M6 and M7 they left no overflow after 49 extra iterations and
# took 24 ps off the latest flop at global route, against M4 to M7 (run 15,
# trial k). With release 1.2's 2,600 delay buffer nets among them, global
# routing had not converged after 35 (run 09).
set clock_layers M6-M7
set layer_adjustment 0.25

set thread_count 8
