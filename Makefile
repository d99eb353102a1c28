include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/clock.mk
