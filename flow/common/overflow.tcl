# GLOBAL ROUTE OVERFLOW
# The router's congestion report lists each gcell edge that holds more wires than its capacity
# after the layer adjustments, with the nets that cross it, and the router writes no report at all
# when no edge does. An edge with a clock net is counted apart. A stage
# deletes the report before its last global route, and then adds the count of that route to its
# stage report, where the flow check reads it.
proc route_overflow {report} {
    set edges 0
    set tracks 0
    set listed 0
    set clock_edges 0
    set block [ord::get_db_block]
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[regexp {^violation type:} $line]} {
                incr listed
            } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach source [regexp -all -inline {net:\S+} $sources] {
                    set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
                    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                        incr clock_edges
                        break
                    }
                }
            } elseif {[regexp {congestion:([0-9]+)} $line -> excess]} {
                incr edges
                incr tracks $excess
            }
        }
        close $channel
        if {$listed != $edges} {
            error "$report: $listed edges listed, $edges with a congestion figure"
        }
    }
    return [list $edges $tracks $clock_edges]
}

proc report_route_overflow {stage report} {
    lassign [route_overflow $report] edges tracks clock_edges
    set line "global route overflow: $tracks tracks on $edges gcell edges, $clock_edges of them with a clock net"
    set channel [open $::level_dir/reports/$stage.rpt a]
    puts $channel $line
    close $channel
    puts $line
}
