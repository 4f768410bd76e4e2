# MIM DECOUPLING TILE
# Included by the Makefile; on its own, make -f mk/mim.mk mim-tile.
# The routed layout is named by its absolute path, so that make reads it as it stands and never rebuilds it here.
MIM_DIR ?= build/mim
MIM_BAD_DIR ?= $(MIM_DIR)/bad
MIM_RESULTS ?= $(or $(RESULTS),build/flow/results/ihp-sg13g2/kingpost/base)
MIM_DEF ?= $(abspath $(MIM_RESULTS))/6_final.def

MIM_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
MIM_TECH := $(MIM_KIT)/libs.tech/klayout/tech
MIM_LEFS := $(MIM_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(MIM_KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
            $(MIM_KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
MIM_TOOL := python3 scripts/mim_tile.py

# Density rules are left out: a lone tile cannot meet a chip's density, which fill sets.
# --density_thr also sets the thread count of every other deck, which would otherwise take all cores.
mim_drc = (cd $(dir $(1)) && python3 $(MIM_TECH)/drc/run_drc.py --path=$(notdir $(1)) --topcell=$(2) \
    --run_dir=$(3) --mp=2 --density_thr=1 --no_density > $(3).log 2>&1)
mim_lvs = (cd $(dir $(1)) && python3 $(MIM_TECH)/lvs/run_lvs.py --layout=$(notdir $(1)) --netlist=$(notdir $(2)) \
    --topcell=kp_mim_tile --run_dir=$(3) --run_mode=deep > $(3).log 2>&1)

# A clean run needs the deck's exit status, its pass line and a marker file with no item.
mim_drc_clean = (grep -q "DRC Check Passed" $(1).log && ls $(1)/*.lyrdb > /dev/null && ! grep -q "<item>" $(1)/*.lyrdb)
# The LVS script exits 0 on a mismatch, so only its match line passes.
mim_lvs_clean = (grep -q "Congratulations! Netlists match" $(1)/*.log)

# Magic, which the sign-off's LVS extracts with: each device of the netlist must come out as a cmim between VDD and VSS.
mim_magic = (mkdir -p $(2) && printf '%s\n' 'crashbackups stop' 'drc off' 'gds read $(abspath $(1))' 'load kp_mim_tile' \
    'extract all' 'ext2spice lvs' 'ext2spice' 'quit -noprompt' > $(2)/extract.tcl && cd $(2) && \
    magic -dnull -noconsole -rcfile $(MIM_KIT)/libs.tech/magic/ihp-sg13g2.magicrc extract.tcl > extract.log 2>&1)
mim_magic_clean = (grep -q '^X0 .* cap_cmim ' $(1)/kp_mim_tile.spice && \
    test "$$(grep -c '^X[^ ]* VDD VSS kp_mim_cmim$$' $(1)/kp_mim_tile.spice)" = "$$(grep -c cap_cmim $(2))")

.PHONY: mim-tile mim-tile-bad

mim-tile:
	@mkdir -p $(MIM_DIR)
	rm -rf $(MIM_DIR)/drc $(MIM_DIR)/drc-topvia1 $(MIM_DIR)/drc-field $(MIM_DIR)/lvs $(MIM_DIR)/lvs-topvia1
	$(MIM_TOOL) draw --gds $(MIM_DIR)/tile.gds --cdl $(MIM_DIR)/tile.cdl
	$(MIM_TOOL) draw --gds $(MIM_DIR)/tile_topvia1.gds --cdl $(MIM_DIR)/tile_topvia1.cdl --via TopVia1
	$(MIM_TOOL) draw --gds $(MIM_DIR)/field.gds --field 3x2
	$(call mim_drc,$(MIM_DIR)/tile.gds,kp_mim_tile,drc)
	$(call mim_drc_clean,$(MIM_DIR)/drc) || (tail -n 5 $(MIM_DIR)/drc.log; false)
	$(call mim_drc,$(MIM_DIR)/tile_topvia1.gds,kp_mim_tile,drc-topvia1)
	$(call mim_drc_clean,$(MIM_DIR)/drc-topvia1) || (tail -n 5 $(MIM_DIR)/drc-topvia1.log; false)
	$(call mim_drc,$(MIM_DIR)/field.gds,kp_mim_field,drc-field)
	$(call mim_drc_clean,$(MIM_DIR)/drc-field) || (tail -n 5 $(MIM_DIR)/drc-field.log; false)
	$(call mim_lvs,$(MIM_DIR)/tile.gds,$(MIM_DIR)/tile.cdl,lvs)
	$(call mim_lvs_clean,$(MIM_DIR)/lvs) || (tail -n 20 $(MIM_DIR)/lvs.log; false)
	$(call mim_lvs,$(MIM_DIR)/tile_topvia1.gds,$(MIM_DIR)/tile_topvia1.cdl,lvs-topvia1)
	$(call mim_lvs_clean,$(MIM_DIR)/lvs-topvia1) || (tail -n 20 $(MIM_DIR)/lvs-topvia1.log; false)
	rm -rf $(MIM_DIR)/magic
	$(call mim_magic,$(MIM_DIR)/tile.gds,$(MIM_DIR)/magic)
	$(call mim_magic_clean,$(MIM_DIR)/magic,$(MIM_DIR)/tile.cdl) || (tail -n 5 $(MIM_DIR)/magic/extract.log; false)
	OMP_NUM_THREADS=1 $(MIM_TOOL) capacitance --gds $(MIM_DIR)/tile.gds --netlist $(MIM_DIR)/lvs/tile_extracted.cir \
	    --out $(MIM_DIR)/spice > $(MIM_DIR)/capacitance.txt
	$(MIM_TOOL) room --def $(MIM_DEF) $(addprefix --lef ,$(MIM_LEFS)) --tile-gds $(MIM_DIR)/tile.gds \
	    --out $(MIM_DIR)/room.txt > /dev/null
	{ echo "DRC (main and extra rules, no density): tile, tile with TopVia1, field of 3 x 2 tiles: clean"; \
	  echo "LVS (deep): tile, tile with TopVia1: netlists match"; \
	  echo "Magic: $$(grep -c ' VDD VSS kp_mim_cmim$$' $(MIM_DIR)/magic/kp_mim_tile.spice) cap_cmim between VDD and VSS"; echo; \
	  cat $(MIM_DIR)/capacitance.txt; echo; cat $(MIM_DIR)/room.txt; } > $(MIM_DIR)/report.txt
	cat $(MIM_DIR)/report.txt

# Each bad input must fail for the reason it was given.
mim-tile-bad:
	@mkdir -p $(MIM_BAD_DIR)
	rm -rf $(MIM_BAD_DIR)/drc $(MIM_BAD_DIR)/lvs
	$(MIM_TOOL) draw --gds $(MIM_BAD_DIR)/close.gds --close-pair
	$(MIM_TOOL) draw --gds $(MIM_BAD_DIR)/tile.gds --cdl $(MIM_BAD_DIR)/short.cdl --drop-device
	! $(call mim_drc,$(MIM_BAD_DIR)/close.gds,kp_mim_tile,drc)
	! $(call mim_drc_clean,$(MIM_BAD_DIR)/drc)
	grep "Violated rules are : {'MIM.b'}" $(MIM_BAD_DIR)/drc.log
	$(call mim_lvs,$(MIM_BAD_DIR)/tile.gds,$(MIM_BAD_DIR)/short.cdl,lvs)
	! $(call mim_lvs_clean,$(MIM_BAD_DIR)/lvs)
	grep "ERROR : Netlists don't match" $(MIM_BAD_DIR)/lvs/*.log
	rm -rf $(MIM_BAD_DIR)/magic
	$(call mim_magic,$(MIM_BAD_DIR)/tile.gds,$(MIM_BAD_DIR)/magic)
	! $(call mim_magic_clean,$(MIM_BAD_DIR)/magic,$(MIM_BAD_DIR)/short.cdl)
	! OMP_NUM_THREADS=1 $(MIM_TOOL) capacitance --gds $(MIM_BAD_DIR)/tile.gds --netlist $(MIM_BAD_DIR)/short.cdl \
	    --out $(MIM_BAD_DIR)/spice 2> $(MIM_BAD_DIR)/capacitance.err
	grep "holds 8 devices and the layout 9" $(MIM_BAD_DIR)/capacitance.err
	@echo "mim-tile-bad: two MIMs 0.3 um apart fail MIM.b, and a netlist without one device fails LVS, Magic's count and the capacitance run"
