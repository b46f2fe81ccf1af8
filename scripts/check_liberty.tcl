# Liberty check of the hand-off timing models

# Read the signal pins and their directions from the abstract
set lef [open $::env(CHECK_LEF)]
set lef_text [read $lef]
close $lef
set expected {}
set supplies {}
foreach {all name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $lef_text] {
    if {$use eq "SIGNAL"} {
        dict set expected $name [string tolower $direction]
    } else {
        lappend supplies $name
    }
}
if {![dict size $expected]} {
    error "$::env(CHECK_LEF) has no signal pin"
}
puts "Abstract $::env(CHECK_LEF): [dict size $expected] signal pins, supplies [join $supplies {, }]"

# Check that each model loads, and names exactly those pins with their directions
set failed 0
foreach path $::env(CHECK_LIBS) {
    set known [get_libs -quiet *]
    read_liberty $path
    set library ""
    foreach candidate [get_libs *] {
        if {$candidate ni $known} {
            set library [get_name $candidate]
        }
    }
    set found {}
    foreach pin [get_lib_pins -quiet $library/$::env(CHECK_CELL)/*] {
        dict set found [get_name $pin] [get_property $pin direction]
    }

    # Leave out each bus as a whole, whose bits are listed on their own
    foreach name [dict keys $found] {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
            set found [dict remove $found $bus]
        }
    }

    # Compare the pins with the abstract's
    set faults {}
    dict for {name direction} $expected {
        if {![dict exists $found $name]} {
            lappend faults "$name is missing"
        } elseif {[dict get $found $name] ne $direction} {
            lappend faults "$name is [dict get $found $name], the abstract says $direction"
        }
    }

    # Allow the supplies, which write_timing_model lists as plain pins without arcs
    dict for {name direction} $found {
        if {$name in $supplies} {
            puts "Note: supply $name is a pin of direction $direction"
        } elseif {![dict exists $expected $name]} {
            lappend faults "$name is not a pin of the abstract"
        }
    }
    if {[llength $faults]} {
        incr failed
        puts "FAIL $path: [llength $faults] faults"
        foreach fault [lrange $faults 0 9] {
            puts "  $fault"
        }
    } else {
        puts "PASS $path: cell $::env(CHECK_CELL) names all [dict size $expected] signal pins with their directions"
    }
}
if {$failed} {
    error "$failed of [llength $::env(CHECK_LIBS)] timing models do not match the abstract"
}
