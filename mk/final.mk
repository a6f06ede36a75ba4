# final revision: the frozen base tree with the patches of eco/ applied, in a copy

FINAL := build/final
FINAL_SOURCE := $(FINAL)/src
FINAL_INPUTS := rtl tb sim constraints designs
FINAL_PATCHES = $(sort $(wildcard eco/*.patch))
FINAL_LANE := $(FINAL)/rfft_lane
FINAL_LANE_FILES := $(FINAL)/files_lane.f

.PHONY: final-source synth-lane-final

final-source: $(FINAL_SOURCE)/applied.stamp

$(FINAL)/source.stamp: FORCE
	$(call stamp,final source,$(FINAL_PATCHES) $(shell find $(FINAL_INPUTS) -type f | sort))

# A patch must apply exactly, without fuzz, or the copy is not the reviewed change.
$(FINAL_SOURCE)/applied.stamp: $(FINAL)/source.stamp
	rm -rf $(FINAL_SOURCE)
	mkdir -p $(FINAL_SOURCE)
	cp -r $(FINAL_INPUTS) $(FINAL_SOURCE)/
	for file in $(FINAL_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(FINAL_SOURCE) < $$file || exit 1; \
	done
	touch $@

# the lane file list with its paths moved into the copy
$(FINAL_LANE_FILES): $(FINAL_SOURCE)/applied.stamp
	sed -e 's:^rtl/:$(FINAL_SOURCE)/rtl/:' $(FINAL_SOURCE)/rtl/files_lane.f > $@

synth-lane-final: $(FINAL_LANE)/synth.v

$(FINAL_LANE)/synth.stamp: $(FINAL_LANE_FILES) FORCE
	$(call stamp,$(SYNTHESIS_VERSION),$(FINAL_LANE_FILES) $(call sources_of,$(FINAL_LANE_FILES)) tools/synth.tcl \
	  $(FINAL_SOURCE)/constraints/rfft_lane.sdc)

$(FINAL_LANE)/synth.v: $(FINAL_LANE)/synth.stamp
	$(call synthesize,rfft_lane,$(FINAL_LANE_FILES),$(FINAL_SOURCE)/constraints/rfft_lane.sdc,$(FINAL_LANE))

# final lane layout: the base lane's floorplan database with the final netlist, then the base's stage scripts

.PHONY: floorplan-lane-final place-lane-final clock-lane-final route-lane-final final-lane-final gds-lane-final
.PHONY: views-lane-final

$(LANE)/floorplan_physical.def: $(LANE)/floorplan.odb flow/def_physical.py
	python3 flow/def_physical.py $(LANE)/floorplan.def $@ $(LANE)/floorplan_cells.tsv

export BASE_RESULTS_DIR := $(LANE)

floorplan-lane-final: $(FINAL_LANE)/floorplan.odb
place-lane-final: $(FINAL_LANE)/place.odb
clock-lane-final: $(FINAL_LANE)/clock.odb
route-lane-final: $(FINAL_LANE)/route.odb
final-lane-final: $(FINAL_LANE)/final.odb
gds-lane-final: $(FINAL_LANE)/final.gds
views-lane-final: $(FINAL_LANE)/rfft_lane.lef

$(FINAL_LANE)/floorplan.stamp: $(FINAL_LANE)/synth.v $(LANE)/floorplan_physical.def FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_LANE)/synth.v $(LANE)/floorplan_physical.def $(LANE)/floorplan_cells.tsv \
	  $(LAYOUT_COMMON) constraints/rfft_lane.sdc flow/rfft_lane/setup.tcl flow/rfft_lane/floorplan_final.tcl)

$(FINAL_LANE)/floorplan.odb: $(FINAL_LANE)/floorplan.stamp
	$(call layout,$(FINAL_LANE),flow/rfft_lane/floorplan_final.tcl,floorplan)

$(FINAL_LANE)/place.stamp: $(FINAL_LANE)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_LANE)/floorplan.odb $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/place.tcl)

$(FINAL_LANE)/place.odb: $(FINAL_LANE)/place.stamp
	$(call layout,$(FINAL_LANE),flow/rfft_lane/place.tcl,place)

$(FINAL_LANE)/clock.stamp: $(FINAL_LANE)/place.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_LANE)/place.odb $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/clock.tcl flow/rfft_lane/clock_trunk.tcl $(LANE_CLOCK_ROUTING))

$(FINAL_LANE)/clock.odb: $(FINAL_LANE)/clock.stamp
	$(call layout,$(FINAL_LANE),flow/rfft_lane/clock.tcl,clock)

$(FINAL_LANE)/route.stamp: $(FINAL_LANE)/clock.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_LANE)/clock.odb $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/route.tcl)

$(FINAL_LANE)/route.odb: $(FINAL_LANE)/route.stamp
	$(call layout,$(FINAL_LANE),flow/rfft_lane/route.tcl,route)

# The final stage brings the port registers and the mean to the base lane's, both measured at the same point
# of the ECO stage (eco_arrival.txt), so that the frozen top's balance holds.
$(FINAL_LANE)/final.stamp: $(FINAL_LANE)/route.odb $(LANE)/final.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_LANE)/route.odb $(LANE)/eco_arrival.txt $(LAYOUT_COMMON) \
	  constraints/rfft_lane.sdc flow/rfft_lane/setup.tcl flow/rfft_lane/eco.tcl flow/rfft_lane/clock_trunk.tcl)

$(FINAL_LANE)/final.odb: $(FINAL_LANE)/final.stamp
	CLOCK_ARRIVAL_TARGET=$(LANE)/eco_arrival.txt $(call layout,$(FINAL_LANE),flow/rfft_lane/eco.tcl,final)

$(FINAL_LANE)/final.gds: $(FINAL_LANE)/final.odb
	$(call merge_gds,rfft_lane,$(FINAL_LANE),$(MEMORY_LEFS),)

$(FINAL_LANE)/views.stamp: $(FINAL_LANE)/final.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_LANE)/final.odb $(LAYOUT_COMMON) constraints/rfft_lane.sdc \
	  flow/rfft_lane/setup.tcl flow/rfft_lane/views.tcl $(LANE_ABSTRACT) flow/abstract_pins.py)

$(FINAL_LANE)/rfft_lane.lef: $(FINAL_LANE)/views.stamp
	VIEW_STAGE=final VIEW_CORNER=SS $(call layout,$(FINAL_LANE),flow/rfft_lane/views.tcl,views_ss)
	$(call abstract_pins,$(FINAL_LANE))
	VIEW_STAGE=final VIEW_CORNER=TT $(call layout,$(FINAL_LANE),flow/rfft_lane/views.tcl,views_tt)
	VIEW_STAGE=final VIEW_CORNER=FF $(call layout,$(FINAL_LANE),flow/rfft_lane/views.tcl,views_ff)

# FR-02: the final lane's clock arrival against the base's, and the check seen failing on a lane 6 ps late
.PHONY: check-lane-clock-final check-lane-clock-final-selftest

check-lane-clock-final: $(LANE)/rfft_lane.lef $(FINAL_LANE)/rfft_lane.lef
	python3 checks/lane_clock_match.py $(LANE)/clock_arrival.txt $(FINAL_LANE)/clock_arrival.txt

check-lane-clock-final-selftest: $(LANE)/rfft_lane.lef
	@mkdir -p $(FINAL)/selftest
	awk '$$1 ~ /mean_ps/ {$$2 = $$2 + 6} {print}' $(LANE)/clock_arrival.txt > $(FINAL)/selftest/late_lane.txt
	@if python3 checks/lane_clock_match.py $(LANE)/clock_arrival.txt $(FINAL)/selftest/late_lane.txt; then \
	  echo "the clock arrival check passed a lane 6 ps late" >&2; exit 1; fi
	@if python3 checks/lane_clock_match.py $(LANE)/clock_arrival.txt /dev/null 2>/dev/null; then \
	  echo "the clock arrival check passed an empty file" >&2; exit 1; fi
	@echo "check-lane-clock-final-selftest: a lane 6 ps late and an empty file both fail"

# final top: an ECO on the base top's routed layout with the final lane's views

FINAL_TOP := $(FINAL)/rfft_top
.PHONY: final-top-final gds-top-final views-top-final

final-top-final: $(FINAL_TOP)/final.odb
gds-top-final: $(FINAL_TOP)/final.gds

$(FINAL_TOP)/final.stamp: $(TOP)/final.odb $(FINAL_LANE)/rfft_lane.lef FORCE
	$(call stamp,$(LAYOUT_VERSION),$(TOP)/final.def $(TOP)/final.spef $(FINAL_LANE)/rfft_lane.lef \
	  $(FINAL_LANE)/rfft_lane_ss.lib $(FINAL_LANE)/rfft_lane_ff.lib $(LAYOUT_COMMON) constraints/rfft_top.sdc flow/rfft_top/setup.tcl \
	  flow/rfft_top/eco_final.tcl)

$(FINAL_TOP)/final.odb: $(FINAL_TOP)/final.stamp
	BASE_TOP_DIR=$(TOP) LANE_RESULTS_DIR=$(FINAL_LANE) $(call layout,$(FINAL_TOP),flow/rfft_top/eco_final.tcl,final)

$(FINAL_TOP)/final.gds: $(FINAL_TOP)/final.odb $(FINAL_LANE)/final.gds
	$(call merge_gds,rfft_top,$(FINAL_TOP),$(FINAL_LANE)/rfft_lane.lef,$(FINAL_LANE)/final.gds)

views-top-final: $(FINAL_TOP)/rfft_top.lef

$(FINAL_TOP)/views.stamp: $(FINAL_TOP)/final.odb FORCE
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_TOP)/final.odb $(LAYOUT_COMMON) constraints/rfft_top.sdc \
	  flow/rfft_top/setup.tcl flow/rfft_top/views.tcl)

$(FINAL_TOP)/rfft_top.lef: $(FINAL_TOP)/views.stamp
	VIEW_CORNER=SS LANE_RESULTS_DIR=$(FINAL_LANE) $(call layout,$(FINAL_TOP),flow/rfft_top/views.tcl,views_ss)
	VIEW_CORNER=TT LANE_RESULTS_DIR=$(FINAL_LANE) $(call layout,$(FINAL_TOP),flow/rfft_top/views.tcl,views_tt)
	VIEW_CORNER=FF LANE_RESULTS_DIR=$(FINAL_LANE) $(call layout,$(FINAL_TOP),flow/rfft_top/views.tcl,views_ff)

# The sign-off's frozen check ends in error when the final top is the base top itself, as when its ECO finds
# nothing to mend. This comparison of the two DEFs stands in, and must fail on a moved pin and a moved cell.
.PHONY: check-top-final-frozen check-top-final-frozen-selftest

check-top-final-frozen: $(TOP)/final.odb $(FINAL_TOP)/final.odb
	python3 checks/frozen_compare.py $(TOP)/final.def $(FINAL_TOP)/final.def

check-top-final-frozen-selftest: $(TOP)/final.odb
	@mkdir -p $(FINAL)/selftest
	awk 'BEGIN {pin = 0; cell = 0} \
	  /^PINS/ {pins = 1} /^END PINS/ {pins = 0} \
	  /^COMPONENTS/ {cells = 1} /^END COMPONENTS/ {cells = 0} \
	  pins && !pin && /(PLACED|FIXED) \( / {sub(/(PLACED|FIXED) \( /, "&1"); pin = 1} \
	  cells && !cell && / u_[^ ]* .*PLACED \( / {sub(/PLACED \( /, "PLACED ( 1"); cell = 1} \
	  {print}' $(TOP)/final.def > $(FINAL)/selftest/moved.def
	@if python3 checks/frozen_compare.py $(TOP)/final.def $(FINAL)/selftest/moved.def; then \
	  echo "the frozen comparison passed a moved pin and cell" >&2; exit 1; fi
	@echo "check-top-final-frozen-selftest: a moved pin and a moved cell fail"
