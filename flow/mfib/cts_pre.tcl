# Clock nets for the tree builder: the top's own core_clk sinks and the ring clock

# The H's nets keep their buffers as placed. Without the list the tree builder would buffer them again.
set block [ord::get_db_block]
set nets {}
foreach name {core_clk_top} {
    if {[$block findNet $name] eq "NULL"} { error "cts: no net $name; the clock H has not been built" }
    lappend nets $name
}
lappend nets [[[$block findBTerm ring_clk] getNet] getName]

set ::env(CTS_ARGS) [list -clk_nets $nets -buf_list $::env(CTS_BUFFERS) \
    -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_enable -repair_clock_nets]
foreach {name flag} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { lappend ::env(CTS_ARGS) $flag $::env($name) }
}
puts "cts: trees on $nets"
