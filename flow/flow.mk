FLOW_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/clat/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# clock tree: the one drawn along the macro row by clock_tree.tcl (designed,
# release 1.2 on) or the tree builder's of release 1.1 (builder)
FLOW_CLOCK_TREE ?= designed

# With the drawn tree, repair after global route works to a hold margin of
# 18 ps in place of 15 ps, since the release holds hold at +5 ps or more at
# every corner. In trial D3, at 15 ps, one scan input read +0.1 ps at SS
# once extracted and the rest +4.6 ps or more, the bank inputs aside. At
# 22 ps (trial D5) the repair found 11,239 endpoints to mend against 1,481.
ifeq ($(FLOW_CLOCK_TREE),designed)
FLOW_TREE_SETTINGS = HOLD_SLACK_MARGIN=18
endif

# With the drawn tree, the ECO stage works to a hold margin of 6 ps in place
# of 2 ps: its timing equals sign-off's (trial D6: +0.4, +8.5 and +11.4 ps at
# FF, TT and SS in both), and the release holds +5 ps at every corner.
ifeq ($(FLOW_CLOCK_TREE),designed)
FLOW_ECO_SETTINGS = ECO_HOLD_MARGIN_PS=6
endif

# ORFS runs its own steps in order, one OpenROAD at a time.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  CLOCK_TREE=$(FLOW_CLOCK_TREE) $(FLOW_TREE_SETTINGS) $(FLOW_ECO_SETTINGS)

FLOW_SYNTH_INPUTS = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)) \
  $(FLOW_ROOT)/constraints/clat.sdc \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/synth.tcl
FLOW_FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v \
  $(FLOW_RESULTS)/1_synth.sdc \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/floorplan.tcl \
  $(FLOW_ROOT)/flow/scan_replace.tcl \
  $(FLOW_ROOT)/flow/pdn.tcl
FLOW_PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/set_rc.tcl \
  $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/scan_enable_tree.tcl \
  $(FLOW_ROOT)/flow/picture.tcl \
  $(FLOW_ROOT)/flow/picture.py

FLOW_CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb \
  $(FLOW_RESULTS)/scan_chains_placed.tsv \
  $(FLOW_ROOT)/constraints/clat.sdc \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/set_rc.tcl \
  $(FLOW_ROOT)/flow/cts_post.tcl \
  $(FLOW_ROOT)/flow/cts.tcl \
  $(FLOW_ROOT)/flow/clock_tree.tcl \
  $(FLOW_ROOT)/flow/clock_leaves.tcl \
  $(FLOW_ROOT)/flow/scan_reorder.tcl
FLOW_GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/set_rc.tcl \
  $(FLOW_ROOT)/flow/grt_pre.tcl \
  $(FLOW_ROOT)/flow/grt_post.tcl
FLOW_ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb \
  $(FLOW_ROOT)/flow/config.mk
FLOW_ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb \
  $(FLOW_ROOT)/constraints/clat.sdc \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/set_rc.tcl \
  $(FLOW_ROOT)/flow/eco_extract.tcl \
  $(FLOW_ROOT)/flow/eco.tcl
FLOW_FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb \
  $(FLOW_ROOT)/flow/final_pre.tcl \
  $(FLOW_ROOT)/flow/config.mk \
  $(FLOW_ROOT)/flow/set_rc.tcl

# A digest is rewritten only when the content of its inputs changed, so
# make sees a new time stamp only then. The settings made here are part of
# it, and so is the second argument where given.
define flow_digest
	@mkdir -p $(@D)
	@{ echo '$(FLOW_DONT_USE)'; $(if $(2),echo '$(2)';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place cts grt route eco final flow_always

flow_always:

$(FLOW_STAMPS)/synth.sha: flow_always
	$(call flow_digest,$(FLOW_SYNTH_INPUTS))

$(FLOW_STAMPS)/synth: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) do-yosys-canonicalize
	$(FLOW_ORFS) do-yosys
	$(FLOW_ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth flow_always
	$(call flow_digest,$(FLOW_FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/floorplan: $(FLOW_STAMPS)/floorplan.sha
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan flow_always
	$(call flow_digest,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/place: $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-place
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=$(FLOW_WORK)/clat_placed.boxes \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl
	PICTURE_BOXES=$(FLOW_WORK)/clat_placed.boxes PICTURE=$(FLOW_WORK)/clat_placed.png \
	  klayout -zz -r $(FLOW_ROOT)/flow/picture.py
	touch $@

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place flow_always
	$(call flow_digest,$(FLOW_CTS_INPUTS),$(filter-out builder,$(FLOW_CLOCK_TREE)))

$(FLOW_STAMPS)/cts: $(FLOW_STAMPS)/cts.sha
ifeq ($(FLOW_CLOCK_TREE),designed)
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(FLOW_ORFS) do-4_cts
else
	$(FLOW_ORFS) do-cts
endif
	touch $@

$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts flow_always
	$(call flow_digest,$(FLOW_GRT_INPUTS),$(FLOW_TREE_SETTINGS))

$(FLOW_STAMPS)/grt: $(FLOW_STAMPS)/grt.sha
	$(FLOW_ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt flow_always
	$(call flow_digest,$(FLOW_ROUTE_INPUTS))

$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/route.sha
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO reads the routed database with its fill cells and its own
# extraction, swaps threshold-voltage flavours on failing paths (no cell
# moves, no wire changes), and writes 5_route.odb in place of the route
# stage's copy of it, which is what the final stage reads. A new route always
# repeats the ECO. FLOW_ECO=0 leaves it out.
$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route flow_always
	$(call flow_digest,$(FLOW_ECO_INPUTS),$(FLOW_ECO_SETTINGS))

$(FLOW_STAMPS)/eco: $(FLOW_STAMPS)/eco.sha $(FLOW_STAMPS)/route
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

FLOW_ECO ?= 1
FLOW_BEFORE_FINAL = $(if $(filter 1,$(FLOW_ECO)),$(FLOW_STAMPS)/eco,$(FLOW_STAMPS)/route)

$(FLOW_STAMPS)/final.sha: $(FLOW_BEFORE_FINAL) flow_always
	$(call flow_digest,$(FLOW_FINAL_INPUTS))

$(FLOW_STAMPS)/final: $(FLOW_STAMPS)/final.sha
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_BOXES=$(FLOW_WORK)/clat_final.boxes \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/picture.tcl
	PICTURE_BOXES=$(FLOW_WORK)/clat_final.boxes PICTURE=$(FLOW_WORK)/clat_final.png \
	  klayout -zz -r $(FLOW_ROOT)/flow/picture.py
	touch $@

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
cts: $(FLOW_STAMPS)/cts
grt: $(FLOW_STAMPS)/grt
route: $(FLOW_STAMPS)/route
eco: $(FLOW_STAMPS)/eco
final: $(FLOW_STAMPS)/final
