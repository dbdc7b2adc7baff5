# Writes the class of every instance of a final database, one line each, for
# scripts/power_breakdown.py.
read_db $::env(DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A clock cell or register is behind a gate if an ICG drives its clock input
# or stands further up its branch.
set behind [dict create]
proc behind_gate {net} {
  global behind
  set name [$net getName]
  if {[dict exists $behind $name]} {
    return [dict get $behind $name]
  }
  dict set behind $name 0
  set driver [driver_of $net]
  set result 0
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|HB|AO22)} $master]} {
      foreach pin {A A1} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set result [behind_gate [$input getNet]]
          break
        }
      }
    }
  }
  dict set behind $name $result
  return $result
}

set channel [open $::env(OUT) w]
puts $channel "instance\tclass\tunit"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set parts [split $name .]
  set unit top
  if {[string match u_* [lindex $parts 0]] && [llength $parts] > 1} {
    set unit [lindex $parts 0]
    if {[string match u_* [lindex $parts 1]] && [llength $parts] > 2} {
      set unit [join [lrange $parts 0 1] .]
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class physical
  } elseif {[string match ICG* $master]} {
    set class clock_gate
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set clock [[$inst findITerm CLK] getNet]
    set class [expr {[behind_gate $clock] ? "register_gated" : "register_free"}]
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class hold_buffer
  } else {
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output ne {} && [$output getSigType] eq "CLOCK"} {
      set class [expr {[behind_gate $output] ? "clock_tree_below_gates" : "clock_tree_above_gates"}]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set class buffer
    } else {
      set class logic
    }
  }
  puts $channel "$name\t$class\t$unit"
}
close $channel
puts "PASS power_classes: [llength [$block getInsts]] instances in $::env(OUT)"
