foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DATABASE)
source $::env(IR_LAYER_RC)

# full-load activity on the routed parasitics
set ::clock_tree_built 0
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)
read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
report_activity_annotation

# Each macro takes the figure of the power table in place of what its view
# gives: a tile its own run, an SRAM the estimate by its enable.
set block [ord::get_db_block]
set macro_watts [dict create]
if {$::env(IR_MACRO_POWER) ne ""} {
  set file [open $::env(IR_MACRO_POWER)]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the layout"
    }
    dict set macro_watts [$inst getName] $watts
  }
  close $file
}

# The grid is solved at a multiple of full-load power. The solver adds the
# power given to an instance to the power that it finds for it itself, so
# each instance is given the difference between its share and that power.
set scale $::env(IR_POWER_SCALE)
set scene [sta::cmd_scene]
set cell_power 0
set macro_power 0
set given_power 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq "NULL"} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set own [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $macro_watts $name]} {
    set share [expr {$scale * [dict get $macro_watts $name]}]
    set macro_power [expr {$macro_power + $share}]
    dict unset macro_watts $name
  } else {
    set share [expr {$scale * $own}]
    set cell_power [expr {$cell_power + $share}]
  }
  psm::set_inst_power $db_inst $scene [expr {$share - $own}]
  set given_power [expr {$given_power + $share - $own}]
}
if {[dict size $macro_watts]} {
  error "macro power for instances that have no timing view: [dict keys $macro_watts]"
}
puts [format "IR POWER scale %.3f cells %.6e W macros %.6e W given %.6e W" $scale $cell_power $macro_power \
        $given_power]

# supplies at nominal
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# Pictures show the heat map alone, one per supply net and layer of the
# list. Every drawn layer is switched off, since the grid and cells would
# hide the map.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.errors

  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop GridX $::env(IR_IMAGE_GRID)
  gui::set_heatmap IRDrop GridY $::env(IR_IMAGE_GRID)
  gui::set_heatmap IRDrop ShowLegend 1
  foreach layer $::env(IR_IMAGE_LAYERS) {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    save_image -resolution $::env(IR_IMAGE_RESOLUTION) -display_option {{Heat Maps/IR Drop} true} {*}$hidden \
      $::env(IR_OUT)/$net.$layer.png
  }
}
