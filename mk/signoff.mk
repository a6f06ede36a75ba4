# Sign-off of both revisions at every level from a clean checkout: the layouts to GDS, the command at each
# level and the project's own checks. Every step runs to its end and leaves its exit status, wall time and log
# in build/signoff/status, and the target fails if any step failed or left no status. A layout that fails stops
# the target, since the steps read its files.
# SIGNOFF_FLAGS passes options to every run of the command: --record in a closing run writes the figures to
# runs/signoff.csv, and --release applies the release bars. The command refuses the two in one run, since a
# release compares its figures with the record.
SIGNOFF_OUT := build/signoff
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status
SIGNOFF_LOCK := $(SIGNOFF_OUT)/run.lock
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)

SIGNOFF_LEVELS := rfft_lane rfft_top rfft_lane_final rfft_top_final
SIGNOFF_CHECKS := bump-sources gates abstract-pins figures figures-power lane-clock-final top-final-frozen \
	router-markers figures-final handoff-sdc
SIGNOFF_STEPS := $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS)

.PHONY: signoff-start $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-start:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)
	@date +%s > $(SIGNOFF_STATUS)/started

# $(call signoff_record,EXIT,QUEUED,START): the status file of the step that runs in this target
signoff_record = printf 'exit %s\nqueued %s\nstart %s\nend %s\n' $(1) $(2) $(3) $$(date +%s) \
	> $(SIGNOFF_STATUS)/$(@:signoff-%=%).rc; echo "signoff: $(@:signoff-%=%) ended with exit $(1)"

# $(call signoff_step,COMMAND)
define signoff_step
	@echo "signoff: $(@:signoff-%=%) started"; \
	start=$$(date +%s); \
	{ $(1); } > $(SIGNOFF_STATUS)/$(@:signoff-%=%).log 2>&1; \
	status=$$?; \
	$(call signoff_record,$$status,$$start,$$start)
endef

# Only one whole sign-off run may be on this machine at a time, because the top's run peaks at about 33 GB of
# the 47 GB. The four runs queue on one lock while the layouts and checks go on beside them. A run that waits
# holds its make job slot, so -j needs a few slots more than the other work.
define signoff_run
	@echo "signoff: $(@:signoff-%=%) waits for the run lock"; \
	queued=$$(date +%s); \
	start=$$queued; \
	status=lock; \
	{ if flock 9 > $(SIGNOFF_STATUS)/$(@:signoff-%=%).log 2>&1; then \
	    start=$$(date +%s); \
	    echo "signoff: $(@:signoff-%=%) started"; \
	    signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	      --out $(SIGNOFF_OUT)/$(@:signoff-%=%) >> $(SIGNOFF_STATUS)/$(@:signoff-%=%).log 2>&1; \
	    status=$$?; \
	  fi; } 9> $(SIGNOFF_LOCK); \
	$(call signoff_record,$$status,$$queued,$$start)
endef

# the files each run reads

signoff-rfft_lane: $(LANE)/synth.v $(LANE)/final.odb $(LANE)/final.gds | signoff-start
	$(signoff_run)

signoff-rfft_top: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds $(LANE)/rfft_lane.lef $(LANE)/final.gds \
  | signoff-start
	$(signoff_run)

signoff-rfft_lane_final: $(FINAL_SOURCE)/applied.stamp $(FINAL_LANE)/synth.v $(FINAL_LANE)/final.odb \
  $(FINAL_LANE)/final.gds $(LANE)/final.odb | signoff-start
	$(signoff_run)

signoff-rfft_top_final: $(FINAL_SOURCE)/applied.stamp $(TOP)/synth.v $(TOP)/final.odb $(FINAL_TOP)/final.odb \
  $(FINAL_TOP)/final.gds $(FINAL_LANE)/rfft_lane.lef $(FINAL_LANE)/final.gds | signoff-start
	$(signoff_run)

# checks

# The checks' own makes take the layouts as built here. Each would rerun the stage stamps otherwise, and two
# of them at once race on the same stamp file.
SIGNOFF_BUILT := $(addprefix -o ,$(LANE)/final.odb $(LANE)/rfft_lane.lef $(TOP)/final.odb \
	$(FINAL_LANE)/final.odb $(FINAL_LANE)/rfft_lane.lef $(FINAL_TOP)/final.odb)

signoff-bump-sources: $(TOP)/final.odb | signoff-start
	$(call signoff_step,python3 checks/bump_sources.py --def $(TOP)/final.def --out signoff/rfft_top.bumps.toml --check)

signoff-gates: $(LANE)/final.odb $(TOP)/final.odb | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k check-gates-lane check-scan-top check-reset-top \
	  LANE_CHECK_STAGE=final TOP_CHECK_STAGE=final)

signoff-abstract-pins: $(LANE)/rfft_lane.lef | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) abstract-pins-selftest)

# Memory power reads the base runs' power reports, so it waits for them. The other figures do not.
signoff-figures: $(LANE)/final.odb $(LANE)/rfft_lane.lef $(TOP)/final.odb | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k flat-timing figures-utilization figures-slvt figures-channels \
	  figures-rows)

signoff-figures-power: signoff-rfft_lane signoff-rfft_top | signoff-start
	$(call signoff_step,$(MAKE) figures-power)

signoff-lane-clock-final: $(LANE)/rfft_lane.lef $(FINAL_LANE)/rfft_lane.lef | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k check-lane-clock-final check-lane-clock-final-selftest)

signoff-top-final-frozen: $(TOP)/final.odb $(FINAL_TOP)/final.odb | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k check-top-final-frozen check-top-final-frozen-selftest)

signoff-router-markers: $(LANE)/final.odb $(TOP)/final.odb $(FINAL_LANE)/final.odb $(FINAL_TOP)/final.odb \
  | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k check-router-markers check-router-markers-selftest)

# The final revision's figures have their own folder and copy of the inputs, so they run beside the base's.
signoff-figures-final: $(FINAL_LANE)/final.odb $(FINAL_LANE)/rfft_lane.lef $(FINAL_TOP)/final.odb | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k flat-timing figures-utilization FIGURES=build/figures_final \
	  LANE=$(FINAL_LANE) TOP=$(FINAL_TOP) UTILIZATION_OPTIONS="--target 56 --tolerance 2")

# The hand-off SDCs are written with the hand-off views, so this step waits for both hand-offs.
signoff-handoff-sdc: handoff handoff-final | signoff-start
	$(call signoff_step,$(MAKE) $(SIGNOFF_BUILT) -k check-handoff-sdc check-handoff-sdc-selftest)

# summary

signoff: $(addprefix signoff-,$(SIGNOFF_STEPS)) handoff handoff-final
	@echo "sign-off on $$(nproc) cores: make $(or $(filter -j%,$(MAKEFLAGS)),-j1), layouts at $(THREADS) threads," \
	  "runs at -j $(SIGNOFF_THREADS), $$(( $$(date +%s) - $$(cat $(SIGNOFF_STATUS)/started) )) s in all"
	@failed=(); \
	for step in $(SIGNOFF_STEPS); do \
	  file=$(SIGNOFF_STATUS)/$$step.rc; \
	  if [ ! -f $$file ]; then \
	    printf '%-18s %-4s no status\n' $$step FAIL; failed+=($$step); continue; \
	  fi; \
	  read -r status queued start end < <(awk '{value[$$1] = $$2} \
	    END {print value["exit"], value["queued"], value["start"], value["end"]}' $$file); \
	  if ! [[ "$$queued $$start $$end" =~ ^[0-9]+\ [0-9]+\ [0-9]+$$ ]]; then \
	    printf '%-18s %-4s unreadable status\n' $$step FAIL; failed+=($$step); continue; \
	  fi; \
	  verdict=PASS; \
	  [ "$$status" = 0 ] || { verdict=FAIL; failed+=($$step); }; \
	  printf '%-18s %-4s exit %-4s %6s s' $$step $$verdict "$$status" $$((end - start)); \
	  [ $$start -gt $$queued ] && printf ' after %s s for the run lock' $$((start - queued)); \
	  echo; \
	  [ $$verdict = PASS ] || tail -15 $(SIGNOFF_STATUS)/$$step.log 2> /dev/null | sed 's/^/    /'; \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff failed: $${failed[*]} (logs in $(SIGNOFF_STATUS))"; exit 1; fi
	@echo "signoff: every step passed"
