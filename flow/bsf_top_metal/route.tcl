# The touched nets routed in a scratch database in which every other net is
# special, its wires and vias turned into fixed shapes. The router moves
# neighbouring wires to make way otherwise, clock trunks included. A touched
# net keeps its wires, and the router mends them where its pins changed.
source flow/lib/setup.tcl
read_db $::env(FLOW_IN)
set db_block [ord::get_db_block]
set report_dir $build_dir/reports
set scratch [file rootname $::env(FLOW_OUT)]

set file [open $report_dir/touched_nets.txt]
set touched {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  dict set touched [lindex $line 0] [lindex $line 1]
}
close $file

# every other signal net held as it is
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set cells [llength [$db_block getInsts]]
foreach net [$db_block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held, [dict size $touched] to route"

# The touched nets' new wires keep to the change's own layers. The design's top layer stays, since the router
# routes a net anew wherever it has wire above that layer.
set_routing_layers -signal $metal_min_layer-$max_layer -clock $metal_min_layer-$max_layer
set limited {}
set top_level [[[[ord::get_db] getTech] findLayer $metal_max_layer] getRoutingLevel]
dict for {name kind} $touched {
  set wire [[$db_block findNet $name] getWire]
  set above 0
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_level} {
        set above 1
        break
      }
    }
  }
  if {!$above} {
    lappend limited $name
  }
}
set_net_routing -layers $metal_min_layer-$metal_max_layer [get_nets $limited]
puts "metal: [llength $limited] of [dict size $touched] nets kept to $metal_min_layer-$metal_max_layer"
global_route -verbose
detailed_route -output_drc $report_dir/metal_route_drc.rpt -droute_end_iter 64 -no_timing -bridge_antennas -verbose 1

if {[llength [$db_block getInsts]] != $cells} {
  error "metal: the router added cells"
}
set file [open $report_dir/metal_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "metal: $violations routing violations"

# the routed nets alone are taken from this database
write_def $scratch.def
if {$violations} {
  error "metal: routing left $violations violations, listed in $report_dir/metal_route_drc.rpt"
}
