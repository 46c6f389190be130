RTL ?= ../../../rtl
BUILD = ../../../build/wq/tb_reg
SOURCES = tb_regs_cpl.v $(RTL)/regs_cpl.v $(RTL)/reg_file.v $(RTL)/reg_time.v $(RTL)/reg_mdio.v \
          $(RTL)/cpl_collect.v $(RTL)/cpl_errlog.v $(RTL)/cdc_handshake.v $(RTL)/sync_bit.v \
          $(RTL)/reset_sync.v $(RTL)/ram_sdp.v $(RTL)/ram_sdp_lut.v

.PHONY: test ooc ooc-synth
test:
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $(BUILD)/sim $(SOURCES)
	vvp -n $(BUILD)/sim | tee $(BUILD)/sim.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/sim.log

# OUT OF CONTEXT
OOC = ../../../build/reg/ooc
OOC_RTL = $(filter $(RTL)/%,$(SOURCES))
SEED ?= 1

ooc-synth: $(OOC)/regs_cpl.json

$(OOC)/regs_cpl.json: $(OOC_RTL)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth.log -p "read_verilog $(OOC_RTL); synth_ecp5 -nowidelut -top regs_cpl -json $@; tee -q -o $(OOC)/stat.txt stat"

ooc: $(OOC)/regs_cpl.json
	python3 boundary_levels.py $< --top regs_cpl --skip clk_engine clk_core rst_engine rst_config rst_core
	printf 'ctx.addClock("clk_engine", 111)\nctx.addClock("clk_core", 167)\n' > $(OOC)/clocks_s$(SEED).py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	    --json $< --pre-pack $(OOC)/clocks_s$(SEED).py --report $(OOC)/report_s$(SEED).json \
	    --log $(OOC)/pnr_s$(SEED).log > /dev/null 2>&1
	grep "Max frequency" $(OOC)/pnr_s$(SEED).log | tail -2 | tee $(OOC)/fmax_s$(SEED).txt
	test "$$(grep -c 'PASS at' $(OOC)/fmax_s$(SEED).txt)" = 2
