# leoben-arn build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

include $(sort $(wildcard mk/*.mk))

.PHONY: help test model-test

help:
	@echo "make test       model tests, arithmetic unit tests and the testbench runs"
	@echo "make model      Murphi models of the statistic exchange (needs rumur)"
	@echo "make synth      synthesis of both levels"
	@echo "make place      both levels through placement"
	@echo "make ci-place   the slice through global placement with the CI checks"
	@echo "make signoff    every level from a clean checkout to GDS, then signoff"

model-test:
	python3 -m pytest -q model

test: model-test unit bench
