MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)
RUMUR     ?= rumur
CC        ?= cc
THREADS   := 2

.PHONY: all message pipeline pipeline-one-way broken deep clean

all: message pipeline pipeline-one-way

# CHECKED MODELS
# $(call check,name,source,sed script,rumur options,lines the script changes)
define check
	mkdir -p $(BUILD)
	sed -e '$(3)' $(MODEL_DIR)/$(2) > $(BUILD)/$(1).m
	test $$(diff $(MODEL_DIR)/$(2) $(BUILD)/$(1).m | grep -c '^>') -eq $(5)
	$(RUMUR) --threads $(THREADS) --pack-state off $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	$(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -60 $(BUILD)/$(1).log; exit 1; }
	grep -q 'No error found' $(BUILD)/$(1).log
	grep 'rules fired in' $(BUILD)/$(1).log
endef

message:
	$(call check,message,pws_message.m,,,0)

pipeline:
	$(call check,pipeline,pws_pipeline.m,,--deadlock-detection off,0)

pipeline-one-way:
	$(call check,pipeline_one_way,pws_pipeline.m,s/^  WAYS: 2; /  WAYS: 1; /; s/^  CHECK_DRAIN: false;/  CHECK_DRAIN: true;/,--deadlock-detection off,2)

# Wider runs, too slow for every change: three values in the message model,
# three requests in the pipeline model.
deep:
	$(call check,message_three_values,pws_message.m,s/^  VALUES: 2; /  VALUES: 3; /,,1)
	$(call check,pipeline_three_requests,pws_pipeline.m,s/^  REQUESTS: 2; /  REQUESTS: 3; /; s/^  SNOOPS: 2;/  SNOOPS: 1;/,--deadlock-detection off,2)

# BROKEN VARIANTS
# Each copy turns one fault on and must fail with the message given. They
# run on one thread, because two threads may report a longer trace first,
# with another message.
# $(call refute,name,source,constant,expected message,extra sed script,rumur options)
define refute
	mkdir -p $(BUILD)
	sed -e 's/^  $(3): false;/  $(3): true;/; $(5)' $(MODEL_DIR)/$(2) > $(BUILD)/$(1).m
	grep -q '^  $(3): true;' $(BUILD)/$(1).m
	$(RUMUR) --threads 1 --pack-state off $(6) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	if $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; then echo '$(1): passed, must fail'; exit 1; fi
	grep -q '$(4)' $(BUILD)/$(1).log || { echo '$(1): failed for another reason'; tail -60 $(BUILD)/$(1).log; exit 1; }
	echo '$(1): fails as expected'
endef

broken:
	$(call refute,message_arm_waits,pws_message.m,ARM_WAITS_FOR_ENTRY,liveness property "the engine drains,,)
	$(call refute,message_host_early,pws_message.m,HOST_PRESENTS_EARLY,ADD counted twice,,)
	$(call refute,message_data_overtakes,pws_message.m,DATA_OVERTAKES,refill data overtook,,)
	$(call refute,message_update_passes_snoop,pws_message.m,UPDATE_PASSES_SNOOP,unsnooped processor write,,)
	$(call refute,pipeline_no_forwarding,pws_pipeline.m,NO_WAIT_FORWARDING,wait that has already ended,,--deadlock-detection off)
	$(call refute,pipeline_no_hold,pws_pipeline.m,NO_ARM_HOLD,two arms take the same way,,--deadlock-detection off)
	$(call refute,pipeline_planned_hold,pws_pipeline.m,ARM_HOLD_AS_PLANNED,SET_FULL while a way,s/^  WAYS: 2; /  WAYS: 1; /,--deadlock-detection off)
	$(call refute,pipeline_no_snoop_to_copies,pws_pipeline.m,NO_SNOOP_TO_COPIES,resurrects an invalidated line,,--deadlock-detection off)
	$(call refute,pipeline_no_write_to_snoop,pws_pipeline.m,NO_WRITE_TO_SNOOP,equals host memory,,--deadlock-detection off)
	$(call refute,pipeline_no_read_through,pws_pipeline.m,NO_READ_THROUGH,snoop response,,--deadlock-detection off)

clean:
	rm -rf $(BUILD)
