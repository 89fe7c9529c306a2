# Layout checks of CI on the placed levels, run from the project's root:
#
#   make -f tools/checks.mk check-floorplan check-placed equivalence-tile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
CPUS ?= 8-11
PIN = taskset -c $(CPUS)
LAYPNR ?= laypnr
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
CELL_LIBS = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(LIB_DIR)/fakeram7_256x32.lib

# levels
TILE_DIR = $(PROJECT_ROOT)/build/sch_tile
TOP_DIR = $(PROJECT_ROOT)/build/desna_sch
TILE_VIEWS = $(TILE_DIR)/views
TILE_MODES = func shift flow
TOP_MODES = func shift bist flow

TILE_ENV = TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS)" LIBS="$(CELL_LIBS)" ODB=$(TILE_DIR)/place.odb \
  TARGETS=flow/sch_tile/targets.tcl FLOW_CONFIG=flow/sch_tile/config.mk
TOP_ENV = TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS) $(TILE_VIEWS)/sch_tile.lef $(SRAM_LEF)" \
  LIBS="$(CELL_LIBS) $(TILE_VIEWS)/sch_tile_SS.lib $(SRAM_LIB)" ODB=$(TOP_DIR)/place.odb \
  TARGETS=flow/desna_sch/targets.tcl FLOW_CONFIG=flow/desna_sch/config.mk
RUN = $(PIN) $(LAYPNR) -threads $(THREADS) -exit

# A check prints its PASS, FAIL and SKIP lines and keeps its whole log: $(1) is the
# environment, $(2) the script and $(3) the log.
run_check = ( mkdir -p $(dir $(3)) && cd $(PROJECT_ROOT) && \
  { $(1) $(RUN) scripts/$(2).tcl > $(3) 2>&1 && status=0 || status=$$?; } && \
  { grep -E '^(PASS|FAIL|SKIP)|^$(2):' $(3) || tail -20 $(3); } && exit $$status )

# gatesyn names an SDC line that it could not run (SDC-002 and kin) by file and line, and
# laypnr's timer says that a name was not found or that a command does nothing.
scan_logs = ( for log in $(1); do [ -s $$log ] || { echo "FAIL  flow_logs           no log $$log"; exit 1; }; done && \
  matches=$$(grep -HE '\[SDC-[0-9]+\] [^ ]*\.sdc:[0-9]+:|WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1) || true) && \
  if [ -n "$$matches" ]; then echo "FAIL  flow_logs           constraints that match nothing:"; echo "$$matches" | head -20; exit 1; fi && \
  echo "PASS  flow_logs           $(words $(1)) logs of synthesis and layout, no constraint that matches nothing" )

.PHONY: check-floorplan check-placed equivalence-tile check-cases

check-floorplan: $(TILE_DIR)/place.odb
	@$(call run_check,$(TILE_ENV),check_floorplan,$(TILE_DIR)/checks/floorplan.log)
	@if [ -f $(TOP_DIR)/place.odb ]; then \
	  $(call run_check,$(TOP_ENV),check_floorplan,$(TOP_DIR)/checks/floorplan.log); \
	else \
	  echo "check-floorplan: no top placement, so only the tile was checked"; \
	fi

# Placement, supplies and the constraints of every mode, then the logs of synthesis and
# layout. A level runs all its checks before it fails.
check-placed: $(TILE_DIR)/place.odb
	@failed=0; \
	$(call run_check,$(TILE_ENV) REPORT_DIR=$(TILE_DIR)/checks,check_placed,$(TILE_DIR)/checks/placed.log) || failed=1; \
	for mode in $(TILE_MODES); do \
	  $(call run_check,$(TILE_ENV) REPORT_DIR=$(TILE_DIR)/checks MODE=$$mode SDC=constraints/sch_tile.$$mode.sdc,check_constraints,$(TILE_DIR)/checks/constraints_$$mode.log) \
	    || failed=1; \
	done; \
	$(call scan_logs,$(TILE_DIR)/synth.log $(wildcard $(TILE_DIR)/orfs/logs/asap7/sch_tile/base/*.log)) || failed=1; \
	exit $$failed
	@if [ -f $(TOP_DIR)/place.odb ]; then \
	  failed=0; \
	  $(call run_check,$(TOP_ENV) REPORT_DIR=$(TOP_DIR)/checks,check_placed,$(TOP_DIR)/checks/placed.log) || failed=1; \
	  for mode in $(TOP_MODES); do \
	    $(call run_check,$(TOP_ENV) REPORT_DIR=$(TOP_DIR)/checks MODE=$$mode SDC=constraints/desna_sch.$$mode.sdc,check_constraints,$(TOP_DIR)/checks/constraints_$$mode.log) \
	      || failed=1; \
	  done; \
	  $(call scan_logs,$(TOP_DIR)/synth.log $(wildcard $(TOP_DIR)/orfs/logs/asap7/desna_sch/base/*.log)) || failed=1; \
	  exit $$failed; \
	else \
	  echo "check-placed: no top placement, so only the tile was checked"; \
	fi

# Equivalence of the placed tile with the RTL. eqcheck refuses a path through a symbolic
# link and inputs in its working folder, so it runs in the real folder with the inputs in in/.
TILE_RTL = $(PROJECT_ROOT)/rtl/common/sch_pkg.sv \
  $(filter-out %/sch_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
EQ_JOB = $(PROJECT_ROOT)/tools/eqcheck_tile.yaml

# $(1) is the placed design, $(2) the folder of the run.
eqcheck_run = ( mkdir -p $(2) && work=$$(realpath $(2)) && rm -rf $$work/in $$work/*.json $$work/*.log && mkdir -p $$work/in && \
  cd $(PROJECT_ROOT) && \
  { TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS)" ODB=$(1) NETLIST=$$work/in/net.v REMOVE_PORTS='scan_out*' \
    $(RUN) scripts/write_compare_netlist.tcl > $$work/netlist.log 2>&1 || { tail -20 $$work/netlist.log; exit 5; }; } && \
  { $(PIN) $(GATESYN) ref --top sch_tile $(addprefix --lib ,$(CELL_LIBS)) --remove-port scan_out --threads $(THREADS) \
    -o $$work/in/ref.v --findings $$work/in/findings.txt $(TILE_RTL) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 5; }; } && \
  { grep -vE '^(wire|memory|module|file|box) ' $$work/in/findings.txt || true; } && \
  libs=$$(printf "'%s', " $(CELL_LIBS)) && \
  sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(THREADS)|" $(EQ_JOB) > $$work/job.yaml && \
  cd $$work && { $(PIN) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; } && \
  { grep -E 'Verdict|diagnosis' eqcheck.out || tail -5 eqcheck.out; } && \
  echo "eqcheck: exit $$status" && exit $$status )

equivalence-tile: $(TILE_DIR)/place.odb
	@$(call eqcheck_run,$(TILE_DIR)/place.odb,$(TILE_DIR)/eqcheck)

$(TILE_DIR)/place.odb:
	@echo "no tile placement: run make tile-place first"; exit 1

# Bad inputs that each check must fail on, made from the tile's placement by the scripts
# of tests/cases. This is kept out of CI.
CASES_DIR = $(PROJECT_ROOT)/build/cases
CASE_ENV = TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS)" ODB=$(TILE_DIR)/place.odb
expect_fail = if $(1); then echo "check-cases: $(2) passed a bad input"; exit 1; else echo "check-cases: $(2) failed, as it must"; fi

# Only a proof of difference counts here. A refused or undecided job says nothing of the fault.
expect_unequal = $(1) && status=0 || status=$$?; \
  if [ $$status -eq 1 ]; then echo "check-cases: $(2) found the difference, as it must"; \
  else echo "check-cases: $(2) ended with exit $$status, not 1"; exit 1; fi

check-cases: $(TILE_DIR)/place.odb
	mkdir -p $(CASES_DIR)
	cd $(PROJECT_ROOT) && $(CASE_ENV) DEF=$(CASES_DIR)/bad_floorplan.def \
	  $(RUN) tests/cases/break_floorplan.tcl > $(CASES_DIR)/break_floorplan.log 2>&1
	@$(call expect_fail,$(call run_check,$(TILE_ENV) DEF=$(CASES_DIR)/bad_floorplan.def,check_floorplan,$(CASES_DIR)/floorplan.log),check_floorplan)
	cd $(PROJECT_ROOT) && $(CASE_ENV) ODB_OUT=$(CASES_DIR)/bad_placement.odb \
	  $(RUN) tests/cases/break_placement.tcl > $(CASES_DIR)/break_placement.log 2>&1
	@$(call expect_fail,$(call run_check,$(TILE_ENV) ODB=$(CASES_DIR)/bad_placement.odb REPORT_DIR=$(CASES_DIR),check_placed,$(CASES_DIR)/placed.log),check_placed)
	cd $(PROJECT_ROOT) && sh tests/cases/break_constraints.sh constraints/sch_tile.func.sdc $(CASES_DIR)/bad_func.sdc
	@$(call expect_fail,$(call run_check,$(TILE_ENV) REPORT_DIR=$(CASES_DIR) MODE=func SDC=$(CASES_DIR)/bad_func.sdc,check_constraints,$(CASES_DIR)/constraints.log),check_constraints)
	cd $(PROJECT_ROOT) && $(PIN) $(GATESYN) -e "foreach lib {$(CELL_LIBS)} { read_liberty \$$lib }" \
	  "read_rtl -top sch_tile -include rtl/common $(TILE_RTL)" "link_design" \
	  "read_sdc -read_dir /opt/signoff $(CASES_DIR)/bad_func.sdc" > $(CASES_DIR)/synth.log 2>&1
	@$(call expect_fail,$(call scan_logs,$(CASES_DIR)/synth.log),flow_logs of synthesis)
	@$(call expect_fail,$(call scan_logs,$(CASES_DIR)/constraints.log),flow_logs of layout)
	cd $(PROJECT_ROOT) && $(CASE_ENV) ODB_OUT=$(CASES_DIR)/bad_netlist.odb \
	  $(RUN) tests/cases/break_netlist.tcl > $(CASES_DIR)/break_netlist.log 2>&1
	@$(call expect_unequal,$(call eqcheck_run,$(CASES_DIR)/bad_netlist.odb,$(CASES_DIR)/eqcheck),eqcheck)
