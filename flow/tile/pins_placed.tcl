# Signal pins where a released layout has them (JET_PIN_DEF), for a drop-in of that layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal pins of the released DEF: name, layer, shape and place, one port each
set file [open $::env(JET_PIN_DEF)]
set text [read $file]
close $file
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    error "no PINS section in $::env(JET_PIN_DEF)"
}
set released_units [lindex [regexp -inline {UNITS DISTANCE MICRONS (\d+)} $text] 1]
set released {}
foreach {match name layer x1 y1 x2 y2 x y orient} [regexp -all -inline \
        {\n\s+- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE (?:SIGNAL|CLOCK)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} \
        [string range $text $start $end]] {
    if {$orient ne "N"} {
        error "pin $name is turned ($orient) in $::env(JET_PIN_DEF)"
    }
    dict set released [string map {\\ {}} $name] [list $layer \
        [expr {double($x2 - $x1) / $released_units}] [expr {double($y2 - $y1) / $released_units}] \
        [expr {double($x + ($x1 + $x2) / 2) / $released_units}] [expr {double($y + ($y1 + $y2) / 2) / $released_units}]]
}

# Every signal and clock pin of this design takes its released place, and no other
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $released $name]} {
        error "port $name has no pin in $::env(JET_PIN_DEF)"
    }
    lassign [dict get $released $name] layer width height x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict unset released $name
    incr placed
}
if {[dict size $released]} {
    error "pins of $::env(JET_PIN_DEF) with no port here: [dict keys $released]"
}
puts "Pins placed as released: $placed"
