# Power of the full-load, 30% load and idle runs, and static IR drop, of both levels
#
#   make -f tools/power.mk power-tile ir-tile power-top ir-top
#   make -f tools/power.mk power-check-bad
#   make -f tools/power.mk breakdown breakdown-check-bad
#
# Activity comes from gate-level simulation in Verilator of the testbench's runs on the
# tile's routed netlist and the top's netlist (routed once build/desna_sch/final.v
# exists, else written from the placed top). Power and grid analysis run in laypnr.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 2
CPUS ?= 10-11
PIN = taskset -c $(CPUS)
LAYPNR ?= laypnr
VERILATOR ?= verilator
OBJCACHE ?= $(shell command -v ccache)
export CCACHE_DIR ?= $(PROJECT_ROOT)/build/power/ccache
RUN_LAYPNR = $(PIN) $(LAYPNR) -threads $(THREADS) -exit

POWER_DIR = $(PROJECT_ROOT)/build/power
SCRIPTS = $(PROJECT_ROOT)/scripts/power

# kit, typical corner
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT
CELL_LIBS = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SRAM_LIB = $(LIB_DIR)/fakeram7_256x32.lib
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
SUPPLY_V = 0.7

# Layouts under analysis, copied first so that a new layout run cannot mix versions
TILE_BUILD = $(PROJECT_ROOT)/build/sch_tile
TOP_BUILD = $(PROJECT_ROOT)/build/desna_sch
TOP_STAGE ?= $(if $(wildcard $(TOP_BUILD)/final.v),final,place)
TILE_IN = $(POWER_DIR)/tile/inputs
TOP_IN = $(POWER_DIR)/top/inputs
TILE_VIEW_TT = $(TILE_IN)/sch_tile_TT.lib

# Runs and their windows: first slot and length in slots. The full run's free traffic
# takes its last 64 slots (515 to 578), and the idle run ends in 80 quiet slots after its
# wake-up checks (from slot 85).
WORKLOADS = full load30 idle
WINDOW_full = 528 48
WINDOW_load30 = 64 96
WINDOW_idle = 90 64
SIM_DIR = $(POWER_DIR)/sim
ACTIVITY_DIR = $(POWER_DIR)/activity
SAIFS = $(foreach w,$(WORKLOADS),$(ACTIVITY_DIR)/$(w).saif)
SCOPE = power_bench/bench/dut
TILE_SCOPES = $(foreach t,0 1 2 3 4 5 6 7,$(SCOPE)/u_tile_$(t))

BENCH_FILES = $(PROJECT_ROOT)/rtl/common/sch_pkg.sv $(PROJECT_ROOT)/model/sch_model_pkg.sv \
  $(PROJECT_ROOT)/tb/desna_sch_tb.sv $(PROJECT_ROOT)/model/fakeram7_256x32.sv
POWER_BENCH = $(PROJECT_ROOT)/tests/power/power.vlt $(PROJECT_ROOT)/tests/power/power_bench.sv \
  $(PROJECT_ROOT)/tests/power/power_main.cpp

.PHONY: power-tile power-top ir-tile ir-top power-check-bad activity
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------------
# inputs

$(TILE_IN)/stamp: $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TILE_BUILD)/final.odb
	mkdir -p $(TILE_IN)
	cp $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef $(TILE_BUILD)/final.odb $(TILE_IN)/
	cd $(TILE_IN) && sha1sum final.v final.spef final.odb > inputs.sha1
	touch $@

# The tile's typical view only links the top's layout, whose tiles get their power by value.
$(TILE_VIEW_TT): $(TILE_BUILD)/views/sch_tile_TT.lib
	mkdir -p $(TILE_IN)
	cp $< $@

ifeq ($(TOP_STAGE),final)
$(TOP_IN)/stamp: $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.odb \
    $(TOP_BUILD)/reports/power_sources.toml
	mkdir -p $(TOP_IN)
	rm -f $(TOP_IN)/*
	cp $(TOP_BUILD)/final.v $(TOP_IN)/desna_sch.v
	cp $(TOP_BUILD)/final.spef $(TOP_IN)/desna_sch.spef
	cp $(TOP_BUILD)/final.odb $(TOP_IN)/desna_sch.odb
	cp $(TOP_BUILD)/reports/power_sources.toml $(TOP_IN)/
	cd $(TOP_IN) && sha1sum desna_sch.v desna_sch.spef desna_sch.odb > inputs.sha1
	echo final > $(TOP_IN)/stage
	touch $@
else
# The placed top has no extracted parasitics and no clock tree: the netlist is written
# from it with parasitics estimated from the placement.
$(TOP_IN)/stamp: $(TOP_BUILD)/place.odb $(TOP_BUILD)/reports/power_sources.toml \
    $(TILE_IN)/stamp $(TILE_VIEW_TT) $(SCRIPTS)/export_placed.tcl
	mkdir -p $(TOP_IN)
	rm -f $(TOP_IN)/*
	cp $(TOP_BUILD)/place.odb $(TOP_IN)/desna_sch.odb
	cp $(TOP_BUILD)/reports/power_sources.toml $(TOP_IN)/
	cd $(PROJECT_ROOT) && LIBS="$(CELL_LIBS) $(TILE_VIEW_TT) $(SRAM_LIB)" ODB=$(TOP_IN)/desna_sch.odb \
	  SDC=constraints/desna_sch.func.sdc SET_RC_TCL=$(SET_RC_TCL) \
	  NETLIST_OUT=$(TOP_IN)/desna_sch.v SPEF_OUT=$(TOP_IN)/desna_sch.spef \
	  $(RUN_LAYPNR) $(SCRIPTS)/export_placed.tcl > $(TOP_IN)/export.log 2>&1 \
	  || { tail -20 $(TOP_IN)/export.log; exit 1; }
	cd $(TOP_IN) && sha1sum desna_sch.odb desna_sch.v desna_sch.spef > inputs.sha1
	echo place > $(TOP_IN)/stage
	touch $@
endif

# ---------------------------------------------------------------------------------
# gate-level simulation and activity

$(SIM_DIR)/cells.v: $(TILE_IN)/stamp $(TOP_IN)/stamp $(SCRIPTS)/cell_models.py
	mkdir -p $(SIM_DIR)
	python3 $(SCRIPTS)/cell_models.py --liberty $(CELL_LIBS) \
	  --netlist $(TILE_IN)/final.v $(TOP_IN)/desna_sch.v \
	  --empty $(foreach vt,L R,TAPCELL_ASAP7_75t_$(vt)) --out $@

$(SIM_DIR)/power_sim: $(SIM_DIR)/cells.v $(BENCH_FILES) $(POWER_BENCH)
	rm -rf $(SIM_DIR)/obj
	cd $(SIM_DIR) && $(PIN) $(VERILATOR) --cc --exe --build -j $(THREADS) --timing \
	  --trace-vcd --trace-underscore --top-module power_bench -Mdir obj \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=$(OBJCACHE)" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  --x-assign 0 --x-initial unique \
	  $(filter %.vlt,$(POWER_BENCH)) $(BENCH_FILES) $(SIM_DIR)/cells.v \
	  $(TILE_IN)/final.v $(TOP_IN)/desna_sch.v $(filter-out %.vlt,$(POWER_BENCH)) \
	  -o power_sim > $(SIM_DIR)/build.log 2>&1 || { grep -m20 '%Error' $(SIM_DIR)/build.log; exit 1; }
	cp $(SIM_DIR)/obj/power_sim $@

# The run must pass its own checks, and the window must open and close inside it.
$(SIM_DIR)/%.vcd: $(SIM_DIR)/power_sim
	cd $(SIM_DIR) && $(PIN) ./power_sim +test=$* \
	  +window_first=$(word 1,$(WINDOW_$*)) +window_slots=$(word 2,$(WINDOW_$*)) \
	  +vcd=$@ +verilator+rand+reset+2 +verilator+seed+1 > $*.log 2>&1 \
	  || { tail -20 $*.log; exit 1; }
	grep -x 'BENCH PASS' $(SIM_DIR)/$*.log
	grep '^power: window' $(SIM_DIR)/$*.log

$(ACTIVITY_DIR)/%.saif: $(SIM_DIR)/%.vcd $(SCRIPTS)/pin_activity.py
	mkdir -p $(ACTIVITY_DIR)
	window=($$(sed -n 's/^power: window \([0-9]*\) to \([0-9]*\) ps$$/\1 \2/p' $(SIM_DIR)/$*.log)); \
	python3 $(SCRIPTS)/pin_activity.py --vcd $< --netlist $(TILE_IN)/final.v $(TOP_IN)/desna_sch.v \
	  --top desna_sch --scope $(subst /,.,$(SCOPE)) --start $${window[0]} --end $${window[1]} \
	  --out $@ | tee $(ACTIVITY_DIR)/$*.txt

activity: $(SAIFS)

# ---------------------------------------------------------------------------------
# power

TILE_OUT = $(POWER_DIR)/sch_tile
TOP_OUT = $(POWER_DIR)/desna_sch
activity_list = $(foreach w,$(WORKLOADS),$(w) $(ACTIVITY_DIR)/$(w).saif)
source_lines = --source "netlist $(1), parasitics $(2), corner TT $(SUPPLY_V) V" \
  --source "checksums: $$(cat $(TILE_IN)/inputs.sha1 $(TOP_IN)/inputs.sha1 | tr -s ' \n' ' ')" \
  --source "activity: gate-level runs $(WORKLOADS) in Verilator on $(TILE_IN)/final.v and the $$(cat $(TOP_IN)/stage) top netlist" \
  --source "windows (first slot, slots): $(foreach w,$(WORKLOADS),$(w) $(WINDOW_$(w));)"

$(TILE_OUT)/power.txt: $(SAIFS) $(SCRIPTS)/power.tcl
	mkdir -p $(TILE_OUT)/reports
	cd $(PROJECT_ROOT) && LIBS="$(CELL_LIBS)" NETLISTS=$(TILE_IN)/final.v DESIGN=sch_tile \
	  SDC=constraints/sch_tile.func.sdc SPEF=$(TILE_IN)/final.spef TILE_SPEF= \
	  ACTIVITY="$(activity_list)" SCOPES="$(TILE_SCOPES)" RESULTS=$@.tmp REPORTS=$(TILE_OUT)/reports \
	  $(RUN_LAYPNR) $(SCRIPTS)/power.tcl > $(TILE_OUT)/power.log 2>&1 \
	  || { tail -20 $(TILE_OUT)/power.log; exit 1; }
	mv $@.tmp $@

$(TOP_OUT)/power.txt: $(SAIFS) $(SCRIPTS)/power.tcl
	mkdir -p $(TOP_OUT)/reports
	cd $(PROJECT_ROOT) && LIBS="$(CELL_LIBS) $(SRAM_LIB)" NETLISTS="$(TILE_IN)/final.v $(TOP_IN)/desna_sch.v" \
	  DESIGN=desna_sch SDC=constraints/desna_sch.func.sdc SPEF=$(TOP_IN)/desna_sch.spef \
	  TILE_SPEF=$(TILE_IN)/final.spef ACTIVITY="$(activity_list)" SCOPES=$(SCOPE) \
	  RESULTS=$@.tmp REPORTS=$(TOP_OUT)/reports \
	  $(RUN_LAYPNR) $(SCRIPTS)/power.tcl > $(TOP_OUT)/power.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/power.log; exit 1; }
	mv $@.tmp $@

# The summary of power-* leaves the IR drop out, and that of ir-* has both.
power-tile: $(TILE_OUT)/power.txt
	python3 $(SCRIPTS)/summary.py --level tile --power $< --ir-limit 0.8 \
	  $(call source_lines,$(TILE_IN)/final.v,$(TILE_IN)/final.spef) --out $(TILE_OUT)/summary.txt

power-top: $(TOP_OUT)/power.txt
	python3 $(SCRIPTS)/summary.py --level top --power $< --ir-limit 1.6 \
	  $(call source_lines,$(TOP_IN)/desna_sch.v,$(TOP_IN)/desna_sch.spef) --out $(TOP_OUT)/summary.txt

# ---------------------------------------------------------------------------------
# IR drop

# The tile's grid carries the busiest tile of each run. Its sources sit on its M6 pins
# where the top's M7 straps (10.8 um pitch) cross them.
$(TILE_OUT)/ir.log: $(TILE_OUT)/power.txt $(SCRIPTS)/ir.tcl
	mkdir -p $(TILE_OUT)/ir
	cd $(PROJECT_ROOT) && ODB=$(TILE_IN)/final.odb LIBS="$(CELL_LIBS)" \
	  SDC=constraints/sch_tile.func.sdc SPEF=$(TILE_IN)/final.spef SET_RC_TCL=$(SET_RC_TCL) \
	  SUPPLY_V=$(SUPPLY_V) SOURCES=pins PIN_LAYER=M6 STRAP_PITCH=10.8 SOURCE_SIZE=0.544 \
	  WORK=$(TILE_OUT)/ir \
	  ACTIVITY="$$(python3 $(SCRIPTS)/ir_inputs.py busiest $< $(activity_list))" \
	  $(RUN_LAYPNR) $(SCRIPTS)/ir.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# The top's grid is fed at the bumps' points on M9. Each tile draws the power of its own
# activity at its M6 pins, and each SRAM at least the SRAM floor.
SRAM_FLOOR_W = 1.0e-3
$(TOP_OUT)/ir.log: $(TOP_OUT)/power.txt $(TILE_VIEW_TT) $(TOP_IN)/stamp $(SCRIPTS)/ir.tcl
	mkdir -p $(TOP_OUT)/ir
	python3 $(SCRIPTS)/bump_sources.py $(TOP_IN)/power_sources.toml $(TOP_OUT)/ir/bumps.txt
	python3 $(SCRIPTS)/ir_inputs.py powers $< $(SRAM_FLOOR_W) $(TOP_OUT)/ir
	cd $(PROJECT_ROOT) && ODB=$(TOP_IN)/desna_sch.odb LIBS="$(CELL_LIBS) $(TILE_VIEW_TT) $(SRAM_LIB)" \
	  SDC=constraints/desna_sch.func.sdc SPEF=$(TOP_IN)/desna_sch.spef SET_RC_TCL=$(SET_RC_TCL) \
	  SUPPLY_V=$(SUPPLY_V) SOURCES=$(TOP_OUT)/ir/bumps.txt SOURCE_SIZE=1.6 WORK=$(TOP_OUT)/ir \
	  ACTIVITY="$(foreach w,$(WORKLOADS),$(w) $(ACTIVITY_DIR)/$(w).saif $(SCOPE) $(TOP_OUT)/ir/powers_$(w).txt)" \
	  $(RUN_LAYPNR) $(SCRIPTS)/ir.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

ir-tile: $(TILE_OUT)/power.txt $(TILE_OUT)/ir.log
	python3 $(SCRIPTS)/summary.py --level tile --power $< --ir $(TILE_OUT)/ir.log --ir-limit 0.8 \
	  $(call source_lines,$(TILE_IN)/final.v,$(TILE_IN)/final.spef) \
	  --source "grid $(TILE_IN)/final.odb, sources on the M6 pins every 10.8 um" --out $(TILE_OUT)/summary.txt

ir-top: $(TOP_OUT)/power.txt $(TOP_OUT)/ir.log
	python3 $(SCRIPTS)/summary.py --level top --power $< --ir $(TOP_OUT)/ir.log --ir-limit 1.6 \
	  $(call source_lines,$(TOP_IN)/desna_sch.v,$(TOP_IN)/desna_sch.spef) \
	  --source "grid $(TOP_IN)/desna_sch.odb, sources at the bumps' M9 feed points" --out $(TOP_OUT)/summary.txt

# ---------------------------------------------------------------------------------
# The summary must fail on a result without the idle run, and on an idle run whose
# activity was raised twentyfold, which breaks the 15% ratio. Each case must fail for
# its own reason, since the good result may fail on another limit.

BAD_DIR = $(POWER_DIR)/bad

power-check-bad: $(TILE_OUT)/power.txt
	mkdir -p $(BAD_DIR)/reports
	grep -v '^\(power\|annotation\) idle ' $< > $(BAD_DIR)/no_idle.txt
	if python3 $(SCRIPTS)/summary.py --level tile --power $(BAD_DIR)/no_idle.txt --ir-limit 0.8 \
	    --out $(BAD_DIR)/no_idle_summary.txt > /dev/null; then \
	  echo "power-check-bad: the check passed a result without the idle run"; exit 1; fi
	grep '^result FAIL: no power figures for workload idle' $(BAD_DIR)/no_idle_summary.txt
	python3 $(PROJECT_ROOT)/tests/power/scale_toggles.py $(ACTIVITY_DIR)/idle.saif $(BAD_DIR)/idle_x20.saif 20
	cd $(PROJECT_ROOT) && LIBS="$(CELL_LIBS)" NETLISTS=$(TILE_IN)/final.v DESIGN=sch_tile \
	  SDC=constraints/sch_tile.func.sdc SPEF=$(TILE_IN)/final.spef TILE_SPEF= \
	  ACTIVITY="full $(ACTIVITY_DIR)/full.saif load30 $(ACTIVITY_DIR)/load30.saif idle $(BAD_DIR)/idle_x20.saif" \
	  SCOPES="$(TILE_SCOPES)" RESULTS=$(BAD_DIR)/idle_x20.txt REPORTS=$(BAD_DIR)/reports \
	  $(RUN_LAYPNR) $(SCRIPTS)/power.tcl > $(BAD_DIR)/idle_x20.log 2>&1 \
	  || { tail -20 $(BAD_DIR)/idle_x20.log; exit 1; }
	if python3 $(SCRIPTS)/summary.py --level tile --power $(BAD_DIR)/idle_x20.txt --ir-limit 0.8 \
	    --out $(BAD_DIR)/idle_x20_summary.txt > /dev/null; then \
	  echo "power-check-bad: the check passed an idle run at twenty times its activity"; exit 1; fi
	grep -E '^  idle/full .* FAIL$$' $(BAD_DIR)/idle_x20_summary.txt
	echo "power-check-bad: the check failed on both bad inputs, as it must"

# ---------------------------------------------------------------------------------
# Power by cell category, register group and SRAM, from the same activity and layouts
# as power-top. The table fails on a missing workload or category, on categories that do
# not add up to the design's power, and on a total that differs from the power run's.

BREAKDOWN_DIR = $(POWER_DIR)/breakdown

.PHONY: breakdown

$(BREAKDOWN_DIR)/breakdown.txt: $(SAIFS) $(TILE_IN)/stamp $(TOP_IN)/stamp $(SCRIPTS)/breakdown.tcl
	mkdir -p $(BREAKDOWN_DIR)
	cd $(PROJECT_ROOT) && LIBS="$(CELL_LIBS) $(SRAM_LIB)" NETLISTS="$(TILE_IN)/final.v $(TOP_IN)/desna_sch.v" \
	  DESIGN=desna_sch SDC=constraints/desna_sch.func.sdc SPEF=$(TOP_IN)/desna_sch.spef \
	  TILE_SPEF=$(TILE_IN)/final.spef ACTIVITY="$(activity_list)" SCOPE=$(SCOPE) RESULTS=$@.tmp \
	  $(RUN_LAYPNR) $(SCRIPTS)/breakdown.tcl > $(BREAKDOWN_DIR)/breakdown.log 2>&1 \
	  || { tail -20 $(BREAKDOWN_DIR)/breakdown.log; exit 1; }
	mv $@.tmp $@

breakdown: $(BREAKDOWN_DIR)/breakdown.txt $(TOP_OUT)/power.txt
	python3 $(SCRIPTS)/breakdown.py --results $< --power $(TOP_OUT)/power.txt \
	  $(call source_lines,$(TOP_IN)/desna_sch.v,$(TOP_IN)/desna_sch.spef) \
	  --out $(BREAKDOWN_DIR)/summary.txt

# The breakdown must fail on a result without the idle run and on one that lost a single
# leakage line (the leakage no longer adds up), each for its own reason.
.PHONY: breakdown-check-bad

breakdown-check-bad: $(BREAKDOWN_DIR)/breakdown.txt $(TOP_OUT)/power.txt
	mkdir -p $(BAD_DIR)
	grep -v '^[a-z]* idle ' $< > $(BAD_DIR)/breakdown_no_idle.txt
	if python3 $(SCRIPTS)/breakdown.py --results $(BAD_DIR)/breakdown_no_idle.txt \
	    --power $(TOP_OUT)/power.txt --out $(BAD_DIR)/breakdown_no_idle_summary.txt > /dev/null 2>&1; then \
	  echo "breakdown-check-bad: the check passed a result without the idle run"; exit 1; fi
	grep '^result FAIL: no .* lines for workload idle' $(BAD_DIR)/breakdown_no_idle_summary.txt
	awk '/^leak full top logic L / && !done { done = 1; next } { print }' $< > $(BAD_DIR)/breakdown_one_leak.txt
	test $$(( $$(wc -l < $<) - $$(wc -l < $(BAD_DIR)/breakdown_one_leak.txt) )) -eq 1
	if python3 $(SCRIPTS)/breakdown.py --results $(BAD_DIR)/breakdown_one_leak.txt \
	    --power $(TOP_OUT)/power.txt --out $(BAD_DIR)/breakdown_one_leak_summary.txt > /dev/null 2>&1; then \
	  echo "breakdown-check-bad: the check passed a result with a leakage line removed"; exit 1; fi
	grep '^result FAIL: full: leakage of top logic by threshold voltage' $(BAD_DIR)/breakdown_one_leak_summary.txt
	echo "breakdown-check-bad: the check failed on both bad inputs, as it must"

# ---------------------------------------------------------------------------------
# Clock-gate duty on the RTL bench, in the power runs' windows (a measurement, no limit):
# for each kind of gate the share of cycles with its enable high, and for each tile the
# share in which its gate at the top is open and in which any gate below it asks for an
# edge. The simulator runs the bench with the probe bound in.

DUTY_DIR = $(POWER_DIR)/duty
DUTY_FILES = $(shell python3 -c 'import json; d = json.load(open("$(PROJECT_ROOT)/designs/desna_sch.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  model/fakeram7_256x32.sv tests/power/icg_model.sv tests/power/gate_duty.sv
WINDOW_SLOTS = $(word 1,$(WINDOW_$(1))) $(shell echo $$(( $(word 1,$(WINDOW_$(1))) + $(word 2,$(WINDOW_$(1))) - 1 )))

.PHONY: gate-duty

$(DUTY_DIR)/%.log: $(addprefix $(PROJECT_ROOT)/,$(DUTY_FILES))
	mkdir -p $(DUTY_DIR)
	cd $(PROJECT_ROOT) && printf '%s\n' $(DUTY_FILES) > $(DUTY_DIR)/$*.f
	cd $(PROJECT_ROOT) && $(PIN) poppy sim -f $(DUTY_DIR)/$*.f --top desna_sch_tb --seed 1 +test=$* \
	  +first_slot=$(word 1,$(call WINDOW_SLOTS,$*)) +last_slot=$(word 2,$(call WINDOW_SLOTS,$*)) > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

gate-duty: $(foreach w,$(WORKLOADS),$(DUTY_DIR)/$(w).log)
	python3 $(SCRIPTS)/gate_duty.py $^ $(DUTY_DIR)/summary.txt

# ---------------------------------------------------------------------------------
# Clock-gate work on the RTL bench, in the power runs' windows (a measurement, no limit):
# for each gate that could follow the traffic, the share of cycles with its enable high,
# with work behind it and with a register behind it taking a new value.

WORK_DIR = $(POWER_DIR)/work
WORK_FILES = $(filter-out tests/power/gate_duty.sv,$(DUTY_FILES)) tests/power/gate_work.sv

.PHONY: gate-work

$(WORK_DIR)/%.log: $(addprefix $(PROJECT_ROOT)/,$(WORK_FILES))
	mkdir -p $(WORK_DIR)
	cd $(PROJECT_ROOT) && printf '%s\n' $(WORK_FILES) > $(WORK_DIR)/$*.f
	cd $(PROJECT_ROOT) && $(PIN) poppy sim -f $(WORK_DIR)/$*.f --top desna_sch_tb --seed 1 +test=$* \
	  +first_slot=$(word 1,$(call WINDOW_SLOTS,$*)) +last_slot=$(word 2,$(call WINDOW_SLOTS,$*)) > $@.tmp 2>&1 \
	  || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

gate-work: $(WORK_DIR)/full.log $(WORK_DIR)/load30.log
	python3 $(SCRIPTS)/gate_work.py full=$(WORK_DIR)/full.log load30=$(WORK_DIR)/load30.log \
	  --out $(WORK_DIR)/summary.txt
