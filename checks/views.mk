# Read-back of the hand-off views. The top's timer sessions take minutes and gigabytes each, so every
# session runs after the one before, and the check never runs beside another top session.
VIEW_CHECK := $(BUILD)/checks/views
VIEW_CHECK_ENV = VIEWS=$(VIEWS) PLATFORM=$(PLATFORM) TIMER="$(FLAT_TIMING)"

.PHONY: views-check views-selftest
views-check: $(call view_files,dec_tile) $(call view_files,rx_cluster)
	@$(VIEW_CHECK_ENV) OUT=$(VIEW_CHECK) checks/views_check.sh dec_tile rx_cluster

# Broken copies of the tile's views, one of each kind, and made-up bench logs for the latency report
views-selftest: $(call view_files,dec_tile)
	@$(VIEW_CHECK_ENV) OUT=$(BUILD)/checks/views_selftest checks/selftest_views.sh
