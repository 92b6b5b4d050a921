# Picture of a top layout with its spare groups highlighted (openroad -gui, offscreen): TOP_DEF,
# TOP_IMAGE, TILE_LEF, and optionally SPARE_USED, a list of the spares that a change uses, which
# get a colour of their own, and of the nets it rerouted

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_64x64.lef
read_lef $platform/fakeregfile_128x64.lef
read_lef $::env(TILE_LEF)
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set used {}
set nets {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set handle [open $::env(SPARE_USED)]
    foreach line [split [read $handle] "\n"] {
        lassign [split [string trim $line] " "] kind name
        switch $kind {
            used { dict set used $name 1 }
            rerouted { lappend nets $name }
        }
    }
    close $handle
}

# Free spares in one colour, used ones in another, rerouted nets in a third
set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[dict exists $used $name]} {
        gui::highlight_inst $name 1
    } else {
        gui::highlight_inst $name 0
        incr free
    }
}
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} {
        error "picture_spare: net $name is not in the DEF"
    }
    gui::highlight_net $name 2
}
puts "picture_spare: $free free and [dict size $used] used spares, [llength $nets] nets highlighted"

# With a change listed, every other wire is hidden so that its nets stand out
set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M2 Layers/M3 Layers/M4}
if {[llength $nets]} {
    set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}}
}
# In the GUI the view must be fitted and the area given, or no image is written.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
gui::fit
save_image -area $area -width 1800 {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
    $::env(TOP_IMAGE)
exit
