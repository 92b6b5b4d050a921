# Setup of a sign-off run's layout at another period, by path class (GAP_* and JET_PERIOD)

# Libraries at SS, and the macros' views (GAP_MACRO_LIBS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
foreach lib $::env(GAP_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(GAP_ODB)

set ::env(JET_MODE) func
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GAP_SPEF)] 1]
read_spef $::env(GAP_SPEF)
sta::set_path_divider /

# Class of a path's end: a port, a macro pin, or the first level of the register's name with
# its indexes folded
proc path_class {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        regsub {\[\d+\]$} $name {} name
        return "port $name"
    }
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeregfile* $master] || $master eq "jet_tile"} {
        return "macro $master"
    }
    set first [lindex [split $name ./] 0]
    regsub -all {\[\d+\]} $first {[*]} first
    return $first
}

set report [open $::env(GAP_REPORT) w]
puts $report "period $::env(JET_PERIOD) ps, setup at the libraries' corner, func mode"

# Every end under GAP_SLACK_MAX (ps, 0 by default), by the classes of its start and end
set slack_max 0
if {[info exists ::env(GAP_SLACK_MAX)]} {
    set slack_max $::env(GAP_SLACK_MAX)
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
array set ends {}
array set worst {}
array set total {}
array set example {}
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        continue
    }
    set key "[path_class [get_property $path startpoint]] -> [path_class [get_property $path endpoint]]"
    incr ends($key)
    if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
        set example($key) $path
    }
    set total($key) [expr {[info exists total($key)] ? $total($key) + $slack : $slack}]
}
set all_worst [lindex [lsort -real [lmap key [array names worst] {set worst($key)}]] 0]
if {$all_worst eq ""} {
    puts $report "no end under $slack_max ps"
} else {
    puts $report "[llength $paths] ends under $slack_max ps, worst setup slack [format %.1f $all_worst] ps"
}
puts $report ""
puts $report [format "%-70s %6s %9s %11s" class ends "worst ps" "total ps"]
set keys [lsort -command {apply {{a b} {
    upvar #0 worst worst
    expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names worst]]
foreach key $keys {
    puts $report [format "%-70s %6d %9.1f %11.1f" $key $ends($key) $worst($key) $total($key)]
}
close $report

# The worst path of each of the first eight classes, printed before any other search frees
# the path ends
sta::redirect_file_append_begin $::env(GAP_REPORT)
foreach key [lrange $keys 0 7] {
    puts "\n=== $key"
    sta::report_path_end $example($key)
}
sta::redirect_file_end

# Worst setup of the top's port and macro classes, whatever their slack
proc worst_of {args} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.1f $worst]}
}
if {[get_name [sta::top_instance]] eq "jet_builder"} {
    set file [open $::env(GAP_REPORT) a]
    puts $file ""
    set banks [get_cells -filter "ref_name == fakeregfile_64x64" *]
    set buffers [get_cells -filter "ref_name == fakeregfile_128x64" *]
    set tiles [get_cells -filter "ref_name == jet_tile" *]
    puts $file [format "%-70s %9s" "watched class" "worst ps"]
    foreach {name selection} [list \
        "lane and vertex inputs" [list -from [get_ports {lane_* pv_*}]] \
        "jet lane outputs" [list -to [get_ports jet_*]] \
        "region bank reads" [list -from $banks] \
        "region bank writes" [list -to $banks] \
        "jet buffer reads" [list -from $buffers] \
        "jet buffer writes" [list -to $buffers] \
        "from the tiles" [list -from $tiles] \
        "into the tiles" [list -to $tiles]] {
        puts $file [format "%-70s %9s" $name [worst_of {*}$selection]]
    }
    close $file
}
