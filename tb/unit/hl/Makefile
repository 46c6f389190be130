ROOT := ../../..
BUILD := $(ROOT)/build/hl/unit
RTL := $(addprefix $(ROOT)/rtl/,host_link.v hl_core.v hl_rx_phy.v hl_tx_phy.v hl_rx_train.v hl_rx_link.v \
	hl_tx_link.v hl_crc32.v hl_pad.v hl_fifo.v cdc_handshake.v reset_sync.v sync_bit.v ram_sdp.v ram_sdp_lut.v)
MODELS := $(addprefix $(ROOT)/sim/ecp5/,DELAYF.v IDDRX2F.v ODDRX2F.v CLKDIVF.v ECLKSYNCB.v ECLKBRIDGECS.v)
TB := tb_host_link.v hl_tb_source.v hl_tb_sink.v
DUPLICATE_RTL := $(addprefix $(ROOT)/rtl/,hl_rx_link.v hl_crc32.v hl_pad.v)

# Icarus, because the wire skews and DELAYF need transport delays longer than a bit.
all:
	@mkdir -p $(BUILD)
	@iverilog -g2012 -s tb_host_link -o $(BUILD)/tb_host_link.vvp $(TB) $(RTL) $(MODELS)
	@vvp -n $(BUILD)/tb_host_link.vvp | tee $(BUILD)/run.txt | grep -v finish
	@iverilog -g2012 -s tb_rx_duplicate -o $(BUILD)/tb_rx_duplicate.vvp tb_rx_duplicate.v $(DUPLICATE_RTL)
	@vvp -n $(BUILD)/tb_rx_duplicate.vvp | tee $(BUILD)/duplicate.txt | grep -v finish
	@python3 hl_crc_gen.py $(BUILD) && cmp -s $(BUILD)/hl_crc32.v $(ROOT)/rtl/hl_crc32.v \
		|| { echo "FAIL hl_crc32.v differs from its generator"; exit 1; }
	@grep -q "^[0-9]* passed, 0 failed" $(BUILD)/run.txt
	@grep -q "^[0-9]* passed, 0 failed" $(BUILD)/duplicate.txt
	@$(MAKE) --no-print-directory probe-fresh-gap
	@$(MAKE) --no-print-directory fresh-restart

# Fresh ready beat in the gap beat after a good trailer. PROBE_RX_LINK runs it on another copy.
PROBE_RX_LINK ?= $(ROOT)/rtl/hl_rx_link.v

probe-fresh-gap:
	@mkdir -p $(BUILD)
	@iverilog -g2012 -s tb_rx_fresh_gap -o $(BUILD)/tb_rx_fresh_gap.vvp tb_rx_fresh_gap.v $(PROBE_RX_LINK) \
		$(ROOT)/rtl/hl_crc32.v $(ROOT)/rtl/hl_pad.v
	@vvp -n $(BUILD)/tb_rx_fresh_gap.vvp | tee $(BUILD)/fresh_gap.txt | grep -v finish
	@grep -q "^[0-9]* passed, 0 failed" $(BUILD)/fresh_gap.txt \
		|| { echo "FAIL probe-fresh-gap, see $(BUILD)/fresh_gap.txt"; exit 1; }

# Restarts of the controller and the engine swept across packet starts. The lane
# training is left out, and the testbench gives aligned beats in its place.
FRESH_RTL ?= $(addprefix $(ROOT)/rtl/,hl_core.v hl_rx_link.v hl_tx_link.v hl_crc32.v hl_pad.v hl_fifo.v \
	cdc_handshake.v reset_sync.v sync_bit.v ram_sdp.v ram_sdp_lut.v)

fresh-restart:
	@mkdir -p $(BUILD)
	@iverilog -g2012 -s tb_fresh_restart -o $(BUILD)/tb_fresh_restart.vvp tb_fresh_restart.v hl_tb_source.v $(FRESH_RTL)
	@vvp -n $(BUILD)/tb_fresh_restart.vvp | tee $(BUILD)/fresh_restart.txt | grep -v finish
	@grep -q "^[0-9]* passed, 0 failed" $(BUILD)/fresh_restart.txt \
		|| { echo "FAIL fresh-restart, see $(BUILD)/fresh_restart.txt"; exit 1; }

# Place and route of the edge clocks and I/O cells on the board pins (not in CI).
prim:
	@mkdir -p $(BUILD)/prim
	@grep -E '"(ref_clk|board_rst_n|hrx_clk|htx_clk|hrx_data|htx_data)' $(ROOT)/constraints/pins.lpf > $(BUILD)/prim/pins.lpf
	@echo 'FREQUENCY PORT "hrx_clk" 250 MHZ;' >> $(BUILD)/prim/pins.lpf
	@echo 'FREQUENCY PORT "ref_clk" 125 MHZ;' >> $(BUILD)/prim/pins.lpf
	@TMPDIR=/tmp yosys -q -l $(BUILD)/prim/yosys.log -p "read_verilog hl_prim_check.v $(ROOT)/rtl/hl_rx_phy.v \
		$(ROOT)/rtl/hl_tx_phy.v; synth_ecp5 -top hl_prim_check -json $(BUILD)/prim/prim.json"
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/prim/prim.json \
		--lpf $(BUILD)/prim/pins.lpf --textcfg $(BUILD)/prim/prim.config > $(BUILD)/prim/nextpnr.log 2>&1
	@ecppack $(BUILD)/prim/prim.config $(BUILD)/prim/prim.bit
	@grep -E "Promoted|Max frequency" $(BUILD)/prim/nextpnr.log | tail -8

# Out-of-context timing of hl_core, whose clocks enter as ports (not in CI).
CORE := $(addprefix $(ROOT)/rtl/,hl_core.v hl_rx_train.v hl_rx_link.v hl_tx_link.v hl_crc32.v hl_pad.v \
	hl_fifo.v cdc_handshake.v reset_sync.v sync_bit.v ram_sdp.v ram_sdp_lut.v)
SEED ?= 1

OOC := $(BUILD)/ooc/seed$(SEED)

ooc:
	@mkdir -p $(OOC)
	@printf 'ctx.addClock("clk_hrx", 167)\nctx.addClock("clk_htx", 167)\nctx.addClock("clk_engine", 111)\n' \
		> $(OOC)/clocks.py
	@TMPDIR=/tmp yosys -q -l $(OOC)/yosys.log -p "read_verilog $(CORE); \
		synth_ecp5 -nowidelut -top hl_core -json $(OOC)/hl_core.json; tee -o $(OOC)/stat.txt stat"
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed $(SEED) \
		--json $(OOC)/hl_core.json --pre-pack $(OOC)/clocks.py --report $(OOC)/report.json \
		> $(OOC)/nextpnr.log 2>&1; status=$$?; grep -E "Max frequency" $(OOC)/nextpnr.log | tail -3; \
		exit $$status

.PHONY: all prim ooc probe-fresh-gap fresh-restart
