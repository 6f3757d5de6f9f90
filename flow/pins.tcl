# Places every signal pin where the pin table puts it. The floorplan stops
# where the table and the netlist differ, and where a pin did not land on
# its box to one database unit, flush with its edge.
proc place_table_pins {pin_table} {
    set block [ord::get_db_block]
    set pin_boxes [dict create]
    set file [open $pin_table]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match #* $line] || [string match port,* $line]} continue
        lassign [split $line ,] name layer edge x0 y0 x1 y1
        dict set pin_boxes $name [list $layer $edge $x0 $y0 $x1 $y1]
    }
    close $file

    set ports [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        $bterm getName
    }]
    set unknown [lmap name $ports { if {[dict exists $pin_boxes $name]} continue; set name }]
    set absent [lmap name [dict keys $pin_boxes] { if {$name in $ports} continue; set name }]
    if {[llength $unknown] || [llength $absent]} {
        error "pin table $pin_table and the netlist differ: [lrange [concat $unknown $absent] 0 9]\
([llength $unknown] ports not in the table, [llength $absent] rows not in the netlist)"
    }

    dict for {name box} $pin_boxes {
        lassign $box layer edge x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }

    set die [$block getDieArea]
    set moved {}
    dict for {name box} $pin_boxes {
        lassign $box layer edge x0 y0 x1 y1
        set shapes {}
        foreach bpin [[$block findBTerm $name] getBPins] {
            lappend shapes {*}[$bpin getBoxes]
        }
        if {[llength $shapes] != 1} {
            lappend moved $name
            continue
        }
        set shape [lindex $shapes 0]
        set offset [tcl::mathfunc::max {*}[lmap side {xMin yMin xMax yMax} value [list $x0 $y0 $x1 $y1] {
            expr {abs([$shape $side] - [ord::microns_to_dbu $value])}
        }]]
        set flush [dict get {west xMin east xMax south yMin north yMax} $edge]
        if {[[$shape getTechLayer] getName] ne $layer || $offset > 1 || [$shape $flush] != [$die $flush]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] pins are not where the pin table puts them: [lrange $moved 0 9]"
    }
    puts "floorplan: [dict size $pin_boxes] pins placed from $pin_table"
}
