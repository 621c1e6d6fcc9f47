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

STAMP_FILES_synth = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/synth.mk
STAMP_EXTRA_synth = NUM_QP=$(NUM_QP) SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE)
STAMP_FILES_floorplan = flow/floorplan.tcl flow/channel_taps.tcl $(FLOW_COMMON)
STAMP_FILES_pins = flow/pins.tcl $(FLOW_COMMON)
STAMP_FILES_pdn = flow/pdn.tcl $(FLOW_COMMON)
STAMP_FILES_scan = flow/scan_swap.tcl $(FLOW_COMMON)
STAMP_FILES_global_place = flow/global_place.tcl $(FLOW_COMMON)
STAMP_FILES_stitch = flow/scan_stitch.tcl $(FLOW_COMMON)
STAMP_FILES_spares = flow/spares.tcl $(FLOW_COMMON)
STAMP_FILES_place = flow/place.tcl $(FLOW_COMMON)
STAMP_FILES_cts = flow/cts.tcl flow/scan_reorder.tcl $(FLOW_COMMON)
STAMP_FILES_global_route = flow/global_route.tcl $(FLOW_COMMON)
STAMP_FILES_route = flow/route.tcl $(FLOW_COMMON)
STAMP_FILES_eco = flow/eco_hold.tcl $(FLOW_COMMON)
STAMP_FILES_final_timing = flow/final_timing.tcl $(FLOW_COMMON)
STAMP_FILES_handoff = flow/handoff.tcl $(FLOW_COMMON)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP_EXTRA_$*)'; cat $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts global_route route final gds skew paths model check-floorplan early test ci picture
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

# clock trees, then setup repair at SS and hold repair at FF
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(call stamp,cts)
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log)

# global routing on M2 to M7, congestion, and repair on the routes
global_route: $(FLOW_DIR)/global_route.odb

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb $(call stamp,global_route) scripts/congestion_map
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/global_route.log)
	scripts/congestion_map $(FLOW_DIR)/global_route.segments $(FLOW_DIR)/cts.def $(FLOW_DIR)/congestion.png \
		| tee $(FLOW_DIR)/congestion.txt

# antennas, fill and detailed routing
route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb $(call stamp,route)
	$(call layout,flow/route.tcl,$(FLOW_DIR)/route.log)

# hold ECO on the routed design; final.def is the design that sign-off reads
final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/route.odb $(call stamp,eco)
	$(call layout,flow/eco_hold.tcl,$(FLOW_DIR)/eco.log)

# timing of the final design, one corner a session
FINAL_TIMING := $(FLOW_DIR)/final_timing_slow.log $(FLOW_DIR)/final_timing_fast.log

$(FLOW_DIR)/final_timing_%.log: $(FLOW_DIR)/final.odb $(call stamp,final_timing)
	TIMING_CORNER=$* $(call layout,flow/final_timing.tcl,$@)

# router markers and slack of the final design, against signoff/pending
.PHONY: check-route
check-route: $(FLOW_DIR)/final.odb $(FINAL_TIMING)
	scripts/check_route $(FLOW_DIR)/eco.log $(FINAL_TIMING) signoff/pending

# GDS: the routed DEF with the cells' layouts, by the platform's KLayout technology and layer map
GDS := $(FLOW_DIR)/nwp.gds
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(GDS)

$(GDS): $(FLOW_DIR)/final.odb scripts/stream_gds.py
	klayout -zz -rd design_def=$(FLOW_DIR)/final.def -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd top=nwp -rd allow_empty='fakeram.*' \
		-r scripts/stream_gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	tail -1 $(FLOW_DIR)/gds.log

# hand-off views: GDS, abstract LEF, netlist and SDC, with Liberty and SPEF at SS and FF
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_SLOW := $(addprefix $(HANDOFF_DIR)/,nwp.lef nwp.v nwp.sdc nwp_slow.lib nwp_slow.spef)
HANDOFF_FAST := $(addprefix $(HANDOFF_DIR)/,nwp_fast.lib nwp_fast.spef)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/nwp.gds $(HANDOFF_SLOW) $(HANDOFF_FAST)
	@for view in $^; do test -s $$view || { echo "hand-off: $$view is empty"; exit 1; }; done
	ls -l $^

# one session a corner, since a view written with both corners loaded mixes them
$(HANDOFF_SLOW) &: $(FLOW_DIR)/final.odb $(call stamp,handoff)
	HANDOFF_CORNER=slow $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_slow.log)

$(HANDOFF_FAST) &: $(FLOW_DIR)/final.odb $(call stamp,handoff)
	HANDOFF_CORNER=fast $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_fast.log)

$(HANDOFF_DIR)/nwp.gds: $(GDS)
	mkdir -p $(@D)
	cp $< $@

# clock insertion delay and skew of a stage, one corner a session
SKEW_STAGE ?= final
SKEW_PARASITICS ?= extracted

skew: $(FLOW_DIR)/$(SKEW_STAGE).odb scripts/clock_skew.tcl
	rm -f $(FLOW_DIR)/skew_$(SKEW_STAGE).txt
	for corner in slow typical fast; do \
	  SKEW_STAGE=$(SKEW_STAGE) SKEW_CORNER=$$corner SKEW_PARASITICS=$(SKEW_PARASITICS) \
	  SKEW_OUT=$(FLOW_DIR)/skew_$(SKEW_STAGE)_$$corner.txt \
	  $(call layout,scripts/clock_skew.tcl,$(FLOW_DIR)/skew_$(SKEW_STAGE)_$$corner.log) || exit 1; \
	  cat $(FLOW_DIR)/skew_$(SKEW_STAGE)_$$corner.txt >> $(FLOW_DIR)/skew_$(SKEW_STAGE).txt; \
	done
	cat $(FLOW_DIR)/skew_$(SKEW_STAGE).txt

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
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

test:
	signoff run signoff/nwp.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# what every landing must pass
ci: test xcheck check-floorplan paths early scan-flush check-route equiv

# The whole sign-off: the flow to GDS, the project's own checks, then sign-off's run. Its ASAP7 timing
# needs about 36 GB at 90,000 cells, so it runs on four cores.
SIGNOFF_JOBS ?= 4

.PHONY: signoff
signoff: handoff check-route scan-flush xcheck check-floorplan equiv skew
	scripts/slvt_share $(FLOW_DIR)/final.def
	signoff run signoff/nwp.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/nwp

# small picture of the routed layout for the README
picture: $(FLOW_DIR)/final.odb scripts/layout_picture.tcl
	$(call picture,$(FLOW_DIR)/final.def,doc/layout.png)

# the project's own simulation checks
DFT_DIR ?= build/dft

# no control output unknown after reset, four-state on the RTL
XCHECK_DIR ?= $(DFT_DIR)/xcheck
XCHECK_RTL ?= $(RTL_FILES) $(wildcard rtl/models/*.sv)

.PHONY: xcheck scan-flush
xcheck:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: rtl/files.f or design.json is missing"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) tb/nwp_cell_models.sv tests/xcheck/nwp_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call simulate_rtl_check,$(XCHECK_DIR)/files.f,nwp_xcheck_tb,$(XCHECK_DIR)/xcheck.log)
	scripts/bench_verdict XCHECK $(XCHECK_DIR)/xcheck.log

# scan shift through every chain of the routed netlist
FLUSH_DIR ?= $(DFT_DIR)/flush
FLUSH_DB ?= $(FLOW_DIR)/final.odb
FLUSH_NETLIST ?= $(FLUSH_DIR)/nwp_netlist.v

scan-flush: $(FLUSH_DB)
	mkdir -p $(FLUSH_DIR)
	DESIGN_DB=$(FLUSH_DB) NETLIST_FILE=$(FLUSH_DIR)/nwp_netlist.v CHAINS_FILE=$(FLUSH_DIR)/chains.txt \
		ORDER_FILE=$(FLUSH_DIR)/chain_order.txt $(call layout_read,scripts/scan_netlist.tcl,$(FLUSH_DIR)/netlist.log)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(DFT_THREADS) scripts/cell_models $(FLUSH_DIR)/cells.v
	printf '%s\n' $(FLUSH_DIR)/cells.v tb/nwp_cell_models.sv $(wildcard rtl/models/*.sv) $(FLUSH_NETLIST) \
		tests/scan/nwp_scan_flush_tb.sv > $(FLUSH_DIR)/files.f
	$(call simulate_gate_check,$(FLUSH_DIR)/files.f,nwp_scan_flush_tb,$(FLUSH_DIR)/flush.log,+chains=$(FLUSH_DIR)/chains.txt)
	scripts/bench_verdict FLUSH $(FLUSH_DIR)/flush.log

# the last layout netlist against the RTL, with scan held off
EQUIV_STAGES := floorplan pins pdn scan global_place stitch spares place cts global_route route final
EQUIV_DB ?= $(or $(lastword $(wildcard $(EQUIV_STAGES:%=$(FLOW_DIR)/%.odb))),$(FLOW_DIR)/final.odb)
EQUIV_DIR ?= $(or $(realpath build),$(CURDIR)/build)/eq

.PHONY: equiv
equiv:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: rtl/files.f or design.json is missing"; exit 1; }
	@test -f $(EQUIV_DB) || { echo "no stage database $(EQUIV_DB)"; exit 1; }
	@test -f $(FLOW_DIR)/synth/stages/hints.lec || { echo "no synthesis stages in $(FLOW_DIR)/synth/stages"; exit 1; }
	@echo "equivalence of $(EQUIV_DB) with the RTL at NUM_QP = $(NUM_QP)"
	mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR),$(RTL_FILES))
	DESIGN_DB=$(EQUIV_DB) NETLIST_FILE=$(EQUIV_DIR)/in/nwp_netlist.v \
		$(call layout_read,scripts/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	$(call equivalence_job,$(EQUIV_DIR),$(realpath $(FLOW_DIR)/synth/stages))
	$(call equivalence_check,$(EQUIV_DIR))
