# Flow from RTL to placement

FLOW_DIR := $(BUILD)/flow
FLOW_LIBS := $(FLOW_DIR)/lib
OPENROAD ?= openroad
YOSYS ?= yosys
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE ?= constraints/func.sdc
ENGINES ?= 2
FLOW_COMMON := flow/settings.tcl flow/common.tcl

export SDC_FILE ENGINES
export TMPDIR := /tmp

.PHONY: synth floorplan pdn place ir floorplan-check early-check flow-clean FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# Rebuild a stage only when the content of its inputs changes
define inputs_hash
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new 2>/dev/null || { rm -f $@.new; exit 1; }
	@echo "ENGINES=$(ENGINES) RTL=$(RTL_FILES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Uncompressed run-time copies of the cell libraries
$(FLOW_LIBS)/.done:
	mkdir -p $(FLOW_LIBS)
	for file in $(NLDM)/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_2*.lib*; do \
	    case $$file in *250407*) continue;; esac; \
	    name=$$(basename $$file .gz); \
	    if [[ $$file == *.gz ]]; then gunzip -c $$file > $(FLOW_LIBS)/$$name; else cp $$file $(FLOW_LIBS)/$$name; fi; \
	done
	touch $@

$(FLOW_DIR)/synth.inputs: $(RTL_FILES) flow/synth.tcl flow/settings.tcl FORCE
	$(inputs_hash)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs $(FLOW_LIBS)/.done
	@echo "flow: synthesis"
	scratch=$$(mktemp -d /tmp/synth.XXXXXX) && \
	TMPDIR=$$scratch SYNTH_OUT=$@.tmp SYNTH_STAT=$(FLOW_DIR)/synth_stat.txt VERILOG_FILES="$(RTL_FILES)" \
	    $(YOSYS) -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl > $(FLOW_DIR)/synth.out; \
	status=$$?; rm -rf $$scratch; cat $(FLOW_DIR)/synth.out; exit $$status
	mv $@.tmp $@

$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(inputs_hash)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	@echo "flow: floorplan"
	SYNTH_NETLIST=$(FLOW_DIR)/synth.v $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(inputs_hash)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	@echo "flow: power grid"
	$(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/pdn.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILE) FORCE
	$(inputs_hash)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	@echo "flow: placement"
	$(OPENROAD) -no_init -no_splash -exit flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log; exit $${PIPESTATUS[0]}
	$(OPENROAD) -no_init -no_splash -exit flow/paths.tcl > $(FLOW_DIR)/paths.log 2>&1 || { cat $(FLOW_DIR)/paths.log; exit 1; }
	$(PYTHON) flow/image.py $(FLOW_DIR)/place_shapes.txt $(FLOW_DIR)/place.png

# Static drop at the typical corner
ir: $(FLOW_DIR)/place.odb
	$(OPENROAD) -no_init -no_splash -exit flow/ir.tcl 2>&1 | tee $(FLOW_DIR)/ir.log; exit $${PIPESTATUS[0]}

floorplan-check: $(FLOW_DIR)/place.odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early-check: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/place.odb --out $(FLOW_DIR)/early

flow-clean:
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/synth.v
