# Hand-off views of the final database

VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(FLOW_DIR)/final.odb
VIEWS_SPEF ?= $(FLOW_DIR)/final.spef
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_STAGE ?= final
VIEWS_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) $(OPENROAD) -no_init -no_splash -exit
STA ?= sta

VIEW_CORNERS := SS TT FF
VIEW_SDCS := $(foreach mode,func shift,$(VIEW_CORNERS:%=bfm_$(mode)_%.sdc))
VIEW_FILES := bfm.gds bfm.lef bfm.v bfm_pg.v bfm.spef $(VIEW_SDCS) $(VIEW_CORNERS:%=bfm_%.lib)
VIEW_READBACKS := readback_bfm.txt readback_bfm_pg.txt $(VIEW_SDCS:%.sdc=readback_%.txt) \
    $(VIEW_CORNERS:%=readback_%.txt)

.PHONY: views views-clean

views: $(VIEWS_DIR)/MANIFEST.txt

# Build the views one session at a time, since each session takes the flow's four threads
.NOTPARALLEL: $(VIEWS_DIR)/MANIFEST.txt

views-clean:
	rm -rf $(VIEWS_DIR)

# Note the commit that wrote a view, and whether the checkout differed from it
define record_view
	@mkdir -p $(VIEWS_DIR)/record
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -z "$$(git status --porcelain)" ]; then tree=clean; else tree=dirty; fi; \
	echo "$(1)|$(2)|$$commit|$$tree" > $(VIEWS_DIR)/record/$(1)
endef

# Read a GDS back: one top cell, the block, as large as its outline
define GDS_CHECK
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
names = [cell.name for cell in layout.top_cells()]
if names != ["bfm"]:
    sys.exit(f"views: ERROR the GDS has {len(names)} top cells, {', '.join(names[:3])} and others")
box = layout.top_cell().dbbox()
width, height = float(sys.argv[2]), float(sys.argv[3])
print(f"views: GDS top cell bfm, {box.width():.3f} x {box.height():.3f} um against the outline {width:.3f} x {height:.3f} um")
sys.exit(abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001)
endef
export GDS_CHECK

$(VIEWS_DIR)/bfm.gds: $(VIEWS_GDS) $(VIEWS_DIR)/bfm.lef
	@echo "views: GDS"
	cp $< $@.tmp
	$(KLAYOUT_PYTHON) -c "$$GDS_CHECK" $@.tmp $$(awk '$$1 == "SIZE" {print $$2, $$4}' $(VIEWS_DIR)/bfm.lef)
	mv $@.tmp $@
	$(call record_view,bfm.gds,a copy of $<; stage $(VIEWS_STAGE))

# Abstract, netlists and the figures that their read-back needs, from one session
$(VIEWS_DIR)/bfm.lef $(VIEWS_DIR)/bfm.v $(VIEWS_DIR)/bfm_pg.v $(VIEWS_DIR)/abstract.txt &: $(VIEWS_ODB) flow/views.tcl $(FLOW_COMMON)
	@echo "views: abstract and netlists"
	@mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/bfm.lef $(VIEWS_DIR)/bfm.v $(VIEWS_DIR)/bfm_pg.v $(VIEWS_DIR)/abstract.txt
	VIEW_STEP=abstract $(VIEWS_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log; exit $${PIPESTATUS[0]}
	$(call record_view,bfm.lef,views from $(VIEWS_ODB); stage $(VIEWS_STAGE))
	$(call record_view,bfm.v,views from $(VIEWS_ODB); stage $(VIEWS_STAGE))
	$(call record_view,bfm_pg.v,views from $(VIEWS_ODB); stage $(VIEWS_STAGE))

# One parasitics file serves every corner only while the kit's rules hold one model
$(VIEWS_DIR)/bfm.spef: $(VIEWS_SPEF) $(VIEWS_ODB) $(VIEWS_RULES)
	@echo "views: parasitics"
	@mkdir -p $(@D)
	@models=$$(awk '$$1 == "DensityRate" {print $$2; exit}' $(VIEWS_RULES)); \
	if [ "$$models" != 1 ]; then \
	    echo "views: ERROR the extraction rules hold $${models:-no} models, so each corner needs a SPEF of its own"; exit 1; \
	fi
	grep -q '^\*DESIGN "bfm"' $<
	cp $< $@.tmp
	mv $@.tmp $@
	$(call record_view,bfm.spef,a copy of $<; stage $(VIEWS_STAGE))

# Each mode without the drivers and loads of the block's test environment, still on the
# sign-off's helper, for the measurement of the mean clock arrival
$(VIEWS_DIR)/measure/%.sdc: constraints/%.sdc
	@echo "views: $* mode constraints without the test environment"
	@mkdir -p $(@D)
	awk '/^(set_driving_cell|set_load) / { if (!noted++) print "# The block was closed against this test environment. At the boundary the SoC\047s own drivers and loads apply."; print "# " $$0; next } { print }' $< > $@.tmp
	@if grep -nE '^\s*(set_driving_cell|set_load|set_input_transition)\b' $@.tmp; then \
	    echo "views: ERROR $@ still models the test environment"; exit 1; \
	fi
	grep -q '^create_clock ' $@.tmp
	mv $@.tmp $@

# Boundary constraints, one file for each mode and corner, with the mean clock arrival as a
# number so that they read without the sign-off's helper
define boundary_sdc
	@echo "views: $(1) mode constraints at $(2)"
	rm -f $(VIEWS_DIR)/bfm_$(1)_$(2).sdc $(VIEWS_DIR)/arrival_$(1)_$(2).txt
	VIEW_STEP=constraints VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEWS_SPEF=$(VIEWS_DIR)/bfm.spef \
	    SDC_FILE=$(VIEWS_DIR)/measure/$(1).sdc \
	    VIEWS_SOURCE="$(VIEWS_ODB) (stage $(VIEWS_STAGE), sha256 $$(sha256sum $(VIEWS_ODB) | cut -c1-12))" \
	    $(VIEWS_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/constraints_$(1)_$(2).log; exit $${PIPESTATUS[0]}
	$(call record_view,bfm_$(1)_$(2).sdc,views from constraints/$(1).sdc with the mean clock arrival at $(2) on $(VIEWS_ODB); stage $(VIEWS_STAGE))
endef

BOUNDARY_INPUTS := $(VIEWS_ODB) $(VIEWS_DIR)/bfm.spef flow/views.tcl $(FLOW_COMMON) $(FLOW_LIBS)/.done

$(VIEWS_DIR)/bfm_func_%.sdc: $(VIEWS_DIR)/measure/func.sdc $(BOUNDARY_INPUTS)
	$(call boundary_sdc,func,$*)

$(VIEWS_DIR)/bfm_shift_%.sdc: $(VIEWS_DIR)/measure/shift.sdc $(BOUNDARY_INPUTS)
	$(call boundary_sdc,shift,$*)

# Timing models, one corner to a session: with two loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the top
$(VIEWS_DIR)/bfm_SS.lib $(VIEWS_DIR)/bfm_TT.lib $(VIEWS_DIR)/bfm_FF.lib: $(VIEWS_DIR)/bfm_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/bfm.spef \
        $(VIEWS_DIR)/bfm_func_%.sdc flow/views.tcl $(FLOW_COMMON) $(FLOW_LIBS)/.done
	@echo "views: $* timing model"
	rm -f $@ $(VIEWS_DIR)/timing_$*.txt
	VIEW_STEP=model VIEW_CORNER=$* VIEWS_SPEF=$(VIEWS_DIR)/bfm.spef SDC_FILE=$(VIEWS_DIR)/bfm_func_$*.sdc \
	    $(VIEWS_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/timing_$*.log; exit $${PIPESTATUS[0]}
	$(call record_view,bfm_$*.lib,views from $(VIEWS_ODB) and bfm.spef at $*; stage $(VIEWS_STAGE))

# Read every view back in a fresh session
$(VIEWS_DIR)/readback_bfm.txt $(VIEWS_DIR)/readback_bfm_pg.txt: $(VIEWS_DIR)/readback_%.txt: $(VIEWS_DIR)/%.v \
        $(VIEWS_DIR)/abstract.txt scripts/views_readback.tcl
	READBACK=$*.v $(VIEWS_RUN) scripts/views_readback.tcl 2>&1 | tee $(VIEWS_DIR)/readback_$*.log; exit $${PIPESTATUS[0]}
	$(call record_view,readback_$*.txt,read-back of $*.v)

# The boundary constraints read back in a plain timing session, with the hand-off files alone
$(addprefix $(VIEWS_DIR)/,$(VIEW_SDCS:%.sdc=readback_%.txt)): $(VIEWS_DIR)/readback_%.txt: $(VIEWS_DIR)/%.sdc \
        $(VIEWS_DIR)/bfm.v $(VIEWS_DIR)/bfm.spef $(VIEWS_DIR)/abstract.txt scripts/views_readback.tcl $(FLOW_LIBS)/.done
	READBACK=$*.sdc VIEWS_DIR=$(VIEWS_DIR) $(STA) -no_init -no_splash -exit scripts/views_readback.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/readback_$*.log; exit $${PIPESTATUS[0]}
	$(call record_view,readback_$*.txt,read-back of $*.sdc onto bfm.v and bfm.spef in sta)

$(VIEWS_DIR)/readback_SS.txt $(VIEWS_DIR)/readback_TT.txt $(VIEWS_DIR)/readback_FF.txt: $(VIEWS_DIR)/readback_%.txt: $(VIEWS_DIR)/bfm_%.lib \
        $(VIEWS_DIR)/bfm.lef $(VIEWS_DIR)/abstract.txt constraints/func.sdc scripts/views_readback.tcl
	READBACK=$* $(VIEWS_RUN) scripts/views_readback.tcl 2>&1 | tee $(VIEWS_DIR)/readback_$*.log; exit $${PIPESTATUS[0]}
	$(call record_view,readback_$*.txt,read-back of bfm.lef and bfm_$*.lib against the port budgets)

$(VIEWS_DIR)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES) $(VIEW_READBACKS))
	@echo "views: manifest"
	@{ \
	echo "Dalhousie-BFM hand-off views"; \
	echo; \
	echo "Written by make views from $(VIEWS_ODB), stage $(VIEWS_STAGE)."; \
	echo; \
	echo "Each entry gives a file, what wrote it, the commit checked out when it was written or"; \
	echo "copied, and whether the checkout then had changes or new files that were not committed"; \
	echo "(dirty)."; \
	echo; \
	for file in $(VIEW_FILES) $(VIEW_READBACKS); do \
	    IFS='|' read -r name source commit tree < $(VIEWS_DIR)/record/$$file || exit 1; \
	    printf '%-26s %s\n%-26s commit %s, %s\n' "$$name" "$$source" "" "$$commit" "$$tree"; \
	done; \
	echo; \
	echo "Parasitics: the kit's extraction rules hold one model, so bfm.spef serves the SS, TT and FF"; \
	echo "corners alike. There is no separate maximum or minimum RC."; \
	echo; \
	echo "Constraints: bfm_MODE_CORNER.sdc holds one mode at one corner. The port budgets count from the"; \
	echo "mean clock arrival at the registers, measured at that corner and written as a number, so each"; \
	echo "file reads in a plain sta session with the other hand-off files and the kit's Liberty alone."; \
	echo "Mean clock arrival (ps):"; \
	for mode in func shift; do \
	    for corner in $(VIEW_CORNERS); do \
	        awk -v mode=$$mode -v corner=$$corner '$$1 == "clock" { line = line sprintf("  %s %6.1f", $$2, $$4) } \
	            END { printf "  %-6s %-3s%s\n", mode, corner, line }' \
	            $(VIEWS_DIR)/arrival_$${mode}_$$corner.txt || exit 1; \
	    done; \
	done; \
	echo; \
	echo "Timing models: bfm_SS.lib, bfm_TT.lib and bfm_FF.lib are the functional mode at one corner"; \
	echo "each, written from that corner's bfm_func_CORNER.sdc with no port driver, so every arc starts at"; \
	echo "the port with a sharp edge. They leave out the on-chip derates and give the late clock-to-output"; \
	echo "only."; \
	echo; \
	echo "GDS: the SRAM macros are empty cells, since the kit has no layout for them."; \
	echo; \
	echo "Estimates: the SRAM macros (fakeram_256x64, fakeregfile_128x64) have abstract timing views, a"; \
	echo "fixed read time and a fixed setup and hold, with one view for every corner. The port arcs below"; \
	echo "have their worst path start or end at an SRAM pin, so their figures in the timing models and"; \
	echo "in the read-back reports are estimates:"; \
	for corner in $(VIEW_CORNERS); do \
	    awk -v corner=$$corner '$$1 == "estimate" { print "  bfm_" corner ".lib  " $$2 " " $$3 " (" $$4 ")"; found = 1 } \
	        END { if (!found) print "  bfm_" corner ".lib  none" }' $(VIEWS_DIR)/timing_$$corner.txt || exit 1; \
	done; \
	} > $@.tmp
	mv $@.tmp $@
	@cat $@
