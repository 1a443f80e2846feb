# Octagon-TLA, GTP-U tunnel loss analyzer

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

export TMPDIR := /tmp

.PHONY: all ci
all: handoff

include $(sort $(wildcard mk/*.mk))
