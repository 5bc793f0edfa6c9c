# rx_deaggregator: build, tests and sign-off from the repository root

SIGNOFF_CONFIG := signoff/rx_deaggregator.toml
SIGNOFF_JOBS ?= 4

include flow/flow.mk
include model/model.mk

.PHONY: all model_test cases bench fourstate ci signoff clean

all: place

# Reference model and generated cases
model_test:
	python3 -m unittest discover -s model

cases:
	python3 model/generate_cases.py

# Testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Checks of a landing, through the stitched placement
ci: model_test bench fourstate flow_ci signoff_early

# Every level from a clean checkout, then the whole sign-off
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/flow build/signoff build/murphi
