lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# PORT LIST
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list]} {
    puts stderr "remove_ports: no module $top in $source"
    exit 1
}
set kept {}
foreach name [split [string range $text {*}$list] ","] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend kept $name
    }
}
set text [string replace $text {*}$list [join $kept ", "]]

# DECLARATIONS
# Each removed output stays as a wire, so that the cells that drive it keep their load.
set body [lindex $list 0]
foreach port $ports {
    if {![regexp -indices -start $body "\\moutput(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $text declaration]} {
        puts stderr "remove_ports: no output $port in module $top"
        exit 1
    }
    set start [lindex $declaration 0]
    set text [string replace $text $start [expr {$start + 5}] wire]
}

set file [open $target w]
puts -nonewline $file $text
close $file
