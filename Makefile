include tools/tools.mk
include flow/flow.mk
include scripts/views.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/model.mk
include eco/eco.mk
include eco/masks.mk
