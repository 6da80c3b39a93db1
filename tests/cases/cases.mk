CASE_RUNS := workload noise backpressure overflow gaps framing boundary late_overflow escape control resets test_mode late_drop

.PHONY: cases
cases:
	python3 tests/cases/generate.py $(CASE_RUNS)
