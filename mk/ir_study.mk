# IR DROP AGAINST THE TOP-LEVEL FEED
# Included by the Makefile after BUILD is set; on its own (make -f mk/ir_study.mk) it reads build/flow.
# Each case is the sign-off configuration with other feed points, run through the power and ir checks.
IR_BUILD ?= $(or $(BUILD),build/flow)
IR_STUDY_DIR ?= build/ir-study
IR_THREADS ?= 4
IR_CASES ?= pitch150 pitch300 pitch600 pitch1200 single edges

# Feed points of each case
ir_feed_pitch150 := --pitch 150
ir_feed_pitch300 := --pitch 300
ir_feed_pitch600 := --pitch 600
ir_feed_pitch1200 := --pitch 1200
ir_feed_single := --pitch 2400
ir_feed_edges := --edges

.PHONY: ir-study ir-study-configs ir-study-table

ir_study_table = python3 scripts/ir_study.py table --runs build/signoff --prefix ir- --out $(IR_STUDY_DIR)/table.txt $(IR_CASES)

ir-study-configs:
	@mkdir -p $(IR_STUDY_DIR)
	@$(foreach case,$(IR_CASES),(test -n "$(ir_feed_$(case))" || (echo "no ir_feed_$(case) for the case $(case)"; false)) &&) true
	@$(foreach case,$(IR_CASES),python3 scripts/ir_study.py config --config signoff/kingpost_140.toml \
	    --var build=$(IR_BUILD) --name $(case) --out $(IR_STUDY_DIR)/$(case).toml $(ir_feed_$(case)) &&) true

# One case at a time. A case over the limit fails its sign-off run but still gives its figures,
# so the table, not the run's exit status, decides whether the study is complete.
ir-study: ir-study-configs
	for case in $(IR_CASES); do \
	    start=$$(date +%s); \
	    signoff run $(IR_STUDY_DIR)/$$case.toml -D build=$(IR_BUILD) --only power,ir -j $(IR_THREADS) \
	        --out build/signoff/ir-$$case > $(IR_STUDY_DIR)/$$case.log 2>&1 || true; \
	    echo "ir-study: $$case took $$(( ($$(date +%s) - start) / 60 )) min: $$(tail -n 1 $(IR_STUDY_DIR)/$$case.log)"; \
	done
	$(ir_study_table)

ir-study-table:
	$(ir_study_table)
