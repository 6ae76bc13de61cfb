MODEL_BUILD   := $(BUILD)/model
MODEL_SOURCES := model/burst_gen.py model/lane.py model/core.py model/cases.py model/perf.py
MODEL_TESTS   := tests/model/test_burst_gen.py tests/model/test_lane.py tests/model/test_perf.py
MODEL_CASES   := $(wildcard tests/cases/*.json)

# A missing or unreadable report fails, and so does a report with no tests.
MODEL_SUMMARY = $(PYTHON) -c "import sys, xml.etree.ElementTree as tree; \
root = tree.parse(sys.argv[1]).getroot(); suite = root if root.tag == 'testsuite' else root[0]; \
total, failed, errors, skipped = (int(suite.get(k)) for k in ('tests', 'failures', 'errors', 'skipped')); \
bad = failed + errors + skipped + (total == 0); \
print('%d passed, %d failed' % (total - failed - errors - skipped, bad)); sys.exit(1 if bad else 0)"

.PHONY: lint-model test-model cases-model perf

# LINT
lint-model:
	$(PYTHON) -m py_compile $(MODEL_SOURCES)
	$(PYTHON) -c "import json, sys; from model import burst_gen as gen; \
[[gen.parse_port(port, gen.port_rng(1, lane)) for lane, port in enumerate(json.load(open(name))['ports'])] \
for name in sys.argv[1:]]" $(MODEL_CASES)

# TESTS
test-model:
	mkdir -p $(MODEL_BUILD)
	-$(PYTHON) -m pytest -q -p no:cacheprovider -m "not slow" --junitxml=$(MODEL_BUILD)/test.xml $(MODEL_TESTS)
	$(MODEL_SUMMARY) $(MODEL_BUILD)/test.xml

# CASE FOLDERS FOR THE CORE TESTBENCH
cases-model: $(patsubst tests/cases/%.json,$(MODEL_BUILD)/cases/%/case.json,$(MODEL_CASES))

$(MODEL_BUILD)/cases/%/case.json: tests/cases/%.json $(wildcard model/*.py)
	$(PYTHON) -m model.cases $< $(dir $@)

# PERFORMANCE RUN
# The drift tests take 20 to 30 minutes on eight processes.
PERF_PROCESSES ?= 8

perf:
	mkdir -p $(MODEL_BUILD)/perf
	-MODEL_PERF_DIR=$(MODEL_BUILD)/perf MODEL_PERF_PROCESSES=$(PERF_PROCESSES) \
	$(PYTHON) -m pytest -q -p no:cacheprovider -m slow -s --junitxml=$(MODEL_BUILD)/perf/slow.xml tests/model
	$(MODEL_SUMMARY) $(MODEL_BUILD)/perf/slow.xml
