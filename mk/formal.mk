# PROPERTY PROOFS
# Included by the Makefile; on its own (make -f mk/formal.mk formal) it reads the same sources.
# Run it without -j, since each proof target starts up to three provers of its own.
FORMAL_DIR := build/formal
FORMAL_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FORMAL_COMMON := $(FORMAL_RTL_FILES) formal/stand_ins.sv formal/prepare.py design.json

# rtl root, property files, defines, output, top (kingpost unless given)
formal_prepare = @mkdir -p $(dir $(4)) && echo "prepare $(4)" && FORMAL_RTL=$(1) FORMAL_PROPERTIES="$(2)" \
    FORMAL_DEFINES="$(3)" FORMAL_OUT=$(4) FORMAL_TOP=$(or $(5),kingpost) \
    yosys -q -l $(4:.il=.log) -y formal/prepare.py > /dev/null 2>&1 || (tail -n 20 $(4:.il=.log); false)

.PHONY: formal formal-slot-guards formal-read-spacing formal-word-count formal-chipgen-reset formal-half-sign \
    formal-macro-spacing formal-read-pipeline

formal: formal-slot-guards formal-read-spacing formal-word-count formal-chipgen-reset formal-macro-spacing \
    formal-read-pipeline

# SLOT BUFFER WRITE GUARDS
$(FORMAL_DIR)/slot_guards.il: $(FORMAL_COMMON) formal/slot_guards.sv
	$(call formal_prepare,.,formal/slot_guards.sv,,$@)

# A sequencer that leaves idle without a slot start takes buffer 0 while the writer fills it.
$(FORMAL_DIR)/slot_guards_bad.il: $(FORMAL_COMMON) formal/slot_guards.sv
	rm -rf $(FORMAL_DIR)/start_without_slot && mkdir -p $(FORMAL_DIR)/start_without_slot
	cp -r rtl $(FORMAL_DIR)/start_without_slot/
	sed -i 's/assign take = start_pending && (state == IDLE);/assign take = state == IDLE;/' \
	    $(FORMAL_DIR)/start_without_slot/rtl/kp_seq.sv
	test $$(diff rtl/kp_seq.sv $(FORMAL_DIR)/start_without_slot/rtl/kp_seq.sv | grep -c '^>') = 1
	$(call formal_prepare,$(FORMAL_DIR)/start_without_slot,formal/slot_guards.sv,GUARDS_ONLY,$@)

formal-slot-guards: $(FORMAL_DIR)/slot_guards.il $(FORMAL_DIR)/slot_guards_bad.il formal/slot_guards.sby
	sby -f -j 3 --prefix $(FORMAL_DIR)/slot_guards formal/slot_guards.sby

# READ SPACING OF THE SEQUENCER
# A read comes more than a slot of samples after reset. The sequencer of this copy starts a
# correlation phase at once instead, so that a short run reaches it.
FORMAL_SHORTCUT := $(FORMAL_DIR)/correlate_at_once
$(FORMAL_SHORTCUT)/rtl/kp_seq.sv: $(FORMAL_RTL_FILES)
	rm -rf $(FORMAL_SHORTCUT) && mkdir -p $(FORMAL_SHORTCUT)
	cp -r rtl $(FORMAL_SHORTCUT)/
	sed -i -e 's/assign take = start_pending && (state == IDLE);/assign take = state == IDLE;/' \
	    -e "s/state <= (cfg_mask == '0) ? EMPTY : LOAD;/state <= LOAD;/" \
	    -e 's/state <= RUN_CONV;/state <= RUN_CORR;/' $@
	test $$(diff rtl/kp_seq.sv $@ | grep -c '^>') = 3

$(FORMAL_DIR)/read_spacing.il: $(FORMAL_COMMON) formal/read_spacing.sv
	$(call formal_prepare,.,formal/read_spacing.sv,,$@,kp_seq)

# The shortcut sequencer is proved too, and its bad copy reads on every chip instead of every
# other one.
$(FORMAL_DIR)/read_spacing_shortcut.il: $(FORMAL_COMMON) formal/read_spacing.sv $(FORMAL_SHORTCUT)/rtl/kp_seq.sv
	$(call formal_prepare,$(FORMAL_SHORTCUT),formal/read_spacing.sv,,$@,kp_seq)

FORMAL_EVERY_CHIP := $(FORMAL_DIR)/read_every_chip
$(FORMAL_EVERY_CHIP)/rtl/kp_seq.sv: $(FORMAL_SHORTCUT)/rtl/kp_seq.sv
	rm -rf $(FORMAL_EVERY_CHIP) && mkdir -p $(FORMAL_EVERY_CHIP)
	cp -r $(FORMAL_SHORTCUT)/rtl $(FORMAL_EVERY_CHIP)/
	sed -i '/^    assign read = /s/ && !chip\[0\]//' $@
	test $$(diff $(FORMAL_SHORTCUT)/rtl/kp_seq.sv $@ | grep -c '^>') = 1

$(FORMAL_DIR)/read_spacing_bad.il: $(FORMAL_COMMON) formal/read_spacing.sv $(FORMAL_EVERY_CHIP)/rtl/kp_seq.sv
	$(call formal_prepare,$(FORMAL_EVERY_CHIP),formal/read_spacing.sv,,$@,kp_seq)

formal-read-spacing: $(FORMAL_DIR)/read_spacing.il $(FORMAL_DIR)/read_spacing_shortcut.il \
    $(FORMAL_DIR)/read_spacing_bad.il formal/read_spacing.sby
	sby -f -j 3 --prefix $(FORMAL_DIR)/read_spacing formal/read_spacing.sby

# READ SPACING AT EACH 512x64 MACRO
# One proof for each macro on the whole block, cut at the units that cannot drive its enable (see
# formal/README.rst). Each task runs one prover with its own time-out, four at a time.
SPACING_MACROS := slot0 slot1 rep0 rep1 rep2 rep3
SPACING_INDEX_slot0 := 0
SPACING_INDEX_slot1 := 1
SPACING_INDEX_rep0 := 2
SPACING_INDEX_rep1 := 3
SPACING_INDEX_rep2 := 4
SPACING_INDEX_rep3 := 5

$(FORMAL_DIR)/macro_spacing_%.il: $(FORMAL_COMMON) formal/macro_spacing.sv
	$(call formal_prepare,.,formal/macro_spacing.sv,SPACING_MACRO=$(SPACING_INDEX_$*),$@)

$(FORMAL_DIR)/macro_spacing_shortcut_%.il: $(FORMAL_COMMON) formal/macro_spacing.sv $(FORMAL_SHORTCUT)/rtl/kp_seq.sv
	$(call formal_prepare,$(FORMAL_SHORTCUT),formal/macro_spacing.sv,SPACING_MACRO=$(SPACING_INDEX_$*),$@)

# The sequencer of the failing runs reads on every chip. Slot buffer 1 is read only after a slot in it,
# so its copy also processes buffer 1 from reset.
FORMAL_EVERY_CHIP_1 := $(FORMAL_DIR)/read_every_chip_buffer1
$(FORMAL_EVERY_CHIP_1)/rtl/kp_seq.sv: $(FORMAL_EVERY_CHIP)/rtl/kp_seq.sv
	rm -rf $(FORMAL_EVERY_CHIP_1) && mkdir -p $(FORMAL_EVERY_CHIP_1)
	cp -r $(FORMAL_EVERY_CHIP)/rtl $(FORMAL_EVERY_CHIP_1)/
	sed -i "s/processing_buf <= 1'b0;/processing_buf <= 1'b1;/" $@
	test $$(diff $(FORMAL_EVERY_CHIP)/rtl/kp_seq.sv $@ | grep -c '^>') = 1

SPACING_BAD_ROOT = $(if $(filter slot1,$(1)),$(FORMAL_EVERY_CHIP_1),$(FORMAL_EVERY_CHIP))

$(FORMAL_DIR)/macro_spacing_bad_%.il: $(FORMAL_COMMON) formal/macro_spacing.sv $(FORMAL_EVERY_CHIP)/rtl/kp_seq.sv \
    $(FORMAL_EVERY_CHIP_1)/rtl/kp_seq.sv
	$(call formal_prepare,$(call SPACING_BAD_ROOT,$*),formal/macro_spacing.sv,SPACING_MACRO=$(SPACING_INDEX_$*),$@)

SPACING_MODELS := $(foreach kind,macro_spacing_ macro_spacing_shortcut_ macro_spacing_bad_, \
    $(addprefix $(FORMAL_DIR)/$(kind),$(addsuffix .il,$(SPACING_MACROS))))
SPACING_TASKS := $(SPACING_MACROS) $(addsuffix _shortcut,$(SPACING_MACROS)) $(addsuffix _bad,$(SPACING_MACROS))

# Each task is a run of its own, so that its time-out counts from its own start, and SPACING_JOBS of
# them run at a time.
SPACING_JOBS ?= 4

$(FORMAL_DIR)/macro_spacing_%/status: $(SPACING_MODELS) formal/macro_spacing.sby
	FORMAL_DIR=$(FORMAL_DIR) sby -f -d $(FORMAL_DIR)/macro_spacing_$* formal/macro_spacing.sby $* > /dev/null \
	    || (tail -5 $(FORMAL_DIR)/macro_spacing_$*/logfile.txt; false)

formal-macro-spacing: $(SPACING_MODELS)
	$(MAKE) -j$(SPACING_JOBS) -f mk/formal.mk $(addprefix $(FORMAL_DIR)/macro_spacing_,$(addsuffix /status,$(SPACING_TASKS))) \
	    FORMAL_DIR=$(FORMAL_DIR)
	@for task in $(SPACING_TASKS); do \
	    log=$(FORMAL_DIR)/macro_spacing_$$task/logfile.txt; \
	    echo "$$task: $$(cat $(FORMAL_DIR)/macro_spacing_$$task/status)," \
	        "$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$$/\1 s/p' $$log)"; \
	done

# READ PIPELINE
# From a read to the lanes no port reaches the word, proved on the whole block with the tap writer's
# and the normalizer's busy flags and the writer's waiting slot cut free (see formal/README.rst).
$(FORMAL_DIR)/read_pipeline.il: $(FORMAL_COMMON) formal/read_pipeline.sv
	$(call formal_prepare,.,formal/read_pipeline.sv,,$@)

# The shortcut's sequencer starts a slot with a correlation phase, and its sby tasks also cut the parser's
# last_expected, so that a two-word decision packet starts a slot and a read comes within a short run.
FORMAL_CORRELATE_FIRST := $(FORMAL_DIR)/correlate_first
$(FORMAL_CORRELATE_FIRST)/rtl/kp_seq.sv: $(FORMAL_RTL_FILES)
	rm -rf $(FORMAL_CORRELATE_FIRST) && mkdir -p $(FORMAL_CORRELATE_FIRST)
	cp -r rtl $(FORMAL_CORRELATE_FIRST)/
	sed -i 's/state <= RUN_CONV;/state <= RUN_CORR;/' $@
	test $$(diff rtl/kp_seq.sv $@ | grep -c '^>') = 1

$(FORMAL_DIR)/read_pipeline_shortcut.il: $(FORMAL_COMMON) formal/read_pipeline.sv \
    $(FORMAL_CORRELATE_FIRST)/rtl/kp_seq.sv
	$(call formal_prepare,$(FORMAL_CORRELATE_FIRST),formal/read_pipeline.sv,,$@)

# Two failing runs on the shortcut: a parser without its lock, which takes a configuration packet while
# a slot is read, and a sequencer whose correlation phase waits while the tap writer is busy.
FORMAL_NO_LOCK := $(FORMAL_DIR)/parser_without_lock
$(FORMAL_NO_LOCK)/rtl/kp_dec_in.sv: $(FORMAL_CORRELATE_FIRST)/rtl/kp_seq.sv
	rm -rf $(FORMAL_NO_LOCK) && mkdir -p $(FORMAL_NO_LOCK)
	cp -r $(FORMAL_CORRELATE_FIRST)/rtl $(FORMAL_NO_LOCK)/
	sed -i 's/assign dec_tready = rst_n \&\& !locked;/assign dec_tready = rst_n;/' $@
	test $$(diff $(FORMAL_CORRELATE_FIRST)/rtl/kp_dec_in.sv $@ | grep -c '^>') = 1

FORMAL_TAP_WAIT := $(FORMAL_DIR)/correlation_waits_for_taps
$(FORMAL_TAP_WAIT)/rtl/kp_seq.sv: $(FORMAL_CORRELATE_FIRST)/rtl/kp_seq.sv
	rm -rf $(FORMAL_TAP_WAIT) && mkdir -p $(FORMAL_TAP_WAIT)
	cp -r $(FORMAL_CORRELATE_FIRST)/rtl $(FORMAL_TAP_WAIT)/
	sed -i "s/chip <= last_chip ? '0 : chip + 10'd1;/chip <= tap_busy ? chip : (last_chip ? '0 : chip + 10'd1);/" $@
	test $$(diff $(FORMAL_CORRELATE_FIRST)/rtl/kp_seq.sv $@ | grep -c '^>') = 1

# The failing runs leave the helpers out, and each must fail on its own property.
$(FORMAL_DIR)/read_pipeline_bad_lock.il: $(FORMAL_COMMON) formal/read_pipeline.sv $(FORMAL_NO_LOCK)/rtl/kp_dec_in.sv
	$(call formal_prepare,$(FORMAL_NO_LOCK),formal/read_pipeline.sv,PIPELINE_ONLY,$@)

$(FORMAL_DIR)/read_pipeline_bad_tap_wait.il: $(FORMAL_COMMON) formal/read_pipeline.sv $(FORMAL_TAP_WAIT)/rtl/kp_seq.sv
	$(call formal_prepare,$(FORMAL_TAP_WAIT),formal/read_pipeline.sv,PIPELINE_ONLY,$@)

READ_PIPELINE_MODELS := $(addprefix $(FORMAL_DIR)/read_pipeline,.il _shortcut.il _bad_lock.il _bad_tap_wait.il)
READ_PIPELINE_FAILS_bad_lock := mask_held
READ_PIPELINE_FAILS_bad_tap_wait := reads_alternate

# The failing run $(1) must name its own property.
read_pipeline_expect = @grep -m 1 "failed assertion .*u_read_pipeline\.$(READ_PIPELINE_FAILS_$(1)) " \
    $(FORMAL_DIR)/read_pipeline_$(1)/logfile.txt \
    || { echo "read_pipeline $(1): did not fail on $(READ_PIPELINE_FAILS_$(1))"; exit 1; }

formal-read-pipeline: $(READ_PIPELINE_MODELS) formal/read_pipeline.sby
	FORMAL_DIR=$(FORMAL_DIR) sby -f -j 3 --prefix $(FORMAL_DIR)/read_pipeline formal/read_pipeline.sby
	$(call read_pipeline_expect,bad_lock)
	$(call read_pipeline_expect,bad_tap_wait)

# CLEAR OF THE REPLICA WORD COUNT
$(FORMAL_DIR)/word_count.il: $(FORMAL_COMMON) formal/word_count.sv
	$(call formal_prepare,.,formal/word_count.sv,,$@)

# The first replica write comes a slot of samples after reset. The sequencer of this copy starts a
# convolution phase at once instead, and the check's own count also steps on even chips.
FORMAL_CONVOLVE := $(FORMAL_DIR)/convolve_at_once
$(FORMAL_CONVOLVE)/rtl/kp_seq.sv: $(FORMAL_RTL_FILES)
	rm -rf $(FORMAL_CONVOLVE) && mkdir -p $(FORMAL_CONVOLVE)
	cp -r rtl $(FORMAL_CONVOLVE)/
	sed -i -e 's/assign take = start_pending && (state == IDLE);/assign take = state == IDLE;/' \
	    -e "s/state <= (cfg_mask == '0) ? EMPTY : LOAD;/state <= LOAD;/" $@
	test $$(diff rtl/kp_seq.sv $@ | grep -c '^>') = 2

$(FORMAL_DIR)/word_count_bad.il: $(FORMAL_COMMON) formal/word_count.sv $(FORMAL_CONVOLVE)/rtl/kp_seq.sv
	$(call formal_prepare,$(FORMAL_CONVOLVE),formal/word_count.sv,COUNT_EVERY_CHIP,$@)

formal-word-count: $(FORMAL_DIR)/word_count.il $(FORMAL_DIR)/word_count_bad.il formal/word_count.sby
	sby -f -j 2 --prefix $(FORMAL_DIR)/word_count formal/word_count.sby

# RESET OF THE CHIP GENERATOR'S STAGE-2 VALID
# The copy is renamed so that it can sit beside the unit. The bad copy also keeps the stage-2 payload
# over a reset, so that the stale item is not a zero chip.
chipgen_copy = @mkdir -p $(dir $(2)) && perl -0pe 's/module kp_chipgen \(/module kp_chipgen_no_reset (/; \
    s/always_ff \@\(posedge clk or negedge rst_n\) begin\n        if \(!rst_n\) begin\n            s2_valid <= 1.b0;\n        end else begin\n            s2_valid <= s1_valid;\n        end\n    end/always_ff \@(posedge clk) begin\n        s2_valid <= s1_valid;\n    end/; \
    $(1)' rtl/kp_chipgen.sv > $(2) && test $$(diff rtl/kp_chipgen.sv $(2) | grep -c '^>') = $(3)

FORMAL_PAYLOAD_KEPT := s/always_ff \@\(posedge clk or negedge rst_n\) begin\n        if \(!rst_n\) begin\n            s2_cell <= .0;.*?end else if \(s1_valid\) begin/always_ff \@(posedge clk) begin\n        if (s1_valid) begin/s

$(FORMAL_DIR)/chipgen_copy/kp_chipgen_no_reset.sv: rtl/kp_chipgen.sv
	$(call chipgen_copy,,$@,3)

$(FORMAL_DIR)/chipgen_copy_bad/kp_chipgen_no_reset.sv: rtl/kp_chipgen.sv
	$(call chipgen_copy,$(FORMAL_PAYLOAD_KEPT),$@,5)

$(FORMAL_DIR)/chipgen_reset.il: $(FORMAL_COMMON) formal/chipgen_reset.sv $(FORMAL_DIR)/chipgen_copy/kp_chipgen_no_reset.sv
	$(call formal_prepare,.,$(FORMAL_DIR)/chipgen_copy/kp_chipgen_no_reset.sv formal/chipgen_reset.sv,,$@)

$(FORMAL_DIR)/chipgen_reset_bad.il: $(FORMAL_COMMON) formal/chipgen_reset.sv $(FORMAL_DIR)/chipgen_copy_bad/kp_chipgen_no_reset.sv
	$(call formal_prepare,.,$(FORMAL_DIR)/chipgen_copy_bad/kp_chipgen_no_reset.sv formal/chipgen_reset.sv,,$@)

formal-chipgen-reset: $(FORMAL_DIR)/chipgen_reset.il $(FORMAL_DIR)/chipgen_reset_bad.il formal/chipgen_reset.sby
	sby -f -j 2 --prefix $(FORMAL_DIR)/chipgen_reset formal/chipgen_reset.sby

# SIGN OF A NORMALIZER PART
# Not part of formal: the proof ends in a time-out.
$(FORMAL_DIR)/half_sign.il: $(FORMAL_COMMON) formal/half_sign.sv
	$(call formal_prepare,.,formal/half_sign.sv,,$@)

formal-half-sign: $(FORMAL_DIR)/half_sign.il formal/half_sign.sby
	sby -f -d $(FORMAL_DIR)/half_sign formal/half_sign.sby
