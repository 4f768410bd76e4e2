# DECAP
# Included by the Makefile after mk/own_checks.mk. The check reads the final layout as it stands and
# never rebuilds it.
DECAP_DIR ?= $(POWER_DIR)/decap
DECAP_MAP_FILE := flow/decap_map.tsv
decap_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
DECAP_TARGET := $(call decap_setting,DECAP_TARGET_PF)
DECAP_CELL_LIST := $(call decap_setting,DECAP_CELLS_PF)
DECAP_MEMORY_LEFS := $(foreach sram,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lef/$(sram).lef)

decap_check = python3 scripts/decap_check.py --def $(1) --map $(DECAP_MAP_FILE) --cells $(DECAP_CELL_LIST) \
    --target-pf $(DECAP_TARGET)

.PHONY: decap-check decap-check-bad decap-map

decap-check: scripts/decap_check.py $(DECAP_MAP_FILE)
	@mkdir -p $(DECAP_DIR)
	@test -n "$(DECAP_TARGET)" || (echo "decap-check: no DECAP_TARGET_PF in flow/config.mk"; false)
	$(call decap_check,$(POWER_RESULTS)/6_final.def) --picture $(DECAP_DIR)/decap_map.png | tee $(DECAP_DIR)/check.txt

# The layout without its decap cells, as the ECO stage of release 2.0 left it, must fail.
decap-check-bad: scripts/decap_check.py $(DECAP_MAP_FILE)
	@mkdir -p $(DECAP_DIR)
	grep -v " sg13g2_decap_" $(POWER_RESULTS)/6_final.def > $(DECAP_DIR)/no_decap.def
	$(call decap_check,$(DECAP_DIR)/no_decap.def) > $(DECAP_DIR)/bad.log || true
	cat $(DECAP_DIR)/bad.log
	@grep -q "^error: decap 0.0 pF is under the target" $(DECAP_DIR)/bad.log
	@grep -q "^DECAP CHECK FAIL" $(DECAP_DIR)/bad.log
	@echo "decap-check-bad: the check fails on the layout without decap, as expected"

# The charge map is an input of the flow, written from a measured layout: the instance power of a
# window (DECAP_POWER, the timer's JSON) and that layout's DEF. It is committed with its source named.
decap-map: scripts/decap_map.py
	@test -n "$(DECAP_POWER)" || (echo "decap-map: name the window's instance power with DECAP_POWER=FILE"; false)
	@test -n "$(DECAP_SOURCE)" || (echo "decap-map: say what the map comes from with DECAP_SOURCE=TEXT"; false)
	python3 scripts/decap_map.py --def $(POWER_RESULTS)/6_final.def --power $(DECAP_POWER) --period $(POWER_PERIOD) \
	    $(addprefix --lef ,$(DECAP_MEMORY_LEFS)) --source "$(DECAP_SOURCE)" --out $(DECAP_MAP_FILE)

# The committed picture: the charge map beside the decap placed, from the last layout checked.
runs/decap_map.png: FORCE
	$(MAKE) decap-check
	convert $(DECAP_DIR)/decap_map.png -colors 16 PNG8:$@
