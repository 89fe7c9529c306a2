# Flat timing, SLVT share and per-level figures of the tile and the top
#
#   make -f tools/flat.mk flat-timing slvt-share level-report
#   make -f tools/flat.mk flat-timing-bad slvt-share-bad level-report-bad

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD = $(PROJECT_ROOT)/build
FLAT_DIR = $(BUILD)/flat
SLVT_DIR = $(BUILD)/slvt
LEVELS_DIR = $(BUILD)/levels
TILE_DIR = $(BUILD)/sch_tile
TOP_DIR = $(BUILD)/desna_sch

THREADS ?= 4
CPUS ?= 8-11
LAYPNR ?= $(shell command -v laypnr)
RUN_LAYPNR = taskset -c $(CPUS) $(LAYPNR) -threads $(THREADS) -exit

# kit, with every threshold
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(LIB_DIR)/fakeram7_256x32.lib
LIBS_ss = $(call corner_libs,SS) $(SRAM_LIB)
LIBS_ff = $(call corner_libs,FF) $(SRAM_LIB)
TILE_VIEWS = $(TILE_DIR)/views

CORNERS = ss ff
MODES = func shift bist

.PHONY: flat-timing flat-timing-bad slvt-share slvt-share-bad level-report level-report-bad

# Top stage: the routed top once it exists, with its extracted wires and its tree, else the
# placed top with estimated wires. The placed top has no tree, so its clocks stay ideal.
TOP_STAGE = $(if $(wildcard $(TOP_DIR)/final.v),final,place)
ifeq ($(TOP_STAGE),final)
TOP_NETLIST = $(TOP_DIR)/final.v
TOP_SPEF = $(TOP_DIR)/final.spef
TOP_DEF = $(wildcard $(TOP_DIR)/final.def)
FLAT_CLOCKS = propagated
else
TOP_NETLIST = $(FLAT_DIR)/desna_sch_placed.v
TOP_SPEF = $(FLAT_DIR)/desna_sch_placed.spef
TOP_DEF = $(TOP_DIR)/place.def
FLAT_CLOCKS = ideal
endif

TILE_NETLIST = $(TILE_DIR)/final.v
TILE_SPEF = $(TILE_DIR)/final.spef

# placed top
$(FLAT_DIR)/desna_sch_placed.v: $(TOP_DIR)/place.odb $(PROJECT_ROOT)/flow/common/export_placed.tcl
	mkdir -p $(FLAT_DIR)
	cd $(PROJECT_ROOT) && TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS) $(TILE_VIEWS)/sch_tile.lef $(SRAM_LEF)" \
	  LIBS="$(call corner_libs,SS) $(TILE_VIEWS)/sch_tile_SS.lib $(SRAM_LIB)" ODB=$< \
	  SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl NETLIST_OUT=$@ SPEF_OUT=$(FLAT_DIR)/desna_sch_placed.spef \
	  $(RUN_LAYPNR) flow/common/export_placed.tcl > $(FLAT_DIR)/export_top.log 2>&1 \
	  || { tail $(FLAT_DIR)/export_top.log; exit 1; }

$(FLAT_DIR)/desna_sch_placed.spef: $(FLAT_DIR)/desna_sch_placed.v

# Flat timing, one session for each corner and mode
FLAT_INPUTS = $(TILE_NETLIST) $(TILE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) $(PROJECT_ROOT)/flow/common/flat_timing.tcl
FLAT_RUNS = $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(FLAT_DIR)/$(corner)_$(mode).txt))

# A cell that neither the netlists nor Liberty define becomes an empty box. Only cells
# without logic may do so.
flat_run = { cd $(PROJECT_ROOT) && LIBS="$(LIBS_$(1))" CORNER=$(1) MODE=$(2) CLOCKS=$(FLAT_CLOCKS) STAGE=$(TOP_STAGE) \
  TILE_NETLIST=$(3) TILE_SPEF=$(4) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  SDC=constraints/desna_sch.$(2).sdc $(RUN_LAYPNR) flow/common/flat_timing.tcl > $(5).log 2>&1 \
  && ! grep 'STA-0198' $(5).log | grep -v -E ' (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* is neither'; }

$(FLAT_DIR)/%.txt: $(FLAT_INPUTS)
	mkdir -p $(FLAT_DIR)
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(TILE_NETLIST),$(TILE_SPEF),$@) \
	  || { grep -h '^error\|ERROR' $@.log; tail -5 $@.log; exit 1; }
	grep -q '^end summary' $@.log || { echo "no summary in $@.log"; exit 1; }
	mv $@.log $@

# One row for each run, then the worst paths. A run whose summary lacks a figure fails.
FLAT_KEYS = setup_wns_ps setup_tns_ps setup_violating_endpoints hold_wns_ps hold_tns_ps \
  hold_violating_endpoints nets_without_parasitics_timed nets_without_parasitics_untimed
short_sha = $$(sha1sum $(1) | cut -c1-12)

$(FLAT_DIR)/summary.txt: $(FLAT_RUNS)
	{ echo "Flat timing of desna_sch with eight sch_tile copies flat (ps)"; \
	  echo "top: $(TOP_STAGE), $(TOP_NETLIST) ($(call short_sha,$(TOP_NETLIST))), $(notdir $(TOP_SPEF)) ($(call short_sha,$(TOP_SPEF)))"; \
	  echo "tile: $(TILE_NETLIST) ($(call short_sha,$(TILE_NETLIST))), $(notdir $(TILE_SPEF)) ($(call short_sha,$(TILE_SPEF)))"; \
	  echo "clocks: $(FLAT_CLOCKS)"; \
	  echo; \
	  printf '%-7s%-7s%10s%10s%7s%10s%10s%7s%8s%8s\n' "" "" setup "" "" hold "" "" "no RC" ""; \
	  printf '%-7s%-7s%10s%10s%7s%10s%10s%7s%8s%8s\n' corner mode WNS TNS ends WNS TNS ends timed untimed; \
	  for run in $^; do \
	    name=$$(basename $$run .txt); \
	    sed -n '/^summary/,/^end summary/p' $$run | awk -v keys="$(FLAT_KEYS)" -v corner=$${name%_*} -v mode=$${name#*_} ' \
	      { value[$$1] = $$2 } \
	      END { n = split(keys, key, " "); \
	        for (i = 1; i <= n; i++) \
	          if (!(key[i] in value) || value[key[i]] !~ /^(-?[0-9.]+|none)$$/) { print "unparsed " key[i] > "/dev/stderr"; exit 1 } \
	        printf "%-7s%-7s%10s%10s%7s%10s%10s%7s%8s%8s\n", corner, mode, value[key[1]], value[key[2]], value[key[3]], \
	          value[key[4]], value[key[5]], value[key[6]], value[key[7]], value[key[8]] }' \
	      || { echo "$$run: summary not understood" >&2; exit 1; }; \
	  done; \
	  inputs=$$(grep -h '^inputs ' $^ | sort -u); \
	  if [ $$(grep -l '^inputs ' $^ | wc -l) -ne $(words $^) ] || [ "$$inputs" != "inputs $(call short_sha,$(TOP_NETLIST)) $(call short_sha,$(TOP_SPEF)) $(call short_sha,$(TILE_NETLIST)) $(call short_sha,$(TILE_SPEF))" ]; then \
	    echo "the runs read different inputs, or inputs that have changed since" >&2; exit 1; fi; \
	  for run in $^; do \
	    echo; echo "worst paths, $$(basename $$run .txt) (slack, start, end)"; \
	    grep -E '^(setup|hold)_path ' $$run; \
	  done; } > $@.new
	mv $@.new $@
	cat $@

# Every run must meet setup and hold with every timed net annotated; six runs are read.
flat-timing: $(FLAT_DIR)/summary.txt
	awk 'table && NF == 10 { rows++; if ($$3 < 0 || $$6 < 0 || $$9 != 0) { \
	    print "flat timing: " $$1 " " $$2 " misses: setup " $$3 ", hold " $$6 ", timed nets without parasitics " $$9; bad++ } } \
	  /^corner mode/ { table = 1 } \
	  /^worst paths/ { table = 0 } \
	  END { if (rows != 6) { print "flat timing: " rows + 0 " of 6 runs read"; exit 1 } \
	    if (bad) exit 1; print "flat timing: every run meets setup and hold" }' $<

# The tile's parasitics without its port nets must leave timed nets bare.
$(FLAT_DIR)/bad/sch_tile.spef: $(TILE_SPEF)
	mkdir -p $(dir $@)
	awk '/^\*D_NET/ { block = $$0 "\n"; held = 1; port = 0; next } \
	  held { block = block $$0 "\n"; if (/^\*P /) port = 1; if (/^\*END/) { if (!port) printf "%s", block; held = 0 }; next } \
	  { print }' $< > $@

flat-timing-bad: $(FLAT_DIR)/bad/sch_tile.spef $(FLAT_INPUTS)
	if $(call flat_run,ss,func,$(TILE_NETLIST),$<,$(FLAT_DIR)/bad/ss_func.txt); then \
	  echo "flat-timing-bad: the check passed on tile parasitics without port nets"; exit 1; fi
	grep -H '^error' $(FLAT_DIR)/bad/ss_func.txt.log
	echo "flat-timing-bad: the check failed on tile parasitics without port nets, as it must"

# SLVT share by count and area, eight tiles and the top
SLVT_LEFS = $(CELL_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/sch_tile.lef
SLVT_ARGS = --lef "$(SLVT_LEFS)" --copies 8 --limit-from $(PROJECT_ROOT)

$(SLVT_DIR)/summary.txt: $(TILE_NETLIST) $(TILE_DIR)/final.def $(TOP_NETLIST) $(TOP_DEF) $(PROJECT_ROOT)/scripts/slvt_share.py
	mkdir -p $(SLVT_DIR)
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(SLVT_ARGS) \
	  --tile $(TILE_NETLIST) --tile-def $(TILE_DIR)/final.def \
	  --top $(TOP_NETLIST) $(if $(TOP_DEF),--top-def $(TOP_DEF)) --out $@.new
	mv $@.new $@
	cat $@

slvt-share: $(SLVT_DIR)/summary.txt

# Every RVT cell of the tile made SLVT: far over the limit
slvt-share-bad: $(TILE_NETLIST) $(TILE_DIR)/final.def $(TOP_NETLIST) $(TOP_DEF)
	mkdir -p $(SLVT_DIR)/bad
	sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' $(TILE_NETLIST) > $(SLVT_DIR)/bad/sch_tile.v
	if python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(SLVT_ARGS) \
	    --tile $(SLVT_DIR)/bad/sch_tile.v --tile-def $(TILE_DIR)/final.def \
	    --top $(TOP_NETLIST) $(if $(TOP_DEF),--top-def $(TOP_DEF)) --out $(SLVT_DIR)/bad/summary.txt; then \
	  echo "slvt-share-bad: the check passed with every RVT cell of the tile made SLVT"; exit 1; fi
	echo "slvt-share-bad: the check failed with every RVT cell of the tile made SLVT, as it must"

# Utilization, clock latency and skew of each level, one session for each level and corner
TOP_LEVEL_STAGE = $(firstword $(foreach stage,final cts place,$(if $(wildcard $(TOP_DIR)/$(stage).odb),$(stage))))
TOP_LEVEL_SPEF = $(if $(filter final,$(TOP_LEVEL_STAGE)),$(TOP_DIR)/final.spef)

level_run = cd $(PROJECT_ROOT) && TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS) $(4)" LIBS="$(5)" \
  ODB=$(2) $(if $(3),SPEF=$(3)) SDC=$(6) SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
  STAGE=$(basename $(notdir $(2))) CORNER=$(7) \
  $(RUN_LAYPNR) flow/common/level_report.tcl > $(1) 2>&1

LEVEL_RUNS = $(foreach corner,$(CORNERS),$(LEVELS_DIR)/sch_tile_$(corner).txt $(LEVELS_DIR)/desna_sch_$(corner).txt)
TOP_MACRO_LEFS = $(TILE_VIEWS)/sch_tile.lef $(SRAM_LEF)
top_libs = $(call corner_libs,$(1)) $(TILE_VIEWS)/sch_tile_$(1).lib $(SRAM_LIB)

$(LEVELS_DIR)/sch_tile_%.txt: $(TILE_DIR)/final.odb $(TILE_SPEF) $(PROJECT_ROOT)/flow/common/level_report.tcl
	mkdir -p $(LEVELS_DIR)
	$(call level_run,$@.log,$<,$(TILE_SPEF),,$(call corner_libs,$(shell echo $* | tr a-z A-Z)),constraints/sch_tile.func.sdc,$*) \
	  || { tail -5 $@.log; exit 1; }
	mv $@.log $@

$(LEVELS_DIR)/desna_sch_%.txt: $(TOP_DIR)/$(TOP_LEVEL_STAGE).odb $(PROJECT_ROOT)/flow/common/level_report.tcl
	mkdir -p $(LEVELS_DIR)
	$(call level_run,$@.log,$<,$(TOP_LEVEL_SPEF),$(TOP_MACRO_LEFS),$(call top_libs,$(shell echo $* | tr a-z A-Z)),constraints/desna_sch.func.sdc,$*) \
	  || { tail -5 $@.log; exit 1; }
	mv $@.log $@

$(LEVELS_DIR)/summary.txt: $(LEVEL_RUNS) $(PROJECT_ROOT)/scripts/level_report.py
	python3 $(PROJECT_ROOT)/scripts/level_report.py --out $@.new $(LEVEL_RUNS)
	mv $@.new $@
	cat $@

level-report: $(LEVELS_DIR)/summary.txt

# The tile without the parasitics of its port nets must fail in the session, and a report
# cut short before its figures must fail in the summary.
level-report-bad: $(FLAT_DIR)/bad/sch_tile.spef $(LEVEL_RUNS)
	mkdir -p $(LEVELS_DIR)/bad
	if ( $(call level_run,$(LEVELS_DIR)/bad/sch_tile_ss.txt,$(TILE_DIR)/final.odb,$<,,$(call corner_libs,SS),constraints/sch_tile.func.sdc,ss) ); then \
	  echo "level-report-bad: the tile's report passed without the parasitics of its port nets"; exit 1; fi
	grep -H '^error' $(LEVELS_DIR)/bad/sch_tile_ss.txt
	sed '/^clock_max_ps/,$$d' $(LEVELS_DIR)/sch_tile_ss.txt > $(LEVELS_DIR)/bad/sch_tile_ss_short.txt
	if python3 $(PROJECT_ROOT)/scripts/level_report.py --out $(LEVELS_DIR)/bad/summary.txt \
	    $(LEVELS_DIR)/bad/sch_tile_ss_short.txt $(filter-out %/sch_tile_ss.txt,$(LEVEL_RUNS)); then \
	  echo "level-report-bad: the summary passed on a report cut short"; exit 1; fi
	echo "level-report-bad: both failed on their doctored inputs, as they must"
