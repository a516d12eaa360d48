SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

THREADS ?= 4
.DEFAULT_GOAL := handoff
FLOW_HOME ?= /opt/orfs/flow
SDC_STRICT ?= 1
export FLOW_HOME THREADS SDC_STRICT
export TMPDIR := /tmp

DESIGN_ns_tile := designs/ns_tile.json
DESIGN_glomma_ns := design.json

# design files and constraints of a level
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1)))
sdc_file = $(firstword $(wildcard constraints/$(1).func.sdc constraints/$(1).sdc))
sdc_files = $(wildcard constraints/$(1)*.sdc)
# a level's own script for a stage, where it has one
stage_script = $(firstword $(wildcard flow/$(1)_$(2).tcl) flow/$(1).tcl)
abstract_views = build/ns_tile/ns_tile.lef $(foreach corner,ss tt ff,build/ns_tile/ns_tile_$(corner).lib)

# A stage reruns when the hash of its inputs changes. The hash file is
# rewritten only then, so file dates alone never start a stage.
define hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) log name, $(3) command
run = start=$$(date +%s); \
	LEVEL=$(1) SDC=$(call sdc_file,$(1)) QT_QPA_PLATFORM=offscreen $(3) 2>&1 | tee build/$(1)/logs/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/run_times.txt

.PHONY: FORCE
FORCE:

define level_rules
# the bench's settings in the design file do not start a synthesis
build/$(1)/1_synth.hash: flow/synth.tcl flow/$(1).tcl $(call rtl_files,$(1)) FORCE
	$$(call hash,$(call rtl_files,$(1)))
build/$(1)/1_synth.v: build/$(1)/1_synth.hash
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$$(call run,$(1),1_synth,RTL_FILES="$(call rtl_files,$(1))" yosys -c flow/synth.tcl)

build/$(1)/2_floorplan.hash: flow/setup.tcl flow/$(1).tcl flow/floorplan_$(1).tcl build/$(1)/1_synth.v $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.hash
	$$(call run,$(1),2_floorplan,openroad -no_init -exit flow/floorplan_$(1).tcl)

build/$(1)/3_scan.hash: flow/setup.tcl flow/$(1).tcl flow/scan_swap.tcl build/$(1)/2_floorplan.odb FORCE
	$$(call hash,$(THREADS))
build/$(1)/3_scan.odb: build/$(1)/3_scan.hash
	$$(call run,$(1),3_scan,openroad -no_init -exit flow/scan_swap.tcl)

build/$(1)/4_pdn.hash: flow/setup.tcl flow/$(1).tcl flow/pdn_$(1).tcl build/$(1)/3_scan.odb FORCE
	$$(call hash,$(THREADS))
build/$(1)/4_pdn.odb: build/$(1)/4_pdn.hash
	$$(call run,$(1),4_pdn,openroad -no_init -exit flow/pdn_$(1).tcl)

build/$(1)/5_1_place_global.hash: flow/setup.tcl flow/$(1).tcl $(call stage_script,place_global,$(1)) build/$(1)/4_pdn.odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/5_1_place_global.odb: build/$(1)/5_1_place_global.hash
	$$(call run,$(1),5_1_place_global,openroad -no_init -exit $(call stage_script,place_global,$(1)))

build/$(1)/5_2_place.hash: flow/setup.tcl flow/$(1).tcl $(call stage_script,place_detail,$(1)) flow/report_place.tcl build/$(1)/5_1_place_global.odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/5_2_place.odb: build/$(1)/5_2_place.hash
	$$(call run,$(1),5_2_place,openroad -no_init -exit $(call stage_script,place_detail,$(1)))

build/$(1)/6_cts.hash: flow/setup.tcl flow/$(1).tcl flow/clock_leaves.tcl $(call stage_script,cts,$(1)) flow/report_timing.tcl build/$(1)/5_2_place.odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/6_cts.odb: build/$(1)/6_cts.hash
	$$(call run,$(1),6_cts,openroad -no_init -exit $(call stage_script,cts,$(1)))

build/$(1)/7_grt.hash: flow/setup.tcl flow/$(1).tcl flow/clock_leaves.tcl $(call stage_script,global_route,$(1)) flow/report_timing.tcl build/$(1)/6_cts.odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/7_grt.odb: build/$(1)/7_grt.hash
	$$(call run,$(1),7_grt,openroad -no_init -exit $(call stage_script,global_route,$(1)))

build/$(1)/8_route.hash: flow/setup.tcl flow/$(1).tcl $(call stage_script,detail_route,$(1)) build/$(1)/7_grt.odb FORCE
	$$(call hash,$(THREADS))
build/$(1)/8_route.odb: build/$(1)/8_route.hash
	$$(call run,$(1),8_route,openroad -no_init -exit $(call stage_script,detail_route,$(1)))

# An ECO on the routed database, with a level's own script where it has
# one, run on its own. Final reads the database named by the fourth
# argument below, the Vt stage's, and the Vt stage the one named by the
# fifth: in the tile the ECO's (run R24), at the top the routed one after
# its markers (R42) and its slow clock sinks (R43) are mended, since no run
# of the top's ECO has improved on its route (R27 to R29).
build/$(1)/8_eco.hash: flow/setup.tcl flow/$(1).tcl flow/eco.tcl flow/clock_leaves.tcl $(call stage_script,eco,$(1)) flow/extract.tcl flow/extract_routed.tcl flow/report_timing.tcl build/$(1)/8_route.odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/8_eco.odb: build/$(1)/8_eco.hash
	$$(call run,$(1),8_eco,openroad -no_init -exit $(call stage_script,eco,$(1)))

# Markers that the detailed route left, mended by moving the cells beside
# them and routing their nets again (flow/route_fix.tcl), with the
# database's extraction.
build/$(1)/8_fix.hash: flow/setup.tcl flow/$(1).tcl flow/route_fix.tcl flow/extract_routed.tcl build/$(1)/8_route.odb FORCE
	$$(call hash,$(THREADS))
build/$(1)/8_fix.odb: build/$(1)/8_fix.hash
	$$(call run,$(1),8_fix,openroad -no_init -exit flow/route_fix.tcl)

# Register clock pins over the clock slew target after the route fix,
# mended by moving dummy loads and far sinks or by a second leaf driver
# (flow/net_fix.tcl), with the database's extraction.
build/$(1)/8_nets.hash: flow/setup.tcl flow/$(1).tcl flow/net_fix.tcl flow/clock_leaves.tcl flow/extract_routed.tcl build/$(1)/8_fix.odb $(call sdc_files,$(1)) FORCE
	$$(call hash,$(THREADS))
build/$(1)/8_nets.odb: build/$(1)/8_nets.hash
	$$(call run,$(1),8_nets,openroad -no_init -exit flow/net_fix.tcl)

# Setup paths that the ECO or the route left, closed by Vt on the routed
# database.
build/$(1)/8_vt.hash: flow/setup.tcl flow/$(1).tcl flow/vt_swap.tcl flow/report_timing.tcl flow/extract_routed.tcl build/$(1)/$(5).odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/8_vt.odb: build/$(1)/8_vt.hash
	$$(call run,$(1),8_vt,VT_INPUT=$(5) openroad -no_init -exit flow/vt_swap.tcl)

# Hold endpoints that the route left, closed by Vt on the Vt stage's
# database, where the level's final reads it (the top).
build/$(1)/8_hold.hash: flow/setup.tcl flow/$(1).tcl flow/vt_hold.tcl flow/report_timing.tcl build/$(1)/8_vt.odb $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/8_hold.odb: build/$(1)/8_hold.hash
	$$(call run,$(1),8_hold,HOLD_SPEF=$(5) openroad -no_init -exit flow/vt_hold.tcl)

build/$(1)/9_final.hash: flow/setup.tcl flow/$(1).tcl $(call stage_script,final,$(1)) flow/extract.tcl flow/report_timing.tcl build/$(1)/$(4) $(call sdc_files,$(1)) $(2) FORCE
	$$(call hash,$(THREADS))
build/$(1)/9_final.odb: build/$(1)/9_final.hash
	$$(call run,$(1),9_final,FINAL_INPUT=$(4) openroad -no_init -exit $(call stage_script,final,$(1)))
build/$(1)/9_final.def build/$(1)/9_final.v build/$(1)/9_final.spef: build/$(1)/9_final.odb
	@test -s $$@

# The stream, like every stage, reruns when its inputs' content changes:
# by dates, a new checkout streamed the tile's GDS again, and the top's
# sign-off then read a GDS that the tile's had not judged.
build/$(1)/9_gds.hash: flow/gds.sh build/$(1)/9_final.def $(3) FORCE
	$$(call hash,)
build/$(1)/9_final.gds: build/$(1)/9_gds.hash
	$$(call run,$(1),9_gds,flow/gds.sh $(1) $(3))

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) pdn-$(1) place_global-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) fix-$(1) nets-$(1) eco-$(1) vt-$(1) hold-$(1) final-$(1) gds-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
scan-$(1): build/$(1)/3_scan.odb
pdn-$(1): build/$(1)/4_pdn.odb
place_global-$(1): build/$(1)/5_1_place_global.odb
place-$(1): build/$(1)/5_2_place.odb
cts-$(1): build/$(1)/6_cts.odb
grt-$(1): build/$(1)/7_grt.odb
route-$(1): build/$(1)/8_route.odb
fix-$(1): build/$(1)/8_fix.odb
nets-$(1): build/$(1)/8_nets.odb
eco-$(1): build/$(1)/8_eco.odb
vt-$(1): build/$(1)/8_vt.odb
hold-$(1): build/$(1)/8_hold.odb
final-$(1): build/$(1)/9_final.odb
gds-$(1): build/$(1)/9_final.gds
endef

# the top also reads the tile's views and its placed area, and the scripts
# that its stages source
top_sources = flow/scan_stitch.tcl flow/settle_near.tcl flow/tile_nets.tcl flow/top_repairs.tcl flow/clock_leaves.tcl
build/ns_tile/reports/place_summary.txt: build/ns_tile/5_2_place.odb
	@test -s $@
$(eval $(call level_rules,ns_tile,,,8_vt.odb,8_eco))
$(eval $(call level_rules,glomma_ns,$(abstract_views) build/ns_tile/reports/place_summary.txt $(top_sources),build/ns_tile/9_final.gds,8_hold.odb,8_nets))

# Timing views and LEF of a level, one session for each corner. The tile's
# views are what the top is built with.
define view_rules
build/$(1)/10_abstract.hash: flow/setup.tcl flow/$(1).tcl flow/abstract.tcl build/$(1)/9_final.odb build/$(1)/9_final.spef $(call sdc_files,$(1)) FORCE
	$$(call hash,$(THREADS))
build/$(1)/$(1)_%.lib: build/$(1)/10_abstract.hash
	$$(call run,$(1),10_abstract_$$*,CORNER=$$(shell echo $$* | tr a-z A-Z) openroad -no_init -exit flow/abstract.tcl)
build/$(1)/$(1).lef: build/$(1)/$(1)_ss.lib
	@test -s $$@

# hand-off views
# ASAP7 has one set of extraction rules, so the SPEF of each corner is the
# one extraction under that corner's name. The tile's folder also holds its
# LEF and Liberty, the top's the south-edge pin order.
build/$(1)/handoff/$(1).gds: build/$(1)/9_final.gds build/$(1)/9_final.v build/$(1)/9_final.spef $(call sdc_files,$(1)) \
    $(if $(filter ns_tile,$(1)),$(abstract_views),constraints/south_pins.txt)
	@rm -rf $$(dir $$@)
	@mkdir -p $$(dir $$@)
	cp build/$(1)/9_final.v build/$(1)/handoff/$(1).v
	$(foreach corner,ss tt ff,cp build/$(1)/9_final.spef build/$(1)/handoff/$(1)_$(corner).spef;)
	cp $$(filter %.sdc %.lef %.lib %.txt,$$^) build/$(1)/handoff/
	cp build/$(1)/9_final.gds $$@

.PHONY: abstract-$(1) handoff-$(1)
abstract-$(1): build/$(1)/$(1).lef $(foreach corner,ss tt ff,build/$(1)/$(1)_$(corner).lib)
handoff-$(1): build/$(1)/handoff/$(1).gds
endef

$(foreach level,ns_tile glomma_ns,$(eval $(call view_rules,$(level))))

.PHONY: ci-flow handoff
handoff: handoff-ns_tile handoff-glomma_ns

ci-flow: build/ns_tile/5_1_place_global.odb
	$(call run,ns_tile,ci_check,openroad -no_init -exit flow/ci_check.tcl)

# model tests, and the checks that CI runs on every landing
.PHONY: model ci
model:
	python3 model/test_model.py

ci:
	bash scripts/ci.sh

# supply feed points at the top's bumps, for sign-off's IR check
.PHONY: bumps
bumps: build/glomma_ns/4_pdn.odb
	DATABASE=$< OUT=signoff/glomma_ns.bumps.toml openroad -exit -no_init scripts/bumps.tcl

# both levels to GDS, sign-off, and the project's own checks
.PHONY: signoff
signoff: handoff
	bash scripts/signoff.sh
