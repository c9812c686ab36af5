# Sign-off, hand-off views and the project's own checks on the final databases

SIGNOFF_THREADS ?= 8
FLAT_MODES := func shift capture mbist tap
FLAT_CORNERS := SS FF
FLAT_DIR := $(FLOW_BUILD)/flat
FLAT_PARALLEL ?= 2
HANDOFF_DIR := $(FLOW_BUILD)/handoff

CLUSTER_VIEWS := $(CLUSTER_DIR)/sf_cluster.lef $(CLUSTER_DIR)/sf_cluster.SS.lib $(CLUSTER_DIR)/sf_cluster.TT.lib \
  $(CLUSTER_DIR)/sf_cluster.FF.lib
sf_cluster_ABSTRACT := $(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/final.spef $(SLICE_VIEWS) $(FLOW_OPENROAD) \
  flow/sf_cluster/config.mk flow/common/abstract.tcl constraints/sf_cluster.func.sdc

.PHONY: final-pictures bumps bumps-bad signoff signoff-slice signoff-cluster flat-timing flat-timing-bad floorplan-final test-final handoff cluster-views

# Top views
# Each corner is written in a session of its own, as for the slice.
$(CLUSTER_DIR)/abstract.hash: $(CLUSTER_DIR)/final.odb $(SLICE_VIEWS)

$(CLUSTER_DIR)/sf_cluster.lef $(CLUSTER_DIR)/sf_cluster.SS.lib &: $(CLUSTER_DIR)/abstract.hash
	$(call flow_run,sf_cluster,abstract,env CORNER=SS STAGE=final $(OPENROAD_RUN) flow/common/abstract.tcl)

$(CLUSTER_DIR)/sf_cluster.TT.lib: $(CLUSTER_DIR)/abstract.hash
	$(call flow_run,sf_cluster,abstract_tt,env CORNER=TT STAGE=final $(OPENROAD_RUN) flow/common/abstract.tcl)

$(CLUSTER_DIR)/sf_cluster.FF.lib: $(CLUSTER_DIR)/abstract.hash
	$(call flow_run,sf_cluster,abstract_ff,env CORNER=FF STAGE=final $(OPENROAD_RUN) flow/common/abstract.tcl)

cluster-views: $(CLUSTER_VIEWS)

# Hand-off views of both levels
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode, with the chain description and the
# memory BIST sequence of the top. Every file gets a header that names its generator, and the list of files names
# the generator of the GDS streams. The figures for the integration notes are measured on the top's final
# database and the hand-off SPEF, one corner a session, and written to notes/ as reStructuredText.
HANDOFF_WORK = $(HANDOFF_DIR).work
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 2
SIGNOFF_REPORTS ?= build/signoff
# Runs that built the databases, named in the headers, for example "sf_slice=R4 sf_cluster=T3"
HANDOFF_RUNS ?=
HANDOFF_INPUTS := $(foreach level,sf_slice sf_cluster,$(addprefix $(FLOW_BUILD)/$(level)/,final.odb final.def \
  final.gds final.v final.spef $(level).chains)) $(SLICE_VIEWS) $(CLUSTER_VIEWS)

handoff: $(HANDOFF_INPUTS)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	scripts/bist_sequence > $(HANDOFF_WORK)/sf_cluster.bist.svf
	scripts/handoff_stamp.py views --build $(FLOW_BUILD) --out $(HANDOFF_DIR) \
	  --bist $(HANDOFF_WORK)/sf_cluster.bist.svf --runs "$(HANDOFF_RUNS)"
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_WORK)/timing.$$corner.log; \
	  echo "handoff: timing of sf_cluster at $$corner"; \
	  if ! env LEVEL=sf_cluster OUT=$(CLUSTER_DIR) CORNER=$$corner THREADS=$(HANDOFF_THREADS) \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/sf_cluster/sf_cluster.spef \
	      HANDOFF_FIGURES=$(HANDOFF_WORK)/clock.$$corner.figures \
	      openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff_timing.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "handoff: FAIL, timing at $$corner, see $$log"; exit 1; \
	  fi; \
	  grep "^handoff: " $$log; \
	done
	@echo "handoff: figures for the integration notes"
	@env HANDOFF_DB=$(CLUSTER_DIR)/final.odb HANDOFF_SLICE_DB=$(SLICE_DIR)/final.odb \
	  HANDOFF_TIMING="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock.$(corner).figures)" \
	  HANDOFF_SIGNOFF=$(SIGNOFF_REPORTS) HANDOFF_NOTES=$(HANDOFF_DIR)/notes \
	  HANDOFF_BUMPS=signoff/sf_cluster.bumps.toml \
	  HANDOFF_RUNS="$(HANDOFF_RUNS)" openroad -no_init -no_splash -exit scripts/handoff_figures.tcl \
	  > $(HANDOFF_WORK)/figures.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/figures.log; \
	    echo "handoff: FAIL, figures, see $(HANDOFF_WORK)/figures.log"; exit 1; }
	@grep "^handoff: " $(HANDOFF_WORK)/figures.log
	@echo "handoff: reading the views back"
	@env LEVEL=sf_cluster OUT=$(CLUSTER_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	  openroad -threads 1 -no_init -exit scripts/handoff_readback.tcl > $(HANDOFF_WORK)/readback.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/readback.log; \
	    echo "handoff: FAIL, read back, see $(HANDOFF_WORK)/readback.log"; exit 1; }
	@grep "^handoff: " $(HANDOFF_WORK)/readback.log
	scripts/handoff_stamp.py manifest --build $(FLOW_BUILD) --out $(HANDOFF_DIR) --runs "$(HANDOFF_RUNS)"
	@echo "handoff: views in $(HANDOFF_DIR)"

# Pictures of the routed levels for the README
$(FLOW_BUILD)/%/final_small.png: $(FLOW_BUILD)/%/final.odb flow/common/picture.tcl
	env LEVEL=$* OUT=$(FLOW_BUILD)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/common/picture.tcl \
	  > $(FLOW_BUILD)/$*/picture.log 2>&1 || { tail -5 $(FLOW_BUILD)/$*/picture.log; exit 1; }
	convert $(FLOW_BUILD)/$*/final.png -filter Lanczos -resize 800x $@.tmp.png
	mv $@.tmp.png $@

final-pictures: $(SLICE_DIR)/final_small.png $(CLUSTER_DIR)/final_small.png

# Bump feed points of the top for the IR check
# The generated file is committed; this rule writes it again from the top's power grid.
bumps: $(CLUSTER_DIR)/pdn.odb
	env BUMP_DB=$(CLUSTER_DIR)/pdn.odb BUMP_OUT=signoff/sf_cluster.bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

# Show that the bump script fails on a grid without M9 straps
bumps-bad: $(SLICE_DIR)/pdn.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@echo "bumps: expecting a failure on the slice's grid, which ends on M6"
	@if env BUMP_DB=$(SLICE_DIR)/pdn.odb BUMP_OUT=$(FLOW_BUILD)/bad/bumps.toml openroad -no_init -no_splash -exit \
	    scripts/bump_sources.tcl > $(FLOW_BUILD)/bad/bumps.log 2>&1; then \
	  echo "bumps: FAIL, the bad input passed"; exit 1; fi
	@grep "^bumps: FAIL.*has no M9 strap" $(FLOW_BUILD)/bad/bumps.log || \
	  { tail -5 $(FLOW_BUILD)/bad/bumps.log; echo "bumps: FAIL, the bad input failed for another reason"; exit 1; }

# Flat timing across the hierarchy
# Both levels' final netlists, linked flat, with one SPEF of the whole cluster for each mode and corner.
FLAT_SPEF := $(FLAT_DIR)/sf_cluster.flat.spef

$(FLAT_SPEF): $(CLUSTER_DIR)/final.spef $(SLICE_DIR)/final.spef scripts/spef_stitch.py
	@mkdir -p $(FLAT_DIR)
	scripts/spef_stitch.py --top $(CLUSTER_DIR)/final.spef --block $(SLICE_DIR)/final.spef --output $@.tmp
	mv $@.tmp $@

flat-timing: $(CLUSTER_DIR)/final.v $(SLICE_DIR)/final.v $(FLAT_SPEF)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo "$$mode $$corner"; done; done | \
	  xargs -P $(FLAT_PARALLEL) -L 1 sh -c 'env MODE=$$0 CORNER=$$1 THREADS=4 \
	    TOP_NETLIST=$(CLUSTER_DIR)/final.v BLOCK_NETLIST=$(SLICE_DIR)/final.v SPEF=$(FLAT_SPEF) \
	    SDC=constraints/sf_cluster.$$0.sdc OUT=$(FLAT_DIR) \
	    openroad -threads 4 -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat.$$0.$$1.log 2>&1; \
	    grep "^flat: " $(FLAT_DIR)/flat.$$0.$$1.log | tail -2' || true
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  if ! grep -q "^flat: PASS" $(FLAT_DIR)/flat.$$mode.$$corner.log; then failed=$$((failed + 1)); fi; \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "flat: FAIL, $$failed of 10 mode and corner runs failed"; exit 1; fi; \
	echo "flat: PASS, every mode at SS and FF"

# Show that flat timing fails when the slices' parasitics are missing
# The top's own SPEF stands in for the stitched one, so no net inside a slice is annotated.
flat-timing-bad: $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/final.spef $(SLICE_DIR)/final.v
	@mkdir -p $(FLAT_DIR)/bad
	@echo "flat: expecting a failure on the slices' missing parasitics"
	@if env MODE=func CORNER=SS THREADS=4 TOP_NETLIST=$(CLUSTER_DIR)/final.v BLOCK_NETLIST=$(SLICE_DIR)/final.v \
	    SPEF=$(CLUSTER_DIR)/final.spef SDC=constraints/sf_cluster.func.sdc OUT=$(FLAT_DIR)/bad \
	    openroad -threads 4 -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad/flat.log 2>&1; then \
	  grep "^flat:" $(FLAT_DIR)/bad/flat.log; echo "flat: FAIL, the bad input passed"; exit 1; fi
	@grep -q "^flat: FAIL.*drivers without parasitics" $(FLAT_DIR)/bad/flat.log || \
	  { tail -5 $(FLAT_DIR)/bad/flat.log; echo "flat: FAIL, the bad input failed for another reason"; exit 1; }
	@grep "^flat: FAIL" $(FLAT_DIR)/bad/flat.log
	@echo "flat: the bad input failed as expected"

# Floorplan and implementation targets on the final databases
floorplan-final: $(SLICE_DIR)/final.odb $(CLUSTER_DIR)/final.odb
	env CHECK_LEVEL=sf_slice CHECK_DB=$(SLICE_DIR)/final.odb CHECK_CONFIG=flow/sf_slice/config.mk \
	  CHECK_STAGE=final openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	env CHECK_LEVEL=sf_cluster CHECK_DB=$(CLUSTER_DIR)/final.odb CHECK_CONFIG=flow/sf_cluster/config.mk \
	  CHECK_STAGE=final openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Test checks on the final netlists
# Every check runs even where one fails, so that the record lists them all, and the target then fails.
test-final: $(SLICE_DIR)/final.odb $(CLUSTER_DIR)/final.odb
	@status=0; \
	$(MAKE) -k test SCAN_STAGE=final || status=1; \
	$(MAKE) test-record SCAN_STAGE=final || status=1; \
	exit $$status

# Sign-off of each level
signoff-slice: $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
	signoff run signoff/sf_slice.toml -j $(SIGNOFF_THREADS) --record

signoff-cluster: $(CLUSTER_DIR)/final.gds
	signoff run signoff/sf_cluster.toml -j $(SIGNOFF_THREADS) --record

# Everything from a clean checkout
# The checks run to the end even where one fails, and the target fails if any did. The slice's sign-off runs
# beside the top's build, on half the threads. The floorplan and test checks on the final databases (two threads)
# run beside the top's sign-off and flat timing (eight threads); their output is shown when they end.
signoff:
	@failed=""; \
	for target in slice-gds slice-views; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	echo "signoff: make signoff-slice beside cluster-gds, log in $(FLOW_BUILD)/signoff-slice.log"; \
	$(MAKE) signoff-slice SIGNOFF_THREADS=$$(( $(SIGNOFF_THREADS) / 2 )) > $(FLOW_BUILD)/signoff-slice.log 2>&1 & \
	slice_job=$$!; \
	echo "signoff: make cluster-gds"; \
	$(MAKE) cluster-gds || failed="$$failed cluster-gds"; \
	wait $$slice_job || failed="$$failed signoff-slice"; \
	tail -n 5 $(FLOW_BUILD)/signoff-slice.log; \
	echo "signoff: make floorplan-final test-final beside the top's sign-off, log in $(FLOW_BUILD)/test-final.log"; \
	( status=0; \
	  for target in floorplan-final test-final; do \
	    echo "signoff: make $$target"; \
	    $(MAKE) $$target || { status=1; echo "signoff: failed target $$target"; }; \
	  done; \
	  exit $$status ) > $(FLOW_BUILD)/test-final.log 2>&1 & \
	test_job=$$!; \
	for target in bumps bumps-bad signoff-cluster flat-timing flat-timing-bad; do \
	  echo "signoff: make $$target"; \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	test_status=0; wait $$test_job || test_status=1; \
	cat $(FLOW_BUILD)/test-final.log; \
	if [ $$test_status -ne 0 ]; then \
	  failed="$$failed $$(sed -n 's/^signoff: failed target //p' $(FLOW_BUILD)/test-final.log | tr '\n' ' ')"; \
	  grep -q '^signoff: failed target ' $(FLOW_BUILD)/test-final.log || failed="$$failed test-final-log"; \
	fi; \
	echo "signoff: make handoff"; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level built, signed off and checked"
