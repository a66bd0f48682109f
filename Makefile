# Sestriere-XBAR build
#
# make bench      testbench on the RTL (signoff's function checks)
# make model      Murphi models of the link protocol and the allocation pipeline
# make synth      synthesis (OpenROAD-flow-scripts)
# make place      floorplan, power grid, scan and placement (own Tcl stages)
# make ci         what CI runs
# make signoff    every stage from a clean checkout, then the sign-off run and own checks

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
export THREADS

help:
	@sed -n '3,9p' Makefile | sed 's/^# //'

include $(sort $(wildcard mk/*.mk))

.PHONY: help
