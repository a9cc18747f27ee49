# Fowey-MCR build. Results go to build/, which make rebuilds from the committed files.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4
SIGNOFF := signoff run signoff/fowey.toml -j $(THREADS)

.PHONY: all test ci model signoff clean

all: place

# VERIFICATION
test:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/test

model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/model

# FLOW
include flow/flow.mk

clean:
	rm -rf build/*
