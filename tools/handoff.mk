# hand-off views of the final layout: GDS, abstract LEF, a Liberty view at each corner,
# the netlist, the extracted SPEF and the constraints of both modes
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_ROUTED ?= 1
HANDOFF_CORNERS = slow fast

# each corner's view in a session of its own
handoff_session = $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$(1) \
	HANDOFF_CORNER=$(1) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	HANDOFF_SDC=$(CURDIR)/constraints/func.sdc HANDOFF_ROUTED=$(HANDOFF_ROUTED) HANDOFF_VIEWS=$(2)

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_session,slow,1)
	$(call handoff_session,fast,0)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pacarana_mp.gds
	cp constraints/func.sdc $(HANDOFF_DIR)/pacarana_mp_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/pacarana_mp_shift.sdc
	rm -f $(HANDOFF_DIR)/view_*.sdc
	cd $(HANDOFF_DIR) && sha256sum pacarana_mp* > SHA256SUMS
	@ls -l $(HANDOFF_DIR)
