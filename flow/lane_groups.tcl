# Cells that the repairs add join no group, so the legalizer puts them outside
# every lane region, often a lane column away from the pins they serve. Each
# such cell joins the lane whose cells and macros are all it connects to.
proc lane_of {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    if {[regexp $::lane_pattern [string map {\\ {}} [$inst getName]] -> lane]} {
        return lane_$lane
    }
    return ""
}

proc join_lane_groups {} {
    set block [ord::get_db_block]
    # findGroup misses groups read back from a database, so they are looked up by name here
    set groups [dict create]
    foreach group [$block getGroups] {
        dict set groups [$group getName] $group
    }
    set joined 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
            set owners {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {[llength [$net getBTerms]] > 0} {
                    lappend owners ""
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend owners [lane_of [$other getInst]]
                    }
                }
            }
            set owners [lsort -unique $owners]
            if {[llength $owners] != 1 || ![dict exists $groups $owners]} continue
            [dict get $groups $owners] addInst $inst
            incr added
        }
        incr joined $added
        if {$added == 0} break
    }
    puts "lane groups: $joined new cells joined their lane"
}

# Clock buffers drive clock nets, which the rule above passes over. A buffer
# whose clock sinks all lie in one lane joins that lane, so that legalization
# keeps it beside them rather than in the next free column.
proc join_clock_buffers {} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach group [$block getGroups] {
        dict set groups [$group getName] $group
    }
    set joined 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {^BUFx} [[$inst getMaster] getName]]} continue
            set owners {}
            set clocked 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[$net getSigType] ne "CLOCK"} continue
                set clocked 1
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend owners [lane_of [$other getInst]]
                    }
                }
            }
            set owners [lsort -unique $owners]
            if {!$clocked || [llength $owners] != 1 || ![dict exists $groups $owners]} continue
            [dict get $groups $owners] addInst $inst
            incr added
        }
        incr joined $added
        if {$added == 0} break
    }
    puts "lane groups: $joined clock buffers joined their lane"
}
