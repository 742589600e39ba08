# Project test run, as CI calls it
.PHONY: test
test:
	scripts/run_tests.sh
