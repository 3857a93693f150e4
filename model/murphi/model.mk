# Murphi models of the replay protocol

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16
MODEL_LIMIT := 300

MODELS := replay_messages stage_k_pipeline

# Each change below breaks one rule of the protocol and must be caught.
replay_messages_BROKEN := TX_REWRITES_ACK:false REPEAT_TAKES_FAIL:true TX_RESEND:false FAILS_MAX:3 DUP_WHEN_PRESENT:false
stage_k_pipeline_BROKEN := ONE_UPDATE_POINT:false BYPASS_SEES_DRAIN:false HOLD_WRITE:false

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(MODELS:%=$(MODEL_BUILD)/%.caught)
	@echo "model: all models passed and every broken rule was caught"

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model: generating $*"
	$(MODEL_RUMUR) $< -o $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) -o $@ $< -lpthread

# Run the verifier, keep its log and print only the verdict lines.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@echo "model: checking $* (limit $(MODEL_LIMIT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E "cover|error|failed|deadlock|states, " $(MODEL_BUILD)/$*.log | grep -v "explored in"; \
	echo "model: $* finished with status $$rc in $$((end - start)) s"; \
	test $$rc -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log
	@touch $@

# Build each broken copy and require the verifier to report an error, not a timeout.
$(MODEL_BUILD)/%.caught: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)/broken
	@rm -f $@
	@for change in $($*_BROKEN); do \
	  name=$${change%%:*}; value=$${change#*:}; \
	  copy=$(MODEL_BUILD)/broken/$*-$$name; \
	  echo "model: $* with $$name = $$value must fail"; \
	  sed "s/^  $$name: .*;/  $$name: $$value;/" $< > $$copy.m; \
	  grep -q "^  $$name: $$value;" $$copy.m || exit 1; \
	  $(MODEL_RUMUR) $$copy.m -o $$copy.c || exit 1; \
	  $(MODEL_CC) -o $$copy.bin $$copy.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $$copy.bin > $$copy.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -q "error(s) found" $$copy.log; then \
	    echo "model: $* with $$name = $$value was not caught (status $$rc)"; exit 1; \
	  fi; \
	  grep -E "Assertion failed|invariant .* failed|liveness|deadlock" $$copy.log | head -1; \
	done
	@touch $@
