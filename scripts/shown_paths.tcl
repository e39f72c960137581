# Paths are printed from the repository's root, or from $FLOW_HOME for the
# kit, so that a report reads the same on every machine. The target of a
# link in the root (build) is found through a name below it, because
# normalize leaves the last part of a path unresolved.
set project [file dirname [file dirname [file normalize [info script]]]]
set prefixes {}
foreach link [glob -nocomplain -types l $project/*] {
    lappend prefixes [file dirname [file normalize $link/x]]/ [file tail $link]/
}
lappend prefixes $project/ ""
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
    lappend prefixes [file normalize $::env(FLOW_HOME)]/ {$FLOW_HOME/}
}
proc shown {text} { string map $::prefixes $text }
