CHECKS := build/checks

# The clock stage reorders the lane's chains by clock leaf and rewrites its chain file, so the lane checks
# read that stage's netlist or a later one.
LANE_CHECK_STAGE ?= clock
TOP_CHECK_STAGE ?= place
MACRO_MODELS := $(wildcard sim/*.v)

LANE_CONTROL := cfg_done,dma_req_ready,dma_rsp_valid,dma_rsp_last,dma_rsp_error,seq_tile_done,seq_error
TOP_CONTROL := noc_req_ready,noc_rsp_valid,ahb_hreadyout,ahb_hresp,irq_tile,irq_error

SCAN_LANE = python3 checks/scan_shift.py --simulate $(SIMULATE) --top rfft_lane --count 4 \
	--clocks clk --resets rst_n --models $(MACRO_MODELS)
# At power-up the top holds the lanes' rst_n low for at least six edges (rst_n stays low until hresetn has been low
# at three edges of hclk), and the configuration answer carries a completion through the first three edges of a
# lane reset, so the lane starts from all-X with a reset of three edges.
RESET_LANE = python3 checks/reset_states.py --simulate $(SIMULATE) --top rfft_lane --models $(MACRO_MODELS) \
	--clocks clk:1.0 --resets rst_n:clk --reset-cycles 3 --control $(LANE_CONTROL) --inputs "dma_rsp_ready=1'b1" \
	--settle 1

.PHONY: check-scan-lane check-scan-lane-selftest check-reset-lane check-reset-lane-selftest
.PHONY: check-scan-top check-reset-top check-gates-lane

check-gates-lane: check-scan-lane check-scan-lane-selftest check-reset-lane check-reset-lane-selftest

# lane

check-scan-lane: $(LANE)/$(LANE_CHECK_STAGE).odb
	$(SCAN_LANE) --netlist $(LANE)/$(LANE_CHECK_STAGE).v --chains rfft_lane=$(LANE)/scan_chains.txt \
	  --work $(CHECKS)/scan_lane

check-reset-lane: $(LANE)/$(LANE_CHECK_STAGE).odb
	$(RESET_LANE) --netlist $(LANE)/$(LANE_CHECK_STAGE).v --work $(CHECKS)/reset_lane

# Each copy of the netlist holds one fault, and the simulation must show it: a swap of two scan inputs
# shortens chain 1 by a flop, and chain 2 with an open scan input never leaves X.
# The chain list with two entries swapped must fail on the netlist trace alone.
SCAN_FAULTS := $(CHECKS)/selftest/scan
check-scan-lane-selftest: $(LANE)/$(LANE_CHECK_STAGE).odb
	@mkdir -p $(SCAN_FAULTS)
	python3 tests/netlist_fault.py --netlist $(LANE)/$(LANE_CHECK_STAGE).v --top rfft_lane \
	  --chains $(LANE)/scan_chains.txt --swap-scan-inputs 1 100 --output $(SCAN_FAULTS)/swap.v
	python3 tests/netlist_fault.py --netlist $(LANE)/$(LANE_CHECK_STAGE).v --top rfft_lane \
	  --chains $(LANE)/scan_chains.txt --open-scan-input 2 --output $(SCAN_FAULTS)/open.v
	python3 tests/netlist_fault.py --netlist $(LANE)/$(LANE_CHECK_STAGE).v --top rfft_lane \
	  --chains $(LANE)/scan_chains.txt --swap-chain-entries 3 10 --output $(SCAN_FAULTS)/scan_chains.txt
	@for fault in swap open list; do \
	  netlist=$(SCAN_FAULTS)/$$fault.v; chains=$(LANE)/scan_chains.txt; \
	  if [ $$fault = list ]; then netlist=$(LANE)/$(LANE_CHECK_STAGE).v; chains=$(SCAN_FAULTS)/scan_chains.txt; fi; \
	  if $(SCAN_LANE) --netlist $$netlist --chains rfft_lane=$$chains --work $(SCAN_FAULTS)/$$fault \
	      > $(SCAN_FAULTS)/$$fault.txt 2>&1; then \
	    cat $(SCAN_FAULTS)/$$fault.txt; echo "scan check passed the fault $$fault" >&2; exit 1; \
	  fi; \
	  cat $(SCAN_FAULTS)/$$fault.txt; \
	done
	@grep -Eq '^ +1 +[0-9]+ .*FAIL .*flushed after [0-9]+ cycles.* wrong bits' $(SCAN_FAULTS)/swap.txt
	@grep -Eq '^ +2 +[0-9]+ .*FAIL .*scan output never known' $(SCAN_FAULTS)/open.txt
	@grep -Eq '^ +3 +[0-9]+ .*FAIL .*is not fed from' $(SCAN_FAULTS)/list.txt
	@grep -Ec '^ +[0-9]+ .* PASS$$' $(SCAN_FAULTS)/swap.txt | grep -qx 3
	@echo "scan check failed the swapped, the open and the misordered chain, as it must"

# The flop behind cfg_done takes its own output as its next state, so reset never reaches it.
RESET_FAULTS := $(CHECKS)/selftest/reset
check-reset-lane-selftest: $(LANE)/$(LANE_CHECK_STAGE).odb
	@mkdir -p $(RESET_FAULTS)
	python3 tests/netlist_fault.py --netlist $(LANE)/$(LANE_CHECK_STAGE).v --top rfft_lane \
	  --hold-output cfg_done --output $(RESET_FAULTS)/hold.v
	@if $(RESET_LANE) --netlist $(RESET_FAULTS)/hold.v --work $(RESET_FAULTS)/hold > $(RESET_FAULTS)/hold.txt 2>&1; then \
	  cat $(RESET_FAULTS)/hold.txt; echo "reset check passed a flop without reset" >&2; exit 1; \
	fi
	@cat $(RESET_FAULTS)/hold.txt
	@grep -Eq '^cfg_done +control .*FAIL unknown' $(RESET_FAULTS)/hold.txt
	@grep -Ec '^[a-z_]+ +control .* PASS$$' $(RESET_FAULTS)/hold.txt | grep -qx 6
	@echo "reset check failed the flop without reset, as it must"

# top, with the lane netlist in its blocks

check-scan-top: $(TOP)/$(TOP_CHECK_STAGE).odb $(LANE)/$(LANE_CHECK_STAGE).odb
	python3 checks/scan_shift.py --simulate $(SIMULATE) --top rfft_top --count 35 --clocks clk,hclk \
	  --resets rst_n,hresetn --models $(MACRO_MODELS) \
	  --netlist $(TOP)/$(TOP_CHECK_STAGE).v --netlist $(LANE)/$(LANE_CHECK_STAGE).v \
	  --chains rfft_top=$(TOP)/scan_chains.txt --chains rfft_lane=$(LANE)/scan_chains.txt --work $(CHECKS)/scan_top

# Both resets fall together from power-up. The power-up rule keeps rst_n low until hresetn has been low at three
# rising edges of hclk (6.25 ns here), and eight cycles of each clock meet it without either reset rising at an
# edge of the other clock.
check-reset-top: $(TOP)/$(TOP_CHECK_STAGE).odb $(LANE)/$(LANE_CHECK_STAGE).odb
	python3 checks/reset_states.py --simulate $(SIMULATE) --top rfft_top --models $(MACRO_MODELS) \
	  --netlist $(TOP)/$(TOP_CHECK_STAGE).v --netlist $(LANE)/$(LANE_CHECK_STAGE).v \
	  --clocks clk:1.0,hclk:2.5 --resets rst_n:clk,hresetn:hclk --reset-cycles 8 --control $(TOP_CONTROL) \
	  --inputs "noc_rsp_ready=1'b1,ahb_hready=1'b1" --settle 7 --work $(CHECKS)/reset_top
