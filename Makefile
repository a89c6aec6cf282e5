# -----------------------------------------------------------------------------
# Makefile  Top-level build, test and run targets
# -----------------------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

.PHONY: all
all: test

include $(sort $(wildcard mk/*.mk))
