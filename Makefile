.DELETE_ON_ERROR:

all: place-sync_chain

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk
include flow/handoff.mk
-include tb/*.mk tb/unit/*.mk
include flow/dft.mk
include flow/pins.mk
include ci.mk
include signoff.mk
include flow/timing/hold_losses.mk
include flow/timing/crosstalk.mk
include flow/timing/coupling.mk
include power.mk
include eco/eco.mk
include eco/mask.mk

.PHONY: all
