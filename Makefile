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

# negative tests of the project's own layout checks
check-faults: build/hn_bank/3_4_scan.odb
	bash scripts/check_faults.sh

# every level to GDS, the sign-off command on each, and the project's own checks; hours
signoff:
	bash scripts/signoff_all.sh

# the continuous-integration gate, as the README states it
ci:
	bash scripts/ci.sh

.PHONY: check-faults ci signoff
