RTL := ../../../rtl
OUT := ../../../build/ini
OBJ := $(OUT)/obj_tb
SRC := $(RTL)/ram_sdp.v $(RTL)/ram_sdp_lut.v $(RTL)/ini_cam.v $(RTL)/ini_timer.v \
       $(RTL)/ini_stream.v $(RTL)/initiator.v
SEED ?= 1

all: run

$(OBJ)/Vtb_ini: $(SRC) tb_ini.sv
	mkdir -p $(OBJ)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module tb_ini \
		--Mdir $(OBJ) -o Vtb_ini $(SRC) tb_ini.sv

run: $(OBJ)/Vtb_ini
	$(OBJ)/Vtb_ini

# Descriptor wait under an ack stream (not in CI). PROBE_INITIATOR may name a
# copy of the initiator, and PROBE_ARGS may set +spacing=N.
PROBE_INITIATOR ?= $(RTL)/initiator.v
PROBE_SRC := $(RTL)/ram_sdp.v $(RTL)/ram_sdp_lut.v $(RTL)/ini_cam.v $(RTL)/ini_timer.v $(RTL)/ini_stream.v \
       $(PROBE_INITIATOR)
PROBE_OBJ := $(OUT)/obj_desc_wait

probe-descriptor-wait:
	mkdir -p $(PROBE_OBJ)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
		--top-module tb_ini_desc_wait --Mdir $(PROBE_OBJ) -o Vtb_ini_desc_wait $(PROBE_SRC) tb_ini_desc_wait.sv
	$(PROBE_OBJ)/Vtb_ini_desc_wait $(PROBE_ARGS)

lint:
	verilator --lint-only -Wall --top-module initiator $(SRC)

# out-of-context synthesis and place and route
$(OUT)/initiator.json: $(SRC) synth.ys
	mkdir -p $(OUT)
	TMPDIR=/tmp yosys -q -l $(OUT)/synth.log synth.ys

ooc: $(OUT)/initiator.json clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
		--pre-pack clocks.py --json $(OUT)/initiator.json --seed $(SEED) -l $(OUT)/pnr-$(SEED).log

# the same with the replay buffer, to time the block table walk across both
RB_SRC := $(RTL)/rb_free_list.v $(RTL)/rb_block_table.v $(RTL)/replay_buffer.v

$(OUT)/pair.json: $(SRC) $(RB_SRC) ooc_pair.v synth_pair.ys
	mkdir -p $(OUT)
	TMPDIR=/tmp yosys -q -l $(OUT)/pair_synth.log synth_pair.ys

ooc-pair: $(OUT)/pair.json clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
		--pre-pack clocks.py --json $(OUT)/pair.json --seed $(SEED) -l $(OUT)/pair_pnr-$(SEED).log

mutants:
	./mutants.sh

clean:
	rm -rf $(OBJ)

.PHONY: all run probe-descriptor-wait lint ooc ooc-pair mutants clean
