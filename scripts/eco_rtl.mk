# ECO revision sources and checks

ECO_BUILD := $(BUILD)/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(shell find rtl tb -type f))

.PHONY: eco-rtl eco-inputs check-eco-revisions
eco-rtl: $(ECO_BUILD)/patched

# Take the source list from the design description, as the other checks do
ECO_DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_PERIOD_NS = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Copy again only when a source, a patch or the list of patches has changed
# The stamp is checked on every run through a phony input of its own, because the
# top Makefile's .SECONDARY keeps a missing FORCE from ever forcing a rule.
$(ECO_BUILD)/stamps/sources: $(ECO_SOURCES) $(ECO_PATCHES) eco-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SOURCES) $(ECO_PATCHES); echo "patches $(ECO_PATCHES)"; } | cmp -s - $@ || \
	  { { sha256sum $(ECO_SOURCES) $(ECO_PATCHES); echo "patches $(ECO_PATCHES)"; } > $@; \
	    echo "== inputs of the ECO copy changed"; }

# Apply every patch to a fresh copy; a patch that needs fuzz or is already applied fails
$(ECO_BUILD)/patched: $(ECO_BUILD)/stamps/sources
	@if [ -z "$(ECO_PATCHES)" ]; then echo "no patch in eco/"; exit 1; fi
	@echo "== copy rtl/ and tb/ into $(ECO_BUILD) and apply $(ECO_PATCHES)"
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $@
	cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# Each revision's bench on each revision's RTL, in Icarus: the matching pairs must pass and
# the crossed pairs must fail with a bench failure, which shows that both benches see the change
ECO_CHECK := $(BUILD)/checks/eco_revisions
ECO_CHECK_TEST ?= window
ECO_CHECK_JOBS ?= 3

# Name, RTL folder, bench folder, plusargs and expected verdict of each pair
ECO_PAIRS = base:rtl:tb::pass eco:$(ECO_BUILD)/rtl:$(ECO_BUILD)/tb:+revision=eco:pass \
  base_bench_eco_rtl:$(ECO_BUILD)/rtl:tb::fail eco_bench_base_rtl:rtl:$(ECO_BUILD)/tb:+revision=eco:fail

check-eco-revisions: $(ECO_BUILD)/patched
	@mkdir -p $(ECO_CHECK)
	@rm -f $(ECO_CHECK)/*.log $(ECO_CHECK)/*.status $(ECO_CHECK)/*.vvp
	@files="$(ECO_DESIGN_FILES)"; period="$(ECO_PERIOD_NS)"; \
	  if [ -z "$$files" ] || [ -z "$$period" ]; then echo "design.json could not be read"; exit 1; fi
	@echo "== run $(ECO_CHECK_TEST) of both benches on both revisions' RTL in Icarus, $(ECO_CHECK_JOBS) at a time"
	@running=0; \
	for pair in $(ECO_PAIRS); do \
	  IFS=: read -r name rtl bench plusargs expected <<< "$$pair"; \
	  if [ $$running -ge $(ECO_CHECK_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	  echo "$$name: bench $$bench/tsched_tb.sv $$plusargs on $$rtl, expected to $$expected"; \
	  ( set +e; files=$$(echo " $(ECO_DESIGN_FILES)" | sed "s# rtl/# $$rtl/#g"); \
	    iverilog -g2012 -o $(ECO_CHECK)/$$name.vvp -s tsched_tb -I $$bench -I $$rtl \
	      tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/*.sv $$files $$bench/tsched_tb.sv \
	      > $(ECO_CHECK)/$$name.compile.log 2>&1 && \
	    timeout 900 vvp -n $(ECO_CHECK)/$$name.vvp +test=$(ECO_CHECK_TEST) $$plusargs \
	      +period_ns=$(ECO_PERIOD_NS) > $(ECO_CHECK)/$$name.log 2>&1; \
	    echo $$? > $(ECO_CHECK)/$$name.status ) & \
	  running=$$((running + 1)); \
	done; \
	wait
	@failed=0; \
	for pair in $(ECO_PAIRS); do \
	  IFS=: read -r name rtl bench plusargs expected <<< "$$pair"; \
	  log=$(ECO_CHECK)/$$name.log; \
	  problems=$$(grep -v 'constant selects in always_\* processes' $(ECO_CHECK)/$$name.compile.log | grep -Ei 'error|sorry' || true); \
	  last=$$(grep -v ': \$$finish called at ' $$log 2>/dev/null | tail -n 1 || true); \
	  if [ -n "$$problems" ] || [ ! -s $(ECO_CHECK)/$$name.vvp ]; then \
	    echo "$$problems" | head -n 5; echo "$$name: FAIL, did not compile (see $(ECO_CHECK)/$$name.compile.log)"; failed=1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    grep -m 1 '^BENCH FAIL' $$log | cut -c 1-200; \
	    if [ $$expected = fail ]; then echo "$$name: failed, as it must"; \
	    else echo "$$name: FAIL, the bench failed on its own revision (see $$log)"; failed=1; fi; \
	  elif [ "$$last" = "BENCH PASS" ] && [ "$$(cat $(ECO_CHECK)/$$name.status)" = 0 ]; then \
	    if [ $$expected = pass ]; then echo "$$name: passed, as it must"; \
	    else echo "$$name: FAIL, the bench passed on the other revision's RTL (see $$log)"; failed=1; fi; \
	  else \
	    tail -n 3 $$log 2>/dev/null; \
	    echo "$$name: FAIL, the run ended without a verdict, status $$(cat $(ECO_CHECK)/$$name.status) (see $$log)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ECO REVISIONS FAIL"; exit 1; fi; \
	echo "ECO REVISIONS PASS"
