# GLOBAL ROUTE OVERFLOW
# The router's congestion report lists each gcell edge that holds more wires than its capacity
# after the layer adjustments, and the router writes no report at all when no edge does. A stage
# deletes the report before its last global route, and then adds the count of that route to its
# stage report, where the flow check reads it.
proc route_overflow {report} {
    set edges 0
    set tracks 0
    set listed 0
    if {[file exists $report]} {
        set channel [open $report]
        while {[gets $channel line] >= 0} {
            if {[regexp {^violation type:} $line]} {
                incr listed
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
    return [list $edges $tracks]
}

proc report_route_overflow {stage report} {
    lassign [route_overflow $report] edges tracks
    set line "global route overflow: $tracks tracks on $edges gcell edges"
    set channel [open $::level_dir/reports/$stage.rpt a]
    puts $channel $line
    close $channel
    puts $line
}
