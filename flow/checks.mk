# Own layout checks, and their failure on bad inputs

OWN_DIR          := $(BUILD)/own
OWN_BAD          := $(OWN_DIR)/bad
FINAL_DB         ?= $(PNR_DIR)/final.odb
FINAL_GDS        ?= $(PNR_DIR)/final.gds
OWN_FLOORPLAN_DB ?= $(FLOORPLAN_DB)
OWN_SDC          ?= constraints/func.sdc
OWN_CHECKS       := utilization slvt_share strap_share grid_plan gds_layers short_edge_gaps clock_tree
OWN_RUN          := bash scripts/own/run_check.sh

# Command of each check, on its inputs
own_utilization = env DB=$(1) FLOORPLAN_DB=$(2) $(RUN_OPENROAD) scripts/own/utilization.tcl
own_slvt_share  = env DB=$(1) $(RUN_OPENROAD) scripts/own/slvt_share.tcl
own_strap_share = env DB=$(1) $(RUN_OPENROAD) scripts/own/strap_share.tcl
own_grid_plan   = env DB=$(1) $(RUN_OPENROAD) scripts/own/grid_plan.tcl
own_clock_tree  = env DB=$(1) SDC=$(2) WORK_DIR=$(3) $(RUN_OPENROAD) scripts/own/clock_tree.tcl
own_gds_layers  = $(PYTHON) scripts/own/gds_layers.py $(1) --top $(DESIGN) \
                    --stack-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
                    --stack-technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
                    --kit-properties $(KIT)/KLayout/asap7.lyp --kit-deck $(KIT)/drc/asap7.lydrc
own_short_edge_gaps = $(PYTHON) scripts/own/short_edge_gaps.py $(1) --top $(DESIGN) --kit-deck $(KIT)/drc/asap7.lydrc

.PHONY: own-checks own-checks-bad own-bad-inputs $(addprefix own-,$(OWN_CHECKS))

# Checks on the final layout
own-utilization: $(PLATFORM_DONE)
	@$(OWN_RUN) utilization $(OWN_DIR)/utilization.txt $(call own_utilization,$(FINAL_DB),$(OWN_FLOORPLAN_DB))

own-slvt_share: $(PLATFORM_DONE)
	@$(OWN_RUN) slvt_share $(OWN_DIR)/slvt_share.txt $(call own_slvt_share,$(FINAL_DB))

own-strap_share: $(PLATFORM_DONE)
	@$(OWN_RUN) strap_share $(OWN_DIR)/strap_share.txt $(call own_strap_share,$(FINAL_DB))

own-grid_plan: $(PLATFORM_DONE)
	@$(OWN_RUN) grid_plan $(OWN_DIR)/grid_plan.txt $(call own_grid_plan,$(FINAL_DB))

own-gds_layers: $(PLATFORM_DONE)
	@$(OWN_RUN) gds_layers $(OWN_DIR)/gds_layers.txt $(call own_gds_layers,$(FINAL_GDS))

own-short_edge_gaps: $(PLATFORM_DONE)
	@$(OWN_RUN) short_edge_gaps $(OWN_DIR)/short_edge_gaps.txt $(call own_short_edge_gaps,$(FINAL_GDS))

own-clock_tree: $(PLATFORM_DONE)
	@$(OWN_RUN) clock_tree $(OWN_DIR)/clock_tree.txt $(call own_clock_tree,$(FINAL_DB),$(OWN_SDC),$(OWN_DIR))

# Run every check, even after one fails, and fail at the end if any did
own-checks:
	@mkdir -p $(OWN_DIR); status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check || status=1; done; \
	  echo "Own checks on $(FINAL_DB) and $(FINAL_GDS):" | tee $(OWN_DIR)/summary.txt; \
	  for check in $(OWN_CHECKS); do \
	    tail -n 1 $(OWN_DIR)/$$check.txt 2>/dev/null || echo "own: $$check FAIL no report"; \
	  done | tee -a $(OWN_DIR)/summary.txt; \
	  exit $$status

# Bad inputs: copies of the final layout and floorplan, each spoiled in one way. They are
# made afresh on every run, with no rule on the layout files, so that asking for them never
# starts the flow that builds those files.
OWN_BAD_CASES := slvt m7_straps m6_straps no_mesh no_tree clock_pin

own-bad-inputs: $(PLATFORM_DONE)
	@mkdir -p $(OWN_BAD)
	@echo "own: making bad inputs in $(OWN_BAD)"
	@CASE=floorplan_cells INPUT=$(OWN_FLOORPLAN_DB) OUTPUT=$(OWN_BAD)/floorplan_cells.odb \
	  $(RUN_OPENROAD) scripts/own/bad_input.tcl > $(OWN_BAD)/floorplan_cells.log 2>&1 || \
	  { tail -n 5 $(OWN_BAD)/floorplan_cells.log; exit 1; }
	@for case in $(OWN_BAD_CASES); do \
	  CASE=$$case INPUT=$(FINAL_DB) OUTPUT=$(OWN_BAD)/$$case.odb \
	    $(RUN_OPENROAD) scripts/own/bad_input.tcl > $(OWN_BAD)/$$case.log 2>&1 || \
	    { tail -n 5 $(OWN_BAD)/$$case.log; exit 1; }; \
	done
	@grep -h '^bad_input: [a-z]' $(OWN_BAD)/*.log | grep -v 'from\|wrote'
	@printf 'source %s\nunset_propagated_clock [all_clocks]\n' $(abspath $(OWN_SDC)) > $(OWN_BAD)/ideal.sdc
	@echo "own: wrote $(OWN_BAD)/ideal.sdc, the functional constraints with ideal clocks"
	@printf 'source %s\ncreate_clock -name spare_clk -period 10 [get_ports {scan_in[0]}]\n' $(abspath $(OWN_SDC)) \
	  > $(OWN_BAD)/no_sinks.sdc
	@echo "own: wrote $(OWN_BAD)/no_sinks.sdc, the functional constraints and a clock that reaches no register"
	@$(PYTHON) scripts/own/bad_gds.py $(FINAL_GDS) $(OWN_BAD) --top $(DESIGN)

# Each check must fail on each of its bad inputs, and for the reason that was planted
own-checks-bad: own-bad-inputs
	@status=0; \
	$(OWN_RUN) --expect-fail 'starting utilization [0-9.]+% is outside' utilization $(OWN_BAD)/utilization.txt \
	  $(call own_utilization,$(FINAL_DB),$(OWN_BAD)/floorplan_cells.odb) || status=1; \
	$(OWN_RUN) --expect-fail 'SLVT [0-9.]+% of [0-9]+ cells .* is over the limit' slvt_share $(OWN_BAD)/slvt_share.txt \
	  $(call own_slvt_share,$(OWN_BAD)/slvt.odb) || status=1; \
	$(OWN_RUN) --expect-fail 'M7 [0-9.]+% is over 25%' strap_share $(OWN_BAD)/strap_share_m7.txt \
	  $(call own_strap_share,$(OWN_BAD)/m7_straps.odb) || status=1; \
	$(OWN_RUN) --expect-fail 'M6 [0-9.]+% is over 25%' strap_share $(OWN_BAD)/strap_share_m6.txt \
	  $(call own_strap_share,$(OWN_BAD)/m6_straps.odb) || status=1; \
	$(OWN_RUN) --expect-fail 'VDD M6 supply metal over the logic off the mesh rows' grid_plan $(OWN_BAD)/grid_plan_m6.txt \
	  $(call own_grid_plan,$(OWN_BAD)/m6_straps.odb) || status=1; \
	$(OWN_RUN) --expect-fail 'VSS M6 mesh rows with under [0-9.]+ um over the logic' grid_plan $(OWN_BAD)/grid_plan_no_mesh.txt \
	  $(call own_grid_plan,$(OWN_BAD)/no_mesh.odb) || status=1; \
	$(OWN_RUN) --expect-fail 'M7 straps at [0-9]+ edges, plan [0-9]+ at other' grid_plan $(OWN_BAD)/grid_plan_m7.txt \
	  $(call own_grid_plan,$(OWN_BAD)/m7_straps.odb) || status=1; \
	$(OWN_RUN) --expect-fail '80/0 \(M8\): 1\)' gds_layers $(OWN_BAD)/gds_layers_m8.txt \
	  $(call own_gds_layers,$(OWN_BAD)/m8.gds) || status=1; \
	$(OWN_RUN) --expect-fail '96/0 \(Pad\): [0-9]+\)' gds_layers $(OWN_BAD)/gds_layers_pad_in_cell.txt \
	  $(call own_gds_layers,$(OWN_BAD)/pad_in_cell.gds) || status=1; \
	$(OWN_RUN) --expect-fail '150/0 \(unmapped\): 1\)' gds_layers $(OWN_BAD)/gds_layers_unmapped.txt \
	  $(call own_gds_layers,$(OWN_BAD)/unmapped.gds) || status=1; \
	$(OWN_RUN) --expect-fail '\(M2\.S\.4: 1\)' short_edge_gaps $(OWN_BAD)/short_edge_gaps_tips.txt \
	  $(call own_short_edge_gaps,$(OWN_BAD)/m2_tips.gds) || status=1; \
	$(OWN_RUN) --expect-fail '\(M3\.S\.2: 1\)' short_edge_gaps $(OWN_BAD)/short_edge_gaps_pad.txt \
	  $(call own_short_edge_gaps,$(OWN_BAD)/m3_pad.gds) || status=1; \
	$(OWN_RUN) --expect-fail 'no clock tree built for core_clk' clock_tree $(OWN_BAD)/clock_tree_no_tree.txt \
	  $(call own_clock_tree,$(OWN_BAD)/no_tree.odb,$(OWN_SDC),$(OWN_BAD)) || status=1; \
	$(OWN_RUN) --expect-fail 'register clock pins unconnected or without a clock' clock_tree \
	  $(OWN_BAD)/clock_tree_clock_pin.txt \
	  $(call own_clock_tree,$(OWN_BAD)/clock_pin.odb,$(OWN_SDC),$(OWN_BAD)) || status=1; \
	$(OWN_RUN) --expect-fail 'clocks are not propagated' clock_tree $(OWN_BAD)/clock_tree_ideal.txt \
	  $(call own_clock_tree,$(FINAL_DB),$(OWN_BAD)/ideal.sdc,$(OWN_BAD)) || status=1; \
	$(OWN_RUN) --expect-fail 'report_clock_latency has no complete rise section for spare_clk' clock_tree \
	  $(OWN_BAD)/clock_tree_no_sinks.txt \
	  $(call own_clock_tree,$(FINAL_DB),$(OWN_BAD)/no_sinks.sdc,$(OWN_BAD)) || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks-bad: a check passed a bad input or failed for another reason" >&2; \
	else echo "own-checks-bad: every check failed on each of its bad inputs, as intended"; fi; \
	exit $$status
