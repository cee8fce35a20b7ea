# Hand-off views of the signed-off block, for chip integration
# (included after flow/flow.mk, whose final layout it takes)

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DB := $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS := $(FINAL_GDS)
VIEWS_DEF := $(FINAL_DEF)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/goshawk_mfb_%.lib)
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/goshawk_mfb_%.sdc)
VIEWS_LAYOUT := $(VIEWS_DIR)/goshawk_mfb.lef $(VIEWS_DIR)/goshawk_mfb.v $(VIEWS_DIR)/goshawk_mfb.spef
VIEWS_SCAN := $(VIEWS_DIR)/goshawk_mfb_scan.tsv
VIEWS_FILES := $(VIEWS_DIR)/goshawk_mfb.gds $(VIEWS_LAYOUT) $(VIEWS_SCAN) $(VIEWS_LIBERTY) $(VIEWS_SDC)
VIEWS_ENV = DATABASE=$(abspath $(VIEWS_DB)) FLOW_HOME=$(FLOW_HOME)
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Inputs without a hold check in the constraints: the asynchronous resets and
# the static scan enable
VIEWS_NO_HOLD := rst_n ring_rst_n scan_en

.PHONY: views views-check views-check-faults

views: $(VIEWS_FILES)
	$(run_views_check)

$(VIEWS_DIR)/goshawk_mfb.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# LEF, netlist and SPEF in one session. The extraction rules have one
# process corner, so one SPEF serves every corner.
$(VIEWS_LAYOUT) &: $(VIEWS_GDS) flow/views_layout.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	    $(VIEWS_SCRIPT) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }

# Scan chains, traced from the scan input bus to the scan output bus
VIEWS_SCAN_PORTS := scan_in scan_out
$(VIEWS_SCAN): $(VIEWS_GDS) flow/views_scan.tcl flow/libraries.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) SCAN_CHAINS=$(abspath $@) SCAN_INPUT=$(word 1,$(VIEWS_SCAN_PORTS)) SCAN_OUTPUT=$(word 2,$(VIEWS_SCAN_PORTS)) \
	    $(VIEWS_SCRIPT) flow/views_scan.tcl > $(VIEWS_WORK)/scan.log 2>&1 \
	    || { rm -f $@; tail -20 $(VIEWS_WORK)/scan.log; exit 1; }

# The timing models' constraints: the layout's, with scan_en left free so
# that the scan ports keep their arcs, and without the driving cells
# (a speed grade's constraints source 1.0's, so those are copied too)
VIEWS_MODEL_SDC := $(VIEWS_WORK)/constraints/$(notdir $(FLOW_SDC))
$(VIEWS_MODEL_SDC): $(sort $(FLOW_SDC) constraints/flow.sdc constraints/interface.sdc)
	mkdir -p $(@D)
	for file in $^; do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -l set_driving_cell $(@D)/*.sdc

# One corner a session
$(VIEWS_DIR)/goshawk_mfb_%.lib: $(VIEWS_DIR)/goshawk_mfb.spef $(VIEWS_MODEL_SDC) flow/views_model.tcl
	$(VIEWS_ENV) CORNER=$* SPEF=$(abspath $<) SDC=$(abspath $(VIEWS_MODEL_SDC)) LIBERTY=$(abspath $@) \
	    $(VIEWS_SCRIPT) flow/views_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }

# Boundary constraints of each mode, with the budgets' reference register
# resolved on the routed block. A speed grade's mode files carry a suffix
# (func_1150.sdc) and source 1.0's.
VIEWS_SDC_SUFFIX :=
$(VIEWS_DIR)/goshawk_mfb_%.sdc: constraints/%$(VIEWS_SDC_SUFFIX).sdc constraints/%.sdc constraints/interface.sdc $(VIEWS_DIR)/goshawk_mfb.spef \
        flow/views_sdc.tcl flow/libraries.tcl
	$(VIEWS_ENV) SPEF=$(abspath $(VIEWS_DIR)/goshawk_mfb.spef) MODE_SDC=$(abspath $<) BOUNDARY_SDC=$(abspath $@) \
	    $(VIEWS_SCRIPT) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# LEF of the part whose slot the block takes on the chip, which its own LEF
# must match in size and pins (empty: no comparison)
VIEWS_REFERENCE_LEF :=

# Each view against the final DEF, and the scan description against the
# netlist. Words: the folder of the views
VIEWS_CELL_LIBERTY := $(foreach vt,LVT SLVT,$(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
views_check = python3 flow/check_views.py --def $(VIEWS_DEF) \
    --gds $(VIEWS_GDS) $(1)/goshawk_mfb.gds \
    --lef $(1)/goshawk_mfb.lef --tech-lef $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef --supply-layer M9 \
    $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(VIEWS_REFERENCE_LEF)) \
    --netlist $(1)/goshawk_mfb.v --spef $(1)/goshawk_mfb.spef \
    --scan $(1)/goshawk_mfb_scan.tsv --scan-ports $(VIEWS_SCAN_PORTS) --cell-liberty $(VIEWS_CELL_LIBERTY) \
    --liberty $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(1)/goshawk_mfb_$(corner).lib) \
    --sdc $(foreach mode,$(VIEWS_MODES),$(mode)=$(1)/goshawk_mfb_$(mode).sdc) \
    --clocks clk ring_clk --no-hold $(VIEWS_NO_HOLD)

define run_views_check
	mkdir -p $(VIEWS_WORK)
	$(call views_check,$(VIEWS_DIR)) | tee $(VIEWS_WORK)/check.log; test $${PIPESTATUS[0]} -eq 0
endef

views-check:
	$(run_views_check)

# The check on damaged copies of the views, each of which it must fail. Only
# the comparison with a reference LEF sees the pin order, so lef_pin_order
# is run only when there is one.
VIEWS_FAULT_DIR := $(VIEWS_WORK)/faults
VIEWS_FAULTS := gds_other lef_size lef_pin lef_supply_pins lef_strap_covered liberty_direction liberty_hold liberty_corners \
    netlist_supply sdc_budget spef_missing scan_order scan_short $(if $(VIEWS_REFERENCE_LEF),lef_pin_order)
views-check-faults: $(VIEWS_FILES)
	status=0; \
	for fault in $(VIEWS_FAULTS); do \
	    rm -rf $(VIEWS_FAULT_DIR)/$$fault; \
	    python3 flow/damage_views.py $$fault $(VIEWS_DIR) $(VIEWS_FAULT_DIR)/$$fault || { status=1; continue; }; \
	    if $(call views_check,$(VIEWS_FAULT_DIR)/$$fault) > $(VIEWS_FAULT_DIR)/$$fault.log 2>&1; then \
	        echo "$$fault: the check passed a damaged view"; status=1; \
	    else \
	        echo "$$fault: caught, $$(grep -m1 '^FAIL' $(VIEWS_FAULT_DIR)/$$fault.log)"; \
	    fi; \
	done; \
	exit $$status
