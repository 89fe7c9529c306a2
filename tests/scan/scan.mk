# Scan shift simulation of the routed tile and of the top
#
#   make -f tests/scan/scan.mk scan-shift-tile
#   make -f tests/scan/scan.mk scan-shift-top
#   make -f tests/scan/scan.mk scan-shift-bad

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SCAN_DIR = $(SCAN_ROOT)/build/scan
SCAN_CPUS ?= 8-9
SCAN_SHIFT = python3 $(SCAN_ROOT)/tests/scan/scan_shift.py --cpus $(SCAN_CPUS)
SCAN_TILE_NETLIST = $(SCAN_ROOT)/build/sch_tile/final.v
SCAN_SRAM_MODEL = $(SCAN_ROOT)/model/fakeram7_256x32.sv

# the top's routed netlist once it exists, else one written from its placement
SCAN_TOP_FINAL = $(wildcard $(SCAN_ROOT)/build/desna_sch/final.v)
SCAN_TOP_NETLIST ?= $(if $(SCAN_TOP_FINAL),$(SCAN_TOP_FINAL),$(SCAN_DIR)/desna_sch_place.v)

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad scan-shift-bad-drop scan-shift-bad-gate

scan-shift-tile: $(SCAN_TILE_NETLIST)
	$(SCAN_SHIFT) --top sch_tile --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_DIR)/tile

scan-shift-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	$(SCAN_SHIFT) --top desna_sch --netlist $(SCAN_TILE_NETLIST) --netlist $(SCAN_TOP_NETLIST) \
	  --model $(SCAN_SRAM_MODEL) --x-sources fakeram7_256x32 --out $(SCAN_DIR)/top

$(SCAN_DIR)/desna_sch_place.v: $(SCAN_ROOT)/build/desna_sch/place.odb $(SCAN_ROOT)/tools/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	cd $(SCAN_ROOT) && SCAN_ODB=$< SCAN_NETLIST=$@ taskset -c $(SCAN_CPUS) tools/scan_netlist.tcl \
	  > $(SCAN_DIR)/desna_sch_place.log 2>&1 || { tail $(SCAN_DIR)/desna_sch_place.log; exit 1; }

# Two broken copies of the tile, each checked against the chains of the real one. One
# flop dropped from chain 0 must leave it off the chains and fail chain 0 in the
# simulation. A clock gate whose test enable is tied low must fail the enable check
# and stop the flops behind it from shifting.
scan-shift-bad: scan-shift-bad-drop scan-shift-bad-gate
	@echo "scan-shift-bad: both broken tiles failed the trace and the simulation, as they must"

$(SCAN_DIR)/bad/good/chains.json: $(SCAN_TILE_NETLIST)
	$(SCAN_SHIFT) --top sch_tile --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_DIR)/bad/good --trace-only

scan-shift-bad-drop scan-shift-bad-gate: scan-shift-bad-%: $(SCAN_DIR)/bad/good/chains.json
	python3 $(SCAN_ROOT)/tests/scan/break_chain.py --fault $* $(SCAN_TILE_NETLIST) $(SCAN_DIR)/bad/$*.v
	if $(SCAN_SHIFT) --top sch_tile --netlist $(SCAN_DIR)/bad/$*.v --out $(SCAN_DIR)/bad/$* \
	  --chains-from $<; then echo "$@: the broken tile passed"; exit 1; fi
	grep -q '^trace: FAIL' $(SCAN_DIR)/bad/$*/report.txt
	grep -q '^simulation: FAIL' $(SCAN_DIR)/bad/$*/report.txt
	grep '^trace problem' $(SCAN_DIR)/bad/$*/report.txt
