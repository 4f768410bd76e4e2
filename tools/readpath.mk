# READ PATH TESTBENCH RUNS
# Included by mk/readpath.mk. The 512x64 macros take the testbench's own model, so the kit gives only
# the 256x32 macro, its core and the cells.
READPATH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
READPATH_MODELS := -nospecify \
    -v $(READPATH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(READPATH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(READPATH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -v $(READPATH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# File list $(1) of the sources $(2).
readpath_files = printf '%s\n' $(READPATH_MODELS) $(abspath $(2)) > $(1)

# Test $(2) from the file list $(1) into the log $(3). A broken copy runs with $(4) = bad, for which the
# testbench turns the RTL's own assertions off and keeps its bound check, so that its log shows what the
# testbench finds.
readpath_sim = poppy sim -f $(1) --top kp_readpath_tb --seed 1 --threads 1 --build-threads 1 \
    $(if $(filter bad,$(4)),+bench_checks_only) +test=$(2) > $(3) 2>&1
