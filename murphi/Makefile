# Model checking of the block-ownership protocol with rumur

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIMEOUT ?= 300
CFLAGS := -O2 -mcx16 -std=c11
BUILD := $(abspath ../build/murphi)

.PHONY: all check findings mutants clean
.DELETE_ON_ERROR:

# Every verifier takes all the threads, so runs go one at a time.
.NOTPARALLEL:

all: check findings mutants

check: $(BUILD)/messages.pass $(BUILD)/messages_short.pass $(BUILD)/pipeline.pass

# Model variants
# A variant is the model with some constants or lines changed by sed. The
# recipe fails when sed changed nothing, so that a stale pattern never
# checks the unchanged model twice.
define variant
$(BUILD)/$(1).m: $(2) Makefile | $(BUILD)
	sed $(3) $(2) > $$@
	! cmp -s $(2) $$@
endef

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

SHORT := -e 's/^  TRAFFIC: 1;/  TRAFFIC: 0;/' \
         -e 's/^  CHECK_LIVENESS: false;/  CHECK_LIVENESS: true;/' \
         -e 's/^  WITH_RESET: false;/  WITH_RESET: true;/'
$(eval $(call variant,messages_short,messages.m,$(SHORT)))

# Verifiers
MESSAGE_RUNS := messages messages_short messages_pending messages_half \
                messages_reserve messages_flight messages_end messages_format
PIPELINE_RUNS := pipeline pipeline_grants pipeline_pops pipeline_register

$(MESSAGE_RUNS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(PIPELINE_RUNS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Passing runs
# The verifier must finish inside the time-out and report no error, and
# every cover statement counts as an error when it is not reached.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^	[0-9]+ states,' $(BUILD)/$*.log | sed 's/^	/$*: /'; \
	echo "$*: $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  tail -40 $(BUILD)/$*.log; echo "$*: FAILED (exit $$status)"; exit 1; \
	fi
	@touch $@

# Runs that must fail
# Each reading of the specification as written and each broken model must
# stop with its own message. These run on one thread, because with more the
# first error reported can differ from run to run.
define must_fail
$(BUILD)/$(1).c: THREADS := 1
$(BUILD)/$(1).fail: $(BUILD)/$(1).bin
	@rm -f $$@
	@timeout $(TIMEOUT) $$< > $(BUILD)/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ] || \
	   ! grep -A2 'error trace for' $(BUILD)/$(1).log | grep -qF '$(2)'; then \
	  tail -20 $(BUILD)/$(1).log; echo "$(1): did not fail with '$(2)'"; exit 1; \
	fi
	@echo "$(1): fails with '$(2)'"
	@touch $$@
endef

LITERAL := -e 's/^  WITH_RESET: true;/  WITH_RESET: false;/'

$(eval $(call variant,pipeline_grants,pipeline.m,$(LITERAL) -e 's/^  COUNT_SAME_CYCLE_GRANTS: true;/  COUNT_SAME_CYCLE_GRANTS: false;/'))
$(eval $(call must_fail,pipeline_grants,more queue entries reserved than free))

$(eval $(call variant,pipeline_pops,pipeline.m,$(LITERAL) -e 's/^  ONE_DISPATCH_READ: true;/  ONE_DISPATCH_READ: false;/'))
$(eval $(call must_fail,pipeline_pops,port A has two dispatch reads in one cycle))

$(eval $(call variant,pipeline_register,pipeline.m,$(LITERAL) -e 's/^  REGISTER_READ_YIELDS: true;/  REGISTER_READ_YIELDS: false;/'))
$(eval $(call must_fail,pipeline_register,port A has a register read and a dispatch read in one cycle))

findings: $(BUILD)/pipeline_grants.fail $(BUILD)/pipeline_pops.fail $(BUILD)/pipeline_register.fail

# Broken message models
NO_LIVENESS := $(SHORT) -e 's/^  CHECK_LIVENESS: true;/  CHECK_LIVENESS: false;/'

$(eval $(call variant,messages_pending,messages.m,$(NO_LIVENESS) -e 's/^  return !e.write_pending &/  return true \&/'))
$(eval $(call must_fail,messages_pending,pushed block holds the wrong symbols))

$(eval $(call variant,messages_half,messages.m,$(NO_LIVENESS) -e 's/^         (e.fill_column != 0 | !e.half_busy\[e.fill_half\]) &/         true \&/'))
$(eval $(call must_fail,messages_half,write into a half that holds an unfetched block))

$(eval $(call variant,messages_reserve,messages.m,$(NO_LIVENESS) -e 's/^           queue_count + queue_reserved = QUEUE_DEPTH/           QUEUE_DEPTH < 0/'))
$(eval $(call must_fail,messages_reserve,queue and reservations within depth))

$(eval $(call variant,messages_flight,messages.m,$(NO_LIVENESS) -e 's/if !engine\[queue\[i\].context\].in_flight & !older then/if !older then/'))
$(eval $(call must_fail,messages_flight,one block of a context in the lanes))

$(eval $(call variant,messages_end,messages.m,$(NO_LIVENESS) -e 's/^      if engine\[c\].end_left then/      if true then/'))
$(eval $(call must_fail,messages_end,block end for a context not in flight))

$(eval $(call variant,messages_format,messages.m,$(NO_LIVENESS) -e '/^        e.fill_header := header;/d'))
$(eval $(call must_fail,messages_format,deadlock))

mutants: $(BUILD)/messages_pending.fail $(BUILD)/messages_half.fail \
         $(BUILD)/messages_reserve.fail $(BUILD)/messages_flight.fail \
         $(BUILD)/messages_end.fail $(BUILD)/messages_format.fail

clean:
	rm -rf $(BUILD)
