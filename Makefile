# Sestriere-XBAR build
#
# make bench      testbench on the RTL (signoff's function checks)
# make model      Murphi models of the link protocol and the allocation pipeline
# make synth      synthesis (OpenROAD-flow-scripts)
# make place      floorplan, power grid, scan and placement (own Tcl stages)
# make ci         what CI runs
# make eco1       functional ECO 1 (release 1.2) on release 1.1's final database
# make signoff    every stage of both releases from a clean checkout, then their sign-off runs

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8
export THREADS

help:
	@sed -n '3,10p' Makefile | sed 's/^# //'

include $(sort $(wildcard mk/*.mk))

.PHONY: help
