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

# Macros have no power of their own in their views. Each takes the figure
# of the power table: a tile its own run, an SRAM the estimate by its enable.
if {$::env(IR_MACRO_POWER) ne ""} {
  set block [ord::get_db_block]
  set file [open $::env(IR_MACRO_POWER)]
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the layout"
    }
    set_pdnsim_inst_power -inst $name -power $watts
  }
  close $file
}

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
