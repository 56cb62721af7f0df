set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set db_block [ord::get_db_block]

proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc grid_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc grid_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no view of $name"
  }
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# macro outlines from their views
lassign [master_size bsf_lane] lane_width lane_height
lassign [master_size fakeram_256x64] ram_width ram_height
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    set site_width [expr {[$row_site getWidth] / double($dbu)}]
    set row_height [expr {[$row_site getHeight] / double($dbu)}]
  }
}

# strips and channels
set west_strip 19.656
set edge_strip 4.32
set lane_gap 2.7
set spine_middle 16.2
set lane_channel_max 12.0
set macro_gap 0.216
set spine_channel_min 15.0

# Lane positions are kept on a multiple of the site and of the M5 pitch, so the
# lanes' pins and the top's edge pins share tracks.
set lane_step 0.432
set column_pitch [grid_down [expr {$lane_width + $lane_channel_max}] $lane_step]
set lane_row [grid_up $lane_height $row_height]
set macro_row [grid_up $ram_height $row_height]
set spine_channel [grid_down [expr {($column_pitch - 2 * $ram_width - 2 * $regfile_width - 2 * $macro_gap) / 2}] $site_width]
if {$spine_channel < $spine_channel_min} {
  error "floorplan: spine channels of $spine_channel um, below $spine_channel_min um, with lanes $lane_width um wide"
}

# die and core
set core_width [expr {$west_strip + 4 * $column_pitch}]
set core_height [expr {2 * ($edge_strip + $lane_row + $lane_gap + $macro_row) + $spine_middle}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set spine_left [expr {$core_left + $west_strip}]
set south_lane_y [expr {$core_bottom + $edge_strip}]
set north_lane_y [expr {$core_top - $edge_strip - $lane_row}]
set south_row_y [expr {$south_lane_y + $lane_row + $lane_gap}]
set middle_y [expr {$south_row_y + $macro_row}]
set north_row_y [expr {$middle_y + $spine_middle}]
puts [format "floorplan: die %.3f x %.3f um, lane %.3f x %.3f um, column pitch %.3f um, spine %.3f um high, spine channels %.3f um" \
  $die_width $die_height $lane_width $lane_height $column_pitch [expr {2 * $macro_row + $spine_middle}] $spine_channel]

# lanes, north row R0 and south row mirrored about x
set lane_offset [grid_down [expr {($column_pitch - $lane_width) / 2}] $lane_step]
set lanes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "bsf_lane"} {
    lappend lanes [$inst getName]
  }
}
if {[lsort $lanes] ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  error "floorplan: lanes found are [lsort $lanes]"
}
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane % 4}]
  set x [on_grid [expr {$spine_left + $column * $column_pitch + $lane_offset}] $lane_step]
  if {$lane < 4} {
    place_macro -macro_name u_lane$lane -location [list $x $north_lane_y] -orientation R0
  } else {
    place_macro -macro_name u_lane$lane -location [list $x $south_lane_y] -orientation MX
  }
}

# SRAMs by lane, found by master and by the lane number in their path
set rams {}
set regfiles {}
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeram_256x64" && $master ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> lane]} {
    error "floorplan: no lane number in [$inst getName]"
  }
  if {$master eq "fakeram_256x64"} {
    dict lappend rams $lane [$inst getName]
  } else {
    dict lappend regfiles $lane [$inst getName]
  }
}

# Each pair faces across its channel, the west macro mirrored so that both pin
# edges (M4, on one side of the macro) look into the channel. The south row is
# the north row mirrored about x.
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $rams $lane] || [llength [dict get $rams $lane]] != 2 ||
      ![dict exists $regfiles $lane] || [llength [dict get $regfiles $lane]] != 2} {
    error "floorplan: lane $lane needs two fakeram_256x64 and two fakeregfile_128x64"
  }
  lassign [lsort [dict get $rams $lane]] ram_west ram_east
  lassign [lsort [dict get $regfiles $lane]] regfile_west regfile_east

  set column_x [expr {$spine_left + ($lane % 4) * $column_pitch}]
  set ram_west_x [on_grid [expr {$column_x + $macro_gap / 2}] $site_width]
  set ram_east_x [on_grid [expr {$ram_west_x + $ram_width + $spine_channel}] $site_width]
  set regfile_west_x [on_grid [expr {$ram_east_x + $ram_width + $macro_gap}] $site_width]
  set regfile_east_x [on_grid [expr {$regfile_west_x + $regfile_width + $spine_channel}] $site_width]

  if {$lane < 4} {
    place_macro -macro_name $ram_west -location [list $ram_west_x $north_row_y] -orientation MY
    place_macro -macro_name $ram_east -location [list $ram_east_x $north_row_y] -orientation R0
    place_macro -macro_name $regfile_west -location [list $regfile_west_x $north_row_y] -orientation MY
    place_macro -macro_name $regfile_east -location [list $regfile_east_x $north_row_y] -orientation R0
  } else {
    place_macro -macro_name $ram_west -location [list $ram_west_x [expr {$middle_y - $ram_height}]] -orientation R180
    place_macro -macro_name $ram_east -location [list $ram_east_x [expr {$middle_y - $ram_height}]] -orientation MX
    place_macro -macro_name $regfile_west -location [list $regfile_west_x [expr {$middle_y - $regfile_height}]] -orientation R180
    place_macro -macro_name $regfile_east -location [list $regfile_east_x [expr {$middle_y - $regfile_height}]] -orientation MX
  }
}

# Pin strips
# The SRAMs' and register files' pins are 24 nm squares on M4 along one edge,
# 24 nm short of the ends of 96 nm M4 supply stripes. A via from M5 onto such a
# pin brings an M4 enclosure wider than the pin, which reaches the stripe, so M5
# is blocked over the first 0.1 um of each macro and every pin is reached along
# its M4 track from outside.
set pin_strip [expr {round(0.1 * $dbu)}]
set m5 [[$db getTech] findLayer M5]
set strips 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeregfile_128x64}} {
    continue
  }
  set box [$inst getBBox]
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    odb::dbObstruction_create $db_block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $db_block $m5 [expr {[$box xMax] - $pin_strip}] [$box yMin] [$box xMax] [$box yMax]
  }
  incr strips
}
puts "floorplan: M5 kept off the pin edge of $strips macros"

# keep-outs around every macro, kept in the database as halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# plain channels between lanes and east of the last lane
foreach lane_y [list $south_lane_y $north_lane_y] {
  for {set column 0} {$column < 4} {incr column} {
    set lane_inst [$db_block findInst u_lane$column]
    set lane_right [expr {[[$lane_inst getBBox] xMax] / double($dbu)}]
    if {$column < 3} {
      set next_left [expr {[[[$db_block findInst u_lane[expr {$column + 1}]] getBBox] xMin] / double($dbu)}]
    } else {
      set next_left [expr {$die_width - $core_margin}]
    }
    create_blockage -region [list $lane_right $lane_y $next_left [expr {$lane_y + $lane_row}]]
  }
}

# Clock roots. The root clock gates, the muxes that feed them and the clk_cfg
# root buffer are fenced into the west strip level with the spine, so that every
# lane's gated branch starts at the root.
set roots [list [$db_block findInst u_clock_reset.u_cfg_root_buf]]
foreach inst [$db_block getInsts] {
  if {[string match u_clock_reset.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend roots $inst
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend roots [$iterm getInst]
      }
    }
  }
}
set spine_center [expr {$middle_y + $spine_middle / 2}]
set region [odb::dbRegion_create $db_block clock_roots]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($spine_center - 5.4) * $dbu)}] \
  [expr {round($spine_left * $dbu)}] [expr {round(($spine_center + 5.4) * $dbu)}]
set group [odb::dbGroup_create $region clock_roots]
set roots [lsort -unique $roots]
foreach inst $roots {
  $group addInst $inst
}
puts "floorplan: [llength $roots] clock root cells fenced into the west strip"

# Taps, with the rows cut around the macros. Rows no longer than the widest
# lane channel are dropped, so the channels hold neither taps nor cells.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $lane_channel_max
