ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mac/tb
RTL   := $(addprefix $(ROOT)/rtl/, mac.v mac_tx_frame.v mac_tx_serial.v mac_rx_parse.v mac_rx_fifo.v \
           mac_rx_split.v mac_crc32.v async_fifo.v cdc_handshake.v reset_sync.v sync_bit.v ram_sdp.v ram_sdp_lut.v)
PRIM  := $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/IDDRX1F.v $(ROOT)/sim/ecp5/DELAYG.v

.PHONY: all test lint ooc mutants clean
all: test

$(BUILD)/tb_mac.vvp: tb_mac.v $(RTL) $(PRIM)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s tb_mac tb_mac.v $(RTL) $(PRIM)

test: $(BUILD)/tb_mac.vvp
	cd $(BUILD) && vvp -n tb_mac.vvp | tee tb_mac.log
	grep -q '^[0-9]* passed, 0 failed' $(BUILD)/tb_mac.log

lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -I$(ROOT)/sim/ecp5 --top-module mac $(RTL)

# out-of-context synthesis and place and route
SEED ?=
OOC  := build/mac/ooc

ooc:
	mkdir -p $(ROOT)/$(OOC)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(OOC)/synth.log tb/unit/mac/synth.ys
	cd $(ROOT) && nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
		--pre-pack tb/unit/mac/clocks.py --json $(OOC)/mac.json $(if $(SEED),--seed $(SEED)) \
		--sdf $(OOC)/mac$(SEED).sdf -l $(OOC)/pnr$(SEED).log
	cd $(ROOT) && python3 flow/check_hold.py $(OOC)/mac$(SEED).sdf

mutants:
	python3 mutants.py

clean:
	rm -rf $(BUILD)
