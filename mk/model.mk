MODEL := build/model
MODEL_SOURCE := model/murphi
MODEL_TIMEOUT := timeout 300

.PHONY: model model-tool

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is missing (Debian package rumur)" >&2; exit 1; }

# model_check: model, deadlock detection
define model_check
.PHONY: model-$(1)
model: model-$(1)

model-$(1): model-tool
	@mkdir -p $(MODEL)
	rumur --colour off --threads 4 --deadlock-detection $(2) --output $(MODEL)/$(1).c $(MODEL_SOURCE)/$(1).m
	cc -O2 -mcx16 -o $(MODEL)/$(1) $(MODEL)/$(1).c -lpthread
	$(MODEL_TIMEOUT) $(MODEL)/$(1) > $(MODEL)/$(1).log
	@grep -q 'No error found' $(MODEL)/$(1).log
	@echo "$(1): $$$$(grep -E 'states, ' $(MODEL)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# model_variant: name, model, deadlock detection, constants (NAME=value), expected error
define model_variant
.PHONY: model-$(1)
model: model-$(1)

model-$(1): model-tool
	@mkdir -p $(MODEL)
	sed $(foreach setting,$(4),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') \
	  $(MODEL_SOURCE)/$(2).m > $(MODEL)/$(1).m
	$(foreach setting,$(4),grep -q '^  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));' $(MODEL)/$(1).m && ) true
	rumur --colour off --threads 1 --deadlock-detection $(3) --output $(MODEL)/$(1).c $(MODEL)/$(1).m
	cc -O2 -mcx16 -o $(MODEL)/$(1) $(MODEL)/$(1).c -lpthread
	if $(MODEL_TIMEOUT) $(MODEL)/$(1) > $(MODEL)/$(1).log; then false; else test $$$$? -eq 1; fi
	@grep -q '$(5)' $(MODEL)/$(1).log
	@echo "$(1): found '$(5)', trace in $(MODEL)/$(1).log"
endef

$(eval $(call model_check,tile_ownership,stuck))
$(eval $(call model_check,reg_handshake,off))

# each fix removed in turn must give its counterexample
$(eval $(call model_variant,tile_ownership_single_chirp_drop,tile_ownership,stuck,DROP_WHOLE_PERIOD=false,tile reported with a word from another period))
$(eval $(call model_variant,tile_ownership_no_held_check,tile_ownership,stuck,CHECK_HELD=false,tile served while not held))
$(eval $(call model_variant,tile_ownership_framing_reported,tile_ownership,stuck,FRAMING_DROPS=false,tile reported with a word from another period))
$(eval $(call model_variant,reg_handshake_no_ack_wait,reg_handshake,off,FABRIC_WAITS_ACK_LOW=false,access completed on a stale acknowledge))
$(eval $(call model_variant,reg_handshake_single_settle,reg_handshake,off,SETTLE=1,access completed on a stale acknowledge))
$(eval $(call model_variant,reg_handshake_no_core_hold,reg_handshake,off,ERROR_FROM_CORE=false CORE_HOLDS_RESET=false,ERROR access has no lasting effect))
$(eval $(call model_variant,reg_handshake_fabric_error,reg_handshake,off,ERROR_FROM_CORE=false,ERROR access has no lasting effect))
