# Clock arrivals by corner, for the SRAM clock hook-up and the clock reports
namespace eval clocks {
  variable core_clock clk_core

  # Timing brought up to date once before a batch of arrivals
  proc refresh { } {
    sta::worst_slack_cmd max
  }

  # Arrival of the rising clock edge at a pin in one corner, midway between
  # the early and the late path, in ns
  proc arrival { pin corner } {
    variable core_clock
    set vertex [lindex [$pin vertices] 0]
    set times [dict create min {} max {}]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] match scene clock]
             && $scene eq $corner && $clock eq $core_clock } {
          dict lappend times $side [expr { [$path arrival] * 1e9 }]
        }
      }
      $paths finish
    }
    if { [dict get $times min] eq "" || [dict get $times max] eq "" } {
      return ""
    }
    return [expr { ([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2 }]
  }

  # Clock pins of the clk_core registers, SRAMs left out
  proc register_pins { } {
    variable core_clock
    set found {}
    foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
      if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
        lappend found $pin
      }
    }
    return $found
  }

  # Mean, least and greatest register arrival in one corner
  proc register_spread { corner { pins {} } } {
    if { [llength $pins] == 0 } {
      set pins [register_pins]
    }
    refresh
    set times {}
    foreach pin $pins {
      set time [arrival $pin $corner]
      if { $time ne "" } {
        lappend times $time
      }
    }
    if { [llength $times] == 0 } {
      return {0 0 0 0}
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }

  # SRAM clock pins on clk_core
  proc sram_pins { } {
    set found {}
    foreach inst [plan::macros] {
      foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
          lappend found [get_pins [$inst getName]/$name]
        }
      }
    }
    return $found
  }
}

# Nets of the clk_core tree above any clock gate, from the port down through
# the tree's buffers
proc clocks::tree_nets { } {
  variable core_clock
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $core_clock] getNet]]
  set found {}
  while { [llength $frontier] } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend found [$output getNet]
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc clocks::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clocks::loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc clocks::sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clocks::position { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Macro advance against the mean register arrival, at both corners
proc clocks::report_sram { file_name } {
  set stream [open $file_name w]
  foreach corner {slow fast} {
    lassign [register_spread $corner] mean least greatest count
    set line [format "%-5s registers %d: mean %.3f, least %.3f, greatest %.3f ns" $corner $count $mean $least $greatest]
    puts $line
    puts $stream $line
    foreach pin [sram_pins] {
      set time [arrival $pin $corner]
      set net [get_full_name [get_nets -of_objects $pin]]
      set line [format "%-5s %-40s arrival %.3f advance %+.3f ns (%s)" $corner [get_full_name $pin] $time [expr { $mean - $time }] $net]
      puts $line
      puts $stream $line
    }
  }
  close $stream
}

# First registers behind the ports whose names match, through the logic
# between them
proc clocks::port_registers { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set matched 1
      }
    }
    if { !$matched } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set frontier [list [$bterm getNet]]
    set seen [dict create]
    for { set depth 0 } { $depth < 12 && [llength $frontier] } { incr depth } {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [$master isBlock] || [dict exists $seen [$inst getName]] } {
            continue
          }
          dict set seen [$inst getName] 1
          if { [$master findMTerm CLK] ne "NULL" } {
            lappend found $inst
            continue
          }
          foreach other [$inst getITerms] {
            if { ($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" } {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [lsort -unique $found]
}
