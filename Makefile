CONFIG := signoff/hornbill_bap.toml
RUN ?= base
FLOW := build/flow/$(RUN)
JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run (a release run)
SIGNOFF_ARGS ?=

.PHONY: help bench coverage mutants model formal synth place route views clocks feed picture early check-floorplan checks ci signoff

help:
	@echo "targets: bench coverage mutants model formal synth place route views clocks feed picture early check-floorplan checks ci signoff"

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

# Layout of the drain-priority revision: a script on the base's routed
# database, written to build/flow/eco. ECO_DETAILED_ROUTE=0 stops after the
# incremental global route, for a base database that is only globally routed.
ECO_BASE_DB ?= build/flow/base/5_2_route.odb

.PHONY: eco-layout eco-equivalence

eco-layout:
	FLOW_THREADS=4 eco/layout.sh $(ECO_BASE_DB)

# the revision's database against a synthesis of the patched RTL
eco-equivalence:
	eco/equivalence.sh build/flow/eco/6_final.odb
