# Picture of the event number ECO (openroad, QT_QPA_PLATFORM=offscreen): the ECO's DEF
# (TOP_DEF) with the cells that the ECO stage added and the nets that it rerouted, read from
# its list of changes (ECO_CHANGES), highlighted; TOP_IMAGE, TILE_LEF. Highlights need the
# GUI, so this runs under openroad -gui with an offscreen display and ends with exit.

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
set cells 0
set nets 0
set handle [open $::env(ECO_CHANGES)]
foreach line [split [read $handle] "\n"] {
    lassign [split $line " "] kind name
    switch $kind {
        added {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "picture_eco: added cell $name is not in the DEF"
            }
            gui::highlight_inst [$inst getName] 0
            incr cells
        }
        rerouted {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "picture_eco: rerouted net $name is not in the DEF"
            }
            gui::highlight_net [$net getName] 1
            incr nets
        }
    }
}
close $handle
puts "picture_eco: $cells added cells and $nets rerouted nets highlighted"

set hidden {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M2 Layers/M3 Layers/M4}
# In the GUI the view must be fitted and the area given, or no image is written.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
gui::fit
save_image -area $area -width 1800 {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] \
    $::env(TOP_IMAGE)
exit
