# Molonglo-FPC release 1.3, the STALLS patch: synthesis of the patched RTL copy
# with the released settings, except for ABC's script
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_RTL)/*.sv))

# The speed script maps the flat design against its longest path, so its area
# recovery turned the stall counter's carry into a ripple of 16 OR gates
# (776 ps at SS without wires, 1,137 ps routed, 219 ps short at 1 GHz). The
# area script maps each cone for delay first and gave 518 ps. Only the cones
# of new and changed registers are copied into the release database.
export ABC_AREA = 1
