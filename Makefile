# Fowey-MCR build. Results go to build/, which make rebuilds from the committed files.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4
SIGNOFF := signoff run signoff/fowey.toml -j $(THREADS)

.PHONY: all test ci early model model-test signoff clean

all: place

# VERIFICATION
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/test

# Murphi model of the link protocol, outside CI (apt package rumur)
model: build/model/link
	build/model/link

build/model/link: murphi/link.m
	mkdir -p build/model
	rumur --threads $(THREADS) --output build/model/link.c murphi/link.m
	cc -O2 -mcx16 -o $@ build/model/link.c -lpthread

model-test:
	python3 -m model.selftest

# FLOW
include flow/flow.mk
include flow/scan.mk
include scripts/checks.mk
include scripts/scan.mk

# EARLY SIGN-OFF
# Constraints, exceptions and taps in every mode and corner on the globally placed database.
early: build/fowey/4_gpl.odb
	$(SIGNOFF) --early build/fowey/4_gpl.odb --out build/signoff/early

clean:
	rm -rf build/*
