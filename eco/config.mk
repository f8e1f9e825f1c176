# Freeze ECO synthesis settings

# The patched copy replaces the RTL, and every other setting is the base's.
ECO_SRC ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../build/eco/src)

export VERILOG_FILES = $(ECO_SRC)/rtl/porphyry_pkg.sv \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
