#!/usr/bin/env tclsh
# Scan shift simulation of a tgm netlist through every chain

if {[llength $argv] < 2} {
    puts stderr "usage: scan_shift.tcl NETLIST_OR_ODB SCAN_CHAINS_TXT \[WORK_DIR\]"
    exit 2
}
lassign $argv design chains work
set root [file dirname [file dirname [file normalize [info script]]]]
if {$work eq ""} {
    set work [file join $root build scan_shift]
}
file mkdir $work
set design [file normalize $design]
set chains [file normalize $chains]
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set threads [expr {[info exists ::env(SCAN_THREADS)] ? $::env(SCAN_THREADS) : 4}]

proc run {log args} {
    if {[catch {exec {*}$args >& $log} message]} {
        puts stderr "SCAN FAIL [lindex $args 0] stopped, see $log"
        exit 1
    }
}

# Chain lengths
set lengths {}
set file [open $chains]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock count]} {
        dict set lengths $chain $count
    }
}
close $file
for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts stderr "SCAN FAIL $chains lists no chain $chain"
        exit 1
    }
}

# Netlist
if {[file extension $design] eq ".odb"} {
    set netlist [file join $work tgm.v]
    set script [open [file join $work export.tcl] w]
    puts $script "read_db {$design}\nwrite_verilog {$netlist}"
    close $script
    run [file join $work export.log] openroad -exit -no_init [file join $work export.tcl]
} else {
    set netlist $design
}

# Cell models from the Liberty functions. The clock gates have none there and
# get a model here, with the functional enable held closed, so that every
# chain must shift through its gates on the scan enable alone. The SRAMs are
# idle stubs, since no chain passes through them.
set models [file join $work cells.v]
run [file join $work cells.log] yosys -q -p "read_liberty -ignore_miss_func $library; proc; opt_clean; write_verilog -noattr $models"

set extra [file join $work extra.v]
set file [open $extra w]
puts $file {module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule}
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    set source [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$macro.v]
    set text [read $source]
    close $source
    regexp "module $macro \\((.*?)\\);(.*?)endmodule" $text -> header text
    puts $file "module $macro ([string trim $header]);"
    foreach {-> direction range name} [regexp -all -inline {\n\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+);} $text] {
        puts $file "  $direction $range $name;"
        if {$direction eq "output"} {
            puts $file "  assign $name = '0;"
        }
    }
    puts $file "endmodule"
}
close $file

# Build and run
set plusargs {}
dict for {chain count} $lengths {
    lappend plusargs +length$chain=$count
}
run [file join $work build.log] verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir [file join $work obj] \
    [file join $root scripts scan_shift_tb.sv] $netlist $models $extra
set log [file join $work shift.log]
catch {exec [file join $work obj Vscan_shift_tb] {*}$plusargs >& $log}
set file [open $log]
set result [read $file]
close $file
puts -nonewline $result
if {![regexp -line {^SCAN PASS$} $result] || [regexp {SCAN FAIL} $result]} {
    exit 1
}
