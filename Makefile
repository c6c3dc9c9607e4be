# Nzega-MEU

.DEFAULT_GOAL := place

include tools/tools.mk
include flow.mk
