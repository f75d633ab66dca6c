# Insertion delay behind a block's clock pin that its timing view gives for a rising edge at the
# given slew, as {min max} of min_ and max_clock_tree_path. The slice's views give there the mean
# early and late arrival at its registers.
proc view_insertion_delays {file pin slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$file has no pin $pin"
    }
    set delays {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$file: pin $pin has no ${kind}_clock_tree_path"
        }
        set table [string first "lu_table_template($template)" $text]
        if {$table < 0 || ![regexp -start $table {index_1\("([^"]+)"\)} $text -> index]} {
            error "$file: no index for table $template"
        }
        set index [split [string map {" " ""} $index] ,]
        set values [split [string map {" " ""} $values] ,]
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
        lassign [lrange $index $i $i+1] x0 x1
        lassign [lrange $values $i $i+1] y0 y1
        lappend delays [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    return $delays
}
