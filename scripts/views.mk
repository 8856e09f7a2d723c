# Hand-off views

# Read the routed database in RESULTS and write the views to VIEWS_DIR
RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/yacuiba_bicm/base
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_DESIGN = yacuiba_bicm
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift capture
VIEWS_SDC_CORNERS = slow fast
VIEWS_SCRIPTS = $(CURDIR)/scripts/views
VIEWS_LOGS = $(VIEWS_DIR)/logs

# Extraction rules by corner
# The platform has a single OpenRCX rules file with one nominal model and no max or min
# RC rules, so the slow and fast SPEF carry the same nominal parasitics as the typical one.
EXTRACTION_RULES_slow ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
EXTRACTION_RULES_typ ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
EXTRACTION_RULES_fast ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Run a script in its own OpenROAD session and remove its views if it fails
# A session fails on any error in its log, and on a constraint that matches nothing,
# which OpenSTA reports only as a warning.
VIEWS_BANKS := $(shell sed -n 's/^export \(BIT_BANK\|CELL_BANK\) = /\1=/p' flow/config.mk)
VIEWS_OPENROAD = env $(VIEWS_BANKS) RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS_DIR) PROJECT_ROOT=$(CURDIR) \
  openroad -no_init -threads 4 -exit
views_session = $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(1).log $(VIEWS_SCRIPTS)/$(2) && \
  ! grep -E "^\[ERROR|^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(VIEWS_LOGS)/$(1).log || \
  { rm -f $(3); exit 1; }

# Fail on a missing or empty file
views_present = test -s $(1) || { echo "Views: $(1) is missing or empty"; exit 1; }

# Extract one corner
define views_spef_corner
	@echo "Views: SPEF of the $(1) corner, log in $(VIEWS_LOGS)/spef_$(1).log"
	@$(call views_present,$(EXTRACTION_RULES_$(1)))
	@VIEWS_CORNERS=$(1) EXTRACTION_RULES=$(EXTRACTION_RULES_$(1)) $(call views_session,spef_$(1),spef.tcl,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef)

endef

# Write one mode's constraints
define views_sdc_mode
	@echo "Views: SDC of the $(1) mode, log in $(VIEWS_LOGS)/sdc_$(1).log"
	@$(call views_present,flow/constraints/$(1).sdc)
	@VIEWS_CORNERS="$(VIEWS_SDC_CORNERS)" VIEWS_MODE=$(1) $(call views_session,sdc_$(1),sdc.tcl,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).sdc)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).sdc)

endef

# Write one corner's timing model
define views_liberty_corner
	@echo "Views: Liberty of the $(1) corner, log in $(VIEWS_LOGS)/liberty_$(1).log"
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).spef)
	@VIEWS_CORNERS=$(1) $(call views_session,liberty_$(1),liberty.tcl,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib)

endef

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-liberty views-scan

views: views-gds views-lef views-netlist views-spef views-sdc views-liberty views-scan
	@echo "Views: complete in $(VIEWS_DIR)"

# Copy the layout
views-gds:
	@echo "Views: GDS from $(RESULTS)"
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	@$(call views_present,$(RESULTS)/6_final.gds)
	@cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN).gds)

# Copy the scan chain description that the flow wrote at stitching
views-scan:
	@echo "Views: scan chains from $(RESULTS)"
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(VIEWS_DESIGN)_scan_chains.txt
	@$(call views_present,$(RESULTS)/scan_chains.txt)
	@cp $(RESULTS)/scan_chains.txt $(VIEWS_DIR)/$(VIEWS_DESIGN)_scan_chains.txt
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_scan_chains.txt)

# Write the abstract with its supply pins
views-lef:
	@echo "Views: LEF abstract from $(RESULTS), log in $(VIEWS_LOGS)/abstract.log"
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(VIEWS_DIR)/$(VIEWS_DESIGN).lef
	@$(call views_present,$(RESULTS)/6_final.odb)
	@$(call views_session,abstract,abstract.tcl,$(VIEWS_DIR)/$(VIEWS_DESIGN).lef)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN).lef)

# Write the netlists with and without supplies
views-netlist:
	@echo "Views: netlists from $(RESULTS), log in $(VIEWS_LOGS)/netlist.log"
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN)_pg.v
	@$(call views_present,$(RESULTS)/6_final.odb)
	@$(call views_session,netlist,netlist.tcl,$(VIEWS_DIR)/$(VIEWS_DESIGN).v $(VIEWS_DIR)/$(VIEWS_DESIGN)_pg.v)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN).v)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_pg.v)

# Extract each corner in a session of its own
views-spef:
	@echo "Views: SPEF by corner from $(RESULTS)"
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).spef)
	@$(call views_present,$(RESULTS)/6_final.odb)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_spef_corner,$(corner)))

# Write each mode's constraints on the extracted design
views-sdc: views-spef
	@echo "Views: SDC by mode from $(RESULTS)"
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc)
	@$(call views_present,$(RESULTS)/6_final.odb)
	$(foreach mode,$(VIEWS_MODES),$(call views_sdc_mode,$(mode)))

# Write each corner's timing model from the functional constraints
views-liberty: views-spef views-sdc
	@echo "Views: Liberty by corner from $(RESULTS)"
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/work
	@rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).lib)
	@$(call views_present,$(RESULTS)/6_final.odb)
	@$(call views_present,$(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc)
	$(foreach corner,$(VIEWS_CORNERS),$(call views_liberty_corner,$(corner)))
