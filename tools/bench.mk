# ----------------------------------------------------------------------------
# bench.mk : testbench runs and four-state run in poppy
# ----------------------------------------------------------------------------

include tests/bench/bench.mk

XCHECK_BUILD := $(BENCH_BUILD)/xcheck

.PHONY: bench bench-xcheck

bench: bench-runs bench-xcheck

# No control output may be unknown once reset has acted. poppy exits 0 on a
# verdict that the bench prints, so the last verdict line is judged.
bench-xcheck: $(BENCH_MACROS)
	@mkdir -p $(XCHECK_BUILD)
	poppy sim --top pcv_tb --timescale 1ns/1ps --threads 4 --build-threads 8 \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) +test=xcheck +period_ns=$(BENCH_PERIOD) \
	  > $(XCHECK_BUILD)/run.log 2>&1
	@grep -e '^BENCH' $(XCHECK_BUILD)/run.log
	@test "$$(grep -e '^BENCH' $(XCHECK_BUILD)/run.log | tail -n 1)" = "BENCH PASS"
