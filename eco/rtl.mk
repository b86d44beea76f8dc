# ECO REVISION
# The revision is a copy of the sources with the patches of eco/ applied in
# this order. patch runs without fuzz, so a patch that no longer fits the
# tree stops the copy. The bench runs from the project's root, so the copy's
# design files are rewritten with paths into the copy, and every run reads
# its case files there through +cases.
ECO_DIR       ?= build/eco
ECO_PATCHES   ?= eco/eco1_whole_pixel.patch eco/eco1_tests.patch eco/eco2_round_nearest.patch eco/eco2_tests.patch
ECO_SOURCE    := $(ECO_DIR)/source
ECO_BENCH_OUT ?= $(ECO_DIR)/signoff_bench
ECO_JOBS      ?= 3

.PHONY: eco-source eco-bench eco-bench-fault

eco-source:
	rm -rf $(ECO_SOURCE) $(ECO_DIR)/cases_check
	mkdir -p $(ECO_SOURCE)
	rsync -a --exclude __pycache__ --exclude .pytest_cache rtl sim tb tests model designs doc $(ECO_SOURCE)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch_file"; \
	  patch -d $(ECO_SOURCE) -p1 -F0 -N -t --no-backup-if-mismatch -i $(CURDIR)/$$patch_file || exit 1; \
	done

	# The patched case files must be what the copy's generator writes
	python3 $(ECO_SOURCE)/tests/gen_cases.py --revision eco --out $(ECO_DIR)/cases_check > /dev/null
	diff -r -x README.rst $(ECO_DIR)/cases_check $(ECO_SOURCE)/tests/cases

	for design in $(ECO_SOURCE)/designs/*.json; do \
	  jq --arg source $(ECO_SOURCE) \
	    '(.files, .inc, .bench.files, .bench.inc, .bench.data) |= map($$source + "/" + .) | .bench.plusargs |= map(. + " +cases=" + $$source + "/tests/cases")' \
	    $$design > $(ECO_DIR)/$$(basename $$design) || exit 1; \
	done

eco-bench: eco-source
	signoff run eco/siu_top_eco_bench.toml -D eco=$(ECO_DIR) --only lock,design,bench -j $(ECO_JOBS) --out $(ECO_BENCH_OUT)

# The revision's bench on copies that each leave out one RTL patch. Without
# ECO 1 a beat must end inside a pixel. Without ECO 2 the build and the
# workload still pass, and the rounding case must miss.
ECO_FAULT := build/eco/fault

eco-bench-fault:
	! $(MAKE) --no-print-directory eco-bench ECO_DIR=$(ECO_FAULT)_pixels \
	  ECO_PATCHES="eco/eco1_tests.patch eco/eco2_round_nearest.patch eco/eco2_tests.patch"
	grep -m3 "ends inside pixel" $(ECO_FAULT)_pixels/signoff_bench/bench/run.test=coverage,seed=1,*.log
	! $(MAKE) --no-print-directory eco-bench ECO_DIR=$(ECO_FAULT)_round \
	  ECO_PATCHES="eco/eco1_whole_pixel.patch eco/eco1_tests.patch eco/eco2_tests.patch"
	grep "BENCH PASS" $(ECO_FAULT)_round/signoff_bench/bench/run.test=workload,*.log
	sed -n '/INFO rounding cases/,$$p' $(ECO_FAULT)_round/signoff_bench/bench/run.test=special,seed=9,*.log | grep -m3 "ERROR"
	@echo "eco-bench-fault: both faults caught"

# The ECO 2 sticky bit is taken from the operands' trailing zeros, in place
# of the OR of product bits 21:0. The identity is proved for every pair of
# significands, and the proof must fail with the comparison reversed.
.PHONY: eco-sticky-proof eco-sticky-proof-fault

STICKY_CHECK ?= eco/sticky_check.sv

eco-sticky-proof:
	yosys -q -p "read_slang --top sticky_check $(STICKY_CHECK); prep -top sticky_check; sat -prove same 1 -verify"
	@echo "eco-sticky-proof: the trailing-zero sticky equals the product's"

eco-sticky-proof-fault:
	mkdir -p $(ECO_DIR)/fault
	sed "s/(clear_both == '0)/(clear_both != '0)/" $(STICKY_CHECK) > $(ECO_DIR)/fault/sticky_check.sv
	! cmp -s $(STICKY_CHECK) $(ECO_DIR)/fault/sticky_check.sv
	! $(MAKE) --no-print-directory eco-sticky-proof STICKY_CHECK=$(ECO_DIR)/fault/sticky_check.sv
	@echo "eco-sticky-proof-fault: the reversed sticky is caught"
