set level $::env(LEVEL)
set stage $::env(STAGE)
set level_dir $::env(LEVEL_DIR)
set failures 0

# A miss whose key (flow_NAME_CHECK) stands in tb/pending is reported as pending. NAME is the
# sign-off configuration's (CHECK_NAME), by default the level's.
set check_name [expr {[info exists ::env(CHECK_NAME)] && $::env(CHECK_NAME) ne "" ? $::env(CHECK_NAME) : $level}]
set pending {}
if {[file exists tb/pending]} {
    set channel [open tb/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

proc result {name ok text} {
    set key "flow_${::check_name}_$name"
    if {$ok} {
        puts "pass  $name: $text"
    } elseif {$key in $::pending} {
        puts "PENDING  $name: $text (listed as $key)"
    } else {
        incr ::failures
        puts "FAIL  $name: $text (key $key)"
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $level_dir/$stage.def
set block [ord::get_db_block]

# SLACK
# The stage's own report, on the wires that the stage had
set report $level_dir/reports/$stage.rpt
set setup ""
set hold ""
if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    regexp {worst slack max (-?[0-9.]+)} $text -> setup
    regexp {worst slack min (-?[0-9.]+)} $text -> hold
}
result setup [expr {$setup ne "" && $setup >= 0}] "worst setup slack [expr {$setup eq {} ? {not in report} : $setup}] ns at $stage"
result hold [expr {$hold ne "" && $hold >= 0}] "worst hold slack [expr {$hold eq {} ? {not in report} : $hold}] ns at $stage"

# PLACEMENT
# Every instance placed, macros inside the core and on the manufacturing grid
set unplaced 0
set outside 0
set off_grid 0
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        incr off_grid
    }
}
result placement [expr {$unplaced == 0 && $outside == 0 && $off_grid == 0}] \
    "$unplaced unplaced instances, $outside macros outside the die, $off_grid off the grid"

# SUPPLIES
# Every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
result supplies [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# ROUTING
# After detailed routing every signal net with more than one pin has wires
if {[string match "route*" $stage] || $stage eq "final"} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    result routing [expr {$unrouted == 0}] "$unrouted signal nets without wires"
}

# GLOBAL ROUTE OVERFLOW
# Detailed routing follows the guides of the route_global stage, or of the ECO stage in a layout
# made by an ECO, whose report ends with the overflow of its last global route. No gcell edge may
# be over its adjusted capacity.
if {$stage in {route_detail route_repair final}} {
    set report $level_dir/reports/$::env(GUIDE_STAGE).rpt
    set edges ""
    set tracks ""
    if {[file exists $report]} {
        set channel [open $report]
        regexp {global route overflow: ([0-9]+) tracks on ([0-9]+) gcell edges} [read $channel] -> tracks edges
        close $channel
    }
    if {$edges eq ""} {
        # A count that can't be read fails, listed or not.
        incr failures
        puts "FAIL  overflow: no overflow line in $report"
    } else {
        result overflow [expr {$edges == 0}] "$edges gcell edges over capacity by $tracks tracks in the last global route"
    }
}

if {$failures} {
    puts "FLOW CHECK FAIL"
    exit 1
}
puts "FLOW CHECK PASS"
