# Readers for the kit's Liberty, LEF and extraction rules

# The whole file, or its first SIZE characters
proc read_text {path {size ""}} {
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    if {[catch {read $channel {*}$size} text]} { fail "cannot read $path: $text" }
    close $channel
    return $text
}

# Library name with its nominal voltage and temperature, from the head of a Liberty file
proc liberty_header {path} {
    set text [read_text $path 65536]
    if {![regexp {\n\s*library\s*\(\s*"?([\w.]+)"?\s*\)} $text -> name]} { return "" }
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]} { fail "$path has no nom_voltage" }
    if {![regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature]} { fail "$path has no nom_temperature" }
    return [dict create name $name voltage $voltage temperature $temperature]
}

# Text of each cell of a Liberty file
proc read_liberty {path} {
    set text [read_text $path]

    set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{} $text]
    set cells {}
    set count [expr {[llength $starts] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $starts [expr {2 * $i}]] from
        lassign [lindex $starts [expr {2 * $i + 1}]] name_from name_to
        set to [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] - 1 : [string length $text]}]
        dict set cells [string range $text $name_from $name_to] [string range $text $from $to]
    }
    if {![dict size $cells]} { fail "$path has no cell" }
    return $cells
}

# Pins of a cell: name -> direction and function
proc cell_pins {body} {
    set pins {}
    set chunks [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?\w+"?\s*\)} $body]
    set count [llength $chunks]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $chunks $i] from
        set to [expr {$i + 1 < $count ? [lindex $chunks [expr {$i + 1}] 0] - 1 : [string length $body]}]
        set chunk [string range $body $from $to]
        regexp {pin\s*\(\s*"?(\w+)} $chunk -> name
        set direction ""
        set function ""
        regexp {direction\s*:\s*(\w+)} $chunk -> direction
        regexp {function\s*:\s*"([^"]*)"} $chunk -> function
        dict set pins $name [list $direction $function]
    }
    return $pins
}

# Drive strength from the cell name (x2, xp33, x1p5, x12f, x4DC), or -1 if it has none
proc cell_drive {name} {
    if {![regexp {x(\d*)(?:p(\d+))?[A-Za-z]*_} $name -> whole fraction]} { return -1 }
    if {$whole eq "" && $fraction eq ""} { return -1 }
    if {$whole eq ""} { set whole 0 }
    if {$fraction eq ""} { return $whole }
    return [expr {double("$whole.$fraction")}]
}

# A table of a timing arc at one input slew and load, interpolated between the table's points
proc table_value {body table slew load} {
    if {![regexp -indices "\\m$table\\s*\\(" $body at]} { return "" }
    set group [string range $body [lindex $at 0] end]
    set group [string range $group 0 [string first "\}" $group]]
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $group -> index_slew]} { return "" }
    if {![regexp {index_2\s*\(\s*"([^"]*)"} $group -> index_load]} { return "" }
    if {![regexp {values\s*\(([^)]*)\)} $group -> values]} { return "" }
    set slews [split [string map {" " ""} $index_slew] ,]
    set loads [split [string map {" " ""} $index_load] ,]
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [split [string map {" " "" \" ""} $row] ,]
    }
    lassign [bracket $slews $slew] i0 i1 fs
    lassign [bracket $loads $load] j0 j1 fl
    set v00 [lindex $rows $i0 $j0]
    set v01 [lindex $rows $i0 $j1]
    set v10 [lindex $rows $i1 $j0]
    set v11 [lindex $rows $i1 $j1]
    return [expr {(1 - $fs) * ((1 - $fl) * $v00 + $fl * $v01) + $fs * ((1 - $fl) * $v10 + $fl * $v11)}]
}

# Indices either side of a value in an ascending list, and the fraction between them
proc bracket {points value} {
    set last [expr {[llength $points] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value <= [lindex $points [expr {$i + 1}]]} break
    }
    if {$i >= $last} { set i [expr {$last - 1}] }
    set low [lindex $points $i]
    set high [lindex $points [expr {$i + 1}]]
    set fraction [expr {($value - $low) / double($high - $low)}]
    return [list $i [expr {$i + 1}] [expr {max(0.0, min(1.0, $fraction))}]]
}

# Macros of a LEF with their class and width, and its routing layers with width, pitch and direction
proc read_lef {path} {
    set macros {}
    set widths {}
    set layers {}
    set macro ""
    set layer ""
    foreach line [split [read_text $path] \n] {
        set line [string trim $line]
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            dict set macros $macro ""
            continue
        }
        if {$macro ne "" && [dict get $macros $macro] eq "" && [regexp {^CLASS\s+([A-Z ]*[A-Z])\s*;} $line -> class]} {
            dict set macros $macro $class
            continue
        }
        if {$macro ne "" && ![dict exists $widths $macro] && [regexp {^SIZE\s+([\d.]+)\s+BY} $line -> width]} {
            dict set widths $macro $width
            continue
        }
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer [dict create name $name type "" width "" pitch "" direction ""]
            continue
        }
        if {$layer eq ""} continue
        if {[regexp {^TYPE\s+(\w+)\s*;} $line -> type]} { dict set layer type $type }
        if {[dict get $layer width] eq "" && [regexp {^WIDTH\s+([\d.]+)\s*;} $line -> width]} {
            dict set layer width $width
        }
        if {[regexp {^DIRECTION\s+(\w+)\s*;} $line -> direction]} { dict set layer direction $direction }
        if {[dict get $layer pitch] eq "" && [regexp {^PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;} $line -> pitch_x pitch_y]} {
            dict set layer pitch [list $pitch_x $pitch_y]
        }
        if {[regexp "^END\\s+[dict get $layer name]$" $line]} {
            if {[dict get $layer type] eq "ROUTING"} {
                set name [dict get $layer name]
                foreach key {width pitch direction} {
                    if {[dict get $layer $key] eq ""} { fail "$path: layer $name has no [string tolower $key]" }
                }
                lassign [dict get $layer pitch] pitch_x pitch_y
                set pitch $pitch_x
                if {$pitch_y ne "" && [dict get $layer direction] eq "HORIZONTAL"} { set pitch $pitch_y }
                lappend layers [dict create name $name width [dict get $layer width] pitch $pitch]
            }
            set layer ""
        }
    }
    return [dict create macros $macros widths $widths layers $layers]
}

# Tables of the extraction rules: "Metal N CONTEXT" -> width -> list of {distance coupling fringe resistance}
proc read_rules {path} {
    set text [read_text $path]
    if {![regexp {LayerCount\s+(\d+)} $text -> layer_count]} { fail "$path has no LayerCount" }
    set tables {}
    set heading ""
    set width ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Metal\s+\d+\s+[A-Z]+(\s+\d+)+(\s+[A-Z]+\s+\d+)?$} $line]} {
            set heading [regsub -all {\s+} $line " "]
            continue
        }
        if {[regexp {^DIST\s+count\s+\d+\s+width\s+([\d.]+)} $line -> width]} {
            dict set tables $heading $width {}
            continue
        }
        if {$line eq "END DIST"} {
            set width ""
            continue
        }
        if {$width ne "" && [regexp {^([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)$} $line -> a b c d]} {
            dict set tables $heading $width [linsert [dict get $tables $heading $width] end [list $a $b $c $d]]
        }
    }
    if {![dict size $tables]} { fail "$path has no table" }
    return [dict create layer_count $layer_count tables $tables]
}

# Coupling and fringe of a rules table at one spacing, interpolated between its distances
proc rules_at {rows spacing} {
    set points {}
    foreach row $rows {
        if {[lindex $row 0] > 0} { lappend points $row }
    }
    if {[llength $points] < 2} { return "" }
    set points [lsort -real -index 0 $points]
    set distances [lmap row $points { lindex $row 0 }]
    lassign [bracket $distances $spacing] i0 i1 fraction
    set result {}
    foreach column {1 2} {
        set low [lindex $points $i0 $column]
        set high [lindex $points $i1 $column]
        lappend result [expr {$low + $fraction * ($high - $low)}]
    }
    return $result
}
