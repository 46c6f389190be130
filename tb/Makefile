ROOT := $(abspath ..)
BUILD := $(ROOT)/build/tb
CASES := $(ROOT)/tests/cases

VERILATOR := verilator
IVERILOG := iverilog
VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2
ifeq ($(COVERAGE),1)
VFLAGS += --coverage-line
endif

ECP5_MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v)
NET_MODELS := $(ROOT)/sim/network_pkg.sv $(ROOT)/sim/phy_rgmii.sv $(ROOT)/sim/network.sv \
              $(ROOT)/sim/network_peer.sv $(ROOT)/sim/sram_zbt.sv
RTL := $(wildcard $(ROOT)/rtl/*.v)

SMOKE_CASES := $(sort $(wildcard $(CASES)/smoke_*.txt))
LONG_CASES := $(filter-out $(CASES)/rates_%,$(sort $(wildcard $(CASES)/*.txt)))

# Cases run side by side, each on one core.
JOBS ?= 4

.PHONY: smoke long ecp5 models top clean

# PRIMITIVE AND BOARD MODEL CHECKS
$(BUILD)/ecp5/Vtb_ecp5: tb_ecp5.sv $(ECP5_MODELS)
	mkdir -p $(BUILD)/ecp5
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/ecp5 --top-module tb_ecp5 tb_ecp5.sv $(ECP5_MODELS)

$(BUILD)/ecp5/tb_ecp5.vvp: tb_ecp5.sv $(ECP5_MODELS)
	mkdir -p $(BUILD)/ecp5
	$(IVERILOG) -g2012 -o $@ -s tb_ecp5 tb_ecp5.sv $(ECP5_MODELS)

$(BUILD)/models/Vtb_models: tb_models.sv $(NET_MODELS) $(ECP5_MODELS)
	mkdir -p $(BUILD)/models
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/models --top-module tb_models $(ROOT)/sim/network_pkg.sv tb_models.sv \
	    $(filter-out $(ROOT)/sim/network_pkg.sv,$(NET_MODELS)) $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/IDDRX1F.v

# TOP LEVEL
$(BUILD)/top/Vtb_top: tb_top.sv $(NET_MODELS) $(ECP5_MODELS) $(ROOT)/sim/host_model.sv $(RTL)
	mkdir -p $(BUILD)/top
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/top --top-module tb_top $(ROOT)/sim/network_pkg.sv tb_top.sv \
	    $(filter-out $(ROOT)/sim/network_pkg.sv,$(NET_MODELS)) $(ROOT)/sim/host_model.sv $(ECP5_MODELS) $(RTL)

top: $(BUILD)/top/Vtb_top


# RUNS
# Every run counts once. A binary that does not build, a crash, a time-out or a missing
# summary line is a failure.
define run_all
	@mkdir -p $(BUILD)/logs; pass=0; fail=0; \
	run() { name=$$1; shift; \
	    if "$$@" > $(BUILD)/logs/$$name.log 2>&1 && \
	       tail -n 20 $(BUILD)/logs/$$name.log | grep -Eq '^[0-9]+ passed, 0 failed$$'; then \
	        pass=$$((pass+1)); echo "PASS $$name"; \
	    else fail=$$((fail+1)); echo "FAIL $$name (log $(BUILD)/logs/$$name.log)"; fi; }; \
	$(MAKE) --no-print-directory $(BUILD)/ecp5/Vtb_ecp5 > $(BUILD)/logs/build_ecp5.log 2>&1; \
	run ecp5_verilator timeout 120 $(BUILD)/ecp5/Vtb_ecp5; \
	$(MAKE) --no-print-directory $(BUILD)/ecp5/tb_ecp5.vvp > $(BUILD)/logs/build_ecp5_icarus.log 2>&1; \
	run ecp5_icarus timeout 120 vvp -n $(BUILD)/ecp5/tb_ecp5.vvp; \
	$(MAKE) --no-print-directory $(BUILD)/models/Vtb_models > $(BUILD)/logs/build_models.log 2>&1; \
	run models timeout 300 $(BUILD)/models/Vtb_models; \
	$(MAKE) --no-print-directory $(BUILD)/top/Vtb_top > $(BUILD)/logs/build_top.log 2>&1 || \
	    echo "FAIL tb_top does not build (log $(BUILD)/logs/build_top.log)"; \
	JOBS=$(JOBS) bash $(ROOT)/flow/run_cases.sh $(BUILD)/top/Vtb_top $(BUILD)/logs $(2) $(1) > $(BUILD)/logs/cases.out; \
	grep -v ' passed, ' $(BUILD)/logs/cases.out; \
	counts=$$(tail -n 1 $(BUILD)/logs/cases.out | sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/\1 \2/p'); \
	if [ -n "$$counts" ]; then set -- $$counts; pass=$$((pass+$$1)); fail=$$((fail+$$2)); \
	else fail=$$((fail+1)); echo "FAIL case runner gave no summary"; fi; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0
endef

smoke:
	$(call run_all,$(SMOKE_CASES),900)

long:
	$(call run_all,$(LONG_CASES),7200)

clean:
	rm -rf $(BUILD)/ecp5 $(BUILD)/models $(BUILD)/top $(BUILD)/logs

ecp5: $(BUILD)/ecp5/Vtb_ecp5 $(BUILD)/ecp5/tb_ecp5.vvp
	$(BUILD)/ecp5/Vtb_ecp5
	vvp -n $(BUILD)/ecp5/tb_ecp5.vvp

models: $(BUILD)/models/Vtb_models
	$(BUILD)/models/Vtb_models
