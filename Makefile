PROJECT_DIR := $(CURDIR)
BUILD_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWS_DIR := $(BUILD_DIR)/views
ORFS_DIR := $(BUILD_DIR)/orfs
HASH_DIR := $(BUILD_DIR)/hash
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME BUILD_DIR VIEWS_DIR THREADS DONT_USE_CELLS

.PHONY: all views synth floorplan place groute image image-final image-release image-spares check ci-flow cts route eco final \
	handoff handoff-views handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 scan-shift four-state check-final check-clocks signoff clean FORCE
.DELETE_ON_ERROR:
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the file's content changes, so a stage
# reruns on a changed input and never on a touched one.
stamp = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

$(HASH_DIR)/rtl_files.list: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_FILES) | cmp -s - $@ || echo $(RTL_FILES) > $@

# MACRO VIEWS
# Liberty of each register file without the kit's internal power, so that the
# macros count with the power that the specification gives them.
VIEWS := $(VIEWS_DIR)/fakeregfile_128x64.lib $(VIEWS_DIR)/fakeregfile_32x46.lib
views: $(VIEWS)

$(VIEWS_DIR)/%.lib: $(call stamp,flow/macro_views.py)
	@mkdir -p $(@D)
	python3 flow/macro_views.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(HASH_DIR)/rtl_files.list $(call stamp,$(RTL_FILES) flow/config.mk flow/synth_arrays.tcl constraints/laholm_tess_func.sdc) $(VIEWS)
	rm -rf $(ORFS_DIR)
	mkdir -p $(BUILD_DIR)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_DIR)) \
		PROJECT_DIR=$(PROJECT_DIR) RTL_FILES="$(abspath $(RTL_FILES))" VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
		NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		$(abspath $(ORFS_DIR))/results/asap7/laholm_tess/base/1_2_yosys.v
	cp $(ORFS_DIR)/reports/asap7/laholm_tess/base/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_DIR)/results/asap7/laholm_tess/base/1_2_yosys.v $@

# FLOORPLAN
floorplan: $(BUILD_DIR)/pdn.odb

$(BUILD_DIR)/floorplan.odb: $(call stamp,$(BUILD_DIR)/synth.v flow/floorplan.tcl flow/scan.tcl flow/libraries.tcl) $(VIEWS)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log

$(BUILD_DIR)/macros.odb: $(call stamp,$(BUILD_DIR)/floorplan.odb flow/macros.tcl flow/checks.tcl)
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(BUILD_DIR)/logs/macros.log

$(BUILD_DIR)/pins.odb: $(call stamp,$(BUILD_DIR)/macros.odb flow/pins.tcl flow/pin_order.tcl)
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(BUILD_DIR)/logs/pins.log

$(BUILD_DIR)/taps.odb: $(call stamp,$(BUILD_DIR)/pins.odb flow/tapcells.tcl)
	$(OPENROAD) flow/tapcells.tcl 2>&1 | tee $(BUILD_DIR)/logs/tapcells.log

$(BUILD_DIR)/pdn.odb: $(call stamp,$(BUILD_DIR)/taps.odb flow/pdn.tcl flow/checks.tcl)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log

# PLACEMENT
place: $(BUILD_DIR)/place.odb

$(BUILD_DIR)/place.odb: $(call stamp,$(BUILD_DIR)/pdn.odb flow/place.tcl flow/regions.tcl flow/checks.tcl flow/scan.tcl constraints/laholm_tess_func.sdc)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place.log

groute: $(BUILD_DIR)/groute.odb

$(BUILD_DIR)/groute.odb: $(call stamp,$(BUILD_DIR)/place.odb flow/groute.tcl flow/checks.tcl constraints/laholm_tess_func.sdc)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD_DIR)/logs/groute.log

image: $(BUILD_DIR)/place.png
image-final: $(BUILD_DIR)/final.png
image-release: $(BUILD_DIR)/release.png
image-spares: $(BUILD_DIR)/spares.png

# The README's picture: macros, placed cells and the M8/M9 mesh, without
# signal wiring.
$(BUILD_DIR)/release.png: $(call stamp,$(BUILD_DIR)/final.odb flow/image_release.tcl)
	mkdir -p -m 700 $(BUILD_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
		openroad -no_init -no_splash -gui -exit flow/image_release.tcl 2>&1 | tee $(BUILD_DIR)/logs/image_release.log

# The same picture with the spare clusters marked.
$(BUILD_DIR)/spares.png: $(call stamp,$(BUILD_DIR)/final.odb flow/image_spares.tcl)
	mkdir -p -m 700 $(BUILD_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
		openroad -no_init -no_splash -gui -exit flow/image_spares.tcl 2>&1 | tee $(BUILD_DIR)/logs/image_spares.log

$(BUILD_DIR)/place.png $(BUILD_DIR)/final.png: $(BUILD_DIR)/%.png: $(call stamp,$(BUILD_DIR)/%.odb flow/image.tcl)
	mkdir -p -m 700 $(BUILD_DIR)/runtime
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/runtime \
		openroad -no_init -no_splash -gui -exit flow/image.tcl 2>&1 | tee $(BUILD_DIR)/logs/image_$*.log

# CLOCK TREE, ROUTING, ECO AND FINAL VIEWS
STAGE_DEPS := flow/corners.tcl flow/checks.tcl constraints/laholm_tess_func.sdc
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.odb: $(call stamp,$(BUILD_DIR)/place.odb flow/cts.tcl flow/clock_report.tcl $(STAGE_DEPS)) $(VIEWS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts.log

$(BUILD_DIR)/route.odb: $(call stamp,$(BUILD_DIR)/cts.odb flow/route.tcl $(STAGE_DEPS))
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/route.log

# Three ECO rounds, each on the extraction of the database before it. The
# first round's routed changes read 45 to 51 ps worse once extracted than
# on its estimate, so the later rounds, with far fewer changes, repair setup
# with a 50 ps margin. The second round left 5 endpoints at -7.4 ps.
$(BUILD_DIR)/route.spef $(BUILD_DIR)/eco_1.spef $(BUILD_DIR)/eco_2.spef: $(BUILD_DIR)/%.spef: $(call stamp,$(BUILD_DIR)/%.odb flow/extract.tcl)
	EXTRACT_STAGE=$* $(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_$*.log

# Each round's detailed route runs in a session of its own, and again in a
# new one, up to four times, when it stopped on a pin without access
# (status 3 from flow/eco_route.tcl, which lists the pin's net).
ECO_DEPS := flow/eco.tcl flow/eco_route.tcl flow/eco_nets.tcl flow/port_clocks.tcl flow/clock_report.tcl $(STAGE_DEPS)
eco_route = : > $(BUILD_DIR)/logs/$(1)_route.log; rm -f $(BUILD_DIR)/$(1)_no_access.txt; \
	for attempt in 1 2 3 4; do \
		ECO_STAGE=$(1) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee -a $(BUILD_DIR)/logs/$(1)_route.log; \
		status=$$?; [ $$status -eq 3 ] || exit $$status; \
	done; exit 1

$(BUILD_DIR)/eco_1.odb: $(call stamp,$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(ECO_DEPS))
	ECO_SOURCE=route ECO_STAGE=eco_1 ECO_SETUP_MARGIN=15 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_1.log
	$(call eco_route,eco_1)

$(BUILD_DIR)/eco_2.odb: $(call stamp,$(BUILD_DIR)/eco_1.odb $(BUILD_DIR)/eco_1.spef $(ECO_DEPS))
	ECO_SOURCE=eco_1 ECO_STAGE=eco_2 ECO_SETUP_MARGIN=50 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_2.log
	$(call eco_route,eco_2)

ifndef ECO_START
$(BUILD_DIR)/eco.odb: $(call stamp,$(BUILD_DIR)/eco_2.odb $(BUILD_DIR)/eco_2.spef $(ECO_DEPS))
	ECO_SOURCE=eco_2 ECO_STAGE=eco ECO_SETUP_MARGIN=50 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco.log
	$(call eco_route,eco)
else ifdef ECO_SPARES
# ECO 2 in its own folder (see the end of this file): the spare clusters on
# the 1.1 final database, then a detailed route of the tie nets from the 1.1
# wiring as it is, without the all-nets fallback (flow/eco2_route.tcl says
# why no 1.1 net is held).
$(BUILD_DIR)/eco_global.odb: $(call stamp,$(ECO_START).odb $(ECO_START)_ss.spef $(ECO_START)_ff.spef flow/eco2.tcl flow/eco2_nets.tcl flow/eco_nets.tcl $(STAGE_DEPS)) $(VIEWS)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(OPENROAD) flow/eco2.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco2.log

$(BUILD_DIR)/eco.odb: $(call stamp,$(BUILD_DIR)/eco_global.odb flow/eco2_route.tcl flow/eco2_nets.tcl flow/eco_nets.tcl $(STAGE_DEPS)) $(VIEWS)
	$(OPENROAD) flow/eco2_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco2_route.log

# The held route of the tie nets, kept as a record (see flow/eco2_held_route.tcl).
$(BUILD_DIR)/held_route.odb: $(call stamp,$(BUILD_DIR)/eco_global.odb flow/eco2_held_route.tcl flow/eco2_nets.tcl flow/eco_nets.tcl $(STAGE_DEPS)) $(VIEWS)
	$(OPENROAD) flow/eco2_held_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco2_held_route.log
else ifdef ECO_METAL
# ECO 3 in its own folder (see the end of this file): the fix joins spares of
# the 1.2 database in metal only, and is timed in each mode at each corner
# on its estimate before the changed nets are routed as in ECO 2.
ECO3_TIMING := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(BUILD_DIR)/reports/eco3_timing_$(mode)_$(corner).txt))
ECO3_DEPS := $(ECO_START).odb $(ECO_START)_ss.spef $(ECO_START)_ff.spef flow/eco3.tcl flow/eco2_nets.tcl flow/eco_nets.tcl \
	flow/port_clocks.tcl flow/clock_report.tcl $(STAGE_DEPS)
$(BUILD_DIR)/reports/eco3_choice.txt: $(call stamp,$(ECO3_DEPS)) $(VIEWS)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	ECO3_SESSION=choice $(OPENROAD) flow/eco3.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco3_choice.log

$(BUILD_DIR)/eco_global.odb: $(call stamp,$(ECO3_DEPS) $(BUILD_DIR)/reports/eco3_choice.txt) $(VIEWS)
	ECO3_SESSION=edit $(OPENROAD) flow/eco3.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco3.log

$(ECO3_TIMING): $(BUILD_DIR)/reports/eco3_timing_%.txt: $(call stamp,$(BUILD_DIR)/eco_global.odb flow/eco3_timing.tcl constraints/laholm_tess_shift.sdc)
	ECO3_MODE=$(word 1,$(subst _, ,$*)) ECO3_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/eco3_timing.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco3_timing_$*.log

$(BUILD_DIR)/eco.odb: $(call stamp,$(BUILD_DIR)/eco_global.odb flow/eco3_route.tcl flow/eco2_nets.tcl flow/eco_nets.tcl $(STAGE_DEPS)) $(VIEWS) $(ECO3_TIMING)
	$(OPENROAD) flow/eco3_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco3_route.log
else
# ECO 1 in its own folder (see the end of this file): the flag's gate edits
# and the hold repair on the 1.0 final database, in one session with the
# incremental global route, then the 1.0 detailed route and final stage.
$(BUILD_DIR)/eco_global.odb: $(call stamp,$(ECO_START).odb $(ECO_START)_ss.spef $(ECO_START)_ff.spef flow/eco1.tcl $(ECO_DEPS)) $(VIEWS)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(OPENROAD) flow/eco1.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco1.log

$(BUILD_DIR)/eco.odb: $(call stamp,$(BUILD_DIR)/eco_global.odb flow/eco_route.tcl flow/eco_nets.tcl $(STAGE_DEPS)) $(VIEWS)
	$(call eco_route,eco)
endif

$(BUILD_DIR)/final.odb: $(call stamp,$(BUILD_DIR)/eco.odb flow/final.tcl $(STAGE_DEPS))
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/final.log

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/klayout.lyt:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
		--reference-dir $(abspath $(BUILD_DIR)) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

$(BUILD_DIR)/final.gds: $(call stamp,$(BUILD_DIR)/final.def flow/gds_check.py) $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=laholm_tess -rd in_def=$(BUILD_DIR)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/gds.log
	klayout -b -r flow/gds_check.py -rd gds=$@ -rd top=laholm_tess -rd allow=fakeregfile

# HAND-OFF VIEWS
# Each timing model is written in a session with only its own corner loaded,
# and each is then read back alone and compared arc by arc with the block.
# Each mode's SDC is written out resolved, so that it sources nothing.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODELS := func_ss func_tt func_ff shift_ss shift_ff
HANDOFF_VIEWS := $(HANDOFF_DIR)/laholm_tess.gds $(HANDOFF_DIR)/laholm_tess.lef $(HANDOFF_DIR)/laholm_tess.v \
	$(HANDOFF_DIR)/laholm_tess_physical.v $(HANDOFF_DIR)/laholm_tess_ss.spef $(HANDOFF_DIR)/laholm_tess_ff.spef \
	$(HANDOFF_DIR)/laholm_tess_func.sdc $(HANDOFF_DIR)/laholm_tess_shift.sdc $(HANDOFF_DIR)/laholm_tess_pins.tsv \
	$(HANDOFF_MODELS:%=$(HANDOFF_DIR)/laholm_tess_%.lib)
HANDOFF_REPORTS := $(HANDOFF_MODELS:%=$(BUILD_DIR)/reports/views_compare_%.txt) \
	$(BUILD_DIR)/reports/pin_check.txt $(BUILD_DIR)/reports/pin_check_swapped.txt
VIEW_DEPS := $(call stamp,$(BUILD_DIR)/final.odb flow/views.tcl flow/checks.tcl)
SPEF_DEPS := $(call stamp,$(BUILD_DIR)/final_ss.spef $(BUILD_DIR)/final_ff.spef)
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

# The documented target gives the newest release, and each release keeps
# its own target.
handoff: handoff-1.3
handoff-1.0: handoff-views

$(BUILD_DIR)/final_ss.spef $(BUILD_DIR)/final_ff.spef: $(BUILD_DIR)/final.odb

$(HANDOFF_DIR)/laholm_tess_%.lib: $(VIEW_DEPS) $(SPEF_DEPS) $(call stamp,constraints/laholm_tess_func.sdc constraints/laholm_tess_shift.sdc)
	VIEW_SESSION=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log

$(BUILD_DIR)/reports/views_compare_%.txt: $(HANDOFF_DIR)/laholm_tess_%.lib $(HANDOFF_DIR)/laholm_tess.lef
	VIEW_SESSION=model_check VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_check_$*.log

$(HANDOFF_DIR)/laholm_tess_%.sdc: $(VIEW_DEPS) $(SPEF_DEPS) $(call stamp,constraints/laholm_tess_func.sdc constraints/laholm_tess_shift.sdc flow/corners.tcl)
	VIEW_SESSION=constraints VIEW_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*_sdc.log

$(HANDOFF_DIR)/laholm_tess.lef $(HANDOFF_DIR)/laholm_tess.v $(HANDOFF_DIR)/laholm_tess_physical.v &: $(VIEW_DEPS)
	VIEW_SESSION=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_abstract.log

$(HANDOFF_DIR)/laholm_tess_%.spef: $(BUILD_DIR)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/laholm_tess.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

# PIN ORDER
# The table of the final database's pins is checked against the intended
# order and against the abstract. The check must also fail on a copy of the
# table in which two south pins on one layer trade places.
$(HANDOFF_DIR)/laholm_tess_pins.tsv: $(call stamp,$(BUILD_DIR)/final.odb scripts/pin_table.tcl)
	$(OPENROAD) scripts/pin_table.tcl 2>&1 | tee $(BUILD_DIR)/logs/pin_table.log

PIN_CHECK = python3 scripts/check_pins.py --order flow/pin_order.tcl --lef $(HANDOFF_DIR)/laholm_tess.lef --table
$(BUILD_DIR)/reports/pin_check.txt: $(HANDOFF_DIR)/laholm_tess_pins.tsv $(HANDOFF_DIR)/laholm_tess.lef flow/pin_order.tcl scripts/check_pins.py
	$(PIN_CHECK) $< 2>&1 | tee $(BUILD_DIR)/logs/pin_check.log
	cp $(BUILD_DIR)/logs/pin_check.log $@

$(BUILD_DIR)/reports/pin_check_swapped.txt: $(BUILD_DIR)/reports/pin_check.txt
	mkdir -p $(BUILD_DIR)/views_work
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == "south" && $$2 == 2) first = $$3; if ($$1 == "south" && $$2 == 4) second = $$3; next } \
		$$1 == "south" && $$2 == 2 { $$3 = second } $$1 == "south" && $$2 == 4 { $$3 = first } { print }' \
		$(HANDOFF_DIR)/laholm_tess_pins.tsv $(HANDOFF_DIR)/laholm_tess_pins.tsv > $(BUILD_DIR)/views_work/pins_swapped.tsv
	if $(PIN_CHECK) $(BUILD_DIR)/views_work/pins_swapped.tsv > $(BUILD_DIR)/logs/pin_check_swapped.log 2>&1; then \
		cat $(BUILD_DIR)/logs/pin_check_swapped.log; echo "pin check: passed a table with a swapped pair"; exit 1; fi
	cat $(BUILD_DIR)/logs/pin_check_swapped.log
	grep -q '^FAIL table against the pin order' $(BUILD_DIR)/logs/pin_check_swapped.log
	grep -q '^FAIL table against the abstract' $(BUILD_DIR)/logs/pin_check_swapped.log
	cp $(BUILD_DIR)/logs/pin_check_swapped.log $@

# OWN CHECKS
# A shift through every scan chain of the placed netlist, and a four-state
# Icarus run of the RTL in which no control output is unknown after reset.
SCAN_DB ?= $(BUILD_DIR)/place.odb
scan-shift: $(SCAN_DB)
	mkdir -p build/dft
	python3 scripts/scan_shift.py --odb $(SCAN_DB) --work build/dft/scan_shift 2>&1 | tee build/dft/scan_shift.log

four-state:
	mkdir -p build/dft
	scripts/four_state.sh rtl 2>&1 | tee build/dft/four_state.log

# CHECKS
check: $(BUILD_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

ci-flow: place check

# The floorplan and scan checks again on the routed database, and the clock
# and Vt checks on its extracted parasitics.
check-final: $(BUILD_DIR)/final.odb
	CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_final.log

check-clocks: $(BUILD_DIR)/final.odb scripts/check_clocks.tcl flow/clock_report.tcl
	$(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_clocks.log

# DEF DIGESTS
# The placed, clock-tree and final DEF of 1.0, so that a rebuild can be
# compared with the release byte for byte.
.PHONY: def-digests
def-digests: $(BUILD_DIR)/final.odb
	mkdir -p $(BUILD_DIR)/views_work
	for stage in place cts; do DEF_STAGE=$$stage $(OPENROAD) scripts/stage_def.tcl > $(BUILD_DIR)/logs/def_$$stage.log 2>&1 || exit 1; done
	cd $(BUILD_DIR) && sha256sum views_work/place.def views_work/cts.def final.def | tee reports/def_sha256.txt

# SIGN-OFF
# Every own check and the whole sign-off run of each release, each run even
# when another failed, so that one pass gives every result. The ECO stages
# run one after the other at THREADS, and each release's hand-off views,
# checks and sign-off run in the background beside the next stage, at
# CHECK_THREADS and SIGNOFF_JOBS, once the release before has finished. Each release writes its failures to a file
# of its own, and the target fails if any check did.
SIGNOFF_JOBS ?= 6
CHECK_THREADS ?= 4
SIGNOFF_DIR := build/signoff-make
SIGNOFF_CHECKS := handoff-1.0 check check-final check-clocks four-state "scan-shift SCAN_DB=$(BUILD_DIR)/final.odb" def-digests
ECO1_CHECKS := handoff-1.1 eco1-report eco1-check-final eco1-check-clocks eco1-four-state eco1-scan-shift
ECO2_CHECKS := handoff-1.2 eco2-check-final eco2-check-spare-bad eco2-check-clocks eco2-four-state eco2-scan-shift eco2-spare-map release-digests
ECO3_CHECKS := handoff-1.3 eco3-report eco3-check-final eco3-check-spare-bad eco3-check-clocks eco3-four-state eco3-scan-shift eco3-spare-map

# One release: its sign-off run, whose log must end in SIGNOFF PASS, beside
# its views and own checks. Arguments: name, configuration, log folder,
# checks.
release_signoff = failures=$(SIGNOFF_DIR)/$(1).failed; : > $$failures; \
	mkdir -p $(3); \
	( signoff run $(2) -j $(SIGNOFF_JOBS) > $(3)/signoff.log 2>&1 || echo signoff-$(1) > $(SIGNOFF_DIR)/$(1)-run.failed ) & \
	run=$$!; \
	for target in $(4); do \
		$(MAKE) --no-print-directory THREADS=$(CHECK_THREADS) $$target || echo $$target >> $$failures; \
	done; \
	wait $$run; \
	grep -q '^SIGNOFF PASS' $(3)/signoff.log || echo signoff-$(1)-verdict >> $$failures; \
	tail -3 $(3)/signoff.log

# The hand-made mutants need only the 1.3 sources, so they run beside the
# 1.0 flow.
signoff:
	@rm -rf $(SIGNOFF_DIR); mkdir -p $(SIGNOFF_DIR); \
	( $(MAKE) --no-print-directory eco3-mutants || echo eco3-mutants > $(SIGNOFF_DIR)/mutants.failed ) > $(SIGNOFF_DIR)/mutants.log 2>&1 & \
	mutants=$$!; \
	$(MAKE) --no-print-directory final || echo final >> $(SIGNOFF_DIR)/stages.failed; \
	( $(call release_signoff,1.0,signoff/laholm_tess.toml,$(BUILD_DIR)/logs,$(SIGNOFF_CHECKS)) ) > $(SIGNOFF_DIR)/1.0.log 2>&1 & \
	background=$$!; \
	$(MAKE) --no-print-directory eco-synth eco1 || echo eco1 >> $(SIGNOFF_DIR)/stages.failed; \
	wait $$background; cat $(SIGNOFF_DIR)/1.0.log; \
	( $(call release_signoff,1.1,signoff/laholm_tess_eco1.toml,$(ECO_FLOW)/logs,$(ECO1_CHECKS)) ) > $(SIGNOFF_DIR)/1.1.log 2>&1 & \
	background=$$!; \
	$(MAKE) --no-print-directory eco2 || echo eco2 >> $(SIGNOFF_DIR)/stages.failed; \
	wait $$background; cat $(SIGNOFF_DIR)/1.1.log; \
	( $(call release_signoff,1.2,signoff/laholm_tess_eco2.toml,$(ECO2_FLOW)/logs,$(ECO2_CHECKS)) ) > $(SIGNOFF_DIR)/1.2.log 2>&1 & \
	background=$$!; \
	$(MAKE) --no-print-directory eco3-synth eco3 || echo eco3 >> $(SIGNOFF_DIR)/stages.failed; \
	wait $$background; cat $(SIGNOFF_DIR)/1.2.log; \
	$(call release_signoff,1.3,signoff/laholm_tess_eco3.toml,$(ECO3_FLOW)/logs,$(ECO3_CHECKS)); \
	wait $$mutants; tail -8 $(SIGNOFF_DIR)/mutants.log; \
	failed=$$(cat $(SIGNOFF_DIR)/*.failed 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# ECO 1, RELEASE 1.1
# The 1.0 sources and flow stay as they are, and the rules above rebuild the
# 1.0 final database. The patches in eco/ are applied to copies under
# build/eco/src. The ECO's database is made in build/eco/flow by this file
# again, with BUILD_DIR set to that folder and ECO_START naming the 1.0
# final database and its extraction.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_TESTS := registers:release_flag
ECO_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_FLOW)/views ECO_START=$(BUILD_DIR)/final

.PHONY: eco-sources eco-synth eco1 eco1-handoff eco1-report eco1-check-final eco1-check-clocks eco1-four-state eco1-scan-shift
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(HASH_DIR)/rtl_files.list $(call stamp,$(RTL_FILES) tb/laholm_tess_tb.sv design.json $(ECO_PATCHES) eco/patched_design.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; done
	python3 eco/patched_design.py design.json $(ECO_SRC) $@ $(ECO_TESTS:%=--append %)

# The patched RTL is synthesized by the 1.0 rule, for the equivalence check
# against the ECO's netlist.
eco-synth: eco-sources
	$(ECO_MAKE) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" $(ECO_FLOW)/synth.v

eco1: final
	$(ECO_MAKE) final

handoff-1.1: eco1
	$(ECO_MAKE) handoff-views image-release

eco1-handoff: handoff-1.1

# The repaired hold endpoints on the ECO's extraction against the estimate.
eco1-report: eco1
	BUILD_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_FLOW)/views $(OPENROAD) flow/eco1_report.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco1_report.log

eco1-check-final: eco1
	CHECK_DB=$(ECO_FLOW)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_FLOW)/logs/check_final.log

eco1-check-clocks: eco1
	CHECK_DB=$(ECO_FLOW)/final.odb CHECK_SPEF=$(ECO_FLOW)/final $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(ECO_FLOW)/logs/check_clocks.log

eco1-four-state: eco-sources
	mkdir -p build/dft
	FOUR_STATE_WORK=build/dft/eco1_four_state scripts/four_state.sh $(ECO_SRC)/rtl 2>&1 | tee build/dft/eco1_four_state.log

eco1-scan-shift: eco1
	mkdir -p build/dft
	python3 scripts/scan_shift.py --odb $(ECO_FLOW)/final.odb --work build/dft/eco1_scan_shift 2>&1 | tee build/dft/eco1_scan_shift.log

# ECO 2, RELEASE 1.2
# Spare clusters on the 1.1 final database, made in build/eco2/flow by this
# file again. Design, bench and synthesized netlist are those of 1.1.
ECO2_FLOW := build/eco2/flow
ECO2_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_FLOW)/views ECO_START=$(ECO_FLOW)/final ECO_SPARES=1

.PHONY: eco2 eco2-held-route eco2-check-final eco2-check-spare-bad eco2-check-clocks eco2-four-state eco2-scan-shift eco2-spare-map release-digests
eco2: eco1
	$(ECO2_MAKE) final

eco2-held-route: eco1
	$(ECO2_MAKE) $(ECO2_FLOW)/held_route.odb

handoff-1.2: eco2
	$(ECO2_MAKE) handoff-views image-spares

eco2-check-final: eco2
	CHECK_DB=$(ECO2_FLOW)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO2_FLOW)/logs/check_final.log

# A copy with one spare flop's scan enable on a functional net must fail the
# floorplan check.
eco2-check-spare-bad: eco2
	mkdir -p $(ECO2_FLOW)/views_work
	BAD_IN=$(ECO2_FLOW)/final.odb BAD_OUT=$(ECO2_FLOW)/views_work/spare_bad.odb $(OPENROAD) scripts/spare_bad_copy.tcl 2>&1 | tee $(ECO2_FLOW)/logs/spare_bad_copy.log
	if CHECK_DB=$(ECO2_FLOW)/views_work/spare_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(ECO2_FLOW)/logs/check_spare_bad.log 2>&1; then \
		cat $(ECO2_FLOW)/logs/check_spare_bad.log; echo "check_floorplan: passed a spare flop with its SE on a functional net"; exit 1; fi
	cat $(ECO2_FLOW)/logs/check_spare_bad.log
	grep -q '^FAIL [0-9]* spare cells tied low within their clusters' $(ECO2_FLOW)/logs/check_spare_bad.log
	grep -q '^     spare_[0-9]*_[0-9]*_SDFH_[0-9]*/SE is on .*, not on a TIELO of spare_' $(ECO2_FLOW)/logs/check_spare_bad.log
	cp $(ECO2_FLOW)/logs/check_spare_bad.log $(ECO2_FLOW)/reports/check_spare_bad.txt

eco2-check-clocks: eco2
	CHECK_DB=$(ECO2_FLOW)/final.odb CHECK_SPEF=$(ECO2_FLOW)/final $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(ECO2_FLOW)/logs/check_clocks.log

eco2-four-state: eco-sources
	mkdir -p build/dft
	FOUR_STATE_WORK=build/dft/eco2_four_state scripts/four_state.sh $(ECO_SRC)/rtl 2>&1 | tee build/dft/eco2_four_state.log

eco2-scan-shift: eco2
	mkdir -p build/dft
	python3 scripts/scan_shift.py --odb $(ECO2_FLOW)/final.odb --work build/dft/eco2_scan_shift 2>&1 | tee build/dft/eco2_scan_shift.log

eco2-spare-map: eco2
	SPARE_DB=$(ECO2_FLOW)/final.odb SPARE_REPORT=$(ECO2_FLOW)/reports/spare_map $(OPENROAD) scripts/spare_map.tcl 2>&1 | tee $(ECO2_FLOW)/logs/spare_map.log

# The 1.0, 1.1 and 1.2 DEFs against the digests of the release runs.
release-digests: def-digests eco2
	sha256sum -c runs/release_def_sha256.txt

# ECO 3, RELEASE 1.3
# A metal-only fix on the spares of the 1.2 database, made in build/eco3/flow
# by this file again. The 1.1 patches and then the two ECO 3 patches are
# applied to copies under build/eco3/src.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_PATCHES := $(ECO_PATCHES) eco/rtl_eco3.patch eco/tb_eco3.patch
ECO3_TESTS := $(ECO_TESTS) registers:config_error
ECO3_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO3_FLOW) VIEWS_DIR=$(ECO3_FLOW)/views ECO_START=$(ECO2_FLOW)/final ECO_METAL=1

.PHONY: eco3-sources eco3-synth eco3 eco3-report eco3-check-final eco3-check-spare-bad eco3-check-clocks eco3-four-state eco3-scan-shift eco3-spare-map eco3-mutants
eco3-sources: $(ECO3_DIR)/design.json

$(ECO3_DIR)/design.json: $(HASH_DIR)/rtl_files.list $(call stamp,$(RTL_FILES) tb/laholm_tess_tb.sv design.json $(ECO3_PATCHES) eco/patched_design.py)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for file in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $$file || exit 1; done
	python3 eco/patched_design.py design.json $(ECO3_SRC) $@ $(ECO3_TESTS:%=--append %)

eco3-synth: eco3-sources
	$(ECO3_MAKE) RTL_FILES="$(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))" $(ECO3_FLOW)/synth.v

eco3: eco2
	$(ECO3_MAKE) final

handoff-1.3: eco3
	$(ECO3_MAKE) handoff-views image-spares

# The flag's leaf arrivals and the fix's endpoints on the ECO's extraction.
eco3-report: eco3
	BUILD_DIR=$(ECO3_FLOW) VIEWS_DIR=$(ECO3_FLOW)/views $(OPENROAD) flow/eco3_report.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_report.log

eco3-check-final: eco3
	CHECK_DB=$(ECO3_FLOW)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO3_FLOW)/logs/check_final.log

# A copy with the used spare flop's scan enable back on a tie of its cluster
# must fail the floorplan check on that flop.
eco3-check-spare-bad: eco3
	mkdir -p $(ECO3_FLOW)/views_work
	BAD_IN=$(ECO3_FLOW)/final.odb BAD_OUT=$(ECO3_FLOW)/views_work/eco3_bad.odb $(OPENROAD) scripts/eco3_bad_copy.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_bad_copy.log
	flop=$$(sed -n 's|^eco3_bad_copy: \(spare_[0-9]*_[0-9]*_SDFH_[0-9]*\)/SE moved .*|\1|p' $(ECO3_FLOW)/logs/eco3_bad_copy.log); \
	[ -n "$$flop" ] || { echo "eco3_bad_copy: no spare flop named in its log"; exit 1; }; \
	if CHECK_DB=$(ECO3_FLOW)/views_work/eco3_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(ECO3_FLOW)/logs/check_eco3_bad.log 2>&1; then \
		cat $(ECO3_FLOW)/logs/check_eco3_bad.log; echo "check_floorplan: passed $$flop with its SE on a tie"; exit 1; fi; \
	cat $(ECO3_FLOW)/logs/check_eco3_bad.log; \
	grep -q '^FAIL eight scan chains within their clock domains' $(ECO3_FLOW)/logs/check_eco3_bad.log && \
		grep -qxF "     $$flop SE is not on scan_en" $(ECO3_FLOW)/logs/check_eco3_bad.log
	cp $(ECO3_FLOW)/logs/check_eco3_bad.log $(ECO3_FLOW)/reports/check_eco3_bad.txt

eco3-check-clocks: eco3
	CHECK_DB=$(ECO3_FLOW)/final.odb CHECK_SPEF=$(ECO3_FLOW)/final $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(ECO3_FLOW)/logs/check_clocks.log

eco3-four-state: eco3-sources
	mkdir -p build/dft
	FOUR_STATE_WORK=build/dft/eco3_four_state scripts/four_state.sh $(ECO3_SRC)/rtl 2>&1 | tee build/dft/eco3_four_state.log

eco3-scan-shift: eco3
	mkdir -p build/dft
	python3 scripts/scan_shift.py --odb $(ECO3_FLOW)/final.odb --work build/dft/eco3_scan_shift 2>&1 | tee build/dft/eco3_scan_shift.log

eco3-spare-map: eco3
	SPARE_DB=$(ECO3_FLOW)/final.odb SPARE_REPORT=$(ECO3_FLOW)/reports/spare_map $(OPENROAD) scripts/spare_map.tcl 2>&1 | tee $(ECO3_FLOW)/logs/spare_map.log

# The bench must fail on each hand-made mutant of the 1.3 RTL.
eco3-mutants: eco3-sources
	mkdir -p build/dft
	scripts/eco3_mutants.sh $(ECO3_SRC) build/dft/eco3_mutants 2>&1 | tee build/dft/eco3_mutants.log

clean:
	rm -rf $(BUILD_DIR) $(ECO_DIR) build/eco2 build/eco3
