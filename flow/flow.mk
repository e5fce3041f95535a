FLOW_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/clat/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_HOME ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs its own steps in order, one OpenROAD at a time.
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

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
  $(FLOW_ROOT)/flow/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/picture.tcl \
  $(FLOW_ROOT)/flow/picture.py

# A digest is rewritten only when the content of its inputs changed, so
# make sees a new time stamp only then. The settings made here are part of
# it.
define flow_digest
	@mkdir -p $(@D)
	@{ echo '$(FLOW_DONT_USE)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place flow_always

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

synth: $(FLOW_STAMPS)/synth
floorplan: $(FLOW_STAMPS)/floorplan
place: $(FLOW_STAMPS)/place
