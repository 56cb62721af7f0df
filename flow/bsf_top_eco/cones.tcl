# patched cones in the released top
# the new clock gate is cloned at each leaf buffer of its registers, on the
# leaf's input, so the registers keep their place in the tree
set corners {SS FF}
source flow/lib/setup.tcl
set ::clock_tree_built 1
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/bsf_top/hold_cells.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
  read_spef -corner $scene $release_dir/final_$scene.spef
}
set db_block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/bsf_top/eco_lib.tcl
source flow/bsf_top_eco/edit_lib.tcl
source $build_dir/cones.tcl

remove_fillers
set released {}
foreach inst [$db_block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
set pins_before [net_pins]
set places_before [cell_places]
global_route -start_incremental

# the cones, each cell at the middle of the released cells and ports that drive
# it, and a cell that only the cone drives beside its driver
set waiting {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
  set points {}
  dict for {pin signal} $connections {
    if {[lindex $signal 0] eq "port"} {
      [$inst findITerm $pin] connect [port_buffer [lindex $signal 1] $port_buffer_master]
    } else {
      [$inst findITerm $pin] connect [signal_net $signal]
    }
    if {[lindex $signal 0] ne "net"} {
      lappend points [signal_point $signal]
    }
  }
  if {[llength $points]} {
    place_at $inst [middle $points]
  } else {
    lappend waiting $inst
  }
}
while {[llength $waiting]} {
  set inst [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [net_driver [$iterm getNet]]
    }
  }
  if {[lsearch -exact $waiting $driver] >= 0} {
    lappend waiting $inst
  } else {
    place_at $inst [$driver getLocation]
  }
}

# the gates' clones, one a leaf
set leaves {}
foreach move $eco_moves {
  lassign $move register gate
  set inst [$db_block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the layout"
  }
  set clock [$inst findITerm CLK]
  dict lappend leaves [list $gate [[$clock getNet] getName]] $clock
}
set clones {}
set removed {}
dict for {key clocks} $leaves {
  lassign $key gate leaf_name
  set leaf [$db_block findNet $leaf_name]
  set buffer [net_driver $leaf]
  set clone [odb::dbInst_create $db_block [[ord::get_db] findMaster $clone_master] ${gate}_[llength $clones]]
  [$clone findITerm CLK] connect [[$buffer findITerm A] getNet]
  set gated [odb::dbNet_create $db_block [$clone getName]_gclk]
  $gated setSigType CLOCK
  [$clone findITerm GCLK] connect $gated
  foreach clock $clocks {
    move_to $clock $gated
  }
  place_at $clone [$buffer getLocation]
  lappend clones $clone
  if {![llength [net_loads $leaf]]} {
    lappend removed [$buffer getName]
    $buffer setDoNotTouch 0
    $leaf setDoNotTouch 0
    odb::dbInst_destroy $buffer
    if {[$leaf getWire] ne "NULL"} {
      odb::dbWire_destroy [$leaf getWire]
    }
    odb::dbNet_destroy $leaf
  }
}
puts "eco: [llength $clones] gate clones for [llength $eco_moves] registers, [llength $removed] leaf buffers left without registers and removed"

# Each gate input reaches the clones from a cell amid them. For the enable
# that is the cone's last gate at its strongest size, because the enable from
# the port must reach every clone within the cycle. A port such as the test
# enable gets a buffer of its own at its pin and another amid the clones.
set middle [middle [lmap clone $clones {$clone getLocation}]]
set enable_driver [net_driver [signal_net [dict get [lindex $eco_gates 0 2] ENA]]]
# An OR of more than two inputs that takes a port's buffer is split, so that
# the port, which arrives late in the cycle, passes a two-input gate alone, and
# the registers' outputs, which arrive early, are joined ahead of it.
if {[regexp {^OR(\d)x} [[$enable_driver getMaster] getName] -> width] && $width > 2} {
  set late {}
  set early {}
  foreach iterm [$enable_driver getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match eco_*_buffer_net [[$iterm getNet] getName]]} {
        set late [$iterm getNet]
      } else {
        lappend early [$iterm getNet]
      }
    }
  }
  if {$late ne {}} {
    set name [$enable_driver getName]
    set enable_net [[$enable_driver findITerm Y] getNet]
    odb::dbInst_destroy $enable_driver
    set held [odb::dbInst_create $db_block [[ord::get_db] findMaster OR[expr {$width - 1}]x2_ASAP7_75t_R] ${name}_held]
    set held_net [odb::dbNet_create $db_block ${name}_held_net]
    foreach pin {A B C D} net $early {
      if {$net ne {}} {
        [$held findITerm $pin] connect $net
      }
    }
    [$held findITerm Y] connect $held_net
    place_at $held $middle
    set enable_driver [odb::dbInst_create $db_block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] $name]
    [$enable_driver findITerm A] connect $late
    [$enable_driver findITerm B] connect $held_net
    [$enable_driver findITerm Y] connect $enable_net
    puts "eco: the enable's OR of $width inputs split, the port's buffer alone on the last two-input gate"
  }
}
$enable_driver swapMaster [[ord::get_db] findMaster [strongest [[$enable_driver getMaster] getName]]]
place_at $enable_driver $middle
foreach pin {ENA SE} {
  set signal [dict get [lindex $eco_gates 0 2] $pin]
  if {[lindex $signal 0] eq "port"} {
    set hub [odb::dbInst_create $db_block [[ord::get_db] findMaster $spread_master] eco_[string tolower $pin]_hub]
    [$hub findITerm A] connect [port_buffer [lindex $signal 1] $port_buffer_master]
    set source [odb::dbNet_create $db_block [$hub getName]_net]
    [$hub findITerm Y] connect $source
    place_at $hub $middle
  } else {
    # A cone's output reaches the groups' buffers through a hub amid the clones, so the cone's last gate
    # drives one input. A test enable from a register crosses the die like a port, so its cone's cells take
    # their strongest size too.
    if {$pin eq "SE"} {
      set cone_names [lmap cell $eco_cells {lindex $cell 0}]
      set nets [list [signal_net $signal]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[catch {net_driver $net} driver] || [lsearch -exact $cone_names [$driver getName]] < 0} {
          continue
        }
        $driver swapMaster [[ord::get_db] findMaster [strongest [[$driver getMaster] getName]]]
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
    set hub [odb::dbInst_create $db_block [[ord::get_db] findMaster $hub_master] eco_[string tolower $pin]_hub]
    [$hub findITerm A] connect [signal_net $signal]
    set source [odb::dbNet_create $db_block [$hub getName]_net]
    [$hub findITerm Y] connect $source
    place_at $hub $middle
  }
  spread $source [lmap clone $clones {$clone findITerm $pin}] $spread_master $spread_group eco_[string tolower $pin]
}

# new cells placed with the released ones locked
set added 0
foreach inst [$db_block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr added
  }
}
detailed_placement
foreach inst [$db_block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $released [$inst getName]]
  }
}
global_connect
puts "eco: $added cells added"
set file [open $report_dir/eco_removed.txt w]
puts $file [join $removed \n]
close $file

set drc_count [eco_route [touched_nets $pins_before $places_before] $report_dir/eco_cones_drc.rpt]
write_db $::env(FLOW_OUT)
if {$drc_count} {
  error "eco: routing left $drc_count violations, listed in $report_dir/eco_cones_drc.rpt"
}
eco_report eco_cones
