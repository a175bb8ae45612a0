# ============================================================================
# layout_plan.tcl    Floorplan geometry shared by the layout scripts
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

# Macro y on the M4 track pitch, because every macro pin centre lies on a
# multiple of 0.048 um from the macro origin
set macro_step 0.048

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

lassign [master_size fakeram_256x128]   frame_ram_width frame_ram_height
lassign [master_size fakeram_256x64]    store_ram_width store_ram_height
lassign [master_size fakeregfile_64x64] fifo_ram_width  fifo_ram_height

# ----------------------------------------------------------------------------
# Frame buffer, north-east
# ----------------------------------------------------------------------------

# Four pairs, bank 0 (MY) and bank 1 (R0) of one slice, pins facing an
# 8.1 um channel. Pairs stand back to back, flush with the north-east corner.
set frame_channel    8.1
set frame_pair_width [expr {2 * $frame_ram_width + $frame_channel}]
set frame_x0 [expr {$core_x1 - 4 * $frame_pair_width}]
set frame_y0 [snap_down [expr {$core_y1 - $frame_ram_height}] $macro_step]

# ----------------------------------------------------------------------------
# Descriptor store, west edge
# ----------------------------------------------------------------------------

# Both halves face east (MY) and are stacked under the north edge, next to
# the intake. A gap of 0.96 um is left between them, because the lowest pin
# of the upper half (rd_out[0]) lies 0.048 um above its bottom edge, and
# abutted halves left its M4 wire too close to the lower one.
set store_gap     0.96
set store_x0      $core_x0
set store_high_y0 [snap_down [expr {$core_y1 - $store_ram_height}] $macro_step]
set store_low_y0  [expr {$store_high_y0 - $store_ram_height - $store_gap}]

# ----------------------------------------------------------------------------
# Line FIFO, south centre
# ----------------------------------------------------------------------------

# Four mirrored pairs for bytes 0 to 7 and the control column alone at the
# east end, with its own channel. A strip of rows under the macros holds the
# line output register.
set fifo_channel     8.1
set fifo_pair_width  [expr {2 * $fifo_ram_width + $fifo_channel}]
set fifo_width       [expr {4 * $fifo_pair_width + $fifo_channel + $fifo_ram_width}]
set fifo_strip       10.8
set fifo_centre      [expr {($frame_x0 + $core_x1) / 2.0}]
set fifo_x0 [expr {$fifo_centre - $fifo_width / 2.0}]
set fifo_y0 [snap_up [expr {$core_y0 + $fifo_strip}] $macro_step]
set fifo_y1 [expr {$fifo_y0 + $fifo_ram_height}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The west column ends at the frame buffer. The south-west corner holds the
# register file and the register port at the block's mean standard-cell
# density, counted with every flop in its scan form.
source $::env(FLOW_DIR)/scan_cells.tcl

set cell_area   0.0
set macro_area  0.0
set corner_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_exempt [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(u_regs|u_cfg_port|u_cfg_rst_sync)[./]} [$inst getName]]} {
    set corner_area [expr {$corner_area + $area}]
  }
}
set mean_density [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]
set corner_side  [expr {sqrt($corner_area / $mean_density)}]

set west_x1   $frame_x0
set corner_x1 [expr {$core_x0 + $corner_side}]
set corner_y1 [expr {$core_y0 + $corner_side}]

# Each region is a list of boxes {x0 y0 x1 y1} in microns
set plan_regions [dict create \
  south_west  [list [list $core_x0 $core_y0 $corner_x1 $corner_y1]] \
  west_column [list [list $core_x0 $corner_y1 $west_x1 $core_y1] \
                    [list $corner_x1 $core_y0 $west_x1 $corner_y1]] \
  north_east  [list [list $west_x1 $frame_y0 $core_x1 $core_y1]] \
  centre_band [list [list $west_x1 $fifo_y1 $core_x1 $frame_y0]] \
  south_band  [list [list $west_x1 $core_y0 $core_x1 $fifo_y1]]]
