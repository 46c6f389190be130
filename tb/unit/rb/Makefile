RTL ?= ../../../rtl
BUILD = ../../../build/wq/tb_rb
SOURCES = tb_replay_buffer.v $(RTL)/replay_buffer.v $(RTL)/rb_free_list.v \
          $(RTL)/rb_block_table.v $(RTL)/ram_sdp.v $(RTL)/ram_sdp_lut.v

.PHONY: test boundary ooc
test:
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $(BUILD)/sim $(SOURCES)
	vvp -n $(BUILD)/sim | tee $(BUILD)/sim.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/sim.log

OOC = ../../../build/wq/ooc_replay_buffer
OOC_SOURCES = $(RTL)/replay_buffer.v $(RTL)/rb_free_list.v $(RTL)/rb_block_table.v \
              $(RTL)/ram_sdp.v $(RTL)/ram_sdp_lut.v
SEED ?= 1

# Synthesize once, then place and route each seed into its own folder.
$(OOC)/replay_buffer.json: $(OOC_SOURCES)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth.log -p "read_verilog $(OOC_SOURCES); synth_ecp5 -nowidelut -top replay_buffer -json $@; tee -o $(OOC)/stat.txt stat"

# The block table read stays combinational, because the initiator follows a
# chain one block per cycle. It is timed with the initiator by ooc-pair there.
boundary: $(OOC)/replay_buffer.json
	python3 boundary_depth.py $(OOC)/replay_buffer.json --top replay_buffer \
	    --skip clk_engine rst_engine --allow bt_rd_block

ooc: boundary
	mkdir -p $(OOC)/seed$(SEED)
	printf 'ctx.addClock("clk_engine", 111)\n' > $(OOC)/seed$(SEED)/clocks.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	    --json $(OOC)/replay_buffer.json --pre-pack $(OOC)/seed$(SEED)/clocks.py \
	    --report $(OOC)/seed$(SEED)/report.json --log $(OOC)/seed$(SEED)/pnr.log
