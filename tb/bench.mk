# Testbench targets

PYTHON ?= python3

.PHONY: bench bench-verilator bench-sim bench-cases bench-check-cases

# Regenerate the directed cases from the reference model
bench-cases:
	$(PYTHON) model/vix_model.py generate tests/cases

# Check the case files against the model, and that the model rejects the faulty one
bench-check-cases:
	tb/run_bench.sh check-cases

bench-verilator:
	tb/run_bench.sh verilator

bench-sim:
	tb/run_bench.sh sim

bench: bench-check-cases
	tb/run_bench.sh all
