NUM_CORES ?= 8
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk NUM_CORES=$(NUM_CORES)

.PHONY: all synth-part place-part route-part gds-part abstract-part \
        synth-top place-top route-top gds-top ci-flow clean \
        check-floorplan-part check-floorplan-top check-floorplan-faults

all: gds-part gds-top

# PARTITION
synth-part:
	$(LEVEL_MAKE) LEVEL=zsd_part synth

place-part:
	$(LEVEL_MAKE) LEVEL=zsd_part place

route-part:
	$(LEVEL_MAKE) LEVEL=zsd_part route

gds-part: route-part
	$(LEVEL_MAKE) LEVEL=zsd_part gds

abstract-part: route-part
	$(LEVEL_MAKE) LEVEL=zsd_part abstract

check-floorplan-part: place-part
	$(LEVEL_MAKE) LEVEL=zsd_part check-floorplan

check-floorplan-faults: place-part
	$(LEVEL_MAKE) LEVEL=zsd_part check-floorplan-faults

# TOP
# The top reads the routed partition's abstract, and its GDS takes in the
# partition's GDS.
synth-top: abstract-part
	$(LEVEL_MAKE) LEVEL=zsd_top synth

place-top: abstract-part
	$(LEVEL_MAKE) LEVEL=zsd_top place

# Its antenna ECO reads the partition's routed database and GDS.
route-top: abstract-part gds-part
	$(LEVEL_MAKE) LEVEL=zsd_top route

gds-top: route-top gds-part
	$(LEVEL_MAKE) LEVEL=zsd_top gds

check-floorplan-top: place-top
	$(LEVEL_MAKE) LEVEL=zsd_top check-floorplan

# HAND-OFF
# Each level's GDS, abstract, timing views, netlist, SPEF and SDC files, with
# a MANIFEST, under build/handoff/LEVEL/.
.PHONY: handoff handoff-part handoff-top handoff-faults

handoff: handoff-part handoff-top

handoff-part: gds-part
	$(LEVEL_MAKE) LEVEL=zsd_part handoff

handoff-top: gds-top
	$(LEVEL_MAKE) LEVEL=zsd_top handoff

handoff-faults: route-part
	$(LEVEL_MAKE) LEVEL=zsd_part handoff-faults

# CI
ci-flow:
	$(LEVEL_MAKE) LEVEL=zsd_part ci

clean:
	rm -rf build/zsd_part build/zsd_top

# SCAN SHIFT AND FOUR-STATE CHECKS
# These read the netlists as they stand and never start the flow.
CHECKS = build/checks
CHECK_THREADS ?= 4
PART_NETLIST ?= build/zsd_part/final.v
TOP_NETLIST ?= build/zsd_top/final.v

.PHONY: scan-shift-part scan-shift-top scan-shift-faults four-state four-state-faults

scan-shift-part:
	python3 scripts/scan_shift.py --level zsd_part --netlist $(PART_NETLIST) \
	  --work $(CHECKS)/scan_part --threads $(CHECK_THREADS)

scan-shift-top:
	python3 scripts/scan_shift.py --level zsd_top --netlist $(TOP_NETLIST) --block-netlist $(PART_NETLIST) \
	  --work $(CHECKS)/scan_top --threads $(CHECK_THREADS)

scan-shift-faults:
	mkdir -p $(CHECKS)/scan_faults
	python3 tests/cases/break_scan_chain.py $(PART_NETLIST) $(CHECKS)/scan_faults/broken.v --chain 2 --position 100
	python3 scripts/scan_shift.py --level zsd_part --netlist $(CHECKS)/scan_faults/broken.v \
	  --work $(CHECKS)/scan_faults --threads $(CHECK_THREADS) --expect-fault 'chain 2 does not shift'

four-state:
	python3 scripts/four_state.py --level zsd_part --work $(CHECKS)/four_state_part
	python3 scripts/four_state.py --level zsd_top --work $(CHECKS)/four_state_top

four-state-faults:
	python3 tests/cases/drop_reset.py $(CHECKS)/four_state_faults/rtl --file top/ahb_slave.v --reset bus_rst_n
	python3 scripts/four_state.py --level zsd_top --rtl $(CHECKS)/four_state_faults/rtl \
	  --work $(CHECKS)/four_state_faults --expect-fault 'UNKNOWN .* bias_code'

# FLAT TIMING
# One sta session a corner and mode on copies of both levels' final netlists
# and SPEFs. The SPEF copies get the corner capacitance that sign-off uses
# (x1.12 at slow, x0.88 at fast). TOP_SPEF=none times the top's own nets
# without wires, on a netlist written from a database that is not routed yet,
# and always ends in FLAT FAIL.
FLAT = build/flat
FLAT_DESIGN ?= zsd_top
FLAT_THREADS ?= 4
PART_SPEF ?= build/zsd_part/final.spef
TOP_SPEF ?= build/zsd_top/final.spef
FLAT_RUN = $(FLAT)/$(FLAT_DESIGN)
# A run that stops making progress fails at the time-out. In r27 the shift
# run at fast hung in the timer's worker threads after its hold report, where
# a normal run takes about two minutes.
FLAT_TIMEOUT ?= 1200
FLAT_STA = timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-faults clock-arrival-faults flat-reference-faults tm2-spacing tm2-spacing-faults

flat-timing:
	rm -rf $(FLAT_RUN) && mkdir -p $(FLAT_RUN)/in
	cp $(PART_NETLIST) $(FLAT_RUN)/in/zsd_part.v
	for corner in slow:1.12 fast:0.88; do \
	  scale=$${corner#*:}; corner=$${corner%:*}; \
	  sed '1,50s/^\*C_UNIT 1 PF$$/*C_UNIT '$$scale' PF/' $(PART_SPEF) >$(FLAT_RUN)/in/zsd_part_$$corner.spef || exit 1; \
	  grep -q "^\*C_UNIT $$scale PF" $(FLAT_RUN)/in/zsd_part_$$corner.spef || { echo "flat-timing: $(PART_SPEF) has no '*C_UNIT 1 PF'"; exit 1; }; \
	  if [ $(FLAT_DESIGN) = zsd_top ] && [ $(TOP_SPEF) != none ]; then \
	    sed '1,50s/^\*C_UNIT 1 PF$$/*C_UNIT '$$scale' PF/' $(TOP_SPEF) >$(FLAT_RUN)/in/zsd_top_$$corner.spef || exit 1; \
	    grep -q "^\*C_UNIT $$scale PF" $(FLAT_RUN)/in/zsd_top_$$corner.spef || { echo "flat-timing: $(TOP_SPEF) has no '*C_UNIT 1 PF'"; exit 1; }; \
	  fi; \
	done
	if [ $(FLAT_DESIGN) = zsd_top ]; then cp $(TOP_NETLIST) $(FLAT_RUN)/in/zsd_top.v; fi
	failed=0; \
	for mode in func bist shift; do for corner in slow fast; do \
	  FLAT_DESIGN=$(FLAT_DESIGN) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_RUN)/$$mode/$$corner \
	  FLAT_PART_NETLIST=$(FLAT_RUN)/in/zsd_part.v FLAT_PART_SPEF=$(FLAT_RUN)/in/zsd_part_$$corner.spef \
	  FLAT_TOP_NETLIST=$(FLAT_RUN)/in/zsd_top.v FLAT_TOP_SPEF=$(if $(filter none,$(TOP_SPEF)),none,$(FLAT_RUN)/in/zsd_top_$$corner.spef) \
	  $(FLAT_STA) >$(FLAT_RUN)/$$mode-$$corner.log 2>&1 || failed=1; \
	  grep -h '^FLAT ' $(FLAT_RUN)/$$mode-$$corner.log || { echo "FLAT FAIL: $$mode $$corner ended without a verdict"; failed=1; }; \
	  if [ -f $(FLAT_RUN)/$$mode/$$corner/summary.tsv ]; then \
	    sed "s/^/$$mode\t$$corner\t/" $(FLAT_RUN)/$$mode/$$corner/summary.tsv >>$(FLAT_RUN)/summary.tsv; \
	  fi; \
	done; done; \
	cat $(FLAT_RUN)/summary.tsv; exit $$failed

# Nets dropped from the partition's SPEF must stop the run.
flat-timing-faults:
	rm -rf $(FLAT)/faults && mkdir -p $(FLAT)/faults
	cp $(PART_NETLIST) $(FLAT)/faults/zsd_part.v
	python3 tests/cases/drop_spef_nets.py $(PART_SPEF) $(FLAT)/faults/zsd_part.spef --count 100
	if FLAT_DESIGN=zsd_part FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FLAT)/faults/func/slow \
	  FLAT_PART_NETLIST=$(FLAT)/faults/zsd_part.v FLAT_PART_SPEF=$(FLAT)/faults/zsd_part.spef \
	  $(FLAT_STA) >$(FLAT)/faults/run.log 2>&1; then \
	  echo "flat-timing-faults: the dropped nets passed unnoticed"; exit 1; fi
	grep '^FLAT FAIL: .*unannotated' $(FLAT)/faults/run.log
	@echo "flat-timing-faults: failed as expected"

# The clock nets of u_part3's rd_data registers get 10,000 times their wire
# resistance. The window limit is raised to 3 ns for this run so that only
# u_part3 and the whole set can break it, and a clock slew limit of 5 ns is
# set so that only the slowed nets break that.
CLOCK_FAULTS = $(FLAT)/clock_faults

clock-arrival-faults:
	rm -rf $(CLOCK_FAULTS) && mkdir -p $(CLOCK_FAULTS)
	cp $(PART_NETLIST) $(CLOCK_FAULTS)/zsd_part.v
	cp $(PART_SPEF) $(CLOCK_FAULTS)/zsd_part.spef
	cp $(TOP_NETLIST) $(CLOCK_FAULTS)/zsd_top.v
	cp $(TOP_SPEF) $(CLOCK_FAULTS)/zsd_top.spef
	python3 tests/cases/slow_clock_net.py $(CLOCK_FAULTS)/zsd_part.v $(CLOCK_FAULTS)/zsd_part.spef \
	  $(CLOCK_FAULTS)/zsd_part_slow_clock.spef --registers 'u_bank_port\.rd_data\[\d+\]' --factor 10000
	if FLAT_DESIGN=zsd_top FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(CLOCK_FAULTS)/func/slow FLAT_PORT_WINDOW=3.0 FLAT_CLOCK_SLEW=5.0 \
	  FLAT_PART_NETLIST=$(CLOCK_FAULTS)/zsd_part.v FLAT_PART_SPEF=$(CLOCK_FAULTS)/zsd_part.spef \
	  FLAT_SPEF_u_part3=$(CLOCK_FAULTS)/zsd_part_slow_clock.spef \
	  FLAT_TOP_NETLIST=$(CLOCK_FAULTS)/zsd_top.v FLAT_TOP_SPEF=$(CLOCK_FAULTS)/zsd_top.spef \
	  $(FLAT_STA) >$(CLOCK_FAULTS)/run.log 2>&1; then \
	  echo "clock-arrival-faults: the slow clock nets passed unnoticed"; exit 1; fi
	grep '^FLAT FAIL: port_window of u_part3 is' $(CLOCK_FAULTS)/run.log
	grep '^FLAT FAIL: .* clock pins have a slew over 5.0 ns .* at u_part3/' $(CLOCK_FAULTS)/run.log
	if grep '^FLAT FAIL: port_window of u_part[012] ' $(CLOCK_FAULTS)/run.log; then \
	  echo "clock-arrival-faults: partitions without the fault broke the window"; exit 1; fi
	@echo "clock-arrival-faults: failed as expected"

# The column subtree of the top's register tree (every net named
# clknet_column_*, register_tree.tcl) gets 100 times its wire resistance on
# the top's SPEF. Its buffers restore the slew, so the column's registers
# arrive later as one group and the mean moves away from the register chosen
# as the port budget reference. The reference must then be refused. (Until
# r30 the case slowed clknet_1_0_0, one half of the tree builder's H-tree, a
# net that the column and band subtrees have replaced.)
REFERENCE_FAULTS = $(FLAT)/reference_faults

flat-reference-faults:
	rm -rf $(REFERENCE_FAULTS) && mkdir -p $(REFERENCE_FAULTS)
	cp $(PART_NETLIST) $(REFERENCE_FAULTS)/zsd_part.v
	cp $(PART_SPEF) $(REFERENCE_FAULTS)/zsd_part.spef
	cp $(TOP_NETLIST) $(REFERENCE_FAULTS)/zsd_top.v
	cp $(TOP_SPEF) $(REFERENCE_FAULTS)/zsd_top.spef
	python3 tests/cases/slow_clock_net.py $(REFERENCE_FAULTS)/zsd_top.v $(REFERENCE_FAULTS)/zsd_top.spef \
	  $(REFERENCE_FAULTS)/zsd_top_split_clock.spef --nets '^clknet_column_' --factor 100
	if FLAT_DESIGN=zsd_top FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(REFERENCE_FAULTS)/func/slow \
	  FLAT_PART_NETLIST=$(REFERENCE_FAULTS)/zsd_part.v FLAT_PART_SPEF=$(REFERENCE_FAULTS)/zsd_part.spef \
	  FLAT_TOP_NETLIST=$(REFERENCE_FAULTS)/zsd_top.v FLAT_TOP_SPEF=$(REFERENCE_FAULTS)/zsd_top_split_clock.spef \
	  $(FLAT_STA) >$(REFERENCE_FAULTS)/run.log 2>&1; then \
	  echo "flat-reference-faults: the split clock arrivals passed unnoticed"; exit 1; fi
	grep '^FLAT FAIL: port budget reference for core_clk, .* ns from the mean of .* over 0.1 ns' $(REFERENCE_FAULTS)/run.log
	@echo "flat-reference-faults: failed as expected"

# TOPMETAL2 SPACING
# The top's final GDS, or a DEF written from a copy of any of its databases
# (make tm2-spacing TM2_ODB=build/zsd_top/12_global_route.odb).
TM2_GDS ?= build/zsd_top/final.gds
TM2_ODB ?=
TM2_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TM2_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

tm2-spacing:
	rm -rf $(FLAT)/tm2 && mkdir -p $(FLAT)/tm2
ifeq ($(TM2_ODB),)
	cp $(TM2_GDS) $(FLAT)/tm2/zsd_top.gds
	python3 scripts/check_tm2_spacing.py --gds $(FLAT)/tm2/zsd_top.gds --top zsd_top --report $(FLAT)/tm2/tm2_br.lyrdb
else
	cp $(TM2_ODB) $(FLAT)/tm2/zsd_top.odb
	echo "read_db $(FLAT)/tm2/zsd_top.odb; write_def $(FLAT)/tm2/zsd_top.def" >$(FLAT)/tm2/write_def.tcl
	openroad -no_splash -no_init -threads $(FLAT_THREADS) -exit $(FLAT)/tm2/write_def.tcl >$(FLAT)/tm2/write_def.log 2>&1
	python3 scripts/check_tm2_spacing.py --def $(FLAT)/tm2/zsd_top.def --lef $(TM2_LEF) --map $(TM2_MAP) \
	  --top zsd_top --report $(FLAT)/tm2/tm2_br.lyrdb
endif

# Two 6 um lines 3 um apart over 100 um must fail.
tm2-spacing-faults:
	rm -rf $(FLAT)/tm2_faults && mkdir -p $(FLAT)/tm2_faults
	python3 tests/cases/tm2_close_lines.py $(FLAT)/tm2_faults/close_lines.gds
	if python3 scripts/check_tm2_spacing.py --gds $(FLAT)/tm2_faults/close_lines.gds >$(FLAT)/tm2_faults/run.log 2>&1; then \
	  cat $(FLAT)/tm2_faults/run.log; echo "tm2-spacing-faults: the close lines passed"; exit 1; fi
	cat $(FLAT)/tm2_faults/run.log
	grep -q '^TM2 FAIL: 1 TM2.bR violations' $(FLAT)/tm2_faults/run.log
	@echo "tm2-spacing-faults: failed as expected"

# STRICT ANTENNAS
# The strict antenna deck (scripts/strict_antenna_deck.sh, a run-time copy of
# the kit's deck) on both levels' final GDS, one klayout a level side by side
# (about 12 minutes for the partition and 16 for the top). A gate above 1.1
# times the limit fails; those between the limit and that are listed.
STRICT_ANTENNA = $(CHECKS)/strict_antenna
STRICT_LEVELS = zsd_part zsd_top

.PHONY: strict-antenna strict-antenna-faults

strict-antenna:
	rm -rf $(STRICT_ANTENNA) && mkdir -p $(STRICT_ANTENNA)
	scripts/strict_antenna_deck.sh $(STRICT_ANTENNA)/strict.drc
	for level in $(STRICT_LEVELS); do \
	  test -f build/$$level/final.gds || { echo "strict-antenna: no build/$$level/final.gds"; exit 1; }; \
	  ( klayout -b -r $(STRICT_ANTENNA)/strict.drc -rd input=$(abspath build)/$$level/final.gds -rd topcell=$$level \
	      -rd report=$(abspath $(STRICT_ANTENNA))/$$level.lyrdb -rd threads=1 > $(STRICT_ANTENNA)/$$level.deck.log 2>&1; \
	    echo $$? > $(STRICT_ANTENNA)/$$level.deck.status ) & \
	done; wait
	@failed=""; \
	for level in $(STRICT_LEVELS); do \
	  if [ "$$(cat $(STRICT_ANTENNA)/$$level.deck.status)" != 0 ]; then \
	    tail -n 5 $(STRICT_ANTENNA)/$$level.deck.log; failed="$$failed $$level"; continue; fi; \
	  echo "== $$level"; \
	  python3 scripts/strict_antenna.py $(STRICT_ANTENNA)/$$level.lyrdb --top $$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "strict-antenna: failed:$$failed"; exit 1; fi

# Two inverters joined by a 400 um Metal2 wire that reaches the driver only
# over Metal3 must fail (ratio about 330 against 200).
strict-antenna-faults:
	rm -rf $(STRICT_ANTENNA)_faults && mkdir -p $(STRICT_ANTENNA)_faults
	scripts/strict_antenna_deck.sh $(STRICT_ANTENNA)_faults/strict.drc
	python3 tests/cases/antenna_long_wire.py $(STRICT_ANTENNA)_faults/long_wire.gds
	klayout -b -r $(STRICT_ANTENNA)_faults/strict.drc -rd input=$(abspath $(STRICT_ANTENNA))_faults/long_wire.gds \
	  -rd topcell=antenna_long_wire -rd report=$(abspath $(STRICT_ANTENNA))_faults/long_wire.lyrdb -rd threads=1 \
	  > $(STRICT_ANTENNA)_faults/deck.log 2>&1
	if python3 scripts/strict_antenna.py $(STRICT_ANTENNA)_faults/long_wire.lyrdb --top antenna_long_wire \
	  > $(STRICT_ANTENNA)_faults/run.log 2>&1; then \
	  cat $(STRICT_ANTENNA)_faults/run.log; echo "strict-antenna-faults: the long wire passed"; exit 1; fi
	cat $(STRICT_ANTENNA)_faults/run.log
	grep -q '^ANTENNA ERROR: gate at .*: ratio 3[0-9][0-9]\.[0-9] against 200 (first flagged by Ant.b_Metal2)' \
	  $(STRICT_ANTENNA)_faults/run.log
	@echo "strict-antenna-faults: failed as expected"

# ADC STRIP DROOP
# An estimate, not a check (doc/spec.rst, ADC strip): all 520 strip buffers
# switch together on a resistive model of the strip's supply, in ngspice with
# the kit's transistor netlists, at three corners side by side (about six
# minutes). The via stack is the 6_pdn stack of a strap on a rail: Via1 to
# Via4 with 8 cuts of 20 ohm, TopVia1 with 3 of 4 ohm, TopVia2 with 1 of 2.2.
STRIP_DROOP = build/droop
STRIP_VIA_STACK = 13.53

.PHONY: strip-droop

strip-droop: abstract-part
	rm -rf $(STRIP_DROOP) && mkdir -p $(STRIP_DROOP)
	for corner in tt ss ff; do \
	  ( python3 scripts/strip_droop.py --pins doc/pins/zsd_top.csv --lib build/zsd_part/abstract/zsd_part_typ.lib \
	      --corner $$corner --out $(STRIP_DROOP)/$$corner --via-stack $(STRIP_VIA_STACK) \
	      > $(STRIP_DROOP)/$$corner.out 2>&1; echo $$? > $(STRIP_DROOP)/$$corner.status ) & \
	done; wait
	@failed=""; for corner in tt ss ff; do cat $(STRIP_DROOP)/$$corner.out; \
	  [ "$$(cat $(STRIP_DROOP)/$$corner.status)" = 0 ] || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "strip-droop: failed:$$failed"; exit 1; fi

# SIGN-OFF
# Both levels from the committed sources, then the sign-off command on each
# level (the partition first, since the top's run reads its verdict) and the
# project's own checks on the final layouts. The sign-off runs end in OPEN
# while pending rows remain, and make stops only on FAIL.
SIGNOFF_THREADS ?= 4

.PHONY: signoff signoff-part signoff-top own-checks

signoff-part: gds-part abstract-part
	signoff run signoff/zsd_part.toml -j $(SIGNOFF_THREADS)

signoff-top: gds-top signoff-part
	signoff run signoff/zsd_top.toml -j $(SIGNOFF_THREADS)

# Every own check runs, also after one of them has failed; the target fails at
# the end and names each check that failed.
OWN_CHECKS = check-floorplan-part check-floorplan-top check-floorplan-faults \
             scan-shift-part scan-shift-top scan-shift-faults \
             four-state four-state-faults \
             flat-timing flat-timing-faults clock-arrival-faults flat-reference-faults \
             tm2-spacing tm2-spacing-faults handoff-faults \
             strict-antenna strict-antenna-faults

own-checks: gds-top
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) passed"

# The hand-off views come first, so that a failing own check, which stops
# make, still leaves them built (r15 stopped at the top's floorplan check with
# no views).
signoff: handoff signoff-top own-checks

