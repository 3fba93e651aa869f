# HSCE BLOCK BUILD
.DEFAULT_GOAL := help
BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include model/murphi/murphi.mk
-include checks/checks.mk

.PHONY: help
help:
	@echo "targets: test synth floorplan place model vectors check-vectors signoff"
