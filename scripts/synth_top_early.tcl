yosys -import

set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# BLACK BOXES
read_liberty -lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog -lib -sv -DSYNTHESIS -Irtl/common rtl/part/zsd_part.v
read_liberty -lib $lib

# TOP RTL
foreach file [glob rtl/common/*.v rtl/top/*.v] {
  read_verilog -sv -DSYNTHESIS -Irtl/common $file
}
hierarchy -check -top zsd_top

# MAPPING
synth -top zsd_top -flatten
chformal -remove
splitnets
yosys rename -wire
opt -purge
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFFSR_PNN_} 01
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
write_verilog -noattr -noexpr build/ci/zsd_top_synth.v
stat -liberty $lib
