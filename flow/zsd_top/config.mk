export DESIGN_NAME = zsd_top
export PLATFORM    = ihp-sg13g2

REPO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_VIEWS  = $(REPO_ROOT)/build/zsd_part/abstract
QUEUE_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
BUFFER_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist

# SYNTHESIS
# The partitions come in as black boxes from their abstracts, so rtl/part is
# left out.
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_ROOT)/rtl/top/*.v)) \
                        $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.v))
export VERILOG_INCLUDE_DIRS = $(REPO_ROOT)/rtl/common
export SDC_FILE ?= $(REPO_ROOT)/constraints/zsd_top.sdc

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(QUEUE_MACRO).lef \
                         $(SRAM_VIEWS)/lef/$(BUFFER_MACRO).lef \
                         $(PART_VIEWS)/zsd_part.lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(QUEUE_MACRO).gds \
                         $(SRAM_VIEWS)/gds/$(BUFFER_MACRO).gds

export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(QUEUE_MACRO)_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib \
                        $(PART_VIEWS)/zsd_part_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(QUEUE_MACRO)_fast_1p32V_m55C.lib \
                        $(SRAM_VIEWS)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib \
                        $(PART_VIEWS)/zsd_part_fast.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/lib/$(QUEUE_MACRO)_typ_1p20V_25C.lib \
                        $(SRAM_VIEWS)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib \
                        $(PART_VIEWS)/zsd_part_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS   = slow fast

export ABC_AREA = 1
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The die height is the least at which the partitions clear the notch by one
# halo and the ADC strip and its supply lines fit above them (spec, Outline).
export DIE_WIDTH     = 5690.2
export DIE_HEIGHT    = 1150.14
export CORE_MARGIN   = 4.8
export PART_LEFT     = 10.08
export PART_CHANNEL  = 20.08
export STRIP_ROWS    = 8
# Left of u_part2 the strip holds no band register, and 3 rows carry its
# repeaters and tree (r16b: 7,800 um2 of cells there, 10% of 8 rows).
export STRIP_NARROW_ROWS = 3
export STRIP_STEP_PART   = 2
export COLUMN_ROWS   = 228
export BAND_REGISTERS = u_rd_return u_cfg_band u_ptr_band
export BAND_SPREAD    = 1.5
# ADC STRIP
# One row along the top of the core over the four partitions holds a buffer
# for each ADC port, right above the partition pin that it feeds. Its bottom
# edge stands at least ADC_GAP over the partitions' top edge: the TopMetal1
# straps over the row must end 1.64 um (TopMetal1 spacing) clear of the
# partition's TopMetal1, and they reach down to the lower edge of the lower
# TopMetal2 line, which is centred on the row's lower rail (1.25 um, half of
# ADC_SUPPLY_WIDTH, more than the 0.63 um of a TopVia1 with its enclosure),
# so ADC_GAP = 1.64 + 1.25 um.
# ADC_SUPPLY_ROWS of core above the row carry no cells: the straps rise there
# to two TopMetal2 lines of ADC_SUPPLY_WIDTH, one for each supply.
export ADC_PORTS       = adc_*
export ADC_BUFFER      = sg13g2_buf_2
export ADC_ROWS        = 1
export ADC_GAP         = 2.89
export ADC_SUPPLY_ROWS = 1
export ADC_SUPPLY_WIDTH = 2.5

# MACROS
# u_out_buf stands BUFFER_Y above the core's bottom edge, over all of the
# column logic, and u_trig_queue QUEUE_GAP above u_out_buf.
export MACRO_HALO = 10
export BUFFER_Y   = 500
export QUEUE_GAP  = 40

# PINS
export PIN_LAYER_VERTICAL   = Metal4
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_PITCH_RIGHT      = 1.26
export PIN_PITCH_BOTTOM     = 1.92
export PIN_PITCH_BIAS       = 2.52
export RIGHT_PINS_START     = 30
export STREAM_PINS_OFFSET   = 200
export BIAS_PINS_START      = 20

# POWER GRID
export PDN_TCL = $(REPO_ROOT)/flow/zsd_top/pdn.tcl
# The ADC strip's buffers, placed clear of the grid's straps
export POST_PDN_TCL = $(REPO_ROOT)/flow/zsd_top/adc_strip.tcl
export ADC_STRAP_CLEARANCE = 0.48

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.60
# The routability mode read the band's entry into the column as congested,
# inflated the column logic up to a density of 0.99 and left setup 8 ns short.
# The column routes without it.
export PLACE_ROUTABILITY = 0
# Buffers of the timing-driven placement are not kept (see global_place.tcl).
export PLACE_KEEP_RESIZE = 0

# SCAN
export SCAN_CHAINS   = 6
export SCAN_IN_PORT  = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_FIRST    = 24
export SCAN_DOMAINS  = core_clk fab_clk
export SYNC_FIRST_STAGES = *.stage1$$* *.stages?0?$$* *.stages$$*

# REPAIR
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.05
export TIE_SHARE_DISTANCE = 30
export TIE_MAX_FANOUT     = 8
export CLOCK_PORT_BUFFERS = core_clk fab_clk scan_clk
export CLOCK_PORT_BUFFER  = sg13g2_buf_4

# CLOCK TREE
# Leaves of 8 at most, because the kit's fanout limit of 8 holds for clocks too.
export SRAM_MASTERS         = RM_IHPSG13_1P_*
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF         = sg13g2_buf_16
export SHIFT_BALANCE        = u_test_ctrl.u_fab_clk_mux.u_cell fab_clk core_clk
# The register tree's upper levels are rebuilt as two bisection subtrees, one
# for the column right of the partitions and one for the band under them
# (register_tree.tcl): the H-tree over their L hung column leaves on branch
# points in the band up to 2,400 um away (r28: 1.25 ns of register clock
# spread at global route, 0.55 ns with the two subtrees on the same
# database). Nodes take 7 loads at most, so that an SRAM branch can join one;
# the column's leaves are brought within 0.05 ns of the band's mean at slow.
export REGISTER_TREE_COLUMN    = zsd_part
export REGISTER_TREE_BAND      = 1
export REGISTER_TREE_FANOUT    = 7
export REGISTER_TREE_TOLERANCE = 0.05
export CTS_BUF_DISTANCE     = 150
# Each partition's clk pin is driven by a trim pair (delay cell, driver) that
# the ECO stage sizes on the extracted wires, for a lead of 0.5 ns at slow
# over the mean at the top's registers. In r16b the beats kept 0.27 ns of hold
# at fast with a lead of 0.52 ns at slow, and the port window is the lead and
# about 0.45 ns of spread.
export PARTITION_TRIM       = zsd_part sg13g2_dlygate4sd1_1 sg13g2_buf_8
export PARTITION_LEAD       = zsd_part core_clk 0.5
# Resistance (kohm/um) and capacitance (pF/um, typical) of the clock nets
# extracted in r16b: 59.9 kohm and 9.5 pF over 89.9 mm. The platform's
# estimate put 0.76 ns more on the core tree at slow than the extraction.
export CLOCK_WIRE_RC        = 0.666E-03 0.106E-03

# ROUTING
# TopMetal1 keeps the global capacity that it had at 0.5 on the former tracks
# 2.28 um apart (0.72 / 3.28 um = 0.5 / 2.28 um): on those tracks the router
# could not keep its wires over u_out_buf apart at 0.15 (200 markers there),
# and the right column needs TopMetal1 over the macro (r35's x37 and x38, with
# none there: 140 overflows).
export ROUTING_ADJUSTMENTS   = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.28
# Repair at global route aims this far past the limits, which the extracted
# wires take back (slack in ns, slew and load in percent).
export ROUTE_SETUP_MARGIN    = 0.2
export ROUTE_SLEW_MARGIN     = 20
export ANTENNA_CELL          = sg13g2_antennanp
# Up to four rounds of diodes at each step: in r17a the ECO's last rounds went
# 1 -> 3 -> 1 violations (each round's rerouting makes new ones) and stopped
# at two with part_cfg_rdata[65] at ratio 377.5 against 200. A round runs
# only while a violation is left.
export ANTENNA_ROUNDS        = 4
# The strict antenna deck on the routed ECO database, and a diode at each gate
# that it flags (stage 13_antenna). r21's top had 12 nets flagged, 9 over 220
# against 200, all at u_part3's pins and at hold buffers fed by partitions.
export STRICT_ANTENNA_ECO    = 1
export ANTENNA_BLOCKS        = zsd_part=$(REPO_ROOT)/build/zsd_part/final.odb
# ECO rounds on the extracted wires after that stage (13_antenna_eco)
export ANTENNA_ECO_ROUNDS    = 3
# The deck, the diodes and the ECO rounds once more on the result, since
# the first pass routes nets again (r24a: one new gate at 257.7)
export ANTENNA_PASSES        = 2
export ANTENNA_GUARD_MASTERS = zsd_part

# ECO
# Rounds of repair on the extracted wires of the routed database, for the
# last slew, load, setup and hold misses (margins in percent and ns).
# With the tester's budget on every port in the flow (r13), three rounds read
# -0.792, -0.139 and -0.329 ns of setup at slow, each round's rerouting moving
# nearby paths by up to 0.2 ns, hence the setup margin. Two rounds: in r14 the
# first rerouted 1,132 nets and left setup at -0.004 ns and three antenna
# misses; the second changed 22 cells and 47 nets and ended at setup +0.198 ns
# and hold +0.039 ns at fast, with no antenna miss. Each round's detailed
# routing runs over the whole die, about 45 minutes at 8 threads.
export ECO_ROUNDS       = 3
# The trim pairs and the shift chain are sized in the first two rounds, and
# the third reads their rerouted nets.
export ECO_TRIM_ROUNDS    = 2
export ECO_TRIM_TOLERANCE = 0.05
# A load miss of 321 fF against 300 fF came back after the last round's
# rerouting with 10%. Misses that repair_design leaves take their driver one
# size up (ECO_UPSIZE).
export ECO_SLEW_MARGIN  = 20
export ECO_UPSIZE       = 1
export ECO_SETUP_MARGIN = 0.15
# A round also runs while setup at a corner is under 0.1 ns, so that the
# margin is repaired and not only a miss.
export ECO_SETUP_TARGET = 0.1
export ECO_SETUP_BUFFERING = 1
export ECO_SKEW_BUFFER  = sg13g2_buf_2
export ECO_SKEW_ROOM    = 0.15
export ECO_SKEW_ROUNDS  = 2
export ECO_CLOCK_SLEW   = 0.15
export ECO_CLOCK_BUFFER = sg13g2_buf_8
# Partition outputs with under 0.3 ns of setup slack and over 0.5 ns of slew
# at slow get a sg13g2_buf_8 at the pin. In r33 u_part0's scan_out[1] and
# scan_out[0] read +0.107 and +0.212 ns with 1.21 and 1.44 ns of slew, the
# top's two worst paths, each driving about 0.2 pF of wire to a repeater
# 700 um away; the worst path into a register read +0.299 ns.
export ECO_PARTITION_OUTPUT = zsd_part sg13g2_buf_8 0.5 0.3
export ECO_RESET_PORTS  = core_rst_n fab_rst_n
export ECO_RESET_BUFFER = sg13g2_buf_4

# FILL AND GDS
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
export BLOCK_GDS = $(REPO_ROOT)/build/zsd_part/final.gds

# ABSTRACT
# The LEF leaves the notch (a fifth of each side at the lower left) free for
# the chip and marks the L with OVERLAP shapes.
export ABSTRACT_NOTCH = 5
