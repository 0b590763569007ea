# implementation flow: make <target> LEVEL=hn_bank|babax_hn

LEVEL ?= hn_bank

all: place

include flow/$(LEVEL)/config.mk
include flow/common.mk

# other owners' targets
model:
	$(MAKE) -C model model

-include flow/babax_hn.mk

.PHONY: all model
