# Project test run, as CI calls it
.PHONY: test
test:
	scripts/run_tests.sh

# One-line RTL faults that the top bench must catch (tests/cases/bench_faults.txt)
.PHONY: bench-faults bench-faults-selftest
bench-faults:
	$(PYTHON) scripts/bench_faults.py --out build/bench_faults --jobs $(THREADS)

# The fault check on its bad inputs: a fault that no run can tell from the
# RTL, and a case whose line does not hold the text given. Each must fail,
# and on its own line.
bench-faults-selftest:
	@if $(PYTHON) scripts/bench_faults.py --cases tests/cases/bench_faults_selftest.txt \
	    --out build/bench_faults_selftest --jobs $(THREADS) | tee build/bench_faults_selftest.log; then \
	  echo "bench-faults-selftest: FAIL, an equivalent rewrite passed"; exit 1; fi
	grep -q "faults pass every named run: equivalent_rewrite" build/bench_faults_selftest.log
	@if $(PYTHON) scripts/bench_faults.py --cases tests/cases/bench_faults_stale.txt \
	    --out build/bench_faults_selftest --jobs $(THREADS) | tee build/bench_faults_stale.log; then \
	  echo "bench-faults-selftest: FAIL, a stale line was applied"; exit 1; fi
	grep -q "fault stale_line: rtl/vnm_update_engine.v:901 reads" build/bench_faults_stale.log
	@echo "bench-faults-selftest: PASS, each bad input failed on its own line"
