CONFIG := signoff/hornbill_bap.toml
RUN ?= base
FLOW := build/flow/$(RUN)
JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run (a release run)
SIGNOFF_ARGS ?=

.PHONY: help bench coverage mutants model formal synth place route views clocks feed picture unit-picture unit-placement early check-floorplan checks ci signoff

help:
	@echo "targets: bench coverage mutants model formal synth place route views clocks feed picture unit-picture unit-placement early check-floorplan checks ci signoff"

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only lock,design,coverage --out build/signoff/coverage -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

# rumur comes from Debian's packages
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	model/murphi/run.sh

# ingress invariants in sby, outside CI
formal:
	formal/run.sh

# flow
synth:
	RUN=$(RUN) flow/run.sh synth

place: synth
	RUN=$(RUN) flow/run.sh place

# clock tree, global and detailed route, fill and GDS
route: place
	RUN=$(RUN) flow/run.sh route

# hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF and SDC
views: route
	RUN=$(RUN) flow/run.sh views

# clock insertion, port-register skew and hold buffers in the channels
clocks: route
	RUN=$(RUN) flow/run.sh clocks

# feed points of the IR analysis, from the routed grid
feed: route
	RUN=$(RUN) flow/run.sh feed $(FLOW)/6_final.odb signoff/feed_points.toml

picture:
	RUN=$(RUN) flow/run.sh picture $(FLOW)/3_3_placed.odb $(FLOW)/placed.png

# placement coloured by unit, and each unit against its region of the floorplan
unit-picture:
	RUN=$(RUN) flow/run.sh unit-picture $(FLOW)/3_3_placed.odb $(FLOW)/placed_units.png

unit-placement:
	RUN=$(RUN) flow/run.sh unit-placement $(FLOW)/3_3_placed.odb

early:
	signoff run $(CONFIG) --early $(FLOW)/3_3_placed.odb --out build/signoff/early -j $(JOBS)

check-floorplan:
	RUN=$(RUN) flow/run.sh check $(FLOW)/3_3_placed.odb

# targets that sign-off does not measure
checks: route
	checks/reset_x.sh
	checks/scan_shift.sh $(FLOW)/6_final.odb
	checks/layout_targets.sh $(FLOW)/6_final.odb

ci:
	bash .ci/run

# Every result from the sources: the layout, the whole sign-off in both modes,
# and the project's own checks of the targets that sign-off does not measure.
signoff: route views clocks feed
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
