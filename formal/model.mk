RUMUR ?= rumur
MODEL_BUILD ?= build/formal
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS ?= -O2 -mcx16

# chunk 2, look-ahead 2, ring 6, output buffer 2
MODEL_SMALL := -e 's/^  LOOK : 3;/  LOOK : 2;/' -e 's/^  RING : 8;/  RING : 6;/' -e 's/^  SLOTS : 3;/  SLOTS : 2;/'
MODEL_RESTART := $(MODEL_SMALL) -e 's/^  EARLY_RESTART : false;/  EARLY_RESTART : true;/'
MODEL_FAULT := $(MODEL_SMALL) -e 's/^  SHARED_FORWARD_QUEUE : false;/  SHARED_FORWARD_QUEUE : true;/'

# name, sed edits, lines the edits must change
define model_check
	sed $(2) formal/ring_protocol.m > $(MODEL_BUILD)/$(1).m
	@test "$$(diff formal/ring_protocol.m $(MODEL_BUILD)/$(1).m | grep -c '^>')" -eq $(3) \
		|| { echo "$(1): constants not found in formal/ring_protocol.m"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; echo $$? > $(MODEL_BUILD)/$(1).status
	@echo "$(1): exit $$(cat $(MODEL_BUILD)/$(1).status)"; grep -A 8 '^Status:' $(MODEL_BUILD)/$(1).log || true
endef

define model_pass
	@test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
		|| { echo "$(1): failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

.PHONY: model model-fault model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: model-tool
	$(call model_check,ring_protocol,-e '',0)
	$(call model_pass,ring_protocol)
	$(call model_check,ring_protocol_small,$(MODEL_SMALL),3)
	$(call model_pass,ring_protocol_small)
	$(call model_check,ring_protocol_restart,$(MODEL_RESTART),4)
	$(call model_pass,ring_protocol_restart)

# passes only when the shared arrival-ordered forward queue is reported as a deadlock
model-fault: model-tool
	$(call model_check,ring_protocol_fault,$(MODEL_FAULT),4)
	@test "$$(cat $(MODEL_BUILD)/ring_protocol_fault.status)" != 124 \
		&& grep -A 2 'error trace for' $(MODEL_BUILD)/ring_protocol_fault.log | grep -q deadlock \
		|| { echo "ring_protocol_fault: no deadlock reported, see $(MODEL_BUILD)/ring_protocol_fault.log"; exit 1; }
	@echo "ring_protocol_fault: deadlock reported, trace in $(MODEL_BUILD)/ring_protocol_fault.log"
