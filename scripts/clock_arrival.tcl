# LIMITS
proc limit_ns {name default} {
    set value [setting $name $default]
    if {![string is double -strict $value] || $value <= 0.0} {
        fail "$name must be a positive number of ns, not '$value'"
    }
    return $value
}

set port_window_limit [limit_ns FLAT_PORT_WINDOW 1.0]
set shift_window_limit [limit_ns FLAT_SHIFT_WINDOW 1.2]
set clock_slew_limit -
if {[info exists ::env(FLAT_CLOCK_SLEW)] && $::env(FLAT_CLOCK_SLEW) ne ""} {
    set clock_slew_limit [limit_ns FLAT_CLOCK_SLEW 0]
}
set clock_breaches {}

# ACTIVE CLOCKS
if {$mode eq "shift"} {
    set tree_clocks {core scan_clk fabric scan_clk}
} else {
    set tree_clocks {core core_clk fabric fab_clk}
}
if {$design eq "zsd_part"} {
    dict unset tree_clocks fabric
}
set active_clocks [lsort -unique [dict values $tree_clocks]]
foreach name $active_clocks {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        fail "clock $name is not defined in $mode"
    }
    if {![$clock is_propagated]} {
        fail "clock $name is not propagated"
    }
}

# CLOCK NETWORK
# Every pin that an active clock reaches, labelled with its tree. At the top
# the label changes at the output of each root mux.
set root_outputs {}
set source_tree core
if {$design eq "zsd_top"} {
    foreach {tree mux} {core u_test_ctrl.u_core_clk_mux.u_cell fabric u_test_ctrl.u_fab_clk_mux.u_cell} {
        set output [get_pins -quiet $mux/X]
        if {![llength $output]} {
            fail "root mux output $mux/X is missing"
        }
        dict set root_outputs [get_full_name $output] $tree
    }
    set source_tree root
}

set queue {}
foreach name $active_clocks {
    foreach source [get_property [get_clocks $name] sources] {
        lappend queue [list $source $source_tree]
    }
}
set tree_of {}
set network {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin tree
    set name [get_full_name $pin]
    if {[dict exists $tree_of $name]} {
        continue
    }
    if {[dict exists $root_outputs $name]} {
        set tree [dict get $root_outputs $name]
    }
    dict set tree_of $name $tree
    lappend network $pin
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set next [[$edges next] to_pin]
            if {[sta::is_clock $next]} {
                lappend queue [list $next $tree]
            }
        }
        $edges finish
    }
}
foreach {name tree} $root_outputs {
    if {![dict exists $tree_of $name]} {
        fail "no active clock reaches the $tree root mux output $name"
    }
}

# SINKS
# Clock gates pass the clock on and are left out.
proc level_of {name} {
    if {[regexp {^(u_part\d+)/} $name -> partition]} {
        return $partition
    }
    return [expr {$::design eq "zsd_top" ? "top" : "zsd_part"}]
}

proc add_sink {pin kind} {
    set name [get_full_name $pin]
    dict set ::sinks $name [list $pin $kind [level_of $name] [dict get $::tree_of $name]]
    dict lappend ::cell_sinks [get_full_name [$pin instance]] $name
}

set sinks {}
set cell_sinks {}
set unreached {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} {
        set kind sram
    } elseif {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
        set kind flops
    } else {
        continue
    }
    if {![dict exists $tree_of [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
        continue
    }
    add_sink $pin $kind
}
if {[llength $unreached]} {
    fail "no clock of $mode reaches [llength $unreached] flop or SRAM clock pins, first [lrange [lsort $unreached] 0 4]"
}

# all_registers gives only A_CLK of each SRAM. A_BIST_CLK is on the same
# net and is added here.
foreach pin $network {
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && [get_property $cell is_memory] && [get_property $pin direction] eq "input"
        && ![dict exists $sinks [get_full_name $pin]]} {
        add_sink $pin sram
    }
}

# ARRIVALS
# The rise at each sink, midway between early and late, which is the arrival
# that the SDC's port budgets count from. The path iterator reads stored
# arrivals, so the search is brought up to date first.
worst_slack -max

proc rise_arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock] || [dict size [dict get $times $clock]] != 1} {
        return ""
    }
    set seconds [lindex [dict get $times $clock] 1]
    if {![string is double -strict $seconds]} {
        return ""
    }
    return [expr {$seconds * 1e9}]
}

set arrival_of {}
set missing {}
dict for {name sink} $sinks {
    lassign $sink pin kind level tree
    if {$tree eq "root"} {
        lappend missing "$name (ahead of the root muxes)"
        continue
    }
    set clock [dict get $tree_clocks $tree]
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
        lappend missing "$name ($clock)"
        continue
    }
    dict set arrival_of $name $time
}
if {[llength $missing]} {
    fail "[llength $missing] clock pins have no rise arrival of their tree's clock, first [lrange [lsort $missing] 0 4]"
}

# REPORT
set clocks_file [open $out/clocks.tsv w]
puts $clocks_file [join {item level kind tree clock pins min_ns mean_ns max_ns spread_ns limit_ns min_pin max_pin} \t]

proc report_spread {item level kind tree clock names {limit -}} {
    if {![llength $names]} {
        fail "$item $level $kind $tree has no clock pins"
    }
    set times {}
    foreach name $names {
        lappend times [list $name [dict get $::arrival_of $name]]
    }
    set times [lsort -real -index 1 $times]
    lassign [lindex $times 0] earliest low
    lassign [lindex $times end] latest high
    set total 0.0
    foreach pair $times {
        set total [expr {$total + [lindex $pair 1]}]
    }
    set mean [expr {$total / [llength $times]}]
    set spread [format %.3f [expr {$high - $low}]]
    set row [list $item $level $kind $tree $clock [llength $names]]
    foreach value [list $low $mean $high $spread] {
        lappend row [format %.3f $value]
    }
    puts $::clocks_file [join [concat $row [list $limit $earliest $latest]] \t]

    if {$limit ne "-"} {
        record $item $level $spread $limit
        if {$spread > $limit} {
            set message "$item of $level is $spread ns, over $limit ns, in $::design $::mode $::corner ($earliest to $latest)"
            puts "FLAT FAIL: $message"
            lappend ::clock_breaches $message
        }
    }
    return $mean
}

# INSERTION DELAY
set groups {}
dict for {name sink} $sinks {
    lassign $sink pin kind level tree
    dict lappend groups [list $level $kind $tree] $name
}
set expected {}
foreach level [expr {$design eq "zsd_top" ? [concat top $partitions] : "zsd_part"}] {
    lappend expected [list $level flops core] [list $level sram core]
}
if {$design eq "zsd_top"} {
    lappend expected {top flops fabric}
}
foreach key $expected {
    if {![dict exists $groups $key]} {
        lassign $key level kind tree
        fail "no $kind clock pins found on the $tree tree of $level"
    }
}
foreach key [lsort [dict keys $groups]] {
    lassign $key level kind tree
    report_spread insertion $level $kind $tree [dict get $tree_clocks $tree] [dict get $groups $key]
}

# PORT WINDOW
# The flops and SRAMs at both ends of every path through a partition port,
# with the packer registers that capture the read return. The ADC beats come
# from top ports, so only their partition side counts.
proc sinks_of {cells} {
    set names {}
    foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {[dict exists $::cell_sinks $cell_name]} {
            lappend names {*}[dict get $::cell_sinks $cell_name]
        }
    }
    return $names
}

proc packer_readers {partition} {
    set index [string range $partition end end]
    set returns [get_cells -quiet u_rd_return$index.*]
    if {![llength $returns]} {
        fail "u_rd_return$index has no cells"
    }
    set readers {}
    set outputs [get_pins -of_objects $returns -filter "direction == output"]
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
        if {[string match u_packer.* [get_full_name $cell]]} {
            lappend readers $cell
        }
    }
    if {![llength $readers]} {
        fail "no packer register captures u_rd_return$index"
    }
    return [sinks_of [concat $returns $readers]]
}

if {$mode in {func bist}} {
    set all_ends {}
    foreach partition [expr {$design eq "zsd_top" ? $partitions : {{}}}] {
        set ends {}
        if {$partition eq ""} {
            set level zsd_part
            set port_pins [get_ports *]
        } else {
            set level $partition
            set port_pins [get_pins $partition/*]
            lappend ends {*}[packer_readers $partition]
        }
        foreach pin $port_pins {
            if {[get_property $pin direction] ni {input output}
                || [regexp {(^|/)(clk|core_clk|fab_clk|scan_clk)$} [get_full_name $pin]]} {
                continue
            }
            lappend ends {*}[sinks_of [get_fanin -to $pin -startpoints_only -only_cells -flat]]
            lappend ends {*}[sinks_of [get_fanout -from $pin -endpoints_only -only_cells -flat]]
        }

        set core_ends {}
        set inside 0
        set outside 0
        foreach name [lsort -unique $ends] {
            if {[lindex [dict get $sinks $name] 3] ne "core"} {
                continue
            }
            lappend core_ends $name
            if {[level_of $name] eq "top"} {
                incr outside
            } elseif {[level_of $name] eq $level} {
                incr inside
            }
        }
        if {!$inside || ($partition ne "" && !$outside)} {
            fail "port window of $level finds $inside partition and $outside top clock pins"
        }
        report_spread port_window $level ends core core_clk $core_ends $port_window_limit
        lappend all_ends {*}$core_ends
    }
    if {$design eq "zsd_top"} {
        report_spread port_window all ends core core_clk [lsort -unique $all_ends] $port_window_limit
    }
}

# SHIFT WINDOW
# The kit's scan flops are the cells with a scan enable pin SCE.
if {$mode eq "shift"} {
    set scan_flops {}
    set tree_flops {}
    dict for {name sink} $sinks {
        lassign $sink pin kind level tree
        if {$kind eq "flops" && [[[$pin instance] liberty_cell] find_liberty_port SCE] ne "NULL"} {
            lappend scan_flops $name
            dict lappend tree_flops $tree $name
        }
    }
    foreach tree [dict keys $tree_clocks] {
        if {![dict exists $tree_flops $tree]} {
            fail "no scan flops found on the $tree tree"
        }
        set mean [report_spread shift_window all scan $tree scan_clk [dict get $tree_flops $tree]]
        record shift_mean $tree [format %.3f $mean]
    }
    report_spread shift_window all scan all scan_clk $scan_flops $shift_window_limit
}

# CLOCK SLEW
# The SDC sets no slew limit on clock paths, so the worst slew is a figure
# unless FLAT_CLOCK_SLEW gives one.
set worst_of {}
set count_of {}
set worst_slew {0.0 -}
set over {}
foreach pin $network {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "unreadable slew '$slew' at $name"
    }
    set group [list [level_of $name] [dict get $tree_of $name]]
    dict incr count_of $group
    if {![dict exists $worst_of $group] || $slew > [lindex [dict get $worst_of $group] 0]} {
        dict set worst_of $group [list $slew $name]
    }
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $name]
    }
    if {$clock_slew_limit ne "-" && $slew > $clock_slew_limit} {
        lappend over $name
    }
}
dict set worst_of {all all} $worst_slew
dict set count_of {all all} [llength $network]

foreach group [lsort [dict keys $worst_of]] {
    lassign $group level tree
    lassign [dict get $worst_of $group] slew name
    set clock [expr {[dict exists $tree_clocks $tree] ? [dict get $tree_clocks $tree] : "-"}]
    puts $clocks_file [join [list clock_slew $level pins $tree $clock [dict get $count_of $group] - - \
        [format %.3f $slew] - $clock_slew_limit - $name] \t]
}
lassign $worst_slew slew name
record clock_slew all [format %.3f $slew] $clock_slew_limit $name
if {[llength $over]} {
    set message "[llength $over] clock pins have a slew over $clock_slew_limit ns in $design $mode $corner, worst [format %.3f $slew] ns at $name"
    puts "FLAT FAIL: $message"
    lappend clock_breaches $message
}
close $clocks_file
