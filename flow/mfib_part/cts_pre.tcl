# Lane root gates in SLVT before the tree

# Each gate's enable comes from ungated registers at the leaves, so it has the cycle less the
# tree's insertion delay. ICGx2 in SLVT needs about 25 ps less setup at SS than the ICGx1 (RVT)
# of the netlist, and keeps its place beside the clock pin.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(KIT_CLOCK_GATE)]
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    puts "cts: [$inst getName] is now [$gate_master getName]"
}
