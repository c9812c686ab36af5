# Flow: synthesis to GDS of both levels

FLOW_BUILD ?= build
FLOW_THREADS ?= 8
RTL_ROOT ?= .

FLOW_COMMON := flow/common/settings.tcl
FLOW_OPENROAD := $(FLOW_COMMON) flow/common/openroad.tcl flow/common/rc.tcl
FLOW_FLOORPLAN := $(FLOW_OPENROAD) flow/common/floorplan_util.tcl

SLICE_RTL := $(sort $(wildcard $(RTL_ROOT)/rtl/common/*.sv $(RTL_ROOT)/rtl/slice/*.sv))
CLUSTER_RTL := $(sort $(SLICE_RTL) $(wildcard $(RTL_ROOT)/rtl/top/*.sv))
SLICE_DIR := $(FLOW_BUILD)/sf_slice
CLUSTER_DIR := $(FLOW_BUILD)/sf_cluster
# A level's own scripts at named points of its stages (see stage_hook)
SLICE_HOOKS := $(sort $(wildcard flow/sf_slice/hooks/*.tcl))
CLUSTER_HOOKS := $(sort $(wildcard flow/sf_cluster/hooks/*.tcl))
SLICE_VIEWS := $(SLICE_DIR)/sf_slice.lef $(SLICE_DIR)/sf_slice.SS.lib $(SLICE_DIR)/sf_slice.TT.lib \
  $(SLICE_DIR)/sf_slice.FF.lib

# Database that the slice's views are written from
# The top is built on the routed slice's views; CI takes those of the stitched slice.
SLICE_VIEW_STAGE ?= final

# Stage inputs by level
# A stage is redone when the content of one of these changes; the stamp holds their hash.
SYNTH_INPUTS = $(FLOW_COMMON) flow/common/synth.tcl flow/common/abc_speed.script
sf_slice_SYNTH := $(SYNTH_INPUTS) flow/sf_slice/config.mk constraints/sf_slice.func.sdc $(SLICE_RTL)
sf_slice_FLOORPLAN := $(SLICE_DIR)/synth.v $(FLOW_FLOORPLAN) flow/sf_slice/config.mk flow/sf_slice/floorplan.tcl \
  constraints/sf_slice.func.sdc
sf_slice_PDN := $(SLICE_DIR)/floorplan.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/sf_slice/pdn.tcl
sf_slice_SCAN := $(SLICE_DIR)/pdn.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/scan_swap.tcl flow/common/scan_clock.tcl
sf_slice_PLACE := $(SLICE_DIR)/scan.odb $(FLOW_FLOORPLAN) flow/sf_slice/config.mk flow/common/place.tcl \
  constraints/sf_slice.func.sdc $(SLICE_HOOKS)
sf_slice_STITCH := $(SLICE_DIR)/placed.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/scan_stitch.tcl flow/common/scan_clock.tcl
sf_slice_ABSTRACT := $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(FLOW_OPENROAD) flow/sf_slice/config.mk \
  flow/common/abstract.tcl constraints/sf_slice.func.sdc
sf_slice_CTS := $(SLICE_DIR)/stitched.odb $(SLICE_DIR)/sf_slice.stitched.chains $(FLOW_FLOORPLAN) flow/sf_slice/config.mk \
  flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/hold_census.tcl \
  constraints/sf_slice.func.sdc $(SLICE_HOOKS)
sf_slice_GROUTE := $(SLICE_DIR)/cts.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/global_route.tcl \
  constraints/sf_slice.func.sdc $(SLICE_HOOKS)
sf_slice_ROUTE := $(SLICE_DIR)/groute.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/route.tcl
sf_slice_FILL := $(SLICE_DIR)/routed.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/fill.tcl
sf_slice_ECO := $(SLICE_DIR)/filled.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/eco_skew.tcl flow/common/eco_names.tcl flow/common/net_names.tcl flow/common/eco_rules.tcl \
  constraints/sf_slice.func.sdc
sf_slice_ECO2 := $(SLICE_DIR)/eco.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/eco_skew.tcl flow/common/eco_names.tcl flow/common/net_names.tcl \
  flow/common/eco_rules.tcl constraints/sf_slice.func.sdc
sf_slice_FINAL := $(SLICE_DIR)/eco2.odb $(FLOW_OPENROAD) flow/sf_slice/config.mk flow/common/final.tcl flow/common/net_names.tcl
sf_slice_GDS := $(SLICE_DIR)/final.def $(FLOW_COMMON) flow/sf_slice/config.mk flow/common/gds.tcl flow/common/gds.py
sf_cluster_SYNTH := $(SYNTH_INPUTS) flow/sf_cluster/config.mk constraints/sf_cluster.func.sdc $(CLUSTER_RTL)
sf_cluster_FLOORPLAN := $(CLUSTER_DIR)/synth.v $(SLICE_VIEWS) $(FLOW_FLOORPLAN) flow/sf_cluster/config.mk \
  flow/sf_cluster/floorplan.tcl constraints/sf_cluster.func.sdc
sf_cluster_PDN := $(CLUSTER_DIR)/floorplan.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/sf_cluster/pdn.tcl
sf_cluster_SCAN := $(CLUSTER_DIR)/pdn.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/scan_swap.tcl flow/common/scan_clock.tcl
sf_cluster_PLACE := $(CLUSTER_DIR)/scan.odb $(SLICE_VIEWS) $(FLOW_FLOORPLAN) flow/sf_cluster/config.mk \
  flow/common/place.tcl constraints/sf_cluster.func.sdc $(CLUSTER_HOOKS)
sf_cluster_STITCH := $(CLUSTER_DIR)/placed.odb $(SLICE_DIR)/sf_slice.chains $(SLICE_VIEWS) $(FLOW_OPENROAD) \
  flow/sf_cluster/config.mk flow/common/scan_stitch.tcl flow/common/scan_clock.tcl
sf_cluster_CTS := $(CLUSTER_DIR)/stitched.odb $(CLUSTER_DIR)/sf_cluster.stitched.chains $(SLICE_VIEWS) $(FLOW_FLOORPLAN) \
  flow/sf_cluster/config.mk flow/common/cts.tcl flow/common/scan_reorder.tcl flow/common/hold_census.tcl \
  flow/sf_cluster/port_skew.tcl constraints/sf_cluster.func.sdc $(CLUSTER_HOOKS)
sf_cluster_GROUTE := $(CLUSTER_DIR)/cts.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/global_route.tcl flow/sf_cluster/global_route.tcl constraints/sf_cluster.func.sdc $(CLUSTER_HOOKS)
sf_cluster_ROUTE := $(CLUSTER_DIR)/groute.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/route.tcl
sf_cluster_FILL := $(CLUSTER_DIR)/routed.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/fill.tcl
sf_cluster_ECO := $(CLUSTER_DIR)/filled.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/eco_skew.tcl flow/common/eco_names.tcl flow/common/net_names.tcl flow/common/eco_rules.tcl \
  constraints/sf_cluster.func.sdc
sf_cluster_ECO2 := $(CLUSTER_DIR)/eco.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/eco_skew.tcl flow/common/eco_names.tcl flow/common/net_names.tcl flow/common/eco_rules.tcl \
  constraints/sf_cluster.func.sdc
sf_cluster_SLEW := $(CLUSTER_DIR)/eco2.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/sf_cluster/slew_repair.tcl constraints/sf_cluster.func.sdc
sf_cluster_FINAL := $(CLUSTER_DIR)/slew.odb $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/sf_cluster/config.mk \
  flow/common/final.tcl flow/common/net_names.tcl
# Database that each level's final stage reads: the top has a slew repair after its ECO rounds.
sf_slice_FINAL_IN := eco2
sf_cluster_FINAL_IN := slew
sf_cluster_GDS := $(CLUSTER_DIR)/final.def $(SLICE_VIEWS) $(SLICE_DIR)/final.gds $(FLOW_COMMON) \
  flow/sf_cluster/config.mk flow/common/gds.tcl flow/common/gds.py

# Run one stage of one level
# Arguments: level, stage, command. The log stays in the level's folder, and its summary lines are shown.
define flow_run
	@echo "flow: $(1) $(2)"
	@start=$$(date +%s); \
	if ! env LEVEL=$(1) OUT=$(FLOW_BUILD)/$(1) SDC=constraints/$(1).func.sdc RTL_ROOT=$(RTL_ROOT) \
	    THREADS=$(FLOW_THREADS) YOSYS_MAX_THREADS=$(FLOW_THREADS) QT_QPA_PLATFORM=offscreen \
	    $(3) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1; then \
	  tail -n 25 $(FLOW_BUILD)/$(1)/$(2).log; \
	  echo "flow: $(1) $(2) failed, see $(FLOW_BUILD)/$(1)/$(2).log"; \
	  exit 1; \
	fi; \
	grep -E '^$(FLOW_SUMMARY):' $(FLOW_BUILD)/$(1)/$(2).log || true; \
	echo "flow: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
endef

# Summary lines of the stage logs, a + standing for a space
FLOW_STEPS := synth floorplan pdn scan placed abstract timing global+placement repair_design repair_timing \
  detailed+placement cts scan+order census clock+tree cts+repair global+route global+route+repair_design \
  global+route+repair_timing+1 global+route+repair_timing+2 global+route+final+repair_design route fill final gds \
  eco eco+before eco+after eco+slew eco+after+slew eco+reroute eco+rules slew+repair slew+repair+before \
  slew+repair+after
empty :=
space := $(empty) $(empty)
FLOW_SUMMARY := ($(subst +,$(space),$(subst $(space),|,$(strip $(FLOW_STEPS)))))
OPENROAD_RUN = openroad -threads $(FLOW_THREADS) -no_init -exit

# Stage rules of one level
define flow_level
$(FLOW_BUILD)/$(1)/%.hash: FORCE
	@mkdir -p $(FLOW_BUILD)/$(1)
	@flow/common/stamp.sh $$@ $$($(1)_$$(shell echo $$* | tr a-z A-Z))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.hash
	$$(call flow_run,$(1),synth,yosys -c flow/common/synth.tcl)

$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.hash
	$$(call flow_run,$(1),floorplan,$(OPENROAD_RUN) flow/$(1)/floorplan.tcl)

$(FLOW_BUILD)/$(1)/pdn.odb: $(FLOW_BUILD)/$(1)/pdn.hash
	$$(call flow_run,$(1),pdn,$(OPENROAD_RUN) flow/$(1)/pdn.tcl)

$(FLOW_BUILD)/$(1)/scan.odb: $(FLOW_BUILD)/$(1)/scan.hash
	$$(call flow_run,$(1),scan,$(OPENROAD_RUN) flow/common/scan_swap.tcl)

$(FLOW_BUILD)/$(1)/placed.odb: $(FLOW_BUILD)/$(1)/place.hash
	$$(call flow_run,$(1),place,$(OPENROAD_RUN) flow/common/place.tcl)

$(FLOW_BUILD)/$(1)/stitched.odb $(FLOW_BUILD)/$(1)/$(1).stitched.chains &: $(FLOW_BUILD)/$(1)/stitch.hash
	$$(call flow_run,$(1),stitch,$(OPENROAD_RUN) flow/common/scan_stitch.tcl)
endef

# Routing stages of one level
# The tree and global routing repair setup at SS and hold at FF in one session with both corners. The tree
# stage orders the chains again by clock leaf and writes the level's chain description.
define flow_route_level
$(FLOW_BUILD)/$(1)/cts.odb $(FLOW_BUILD)/$(1)/$(1).chains &: $(FLOW_BUILD)/$(1)/cts.hash
	$$(call flow_run,$(1),cts,env CORNERS="SS FF" $(OPENROAD_RUN) flow/common/cts.tcl)

$(FLOW_BUILD)/$(1)/groute.odb: $(FLOW_BUILD)/$(1)/groute.hash
	$$(call flow_run,$(1),groute,env CORNERS="SS FF" $(OPENROAD_RUN) $$(firstword $$(wildcard flow/$(1)/global_route.tcl) flow/common/global_route.tcl))

$(FLOW_BUILD)/$(1)/routed.odb: $(FLOW_BUILD)/$(1)/route.hash
	$$(call flow_run,$(1),route,$(OPENROAD_RUN) flow/common/route.tcl)

$(FLOW_BUILD)/$(1)/filled.odb: $(FLOW_BUILD)/$(1)/fill.hash
	$$(call flow_run,$(1),fill,$(OPENROAD_RUN) flow/common/fill.tcl)

# The ECO stage repairs the filled database on extracted parasitics, and the final views are written from it.
# It starts from a copy whose clock nets have the default rule (eco_rules.tcl). Its first pass makes the edits
# that need routing and routes them; its second swaps flavours on the result.
$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/eco.hash
	$$(call flow_run,$(1),eco_rules,env ECO_RULES_IN=filled ECO_RULES_OUT=eco_in $(OPENROAD_RUN) flow/common/eco_rules.tcl)
	$$(call flow_run,$(1),eco,env CORNERS="SS FF" ECO_IN=eco_in ECO_OUT=eco_physical ECO_PHYSICAL=1 \
	  $(OPENROAD_RUN) flow/common/eco.tcl)
	$$(call flow_run,$(1),eco_swaps,env CORNERS="SS FF" ECO_IN=eco_physical ECO_OUT=eco ECO_PHYSICAL=0 \
	  $(OPENROAD_RUN) flow/common/eco.tcl)

$(FLOW_BUILD)/$(1)/eco.hash: $(FLOW_BUILD)/$(1)/filled.odb

# A second ECO round repairs what the first round's route changed. When the first round's incremental route
# stops, every net is routed again, which moves clock arrivals by tens of ps on a few scan hops (run R14's
# slice: three hops at FF missed hold by up to 4.8 ps), and the first round's second pass swaps flavours only.
# The round starts from a copy of eco.odb whose clock nets have the default rule (eco_rules.tcl).
$(FLOW_BUILD)/$(1)/eco2.odb: $(FLOW_BUILD)/$(1)/eco2.hash
	$$(call flow_run,$(1),eco2_rules,env ECO_RULES_IN=eco ECO_RULES_OUT=eco2_in $(OPENROAD_RUN) flow/common/eco_rules.tcl)
	$$(call flow_run,$(1),eco2,env CORNERS="SS FF" ECO_IN=eco2_in ECO_OUT=eco2_physical ECO_PHYSICAL=1 \
	  $(OPENROAD_RUN) flow/common/eco.tcl)
	$$(call flow_run,$(1),eco2_swaps,env CORNERS="SS FF" ECO_IN=eco2_physical ECO_OUT=eco2 ECO_PHYSICAL=0 \
	  $(OPENROAD_RUN) flow/common/eco.tcl)

$(FLOW_BUILD)/$(1)/eco2.hash: $(FLOW_BUILD)/$(1)/eco.odb

$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v \
  $(FLOW_BUILD)/$(1)/final.spef &: $(FLOW_BUILD)/$(1)/final.hash
	$$(call flow_run,$(1),final,env FINAL_IN=$($(1)_FINAL_IN) $(OPENROAD_RUN) flow/common/final.tcl)

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/gds.hash
	$$(call flow_run,$(1),gds,tclsh flow/common/gds.tcl)

$(FLOW_BUILD)/$(1)/cts.hash: $(FLOW_BUILD)/$(1)/stitched.odb $(FLOW_BUILD)/$(1)/$(1).stitched.chains
$(FLOW_BUILD)/$(1)/groute.hash: $(FLOW_BUILD)/$(1)/cts.odb
$(FLOW_BUILD)/$(1)/route.hash: $(FLOW_BUILD)/$(1)/groute.odb
$(FLOW_BUILD)/$(1)/fill.hash: $(FLOW_BUILD)/$(1)/routed.odb
$(FLOW_BUILD)/$(1)/final.hash: $(FLOW_BUILD)/$(1)/$($(1)_FINAL_IN).odb
$(FLOW_BUILD)/$(1)/gds.hash: $(FLOW_BUILD)/$(1)/final.def
endef

$(eval $(call flow_level,sf_slice))
$(eval $(call flow_level,sf_cluster))
$(eval $(call flow_route_level,sf_slice))
$(eval $(call flow_route_level,sf_cluster))

# Slew repair of the top
# Nets whose wire takes a load's slew over the bound get a buffer at their far loads (slew_repair.tcl).
$(CLUSTER_DIR)/slew.odb: $(CLUSTER_DIR)/slew.hash
	$(call flow_run,sf_cluster,slew,$(OPENROAD_RUN) flow/sf_cluster/slew_repair.tcl)

$(CLUSTER_DIR)/slew.hash: $(CLUSTER_DIR)/eco2.odb

# Upstream outputs come first
$(SLICE_DIR)/synth.hash: $(SLICE_RTL)
$(SLICE_DIR)/floorplan.hash: $(SLICE_DIR)/synth.v
$(SLICE_DIR)/pdn.hash: $(SLICE_DIR)/floorplan.odb
$(SLICE_DIR)/scan.hash: $(SLICE_DIR)/pdn.odb
$(SLICE_DIR)/place.hash: $(SLICE_DIR)/scan.odb
$(SLICE_DIR)/stitch.hash: $(SLICE_DIR)/placed.odb
$(SLICE_DIR)/abstract.hash: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb
$(CLUSTER_DIR)/floorplan.hash: $(CLUSTER_DIR)/synth.v $(SLICE_VIEWS)
$(CLUSTER_DIR)/pdn.hash: $(CLUSTER_DIR)/floorplan.odb
$(CLUSTER_DIR)/scan.hash: $(CLUSTER_DIR)/pdn.odb
$(CLUSTER_DIR)/place.hash: $(CLUSTER_DIR)/scan.odb
$(CLUSTER_DIR)/stitch.hash: $(CLUSTER_DIR)/placed.odb $(SLICE_DIR)/sf_slice.chains $(SLICE_VIEWS)
$(CLUSTER_DIR)/gds.hash: $(SLICE_DIR)/final.gds

# Slice views for the top
# Each corner is written in a session of its own, so no view gets another corner's delays.
$(SLICE_DIR)/sf_slice.lef $(SLICE_DIR)/sf_slice.SS.lib &: $(SLICE_DIR)/abstract.hash
	$(call flow_run,sf_slice,abstract,env CORNER=SS STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD_RUN) flow/common/abstract.tcl)

$(SLICE_DIR)/sf_slice.TT.lib: $(SLICE_DIR)/abstract.hash
	$(call flow_run,sf_slice,abstract_tt,env CORNER=TT STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD_RUN) flow/common/abstract.tcl)

$(SLICE_DIR)/sf_slice.FF.lib: $(SLICE_DIR)/abstract.hash
	$(call flow_run,sf_slice,abstract_ff,env CORNER=FF STAGE=$(SLICE_VIEW_STAGE) $(OPENROAD_RUN) flow/common/abstract.tcl)

# Timing of a stage by mode
# One session for each mode and corner, with the mode's case analysis, as sign-off reads them.
REPORT_STAGE ?= stitched
REPORT_MODES ?= func mbist
REPORT_CORNERS ?= SS

define flow_report
	@set -e; for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	  log=$(FLOW_BUILD)/$(1)/$(REPORT_STAGE).$$mode.$$corner.log; \
	  if ! env LEVEL=$(1) OUT=$(FLOW_BUILD)/$(1) SDC=constraints/$(1).$$mode.sdc STAGE=$(REPORT_STAGE) \
	      MODE=$$mode CORNER=$$corner THREADS=$(FLOW_THREADS) \
	      $(OPENROAD_RUN) flow/common/report.tcl > $$log 2>&1; then \
	    tail -n 20 $$log; echo "flow: $(1) timing of $$mode at $$corner failed, see $$log"; exit 1; \
	  fi; \
	  grep -E '^timing:' $$log; \
	done; done
endef

# Named targets
.PHONY: FORCE placed slice cluster slice-views pictures
.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-stitch slice-timing
.PHONY: slice-cts slice-groute slice-route slice-fill slice-final slice-gds
.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-stitch cluster-timing
.PHONY: cluster-cts cluster-groute cluster-route cluster-fill cluster-final cluster-gds slice-eco cluster-eco
FORCE:

slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-scan: $(SLICE_DIR)/scan.odb
slice-place: $(SLICE_DIR)/placed.odb
slice-stitch slice: $(SLICE_DIR)/stitched.odb
slice-cts: $(SLICE_DIR)/cts.odb
slice-groute: $(SLICE_DIR)/groute.odb
slice-route: $(SLICE_DIR)/routed.odb
slice-fill: $(SLICE_DIR)/filled.odb
slice-final: $(SLICE_DIR)/final.odb
slice-gds: $(SLICE_DIR)/final.gds
slice-views: $(SLICE_VIEWS)
cluster-synth: $(CLUSTER_DIR)/synth.v
cluster-floorplan: $(CLUSTER_DIR)/floorplan.odb
cluster-pdn: $(CLUSTER_DIR)/pdn.odb
cluster-scan: $(CLUSTER_DIR)/scan.odb
cluster-place: $(CLUSTER_DIR)/placed.odb
cluster-stitch cluster: $(CLUSTER_DIR)/stitched.odb
cluster-cts: $(CLUSTER_DIR)/cts.odb
cluster-groute: $(CLUSTER_DIR)/groute.odb
cluster-route: $(CLUSTER_DIR)/routed.odb
cluster-fill: $(CLUSTER_DIR)/filled.odb
cluster-final: $(CLUSTER_DIR)/final.odb
cluster-gds: $(CLUSTER_DIR)/final.gds
slice-eco: $(SLICE_DIR)/eco2.odb
cluster-eco: $(CLUSTER_DIR)/eco2.odb
placed: slice cluster

# Layout pictures for the README
$(FLOW_BUILD)/%/placed_small.png: $(FLOW_BUILD)/%/placed.odb
	convert $(dir $@)placed.png -filter Lanczos -resize 800x $@.tmp.png
	mv $@.tmp.png $@

pictures: $(SLICE_DIR)/placed_small.png $(CLUSTER_DIR)/placed_small.png

slice-timing: $(SLICE_DIR)/$(REPORT_STAGE).odb
	$(call flow_report,sf_slice)

cluster-timing: $(CLUSTER_DIR)/$(REPORT_STAGE).odb
	$(call flow_report,sf_cluster)
