# Bodrum-INR build

LEVELS := inr_slice inr_slot_ctrl bodrum_inr
THREADS ?= 8

.PHONY: all
all: place

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
