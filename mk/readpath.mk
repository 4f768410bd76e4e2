# READ PATH TESTS
# Included by the Makefile. Each test is one simulator run of one thread, so run it with -j4.
include tools/readpath.mk

READPATH_DIR := build/readpath
READPATH_TESTS := release tapload backpressure longslot
READPATH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
READPATH_BENCH := tb/kp_readpath_sram.sv tb/kp_tapfile_check.sv tb/kp_readpath_tb.sv
READPATH_CASES := $(wildcard tests/cases/readpath/*/*.hex)

.PHONY: readpath readpath-bad

# THE RTL
# A run passes when it exits 0 and ends on its PASS line.
$(READPATH_DIR)/rtl/%.log: $(READPATH_RTL) $(READPATH_BENCH) $(READPATH_CASES)
	@mkdir -p $(dir $@)
	@$(call readpath_files,$(basename $@).f,$(READPATH_RTL) $(READPATH_BENCH))
	$(call readpath_sim,$(basename $@).f,$*,$@.tmp) || (grep -E "READPATH|ERROR" $@.tmp | head -20; false)
	@grep -qx "READPATH PASS test $*" $@.tmp || (tail -20 $@.tmp; echo "$@: no PASS line"; false)
	@mv $@.tmp $@
	@grep -E "^(release of|tap-file loads|tap file:|stalls while|checked|READPATH)" $@

readpath: $(addprefix $(READPATH_DIR)/rtl/,$(addsuffix .log,$(READPATH_TESTS)))

# BROKEN COPIES
# Each copy is the RTL with one change, made by perl and held to its count of changed lines:
# gap_reverted takes back release 2.0's gap between two convolutions (one cycle of GAP again),
# long_slot_607 is mutant 32 (bit 8 of LAST_CHIP inverted in the compare of slot_long),
# capture_early loads the capture registers at the first edge after the read, free_at_last_read
# hands the slot buffer back to the writer as soon as the last stage's reads end, before its last
# phase does, while the lock holds as before, and load_lead_short starts a convolution one cycle
# earlier after its tap-file load.
READPATH_BAD := gap_reverted long_slot_607 capture_early free_at_last_read load_lead_short

READPATH_FILE_gap_reverted := kp_seq.sv
READPATH_EDIT_gap_reverted := s/\n\s+wait_count <= 4\x27\(GAP_CYCLES - 1\);//; \
    s/(GAP: begin\n)\s+wait_count <= wait_count - 4\x27d1;\n\s+if \(wait_count == \x270\) begin\n\s+state <= LOAD;\n\s+end\n/$$1                    state <= LOAD;\n/
READPATH_LINES_gap_reverted := 6

READPATH_FILE_long_slot_607 := kp_smp_in.sv
READPATH_EDIT_long_slot_607 := s/(assign slot_long = keep_sample && !smp_tlast && \(chip == )LAST_CHIP\);/$$1(LAST_CHIP ^ 10\x27h100));/
READPATH_LINES_long_slot_607 := 2

READPATH_FILE_capture_early := kp_repsum.sv
READPATH_EDIT_capture_early := s/assign load_slot0 = read_done /assign load_slot0 = read_cycle[0] /; \
    s/assign load_slot1 = read_done /assign load_slot1 = read_cycle[0] /; \
    s/assign load_replica = \{CELLS\{read_done\}\}/assign load_replica = {CELLS{read_cycle[0]}}/
READPATH_LINES_capture_early := 6

READPATH_FILE_free_at_last_read := kp_seq.sv
READPATH_EDIT_free_at_last_read := s/assign slot_free = release_slot;/assign slot_free = release_slot || ((state == DRAIN) \&\& (next == NEXT_END));/
READPATH_LINES_free_at_last_read := 2

READPATH_FILE_load_lead_short := kp_seq.sv
READPATH_EDIT_load_lead_short := s/wait_count <= 4\x27\(LOAD_LEAD - 2\);/wait_count <= 4\x27(LOAD_LEAD - 3);/
READPATH_LINES_load_lead_short := 2

$(READPATH_DIR)/%/copy.done: $(READPATH_RTL)
	rm -rf $(READPATH_DIR)/$* && mkdir -p $(READPATH_DIR)/$*
	cp -r rtl $(READPATH_DIR)/$*/
	perl -0pi -e '$(READPATH_EDIT_$*)' $(READPATH_DIR)/$*/rtl/$(READPATH_FILE_$*)
	test $$(diff rtl/$(READPATH_FILE_$*) $(READPATH_DIR)/$*/rtl/$(READPATH_FILE_$*) | grep -c '^[<>]') = $(READPATH_LINES_$*)
	touch $@

READPATH_BAD_LOGS := $(foreach copy,$(READPATH_BAD),$(addprefix $(READPATH_DIR)/$(copy)/,$(addsuffix .log,$(READPATH_TESTS))))
$(foreach copy,$(READPATH_BAD),$(eval $(addprefix $(READPATH_DIR)/$(copy)/,$(addsuffix .log,$(READPATH_TESTS))): \
    $(READPATH_DIR)/$(copy)/copy.done))

# A run on a broken copy may fail; readpath-bad judges its log.
$(READPATH_BAD_LOGS): $(READPATH_DIR)/%.log: $(READPATH_BENCH) $(READPATH_CASES)
	@$(call readpath_files,$(basename $@).f,$(addprefix $(READPATH_DIR)/$(dir $*),$(READPATH_RTL)) $(READPATH_BENCH))
	$(call readpath_sim,$(basename $@).f,$(notdir $*),$@.tmp,bad) || true
	@mv $@.tmp $@

# EXPECTED FAILURES
# The tests that each copy must fail, with the line that shows it; the copy passes the others.
READPATH_FAILS_gap_reverted := release tapload backpressure longslot
READPATH_SHOWS_gap_reverted := tap file written while convolution items still take their taps
READPATH_FAILS_long_slot_607 := longslot
READPATH_SHOWS_long_slot_607 := smp_tready 0 with a slot buffer free
READPATH_FAILS_capture_early := release tapload backpressure longslot
READPATH_SHOWS_capture_early := took an unsettled word
READPATH_FAILS_free_at_last_read := release tapload backpressure
READPATH_SHOWS_free_at_last_read := cycles before the tap header
READPATH_FAILS_load_lead_short := release tapload backpressure longslot
READPATH_SHOWS_load_lead_short := tap file written while convolution items still take their taps

# copy, test
define readpath_expect
	@if grep -q "^READPATH FAIL test $(2):" $(READPATH_DIR)/$(1)/$(2).log; then verdict=fails; \
	elif grep -qx "READPATH PASS test $(2)" $(READPATH_DIR)/$(1)/$(2).log; then verdict=passes; \
	else tail -5 $(READPATH_DIR)/$(1)/$(2).log; echo "$(1) $(2): no verdict"; exit 1; fi; \
	expected=$(if $(filter $(2),$(READPATH_FAILS_$(1))),fails,passes); \
	if [ $$verdict != $$expected ]; then echo "$(1) $(2): $$verdict, expected to be $$expected"; exit 1; fi; \
	if [ $$verdict = fails ]; then \
	    grep -m 1 "$(READPATH_SHOWS_$(1))" $(READPATH_DIR)/$(1)/$(2).log | sed 's/^/$(1) $(2): /' | grep . \
	        || (echo "$(1) $(2): fails, but without '$(READPATH_SHOWS_$(1))'"; exit 1); \
	else echo "$(1) $(2): passes, as expected"; fi

endef

readpath-bad: $(READPATH_BAD_LOGS)
	$(foreach copy,$(READPATH_BAD),$(foreach test,$(READPATH_TESTS),$(call readpath_expect,$(copy),$(test))))
	@echo "readpath-bad: every broken copy fails the tests that it must fail"
