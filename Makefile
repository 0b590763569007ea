# implementation flow: make <target> LEVEL=hn_bank|babax_hn

LEVEL ?= hn_bank
# the thread count of each level's recorded runs (bank 5, top 12): placement and routing repeat
# exactly only at the same count, and every stage key holds it, so a call without NUM_THREADS
# rebuilds nothing that those runs made
NUM_THREADS ?= $(if $(filter babax_hn,$(LEVEL)),12,5)

all: place

include flow/$(LEVEL)/config.mk
# the top's final stage starts from the closing stage (flow/lib/close_eco.tcl), after the
# threshold-voltage swaps (flow/lib/vt_eco.tcl) on the net ECO (flow/lib/net_eco.tcl) of the ECO
# stage's routed database. Set here rather than in its config.mk, which every stage's key holds,
# so that adding the stages keeps the stages before them.
ifeq ($(LEVEL),babax_hn)
FINAL_FROM := 5_6_close
endif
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

# timing exceptions of a level by endpoint, each shown to be a crossing or a synchronizer input
EXCEPTIONS_REPORT := runs/$(if $(filter babax_hn,$(LEVEL)),top,$(LEVEL))_exceptions.rst
EXCEPTIONS_DESIGN ?= $(BUILD)/6_final.v
EXCEPTIONS_BANK := $(if $(filter babax_hn,$(LEVEL)),--bank-netlist build/hn_bank/6_final.v)
EXCEPTIONS_RUN ?=
exceptions:
	$(PYTHON) scripts/exceptions.py --level $(LEVEL) --design $(EXCEPTIONS_DESIGN) $(EXCEPTIONS_BANK) \
	  --out $(EXCEPTIONS_REPORT) --run '$(EXCEPTIONS_RUN)'

# the exceptions list on bad constraints, each of which it must call unproven; reads the placed bank
exceptions-faults:
	bash scripts/check_exceptions.sh

# the power intent against the top's final layout, and the power-off simulation of the top's final
# netlist with the bank's inside
upf:
	openroad -python -no_splash -exit scripts/check_upf.py power/babax_hn.upf build/babax_hn/6_final.odb 2>&1 \
	  | grep -v "^\[WARNING ORD-0039\]"; exit $${PIPESTATUS[0]}

power-off:
	bash scripts/xcheck_power.sh --netlist build/babax_hn/6_final.v --bank-netlist build/hn_bank/6_final.v

power: upf power-off

# planted faults that each must fail the UPF check or the power-off simulation
upf-faults:
	bash scripts/check_power_faults.sh upf

power-faults:
	bash scripts/check_power_faults.sh upf power-off

# the continuous-integration gate, as the README states it
ci:
	bash scripts/ci.sh

.PHONY: check-faults ci signoff exceptions exceptions-faults upf power-off power upf-faults power-faults
