# psc

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include verify.mk
include own.mk
include views.mk
