# Synthesis invocation, included by tools.mk; its content is part of the synthesis stamp

# equals the top's default; other values serve sizing trials only
NUM_QP ?= 34
SYNTH_EFFORT ?= medium
SLVT_PRICE ?= 0.3
KEEP_MIN_SIZE ?= 500
SYNTH_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" NUM_QP=$(NUM_QP) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SLVT_PRICE=$(SLVT_PRICE) KEEP_MIN_SIZE=$(KEEP_MIN_SIZE)

# $(call synthesize,OUT_DIR,RTL_FILES,SDC_FILES)
synthesize = $(SYNTH_ENV) SYNTH_OUT=$(1) RTL_FILES="$(2)" SDC_FILES="$(3)" \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
