# hold false paths are recorded as the constraints are read, so the proof covers exactly the pins they were given
set hold_false_paths {}
rename set_false_path constrain_false_path
proc set_false_path {args} {
  if {"-hold" in $args} {
    set ends {}
    set other {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-to"} {
        incr index
        set ends [lindex $args $index]
      } elseif {$word ni {-hold -comment}} {
        lappend other $word
      }
    }
    lappend ::hold_false_paths [list $ends $other]
  }
  uplevel 1 [list constrain_false_path {*}$args]
}

source scripts/checks/read_levels.tcl

# liberty's boolean syntax as a Tcl expression over values(NAME)
proc liberty_expression {text} {
  set tokens {}
  set rest $text
  while {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'^*&+|()])(.*)$} $rest -> token rest]} {
    lappend tokens $token
  }
  if {[string trim $rest] ne ""} {
    error "unparsed function \"$text\""
  }

  set out {}
  set names {}
  set previous ""
  foreach token $tokens {
    set operand_end [expr {[regexp {^[A-Za-z_01)]} $previous] || $previous eq "'"}]
    set operand_start [regexp {^[A-Za-z_01(!]} $token]
    if {$operand_end && $operand_start} {
      lappend out &&
    }
    switch -regexp -- $token {
      {^[01]$} { lappend out $token }
      {^[A-Za-z_]} {
        lappend out "\$values($token)"
        if {$token ni $names} {
          lappend names $token
        }
      }
      {^[*&]$} { lappend out && }
      {^[+|]$} { lappend out || }
      {^'$} {
        # postfix inversion of the operand just written
        set depth 0
        for {set index [expr {[llength $out] - 1}]} {$index >= 0} {incr index -1} {
          set item [lindex $out $index]
          if {$item eq ")"} { incr depth }
          if {$item eq "("} { incr depth -1 }
          if {$depth == 0} { break }
        }
        if {$index < 0} {
          error "unparsed function \"$text\""
        }
        set out [linsert $out $index !]
      }
      default { lappend out $token }
    }
    set previous $token
  }
  set expression [join $out " "]
  array set values {}
  foreach name $names {
    set values($name) 0
  }
  if {[catch {expr $expression}]} {
    error "unparsed function \"$text\""
  }
  return [list $expression $names]
}

proc evaluate {expression assignment} {
  array set values $assignment
  expr $expression
}

# next_state of a master's flip-flop, from the Liberty file that the session read
proc next_state {file master} {
  if {![info exists ::liberty_text($file)]} {
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set data [zlib gunzip $data]
    }
    set ::liberty_text($file) $data
  }
  set text $::liberty_text($file)
  if {![regexp -indices "cell\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $master]\"?\\s*\\)" $text found]} {
    error "$master is not in $file"
  }
  set start [lindex $found 1]
  set end [string first "cell (" $text $start]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set states [regexp -all -inline {next_state\s*:\s*"([^"]*)"} $body]
  if {[llength $states] != 2} {
    error "$master has [expr {[llength $states] / 2}] next_state functions in $file"
  }
  return [lindex $states 1]
}

# the next state must not depend on the data pin while SE is 1, whatever the other inputs and the state hold
proc ignores_data {function data} {
  lassign [liberty_expression $function] expression names
  set free [lsearch -all -inline -not -regexp $names "^(SE|$data)\$"]
  for {set count 0} {$count < (1 << [llength $free])} {incr count} {
    set assignment [list SE 1]
    foreach name $free bit [lrange [split [format %016b $count] ""] end-[expr {[llength $free] - 1}] end] {
      if {$name ne ""} {
        lappend assignment $name $bit
      }
    }
    if {[evaluate $expression [concat $assignment $data 0]] != [evaluate $expression [concat $assignment $data 1]]} {
      return "next state $function follows $data while SE is 1 ([join $assignment { }])"
    }
  }
  return ""
}

set out [open $::env(FLOW_OUT).tmp w]
set failures {}

# only hold false paths to pins are proven here
set ends {}
foreach path $hold_false_paths {
  lassign $path objects other
  if {[llength $other] || ![llength $objects]} {
    lappend failures "hold false path with [expr {[llength $objects] ? $other : {no -to pins}}]: not proven here"
    continue
  }
  foreach object $objects {
    if {[sta::object_type $object] ne "Pin"} {
      lappend failures "hold false path to [sta::object_type $object] [get_full_name $object]: not proven here"
      continue
    }
    dict set ends [get_full_name $object] $object
  }
}
if {![llength $hold_false_paths]} {
  lappend failures "no hold false path in the shift constraints"
}

set masters {}
set failing_pins 0
set still_clocks 0
foreach name [lsort [dict keys $ends]] {
  set pin [dict get $ends $name]
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -of_objects $cell]
  set master [get_name $lib_cell]
  set data [get_property $pin lib_pin_name]
  set file [[$lib_cell liberty_library] filename]
  set reasons {}

  if {![dict exists $masters "$master $data"]} {
    if {[catch {set function [next_state $file $master]} message] ||
        [catch {set fault [ignores_data $function $data]} message]} {
      dict set masters "$master $data" [list $message $file]
    } else {
      dict set masters "$master $data" [list $fault $file $function]
    }
  }
  set fault [lindex [dict get $masters "$master $data"] 0]
  if {$fault ne ""} {
    lappend reasons $fault
  }

  # a flop whose clock pin is held constant, such as a spare tied low, captures nothing
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
  set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  if {[llength $clock_pins] == 1 && [sta::pin_sim_logic_value $clock_pins] in {0 1}} {
    incr still_clocks
  } elseif {[llength $enable] != 1} {
    lappend reasons "no SE pin"
  } elseif {[set value [sta::pin_sim_logic_value $enable]] ne "1"} {
    lappend reasons "SE is $value"
  }

  if {[llength $reasons]} {
    incr failing_pins
    puts $out "unproven $name ($master): [join $reasons {, }]"
  }
}

dict for {key item} $masters {
  lassign $item fault file function
  puts $out [format "master %s %s: %s" {*}$key [expr {$fault eq "" ? "ignored while SE is 1, next state $function" : $fault}]]
}
foreach failure $failures {
  puts $out "unproven $failure"
}

set name $::env(CHECK_NAME)
set count [dict size $ends]
set master_names [lsort -unique [lmap key [dict keys $masters] {lindex $key 0}]]
if {$failing_pins || [llength $failures] || !$count} {
  set reasons [concat [expr {$failing_pins ? [list "$failing_pins of $count pins unproven"] : {}}] $failures]
  puts $out "shift capture $name: FAIL, [join $reasons {; }]"
} else {
  puts $out "shift capture $name: PASS, $count pins under hold false paths, on [llength $master_names] masters that ignore\
    them while SE is 1, with SE at 1 on every flop but $still_clocks whose clock is held constant"
}
close $out
file rename -force $::env(FLOW_OUT).tmp $::env(FLOW_OUT)
if {$failing_pins || [llength $failures] || !$count} {
  exit 1
}
