# Tool invocations, included by the top Makefile

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeram7_128x64

include tools/synth.mk

# layout: $(call layout,SCRIPT,LOG) runs one stage script of flow/
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
layout = $(LAYOUT_ENV) laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null \
	|| { tail -30 $(2); exit 1; }

# timing views and pictures in the open tools, for what the layout tool can't show
openroad = openroad -no_init -no_splash -threads $(THREADS) -exit

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call equivalence,JOB_FILE), run in the job's own folder
equivalence = eqcheck --config $(1)

# $(call picture,DEF,PNG) draws a layout picture in the open tools, then shrinks it (ImageMagick)
# Cells are drawn only at fine resolution, so the picture is drawn large and scaled down.
picture = QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) FLOW_DIR=$(FLOW_DIR) DEF_FILE=$(1) IMAGE_FILE=$(CURDIR)/$(FLOW_DIR)/picture_full.png \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/picture.log; exit 1; }; \
	/usr/bin/convert $(FLOW_DIR)/picture_full.png -resize 800x -colors 64 $(2)

# the project's own simulation checks, on at most DFT_THREADS threads
DFT_THREADS ?= 4
CHECK_TIMEOUT ?= 600

# $(call simulate_rtl_check,FILE_LIST,TOP,LOG): four-state run at the synthesized NUM_QP
simulate_rtl_check = timeout $(CHECK_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 -G NUM_QP=$(NUM_QP) \
	--threads $(DFT_THREADS) --build-threads $(DFT_THREADS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call simulate_bench,FILE_LIST,TOP,PLUSARGS,LOG): one run of a self-checking bench, judged by its log
simulate_bench = timeout $(CHECK_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 --threads $(DFT_THREADS) \
	--build-threads $(DFT_THREADS) $(3) > $(4) 2>&1

# $(call simulate_gate_check,FILE_LIST,TOP,LOG,PLUSARGS): a gate netlist with function-only cell models
simulate_gate_check = timeout $(CHECK_TIMEOUT) poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(4) \
	--threads $(DFT_THREADS) --build-threads $(DFT_THREADS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# $(call layout_read,SCRIPT,LOG): a script that reads a finished stage and writes outside the flow
layout_read = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(DFT_THREADS) \
	timeout $(CHECK_TIMEOUT) laypnr -no_init -no_splash -threads $(DFT_THREADS) -exit -log $(2) $(1) > /dev/null \
	|| { tail -30 $(2); exit 1; }

# equivalence of a layout netlist with the RTL, functional mode, in the real path of DIR
# The checker refuses a path through a symbolic link and inputs in its own folder, so DIR must be
# resolved and the inputs lie in DIR/in.
EQUIV_BUDGET ?= 1200
EQUIV_TIMEOUT ?= 1500
EQUIV_LIBERTY = $(foreach vt,L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
comma := ,
space := $(subst ,, )

# $(call equivalence_reference,DIR,RTL_FILES): the RTL as one flat module, without the scan outputs
equivalence_reference = gatesyn ref --top nwp -G NUM_QP=$(NUM_QP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	--remove-port scan_out --threads $(THREADS) --findings $(1)/in/nwp_rtl.findings -o $(1)/in/nwp_rtl.v $(2) \
	> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

# $(call equivalence_job,DIR,STAGES_DIR): the job file, from tools/equiv_job.yaml and the folder of synthesis stages
equivalence_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBERTY)))|' -e 's|@HINTS@|$(2)|' \
	-e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv_job.yaml > $(1)/nwp.yaml

# $(call equivalence_check,DIR): only exit 0 passes; no answer (2) and a time-out fail like a difference
equivalence_check = cd $(1) && rm -f nwp.log nwp_report.json && { timeout $(EQUIV_TIMEOUT) $(call equivalence,nwp.yaml) > run.log 2>&1; \
	status=$$?; grep 'Verdict:' run.log | tail -1; test $$status -eq 0 || { tail -20 run.log; echo "equivalence failed (exit $$status)"; exit 1; }; }
