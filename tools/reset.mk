# Four-state check of the top's control outputs after reset, in the simulator
#
#   make -f tools/reset.mk reset-check            the check
#   make -f tools/reset.mk reset-check-bad        the same with reset held off, which must fail

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RESET_DIR = $(PROJECT_ROOT)/build/reset

ICG_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/desna_sch.json'))['files']))")
BENCH = tests/reset/desna_sch_reset_tb.sv

.PHONY: reset-check reset-check-bad

$(RESET_DIR)/files.f: $(PROJECT_ROOT)/designs/desna_sch.json
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(RTL_FILES) model/fakeram7_256x32.sv $(BENCH) > $@
	printf -- '-v %s\n' $(ICG_MODEL) >> $@

reset-check: $(RESET_DIR)/files.f
	cd $(PROJECT_ROOT) && poppy sim -f $< --top desna_sch_reset_tb --seed 1 > $(RESET_DIR)/reset.log 2>&1 \
	  || { tail -5 $(RESET_DIR)/reset.log; exit 1; }
	tail -1 $(RESET_DIR)/reset.log | grep -x 'BENCH PASS'

reset-check-bad: $(RESET_DIR)/files.f
	cd $(PROJECT_ROOT) && if poppy sim -f $< --top desna_sch_reset_tb --seed 1 +skip_reset > $(RESET_DIR)/reset_bad.log 2>&1; \
	  then echo "the check passed without a reset"; exit 1; fi
	grep -A1 'BENCH FAIL' $(RESET_DIR)/reset_bad.log
