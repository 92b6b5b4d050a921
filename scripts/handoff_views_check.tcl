# Abstract and timing views of one level read together in a fresh session: HANDOFF_TECH_LEF, HANDOFF_LEF, HANDOFF_LIBS, HANDOFF_MACRO

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set macro $::env(HANDOFF_MACRO)
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster $macro]] ne "NULL"} {
        set master $found
    }
}
set faults {}
if {$master eq ""} {
    lappend faults "no macro $macro in the abstract"
}

# Every signal pin of the abstract against every corner's model
set pins {}
if {$master ne ""} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
foreach file $::env(HANDOFF_LIBS) {
    read_liberty $file
    set name [file tail $file]
    set cell [get_lib_cells -quiet [file rootname $name]/$macro]
    if {$cell eq ""} {
        lappend faults "$name has no cell $macro in a library [file rootname $name]"
        continue
    }
    set modelled {}
    foreach port [get_lib_pins [file rootname $name]/$macro/*] {
        if {![$port is_bus] && ![$port is_bundle]} {
            dict set modelled [get_name $port] [get_property $port direction]
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $modelled $pin]} {
            lappend faults "$name: no port $pin"
        } elseif {[dict get $modelled $pin] ne $direction} {
            lappend faults "$name: $pin is [dict get $modelled $pin], the abstract's $direction"
        }
    }
    dict for {port direction} $modelled {
        if {![dict exists $pins $port]} {
            lappend faults "$name: port $port has no pin in the abstract"
        }
    }
    puts "$name: [dict size $modelled] ports"
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "VIEWS FAIL $macro: $fault"
    }
    exit 1
}
puts "VIEWS PASS $macro: [dict size $pins] signal pins in the abstract and in [llength $::env(HANDOFF_LIBS)] timing views"
