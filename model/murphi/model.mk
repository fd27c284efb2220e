MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD  := build/model_murphi
MODEL_LIMIT  := 300
MODEL_CC     := cc
MODEL_CFLAGS := -O2 -mcx16
RUMUR        := rumur
RUMUR_FLAGS  := --deadlock-detection off

# RUNS
# Every pass run must end with no error. Every fault run holds one rule of
# the interface back and must stop at the named assertion, one thread so
# that the first error found is always the same.
MODEL_PASS  := lb_groups lb_groups_pipe lb_groups_pipe_tall
MODEL_FAULT := lb_groups_open lb_groups_count lb_groups_pipe_open lb_groups_pipe_hold lb_groups_pipe_release

FAULT_lb_groups_open      := frame values of another frame
FAULT_lb_groups_count     := reader reads a line not written
FAULT_lb_groups_pipe_open := frame values of another frame
FAULT_lb_groups_pipe_hold := frame end of a frame not written
FAULT_lb_groups_pipe_release := frame values of another frame

$(addprefix $(MODEL_BUILD)/,$(MODEL_PASS:=.c)):  MODEL_THREADS := 4
$(addprefix $(MODEL_BUILD)/,$(MODEL_FAULT:=.c)): MODEL_THREADS := 1

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_PASS) $(MODEL_FAULT))
	$(foreach run,$(MODEL_PASS),$(call model_pass,$(run)))
	$(foreach run,$(MODEL_FAULT),$(call model_fault,$(run)))

define model_pass
	status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	test $$status -ne 124 || echo "$(1): time-out after $(MODEL_LIMIT) s"; \
	echo "$(1): $$(grep -E '^\s+[0-9]+ states' $(MODEL_BUILD)/$(1).log)"; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	
endef

define model_fault
	status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	test $$status -ne 124 || echo "$(1): time-out after $(MODEL_LIMIT) s"; \
	echo "$(1): $$(grep -E 'Assertion failed' $(MODEL_BUILD)/$(1).log)"; \
	test $$status -ne 0 -a $$status -ne 124 && grep -q 'Assertion failed: .*: $(FAULT_$(1))$$' $(MODEL_BUILD)/$(1).log
	
endef

# VARIANTS
$(MODEL_BUILD)/lb_groups.m: $(MODEL_DIR)/lb_groups.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/lb_groups_pipe.m: $(MODEL_DIR)/lb_groups_pipe.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/lb_groups_pipe_tall.m: $(MODEL_DIR)/lb_groups_pipe.m
	mkdir -p $(@D)
	sed -e 's/^\(  MAX_HEIGHT *: \)3;/\110;/' -e 's/^\(  PROGRESS *: \)true;/\1false;/' $< > $@
	grep -q '^  MAX_HEIGHT *: 10;' $@
	grep -q '^  PROGRESS *: false;' $@

$(MODEL_BUILD)/lb_groups_open.m: $(MODEL_DIR)/lb_groups.m
	mkdir -p $(@D)
	sed -e 's/^\(  OPEN_AFTER_CLOSE *: \)true;/\1false;/' $< > $@
	grep -q '^  OPEN_AFTER_CLOSE *: false;' $@

$(MODEL_BUILD)/lb_groups_count.m: $(MODEL_DIR)/lb_groups.m
	mkdir -p $(@D)
	sed -e 's/^\(  COUNT_AFTER_LINE_END *: \)true;/\1false;/' $< > $@
	grep -q '^  COUNT_AFTER_LINE_END *: false;' $@

$(MODEL_BUILD)/lb_groups_pipe_open.m: $(MODEL_DIR)/lb_groups_pipe.m
	mkdir -p $(@D)
	sed -e 's/^\(  OPEN_AFTER_CLOSE *: \)true;/\1false;/' -e 's/^\(  PROGRESS *: \)true;/\1false;/' $< > $@
	grep -q '^  OPEN_AFTER_CLOSE *: false;' $@

$(MODEL_BUILD)/lb_groups_pipe_hold.m: $(MODEL_DIR)/lb_groups_pipe.m
	mkdir -p $(@D)
	sed -e 's/^\(  WAIT_AFTER_HOLD *: \)true;/\1false;/' -e 's/^\(  PROGRESS *: \)true;/\1false;/' $< > $@
	grep -q '^  WAIT_AFTER_HOLD *: false;' $@

$(MODEL_BUILD)/lb_groups_pipe_release.m: $(MODEL_DIR)/lb_groups_pipe.m
	mkdir -p $(@D)
	sed -e 's/^\(  RELEASE_WAIT *: \)6;/\15;/' -e 's/^\(  MAX_HEIGHT *: \)3;/\110;/' -e 's/^\(  PROGRESS *: \)true;/\1false;/' $< > $@
	grep -q '^  RELEASE_WAIT *: 5;' $@

# VERIFIERS
.SECONDARY: $(addprefix $(MODEL_BUILD)/,$(MODEL_PASS:=.c) $(MODEL_FAULT:=.c))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
