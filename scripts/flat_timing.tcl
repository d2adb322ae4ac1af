# SETTINGS
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty file $path"
    }
    return [file normalize $path]
}

set root [file normalize [file dirname [info script]]/..]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set design [setting FLAT_DESIGN zsd_top]
set out [file normalize [setting FLAT_OUT]]
set part_netlist [need_file [setting FLAT_PART_NETLIST $root/build/zsd_part/final.v]]
set part_spef [need_file [setting FLAT_PART_SPEF $root/build/zsd_part/final.spef]]

if {$mode ni {func bist shift}} {
    fail "FLAT_MODE must be func, bist or shift, not $mode"
}
switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
        set checks {max min}
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
        set checks {min}
    }
    default {
        fail "FLAT_CORNER must be slow or fast, not $corner"
    }
}
file mkdir $out

# LIBRARIES
set libraries [list [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib]
}
foreach library $libraries {
    read_liberty $library
}

# NETLISTS
read_verilog $part_netlist
if {$design eq "zsd_top"} {
    set top_netlist [need_file [setting FLAT_TOP_NETLIST $root/build/zsd_top/final.v]]
    # FLAT_TOP_SPEF=none times the top's own nets without wires. It serves to
    # try the script on a database that is not yet routed, and always fails.
    set top_spef [setting FLAT_TOP_SPEF $root/build/zsd_top/final.spef]
    if {$top_spef ne "none"} {
        set top_spef [need_file $top_spef]
    }
    read_verilog $top_netlist
    set partitions {u_part0 u_part1 u_part2 u_part3}
} elseif {$design eq "zsd_part"} {
    set partitions {}
} else {
    fail "FLAT_DESIGN must be zsd_top or zsd_part, not $design"
}
if {![link_design $design]} {
    fail "$design does not link"
}

# Every leaf needs a Liberty view, and every partition must have linked to
# the partition netlist rather than to an empty box.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] unlinked instances, first [lrange $unlinked 0 4]"
}
foreach partition $partitions {
    set found [get_cells -quiet $partition]
    if {![llength $found] || [get_property $found ref_name] ne "zsd_part"} {
        fail "$partition is not an instance of zsd_part"
    }
    if {![llength [get_cells -quiet $partition/u_bank_port.read_addr*]]} {
        fail "$partition has no cells, so it did not link to $part_netlist"
    }
}

# PARASITICS
# Each partition takes its own copy of the partition SPEF unless
# FLAT_SPEF_<instance> names another file.
set spef_reads {}
if {$design eq "zsd_top"} {
    if {$top_spef ne "none"} {
        lappend spef_reads [list {} $top_spef]
    }
    foreach partition $partitions {
        set spef [need_file [setting FLAT_SPEF_$partition $part_spef]]
        lappend spef_reads [list $partition $spef]
    }
} else {
    lappend spef_reads [list {} $part_spef]
}

proc read_parasitics {reads} {
    foreach read $reads {
        lassign $read path spef
        set arguments [expr {$path eq "" ? {} : [list -path $path]}]
        if {![read_spef {*}$arguments $spef]} {
            fail "read_spef $arguments $spef failed"
        }
    }
}

read_parasitics $spef_reads

# PORT BUDGET REFERENCE
# The SDC's port budgets count from the register nearest the mean clock
# arrival at the top's own registers, as in the top's sign-off, where the
# partitions are black boxes. Here the partitions' registers are in the
# session, and their tree leads the top's, so the reference is chosen among
# the registers outside the partition instances.
proc top_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        fail "no register arrival for $clock, so no port budget reference"
    }
    set own {}
    set times {}
    dict for {pin corners} $pins {
        if {[regexp {^u_part[0-9]+/} [get_full_name [$pin instance]]]} {
            continue
        }
        dict set own $pin $corners
        dict for {at time} $corners {
            dict lappend times $at $time
        }
    }
    if {![dict size $own]} {
        fail "$clock reaches no register of the top outside the partitions"
    }
    set means {}
    dict for {at values} $times {
        dict set means $at [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} {
            continue
        }
        set off 0
        dict for {at time} [dict get $rising $name] {
            set off [expr {max($off, abs($time - [dict get $means $at]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
        fail "$clock reaches every top register inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set off_ns [format %.3f [expr {$off * 1e9}]]
    puts "port budget reference for $clock: $label, $off_ns ns from the mean of [dict size $own] top registers"

    # The nearest register lay 0.019 ns from the mean at worst in r16b (core_clk
    # at slow), so 0.1 ns leaves five times that. A reference farther off means
    # the top's arrivals no longer gather around their mean, and the port
    # budgets would count from an arrival that far from it.
    set limit_ns 0.1
    if {$off_ns > $limit_ns} {
        fail "port budget reference for $clock, $label, is $off_ns ns from the mean of [dict size $own] top\
          registers, over $limit_ns ns"
    }
    return [list -clock $name -reference_pin $pin]
}
if {$design eq "zsd_top"} {
    set ::port_reference_proc top_reference
}

# CONSTRAINTS
# The SDC asks for the mean clock arrival, so it needs the parasitics and a
# propagated tree. The SPEF is read again afterwards because the timer keeps
# the reduced net models it built before the port loads were set.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER $cell_corner
set ::clock_tree_built 1
set sdc [need_file $root/constraints/$design.sdc]
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

read_parasitics $spef_reads

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
    fail "cannot parse report_parasitic_annotation (see $out/annotation.rpt)"
}

# Outputs that drive no load (the tree's dummy loads) and inputs that the
# logic ignores have no net in the SPEF and are not counted. Without the
# top's SPEF, only nets wholly inside a partition are held to it.
set drivers {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+} $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^ (\S.*)$} $line -> name]} {
        dict set drivers $name {}
    } else {
        dict lappend drivers $name [string trim $line]
    }
}
set counted 0
dict for {name loads} $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [$pin net] eq "NULL"} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [llength [get_fanout -from $port -flat -pin_levels 1]] == 1} {
        continue
    }
    if {$design eq "zsd_top" && $top_spef eq "none"} {
        set outside 0
        foreach end [concat [list $name] $loads] {
            if {![string match u_part?/* $end]} {
                set outside 1
            }
        }
        if {$outside} {
            continue
        }
    }
    incr counted
}
if {$counted > 0} {
    fail "$counted of $unannotated_drivers unannotated and $partial_drivers partially annotated drivers are counted (see $out/annotation.rpt)"
}

# SUMMARY FILE
set summary [open $out/summary.tsv w]
set negative {}

proc record {args} {
    puts $::summary [join $args \t]
}

proc slack_text {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.3f $value]
}

proc judge {label value} {
    if {$value ne "" && $value < 0.0} {
        lappend ::negative "$label [format %.3f $value]"
    }
}

# WHOLE DESIGN
set sides {max setup min hold}
foreach check $checks {
    set word [dict get $sides $check]
    set worst [worst_slack -$check]
    set total [total_negative_slack -$check]
    record design $word [slack_text $worst] [slack_text $total]
    judge "$word WNS" $worst
    report_checks -path_delay $check -sort_by_slack -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $out/$word.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# PACKER READ PATH
# A read request reaches the packer in six register-to-register legs, each
# one cycle: packer request, partition input, bank macro, bank read
# register, partition rd_data, band return register, packer.
# The paths are taken through the output pins of the launching cells, which
# only those cells drive. In r27 a search -from the registers hung in shift at
# fast when one of them was also the port budget reference. Ports keep -from.
proc worst_leg {check from to} {
    if {[catch {get_pins -of_objects $from -filter "direction == output"} outputs] || ![llength $outputs]} {
        set ends [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -through $outputs -to $to -path_delay $check -group_path_count 1 \
            -endpoint_path_count 1]
    }
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc leg {label name from to} {
    if {![llength $from] || ![llength $to]} {
        fail "packer read leg $name of $label names no cells"
    }
    foreach check $::checks {
        set word [dict get $::sides $check]
        set slack [worst_leg $check $from $to]
        if {$slack eq ""} {
            fail "packer read leg $name of $label has no timed path"
        }
        record leg $label $name $word [slack_text $slack]
        judge "$label $name $word" $slack
    }
}

proc registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

foreach partition [expr {$design eq "zsd_top" ? $partitions : {{}}}] {
    set prefix [expr {$partition eq {} ? {} : "$partition/"}]
    set label [expr {$partition eq {} ? {-} : $partition}]
    set index [string range $partition end end]
    set input_regs [concat [registers ${prefix}u_bank_port.read_addr*] [registers ${prefix}u_bank_port.read_valid*]]
    set banks [get_cells ${prefix}u_bank*.u_macro]
    set bank_regs [registers ${prefix}u_bank_port.read_data*]
    set data_regs [registers ${prefix}u_bank_port.rd_data*]

    if {$design eq "zsd_top"} {
        set request_regs [concat [registers u_packer.rd_valid*] [registers u_packer.rd_addr*]]
        set return_regs [registers u_rd_return$index.*]
        leg $label request $request_regs $input_regs
    } else {
        leg $label request [get_ports {rd_valid rd_addr[*]}] $input_regs
    }
    leg $label bank_address $input_regs $banks
    leg $label bank_read $banks $bank_regs
    leg $label read_select [concat $bank_regs [registers ${prefix}u_bank_port.read_bank_d2*]] $data_regs
    if {$design eq "zsd_top"} {
        leg $label return $data_regs $return_regs
        leg $label packer $return_regs [registers u_packer.*]
    } else {
        leg $label return $data_regs [get_ports {rd_data[*]}]
    }
}

# CLOCK ARRIVAL AT PARTITION PORTS
# For every port, the registers on both sides of it: the mean insertion delay
# of each side and the largest distance between any two of them.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc arrival {register} {
    set pin [dict get $::clock_pins [get_full_name $register]]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    set latest ""
    dict for {clock corners} $times {
        dict for {_ seconds} $corners {
            set latest [expr {$latest eq "" ? $seconds : max($latest, $seconds)}]
        }
    }
    return $latest
}

proc side_registers {pins direction} {
    set found {}
    if {$direction eq "fanin"} {
        set reached [get_fanin -to $pins -startpoints_only -only_cells -flat]
    } else {
        set reached [get_fanout -from $pins -endpoints_only -only_cells -flat]
    }
    foreach cell $reached {
        if {[dict exists $::clock_pins [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set ports_file [open $out/port_clocks.tsv w]
puts $ports_file "partition\tport\tdirection\toutside_ns\tinside_ns\tskew_ns"
foreach partition [expr {$design eq "zsd_top" ? $partitions : {{}}}] {
    if {$partition eq {}} {
        set port_pins [get_ports -quiet *]
    } else {
        set port_pins [get_pins $partition/*]
    }
    set worst_skew 0.0
    set worst_port -
    set outside_all {}
    set inside_all {}
    foreach pin $port_pins {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {(^|/)(clk|core_clk|fab_clk|scan_clk)$} $name]} {
            continue
        }
        set inward [expr {$direction eq "input" ? "fanout" : "fanin"}]
        set outward [expr {$direction eq "input" ? "fanin" : "fanout"}]
        set inside {}
        foreach register [side_registers $pin $inward] {
            set time [arrival $register]
            if {$time ne ""} {
                lappend inside $time
            }
        }
        set outside {}
        if {$partition ne {}} {
            foreach register [side_registers $pin $outward] {
                set time [arrival $register]
                if {$time ne ""} {
                    lappend outside $time
                }
            }
        }
        if {![llength $inside]} {
            continue
        }
        lappend inside_all {*}$inside
        set inside_ns [format %.3f [expr {[mean $inside] * 1e9}]]
        if {[llength $outside]} {
            lappend outside_all {*}$outside
            set all [concat $inside $outside]
            set skew [expr {([tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]) * 1e9}]
            set outside_ns [format %.3f [expr {[mean $outside] * 1e9}]]
        } else {
            set skew [expr {([tcl::mathfunc::max {*}$inside] - [tcl::mathfunc::min {*}$inside]) * 1e9}]
            set outside_ns -
        }
        puts $ports_file "[expr {$partition eq {} ? {-} : $partition}]\t$name\t$direction\t$outside_ns\t$inside_ns\t[format %.3f $skew]"
        if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst_port $name
        }
    }
    if {![llength $inside_all]} {
        fail "no register found behind the ports of [expr {$partition eq {} ? $design : $partition}]"
    }
    set inside_mean [format %.3f [expr {[mean $inside_all] * 1e9}]]
    set inside_spread [format %.3f [expr {([tcl::mathfunc::max {*}$inside_all] - [tcl::mathfunc::min {*}$inside_all]) * 1e9}]]
    set outside_mean -
    if {[llength $outside_all]} {
        set outside_mean [format %.3f [expr {[mean $outside_all] * 1e9}]]
    }
    record clock [expr {$partition eq {} ? {-} : $partition}] $outside_mean $inside_mean $inside_spread \
        [format %.3f $worst_skew] $worst_port
}
close $ports_file

# CLOCK ARRIVAL
source $root/scripts/clock_arrival.tcl

# VERDICT
close $summary
if {$design eq "zsd_top" && $top_spef eq "none"} {
    fail "the top's own nets were timed without parasitics (FLAT_TOP_SPEF=none)"
}
if {[llength $negative]} {
    puts "FLAT FAIL: negative slack in $design $mode $corner: [join $negative {, }]"
    exit 1
}
if {[llength $clock_breaches]} {
    exit 1
}
puts "FLAT PASS: $design $mode $corner"
exit 0
