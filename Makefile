CONFIG := signoff/hornbill_bap.toml
RUN ?= base
FLOW := build/flow/$(RUN)
JOBS ?= 8

.PHONY: help bench mutants model synth place groute picture early check-floorplan ci signoff

help:
	@echo "targets: bench mutants model synth place groute picture early check-floorplan ci signoff"

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

# rumur comes from Debian's packages
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	model/murphi/run.sh

# flow
synth:
	RUN=$(RUN) flow/run.sh synth

place: synth
	RUN=$(RUN) flow/run.sh place

groute: place
	RUN=$(RUN) flow/run.sh global_route

picture:
	RUN=$(RUN) flow/run.sh picture $(FLOW)/3_3_placed.odb $(FLOW)/placed.png

early:
	signoff run $(CONFIG) --early $(FLOW)/3_3_placed.odb --out build/signoff/early -j $(JOBS)

check-floorplan:
	RUN=$(RUN) flow/run.sh check $(FLOW)/3_3_placed.odb

ci:
	bash .ci/run

signoff:
	@echo "make signoff: the routed flow is not written yet" >&2
	@exit 1
