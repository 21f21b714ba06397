# Fulmar-MUDL implementation flow

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_ROOT := $(CURDIR)
BUILD = build
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
THREADS = 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Outline at RTL freeze: 51% utilization of the placed, scan-swapped
# revision A (10,727 um2 of standard cells with taps and 11,973 um2 of
# macros on the 300.02 x 150.12 um trial core, 50.4%), at 2:1. Both sides
# are whole sites (0.054 um) and rows (0.27 um).
CORE_WIDTH = 298.62
CORE_HEIGHT = 149.04
CORE_MARGIN = 1.08

RTL_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SDC = constraints/fulmar_mudl.sdc

export CORE_WIDTH CORE_HEIGHT CORE_MARGIN THREADS FLOW_HOME PLATFORM_DIR

OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan macros pdn scan place cts route detail-route eco final gds timing check check-fails picture layout-picture ci signoff final-check vt-share four-state scan-shift clock-figures scan-enable-timing clean FORCE four-state-fails scan-shift-fails clock-figures-fails scan-enable-timing-fails ir feed-points
all: gds

# Input hashes
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of its scripts, settings and the previous stage's stamp,
# and is rewritten only when that hash changes. The new hash goes to a file
# named by the shell's process, so two make runs in one build folder do not
# take each other's file.
define stamp
$(STAMPS)/$(1).sha: FORCE $(filter $(STAMPS)/%,$(3))
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; { echo '$(2)'; sha256sum $(3); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Synthesis (ORFS)
ORFS_WORK = $(PROJECT_ROOT)/$(BUILD)/orfs
NETLIST = $(ORFS_WORK)/results/asap7/fulmar_mudl/base/1_2_yosys.v
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) PROJECT_ROOT=$(PROJECT_ROOT) RTL_FILES="$(RTL_FILES)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS)

$(eval $(call stamp,synth,$(DONT_USE_CELLS),$(RTL_FILES) flow/config.mk))
$(BUILD)/synth/fulmar_mudl.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS) $(@D)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(NETLIST) 2>&1 | tail -5
	cp $(ORFS_WORK)/reports/asap7/fulmar_mudl/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	$(PYTHON_EXE) flow/vt_share.py $(NETLIST) | tee $(REPORTS)/synth_vt.txt
	cp $(NETLIST) $@
synth: $(BUILD)/synth/fulmar_mudl.v

# Layout stages run by openroad, one database each. A stage fails where a
# constraint names nothing that exists.
NO_MATCH = STA-0349|STA-0363|STA-0366|STA-0367|STA-0471|STA-0472|STA-0473

define stage
$(eval $(call stamp,$(1),$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/$(1).tcl flow/load.tcl $(SDC) $(STAMPS)/$(2).sha))
$(BUILD)/$(1).odb: $(STAMPS)/$(1).sha | $(BUILD)/$(3)
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/$(1).log flow/$(1).tcl > $(LOGS)/$(1).out 2>&1
	! grep -E "$(NO_MATCH)" $(LOGS)/$(1).log
endef

$(eval $(call stage,floorplan,synth,synth/fulmar_mudl.v))
$(eval $(call stage,macros,floorplan,floorplan.odb))
$(eval $(call stage,pdn,macros,macros.odb))
$(eval $(call stage,scan,pdn,pdn.odb))
$(eval $(call stage,global_place,scan,scan.odb))
$(eval $(call stage,detail_place,global_place,global_place.odb))

$(eval $(call stage,cts,detail_place,detail_place.odb))
$(eval $(call stage,global_route,cts,cts.odb))

# Detailed routing and its antenna check, the timing ECO on the routed
# database, the hold trim and the routed fixes after it, then fill give the
# final database, which is written before it is extracted and timed
# (runs/routing.rst).
FINAL = $(BUILD)/final
$(eval $(call stage,detail_route,global_route,global_route.odb))

# Sign-off's own extraction of the routed database, which the ECO times
ROUTED_SPEF = $(BUILD)/signoff/routed/parasitics
$(eval $(call stamp,routed_spef,,signoff/fulmar_mudl_routed.toml $(STAMPS)/detail_route.sha))
$(ROUTED_SPEF)/SS.spef: $(STAMPS)/routed_spef.sha | $(BUILD)/detail_route.odb
	@mkdir -p $(LOGS)
	signoff run signoff/fulmar_mudl_routed.toml --only parasitics -j $(THREADS) --out $(BUILD)/signoff/routed > $(LOGS)/routed_spef.log 2>&1
	test -s $(ROUTED_SPEF)/TT.spef && test -s $(ROUTED_SPEF)/FF.spef && test -s $@

# The ECO edits in one session and routes the whole block again from its
# guides in the next (flow/eco_route.tcl gives why).
# The route of one revision: $(1) the folder whose build/ holds its
# databases, $(2) its database folder, $(3) its log folder
define eco_route
if [ -f $(2)/eco_edit.odb ]; then \
	  (cd $(1) && $(OPENROAD) -log $(3)/eco_route.log flow/eco_route.tcl > $(3)/eco_route.out 2>&1); \
	fi
endef
$(eval $(call stamp,eco,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/eco.tcl flow/eco_route.tcl flow/load.tcl $(SDC) $(STAMPS)/routed_spef.sha))
$(BUILD)/eco.odb: $(STAMPS)/eco.sha | $(ROUTED_SPEF)/SS.spef
	@mkdir -p $(LOGS) $(REPORTS)
	rm -f $(LOGS)/eco_route*.log
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl > $(LOGS)/eco.out 2>&1
	! grep -E "$(NO_MATCH)" $(LOGS)/eco.log
	$(call eco_route,$(PROJECT_ROOT),$(BUILD),$(LOGS))
	test -f $@

# Sign-off's extraction of the database that the eco route wrote, and the
# hold trim on it: Vt swaps to a slower flavor, with no new wire
# (flow/hold_trim.tcl gives why)
ECO_SPEF = $(BUILD)/signoff/eco/parasitics
$(eval $(call stamp,eco_spef,,signoff/fulmar_mudl_eco.toml $(STAMPS)/eco.sha))
$(ECO_SPEF)/SS.spef: $(STAMPS)/eco_spef.sha | $(BUILD)/eco.odb
	@mkdir -p $(LOGS)
	signoff run signoff/fulmar_mudl_eco.toml --only parasitics -j $(THREADS) --out $(BUILD)/signoff/eco > $(LOGS)/eco_spef.log 2>&1
	test -s $(ECO_SPEF)/TT.spef && test -s $(ECO_SPEF)/FF.spef && test -s $@
$(eval $(call stamp,hold_trim,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/hold_trim.tcl flow/load.tcl $(SDC) $(STAMPS)/eco_spef.sha))
$(BUILD)/eco_trim.odb: $(STAMPS)/hold_trim.sha | $(ECO_SPEF)/SS.spef
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/hold_trim.log flow/hold_trim.tcl > $(LOGS)/hold_trim.out 2>&1
	! grep -E "$(NO_MATCH)" $(LOGS)/hold_trim.log

# Delay cells and stronger drivers for what the trim leaves, routed
# incrementally; a try that the router stops on DRT-1231 is followed by
# one with that pin's net routed again too (flow/eco_fix.tcl gives why).
# With nothing to mend the stage copies the trimmed database, which keeps
# its date, so the copy is touched to stand after the stage's stamp.
# $(1) the folder whose build/ holds the databases, $(2) the database
# folder, $(3) the log folder
define eco_fix
rm -f $(3)/eco_fix_*.log $(3)/eco_fix_*.out $(2)/eco_fix_pins.txt $(2)/eco_fix_edit.odb $(2)/eco_fix.odb
for try in 1 2 3 4 5 6 7 8; do \
	  (cd $(1) && FIX_TRY=$$try $(OPENROAD) -log $(3)/eco_fix_$$try.log flow/eco_fix.tcl > $(3)/eco_fix_$$try.out 2>&1); \
	  if [ -f $(2)/eco_fix.odb ] && ! grep -q "\[ERROR" $(3)/eco_fix_$$try.log; then break; fi; \
	  rm -f $(2)/eco_fix.odb; \
	  pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(3)/eco_fix_$$try.log); \
	  if [ -z "$$pins" ]; then echo "eco_fix try $$try failed, see $(3)/eco_fix_$$try.log"; exit 1; fi; \
	  echo "$$pins" >> $(2)/eco_fix_pins.txt; \
	done
test -f $(2)/eco_fix.odb
! grep -E "$(NO_MATCH)" $(3)/eco_fix_1.log
touch $(2)/eco_fix.odb
endef
$(eval $(call stamp,eco_fix,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/eco_fix.tcl flow/load.tcl $(SDC) $(STAMPS)/hold_trim.sha))
$(BUILD)/eco_fix.odb: $(STAMPS)/eco_fix.sha | $(BUILD)/eco_trim.odb
	@mkdir -p $(LOGS) $(REPORTS)
	$(call eco_fix,$(PROJECT_ROOT),$(BUILD),$(LOGS))

$(eval $(call stamp,final,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/final.tcl flow/load.tcl $(SDC) $(STAMPS)/eco_fix.sha))
$(FINAL)/fulmar_mudl.odb: $(STAMPS)/final.sha | $(BUILD)/eco_fix.odb
	@mkdir -p $(LOGS) $(REPORTS) $(@D)
	$(OPENROAD) -log $(LOGS)/final.log flow/final.tcl > $(LOGS)/final.out 2>&1
	! grep -E "$(NO_MATCH)" $(LOGS)/final.log

# GDS streamed by KLayout with the platform's layer map, cells as instances
$(eval $(call stamp,gds,,flow/gds.py $(STAMPS)/final.sha))
$(FINAL)/fulmar_mudl.gds: $(STAMPS)/gds.sha | $(FINAL)/fulmar_mudl.odb
	klayout -b -r flow/gds.py -rd def_file=$(FINAL)/fulmar_mudl.def -rd gds_file=$@ > $(LOGS)/gds.log 2>&1

floorplan: $(BUILD)/floorplan.odb
macros: $(BUILD)/macros.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/global_route.odb
detail-route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
final: $(FINAL)/fulmar_mudl.odb
gds: $(FINAL)/fulmar_mudl.gds

# Static drop on a database with the workload's power from a sign-off run,
# and the feed points that the sign-off configuration lists
IR_DB = $(SIGNOFF_DB)
IR_POWER = $(SIGNOFF_OUT)/power/instances.tsv
IR_OUT = $(REPORTS)/ir
ir:
	IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_OUT=$(IR_OUT) $(OPENROAD) -log $(LOGS)/ir.log flow/ir.tcl > /dev/null
	grep -E "feeds|Percentage|Worstcase IR" $(LOGS)/ir.log
	$(PYTHON_EXE) scripts/ir_map.py $(IR_OUT) runs/ir_map.png
feed-points: $(BUILD)/pdn.odb
	@FEED_DB=$(BUILD)/pdn.odb $(OPENROAD) flow/feed_points.tcl | grep -E '^(sources| |\])'

# Timing at the slow corner with derates
$(eval $(call stamp,timing,,flow/timing.tcl flow/load.tcl $(SDC) $(STAMPS)/detail_place.sha))
$(REPORTS)/timing.txt: $(STAMPS)/timing.sha | $(BUILD)/detail_place.odb
	$(OPENROAD) -log $(LOGS)/timing.log flow/timing.tcl > /dev/null
timing: $(REPORTS)/timing.txt

# Floorplan and scan targets
check: $(BUILD)/detail_place.odb
	CHECK_DB=$(BUILD)/detail_place.odb $(OPENROAD) flow/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.txt

# The check must reject a database with a macro turned away from its channel
check-fails: $(BUILD)/detail_place.odb
	$(OPENROAD) -log $(LOGS)/misplaced_macro.log tests/cases/misplaced_macro.tcl > /dev/null
	! CHECK_DB=$(BUILD)/misplaced_macro.odb $(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_fails.txt
	grep "^FAIL .*faces a channel" $(LOGS)/check_fails.txt
	@echo "the check rejected the misplaced macro"

picture: $(BUILD)/detail_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null

layout-picture: $(FINAL)/fulmar_mudl.odb
	PICTURE_DB=$< PICTURE_TABLE=$(REPORTS)/instances.csv PICTURE_ROUTED=runs/routed_layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/layout_picture.log flow/layout_picture.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py $(REPORTS)/instances.csv runs/layout.png

# Continuous integration: the sign-off groups that need no layout, the flow
# through placement with its checks, and the early sign-off on the placed
# database
ci:
	signoff run signoff/fulmar_mudl.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) revb-src
	signoff run signoff/fulmar_mudl_revb.toml --only lock,design,bench,mutants -D build=$(BUILD) -j $(THREADS) --out $(BUILD)/signoff/ci-revb
	$(MAKE) place
	$(MAKE) check check-fails
	signoff run signoff/fulmar_mudl.toml --early $(BUILD)/detail_place.odb -j $(THREADS) --out $(BUILD)/signoff/early
	$(MAKE) four-state four-state-fails
	SCAN_DB=$(BUILD)/detail_place.odb scripts/scan_shift.sh
	$(MAKE) scan-shift-fails
	$(MAKE) scan-enable-timing-fails

clean:
	rm -rf $(BUILD)/*

# Sign-off
# Rebuilds every stage to GDS, then runs the sign-off command and the
# project's own checks. Every check runs even when an earlier one fails, and
# the target fails if any did. The scripts' command lines are set here.
SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_DB = $(FINAL)/fulmar_mudl.odb
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS =
FOUR_STATE = scripts/four_state.sh
SCAN_SHIFT = SCAN_DB=$(SIGNOFF_DB) scripts/scan_shift.sh
CLOCK_FIGURES = CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics scripts/clock_figures.sh $(SIGNOFF_DB)
SCAN_ENABLE = SCAN_EN_SPEF_DIR=$(SIGNOFF_OUT)/parasitics scripts/scan_enable_timing.sh $(SIGNOFF_DB)
PROJECT_CHECKS = final-check vt-share four-state scan-shift clock-figures scan-enable-timing

# Revision A first, then revision B (flow/revb.mk), which starts from
# revision A's databases.
signoff: $(FINAL)/fulmar_mudl.gds
	@failed=""; \
	signoff run signoff/fulmar_mudl.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="signoff"; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory revb-signoff || failed="$$failed revb-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# Floorplan, scan and utilization targets, and the SLVT share, on the final layout
final-check: $(SIGNOFF_DB)
	CHECK_DB=$(SIGNOFF_DB) CHECK_DEF=$(FINAL)/fulmar_mudl.def $(OPENROAD) flow/check_floorplan.tcl | tee $(REPORTS)/check_final.txt
vt-share: $(SIGNOFF_DB)
	$(PYTHON_EXE) flow/vt_share.py $(FINAL)/fulmar_mudl.v | tee $(REPORTS)/final_vt.txt
four-state:
	$(FOUR_STATE)
scan-shift: $(SIGNOFF_DB)
	$(SCAN_SHIFT)
clock-figures: $(SIGNOFF_DB)
	$(CLOCK_FIGURES)
scan-enable-timing: $(SIGNOFF_DB)
	$(SCAN_ENABLE)

# Each own check must reject its bad input
four-state-fails:
	! scripts/four_state.sh tests/cases/four_state_unreset.patch
	grep "^FOUR-STATE FAIL cpl_valid unknown" build/checks/four_state/four_state_unreset/four_state.log
scan-shift-fails: $(BUILD)/detail_place.odb
	! SCAN_DB=$(BUILD)/detail_place.odb scripts/scan_shift.sh tests/cases/scan_cut_chain.tcl
	grep "^SCAN SHIFT FAIL chain .* is cut" build/checks/scan/scan_cut_chain/scan_shift.log
	! SCAN_DB=$(BUILD)/detail_place.odb scripts/scan_shift.sh tests/cases/scan_enable_low.tcl
	grep "^SCAN SHIFT FAIL chain .* bits wrong" build/checks/scan/scan_enable_low/scan_shift.log
scan-enable-timing-fails: $(BUILD)/detail_place.odb
	! scripts/scan_enable_timing.sh $(BUILD)/detail_place.odb tests/cases/scan_enable_late.sdc
	grep "^SCAN ENABLE FAIL SS reg_clk setup slack" build/checks/scan_enable/detail_place-scan_enable_late/scan_enable.log
clock-figures-fails: $(BUILD)/detail_place.odb
	! scripts/clock_figures.sh $(BUILD)/detail_place.odb tests/cases/clock_slew_limit.sdc
	grep "^CLOCK FIGURES FAIL core_clk insertion .* at SS" build/checks/clock/detail_place-clock_slew_limit/clock_figures.log
	! scripts/clock_figures.sh $(BUILD)/detail_place.odb tests/cases/clock_gate_enable_held.sdc
	grep "^CLOCK FIGURES FAIL core_clk: .* clock pins see no rising edge at SS in shift mode" build/checks/clock/detail_place-clock_gate_enable_held/clock_figures.log

include flow/revb.mk
include flow/views.mk
