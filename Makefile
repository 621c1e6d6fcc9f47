# Monarda-NWP build

include tools/tools.mk

FLOW_DIR ?= build/flow
export FLOW_DIR

# RTL for synthesis: the file list, or design.json's files; the SRAM models are for simulation only
RTL_FILES ?= $(filter-out rtl/models/%,$(if $(wildcard rtl/files.f),\
	$(shell sed -e 's@//.*@@' -e '/^[[:space:]]*[-+]/d' rtl/files.f),\
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)))
SDC_FUNC := constraints/nwp_func.sdc constraints/nwp_interfaces.sdc
NETLIST := $(FLOW_DIR)/synth/nwp.v
FLOW_COMMON := flow/settings.tcl $(SDC_FUNC)

# Content stamps: a stage runs again when the content of its inputs changes, not their dates.
STAMPS := $(FLOW_DIR)/stamps
stamp = $(STAMPS)/$(1).sha

STAMP_FILES_synth = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
STAMP_EXTRA_synth = NUM_QP=$(NUM_QP) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE)
STAMP_FILES_floorplan = flow/floorplan.tcl flow/channel_taps.tcl $(FLOW_COMMON)
STAMP_FILES_pins = flow/pins.tcl $(FLOW_COMMON)
STAMP_FILES_pdn = flow/pdn.tcl $(FLOW_COMMON)
STAMP_FILES_scan = flow/scan_swap.tcl $(FLOW_COMMON)
STAMP_FILES_global_place = flow/global_place.tcl $(FLOW_COMMON)
STAMP_FILES_stitch = flow/scan_stitch.tcl $(FLOW_COMMON)
STAMP_FILES_spares = flow/spares.tcl $(FLOW_COMMON)
STAMP_FILES_place = flow/place.tcl $(FLOW_COMMON)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP_EXTRA_$*)'; cat $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place paths model check-floorplan early test ci picture
.DELETE_ON_ERROR:

# synthesis
synth: $(NETLIST)

$(NETLIST): $(call stamp,synth)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: rtl/files.f or design.json is missing"; exit 1; }
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_FILES),$(SDC_FUNC))
	scripts/cells_per_unit $@ | tee $(@D)/cells_per_unit.txt
	scripts/slvt_share $@ | tee $(@D)/slvt_share.txt

# floorplan: outline, macros, rows and taps, then pins and the power grid
floorplan: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/floorplan.odb: $(NETLIST) $(call stamp,floorplan)
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/floorplan.odb $(call stamp,pins)
	$(call layout,flow/pins.tcl,$(FLOW_DIR)/pins.log)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pins.odb $(call stamp,pdn)
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

# placement: scan flops, global placement, scan chains, spares, detailed placement
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb $(call stamp,scan)
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan.odb $(call stamp,global_place)
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/global_place.log)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/global_place.odb $(call stamp,stitch)
	$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/stitch.log)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/stitch.odb $(call stamp,spares)
	$(call layout,flow/spares.tcl,$(FLOW_DIR)/spares.log)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/spares.odb $(call stamp,place)
	$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	scripts/slvt_share $(FLOW_DIR)/place.def | tee $(FLOW_DIR)/place_slvt_share.txt

# placed slack through the queue-state loop and the bank buses
paths: $(FLOW_DIR)/paths.txt

$(FLOW_DIR)/paths.txt: $(FLOW_DIR)/place.odb flow/report_paths.tcl
	$(call layout,flow/report_paths.tcl,$(FLOW_DIR)/paths.log)

# floorplan and placement rules of the design
check-floorplan: $(FLOW_DIR)/place.odb
	scripts/check_floorplan $(FLOW_DIR)/place.def

# constraints and taps on the placed design, before routing
early: $(FLOW_DIR)/place.odb
	signoff run signoff/nwp.toml --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early

model:
	$(MAKE) -C model

# sign-off's function checks on the RTL and the bench
SIGNOFF_OUT ?= build/signoff
FUNCTION_CHECKS ?= lock,design,bench

test:
	signoff run signoff/nwp.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# what every landing must pass
ci: test check-floorplan paths early

# small picture of the placed layout for the README
picture: $(FLOW_DIR)/place.odb scripts/layout_picture.tcl
	$(call picture,$(FLOW_DIR)/place.def,doc/layout.png)
