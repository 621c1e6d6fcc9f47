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
STAMP_FILES_leaves = flow/clock_leaves.tcl $(FLOW_COMMON)
STAMP_FILES_eco = flow/eco_hold.tcl $(FLOW_COMMON)
STAMP_FILES_final_timing = flow/final_timing.tcl $(FLOW_COMMON)
STAMP_FILES_handoff = flow/handoff.tcl constraints/nwp_shift.sdc $(FLOW_COMMON)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(STAMP_EXTRA_$*)'; cat $(STAMP_FILES_$*); } | sha256sum > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place cts global_route route final gds skew paths loop model check-floorplan early test ci picture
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

# clock leaves over the slew limit at TT split on the routed design
$(FLOW_DIR)/leaves.odb: $(FLOW_DIR)/route.odb $(call stamp,leaves)
	$(call layout,flow/clock_leaves.tcl,$(FLOW_DIR)/leaves.log)

# sign-off's extraction of the routed design, which the hold ECO times with
ROUTE_SIGNOFF := $(FLOW_DIR)/leaves_signoff
ROUTE_PARASITICS := $(ROUTE_SIGNOFF)/parasitics/FF.spef

$(ROUTE_PARASITICS): $(FLOW_DIR)/leaves.odb
	$(call signoff_parasitics,signoff/nwp.toml,leaves,$(ROUTE_SIGNOFF))

# hold ECO on the routed design; final.def is the design that sign-off reads
final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/leaves.odb $(ROUTE_PARASITICS) $(call stamp,eco)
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
HANDOFF_SHIFT := $(HANDOFF_DIR)/nwp_shift.sdc

.PHONY: handoff handoff-base
handoff: handoff-base eco2-handoff

handoff-base: $(HANDOFF_DIR)/nwp.gds $(HANDOFF_SLOW) $(HANDOFF_FAST) $(HANDOFF_SHIFT)
	@for view in $^; do test -s $$view || { echo "hand-off: $$view is empty"; exit 1; }; done
	scripts/check_abstract $(HANDOFF_DIR)/nwp.lef
	ls -l $^

# one session a corner, since a view written with both corners loaded mixes them
$(HANDOFF_SLOW) &: $(FLOW_DIR)/final.odb $(call stamp,handoff)
	HANDOFF_CORNER=slow $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_slow.log)

$(HANDOFF_FAST) &: $(FLOW_DIR)/final.odb $(call stamp,handoff)
	HANDOFF_CORNER=fast $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_fast.log)

$(HANDOFF_SHIFT): $(FLOW_DIR)/final.odb $(call stamp,handoff)
	HANDOFF_CORNER=shift $(call layout,flow/handoff.tcl,$(FLOW_DIR)/handoff_shift.log)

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

# routed setup slack of the poster loop at SS, with sign-off's parasitics where a whole run left them
LOOP_DB ?= $(FLOW_DIR)/final.odb
LOOP_SPEF ?= $(wildcard $(SIGNOFF_OUT)/nwp/parasitics/SS.spef)

loop: $(LOOP_DB) flow/report_loop.tcl
	LOOP_DB=$(LOOP_DB) LOOP_SPEF=$(LOOP_SPEF) LOOP_OUT=$(basename $(LOOP_DB))_loop.txt \
		$(call layout,flow/report_loop.tcl,$(basename $(LOOP_DB))_loop.log)
	cat $(basename $(LOOP_DB))_loop.txt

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

# Slot invariants that the mutant proofs assume, checked by tb/nwp_slot_checker.sv inside the RTL in
# every run of the bench, in the simulator and in Verilator. Sign-off's bench may not reach inside the
# design, so the checker is in the simulator's file list alone and these runs are the project's own.
INVARIANT_DIR ?= build/invariants
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

.PHONY: slot-invariants mutant-proofs
slot-invariants:
	@test -n "$(BENCH_RUNS)" || { echo "no bench runs: design.json is missing"; exit 1; }
	mkdir -p $(INVARIANT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-j $(DFT_THREADS) --top-module nwp_tb -Mdir $(INVARIANT_DIR)/verilator -o bench -f tb/sim.f \
		> $(INVARIANT_DIR)/verilator.log 2>&1 || { tail -20 $(INVARIANT_DIR)/verilator.log; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
		plusargs=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+'); \
		$(call simulate_bench,tb/sim.f,nwp_tb,$$plusargs,$(INVARIANT_DIR)/sim_$$name.log); \
		$(INVARIANT_DIR)/verilator/bench $$plusargs > $(INVARIANT_DIR)/verilator_$$name.log 2>&1; \
		for log in $(INVARIANT_DIR)/sim_$$name.log $(INVARIANT_DIR)/verilator_$$name.log; do \
			if scripts/bench_verdict BENCH $$log > /dev/null && grep -q 'slot invariants:' $$log; then \
				echo "$$log: $$(grep -h 'slot invariants:' $$log | sed 's/.*invariants: //')"; \
			else \
				echo "$$log: FAIL"; status=1; \
			fi; \
		done; \
	done; exit $$status

# Mutant survivors proved equal to the RTL at a unit's ports, with the slot invariants assumed;
# outside CI, and each proof runs on one thread (make -j 4 mutant-proofs)
MUTANT_PROOFS ?= 29 91 98 103
MUTANT_PROOF_DIR ?= build/mutant_proofs

mutant-proofs: $(MUTANT_PROOFS:%=mutant-proof-%)

mutant-proof-%:
	scripts/mutant_proof $* $(MUTANT_PROOF_DIR)/$*

# what every landing must pass
# The checks on the RTL and the bench need no layout, so they run beside the flow on four threads of
# their own, with their output in a log that is shown if they fail.
CI_FUNCTION := test eco1-test eco2-test
CI_LAYOUT := xcheck check-floorplan paths early scan-flush check-route loop equiv

.PHONY: ci
ci:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) $(CI_FUNCTION) THREADS=4 > $(SIGNOFF_OUT)/ci_function.log 2>&1 & function=$$!; \
		$(MAKE) $(CI_LAYOUT); layout=$$?; \
		wait $$function; status=$$?; \
		grep -h '^SIGNOFF' $(SIGNOFF_OUT)/ci_function.log; \
		test $$status -eq 0 || { tail -30 $(SIGNOFF_OUT)/ci_function.log; echo "function checks failed"; exit 1; }; \
		test $$layout -eq 0

# The whole sign-off: the flow to GDS, the project's own checks, then sign-off's run of each revision.
# A whole run on eight jobs took up to 28 GB and 47 to 95 minutes, most of it the timing audit on one
# thread after extraction. Two whole runs side by side went past 44 GB, so they run one at a time,
# and the ECO builds and their checks go beside the base's (34 to 38 GB together with a whole run).
# The whole runs apply the release bars, under which an item open in signoff/pending fails; give
# SIGNOFF_BARS= to see open items reported instead.
SIGNOFF_JOBS ?= 8
SIGNOFF_BARS ?= --release
ECO_BUILDS := eco1 eco1-checks build/eco1/design.json eco2 eco2-checks build/eco2/design.json

.PHONY: signoff signoff-base
signoff:
	$(MAKE) $(FLOW_DIR)/final.odb
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) $(ECO_BUILDS) THREADS=4 SIGNOFF_JOBS=4 > $(SIGNOFF_OUT)/eco_builds.log 2>&1 & builds=$$!; \
		$(MAKE) signoff-base; base=$$?; \
		wait $$builds; status=$$?; \
		test $$status -eq 0 || { tail -30 $(SIGNOFF_OUT)/eco_builds.log; echo "ECO builds or checks failed"; exit 1; }; \
		test $$base -eq 0
	$(MAKE) signoff-eco1-run
	$(MAKE) signoff-eco2-run

signoff-base: handoff-base check-route scan-flush xcheck check-floorplan equiv skew
	scripts/slvt_share $(FLOW_DIR)/final.def
	signoff run signoff/nwp.toml $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/nwp

# small picture of the routed layout for the README
picture: $(FLOW_DIR)/final.odb scripts/layout_picture.tcl
	$(call picture,$(FLOW_DIR)/final.def,doc/layout.png)

# $(call signoff_parasitics,CONFIG,STAGE,OUT): sign-off's parasitics check on a routed stage, whose
# extraction the ECO stages read; its verdict must be a pass of the checks it ran
signoff_parasitics = signoff run $(1) -D stage=$(2) --only parasitics -j $(SIGNOFF_JOBS) --out $(3) > $(3).log 2>&1; \
	status=$$?; tail -1 $(3).log; test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(3).log \
	&& test -s $(3)/parasitics/FF.spef || { tail -20 $(3).log; exit 1; }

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
EQUIV_HINTS ?= $(FLOW_DIR)/synth/stages

.PHONY: equiv
equiv:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: rtl/files.f or design.json is missing"; exit 1; }
	@test -f $(EQUIV_DB) || { echo "no stage database $(EQUIV_DB)"; exit 1; }
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	@echo "equivalence of $(EQUIV_DB) with the RTL at NUM_QP = $(NUM_QP)"
	mkdir -p $(EQUIV_DIR)/in
	$(call equivalence_reference,$(EQUIV_DIR),$(RTL_FILES))
	DESIGN_DB=$(EQUIV_DB) NETLIST_FILE=$(EQUIV_DIR)/in/nwp_netlist.v \
		$(call layout_read,scripts/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log)
	$(call equivalence_job,$(EQUIV_DIR),$(realpath $(EQUIV_HINTS)))
	$(call equivalence_check,$(EQUIV_DIR))

# Late changes
# Each ECO revision is a copy of the frozen tree with the patches of eco/ applied in order. Its layout
# is the previous revision's routed database, changed by the ECO stage: the new RTL is synthesized,
# the patch computed against the routed netlist, and the edits placed and routed. Each stage times
# with sign-off's extraction of the previous revision's final design.
ECO_TREE_FILES := design.json rtl tb
ECO_PATCHES_eco1 := eco/eco1_bench.patch eco/eco1_rtl.patch
ECO_PATCHES_eco2 := $(ECO_PATCHES_eco1) eco/eco2_bench.patch eco/eco2_rtl.patch
ECO_START_eco1 := base

# The points below name nets of the current base layout, so they are found again whenever synthesis
# renames them; those of release 1.0's layout are in this file at commit e058fa4.
# ECO 1 lands on the poster loop. Its reserve term gates two terms of the base's credit check
# (_06261_ and _09248_), the points that the patch's own search chose on this layout, ahead of every
# gate that reads them. The new cells are SLVT like the loop's own. The base keeps the slack that
# this costs, since the flow repairs the loop with a reserve (flow/settings.tcl).
ECO_PATCH_ARGS_eco1 := --gate-in first --size-gates --new-cell-vt SL --point _06261_ --point _09248_
ECO_START_eco2 := eco1

# ECO 2's new registers sit behind ring frame decodes, which random patterns almost never hit, so
# their cones are copied whole down to registers and ports. For the same reason the read data's
# bit 20, where CONTROL returns the new bit, takes its new function whole at the D pin of
# u_ring.ring_out_data[20] (u_ring._07562_, u_ring._07223_ in the resynthesized netlist). A point one
# gate earlier, on an input of the NAND that drives that pin, agreed with every random pattern and
# still lost bit 20 of eight NSID entries on a read, because the two syntheses split the read mux's
# terms differently between the NAND's inputs.
ECO_PATCH_ARGS_eco2 := --no-constant-points --exact-cones --assign u_ring._07562_=u_ring._07223_
ECO_LIBERTY = $(EQUIV_LIBERTY)

revision_dir = $(if $(filter base,$(1)),$(FLOW_DIR),build/$(1))
revision_signoff = $(SIGNOFF_OUT)/$(if $(filter base,$(1)),nwp,nwp_$(1))

define eco_revision
STAMP_FILES_$(1)_tree = $$(ECO_PATCHES_$(1)) $$(shell find $$(ECO_TREE_FILES) -type f | sort)
STAMP_FILES_$(1)_stage = flow/eco_change.tcl scripts/eco_patch.py scripts/spef_without $$(FLOW_COMMON)
STAMP_FILES_$(1)_patch = scripts/eco_patch.py
STAMP_EXTRA_$(1)_patch = $$(ECO_PATCH_ARGS_$(1))

# the patched tree, and its design description with paths from the project's root
build/$(1)/tree/design.json: $$(call stamp,$(1)_tree)
	rm -rf build/$(1)/tree
	mkdir -p build/$(1)/tree
	cp -r $$(ECO_TREE_FILES) build/$(1)/tree/
	for patch in $$(ECO_PATCHES_$(1)); do patch -d build/$(1)/tree -p1 --quiet --no-backup-if-mismatch < $$$$patch || exit 1; done

build/$(1)/design.json: build/$(1)/tree/design.json
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); p=lambda f: sys.argv[2]+"/"+f; \
		d["files"]=[p(f) for f in d["files"]]; d["bench"]["files"]=[p(f) for f in d["bench"]["files"]]; \
		d["spec"]=p(d["spec"]) if d.get("spec") and not d["spec"].startswith("doc/") else d.get("spec"); \
		json.dump(d,open(sys.argv[3],"w"),indent=2)' $$< build/$(1)/tree $$@

# synthesis of the patched RTL, with the same script and settings as the base
build/$(1)/synth/nwp.v: build/$(1)/tree/design.json $$(SDC_FUNC) tools/synth.tcl tools/synth.mk
	mkdir -p $$(@D)
	$$(call synthesize,$$(@D),$$(addprefix build/$(1)/tree/,$$(shell python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/tree/design.json"))["files"]))')),$$(SDC_FUNC))
	scripts/cells_per_unit $$@ | tee $$(@D)/cells_per_unit.txt

# the routed netlist of the start, and the patch against it
build/$(1)/start.v: $$(call revision_dir,$$(ECO_START_$(1)))/final.odb scripts/eco_netlist.tcl
	mkdir -p $$(@D)
	DESIGN_DB=$$< NETLIST_FILE=$$@ $$(call layout_read,scripts/eco_netlist.tcl,build/$(1)/start_netlist.log)

build/$(1)/patch.tcl: build/$(1)/start.v build/$(1)/synth/nwp.v $$(call revision_dir,$$(ECO_START_$(1)))/synth/nwp.v $$(call stamp,$(1)_patch)
	python3 scripts/eco_patch.py --routed build/$(1)/start.v --new build/$(1)/synth/nwp.v \
		--old $$(call revision_dir,$$(ECO_START_$(1)))/synth/nwp.v \
		$$(addprefix --liberty ,$$(ECO_LIBERTY)) --no-spares $$(ECO_PATCH_ARGS_$(1)) --prefix $(1)_ --tcl $$@ --report build/$(1)/patch.txt \
		> build/$(1)/patch.log 2>&1 || { tail -20 build/$(1)/patch.log; exit 1; }
	tail -5 build/$(1)/patch.txt

# the ECO stage, from the start's routed database and sign-off's parasitics of it
build/$(1)/final.odb: build/$(1)/patch.tcl $$(call revision_dir,$$(ECO_START_$(1)))/final_signoff/parasitics/SS.spef $$(call stamp,$(1)_stage)
	ECO_NAME=$(1) ECO_DIR=build/$(1) ECO_START_DB=$$(call revision_dir,$$(ECO_START_$(1)))/final.odb \
		ECO_START_SIGNOFF=$$(call revision_dir,$$(ECO_START_$(1)))/final_signoff ECO_PATCH=build/$(1)/patch.tcl \
		$$(call layout,flow/eco_change.tcl,build/$(1)/eco.log)

build/$(1)/nwp.gds: build/$(1)/final.odb scripts/stream_gds.py
	klayout -zz -rd design_def=build/$(1)/final.def -rd gds=$$@ -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(GDS_LEFS)" -rd cells="$$(GDS_CELLS)" -rd top=nwp -rd allow_empty='fakeram.*' \
		-r scripts/stream_gds.py > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }
	tail -1 build/$(1)/gds.log

.PHONY: $(1) $(1)-test $(1)-checks $(1)-handoff signoff-$(1) signoff-$(1)-run
$(1): build/$(1)/nwp.gds

# hand-off views of the revision, as for the base, in build/$(1)/handoff
$(1)-handoff: build/$(1)/nwp.gds build/$(1)/final.odb
	HANDOFF_CORNER=slow FLOW_DIR=build/$(1) $$(call layout,flow/handoff.tcl,build/$(1)/handoff_slow.log)
	HANDOFF_CORNER=fast FLOW_DIR=build/$(1) $$(call layout,flow/handoff.tcl,build/$(1)/handoff_fast.log)
	HANDOFF_CORNER=shift FLOW_DIR=build/$(1) $$(call layout,flow/handoff.tcl,build/$(1)/handoff_shift.log)
	cp build/$(1)/nwp.gds build/$(1)/handoff/nwp.gds
	@for view in nwp.gds nwp.lef nwp.v nwp.sdc nwp_shift.sdc nwp_slow.lib nwp_fast.lib nwp_slow.spef nwp_fast.spef; do \
		test -s build/$(1)/handoff/$$$$view || { echo "hand-off: build/$(1)/handoff/$$$$view is empty"; exit 1; }; done
	scripts/check_abstract build/$(1)/handoff/nwp.lef
	ls -l build/$(1)/handoff

# sign-off's function checks on the patched RTL and bench
$(1)-test: build/$(1)/design.json
	signoff run signoff/nwp_$(1).toml -j $$(THREADS) --only lock,design,bench --out $$(SIGNOFF_OUT)/$(1)_function

# the project's own checks on the revision: equivalence with its RTL, scan flush, four-state reset
$(1)-checks: build/$(1)/final.odb build/$(1)/synth/nwp.v
	$$(MAKE) equiv EQUIV_DB=build/$(1)/final.odb EQUIV_DIR=$$(or $$(realpath build),$$(CURDIR)/build)/$(1)/eq \
		EQUIV_HINTS=build/$(1)/synth/stages RTL_FILES="$$(addprefix build/$(1)/tree/,$$(shell python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/tree/design.json"))["files"]))'))"
	$$(MAKE) scan-flush FLUSH_DB=build/$(1)/final.odb FLUSH_DIR=build/$(1)/flush
	$$(MAKE) xcheck XCHECK_DIR=build/$(1)/xcheck XCHECK_RTL="$$(addprefix build/$(1)/tree/,$$(shell python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/tree/design.json"))["files"]))')) $$(wildcard rtl/models/*.sv)"

signoff-$(1): $(1)-checks signoff-$(1)-run

signoff-$(1)-run: $(1) build/$(1)/design.json
	scripts/slvt_share build/$(1)/final.def
	signoff run signoff/nwp_$(1).toml $$(SIGNOFF_BARS) -j $$(SIGNOFF_JOBS) --out $$(call revision_signoff,$(1))
endef

$(eval $(call eco_revision,eco1))
$(eval $(call eco_revision,eco2))

# sign-off's extraction of a revision's final design, which the next ECO stage times with; a run of
# its own, so that the ECO stages need not wait for the whole run of their start
$(FLOW_DIR)/final_signoff/parasitics/SS.spef: $(FLOW_DIR)/final.odb
	$(call signoff_parasitics,signoff/nwp.toml,final,$(FLOW_DIR)/final_signoff)

build/eco1/final_signoff/parasitics/SS.spef: build/eco1/final.odb build/eco1/design.json
	$(call signoff_parasitics,signoff/nwp_eco1.toml,final,build/eco1/final_signoff)
