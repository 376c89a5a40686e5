# psc of release 1.2, the status registers as an ECO on release 1.1's layout

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../compact/config.mk
