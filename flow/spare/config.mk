# psc of release 1.4, release 1.3 with spare cells

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../fast/config.mk

# Spares
# Every cell of a cluster lies within this distance of the cluster's place, so that a fix finds each kind together.
export SPARE_SPREAD_UM = 10
