# ELECTROMIGRATION
# The supply grid from the dynamic-drop deck's solution, and the routed signal and clock nets from their load and
# activity, against the technology LEF's average current limits. Included by the Makefile after mk/drop.mk. The
# layout, the drop runs, the extraction and the activity are read as they stand and are no prerequisites, so that
# this check never rebuilds them: make drop and make glitch come first, and a missing file fails in the scripts.
# The kit's limits hold for 11 years at 105 C with under 0.01% failures (SG13G2 Process Specification, Maximum
# Current Densities), and the kit gives no RMS or peak limit, so the peaks are reported and not judged.
EM_DIR ?= build/em
EM_TECH_LEF := $(OWN_TECH_LEF)

# Grid: the deck of make drop, whose resistors the branch table names in the same order. Another corner's deck of
# the same layout has the same resistors, so EM_DROP may name its folder.
EM_DROP ?= $(DROP_DIR)
EM_GRID_INPUTS := --deck $(EM_DROP)/grid.sp --map $(EM_DROP)/grid_map.npz --summary $(EM_DROP)/grid.json \
    --lead-raw $(EM_DROP)/ideal_lead.raw --lead-currents $(EM_DROP)/currents_lead.sp --raw $(EM_DROP)/ideal.raw \
    --currents $(EM_DROP)/currents_ideal.sp --charge $(CHARGE_DIR)/charge.txt

# Signal and clock nets: the largest capacitance (the slow extraction, pins at the slow corner) at the fast
# corner's supply, with the timed activity of the worst and the mean busy windows.
EM_PARASITICS ?= build/signoff/full/parasitics
EM_SPEF := $(EM_PARASITICS)/slow_1p08V_125C.spef
EM_LIBS := $(call signoff_libs,slow_1p08V_125C)
EM_VDD := 1.32
EM_SAIFS := $(GLITCH_DIR)/runs/timed_worst.saif $(GLITCH_DIR)/runs/timed_mean_busy.saif

em_branches = $(DROP_DECK) grid --def $(1) --tech-lef $(TECH_LEF) $(addprefix --lef ,$(DROP_LEFS)) \
    --sources $(DROP_SOURCES) --currents $(EM_DROP)/currents.npz --rail-step $(DROP_RAIL_STEP) \
    $(if $(DROP_EXTRACTION),--extraction $(DROP_EXTRACTION)) --out $(EM_DIR)/unused/grid.sp \
    --map $(EM_DIR)/unused/grid_map.npz --branches $(2)
em_grid = python3 scripts/em_grid.py --tech-lef $(EM_TECH_LEF) --branches $(1) $(EM_GRID_INPUTS) --csv $(2).csv \
    --out $(2).txt
em_signal = python3 scripts/em_signal.py --tech-lef $(EM_TECH_LEF) --def $(1) --spef $(EM_SPEF) \
    $(addprefix --liberty ,$(EM_LIBS)) $(addprefix --saif ,$(2)) --period $(POWER_PERIOD) --vdd $(EM_VDD) \
    --csv $(3).csv --out $(3).txt

.PHONY: em em-bad

# BRANCH TABLE
$(EM_DIR)/branches.tsv: scripts/grid_deck.py FORCE
	@mkdir -p $(EM_DIR)
	$(call em_branches,$(DROP_DEF),$@.tmp) > $(EM_DIR)/branches.log || (cat $(EM_DIR)/branches.log; false)
	@mv $@.tmp $@

# CHECKS
$(EM_DIR)/grid.txt: $(EM_DIR)/branches.tsv scripts/em_grid.py scripts/drop_report.py FORCE
	@rm -f $@
	$(call em_grid,$<,$(EM_DIR)/grid) > $(EM_DIR)/grid.log 2>&1 || true
	@grep -q "^EM GRID \(PASS\|FAIL\)" $@ || (tail -3 $(EM_DIR)/grid.log; false)

$(EM_DIR)/signal.txt: scripts/em_signal.py scripts/em_grid.py scripts/lef_tech.py FORCE
	@mkdir -p $(EM_DIR)
	@rm -f $@
	$(call em_signal,$(DROP_DEF),$(EM_SAIFS),$(EM_DIR)/signal) > $(EM_DIR)/signal.log 2>&1 || true
	@grep -q "^EM SIGNAL \(PASS\|FAIL\)" $@ || (tail -3 $(EM_DIR)/signal.log; false)

# Both verdicts must pass; a report without its verdict line fails above.
em: $(EM_DIR)/grid.txt $(EM_DIR)/signal.txt
	@cat $^ > $(EM_DIR)/report.txt
	@if grep -q "^EM GRID PASS" $(EM_DIR)/grid.txt && grep -q "^EM SIGNAL PASS" $(EM_DIR)/signal.txt; then \
	    echo "EM PASS" >> $(EM_DIR)/report.txt; else echo "EM FAIL" >> $(EM_DIR)/report.txt; fi
	@cat $(EM_DIR)/report.txt
	@tail -n 1 $(EM_DIR)/report.txt | grep -q "^EM PASS"

# BAD INPUTS
# A rail segment narrowed to carry twice its limit: the worst rail of the good run, its width in a copy of the
# branch table cut by its use over 2. The solved currents stay those of the real width, so only the check is tried.
EM_BAD := $(EM_DIR)/bad
em_worst_rail = $$(awk -F, '$$1 == "rail" {print $$2, $$12; exit}' $(EM_DIR)/grid.csv)

# The clock tree left out: the port net clk takes every clock pin that a clock net reaches, other than the tree's own
# buffers, with its own wires and single-cut vias. Its 16.5 pF then asks for 3.0 mA, where a cut takes 0.4.
em_unbuilt_tree = awk 'FNR == NR { \
    if ($$0 ~ /^NETS /) inside = 1; if ($$0 ~ /^END NETS/) inside = 0; if (!inside) next; \
    if ($$0 ~ /^    - /) { head = 1; pins = ""; name = $$2 }; \
    if (head) { line = $$0; sub(/ \+ .*/, "", line); \
        while (match(line, /\( [^ ]+ [^ ]+ \)/)) { pair = substr(line, RSTART, RLENGTH); \
            line = substr(line, RSTART + RLENGTH); split(pair, word, " "); \
            if (word[2] !~ /^clkbuf_/ && word[2] != "PIN" && name != "clk") pins = pins " " pair }; \
        if ($$0 ~ / \+ / || $$0 ~ /^ +\+/) { head = 0; if ($$0 ~ /\+ USE CLOCK/) moved = moved pins } }; \
    next } \
    /^    - clk \( PIN clk \)/ { sub(/ \+ USE CLOCK/, moved " + USE CLOCK") } { print }' $(1) $(1)

# The same net with every via an array of eight cuts, which carries its current: only its wires fail then, so the
# via's failure above comes from its single cut. TopVia1 takes the kit's generated rule with its own cut and spacing.
em_enough_cuts = awk '/^VIAS [0-9]+ ;/ { print "VIAS " $$2 + 5 " ;"; for (level = 1; level <= 4; level++) \
    printf "    - em_via%d_8 + VIARULE via%dArray + CUTSIZE 190 190 + LAYERS Metal%d Via%d Metal%d \
    + CUTSPACING 220 220 + ENCLOSURE 50 50 50 50 + ROWCOL 2 4 ;\n", level, level, level, level, level + 1; \
    print "    - em_via5_8 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 \
    + CUTSPACING 420 420 + ENCLOSURE 100 100 530 420 + ROWCOL 2 4 ;"; next } \
    /^    - / { clock = ($$0 ~ /^    - clk \( PIN clk \)/) } \
    clock { for (level = 1; level <= 4; level++) gsub("Via" level "_[A-Za-z]+", "em_via" level "_8"); \
    gsub("TopVia1[A-Z]+", "em_via5_8") } { print }' $(1)

em-bad: $(EM_DIR)/grid.txt $(EM_DIR)/branches.tsv
	@mkdir -p $(EM_BAD)
	read name use <<< "$(em_worst_rail)" && test -n "$$name" && \
	    awk -v name=$$name -v use=$$use 'BEGIN {FS = OFS = "\t"} $$1 == name && $$3 == "rail" {$$5 = $$5 * use / 2} 1' \
	    $(EM_DIR)/branches.tsv > $(EM_BAD)/narrow_rail.tsv && \
	    echo "$$name" > $(EM_BAD)/narrow_rail.name
	$(call em_grid,$(EM_BAD)/narrow_rail.tsv,$(EM_BAD)/narrow_rail) > $(EM_BAD)/narrow_rail.log 2>&1 || true
	grep "^over the limit\|^EM GRID" $(EM_BAD)/narrow_rail.log
	@grep -q "^over the limit: rail $$(cat $(EM_BAD)/narrow_rail.name) [VDS]* Metal1 [0-9.e-]* um: .*(200.0%)" \
	    $(EM_BAD)/narrow_rail.log
	@grep -q "^EM GRID FAIL: 1 of" $(EM_BAD)/narrow_rail.log
	$(call em_unbuilt_tree,$(DROP_DEF)) > $(EM_BAD)/unbuilt_tree.def
	$(call em_signal,$(EM_BAD)/unbuilt_tree.def,$(EM_SAIFS),$(EM_BAD)/unbuilt_tree) > $(EM_BAD)/unbuilt_tree.log 2>&1 \
	    || true
	grep "^over the limit\|^EM SIGNAL" $(EM_BAD)/unbuilt_tree.log
	@grep -q "^over the limit: clock via clk Via[1-4] 1 cut: " $(EM_BAD)/unbuilt_tree.log
	@grep -q "^EM SIGNAL FAIL" $(EM_BAD)/unbuilt_tree.log
	$(call em_enough_cuts,$(EM_BAD)/unbuilt_tree.def) > $(EM_BAD)/enough_cuts.def
	$(call em_signal,$(EM_BAD)/enough_cuts.def,$(EM_SAIFS),$(EM_BAD)/enough_cuts) > $(EM_BAD)/enough_cuts.log 2>&1 \
	    || true
	grep "^over the limit\|^EM SIGNAL" $(EM_BAD)/enough_cuts.log
	@grep -q "^over the limit: clock wire clk Metal2 " $(EM_BAD)/enough_cuts.log
	@! grep -q "^over the limit: clock via " $(EM_BAD)/enough_cuts.log
	@grep -q "^  clk  *Via[1-4]  *8 cut " $(EM_BAD)/enough_cuts.log
	@rm -f $(EM_BAD)/unbuilt_tree.def $(EM_BAD)/enough_cuts.def
	python3 scripts/em_grid.py --tech-lef $(EM_TECH_LEF) --branches $(EM_DIR)/branches.tsv \
	    $(subst $(EM_DROP)/ideal.raw,$(EM_BAD)/none.raw,$(EM_GRID_INPUTS)) --csv $(EM_BAD)/missing.csv \
	    --out $(EM_BAD)/missing.txt > $(EM_BAD)/missing_raw.log 2>&1 || true
	cat $(EM_BAD)/missing_raw.log
	@grep -q "^error: $(EM_BAD)/none.raw: missing or empty simulator output" $(EM_BAD)/missing_raw.log
	@grep -q "^EM GRID FAIL" $(EM_BAD)/missing_raw.log
	$(call em_signal,$(DROP_DEF),$(EM_BAD)/none.saif,$(EM_BAD)/missing) > $(EM_BAD)/missing_saif.log 2>&1 || true
	cat $(EM_BAD)/missing_saif.log
	@grep -q "^error: $(EM_BAD)/none.saif: missing or empty SAIF" $(EM_BAD)/missing_saif.log
	@grep -q "^EM SIGNAL FAIL" $(EM_BAD)/missing_saif.log
	@echo "em-bad: every bad input fails, as expected"
