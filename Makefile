SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
LANE_FILES ?= rtl/files_lane.f
TOP_FILES ?= rtl/files_top.f

LANE := build/rfft_lane
TOP := build/rfft_top

include tools/tools.mk
include mk/model.mk
include mk/checks.mk
include mk/figures.mk
include mk/final.mk
include mk/final_bench.mk

.PHONY: clock-top route-top final-top gds-top views-top handoff handoff-final signoff
.PHONY: synth-lane floorplan-lane place-lane clock-lane route-lane final-lane gds-lane views-lane synth-top floorplan-top place-top
.PHONY: ci-flow equivalence-lane check-floorplan check-floorplan-selftest clean FORCE

# Sources of a file list: every line but comments and +options.
sources_of = $(shell sed -e 's://.*::' -e 's:#.*::' -e '/^[[:space:]]*+/d' $(1) 2>/dev/null)

# A stage reruns when the hash of its inputs changes, whatever their dates: a stamp holds the hash
# and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/common.tcl flow/scan.tcl

# lane

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
place-lane: $(LANE)/place.odb

$(LANE_FILES):
	@echo "$@ is missing: the lane RTL lists its files there" >&2
	@exit 1

$(LANE)/synth.stamp: $(LANE_FILES) FORCE
	$(call stamp,$(SYNTHESIS_VERSION),$(LANE_FILES) $(call sources_of,$(LANE_FILES)) tools/synth.tcl constraints/rfft_lane.sdc)

$(LANE)/synth.v: $(LANE)/synth.stamp
	$(call synthesize,rfft_lane,$(LANE_FILES),constraints/rfft_lane.sdc,$(LANE))

$(LANE)/floorplan.stamp: $(LANE)/synth.v FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/floorplan.tcl flow/rfft_lane/pdn.tcl)

$(LANE)/floorplan.odb: $(LANE)/floorplan.stamp
	$(call layout,$(LANE),flow/rfft_lane/floorplan.tcl,floorplan)

$(LANE)/place.stamp: $(LANE)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/place.tcl)

$(LANE)/place.odb: $(LANE)/place.stamp
	$(call layout,$(LANE),flow/rfft_lane/place.tcl,place)

clock-lane: $(LANE)/clock.odb
route-lane: $(LANE)/route.odb
final-lane: $(LANE)/final.odb
gds-lane: $(LANE)/final.gds

$(LANE)/clock.stamp: $(LANE)/place.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/clock.tcl flow/rfft_lane/clock_trunk.tcl $(LANE_CLOCK_ROUTING))

$(LANE)/clock.odb: $(LANE)/clock.stamp
	$(call layout,$(LANE),flow/rfft_lane/clock.tcl,clock)

$(LANE)/route.stamp: $(LANE)/clock.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/route.tcl)

$(LANE)/route.odb: $(LANE)/route.stamp
	$(call layout,$(LANE),flow/rfft_lane/route.tcl,route)

$(LANE)/final.stamp: $(LANE)/route.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/eco.tcl flow/rfft_lane/clock_trunk.tcl)

$(LANE)/final.odb: $(LANE)/final.stamp
	$(call layout,$(LANE),flow/rfft_lane/eco.tcl,final)

# GDS: the routed DEF merged with the kit's cell layouts by KLayout; the memories have no layout of their own
KIT_GDS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MEMORY_LEFS := $(foreach memory,fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(memory).lef)
PYTHON_EXE ?= python3

# $(call merge_gds,DESIGN,RESULTS_DIR,EXTRA_LEFS,EXTRA_GDS)
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(KIT_GDS) $(4)" -rd seal_file="" -rd out_file=$(2)/final.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
endef

$(LANE)/final.gds: $(LANE)/final.odb
	$(call merge_gds,rfft_lane,$(LANE),$(MEMORY_LEFS),)

# lane views for the top, from the latest lane stage
LANE_VIEW_STAGE ?= final
views-lane: $(LANE)/rfft_lane.lef

$(LANE)/views.stamp: $(LANE)/$(LANE_VIEW_STAGE).odb FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LANE_VIEW_STAGE),$(filter-out FORCE,$^) $(LAYOUT_COMMON) \
	  constraints/rfft_lane.sdc flow/rfft_lane/setup.tcl flow/rfft_lane/views.tcl $(LANE_ABSTRACT) \
	  flow/abstract_pins.py)

# The abstract: the layout tool's, with the lane's own wire at each pin given to the pin (flow/abstract_pins.py)
define abstract_pins
	$(PYTHON_EXE) flow/abstract_pins.py --bloated $(1)/abstract/bloated.lef --exact $(1)/abstract/exact.lef \
	  --close-cuts V1,V2,V3,V4,V5 --out $(1)/rfft_lane.lef
endef

$(LANE)/rfft_lane.lef: $(LANE)/views.stamp
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=SS $(call layout,$(LANE),flow/rfft_lane/views.tcl,views_ss)
	$(call abstract_pins,$(LANE))
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=TT $(call layout,$(LANE),flow/rfft_lane/views.tcl,views_tt)
	VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=FF $(call layout,$(LANE),flow/rfft_lane/views.tcl,views_ff)

# equivalence of the placed, scan-stitched lane with the RTL
equivalence-lane: $(LANE)/equivalence.pass

$(LANE)/equivalence.stamp: $(LANE)/place.odb FORCE
	$(call stamp,$(EQUIVALENCE_VERSION) $(SYNTHESIS_VERSION),$(LANE)/place.v $(LANE_FILES) \
	  $(call sources_of,$(LANE_FILES)) tools/equivalence.sh tools/drop_output_ports.py)

$(LANE)/equivalence.pass: $(LANE)/equivalence.stamp
	rm -f $@
	$(call equivalence,rfft_lane,$(LANE_FILES),$(LANE)/place.v,$(LANE)/stages,$(LANE)/equivalence)
	touch $@

# top, with the lanes as hardened blocks

export LANE_RESULTS_DIR := $(LANE)

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(TOP_FILES):
	@echo "$@ is missing: the top RTL lists its files there" >&2
	@exit 1

$(TOP)/synth.stamp: $(TOP_FILES) $(LANE)/rfft_lane.lef FORCE
	$(call stamp,$(SYNTHESIS_VERSION),$(TOP_FILES) $(call sources_of,$(TOP_FILES)) tools/synth.tcl \
	  constraints/rfft_top.sdc $(LANE)/rfft_lane_ss.lib)

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,rfft_top,$(TOP_FILES),constraints/rfft_top.sdc,$(TOP),rfft_lane $(LANE)/rfft_lane_ss.lib)

$(TOP)/floorplan.stamp: $(TOP)/synth.v FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  $(LANE)/rfft_lane.lef $(LANE)/rfft_lane_ss.lib $(LANE)/rfft_lane_ff.lib flow/rfft_top/setup.tcl \
	  flow/rfft_top/floorplan.tcl flow/rfft_top/pdn.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,$(TOP),flow/rfft_top/floorplan.tcl,floorplan)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call layout,$(TOP),flow/rfft_top/place.tcl,place)

clock-top: $(TOP)/clock.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

$(TOP)/clock.stamp: $(TOP)/place.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/clock.tcl)

$(TOP)/clock.odb: $(TOP)/clock.stamp
	$(call layout,$(TOP),flow/rfft_top/clock.tcl,clock)

$(TOP)/route.stamp: $(TOP)/clock.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/route.tcl)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call layout,$(TOP),flow/rfft_top/route.tcl,route)

$(TOP)/final.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/eco.tcl flow/rfft_top/clock_balance.tcl $(LANE)/clock_arrival.txt)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call layout,$(TOP),flow/rfft_top/eco.tcl,final)

# the top's GDS takes the lane's as the layout of its blocks
$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds
	$(call merge_gds,rfft_top,$(TOP),$(LANE)/rfft_lane.lef,$(LANE)/final.gds)

# the top's views, from the final stage
views-top: $(TOP)/rfft_top.lef

$(TOP)/views.stamp: $(TOP)/final.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(filter-out FORCE,$^) $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/views.tcl)

$(TOP)/rfft_top.lef: $(TOP)/views.stamp
	VIEW_CORNER=SS $(call layout,$(TOP),flow/rfft_top/views.tcl,views_ss)
	VIEW_CORNER=TT $(call layout,$(TOP),flow/rfft_top/views.tcl,views_tt)
	VIEW_CORNER=FF $(call layout,$(TOP),flow/rfft_top/views.tcl,views_ff)

# hand-off views of both levels and both revisions: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
HANDOFF := build/handoff
FINAL_VIEWS := $(FINAL_LANE)/final.gds $(FINAL_LANE)/rfft_lane.lef $(FINAL_TOP)/final.gds $(FINAL_TOP)/rfft_top.lef

# $(call handoff_level,LEVEL,RESULTS,SDC,OUT)
define handoff_level
	mkdir -p $(4)
	cp $(2)/final.gds $(4)/$(1).gds
	cp $(2)/$(1).lef $(2)/$(1)_ss.lib $(2)/$(1)_tt.lib $(2)/$(1)_ff.lib $(4)/
	cp $(2)/final.v $(4)/$(1).v
	cp $(2)/final.spef $(4)/$(1).spef
	cp $(3) $(4)/$(1).sdc
endef

handoff: $(LANE)/final.gds $(LANE)/rfft_lane.lef $(TOP)/final.gds $(TOP)/rfft_top.lef
	$(call handoff_level,rfft_lane,$(LANE),constraints/rfft_lane.sdc,$(HANDOFF)/base/rfft_lane)
	$(call handoff_level,rfft_top,$(TOP),constraints/rfft_top.sdc,$(HANDOFF)/base/rfft_top)
	ls -l $(HANDOFF)/base/*

handoff-final: $(FINAL_VIEWS)
	$(call handoff_level,rfft_lane,$(FINAL_LANE),$(FINAL_SOURCE)/constraints/rfft_lane.sdc,$(HANDOFF)/final/rfft_lane)
	$(call handoff_level,rfft_top,$(FINAL_TOP),$(FINAL_SOURCE)/constraints/rfft_top.sdc,$(HANDOFF)/final/rfft_top)
	ls -l $(HANDOFF)/final/*

include mk/signoff.mk

# The abstract's own check must fail on the layout tool's abstract, whose obstructions cover the pins.
.PHONY: abstract-pins-selftest
abstract-pins-selftest: $(LANE)/rfft_lane.lef
	@if $(PYTHON_EXE) flow/abstract_pins.py --check-only --bloated $(LANE)/abstract/bloated.lef; then \
	  echo "abstract-pins-selftest: the check passed the layout tool's abstract"; exit 1; fi
	@echo "abstract-pins-selftest: the layout tool's abstract fails the check"

# Router markers of the four final databases, each against a written waiver.
ROUTER_REPORTS = rfft_lane=$(LANE)/final_drc.rpt rfft_top=$(TOP)/final_drc.rpt \
  rfft_lane_final=$(FINAL_LANE)/final_drc.rpt rfft_top_final=$(FINAL_TOP)/final_drc.rpt
ROUTER_SELFTEST := build/router_markers_selftest
.PHONY: check-router-markers check-router-markers-selftest
check-router-markers: $(LANE)/final.odb $(TOP)/final.odb $(FINAL_LANE)/final.odb $(FINAL_TOP)/final.odb
	python3 checks/router_markers.py --waivers checks/router_waivers.tsv $(ROUTER_REPORTS)

# An unwaived marker, an unread line, a waiver that matches nothing and a missing report must each fail.
check-router-markers-selftest:
	@mkdir -p $(ROUTER_SELFTEST)
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0000, 2.0000) - (1.0480, 2.0240) on Layer M3\n' \
	  > $(ROUTER_SELFTEST)/marker.rpt
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(ROUTER_SELFTEST)/cut.rpt
	@: > $(ROUTER_SELFTEST)/clean.rpt
	@if python3 checks/router_markers.py --waivers /dev/null rfft_lane=$(ROUTER_SELFTEST)/marker.rpt > /dev/null; then \
	  echo "the router marker check passed an unwaived marker" >&2; exit 1; fi
	@if python3 checks/router_markers.py --waivers /dev/null rfft_lane=$(ROUTER_SELFTEST)/cut.rpt > /dev/null; then \
	  echo "the router marker check passed a cut-off report" >&2; exit 1; fi
	@printf 'rfft_lane\tM5\tMetal Spacing\tnet:a net:VSS\t1.0000 2.0000 1.0480 2.0240\tselftest\n' \
	  > $(ROUTER_SELFTEST)/waivers.tsv
	@if python3 checks/router_markers.py --waivers $(ROUTER_SELFTEST)/waivers.tsv rfft_lane=$(ROUTER_SELFTEST)/clean.rpt \
	  > /dev/null; then \
	  echo "the router marker check passed a waiver that matches nothing" >&2; exit 1; fi
	@if python3 checks/router_markers.py --waivers /dev/null rfft_lane=$(ROUTER_SELFTEST)/missing.rpt > /dev/null; then \
	  echo "the router marker check passed a missing report" >&2; exit 1; fi
	@echo "check-router-markers-selftest: an unwaived marker, a cut-off report, an unmatched waiver and a missing report fail"

# CI subset: the lane through placement, held to the floorplan targets
ci-flow: place-lane check-floorplan equivalence-lane

check-floorplan: $(LANE)/place.odb
	python3 checks/floorplan_check.py --def $(LANE)/place.def --settings flow/rfft_lane/setup.tcl

# The bad case holds a bank turned the wrong way and an ingest pin on the east edge: the check must fail on both.
check-floorplan-selftest:
	@mkdir -p build/tests
	@if python3 checks/floorplan_check.py --def tests/cases/floorplan_bad.def --settings flow/rfft_lane/setup.tcl \
	    --utilization 0 100 > build/tests/floorplan_bad.txt; then \
	  cat build/tests/floorplan_bad.txt; echo "floorplan check passed a bad placement" >&2; exit 1; \
	fi
	@cat build/tests/floorplan_bad.txt
	@grep -q "MISS orientation: banks .* do not face each other" build/tests/floorplan_bad.txt
	@grep -q "MISS pins: ing_valid (ingest) is on the east edge" build/tests/floorplan_bad.txt
	@echo "floorplan check failed the bad placement on both faults, as it must"

clean:
	rm -rf $(LANE) $(TOP)

FORCE:

# the README's test command
.PHONY: ci pictures
ci:
	bash checks/ci.sh

# layout pictures for the README
pictures: $(LANE)/final.odb $(TOP)/final.odb
	mkdir -p doc/pictures build/pictures
	cd build/pictures && PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CURDIR)/$(LANE)/final.def PNG=$(CURDIR)/doc/pictures/rfft_lane_routed.png \
	  RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl > lane.log 2>&1
	cd build/pictures && PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CURDIR)/$(TOP)/final.def PNG=$(CURDIR)/doc/pictures/rfft_top_routed.png \
	  EXTRA_LEF=$(CURDIR)/$(LANE)/rfft_lane.lef RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen openroad -exit $(CURDIR)/flow/picture.tcl > top.log 2>&1