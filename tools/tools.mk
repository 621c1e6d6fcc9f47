# Tool invocations, included by the top Makefile

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram_256x128 fakeram7_128x64

# synthesis
NUM_QP ?= 34
SYNTH_EFFORT ?= medium
SLVT_PRICE ?= 0.3
KEEP_MIN_SIZE ?= 500
SYNTH_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" NUM_QP=$(NUM_QP) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) KEEP_MIN_SIZE=$(KEEP_MIN_SIZE)

# $(call synthesize,OUT_DIR,RTL_FILES,SDC_FILES)
synthesize = $(SYNTH_ENV) SYNTH_OUT=$(1) RTL_FILES="$(2)" SDC_FILES="$(3)" \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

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
