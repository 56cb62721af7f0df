source flow/lib/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLOW_CORNER)

# every flavor of the kit, and the macros' own views
foreach lib [lib_files $corner {RVT LVT SLVT}] {
  read_liberty $lib
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty [string map [list CORNER $corner] $lib]
}

# the levels' netlists, linked from the top down
foreach netlist [concat $::env(CHECK_NETLISTS) [list $::env(FLOW_IN)]] {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# each level's parasitics, a block's under its instance
foreach item $::env(CHECK_SPEFS) {
  set parts [split [string map [list CORNER $corner] $item] =]
  if {[llength $parts] == 2} {
    read_spef -path [lindex $parts 0] [lindex $parts 1]
  } else {
    read_spef [lindex $parts 0]
  }
}

# port budgets of the top count from the register that its own session resolved
if {[info exists ::env(CHECK_REFERENCES)] && $::env(CHECK_REFERENCES) ne ""} {
  set ::check_references {}
  set ::check_references_used {}
  set file [open [string map [list MODE $::env(CHECK_MODE) CORNER $corner] $::env(CHECK_REFERENCES)]]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set ::check_references {*}$line
    } elseif {[string trim $line] ne ""} {
      error "references: unparsed line: $line"
    }
  }
  close $file

  # the constraints source sign-off's SDC procedures, which define at_mean_arrival afresh, so it is replaced after
  # every source; in the flat block its own choice would be a lane flop
  proc use_references {args} {
    proc ::at_mean_arrival {clock} {
      if {![dict exists $::check_references $clock]} {
        error "references: $clock has no reference from the top's own session"
      }
      set name [dict get $::check_references $clock]
      set pin [get_pins $name]
      if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
        error "references: $name is not one pin of the flat design"
      }
      dict set ::check_references_used $clock $name
      return [list -clock $clock -reference_pin $pin]
    }
  }
  trace add execution source leave use_references
}

# the mode's constraints, then any that the flat design adds
set ::clock_tree_built 1
foreach sdc [split $::env(FLOW_SDC) ,] {
  read_sdc $sdc
}
if {[info exists ::check_references]} {
  foreach clock [dict keys $::check_references] {
    if {![dict exists $::check_references_used $clock]} {
      error "references: the constraints never asked for the reference of $clock"
    }
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
