# laypnr: estimates that foretell the extraction, on top of the partition's own wire values, at
# both levels. With the platform's values the top's global-route slack read up to 104 ps worse
# than extracted (top-route-8).
source [file join [file dirname [info script]] .. flow mfib_part parasitics.tcl]

# The platform's layer values put about a third more capacitance on routed nets than the
# extraction rules, which sign-off uses, and the gate enables read 80 ps short for it.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
