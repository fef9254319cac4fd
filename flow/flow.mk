# Flow from RTL to placement

FLOW_DIR := $(BUILD)/flow
FLOW_LIBS := $(FLOW_DIR)/lib
CI_DIR := $(FLOW_DIR)/ci
OPENROAD ?= openroad
YOSYS ?= yosys
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE ?= constraints/flow.sdc
FLOW_SDC := constraints/flow.sdc constraints/func.sdc
ENGINES ?= 2
FLOW_COMMON := flow/settings.tcl flow/common.tcl

export SDC_FILE ENGINES
export TMPDIR := /tmp

.PHONY: synth floorplan pdn gpl place ci-scan ir floorplan-check early-check flow-clean FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
gpl: $(FLOW_DIR)/gpl.odb
place: $(FLOW_DIR)/place.odb
ci-scan: $(CI_DIR)/scan.odb

# Rebuild a stage only when the content of its inputs changes
define inputs_hash
	@mkdir -p $(@D)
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

$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	@echo "flow: floorplan"
	SYNTH_NETLIST=$(FLOW_DIR)/synth.v $(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	@echo "flow: power grid"
	$(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl 2>&1 | tee $(FLOW_DIR)/pdn.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/gpl.inputs: $(FLOW_DIR)/pdn.odb flow/gpl.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/gpl.odb: $(FLOW_DIR)/gpl.inputs
	@echo "flow: global placement"
	$(OPENROAD) -no_init -no_splash -exit flow/gpl.tcl 2>&1 | tee $(FLOW_DIR)/gpl.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/gpl.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	@echo "flow: placement repair"
	$(OPENROAD) -no_init -no_splash -exit flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log; exit $${PIPESTATUS[0]}
	$(OPENROAD) -no_init -no_splash -exit flow/paths.tcl > $(FLOW_DIR)/paths.log 2>&1 || { cat $(FLOW_DIR)/paths.log; exit 1; }
	$(PYTHON) flow/image.py $(FLOW_DIR)/place_shapes.txt $(FLOW_DIR)/place.png

# Global placement without timing iterations and chains stitched on it, for the checks in CI
$(CI_DIR)/gpl.inputs: $(FLOW_DIR)/pdn.odb flow/gpl.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(CI_DIR)/gpl.odb: $(CI_DIR)/gpl.inputs
	@echo "flow: global placement without timing iterations"
	GPL_TIMING_DRIVEN=0 STAGE_DIR=$(CI_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit flow/gpl.tcl 2>&1 | tee $(CI_DIR)/gpl.log; exit $${PIPESTATUS[0]}

$(CI_DIR)/scan.inputs: $(CI_DIR)/gpl.odb flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(CI_DIR)/scan.odb: $(CI_DIR)/scan.inputs
	@echo "flow: scan stitching on the global placement"
	SCAN_INPUT=$(CI_DIR)/gpl.odb STAGE_DIR=$(CI_DIR) \
	    $(OPENROAD) -no_init -no_splash -exit flow/scan.tcl 2>&1 | tee $(CI_DIR)/scan.log; exit $${PIPESTATUS[0]}

# Static drop at the typical corner
ir: $(FLOW_DIR)/place.odb
	$(OPENROAD) -no_init -no_splash -exit flow/ir.tcl 2>&1 | tee $(FLOW_DIR)/ir.log; exit $${PIPESTATUS[0]}

floorplan-check: $(CI_DIR)/scan.odb
	PLACE_ODB=$(CI_DIR)/scan.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

early-check: $(CI_DIR)/scan.odb
	$(SIGNOFF) run $(CONFIG) --early $(CI_DIR)/scan.odb --out $(CI_DIR)/early

flow-clean:
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/synth.v

# Back end from placement to GDS

ASAP7 := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: scan cts grt route eco eco_fix eco_timing final gds

scan: $(FLOW_DIR)/scan.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
eco_fix: $(FLOW_DIR)/eco_fix.odb
eco_timing: $(FLOW_DIR)/eco_timing.odb
final gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/scan.inputs: $(FLOW_DIR)/place.odb flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	@echo "flow: scan stitching"
	$(OPENROAD) -no_init -no_splash -exit flow/scan.tcl 2>&1 | tee $(FLOW_DIR)/scan.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/scan.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	@echo "flow: clock tree"
	$(OPENROAD) -no_init -no_splash -exit flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/grt.inputs: $(FLOW_DIR)/cts.odb flow/grt.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.inputs
	@echo "flow: global routing"
	$(OPENROAD) -no_init -no_splash -exit flow/grt.tcl 2>&1 | tee $(FLOW_DIR)/grt.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/grt.odb flow/route.tcl $(FLOW_COMMON) FORCE
	$(inputs_hash)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	@echo "flow: detailed routing"
	$(OPENROAD) -no_init -no_splash -exit flow/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/route_spef.inputs: $(FLOW_DIR)/route.odb flow/route_spef.tcl $(FLOW_COMMON) FORCE
	$(inputs_hash)

$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route_spef.inputs
	@echo "flow: extraction of the routed database"
	$(OPENROAD) -no_init -no_splash -exit flow/route_spef.tcl 2>&1 | tee $(FLOW_DIR)/route_spef.log; exit $${PIPESTATUS[0]}

$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef flow/eco.tcl flow/eco_common.tcl flow/eco_route.sh flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	@echo "flow: ECO repair on the routed database"
	$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/eco.log; exit $${PIPESTATUS[0]}
	STAGE_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" flow/eco_route.sh 2>&1 | tee -a $(FLOW_DIR)/eco.log; exit $${PIPESTATUS[0]}

# Fixes on the routed ECO against its own extraction: slew of the ECO's new nets and clock
# slew at the typical corner (flow/eco_fix.tcl)
$(FLOW_DIR)/eco_fix.inputs: $(FLOW_DIR)/eco.odb flow/eco_fix_check.tcl flow/eco_fix.tcl flow/eco_common.tcl flow/eco_route.sh flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/eco_fix.odb: $(FLOW_DIR)/eco_fix.inputs
	@echo "flow: fixes on the ECO's routed database"
	rm -rf $(FLOW_DIR)/fix
	$(OPENROAD) -no_init -no_splash -exit flow/eco_fix_check.tcl 2>&1 | tee $(FLOW_DIR)/eco_fix.log; exit $${PIPESTATUS[0]}
	$(OPENROAD) -no_init -no_splash -exit flow/eco_fix.tcl 2>&1 | tee -a $(FLOW_DIR)/eco_fix.log; exit $${PIPESTATUS[0]}
	STAGE_DIR=$(FLOW_DIR)/fix OPENROAD="$(OPENROAD)" flow/eco_route.sh 2>&1 | tee -a $(FLOW_DIR)/eco_fix.log; exit $${PIPESTATUS[0]}
	cp $(FLOW_DIR)/fix/eco.odb $@

# Timing round on the fixed ECO against its own extraction: setup and hold repair, with the
# fix stage's slew and clock checks again (flow/eco_timing.tcl). The check script runs on a
# copy of the fixed database in timing/, and writes its extraction and list to timing/fix/.
$(FLOW_DIR)/eco_timing.inputs: $(FLOW_DIR)/eco_fix.odb flow/eco_fix_check.tcl flow/eco_timing.tcl flow/eco_common.tcl flow/eco_route.sh flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/eco_timing.odb: $(FLOW_DIR)/eco_timing.inputs
	@echo "flow: timing round on the fixed ECO's routed database"
	rm -rf $(FLOW_DIR)/timing
	mkdir -p $(FLOW_DIR)/timing
	cp $(FLOW_DIR)/eco_fix.odb $(FLOW_DIR)/timing/eco.odb
	STAGE_DIR=$(FLOW_DIR)/timing $(OPENROAD) -no_init -no_splash -exit flow/eco_fix_check.tcl 2>&1 | tee $(FLOW_DIR)/eco_timing.log; exit $${PIPESTATUS[0]}
	STAGE_DIR=$(FLOW_DIR)/timing $(OPENROAD) -no_init -no_splash -exit flow/eco_timing.tcl 2>&1 | tee -a $(FLOW_DIR)/eco_timing.log; exit $${PIPESTATUS[0]}
	STAGE_DIR=$(FLOW_DIR)/timing OPENROAD="$(OPENROAD)" flow/eco_route.sh 2>&1 | tee -a $(FLOW_DIR)/eco_timing.log; exit $${PIPESTATUS[0]}
	cp $(FLOW_DIR)/timing/eco.odb $@

$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco_timing.odb flow/finish.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(inputs_hash)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	@echo "flow: fill and final views"
	$(OPENROAD) -no_init -no_splash -exit flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log; exit $${PIPESTATUS[0]}

# Cells stay instances; the SRAM views have no layout and stay empty cells
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream.py
	@echo "flow: GDS"
	$(KLAYOUT_PYTHON) flow/stream.py --def $(FLOW_DIR)/final.def --out $@.tmp --top bfm \
	    --lyt $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
	    --allow-empty 'fake.*' 2>&1 | tee $(FLOW_DIR)/stream.log; exit $${PIPESTATUS[0]}
	mv $@.tmp $@

# Hand-off views
include flow/views.mk
