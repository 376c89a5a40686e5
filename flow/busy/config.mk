# psc of release 1.6, release 1.5 with the busy term changed in metal

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../fix/config.mk

# Metal-only fix
# A fix wire longer than this gets a spare BUFx2, as the spare plan's delay rule asks.
export BUSY_BUFFER_UM = 20
