RTL ?= ../../../rtl
BUILD = ../../../build/wq/tb_wq
SOURCES = tb_work_queues.v $(RTL)/work_queues.v $(RTL)/wq_ingress.v $(RTL)/wq_desc_queue.v \
          $(RTL)/wq_reg_master.v $(RTL)/wq_egress.v $(RTL)/replay_buffer.v \
          $(RTL)/rb_free_list.v $(RTL)/rb_block_table.v $(RTL)/ram_sdp.v $(RTL)/ram_sdp_lut.v

.PHONY: test ooc
test:
	mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -o $(BUILD)/sim $(SOURCES)
	vvp -n $(BUILD)/sim | tee $(BUILD)/sim.log
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUILD)/sim.log

OOC = ../../../build/wq/ooc_work_queues
OOC_RTL = $(addprefix $(RTL)/,work_queues.v wq_ingress.v wq_desc_queue.v wq_reg_master.v wq_egress.v \
          ram_sdp.v ram_sdp_lut.v)
SEED ?= 1

.PHONY: ooc-synth
ooc-synth: $(OOC)/work_queues.json

$(OOC)/work_queues.json: $(OOC_RTL) port_levels.py
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/synth.log -p "read_verilog $(OOC_RTL); synth_ecp5 -nowidelut -top work_queues -json $(OOC)/synth.json; tee -o $(OOC)/stat.txt stat"
	python3 port_levels.py $(OOC)/synth.json work_queues > $(OOC)/port_levels.txt || (cat $(OOC)/port_levels.txt; exit 1)
	tail -1 $(OOC)/port_levels.txt
	printf 'ctx.addClock("clk_engine", 111)\n' > $(OOC)/clocks.py
	mv $(OOC)/synth.json $@

# Seeds can run side by side once ooc-synth has finished.
ooc: $(OOC)/work_queues.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
	    --json $< --pre-pack $(OOC)/clocks.py --report $(OOC)/report_s$(SEED).json --log $(OOC)/pnr_s$(SEED).log
	grep "Max frequency for clock 'clk_engine'" $(OOC)/pnr_s$(SEED).log | tail -1
	grep "Max frequency for clock 'clk_engine'" $(OOC)/pnr_s$(SEED).log | tail -1 | grep -q "PASS at 111.00 MHz"
