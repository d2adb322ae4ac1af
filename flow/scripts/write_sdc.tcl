define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(IN_DB)

# The parasitics are read before the SDC, because its port budgets pick their
# reference register from the clock arrivals that they give.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/final_$corner.spef
}

# WRITE
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(OUT_FILE)

# MODE CHECK
# A file that ignores SIGNOFF_MODE falls back to the flow's constraints, which
# hold every clock and no test control. The SDC sets a global mode of its
# own, so the mode is taken from the environment again.
set mode $::env(SIGNOFF_MODE)
set file [open $::env(OUT_FILE)]
set text [read $file]
close $file
set clocks [lmap {line name} [regexp -all -inline -line {^create_clock -name (\S+)} $text] {set name}]
if {![regexp -line {^set_case_analysis ([01]) \[get_ports \{?test_mode\}?\]} $text -> test_mode]} {
  set test_mode none
}
switch $mode {
  func - bist {set expected {core_clk 1 scan_clk 0 test_mode 0}}
  shift {set expected {core_clk 0 scan_clk 1 test_mode 1}}
  default {error "unknown SIGNOFF_MODE $mode"}
}
set problems {}
foreach clock {core_clk scan_clk} {
  set found [expr {$clock in $clocks}]
  if {$found != [dict get $expected $clock]} {
    lappend problems "[expr {$found ? {has} : {lacks}}] clock $clock"
  }
}
if {$test_mode ne [dict get $expected test_mode]} {
  lappend problems "sets test_mode to $test_mode"
}
if {[llength $problems]} {
  error "SDC FAIL: $mode mode [join $problems {, }] in $::env(OUT_FILE)"
}
puts "SDC $mode: clocks [join $clocks {, }], test_mode $test_mode, [file size $::env(OUT_FILE)] bytes"
