source flow/common/setup.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# CHAINS OF THE BASE
# Each of the top's chains is traced from its scan input port to its scan output port. Hold and
# repair buffers and inverter pairs between two flops are passed through.
set passing {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[123]|clkdlybuf4s[0-9]+|dlymetal6s[246]s|inv|clkinv|bufinv)_[0-9]+$}

proc next_on_chain {net out_name} {
    set frontier [list $net]
    for {set hop 0} {$hop < 20 && [llength $frontier]} {incr hop} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $out_name} {
                    return port
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[regexp $::passing [[$inst getMaster] getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    error "chain from net [$net getName] reaches neither a scan input nor $out_name"
}

set chains {}
foreach port [lsort -integer $::env(ECO_CHAINS)] {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    while 1 {
        set next [next_on_chain $net "scan_out\[$port\]"]
        if {$next eq "port"} break
        lappend flops [$next getName]
        set net [[$next findITerm Q] getNet]
    }
    dict set chains $port $flops
    puts "base chain $port: [llength $flops] flops"
}

# FLOP SIZES
# Repair resized some scan flops. The ECO's netlist takes each flop at its size in the base.
set masters {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

# PLACES AND LOADS
# Where each scan flop and each chain's output pin stand, and how many pins each flop's output
# drives in the base, for the choice of the chains' ends
set locations {}
set loads {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set locations [$inst getName] [$inst getLocation]
        dict set loads [$inst getName] [llength [[[$inst findITerm Q] getNet] getITerms]]
    }
}
set pins {}
foreach port [dict keys $chains] {
    set box [[lindex [[$block findBTerm "scan_out\[$port\]"] getBPins] 0] getBBox]
    dict set pins $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set channel [open $::env(ECO_BASE_SCAN) w]
puts $channel [list set base_chains $chains]
puts $channel [list set base_masters $masters]
puts $channel [list set base_locations $locations]
puts $channel [list set base_loads $loads]
puts $channel [list set scan_out_pins $pins]
close $channel
