# =============================================================================
# floorplan.tcl : outline, macros, pins, scan cells, taps and grid
# =============================================================================

source $::env(MRS_ROOT)/flow/common.tcl

read_physical
read_libraries
read_verilog $build/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# =============================================================================
# Scan cells
# =============================================================================

source $root/flow/scan_swap.tcl

# =============================================================================
# Outline
# =============================================================================

# Standard-cell area at synthesis, scan cells included
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "fakeregfile_64x64"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height 0.270
set site_width 0.054
set margin     1.08

# Rows stay this far from macros
set halo_x 0.216
set halo_y 0.54

# Macros and outlines go on a grid common to rows, sites and the M4 and M5
# tracks, so that pins of every copy land on the same tracks
set x_grid 0.432
set y_grid 2.16
proc snap {value pitch} {
  expr {round(ceil($value / $pitch - 1e-6)) * $pitch}
}

source $root/flow/outline_$level.tcl

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$die_width - $core_x0}] [expr {$die_height - $core_y0}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Figures of the sizing, kept on the database for the floorplan check
set figures [list cell_area_um2 $cell_area sram_area_um2 $sram_area]
if {$level eq "mrs_top"} {
  lappend figures area_width_um $area_width region_width_um $region_width
}
foreach {name value} $figures {
  odb::dbDoubleProperty_create $block mrs_$name $value
}

# =============================================================================
# Macros and pins
# =============================================================================

if {$level eq "mrs_top"} {
  source $root/flow/macros_mrs_top.tcl
}
source $root/flow/pins_$level.tcl

# =============================================================================
# Ties, taps and grid
# =============================================================================

set_dont_use $dont_use
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Rows stay clear of macros by less than the platform's halo, so that every
# SRAM keeps its 4 um pin channel placeable. tapcell cuts the rows again
# with its own halo unless given the same one, and its default left no row
# in the 4 um channels between the partitions.
if {$level eq "mrs_top"} {
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

source $root/flow/pdn_$level.tcl
if {$level eq "mrs_top"} {
  source $root/flow/crossing_tracks.tcl
}

write_db $build/floorplan.odb
