#!/usr/bin/env tclsh
# Four-state reset simulation of tgm in Icarus, on the RTL or a netlist

proc verdict { message } {
    puts "FOURSTATE $message"
    exit [expr { ![string match PASS* $message] }]
}

set plusargs {}
set plusarg_file ""
if {[lindex $argv 0] eq "-plusargs"} {
    set plusarg_file [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2} {
    puts stderr "usage: check_fourstate.tcl ?-plusargs FILE? LABEL SOURCE..."
    exit 2
}
set label [lindex $argv 0]
set sources [lrange $argv 1 end]
set root [file dirname [file dirname [file normalize [info script]]]]
set work [file join $root build checks fourstate_$label]
if {[llength $sources] == 1} {
    set label "$label ([file tail [lindex $sources 0]])"
}
file mkdir $work

# Inputs
if {![info exists ::env(PDK_ROOT)]} {
    verdict "FAIL: $label, PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
set bench [file join $root tests fourstate_tb.sv]
foreach file [concat $bench $sources $models] {
    if {![file readable $file]} {
        verdict "FAIL: $label, missing $file"
    }
}
if {$plusarg_file ne ""} {
    if {![file readable $plusarg_file]} {
        verdict "FAIL: $label, missing $plusarg_file"
    }
    set stream [open $plusarg_file]
    foreach line [split [read $stream] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {![string match +* $line]} {
            verdict "FAIL: $label, cannot read '$line' in $plusarg_file"
        }
        lappend plusargs {*}$line
    }
    close $stream
}

# Build
# Icarus reports the kit models' edge-sensitive ifnone paths as unsupported,
# which does not matter here because specify blocks are not simulated.
set build_log [file join $work build.log]
set image [file join $work fourstate.vvp]
file delete $image
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o $image $bench {*}$sources {*}$models >& $build_log}]
    || ![file exists $image]} {
    set stream [open $build_log]
    set text [read $stream]
    close $stream
    set first "see $build_log"
    foreach line [split $text \n] {
        if {[regexp {error|sorry: (?!ifnone|constant selects)} $line]} {
            set first [string trim $line]
            break
        }
    }
    verdict "FAIL: $label, iverilog cannot build it: $first"
}

# Simulate
set simulation_log [file join $work simulation.log]
catch {exec timeout 900 vvp -n $image {*}$plusargs >& $simulation_log}
set stream [open $simulation_log]
set text [read $stream]
close $stream
set pattern {fourstate summary: (\d+) clk_core edges, (\d+) clk_apb edges, (\d+) points, (\d+) responses, (\d+) reads, (\d+) unknown}
if {![regexp $pattern $text -> core_edges apb_edges points responses reads unknowns]} {
    verdict "FAIL: $label, no summary in $simulation_log"
}
puts -nonewline $text

if {$unknowns > 0} {
    set outputs [regexp -all -inline -line {^fourstate: (\S+) unknown in \d+ samples$} $text]
    set names [lmap {line name} $outputs { set name }]
    verdict "FAIL: $label, $unknowns unknown samples on [join $names {, }]"
}
if {$core_edges < 500 || $apb_edges < 200} {
    verdict "FAIL: $label, only $core_edges clk_core and $apb_edges clk_apb edges checked"
}
if {$points == 0 || $responses == 0 || $reads == 0} {
    verdict "FAIL: $label, traffic not exercised ($points points, $responses responses, $reads reads)"
}
verdict "PASS: $label, $core_edges clk_core and $apb_edges clk_apb edges, $responses responses and $reads reads known"
