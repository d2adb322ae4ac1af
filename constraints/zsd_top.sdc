source /opt/signoff/sdc.tcl

# The flow reads this file with no mode set and gets every clock, with the
# test controls free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# CLOCKS
set clocks {}
if {$mode in {func bist flow}} {
    create_clock -name core_clk -period 8.333 [get_ports core_clk]
    create_clock -name fab_clk -period 25.0 [get_ports fab_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
    set_clock_uncertainty -setup 0.75 [get_clocks fab_clk]
    lappend clocks core_clk fab_clk
}
if {$mode in {shift flow}} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    lappend clocks scan_clk
}
set_clock_uncertainty -hold 0.05 [get_clocks $clocks]

if {$mode eq "flow"} {
    # test_mode picks scan_clk or the functional clocks at both clock muxes,
    # so scan_clk never meets the other two.
    set_clock_groups -logically_exclusive -group scan_clk -group {core_clk fab_clk}
}

# TEST CONTROLS
if {$mode in {func bist}} {
    # The clock muxes select core_clk and fab_clk, the reset synchronizers are
    # in use and the scan muxes pass functional data. The chip must hold
    # scan_in low outside shift, since only the scan muxes read it.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$mode eq "shift"} {
    # scan_clk drives both trees and the reset pins bypass the synchronizers
    # for the whole test. scan_en stays free so that capture paths are timed.
    set_case_analysis 1 [get_ports test_mode]
}

# ELECTRICAL
# Every port faces a neighbouring block on the same die. The load is its
# input buffer and up to 150 um of wire beyond our edge.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
proc port_budget {direction clock delay ports} {
    set_${direction}_delay {*}$::reference($clock) -max $delay $ports
    set_${direction}_delay {*}$::reference($clock) -min 0.0 $ports
}

# The budgets count from the register nearest the mean clock arrival at this
# level's own registers. The flat timing run across both levels also times the
# partitions' registers, which would move that mean, so it names its reference
# register in ::port_reference_proc, chosen among the top's registers only.
foreach clock $clocks {
    if {[info exists ::port_reference_proc]} {
        set ::reference($clock) [$::port_reference_proc $clock]
    } else {
        set ::reference($clock) [at_mean_arrival $clock]
    }
}

if {$mode in {func bist flow}} {
    # ADC BEATS
    port_budget input core_clk 3.3 [get_ports {adc_valid[*] adc_first[*] adc_data[*]}]

    # TRIGGER
    port_budget input core_clk 3.75 [get_ports {trig_valid trig_bcid[*]}]
    port_budget output core_clk 3.75 [get_ports trig_ready]

    # OUTPUT STREAM
    port_budget input core_clk 4.2 [get_ports out_ready]
    port_budget output core_clk 4.2 [get_ports {out_valid out_data[*]}]

    # AHB-LITE
    # fab_rst_n resets the AHB-facing registers directly and is released on
    # fab_clk by the bus, so it takes the AHB budget and keeps its recovery
    # and removal checks.
    port_budget input fab_clk 12.5 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
        ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready fab_rst_n}]
    port_budget output fab_clk 12.5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

    # BIAS CODES
    # The bias DACs sample nothing. The codes get the AHB budget, since they
    # change only on a bus write and are set long before the DACs settle.
    port_budget output fab_clk 12.5 [get_ports {bias_code[*]}]
}

if {$mode eq "shift"} {
    # The tester drives and samples every pin at half the scan period, the
    # resets included.
    set clock_ports [get_ports {core_clk fab_clk scan_clk}]
    foreach port [all_inputs] {
        if {$port ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    port_budget input scan_clk 20.0 $data_inputs
    port_budget output scan_clk 20.0 [all_outputs]
}

# SCAN
# Outside shift scan_out follows the last register of its chain. Nothing
# samples it then, but it keeps the budget of the output stream, or of the
# AHB-Lite bus for the fabric chain, which the stitch puts last (scan_out[29]).
set fabric_scan_out [get_ports {scan_out[29]}]
set core_scan_out {}
foreach port [get_ports {scan_out[*]}] {
    if {[get_name $port] ne "scan_out\[29\]" && [get_name $port] ne "scan_out[29]"} {
        lappend core_scan_out $port
    }
}
# In the flow the tester's budgets count from a register of their own for
# each direction. Sign-off loads one corner at a time and takes, at each, the
# register nearest that corner's mean; the flow loads the slow and the fast
# corner together, and at_mean_arrival then takes one register for both, whose
# arrival can lie after sign-off's at one of them (r14b: 4.92 ns against
# 4.82 ns at slow, so that the flow read +0.088 ns of removal at core_rst_n
# and sign-off -0.011 ns). Inputs count from the latest register that arrives
# no later than sign-off's reference at any loaded corner, outputs from the
# earliest that arrives no earlier, so that the flow's hold and removal checks
# at the ports are at least as strict as sign-off's. At 40 ns the 20 ns
# budgets leave setup far from binding either way.
proc tester_reference {clock direction} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set times {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name]} {
            dict set times $pin [dict get $rising $name]
        }
    }
    if {![dict size $times]} {
        error "tester_reference: $name reaches every register inverted"
    }
    # Sign-off's reference at each corner: nearest the mean, first by name.
    set chosen {}
    dict for {corner mean} $means {
        set ranked {}
        dict for {pin at} $times {
            lappend ranked [list [expr {abs([dict get $at $corner] - $mean)}] [sta::get_full_name $pin] $pin]
        }
        dict set chosen $corner [dict get $times [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
    }
    set sign [expr {$direction eq "input" ? 1.0 : -1.0}]
    set ranked {}
    dict for {pin at} $times {
        set late -1e9
        dict for {corner reference} $chosen {
            set late [expr {max($late, $sign * ([dict get $at $corner] - [dict get $reference $corner]))}]
        }
        lappend ranked [list $late [sta::get_full_name $pin] $pin]
    }
    set safe {}
    foreach entry $ranked {
        if {[lindex $entry 0] <= 0.0} {
            lappend safe $entry
        }
    }
    if {[llength $safe]} {
        lassign [lindex [lsort -real -decreasing -index 0 [lsort -index 1 $safe]] 0] late label pin
    } else {
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] late label pin
        puts "tester_reference: no register of $name is on the safe side at every corner"
    }
    puts [format "tester_reference: %s %s budgets from %s (%.3f ns from sign-off's reference)" \
        $name $direction $label [expr {$late * 1e9}]]
    return [list -clock $name -reference_pin $pin]
}

if {$mode eq "flow"} {
    set ::reference(scan_clk) [tester_reference scan_clk input]
    set tester_outputs [tester_reference scan_clk output]
    port_budget input scan_clk 20.0 [get_ports {test_mode scan_en scan_in[*]}]
    set_output_delay {*}$tester_outputs -max 20.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$tester_outputs -min 0.0 [get_ports {scan_out[*]}]

    # Every other data port, the resets included, also gets the tester's
    # budget on top of its functional one, so that the flow repairs the shift
    # hold at the ports, which the functional budgets do not show (r12:
    # -0.479 ns at slow from ahb_hready into the fabric registers, whose tree
    # arrives 1.4 ns after the reference register in shift).
    set clock_ports [get_ports {core_clk fab_clk scan_clk}]
    set test_ports [get_ports {test_mode scan_en scan_in[*]}]
    set shift_inputs {}
    foreach port [all_inputs] {
        if {$port ni $clock_ports && $port ni $test_ports} {
            lappend shift_inputs $port
        }
    }
    set shift_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_name $port]]} {
            lappend shift_outputs $port
        }
    }
    set_input_delay {*}$::reference(scan_clk) -max 20.0 -add_delay $shift_inputs
    set_input_delay {*}$::reference(scan_clk) -min 0.0 -add_delay $shift_inputs
    set_output_delay {*}$tester_outputs -max 20.0 -add_delay $shift_outputs
    set_output_delay {*}$tester_outputs -min 0.0 -add_delay $shift_outputs

    # The flow also gets the functional budgets of scan_out, so that hold
    # buffers for shift do not go on it at the cost of func setup.
    set_output_delay {*}$::reference(core_clk) -max 4.2 -add_delay $core_scan_out
    set_output_delay {*}$::reference(core_clk) -min 0.0 -add_delay $core_scan_out
    set_output_delay {*}$::reference(fab_clk) -max 12.5 -add_delay $fabric_scan_out
    set_output_delay {*}$::reference(fab_clk) -min 0.0 -add_delay $fabric_scan_out
}
if {$mode in {func bist}} {
    port_budget output core_clk 4.2 $core_scan_out
    port_budget output fab_clk 12.5 $fabric_scan_out
}

# RESETS
# In the flow the exceptions below cover the functional clocks only, so that
# the shift paths through the same pins, which have the tester's budget on
# scan_clk there (SCAN above), get hold and removal repair.
if {$mode in {func bist flow}} {
    set functional_clocks [get_clocks {core_clk fab_clk}]
}
if {$mode in {func bist flow}} {
    # core_rst_n has no clock. It is bounded to one core period from the pin
    # to the core reset synchronizer and to the CORE_READY chain, which both
    # release it on their own clock.
    set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n] -to $functional_clocks
    set_false_path -hold -from [get_ports core_rst_n] -to $functional_clocks
}

# REGISTER BRIDGE
# The request and the acknowledge enter two-flop synchronizers. The held
# words are loaded with the request or the acknowledge and read at least two
# destination cycles after it. One core period of path delay keeps them
# settled well before then.
if {$mode in {func bist flow}} {
    set sync_inputs [get_pins {u_reg_bridge.u_req_sync.stage1*/D u_reg_bridge.u_ack_sync.stage1*/D}]
    set fabric_words [get_cells {u_reg_bridge.held_addr* u_reg_bridge.held_write* u_reg_bridge.held_wdata*}]
    set core_words [get_cells {u_reg_bridge.held_rdata*}]

    # Handshake into the synchronizers, bounded and not held
    set_max_delay 8.333 -ignore_clock_latency -from $functional_clocks -to $sync_inputs
    set_false_path -hold -from $functional_clocks -to $sync_inputs

    # Held words, stable while the other side reads them
    set_max_delay 8.333 -ignore_clock_latency -from $fabric_words -to [get_clocks core_clk]
    set_false_path -hold -from $fabric_words -to [get_clocks core_clk]
    set_max_delay 8.333 -ignore_clock_latency -from $core_words -to [get_clocks fab_clk]
    set_false_path -hold -from $core_words -to [get_clocks fab_clk]
}
