# Scan insertion by odb: scan flip-flops after the floorplan, chains after placement

namespace eval ::scan {
    variable twins {
        sg13g2_dfrbp_1   sg13g2_sdfrbp_1
        sg13g2_dfrbp_2   sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    }
    variable core_chains {0 1 2 3 4 5 6}
    variable apb_chain 7
}

proc ::scan::port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 951 "The design has no port $name."
    }
    return $bterm
}

proc ::scan::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::scan::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc ::scan::cell {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc ::scan::scan_flops {} {
    variable twins
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [dict values $twins]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The clock port behind a clock pin, through clock gates and buffers
proc ::scan::clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterm [$net get1stBTerm]
        if {$bterm ne "NULL"} {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        set cell [cell $source]
        if {[string match sg13g2_*lgcp* $cell]} {
            set iterm [[$source getInst] findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $cell]} {
            set iterm [[$source getInst] findITerm A]
        } else {
            return ""
        }
    }
}

# Whether the flip-flop's reset comes from a reset synchronizer, through
# buffers, rather than from a tie cell
proc ::scan::cleared_by_reset {flop} {
    set iterm [$flop findITerm RESET_B]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|clkbuf)} [cell $source]]} {
            return [string match *_reset_sync/* [[$source getInst] getName]]
        }
        set iterm [[$source getInst] findITerm A]
    }
    return 0
}

# A port buffer just inside the core, where detailed placement legalizes it
proc ::scan::port_buffer {bterm input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Drop a constant net that no longer feeds anything, with its tie cell
proc ::scan::drop_constant {net} {
    if {[llength [loads $net]] > 0 || [$net getBTermCount] > 0} {
        return
    }
    set source [driver $net]
    if {$source ne "NULL" && [string match sg13g2_tie* [cell $source]]} {
        odb::dbInst_destroy [$source getInst]
    }
    odb::dbNet_destroy $net
}

proc ::scan::replace_flops {} {
    variable twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[port scan_en] getNet]

    # Exceptions that name a replaced flip-flop would lose it, so the
    # constraints are written out by name and read back afterwards.
    close [file tempfile constraints .sdc]
    write_sdc -no_timestamp $constraints

    set count 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![dict exists $twins $cell]} {
            continue
        }

        # The twin takes the flip-flop's name once that is destroyed
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $cell]] $name]
        dict for {pin net} $pins {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    utl::info FLW 950 "Replaced $count flip-flops by their scan twins."

    sta::network_changed
    read_sdc $constraints
    file delete $constraints
}

# A serpentine over an even number of strips, so that the chain leaves the
# west edge and comes back to it
proc ::scan::serpentine {flops downward} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Strips balance hops along a strip against hops across it
    set strips [expr {max(2, 2 * round(sqrt([llength $flops] * $height / (3.0 * $width)) / 2))}]

    set rows [lsort -command ::scan::compare_y [expr {$downward ? "-decreasing" : "-increasing"}] $flops]
    set size [expr {double([llength $rows]) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $rows [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
        lappend order {*}[lsort -command ::scan::compare_x [expr {$strip % 2 ? "-decreasing" : "-increasing"}] $part]
    }
    return $order
}

proc ::scan::compare_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc ::scan::compare_y {a b} {
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc ::scan::pin_height {chain} {
    set in [[port "scan_in\[$chain\]"] getBBox]
    set out [[port "scan_out\[$chain\]"] getBBox]
    return [expr {([$in yCenter] + [$out yCenter]) / 2}]
}

proc ::scan::stitch_chains {} {
    variable core_chains
    variable apb_chain
    set block [ord::get_db_block]

    # Flip-flops by clock
    set core_flops {}
    set apb_flops {}
    foreach flop [scan_flops] {
        switch [clock_port [$flop findITerm CLK]] {
            clk_core { lappend core_flops $flop }
            clk_apb { lappend apb_flops $flop }
            default { utl::error FLW 952 "[$flop getName] is clocked by neither clk_core nor clk_apb." }
        }
    }

    # Core chains take bands of equal count, the lowest band going to the
    # chain whose pins are lowest
    set chains [lsort -command {apply {{a b} {
        expr {[::scan::pin_height $a] - [::scan::pin_height $b]}
    }}} $core_chains]
    set rows [lsort -command ::scan::compare_y $core_flops]
    set size [expr {double([llength $rows]) / [llength $chains]}]
    set members {}
    set band 0
    foreach chain $chains {
        dict set members $chain [lrange $rows [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
        incr band
    }
    dict set members $apb_chain $apb_flops

    set listing {}
    foreach chain [lsort -integer [dict keys $members]] {
        set flops [dict get $members $chain]
        set in [port "scan_in\[$chain\]"]
        set out [port "scan_out\[$chain\]"]
        set downward [expr {[[$in getBBox] yCenter] > [[$out getBBox] yCenter]}]
        set order [serpentine $flops $downward]

        # The scan output must be known after a functional reset, so the
        # chain ends on the nearest flip-flop that the reset clears. A
        # synchronizer flip-flop must not drive it.
        lassign [[lindex $order end] getLocation] end_x end_y
        set last ""
        foreach flop $order {
            if {[string match *_sync/* [$flop getName]] || ![cleared_by_reset $flop]} {
                continue
            }
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$last eq "" || $distance < $nearest} {
                set last $flop
                set nearest $distance
            }
        }
        if {$last eq ""} {
            utl::error FLW 954 "Scan chain $chain has no flip-flop that the reset clears."
        }
        set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]

        # Chain input, after the port buffer if the flow has placed one
        set net [$in getNet]
        set taken [loads $net]
        if {[llength $taken] == 1 && [string match sg13g2_buf* [cell [lindex $taken 0]]]} {
            set net [[[lindex $taken 0] getInst] findITerm X] getNet]
        } elseif {[llength $taken] == 0} {
            set buffered [odb::dbNet_create $block "scan_in_${chain}_buffered"]
            port_buffer $in $net $buffered
            set net $buffered
        }

        set index 0
        foreach flop $order {
            [$flop findITerm SCD] connect $net
            set q [$flop findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
                $q connect $net
            }
            incr index
        }

        # Chain output, through the port buffer if there is one
        set port_net [$out getNet]
        set source [driver $port_net]
        if {$source ne "NULL" && [string match sg13g2_buf* [cell $source]]} {
            set input [[$source getInst] findITerm A]
            set constant [$input getNet]
            $input disconnect
            $input connect $net
            drop_constant $constant
        } else {
            set constant $port_net
            set port_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
            $out disconnect
            $out connect $port_net
            drop_constant $constant
            port_buffer $out $net $port_net
        }

        lappend listing "chain $chain [clock_port [[lindex $order 0] findITerm CLK]] [llength $order]"
        foreach flop $order {
            lappend listing "  [$flop getName]"
        }
        utl::info FLW 953 "Scan chain $chain has [llength $order] flip-flops."
    }

    if {[info exists ::env(REPORTS_DIR)]} {
        set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
        puts $file [join $listing \n]
        close $file
    }
}

# Swap before the power grid, stitch once the flip-flops have places
set ::scan::plain 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::scan::twins [[$inst getMaster] getName]]} {
        incr ::scan::plain
    }
}
set ::scan::first [lindex [::scan::scan_flops] 0]
if {$::scan::plain > 0} {
    ::scan::replace_flops
} elseif {$::scan::first ne "" && [$::scan::first isPlaced] && [[$::scan::first findITerm SCD] getNet] eq "NULL"} {
    ::scan::stitch_chains
}
