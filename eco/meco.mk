# Carnallite-DMM revision dmm_meco, the held overrun flag on the base revision's spare cells

MECO_WORK := build/meco
MECO_SOURCE := $(MECO_WORK)/source
MECO_PATCHES := $(sort $(wildcard eco/overrun/*.patch))
MECO_FROZEN := rtl tb model tests
MECO_SUMS := $(MECO_WORK)/source.sha256
MECO_CONFIG := signoff/dmm_meco.toml
MECO_BENCH_OUT ?= build/signoff/meco-bench
MECO_FUNCTION_OUT ?= build/signoff/meco-function

.PHONY: meco-source meco-sums meco-bench meco-function

# Checksums of the frozen sources and of the patch set. The file is rewritten only when a
# checksum changes, so the copy follows the contents and not the timestamps.
$(MECO_SUMS): meco-sums
	@mkdir -p $(MECO_WORK)
	@find $(MECO_FROZEN) design.json eco/overrun eco/meco.mk -type f ! -name '*.pyc' ! -path '*/__pycache__/*' \
		| LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

meco-sums:

# Copy, patch and cases
# Every hunk must match its context exactly, with no reject or backup left. design.json is
# written last, so a copy that failed on the way has none and is made again.
$(MECO_SOURCE)/design.json: $(MECO_SUMS)
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)
	cp -r $(MECO_FROZEN) $(MECO_SOURCE)/
	find $(MECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(abspath $(MECO_PATCHES)); do \
		patch -d $(MECO_SOURCE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $$file || exit 1; \
	done
	test -z "$$(find $(MECO_SOURCE) -name '*.rej' -o -name '*.orig')"
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(MECO_SOURCE)/model/cases.py
	$(PYTHON) eco/overrun/design.py design.json $(MECO_SOURCE)

meco-source: $(MECO_SOURCE)/design.json

# Fast function checks on the patched copy
meco-bench: meco-source
	signoff run $(MECO_CONFIG) --only lock,design,bench --out $(MECO_BENCH_OUT)

meco-function: meco-source
	signoff run $(MECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(MECO_FUNCTION_OUT)
