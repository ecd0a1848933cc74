# Molonglo-FPC release 1.3, the STALLS patch: synthesis of the patched RTL copy
# with every setting of the released synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_RTL)/*.sv))
