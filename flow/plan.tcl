# Macro sites, pin spans and channels of the floorplan, in database units
namespace eval plan {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable die [$block getDieArea]

  proc microns { value } {
    variable dbu
    return [expr { round($value * $dbu) }]
  }

  proc snap_down { value step } {
    return [expr { ($value / $step) * $step }]
  }

  proc snap_up { value step } {
    return [expr { (($value + $step - 1) / $step) * $step }]
  }

  # Site grid
  set site [[lindex [$block getRows] 0] getSite]
  variable site_width [$site getWidth]
  variable row_height [$site getHeight]

  variable core_x [$core xMin]
  variable core_y [$core yMin]
  variable core_width [$core dx]
  variable core_height [$core dy]
  variable halo [microns $::env(MACRO_HALO)]
  variable channel [microns $::env(BANK_CHANNEL)]

  set db [ord::get_db]
  variable acc_master [$db findMaster $::env(SRAM_ACC_MASTER)]
  variable map_master [$db findMaster $::env(SRAM_MAP_MASTER)]
  variable acc_width [$acc_master getWidth]
  variable acc_height [$acc_master getHeight]
  variable map_width [$map_master getWidth]
  variable map_height [$map_master getHeight]

  # Accumulator banks
  # Word 0 stands against the north edge with its pins down, and word 1 is
  # mirrored below it with its pins up, so bit i of both lines up across the
  # channel. Both snap to the row grid, which leaves word 0 less than a row
  # below the edge.
  set word0_y [expr { $core_y + [snap_down [expr { $core_height - $acc_height }] $row_height] }]
  set word1_y [expr { $word0_y - [snap_up [expr { $channel + $acc_height }] $row_height] }]
  set bank1_x [expr { $core_x + [snap_down [expr { $core_width - $acc_width }] $site_width] }]

  # Map macros
  # Side by side on the south edge, pins up, with their halos touching so that
  # no dead-end channel opens between them.
  set map_pitch [snap_up [expr { $map_width + 2 * $halo }] $site_width]
  set map0_x [expr { $core_x + [snap_down [expr { ($core_width - $map_pitch - $map_width) / 2 }] $site_width] }]

  variable sites [dict create \
    acc_b0_w0 [list $acc_master $core_x $word0_y R0] \
    acc_b0_w1 [list $acc_master $core_x $word1_y MX] \
    acc_b1_w0 [list $acc_master $bank1_x $word0_y R0] \
    acc_b1_w1 [list $acc_master $bank1_x $word1_y MX] \
    map_0 [list $map_master $map0_x $core_y MX] \
    map_1 [list $map_master [expr { $map0_x + $map_pitch }] $core_y MX]]

  # Bank channels, between the pin edges of word 0 and word 1
  set channel_bottom [expr { $word1_y + $acc_height + $halo }]
  set channel_top [expr { $word0_y - $halo }]
  variable channels [dict create \
    bank0 [list $core_x $channel_bottom [expr { $core_x + $acc_width }] $channel_top] \
    bank1 [list $bank1_x $channel_bottom [expr { $bank1_x + $acc_width }] $channel_top]]

  # Pin spans
  # North pins fill the gap between the banks, west pins the edge between
  # bank 0 and the map macros' row.
  variable north_span [list [expr { $core_x + $acc_width + $halo }] [expr { $bank1_x - $halo }]]
  variable west_span [list [expr { $core_y + $map_height + $halo }] [expr { $word1_y - $halo }]]

  # Macro role from its instance name, whatever the wrapper hierarchy above it
  proc role { inst } {
    set name [$inst getName]
    if { [regexp {acc_b([01])_w([01])} $name match bank word] } {
      return acc_b${bank}_w${word}
    }
    if { [regexp {map_([01])} $name match index] } {
      return map_$index
    }
    return ""
  }

  proc macros { } {
    variable block
    variable acc_master
    variable map_master
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { $master == $acc_master || $master == $map_master } {
        lappend found $inst
      }
    }
    return $found
  }

  # Height of the band next to a macro's pin edge where VDD! is the only
  # supply pin, from the short VDD! shapes of its LEF
  proc supply_band { master } {
    set band 0
    foreach mpin [[$master findMTerm VDD!] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box yMax] < [$master getHeight] && [$box yMax] > $band } {
          set band [$box yMax]
        }
      }
    }
    return $band
  }

  # Pin order file: an edge name alone on a line opens its list, then one port
  # or bus range a line, in placement order. Ranges run from the first index
  # given to the second.
  proc read_pin_order { file_name } {
    set edges [dict create]
    set edge ""
    set stream [open $file_name]
    while { [gets $stream line] >= 0 } {
      set line [string trim [regsub {#.*} $line ""]]
      if { $line eq "" } {
        continue
      }
      if { $line in {north south east west} } {
        set edge $line
        dict set edges $edge {}
        continue
      }
      if { $edge eq "" } {
        error "pin order file $file_name: port $line comes before any edge"
      }
      if { [regexp {^(\S+)\[(\d+):(\d+)\]$} $line match name first last] } {
        set step [expr { $last >= $first ? 1 : -1 }]
        for { set bit $first } { $bit != $last + $step } { incr bit $step } {
          dict lappend edges $edge "$name\[$bit\]"
        }
      } elseif { [regexp {^\S+$} $line] } {
        dict lappend edges $edge $line
      } else {
        error "pin order file $file_name: cannot read line '$line'"
      }
    }
    close $stream
    return $edges
  }
}
