# B0 steps in the stock flow's environment

# One session of a B0 script: B0_SCRIPT in the flow's layout tool, its log
# as LOG_DIR/B0_LOG.log. The shell's pipefail (the stock Makefile's) keeps a
# failed session failed behind tee.
.PHONY: do-b0-tcl
do-b0-tcl:
	mkdir -p $(LOG_DIR) $(RESULTS_DIR) $(REPORTS_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) -no_splash $(B0_SCRIPT)) 2>&1 | tee $(abspath $(LOG_DIR)/$(B0_LOG).log)
