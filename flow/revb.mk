# Revision B sources: revision A's committed RTL, model and bench with the
# patches in eco/ applied, in a copy under the build folder

REVB = $(BUILD)/revb
REVB_SRC = $(REVB)/src
REVB_PATCHES = eco/revb_rtl.patch eco/revb_model.patch eco/revb_bench.patch

# Only files that git tracks are copied, so nothing built or left over in
# the checkout reaches revision B.
REVB_BASE := $(shell git ls-files rtl model tb design.json)

# The copy's design.json names its own files, relative to the project's
# root as sign-off reads them. The specification, flow settings and
# constraints stay revision A's.
$(eval $(call stamp,revb-src,$(REVB_SRC),$(REVB_BASE) $(REVB_PATCHES)))
$(REVB_SRC)/design.json: $(STAMPS)/revb-src.sha
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	tar -cf - $(REVB_BASE) | tar -xf - -C $(REVB_SRC)
	for patch in $(REVB_PATCHES); do patch -p1 -s -F 0 --no-backup-if-mismatch -d $(REVB_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|model)(/[^"]*)?"([^:]|$$)#"$(REVB_SRC)/\1\2"\3#' $(REVB_SRC)/design.json

.PHONY: revb-src
revb-src: $(REVB_SRC)/design.json

# Synthesis of the copy, by the same ORFS settings in an ORFS work folder
# of its own. The copy's file list is read when the recipe runs, after
# revb-src has written it.
REVB_ABS = $(abspath $(REVB))
REVB_LOGS = $(REVB_ABS)/logs
REVB_REPORTS = $(REVB_ABS)/reports

# Its stamp holds revision A's RTL and the RTL patch, not the whole copy, so
# a change of the bench or the model leaves revision B's layout as it is.
$(eval $(call stamp,revb-synth,$(DONT_USE_CELLS),flow/config.mk $(RTL_FILES) eco/revb_rtl.patch))
$(REVB)/synth/fulmar_mudl.v: ORFS_WORK = $(REVB_ABS)/orfs
$(REVB)/synth/fulmar_mudl.v: RTL_FILES = $(sort $(wildcard $(abspath $(REVB_SRC))/rtl/*.sv))
$(REVB)/synth/fulmar_mudl.v: $(STAMPS)/revb-synth.sha | $(REVB_SRC)/design.json
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS) $(@D)
	test -n "$(RTL_FILES)"
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(NETLIST) 2>&1 | tail -5
	cp $(ORFS_WORK)/reports/asap7/fulmar_mudl/base/synth_stat.txt $(REVB_REPORTS)/synth_stat.txt
	$(PYTHON_EXE) flow/vt_share.py $(NETLIST) | tee $(REVB_REPORTS)/synth_vt.txt
	cp $(NETLIST) $@

.PHONY: revb-synth
revb-synth: $(REVB)/synth/fulmar_mudl.v

# Layout stages
# The stage scripts read and write build/, flow/ and constraints/ from the
# folder that they run in. Revision B runs them in a work folder of its own
# whose build/ is the revision B folder, so they serve both revisions as
# they stand.
REVB_WORK = $(REVB_ABS)/work
$(REVB_WORK)/build:
	mkdir -p $(@D)
	ln -sfn $(PROJECT_ROOT)/flow $(@D)/flow
	ln -sfn $(PROJECT_ROOT)/constraints $(@D)/constraints
	ln -sfn $(REVB_ABS) $@

define revb_stage
$(eval $(call stamp,revb-$(1),$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/$(1).tcl flow/load.tcl $(SDC) $(STAMPS)/revb-$(2).sha))
$(REVB)/$(1).odb: $(STAMPS)/revb-$(1).sha | $(REVB)/$(2).odb $(REVB_WORK)/build
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS)
	cd $(REVB_WORK) && $(OPENROAD) -log $(REVB_LOGS)/$(1).log flow/$(1).tcl > $(REVB_LOGS)/$(1).out 2>&1
	! grep -E "$(NO_MATCH)" $(REVB_LOGS)/$(1).log
endef

# First database: revision A's grid-stage database gives the outline, rows,
# tracks, pins, macros, taps and supply grid, and revision B's netlist is
# placed into it. It takes the place of revision A's floorplan, macro and
# grid stages, and is compared with revision A's database once written.
REVB_BASE_DB = $(abspath $(BUILD))/pdn.odb
$(eval $(call stamp,revb-pdn,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/revb_floorplan.tcl flow/load.tcl $(SDC) $(STAMPS)/revb-synth.sha $(STAMPS)/pdn.sha))
$(REVB)/pdn.odb: $(STAMPS)/revb-pdn.sha | $(REVB)/synth/fulmar_mudl.v $(BUILD)/pdn.odb $(REVB_WORK)/build
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS)
	cd $(REVB_WORK) && REVB_BASE_DB=$(REVB_BASE_DB) $(OPENROAD) -log $(REVB_LOGS)/pdn.log flow/revb_floorplan.tcl > $(REVB_LOGS)/pdn.out 2>&1
	! grep -E "$(NO_MATCH)" $(REVB_LOGS)/pdn.log
	CHECK_DB=$@ FROZEN_DB=$(REVB_BASE_DB) $(OPENROAD) flow/check_frozen.tcl | tee $(REVB_REPORTS)/check_frozen_pdn.txt

# Revision A's scripts from scan insertion on
$(eval $(call revb_stage,scan,pdn))
$(eval $(call revb_stage,global_place,scan))
$(eval $(call revb_stage,detail_place,global_place))
$(eval $(call revb_stage,cts,detail_place))
$(eval $(call revb_stage,global_route,cts))
$(eval $(call revb_stage,detail_route,global_route))

# Sign-off's extraction of the routed database, the timing ECO and the final
# database, as for revision A
REVB_FINAL = $(REVB)/final
REVB_ROUTED_SPEF = $(REVB)/signoff/routed/parasitics
$(eval $(call stamp,revb-routed_spef,,signoff/fulmar_mudl_revb_routed.toml $(STAMPS)/revb-detail_route.sha))
$(REVB_ROUTED_SPEF)/SS.spef: $(STAMPS)/revb-routed_spef.sha | $(REVB)/detail_route.odb
	@mkdir -p $(REVB_LOGS)
	signoff run signoff/fulmar_mudl_revb_routed.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(REVB)/signoff/routed > $(REVB_LOGS)/routed_spef.log 2>&1
	test -s $(REVB_ROUTED_SPEF)/TT.spef && test -s $(REVB_ROUTED_SPEF)/FF.spef && test -s $@

$(eval $(call stamp,revb-eco,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/eco.tcl flow/eco_route.tcl flow/load.tcl $(SDC) $(STAMPS)/revb-routed_spef.sha))
$(REVB)/eco.odb: $(STAMPS)/revb-eco.sha | $(REVB_ROUTED_SPEF)/SS.spef $(REVB_WORK)/build
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS)
	rm -f $(REVB_LOGS)/eco_route*.log
	cd $(REVB_WORK) && $(OPENROAD) -log $(REVB_LOGS)/eco.log flow/eco.tcl > $(REVB_LOGS)/eco.out 2>&1
	! grep -E "$(NO_MATCH)" $(REVB_LOGS)/eco.log
	$(call eco_route,$(REVB_WORK),$(REVB),$(REVB_LOGS))
	test -f $@

REVB_ECO_SPEF = $(REVB)/signoff/eco/parasitics
$(eval $(call stamp,revb-eco_spef,,signoff/fulmar_mudl_revb_eco.toml $(STAMPS)/revb-eco.sha))
$(REVB_ECO_SPEF)/SS.spef: $(STAMPS)/revb-eco_spef.sha | $(REVB)/eco.odb
	@mkdir -p $(REVB_LOGS)
	signoff run signoff/fulmar_mudl_revb_eco.toml -D build=$(BUILD) --only parasitics -j $(THREADS) --out $(REVB)/signoff/eco > $(REVB_LOGS)/eco_spef.log 2>&1
	test -s $(REVB_ECO_SPEF)/TT.spef && test -s $(REVB_ECO_SPEF)/FF.spef && test -s $@
$(eval $(call stamp,revb-hold_trim,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/hold_trim.tcl flow/load.tcl $(SDC) $(STAMPS)/revb-eco_spef.sha))
$(REVB)/eco_trim.odb: $(STAMPS)/revb-hold_trim.sha | $(REVB_ECO_SPEF)/SS.spef $(REVB_WORK)/build
	@mkdir -p $(REVB_LOGS)
	cd $(REVB_WORK) && $(OPENROAD) -log $(REVB_LOGS)/hold_trim.log flow/hold_trim.tcl > $(REVB_LOGS)/hold_trim.out 2>&1
	! grep -E "$(NO_MATCH)" $(REVB_LOGS)/hold_trim.log

$(eval $(call stamp,revb-eco_fix,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/eco_fix.tcl flow/load.tcl $(SDC) $(STAMPS)/revb-hold_trim.sha))
$(REVB)/eco_fix.odb: $(STAMPS)/revb-eco_fix.sha | $(REVB)/eco_trim.odb $(REVB_WORK)/build
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS)
	$(call eco_fix,$(REVB_WORK),$(REVB),$(REVB_LOGS))

$(eval $(call stamp,revb-final,$(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN),flow/final.tcl flow/load.tcl $(SDC) $(STAMPS)/revb-eco_fix.sha))
$(REVB_FINAL)/fulmar_mudl.odb: $(STAMPS)/revb-final.sha | $(REVB)/eco_fix.odb $(REVB_WORK)/build
	@mkdir -p $(REVB_LOGS) $(REVB_REPORTS) $(@D)
	cd $(REVB_WORK) && $(OPENROAD) -log $(REVB_LOGS)/final.log flow/final.tcl > $(REVB_LOGS)/final.out 2>&1
	! grep -E "$(NO_MATCH)" $(REVB_LOGS)/final.log

$(eval $(call stamp,revb-gds,,flow/gds.py $(STAMPS)/revb-final.sha))
$(REVB_FINAL)/fulmar_mudl.gds: $(STAMPS)/revb-gds.sha | $(REVB_FINAL)/fulmar_mudl.odb
	klayout -b -r flow/gds.py -rd def_file=$(REVB_FINAL)/fulmar_mudl.def -rd gds_file=$@ > $(REVB_LOGS)/gds.log 2>&1

.PHONY: revb-floorplan revb-scan revb-place revb-cts revb-route revb-detail-route revb-final
revb-floorplan: $(REVB)/pdn.odb
revb-scan: $(REVB)/scan.odb
revb-place: $(REVB)/detail_place.odb
revb-cts: $(REVB)/cts.odb
revb-route: $(REVB)/global_route.odb
revb-detail-route: $(REVB)/detail_route.odb
revb-final: $(REVB_FINAL)/fulmar_mudl.gds

# Own checks on the placed database
# The floorplan check holds revision B to the utilization limit of 56% on
# the specification's basis, and to revision A's keep-outs, pin sides,
# chains and density. The frozen check compares outline, rows, pins,
# macros, taps and supply grid with revision A's grid-stage database.
.PHONY: revb-check revb-check-floorplan revb-check-frozen revb-check-fails
revb-check: revb-check-floorplan revb-check-frozen
revb-check-floorplan: $(REVB)/detail_place.odb
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl | tee $(REVB_REPORTS)/check_floorplan.txt
revb-check-frozen: $(REVB)/detail_place.odb | $(BUILD)/pdn.odb
	CHECK_DB=$< FROZEN_DB=$(BUILD)/pdn.odb $(OPENROAD) flow/check_frozen.tcl | tee $(REVB_REPORTS)/check_frozen.txt

# Each check must reject its bad input: cells beyond the limit, a macro
# moved by one site, a pin moved by one track and a strap taken out
REVB_CASES = $(PROJECT_ROOT)/tests/cases
revb-check-fails: $(REVB)/pdn.odb $(REVB)/detail_place.odb | $(BUILD)/pdn.odb
	cd $(REVB_WORK) && $(OPENROAD) -log $(REVB_LOGS)/revb_overfull.log $(REVB_CASES)/revb_overfull.tcl > /dev/null
	! CHECK_DB=$(REVB)/revb_overfull.odb $(OPENROAD) flow/check_floorplan.tcl > $(REVB_LOGS)/revb_overfull.txt
	grep "^FAIL utilization" $(REVB_LOGS)/revb_overfull.txt
	for case in revb_moved_macro revb_moved_pin revb_cut_strap; do \
	  (cd $(REVB_WORK) && $(OPENROAD) -log $(REVB_LOGS)/$$case.log $(REVB_CASES)/$$case.tcl > /dev/null) || exit 1; \
	  ! CHECK_DB=$(REVB)/$$case.odb FROZEN_DB=$(BUILD)/pdn.odb $(OPENROAD) flow/check_frozen.tcl > $(REVB_LOGS)/$$case.txt || exit 1; \
	done
	grep "^FAIL macro .* is " $(REVB_LOGS)/revb_moved_macro.txt
	grep "^FAIL pin .* is " $(REVB_LOGS)/revb_moved_pin.txt
	grep "^FAIL supply .* is missing" $(REVB_LOGS)/revb_cut_strap.txt
	@echo "the checks rejected every bad input"

# Sign-off
# The command with revision B's configuration, whose [frozen] table holds
# outline and pins to revision A's final database, then the project's own
# checks on revision B's final layout. Every check runs even when an
# earlier one fails.
REVB_SIGNOFF_OUT = $(BUILD)/signoff/revb
REVB_SIGNOFF_DB = $(REVB_FINAL)/fulmar_mudl.odb
REVB_CHECKS = revb-final-check revb-final-frozen revb-vt-share revb-scan-shift revb-clock-figures revb-scan-enable-timing

.PHONY: revb-signoff $(REVB_CHECKS)
revb-signoff: $(REVB_FINAL)/fulmar_mudl.gds | $(FINAL)/fulmar_mudl.odb
	@failed=""; \
	signoff run signoff/fulmar_mudl_revb.toml -D build=$(BUILD) -j $(THREADS) --out $(REVB_SIGNOFF_OUT) || failed="signoff"; \
	for check in $(REVB_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make revb-signoff: failed:$$failed"; exit 1; fi; \
	echo "make revb-signoff: every check passed"

revb-final-check: $(REVB_SIGNOFF_DB)
	CHECK_DB=$(REVB_SIGNOFF_DB) CHECK_DEF=$(REVB_FINAL)/fulmar_mudl.def $(OPENROAD) flow/check_floorplan.tcl | tee $(REVB_REPORTS)/check_final.txt
revb-final-frozen: $(REVB_SIGNOFF_DB) | $(FINAL)/fulmar_mudl.odb
	CHECK_DB=$(REVB_SIGNOFF_DB) FROZEN_DB=$(FINAL)/fulmar_mudl.odb $(OPENROAD) flow/check_frozen.tcl | tee $(REVB_REPORTS)/check_frozen_final.txt
revb-vt-share: $(REVB_SIGNOFF_DB)
	$(PYTHON_EXE) flow/vt_share.py $(REVB_FINAL)/fulmar_mudl.v | tee $(REVB_REPORTS)/final_vt.txt
revb-scan-shift: $(REVB_SIGNOFF_DB)
	SCAN_DB=$(REVB_SIGNOFF_DB) scripts/scan_shift.sh
revb-clock-figures: $(REVB_SIGNOFF_DB)
	CLOCK_SPEF_DIR=$(REVB_SIGNOFF_OUT)/parasitics scripts/clock_figures.sh $(REVB_SIGNOFF_DB)
revb-scan-enable-timing: $(REVB_SIGNOFF_DB)
	SCAN_EN_SPEF_DIR=$(REVB_SIGNOFF_OUT)/parasitics scripts/scan_enable_timing.sh $(REVB_SIGNOFF_DB)

# Hand-off views of revision B (flow/views.mk)
.PHONY: revb-views
revb-views: $(REVB_FINAL)/fulmar_mudl.gds
	$(MAKE) --no-print-directory views VIEWS_ONE=1 VIEWS_DB=$(REVB_FINAL)/fulmar_mudl.odb \
	  VIEWS_DEF=$(REVB_FINAL)/fulmar_mudl.def VIEWS_NETLIST=$(REVB_FINAL)/fulmar_mudl.v \
	  VIEWS_GDS=$(REVB_FINAL)/fulmar_mudl.gds VIEWS_SIGNOFF=$(REVB_SIGNOFF_OUT) VIEWS=$(REVB)/views
