# apec build

BLOCK ?= apec_channel
THREADS ?= 4

.DEFAULT_GOAL := place
include flow/flow.mk

.PHONY: ci
ci: ci-place
