# Kit cell models under one threshold's names (awk -v vt=L), for netlist simulation
#
# The kit ships RVT models only, and the other thresholds share their function. Each primitive is
# written once, with the RVT copy. Registers and latches get 100 ps from clock to output. With zero
# delay, a flop that sees the edge a few delta cycles late, behind a clock buffer or gate, could
# take its neighbour's new value and the chain would skip a stage.

/^primitive / {
    skip = (vt != "R") || ($2 in seen)
    seen[$2] = 1
}

skip {
    if ($1 == "endprimitive") skip = 0
    next
}

/^[ \t]*buf \(QN?, int_fwire_IQN?\);/ {
    sub(/buf \(/, "buf #0.1 (")
}

{
    gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
    print
}
