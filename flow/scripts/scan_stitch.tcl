source $::env(SCRIPTS)/open.tcl

# Follows a clock pin back through buffers, inverters, clock gates and the
# functional side of clock muxes to the port that roots it.
proc clock_root {iterm} {
  set through {A CLK A0}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set next "NULL"
    foreach pin $through {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq "NULL"} {
      return "[[$driver getInst] getName]"
    }
    set iterm $next
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK DOMAIN
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni $::env(SCAN_DOMAINS)} {
    error "scan flop [$inst getName] is clocked from $root"
  }
  # The database escapes the brackets of bus bits (stages\[0\]), and the
  # patterns name them as the RTL does (stages[0]).
  set is_first_stage 0
  set plain_name [string map {\\ ""} [$inst getName]]
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern $plain_name]} {
      set is_first_stage 1
    }
  }
  if {$is_first_stage} {
    lappend first_stages $inst
  } else {
    dict lappend domains $root $inst
  }
}

# SYNCHRONIZER STAGES
# A first stage goes straight in front of its second stage, whose D it already
# drives, so that it feeds nothing new. A stage with no second one behind it
# (a one-stage reset register) stays in the chain but never at its end.
set followed_by [dict create]
set no_end [dict create]
foreach inst $first_stages {
  set second ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    dict set no_end [$inst getName] 1
  } else {
    dict set followed_by [$second getName] $inst
  }
}

puts "synchronizer first stages: [llength $first_stages], [dict size $followed_by] put in front of their second stage"

# CHAINS PER DOMAIN
# Chains are numbered in the order of SCAN_DOMAINS, so that the SDC can give
# each scan output the budget of its chain's clock.
set ordered [dict create]
foreach root $::env(SCAN_DOMAINS) {
  if {[dict exists $domains $root]} {
    dict set ordered $root [dict get $domains $root]
  }
}
set domains $ordered
set flop_total 0
dict for {root flops} $domains {
  incr flop_total [llength $flops]
}
set chain_total $::env(SCAN_CHAINS)
set chain_share [dict create]
set left $chain_total
set domain_names [dict keys $domains]
foreach root [lrange $domain_names 0 end-1] {
  set share [expr {max(1, round($chain_total * double([llength [dict get $domains $root]]) / $flop_total))}]
  dict set chain_share $root $share
  incr left -$share
}
dict set chain_share [lindex $domain_names end] $left

# ORDER BY PLACEMENT
# A domain is cut into upright stripes of equal count, one per chain. Each
# chain climbs the left half of its stripe and comes down the right half, so
# both ends lie at the bottom, near the scan ports.
set chains {}
dict for {root flops} $domains {
  set share [dict get $chain_share $root]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [location $inst] 0] [lindex [location $inst] 1]}]]
  set size [expr {double([llength $by_x]) / $share}]
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set members [lrange $by_x [expr {round($stripe * $size)}] [expr {round(($stripe + 1) * $size) - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set chain {}
    foreach entry [concat $up $down] {
      set inst [lindex $entry 0]
      if {[dict exists $followed_by [$inst getName]]} {
        lappend chain [dict get $followed_by [$inst getName]]
      }
      lappend chain $inst
    }
    if {[dict exists $no_end [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains [list $root $chain]
  }
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set index $::env(SCAN_FIRST)
foreach entry $chains {
  lassign $entry root chain
  set previous [port_net $block "$::env(SCAN_IN_PORT)\[$index\]"]
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties the scan output low; the chain end takes the port over.
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$tied getFirstOutput]
    if {$loads == 0 && $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tied
    }
  }
  puts [format "chain %2d  %-10s %5d flops  from %s to %s" $index $root [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

write_db $::env(OUT_DB)
