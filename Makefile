# option series index: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

SIGNOFF_OUT := build/signoff-ci

.PHONY: help test designs model signoff lock bench-% place-all

help:
	@echo "make test        continuous-integration checks (see README)"
	@echo "make place-all   synthesis and placement of every level"
	@echo "make model       protocol models (outside CI)"
	@echo "make signoff     whole sign-off of every level"

designs:
	python3 scripts/gen_designs.py

lock:
	signoff lock

# bench, design and lock checks of one level, each in its own folder
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*-bench

place-all: place-sidx_slice place-sidx_composer place-sidx_top

model:
	model/run.sh

test: lock bench-sidx_top bench-sidx_composer bench-sidx_slice

signoff:
	@echo "whole sign-off: not yet wired" >&2; false
