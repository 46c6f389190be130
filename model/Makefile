BUILD ?= $(abspath ../build/model)
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --value-type int32_t --deadlock-detection stuck
CFLAGS = -std=c11 -O2 -mcx16

# One configuration per line: name, model, constant overrides.
# Fault budgets are split across configurations to keep each run under five minutes.
# Runs with two losses and a duplicate, a reclaim and a duplicate, or engine resets
# let a frame be overtaken by one later frame only, because two took them to the limit
# on a loaded machine.
PROTOCOL_RUNS = \
  protocol_net:protocol:MAX_LOSS=2,MAX_DUP=1,MAX_RECLAIM=0,MAX_INI_RESET=0,MAX_TGT_RESET=0,MAX_PASS=1 \
  protocol_net_pass2:protocol:MAX_LOSS=1,MAX_DUP=1,MAX_RECLAIM=0,MAX_INI_RESET=0,MAX_TGT_RESET=0 \
  protocol_reclaim:protocol:MAX_LOSS=1,MAX_DUP=0,MAX_RECLAIM=1,MAX_INI_RESET=0,MAX_TGT_RESET=0 \
  protocol_reclaim_dup:protocol:MAX_LOSS=0,MAX_DUP=1,MAX_RECLAIM=1,MAX_INI_RESET=0,MAX_TGT_RESET=0,MAX_PASS=1 \
  protocol_reset:protocol:MAX_LOSS=1,MAX_DUP=0,MAX_RECLAIM=0,MAX_INI_RESET=1,MAX_TGT_RESET=1,MAX_PASS=1

PIPELINE_RUNS = \
  pipeline_xyx:pipeline:FIRST_CASE=true,MAXOPS=3,MAX_ECC=0 \
  pipeline_all:pipeline:MAXOPS=4,MAX_ECC=0 \
  pipeline_ecc:pipeline:MAXOPS=3,MAX_ECC=1

# Each seeded fault must make its configuration fail.
NET = MAX_LOSS=2,MAX_DUP=1,MAX_RECLAIM=0,MAX_INI_RESET=0,MAX_TGT_RESET=0
RCL = MAX_LOSS=1,MAX_DUP=0,MAX_RECLAIM=1,MAX_INI_RESET=0,MAX_TGT_RESET=0
IRS = MAX_LOSS=1,MAX_DUP=0,MAX_RECLAIM=0,MAX_INI_RESET=1,MAX_TGT_RESET=0
TRS = MAX_LOSS=0,MAX_DUP=1,MAX_RECLAIM=1,MAX_INI_RESET=0,MAX_TGT_RESET=1
XYX = FIRST_CASE=true,MAXOPS=3,MAX_ECC=0
SEEDED_RUNS = \
  seed_reopen:protocol:$(NET),BUG_REOPEN=true \
  seed_any_conn:protocol:$(NET),BUG_ANY_CONN=true \
  seed_fail_open:protocol:$(NET),BUG_FAIL_OPEN=true \
  seed_append:protocol:$(NET),BUG_APPEND=true \
  seed_replay_cur:protocol:$(NET),BUG_REPLAY_CUR=true \
  seed_scrub_conn:protocol:$(IRS),BUG_SCRUB_CONN=true \
  seed_scrub_gen:protocol:$(TRS),BUG_SCRUB_GEN=true \
  seed_no_bypass:pipeline:$(XYX),BUG_NO_BYPASS=true \
  seed_short_table:pipeline:$(XYX),BUG_SHORT_TABLE=true \
  seed_no_stall:pipeline:$(XYX),BUG_NO_STALL=true \
  seed_no_busy:pipeline:BUG_NO_BUSY=true \
  seed_no_redirect:pipeline:BUG_NO_REDIRECT=true \
  seed_no_park_flag:pipeline:BUG_NO_PARK_FLAG=true \
  seed_fill_sram:pipeline:BUG_FILL_SRAM=true \
  seed_clean_evict:pipeline:BUG_CLEAN_EVICT=true

# Every delivered byte reaches the controller, with acks held and with acks sent at once
END_TO_END = MAX_LOSS=0,MAX_DUP=0,MAX_RECLAIM=0,MAX_INI_RESET=0,MAX_TGT_RESET=1,CHECK_END_TO_END=true
HELD_RUNS = \
  held_end_to_end:protocol:$(END_TO_END)

# Findings and the old ack rule, expected to fail
FINDING_RUNS = \
  finding_end_to_end:protocol:$(END_TO_END),HOLD_ACKS=false \
  finding_unbounded_delay:protocol:MAX_LOSS=1,MAX_DUP=0,MAX_RECLAIM=0,MAX_INI_RESET=0,MAX_TGT_RESET=0,MAX_PASS=40,HOLD_ACKS=false \
  finding_held_delay:protocol:MAX_LOSS=0,MAX_DUP=0,MAX_RECLAIM=0,MAX_INI_RESET=0,MAX_TGT_RESET=1,HELD_PASS=16,MAX_PASS=1

name = $(word 1,$(subst :, ,$(1)))
model = $(word 2,$(subst :, ,$(1)))
consts = $(subst $(comma), ,$(word 3,$(subst :, ,$(1))))
comma := ,

.PHONY: all protocol pipeline seeded findings held clean

all: protocol pipeline

protocol: $(foreach r,$(PROTOCOL_RUNS),$(BUILD)/$(call name,$(r)).pass)

pipeline: $(foreach r,$(PIPELINE_RUNS),$(BUILD)/$(call name,$(r)).pass)

seeded: $(foreach r,$(SEEDED_RUNS),$(BUILD)/$(call name,$(r)).caught)

findings: $(foreach r,$(FINDING_RUNS),$(BUILD)/$(call name,$(r)).caught) held

held: $(foreach r,$(HELD_RUNS),$(BUILD)/$(call name,$(r)).pass)

# RUN CONFIGURATION
define configure
$(BUILD)/$(call name,$(1)).m: $(call model,$(1)).m Makefile
	mkdir -p $(BUILD)
	cp $$< $$@
	for kv in $(call consts,$(1)); do \
	  key=$$$${kv%%=*}; value=$$$${kv#*=}; \
	  grep -Eq "^ *$$$$key:" $$@ || { echo "no constant $$$$key in $$<"; exit 1; }; \
	  sed -i -E "s/^( *$$$$key: *)[^;]+;/\1$$$$value;/" $$@; \
	done

$(BUILD)/$(call name,$(1)): $(BUILD)/$(call name,$(1)).m
	$(RUMUR) $(RUMUR_FLAGS) $$< --output $$@.c
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach r,$(PROTOCOL_RUNS) $(PIPELINE_RUNS) $(SEEDED_RUNS) $(FINDING_RUNS) $(HELD_RUNS),$(eval $(call configure,$(r))))

# A pass needs exit status 0 and the verifier's own summary line.
$(BUILD)/%.pass: $(BUILD)/%
	/usr/bin/time -f "%e s, %M KB" -o $<.time timeout $(LIMIT) $< > $<.log; \
	  status=$$?; cat $<.time; tail -n 1 $<.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	    grep -A 2 "error trace for" $<.log | tail -n 1; \
	    echo "FAIL $* (status $$status)"; exit 1; fi
	@echo "PASS $*"
	touch $@

# A seeded fault is caught when the verifier stops on an error within the limit.
$(BUILD)/%.caught: $(BUILD)/%
	timeout $(LIMIT) $< > $<.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $<.log; then \
	    grep -A 2 "error trace for" $<.log | tail -n 1; echo "CAUGHT $*"; \
	  else echo "MISSED $* (status $$status)"; exit 1; fi
	touch $@

clean:
	rm -rf $(BUILD)
