SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
TOP := rnic_top
RTL := $(sort $(wildcard rtl/*.v))
ECP5_MODELS := $(sort $(wildcard sim/ecp5/*.v))
TRELLIS_DB ?= /usr/local/share/trellis/database
IODB := $(TRELLIS_DB)/ECP5/LFE5U-85F/iodb.json
DEVICE := --85k --package CABGA381 --speed 8
LPF := constraints/pins.lpf constraints/timing.lpf
FLOORPLAN := constraints/floorplan.py
REGION_REPAIR := flow/region_repair.py
SEED := $(shell cat flow/seed)
RELEASE_SEEDS := $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4))
UNIT_TESTS := $(sort $(dir $(wildcard tb/unit/*/Makefile)))

.PHONY: all ci lint synth pack pincheck pincheck-selftest unit tb-smoke tb-long model model-selftest host-loopback host-interop gate-sim fourstate coverage \
        pnr pnr-routes pnr-seeds release-gate-selftest routed-selftest regions-selftest sync-inputs sync-inputs-selftest bit release \
        hold crossings mutants rates clean FORCE

all: bit

# CONTINUOUS INTEGRATION
ci:
	@bash flow/ci.sh

# LINT
lint:
	bash flow/lint.sh

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	@mkdir -p $(BUILD)/synth
	@python3 flow/content_stamp.py $@ $(RTL) flow/synth.ys

$(BUILD)/synth/rnic.json: $(BUILD)/synth/inputs.sha
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); script flow/synth.ys"

synth: $(BUILD)/synth/rnic.json
	@grep -A40 "=== design hierarchy ===\|Number of cells" $(BUILD)/synth/stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4|MULT18" | tail -8

# SYNCHRONIZER INPUTS
sync-inputs: $(BUILD)/synth/rnic.json
	python3 flow/check_sync_inputs.py $<

sync-inputs-selftest:
	bash flow/check_sync_inputs_selftest.sh $(BUILD)/sync_inputs_selftest

# PACK ONLY
$(BUILD)/pack/pack.log: $(BUILD)/synth/rnic.json $(LPF)
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $< $(addprefix --lpf ,$(LPF)) --pack-only --log $@ > /dev/null

pack: $(BUILD)/pack/pack.log

# PIN FILE CHECK
$(BUILD)/ports.json: $(RTL)
	@mkdir -p $(BUILD)
	yosys -q -p "read_verilog -DSYNTHESIS -lib $(filter-out rtl/$(TOP).v,$(RTL)); read_verilog -DSYNTHESIS rtl/$(TOP).v; hierarchy -top $(TOP); write_json $@"

pincheck: $(BUILD)/ports.json
	python3 flow/check_pins.py --iodb $(IODB) --lpf constraints/pins.lpf --ports $<

pincheck-selftest: $(BUILD)/ports.json
	bash flow/check_pins_selftest.sh $(IODB) $<

# SIMULATION
unit:
	@failed=0; for dir in $(UNIT_TESTS); do $(MAKE) -C $$dir || failed=1; done; exit $$failed

tb-smoke:
	$(MAKE) -C tb smoke

tb-long:
	$(MAKE) -C tb long

model:
	$(MAKE) -C model

model-selftest:
	python3 model/test_ref.py

HOST_LINK_RTL := $(addprefix rtl/,host_link.v hl_core.v hl_rx_phy.v hl_tx_phy.v hl_rx_train.v hl_rx_link.v \
    hl_tx_link.v hl_crc32.v hl_pad.v hl_fifo.v cdc_handshake.v reset_sync.v sync_bit.v ram_sdp.v ram_sdp_lut.v)
HOST_LINK_PRIMS := $(addprefix sim/ecp5/,DELAYF.v IDDRX2F.v ODDRX2F.v CLKDIVF.v ECLKSYNCB.v ECLKBRIDGECS.v)

host-loopback:
	@mkdir -p $(BUILD)/hm
	verilator --binary --timing -Wall -j 2 --top-module host_loopback_tb -Mdir $(BUILD)/hm/obj_dir -o loopback \
	    sim/host_model.sv sim/host_loopback_tb.sv > $(BUILD)/hm/verilator_build.log 2>&1
	$(BUILD)/hm/obj_dir/loopback +hm_log=$(BUILD)/hm/host.jsonl | tee $(BUILD)/hm/loopback.log | grep -E "FAIL|passed"
	grep -q " passed, 0 failed" $(BUILD)/hm/loopback.log

host-interop:
	@mkdir -p $(BUILD)/hm
	iverilog -g2012 -s host_interop_tb -o $(BUILD)/hm/interop.vvp sim/host_interop_tb.sv $(HOST_LINK_RTL) \
	    $(HOST_LINK_PRIMS) sim/host_model.sv
	vvp -n $(BUILD)/hm/interop.vvp | tee $(BUILD)/hm/interop.log | grep -E "FAIL|passed"
	grep -q " passed, 0 failed" $(BUILD)/hm/interop.log

# RELEASE SIMULATIONS
gate-sim:
	bash flow/gate_sim.sh

fourstate:
	bash flow/fourstate.sh

coverage:
	bash flow/coverage.sh

# RATES
# The tables are printed even when the testbench does not build or a case fails to run.
rates:
	@mkdir -p $(BUILD)/rates
	@$(MAKE) -C tb top > $(BUILD)/rates/build.log 2>&1 || \
	    { echo "FAIL tb_top does not build (log $(BUILD)/rates/build.log)"; rm -f $(BUILD)/tb/top/Vtb_top; }
	python3 flow/rates.py

# PLACE AND ROUTE
# A seed reruns when the netlist, constraints or floorplan change in content.
# nextpnr's exit status is kept beside its reports, so that a run that failed
# timing can still be read and the checks below fail on it. The floorplan writes
# its cell-to-region assignment into the seed's folder, and the region repair
# and the region check read it from there.
define pnr_rule
$(BUILD)/pnr/seed$(1)/inputs.sha: FORCE
	@mkdir -p $(BUILD)/pnr/seed$(1)
	@python3 flow/content_stamp.py $$@ $(BUILD)/synth/rnic.json $(LPF) $(FLOORPLAN) $(REGION_REPAIR)

$(BUILD)/pnr/seed$(1)/nextpnr.status: $(BUILD)/pnr/seed$(1)/inputs.sha $(BUILD)/synth/rnic.json
	@rm -f $(BUILD)/pnr/seed$(1)/report.json $(BUILD)/pnr/seed$(1)/regions.json $$@
	REGION_ASSIGNMENT=$(BUILD)/pnr/seed$(1)/regions.json \
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/rnic.json $(addprefix --lpf ,$(LPF)) --placer static --pre-place $(FLOORPLAN) \
	    --pre-route $(REGION_REPAIR) --router router1 --seed $(1) --report $(BUILD)/pnr/seed$(1)/report.json --detailed-timing-report \
	    --write $(BUILD)/pnr/seed$(1)/routed.json --textcfg $(BUILD)/pnr/seed$(1)/rnic.config \
	    --sdf $(BUILD)/pnr/seed$(1)/rnic.sdf --log $(BUILD)/pnr/seed$(1)/pnr.log > /dev/null 2>&1; \
	  echo $$$$? > $$@; echo "seed $(1): nextpnr exit $$$$(cat $$@)"
endef
$(foreach seed,$(RELEASE_SEEDS),$(eval $(call pnr_rule,$(seed))))

# Every check runs, and the target fails at the end if any of them failed.
PNR_DIR := $(BUILD)/pnr/seed$(SEED)
pnr: $(PNR_DIR)/nextpnr.status
	@status=0; \
	[ "$$(cat $(PNR_DIR)/nextpnr.status)" = 0 ] || { echo "nextpnr exit $$(cat $(PNR_DIR)/nextpnr.status)"; status=1; }; \
	python3 flow/check_routed.py $(PNR_DIR)/routed.json $(PNR_DIR)/pnr.log || status=1; \
	python3 flow/timing_summary.py $(PNR_DIR) || status=1; \
	python3 flow/check_hold.py $(PNR_DIR)/rnic.sdf || status=1; \
	python3 flow/check_crossings.py $(PNR_DIR)/rnic.sdf $(PNR_DIR)/report.json || status=1; \
	python3 flow/check_regions.py $(PNR_DIR)/regions.json $(PNR_DIR)/routed.json || status=1; \
	python3 flow/plot_placement.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png || status=1; \
	exit $$status

# The committed seed and at least one other must pass every check.
pnr-routes: $(foreach seed,$(RELEASE_SEEDS),$(BUILD)/pnr/seed$(seed)/nextpnr.status)

pnr-seeds: $(foreach seed,$(RELEASE_SEEDS),$(BUILD)/pnr/seed$(seed)/nextpnr.status)
	python3 flow/release_gate.py --committed $(SEED) --build $(BUILD)/pnr --log $(BUILD)/pnr/gate.log $(RELEASE_SEEDS)

release-gate-selftest:
	bash flow/release_gate_selftest.sh $(BUILD)/gate_selftest

routed-selftest:
	bash flow/check_routed_selftest.sh $(BUILD)/routed_selftest

regions-selftest:
	bash flow/check_regions_selftest.sh $(BUILD)/regions_selftest

# A change of the committed seed packs the bitstream again.
$(BUILD)/rnic.bit: $(BUILD)/pnr/seed$(SEED)/nextpnr.status flow/seed
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/rnic.config $@

bit: $(BUILD)/rnic.bit

release:
	bash flow/release.sh

clean:
	rm -rf $(BUILD)/*
