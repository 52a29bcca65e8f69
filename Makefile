CONFIG := signoff/hornbill_bap.toml
RUN ?= base
FLOW := build/flow/$(RUN)
JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run (a release run)
SIGNOFF_ARGS ?=

.PHONY: help bench coverage mutants model formal synth place route views clocks feed picture unit-picture unit-placement early check-floorplan checks compare compare-test ci signoff eco-rtl eco-base eco-bench eco-base-bench eco-coverage eco-mutants eco-formal

help:
	@echo "targets: bench coverage mutants model formal synth place route views clocks feed picture unit-picture unit-placement early check-floorplan checks compare compare-test ci signoff"
	@echo "drain-priority revision: eco-rtl eco-base eco-bench eco-base-bench eco-coverage eco-mutants eco-formal"

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only lock,design,coverage --out build/signoff/coverage -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

# drain-priority revision
# The revision lives in eco/ as patches, applied to a copy of the base sources in
# build/eco/src, so that the base still builds from rtl/ and tb/ unchanged.
# build/eco/base takes the revision's bench alone, on the base RTL, for the base drain time.
ECO_SOURCES := rtl tb model formal design.json
ECO_CONFIG := signoff/hornbill_bap_eco.toml

eco-rtl:
	rm -rf build/eco/src
	mkdir -p build/eco/src
	cp -r $(ECO_SOURCES) build/eco/src
	patch -d build/eco/src -p1 --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	patch -d build/eco/src -p1 --fuzz=0 --no-backup-if-mismatch < eco/tb.patch
	patch -d build/eco/src -p1 --fuzz=0 --no-backup-if-mismatch < eco/formal.patch
	sed -i 's#"\(rtl\|tb\|model\)/#"build/eco/src/\1/#' build/eco/src/design.json

eco-base:
	rm -rf build/eco/base
	mkdir -p build/eco/base
	cp -r $(ECO_SOURCES) build/eco/base
	patch -d build/eco/base -p1 --fuzz=0 --no-backup-if-mismatch < eco/tb.patch
	sed -i 's#"\(rtl\|tb\|model\)/#"build/eco/base/\1/#' build/eco/base/design.json

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench -j $(JOBS)

eco-base-bench: eco-base
	signoff run $(ECO_CONFIG) -D tree=base --only lock,design,bench --out build/signoff/eco-base-bench -j $(JOBS)

eco-coverage: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,coverage --out build/signoff/eco-coverage -j $(JOBS)

eco-mutants: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants --out build/signoff/eco-mutants -j $(JOBS)

# the revision's arbiter against its outcome table in sby, outside CI
eco-formal: eco-rtl
	FORMAL_BUILD=$(CURDIR)/build/eco/formal build/eco/src/formal/run.sh take_even take_odd take_cover

# rumur comes from Debian's packages
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	model/murphi/run.sh

# ingress and scheduler checks in sby, outside CI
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

# base and ECO netlists compared by connectivity
BASE ?= build/flow/base/6_final.v
ECO ?= build/flow/eco/6_final.v
LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)

compare:
	mkdir -p build/compare
	rm -f build/compare/report.txt
	python3 checks/compare_netlists.py $(BASE) $(ECO) --lef $(LEFS) --report build/compare/report.txt

# the comparison on changed copies of a placed netlist, written afresh each
# time because PLACED_DB may name another run's database
PLACED_DB ?= $(FLOW)/3_3_placed.odb

compare-test:
	mkdir -p build/compare
	PLACED_DB=$(abspath $(PLACED_DB)) PLACED_NETLIST=$(abspath build/compare/placed.v) \
	  openroad -exit -no_init -threads 3 -log build/compare/placed_netlist.log tests/cases/compare/placed_netlist.tcl
	tests/cases/compare/run.sh build/compare/placed.v build/compare/cases $(LEFS)

ci:
	bash .ci/run

# Every result from the sources: the layout, the whole sign-off in both modes,
# and the project's own checks of the targets that sign-off does not measure.
signoff: route views clocks feed
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# The drain-priority revision from the base's routed database: its layout,
# views, clock report, the equivalence with the patched RTL (whose synthesis
# is the configuration's files.synth), its sign-off and the project's checks.
eco-signoff: route eco-rtl
	$(MAKE) eco-layout
	RUN=eco flow/run.sh views
	RUN=eco flow/run.sh clocks
	status=0; \
	$(MAKE) eco-formal || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	signoff run $(ECO_CONFIG) --out build/signoff/eco-full -j $(JOBS) || status=1; \
	checks/scan_shift.sh build/flow/eco/6_final.odb || status=1; \
	checks/layout_targets.sh build/flow/eco/6_final.odb || status=1; \
	$(MAKE) compare || status=1; \
	exit $$status

# Layout of the drain-priority revision: a script on the base's routed
# database, written to build/flow/eco. ECO_DETAILED_ROUTE=0 stops after the
# incremental global route, for a base database that is only globally routed.
ECO_BASE_DB ?= build/flow/base/5_3_repaired.odb

.PHONY: eco-layout eco-equivalence eco-signoff

eco-layout:
	FLOW_THREADS=4 eco/layout.sh $(ECO_BASE_DB)

# the revision's database against a synthesis of the patched RTL
eco-equivalence:
	eco/equivalence.sh build/flow/eco/6_final.odb
