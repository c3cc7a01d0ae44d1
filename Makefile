# Rawlinsa-ZSR: build, checks and sign-off of zsr_chip

.DEFAULT_GOAL := help

include tools/tools.mk

.PHONY: help

help:
	@echo "make synth floorplan power place groute picture   layout stages"
	@echo "make check                                         the checks that CI runs"
