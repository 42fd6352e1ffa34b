#!/usr/bin/env tclsh
# Setup slack at global route against extracted slack, on the worst endpoints of the estimate

proc fail {message} {
    puts stderr "correlation: $message"
    exit 1
}

# endpoint -> slack, from the setup sections of a report
proc read_endpoints {path} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set slacks {}
    set setup 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^(max|min)_delay/(setup|hold)} $line -> side]} {
            set setup [expr {$side eq "max"}]
            continue
        }
        if {!$setup} continue
        if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} \
                $line -> endpoint required actual slack]} continue
        if {![dict exists $slacks $endpoint]} { dict set slacks $endpoint $slack }
    }
    close $channel
    if {![dict size $slacks]} { fail "$path has no setup endpoint" }
    return $slacks
}

if {[llength $argv] < 3 || [llength $argv] > 5} {
    fail "usage: correlation.tcl ESTIMATED.rpt EXTRACTED.rpt OUTPUT \[COUNT\] \[LIMIT|none\]"
}
lassign $argv estimated_path extracted_path output count limit
if {$count eq ""} { set count 500 }
if {$limit eq ""} { set limit 25.0 }

set estimated [read_endpoints $estimated_path]
set extracted [read_endpoints $extracted_path]

# the worst endpoints of the estimate
set ranked [lsort -real -index 1 [lmap {endpoint slack} $estimated { list $endpoint $slack }]]
set ranked [lrange $ranked 0 [expr {$count - 1}]]
if {[llength $ranked] < $count} {
    puts "correlation: the estimate lists [llength $ranked] endpoints, fewer than $count"
}

# The figure is the largest difference in either direction, not the mean, so that one far-off
# endpoint fails the check. Every estimated endpoint must be in the extracted report.
set missing {}
set rows {}
set worst 0.0
set worst_endpoint ""
set total 0.0
foreach pair $ranked {
    lassign $pair endpoint early
    if {![dict exists $extracted $endpoint]} {
        lappend missing $endpoint
        continue
    }
    set late [dict get $extracted $endpoint]
    set difference [expr {$late - $early}]
    lappend rows [list $endpoint $early $late $difference]
    set total [expr {$total + $difference}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_endpoint $endpoint
    }
}
if {[llength $missing]} {
    fail "[llength $missing] endpoints of the estimate are not in $extracted_path, such as [lindex $missing 0]"
}

file mkdir [file dirname $output]
set table [open $output.tsv w]
puts $table "endpoint\testimated_ps\textracted_ps\tdifference_ps"
foreach row $rows {
    lassign $row endpoint early late difference
    puts $table [format "%s\t%.2f\t%.2f\t%+.2f" $endpoint $early $late $difference]
}
close $table

# spread, and the most optimistic estimate, which a stage's setup margin has to cover
set mean [expr {$total / [llength $rows]}]
set sizes [lsort -real [lmap row $rows { expr {abs([lindex $row 3])} }]]
set p95 [lindex $sizes [expr {int(ceil(0.95 * [llength $sizes])) - 1}]]
set optimistic [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]]
set summary [format "endpoints %d, mean difference %+.1f ps, 95%% within %.1f ps, most optimistic %+.1f ps, largest %+.1f ps at %s" \
    [llength $rows] $mean $p95 $optimistic $worst $worst_endpoint]

# Without a limit the estimate is an earlier stage's, which is measured but not judged.
if {$limit ne "none"} {
    set summary [format "FIGURE grt_extracted_slack_ps %.1f\n%s" [expr {abs($worst)}] $summary]
    set beyond 0
    foreach size $sizes { if {$size > $limit} { incr beyond } }
    append summary [format "\n%d endpoints beyond %.1f ps" $beyond $limit]
}
set figure [open $output.txt w]
puts $figure $summary
close $figure
puts $summary

if {$limit ne "none" && abs($worst) > $limit} {
    fail [format "%.1f ps exceeds the limit of %.1f ps" [expr {abs($worst)}] $limit]
}
