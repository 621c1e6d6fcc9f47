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

.PHONY: synth floorplan place model check-floorplan early
.DELETE_ON_ERROR:

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	@test -n "$(RTL_FILES)" || { echo "no RTL files: rtl/files.f or design.json is missing"; exit 1; }
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(RTL_FILES),$(SDC_FUNC))
	scripts/cells_per_unit $@ | tee $(@D)/cells_per_unit.txt
	scripts/slvt_share $@ | tee $(@D)/slvt_share.txt

# floorplan: outline, macros, rows and taps, then pins and the power grid
floorplan: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/channel_taps.tcl $(FLOW_COMMON)
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/floorplan.odb flow/pins.tcl $(FLOW_COMMON)
	$(call layout,flow/pins.tcl,$(FLOW_DIR)/pins.log)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/pdn.log)

# placement: scan flops, global placement, scan chains, spares, detailed placement
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/scan.log)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/scan.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/global_place.log)

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/stitch.log)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/stitch.odb flow/spares.tcl $(FLOW_COMMON)
	$(call layout,flow/spares.tcl,$(FLOW_DIR)/spares.log)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/spares.odb flow/place.tcl $(FLOW_COMMON)
	$(call layout,flow/place.tcl,$(FLOW_DIR)/place.log)
	scripts/slvt_share $(FLOW_DIR)/place.def | tee $(FLOW_DIR)/place_slvt_share.txt

# floorplan and placement rules of the design
check-floorplan: $(FLOW_DIR)/place.odb
	scripts/check_floorplan $(FLOW_DIR)/place.def

# constraints and taps on the placed design, before routing
early: $(FLOW_DIR)/place.odb
	signoff run signoff/nwp.toml --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early

model:
	$(MAKE) -C model
