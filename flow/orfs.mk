# Steps of the project's own in the stock flow's environment

# Timing views and LEF of a placed or routed level, one corner a session
.PHONY: do-views
do-views:
	mkdir -p $(LOG_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) $(VIEWS_SCRIPT)) 2>&1 | tee $(abspath $(LOG_DIR)/views_$(CORNERS).log)

# Paths of one stage, read between runs
.PHONY: do-report-stage
do-report-stage:
	mkdir -p $(REPORTS_DIR)
	$(OPENROAD_CMD) $(REPORT_SCRIPT) 2>&1 | tee $(abspath $(REPORTS_DIR)/paths_$(REPORT_SOURCE).txt)
