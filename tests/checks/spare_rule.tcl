# Spare cells by structure, unused and used

proc spare_master_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return "" }
  if {[string match TIE* $name]} { return tie }
  if {[string match SDF* $name]} { return flop }
  if {[string match ICG* $name]} { return clock_gate }
  if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} { return "" }
  if {[$master getType] ne "CORE"} { return "" }
  return gate
}

proc spare_tie_driven {net} {
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  string match TIE* [[[$driver getInst] getMaster] getName]
}

# Pins and output ports that a net drives
proc spare_net_use {net} {
  set use {}
  if {$net eq "NULL"} { return $use }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend use "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend use "port [$bterm getName]" }
  }
  return $use
}

# Loads of a flop output other than scan inputs and scan_out ports, through buffers and inverters
proc spare_beyond_scan {net {depth 0}} {
  set others {}
  if {$net eq "NULL"} { return $others }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
      lappend others "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} continue
    if {([string match BUF* $master] || [string match INV* $master]) && $depth < 8} {
      lappend others {*}[spare_beyond_scan [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      lappend others "[$inst getName]/$pin"
    }
  }
  return $others
}

proc spare_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return $outputs
}

# State of a data input: tie, logic or open
proc spare_net_state {net} {
  if {$net eq "NULL"} { return open }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} { return tie }
    return logic
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return logic }
  }
  return open
}

proc spare_data_iterms {inst kind} {
  switch $kind {
    flop { return [list [$inst findITerm D]] }
    clock_gate { return [list [$inst findITerm ENA]] }
  }
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend iterms $iterm }
  }
  return $iterms
}

# Loads of each output, beyond the scan path for a flop
proc spare_reach {inst kind} {
  set reach {}
  foreach iterm [spare_outputs $inst] {
    if {$kind eq "flop"} {
      set loads [spare_beyond_scan [$iterm getNet]]
    } else {
      set loads [spare_net_use [$iterm getNet]]
    }
    if {[llength $loads]} { dict set reach [[$iterm getMTerm] getName] $loads }
  }
  return $reach
}

# A spare_ cell wired into logic on every data input and on its output carries logic
proc spare_used {inst kind} {
  set iterms [spare_data_iterms $inst $kind]
  if {![llength $iterms]} { return 0 }
  foreach iterm $iterms {
    if {[spare_net_state [$iterm getNet]] ne "logic"} { return 0 }
  }
  expr {[dict size [spare_reach $inst $kind]] > 0}
}

# What a spare_ cell is when it is neither an unused nor a used spare
proc spare_describe {inst kind} {
  set states {}
  foreach iterm [spare_data_iterms $inst $kind] {
    dict lappend states [spare_net_state [$iterm getNet]] [[$iterm getMTerm] getName]
  }
  set parts {}
  foreach {state words} {tie "on a tie" open open logic "on logic"} {
    if {![dict exists $states $state]} continue
    set pins [lsort [dict get $states $state]]
    set noun ""
    if {$kind eq "gate"} { set noun [expr {[llength $pins] > 1 ? "inputs " : "input "}] }
    lappend parts "$noun[join $pins {, }] $words"
  }
  if {![dict size $states]} { lappend parts "no input connected" }

  # Describe each output by what it drives
  set reach [spare_reach $inst $kind]
  set noun [expr {$kind eq "gate" ? "output " : ""}]
  foreach iterm [spare_outputs $inst] {
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $reach $pin]} {
      set loads [join [lrange [dict get $reach $pin] 0 2] {, }]
      lappend parts [expr {$kind eq "flop" ? "$pin drives $loads besides the scan path" : "$noun$pin drives $loads"}]
    } else {
      lappend parts [expr {$kind eq "flop" ? "$pin drives nothing beyond the scan path" : "$noun$pin drives nothing"}]
    }
  }

  set half [expr {[dict exists $states logic] || [dict size $reach]}]
  return "[expr {$half ? {is half used} : {is neither an unused nor a used spare}}]: [join $parts {, }]"
}

# Why a cell is not a spare of its kind, empty when it has the structure
proc spare_faults {inst kind} {
  set faults {}
  switch $kind {
    gate {
      set inputs 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        if {![spare_tie_driven [$iterm getNet]]} { lappend faults "input [[$iterm getMTerm] getName] is not on a tie" }
      }
      if {$inputs == 0} { lappend faults "it has no input" }
      foreach iterm [spare_outputs $inst] {
        set use [spare_net_use [$iterm getNet]]
        if {[llength $use]} { lappend faults "output [[$iterm getMTerm] getName] drives [join [lrange $use 0 2] {, }]" }
      }
    }
    flop {
      if {![spare_tie_driven [[$inst findITerm D] getNet]]} { lappend faults "D is not on a tie" }
      foreach iterm [spare_outputs $inst] {
        set others [spare_beyond_scan [$iterm getNet]]
        if {[llength $others]} {
          lappend faults "[[$iterm getMTerm] getName] drives [join [lrange $others 0 2] {, }] besides the scan path"
        }
      }
    }
    clock_gate {
      if {![spare_tie_driven [[$inst findITerm ENA] getNet]]} { lappend faults "ENA is not on a tie" }
      set use [spare_net_use [[$inst findITerm GCLK] getNet]]
      if {[llength $use]} { lappend faults "GCLK drives [join [lrange $use 0 2] {, }]" }
    }
  }
  return $faults
}

# Classify every cell: dicts of unused and used spares by name with their kind, and the faults of the
# other candidates
proc spare_classify {block} {
  set spares {}
  set used {}
  set faults {}
  set ties {}
  foreach inst [$block getInsts] {
    set kind [spare_master_kind $inst]
    if {$kind eq ""} continue
    if {$kind eq "tie"} {
      lappend ties $inst
      continue
    }
    set found [spare_faults $inst $kind]
    if {![llength $found]} {
      dict set spares [$inst getName] $kind
    } elseif {[string match spare_* [$inst getName]] && [spare_used $inst $kind]} {
      dict set used [$inst getName] $kind
    } else {
      dict set faults [$inst getName] $found
    }
  }

  # Take a tie as a spare's when it drives unused spares alone
  foreach inst $ties {
    set use [spare_net_use [[lindex [spare_outputs $inst] 0] getNet]]
    set others {}
    foreach load $use {
      if {![dict exists $spares [lindex [split $load /] 0]]} { lappend others $load }
    }
    if {[llength $use] && ![llength $others]} {
      dict set spares [$inst getName] tie
    } elseif {[llength $others]} {
      dict set faults [$inst getName] [list "it drives [join [lrange $others 0 2] {, }], not spares alone"]
    } else {
      dict set faults [$inst getName] [list "it drives nothing"]
    }
  }
  list $spares $used $faults
}

# Cells whose spare_ name and structure disagree
proc spare_name_problems {block spares used faults} {
  set problems {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set named [string match spare_* $name]
    if {$named && ![dict exists $spares $name] && ![dict exists $used $name]} {
      set kind [spare_master_kind $inst]
      if {$kind ni {"" tie}} {
        lappend problems "$name is named spare_ but [spare_describe $inst $kind]"
      } elseif {[dict exists $faults $name]} {
        lappend problems "$name is named spare_ but [join [dict get $faults $name] {; }]"
      } else {
        lappend problems "$name is named spare_ but a [[$inst getMaster] getName] is never a spare"
      }
    } elseif {!$named && [dict exists $spares $name]} {
      lappend problems "$name ([[$inst getMaster] getName]) has the structure of a spare [dict get $spares $name] but is not named spare_"
    }
  }
  return $problems
}

proc spare_unit {name} {
  if {[regexp {^spare_([a-z]+)_[0-9]+_[0-9]+_} $name -> unit]} { return $unit }
  return unknown
}
