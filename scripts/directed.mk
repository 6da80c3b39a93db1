# directed testbenches of single behaviours, beside the bench's generated runs
DIRECTED_TESTS ?= reset_outputs reset_epoch control_copy drop_epoch row_queue waiting_words replay_cancel reset_release

.PHONY: directed
directed:
	@test -n "$(DIRECTED_TESTS)" || { echo "DIRECTED FAIL: no tests listed"; exit 1; }
	@status=0; for test in $(DIRECTED_TESTS); do scripts/directed.sh $$test || status=1; done; exit $$status
