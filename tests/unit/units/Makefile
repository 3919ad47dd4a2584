# ============================================================================
# Makefile  Unit testbenches and quick synthesis of the BF16 units
# ============================================================================

ROOT      := $(abspath ../../..)
HERE      := $(ROOT)/tests/unit/units
RTL       := $(ROOT)/rtl
BUILD     := $(ROOT)/build/unit_units
VECTORS   := $(BUILD)/vectors
OBJECTS   := $(BUILD)/obj
SYNTH     := $(BUILD)/synth
LIBRARY   := $(BUILD)/lib
PYTHON    ?= python3
SEED      ?= 1

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME
LINT      := verilator --lint-only -Wall -Wno-DECLFILENAME

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Simulation replaces the ASAP7 clock gate cell with a behavioural model
SIM_GATE       := $(HERE)/clock_gate_model.sv
SYNTH_GATE     := $(RTL)/lce_clock_gate.sv

BF16_MUL       := $(RTL)/lce_bf16_mul.sv
FRAME_CONVERT  := $(RTL)/lce_frame_convert.sv
OUTPUT_CONVERT := $(RTL)/lce_output_convert.sv
FRAME_UNIT     := $(RTL)/lce_frame_unit.sv $(RTL)/lce_skid_buffer.sv $(BF16_MUL)
OUTPUT_UNIT    := $(RTL)/lce_output_unit.sv $(RTL)/lce_output_convert.sv \
                  $(RTL)/lce_skid_buffer.sv $(BF16_MUL)

BENCHES        := bf16_mul frame_convert output_convert frame_unit output_unit
UNITS          := lce_bf16_mul lce_frame_convert lce_output_convert lce_frame_unit lce_output_unit

sources_bf16_mul       := $(BF16_MUL)
sources_frame_convert  := $(FRAME_CONVERT)
sources_output_convert := $(OUTPUT_CONVERT)
sources_frame_unit     := $(FRAME_UNIT) $(SIM_GATE)
sources_output_unit    := $(OUTPUT_UNIT) $(SIM_GATE)

synth_lce_bf16_mul       := $(BF16_MUL)
synth_lce_frame_convert  := $(FRAME_CONVERT)
synth_lce_output_convert := $(OUTPUT_CONVERT)
synth_lce_frame_unit     := $(FRAME_UNIT) $(SYNTH_GATE)
synth_lce_output_unit    := $(OUTPUT_UNIT) $(SYNTH_GATE)

.PHONY: all test lint vectors synth clean $(BENCHES)

all: lint test

# ----------------------------------------------------------------------------
# Vectors and testbenches
# ----------------------------------------------------------------------------

vectors: $(VECTORS)/bf16_mul.txt

$(VECTORS)/bf16_mul.txt: $(HERE)/make_vectors.py $(ROOT)/model/lce_model.py
	$(PYTHON) $(HERE)/make_vectors.py $(VECTORS) --seed $(SEED)

test: $(BENCHES)

$(BENCHES): %: $(VECTORS)/bf16_mul.txt
	@mkdir -p $(OBJECTS)
	$(VERILATOR) --top-module tb_$@ -Mdir $(OBJECTS)/tb_$@ \
	    $(HERE)/tb_$@.sv $(sources_$@) > $(OBJECTS)/tb_$@.build.log 2>&1 \
	    || { tail -20 $(OBJECTS)/tb_$@.build.log; exit 1; }
	$(OBJECTS)/tb_$@/Vtb_$@ +vectors=$(VECTORS) +verilator+seed+$(SEED) \
	    | tee $(OBJECTS)/tb_$@.log
	@grep -q "^PASS $@" $(OBJECTS)/tb_$@.log

lint:
	$(LINT) $(BF16_MUL)
	$(LINT) $(FRAME_CONVERT)
	$(LINT) $(OUTPUT_CONVERT)
	$(LINT) --top-module lce_frame_unit $(FRAME_UNIT) $(SIM_GATE)
	$(LINT) --top-module lce_output_unit $(OUTPUT_UNIT) $(SIM_GATE)

# ----------------------------------------------------------------------------
# Quick synthesis at the slow corner
# ----------------------------------------------------------------------------

LIBRARY_FILES := SIMPLE AO OA INVBUF
KIT_LIBRARY   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(LIBRARY)/SEQ.lib:
	@mkdir -p $(LIBRARY)
	for name in $(LIBRARY_FILES); do \
	    zcat $(KIT_LIBRARY)/asap7sc7p5t_$${name}_RVT_SS_nldm_211120.lib.gz > $(LIBRARY)/$$name.lib || exit 1; \
	done
	cp $(KIT_LIBRARY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $@

synth: $(LIBRARY)/SEQ.lib
	@mkdir -p $(SYNTH)
	@for top in $(UNITS); do \
	    case $$top in \
	        lce_bf16_mul)       sources="$(synth_lce_bf16_mul)" ;; \
	        lce_frame_convert)  sources="$(synth_lce_frame_convert)" ;; \
	        lce_output_convert) sources="$(synth_lce_output_convert)" ;; \
	        lce_frame_unit)     sources="$(synth_lce_frame_unit)" ;; \
	        lce_output_unit)    sources="$(synth_lce_output_unit)" ;; \
	    esac; \
	    TOP=$$top SOURCES="$$sources" LIBRARY_DIR=$(LIBRARY) OUTPUT_DIR=$(SYNTH) \
	        yosys -q -c $(HERE)/synth_unit.tcl > $(SYNTH)/$$top.log 2>&1 \
	        || { tail -20 $(SYNTH)/$$top.log; exit 1; }; \
	    TOP=$$top LIBRARY_DIR=$(LIBRARY) OUTPUT_DIR=$(SYNTH) \
	        sta -no_init -exit $(HERE)/timing_unit.tcl > $(SYNTH)/$$top.timing 2>&1 \
	        || { tail -20 $(SYNTH)/$$top.timing; exit 1; }; \
	    grep -q "^worst slack" $(SYNTH)/$$top.timing || { echo "$$top: no timing result"; exit 1; }; \
	    printf "%-20s %6s cells  %s\n" $$top \
	        "$$(awk '/ cells$$/ {print $$1; exit}' $(SYNTH)/$$top.stat)" \
	        "$$(grep '^worst slack' $(SYNTH)/$$top.timing)"; \
	done

clean:
	rm -rf $(BUILD)
