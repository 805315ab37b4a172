# Floorplan, power grid, placement and the floorplan trials

PNR_DIR     := $(BUILD)/flow
NETLIST     ?= $(SYNTH_NET)
PNR_SDC     ?= flow/place.sdc
PLACED_DB   := $(PNR_DIR)/$(DESIGN).place.odb
TRIAL_DIR   := $(PNR_DIR)/trials
PNR_ENV     := KIT=$(KIT) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) DESIGN=$(DESIGN)
RUN_OPENROAD = $(PNR_ENV) $(OPENROAD) -no_init -no_splash -exit

FLOORPLAN_DB := $(PNR_DIR)/$(DESIGN).floorplan.odb
PDN_DB       := $(PNR_DIR)/$(DESIGN).pdn.odb

# Pictures are drawn by klayout from each stage's DEF
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
PICTURE      = $(PYTHON) flow/picture.py

.PHONY: floorplan pdn place check-floorplan check-floorplan-flipped check-floorplan-moved trials \
        trial-macro-pins trial-global-route trial-ir ir-screen trial-grid

# Floorplan
# The netlist is an order-only prerequisite of the stamp, so that a first run
# stamps the netlist that synthesis has just written, not a missing file, and of
# the floorplan, so that a netlist written again with the same content (after a
# change of design.json's bench runs) leaves the layout standing.
$(STAMPS)/floorplan.md5: FORCE | $(NETLIST)
	$(call content_stamp,flow/floorplan.tcl flow/straps.tcl flow/read_libs.tcl $(NETLIST),NETLIST=$(NETLIST))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.md5 $(PLATFORM_DONE) | $(NETLIST)
	@mkdir -p $(PNR_DIR)
	NETLIST=$(NETLIST) OUTPUT=$@ $(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DB)

# Power grid
$(STAMPS)/pdn.md5: FORCE
	$(call content_stamp,flow/pdn.tcl flow/straps.tcl flow/grid_plan.tcl,)

$(PDN_DB): $(STAMPS)/pdn.md5 $(FLOORPLAN_DB)
	INPUT=$(FLOORPLAN_DB) OUTPUT=$@ $(RUN_OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/pdn.log

pdn: $(PDN_DB)

# Placement
$(STAMPS)/place.md5: FORCE
	$(call content_stamp,flow/place.tcl flow/wire_rc.tcl $(PNR_SDC) $(wildcard constraints/common.sdc),SDC=$(PNR_SDC))

$(PLACED_DB): $(STAMPS)/place.md5 $(PDN_DB)
	INPUT=$(PDN_DB) OUTPUT=$@ SDC=$(PNR_SDC) $(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(PNR_DIR)/place.log

$(PNR_DIR)/place.png: $(PLACED_DB)
	$(PICTURE) $(basename $<).def $@ $(PICTURE_LEFS) --layers M7 | grep -v '^Warning'

place: $(PLACED_DB) $(PNR_DIR)/place.png

# Hold the placed design to the floorplan and scan plan, and see the check fail on a
# database with an assembly bank flipped to MXR90
check-floorplan: $(PLACED_DB)
	DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) $(RUN_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-flipped: $(PLACED_DB)
	@mkdir -p $(TRIAL_DIR)
	DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) FLIP=u_asm_bank1 $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	  > $(TRIAL_DIR)/check_flipped.log 2>&1; status=$$?; \
	  grep -E '^(check|FAIL)' $(TRIAL_DIR)/check_flipped.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-flipped: the check passed a flipped bank" >&2; exit 1; fi; \
	  grep -q 'FAIL orientation u_asm_bank1' $(TRIAL_DIR)/check_flipped.log || \
	    { echo "check-floorplan-flipped: the check failed for another reason" >&2; exit 1; }; \
	  echo "check-floorplan-flipped: the flipped bank was caught"

# See the check fail on a database with the RX FIFO moved to mid-height
check-floorplan-moved: $(PLACED_DB)
	@mkdir -p $(TRIAL_DIR)
	DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) MOVE=u_rx_ram $(RUN_OPENROAD) scripts/check_floorplan.tcl \
	  > $(TRIAL_DIR)/check_moved.log 2>&1; status=$$?; \
	  grep -E '^(check|FAIL)' $(TRIAL_DIR)/check_moved.log; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-moved: the check passed a macro at mid-height" >&2; exit 1; fi; \
	  grep -q 'FAIL edge u_rx_ram' $(TRIAL_DIR)/check_moved.log || \
	    { echo "check-floorplan-moved: the check failed for another reason" >&2; exit 1; }; \
	  echo "check-floorplan-moved: the macro at mid-height was caught"

# Floorplan trials
# The macro-pin trial routes the floorplan's macro nets, then one pointer table alone in
# each upright and rotated orientation for comparison
trial-macro-pins: $(PLACED_DB)
	@mkdir -p $(TRIAL_DIR)
	INPUT=$(PLACED_DB) OUTPUT_DIR=$(TRIAL_DIR) $(RUN_OPENROAD) flow/trial_macro_pins.tcl \
	  > $(TRIAL_DIR)/macro_pins.log 2>&1; status=$$?; \
	  grep -E '^trial|DRT-0073' $(TRIAL_DIR)/macro_pins.log; \
	  for orient in R0 MY R90 R270; do \
	    ORIENT=$$orient OUTPUT_DIR=$(TRIAL_DIR) $(RUN_OPENROAD) flow/trial_pin_access.tcl \
	      > $(TRIAL_DIR)/pin_access_$$orient.log 2>&1; \
	    grep -E '^trial' $(TRIAL_DIR)/pin_access_$$orient.log; \
	  done; \
	  $(PICTURE) $(TRIAL_DIR)/macro_pins.def $(TRIAL_DIR)/macro_pins.png $(PICTURE_LEFS) \
	    --layers M4,M5 --window 50,120,80,150 | grep -v '^Warning'; \
	  exit $$status

trial-global-route: $(PLACED_DB)
	@mkdir -p $(TRIAL_DIR)
	INPUT=$(PLACED_DB) OUTPUT_DIR=$(TRIAL_DIR) $(RUN_OPENROAD) flow/trial_global_route.tcl 2>&1 \
	  | tee $(TRIAL_DIR)/global_route.log
	$(PICTURE) $(TRIAL_DIR)/global_route.def $(TRIAL_DIR)/congestion.png $(PICTURE_LEFS) \
	  --layers "" --tiles $(TRIAL_DIR)/congestion.tiles | grep -v '^Warning'

trial-ir: $(PLACED_DB)
	@mkdir -p $(TRIAL_DIR)
	INPUT=$(PLACED_DB) OUTPUT_DIR=$(TRIAL_DIR) $(RUN_OPENROAD) flow/trial_ir.tcl 2>&1 \
	  | tee $(TRIAL_DIR)/ir.log
	for net in VDD VSS; do \
	  $(PYTHON) flow/ir_solve.py $$net $(TRIAL_DIR)/$$net.sp $(TRIAL_DIR)/$$net.voltage.csv \
	    $(TRIAL_DIR)/inst_power.txt 0.7 $(TRIAL_DIR)/$$net.tiles || exit 1; \
	done | tee -a $(TRIAL_DIR)/ir.log
	$(PICTURE) $(basename $(PLACED_DB)).def $(TRIAL_DIR)/ir.png $(PICTURE_LEFS) \
	  --layers "" --tiles $(TRIAL_DIR)/VDD.tiles | grep -v '^Warning'

# IR screen of a candidate database with sign-off's own IR script, drawn at the measured
# power of an earlier sign-off run (SCREEN_SIGNOFF, its output folder), then the same grid
# solved with ngspice twice: with each macro tied to one node as sign-off does, and with its
# current spread over its M4 supply stripes
SCREEN_DB      ?= $(PLACED_DB)
SCREEN_DIR     ?= $(PNR_DIR)/screen
SCREEN_SIGNOFF ?=
ir-screen:
	@test -f "$(SCREEN_SIGNOFF)/ir/VDD.tcl" -a -f "$(SCREEN_SIGNOFF)/ir/VSS.tcl" || \
	  { echo "ir-screen: SCREEN_SIGNOFF='$(SCREEN_SIGNOFF)' holds no sign-off IR scripts" >&2; exit 1; }
	@mkdir -p $(SCREEN_DIR)
	INPUT=$(SCREEN_DB) OUTPUT=$(SCREEN_DIR)/dump.tsv $(RUN_OPENROAD) flow/ir_screen/dump.tcl \
	  > $(SCREEN_DIR)/dump.log 2>&1
	$(PYTHON) flow/ir_screen/make_screen.py $(SCREEN_SIGNOFF)/ir $(SCREEN_DIR)/dump.tsv \
	  $(abspath $(SCREEN_DB)) $(abspath $(SCREEN_DIR)) | tee $(SCREEN_DIR)/screen.txt
	for net in VDD VSS; do \
	  (cd $(SCREEN_DIR) && $(OPENROAD) -no_splash -no_init -threads 1 -exit $$net.tcl > $$net.log 2>&1) & \
	done; wait
	grep '^screen:' $(SCREEN_DIR)/VDD.log | tee -a $(SCREEN_DIR)/screen.txt
	for net in VDD VSS; do \
	  grep -q 'SCRIPT FINISHED' $(SCREEN_DIR)/$$net.log || { echo "ir-screen: $$net solve failed" >&2; exit 1; }; \
	  $(PYTHON) flow/ir_screen/worst.py $$net $(SCREEN_DIR)/$$net.voltage.csv 0.7 || exit 1; \
	done | tee -a $(SCREEN_DIR)/screen.txt
	awk -F'\t' '$$1 == "inst" && $$3 ~ /^fake/ {print $$2, $$4, $$5, $$6, $$7}' $(SCREEN_DIR)/dump.tsv \
	  > $(SCREEN_DIR)/macros.txt
	for net in VDD VSS; do \
	  $(PYTHON) flow/ir_solve.py $$net $(SCREEN_DIR)/$$net.sp $(SCREEN_DIR)/$$net.voltage.csv \
	    $(SCREEN_DIR)/power.txt 0.7 $(SCREEN_DIR)/$$net.tiles || exit 1; \
	  $(PYTHON) flow/ir_solve.py $$net $(SCREEN_DIR)/$$net.sp $(SCREEN_DIR)/$$net.voltage.csv \
	    $(SCREEN_DIR)/power.txt 0.7 $(SCREEN_DIR)/$$net.spread.tiles $(SCREEN_DIR)/macros.txt || exit 1; \
	done | tee -a $(SCREEN_DIR)/screen.txt

# Rebuild the power grid of the placed database with flow/pdn.tcl as it stands, and screen
# it, to judge a grid change without a new placement
trial-grid: $(PLACED_DB)
	@mkdir -p $(TRIAL_DIR)
	INPUT=$(PLACED_DB) OUTPUT=$(TRIAL_DIR)/stripped.odb $(RUN_OPENROAD) flow/trial_grid/strip.tcl \
	  > $(TRIAL_DIR)/strip.log 2>&1
	INPUT=$(TRIAL_DIR)/stripped.odb OUTPUT=$(TRIAL_DIR)/grid.odb $(RUN_OPENROAD) flow/pdn.tcl \
	  > $(TRIAL_DIR)/grid.log 2>&1 || { tail -n 5 $(TRIAL_DIR)/grid.log; exit 1; }
	grep -E '^pdn: M[67] strap' $(TRIAL_DIR)/grid.log
	$(MAKE) --no-print-directory ir-screen SCREEN_DB=$(TRIAL_DIR)/grid.odb SCREEN_DIR=$(TRIAL_DIR)/grid_screen

# Run every trial, even after one fails, and fail at the end if any did
trials:
	@status=0; for trial in trial-macro-pins trial-global-route trial-ir; do \
	  $(MAKE) --no-print-directory $$trial || status=1; done; exit $$status

# Clock trees, routing, ECO and the final database
CTS_TREE_DB := $(PNR_DIR)/$(DESIGN).cts_tree.odb
CTS_DB     := $(PNR_DIR)/$(DESIGN).cts.odb
GRT_DB     := $(PNR_DIR)/$(DESIGN).grt.odb
ROUTED_DB  := $(PNR_DIR)/$(DESIGN).route.odb
ECO_DB     := $(PNR_DIR)/$(DESIGN).eco.odb
FINAL_DB   := $(PNR_DIR)/final.odb
FINAL_GDS  := $(PNR_DIR)/final.gds
FINAL_DEF  := $(PNR_DIR)/final.def
# Repair margins (ps): setup at the slow corner, hold at the fast one
SETUP_MARGIN ?= 15
HOLD_MARGIN  ?= 12
REPAIR_ENV   := SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) SDC=$(PNR_SDC)
# The ECO stage's cells. ECO_CELLS=hold (the default) adds and resizes cells for hold, slew
# and capacitance, routes their nets again, and leaves setup to threshold-voltage swaps: on
# full run 04's database it took hold at FF from -61.5 to +10.2 ps and setup at SS from
# -169.5 to -143.4 ps, with 848 hold cells, and routed clean (runs/full-04-eco.rst).
# ECO_CELLS=0 makes the swaps alone. ECO_CELLS=1 also repairs setup by every cell move;
# on full run 02's database that took hold at FF from -116.2 to -34.8 ps, but setup at SS
# from -102.6 to -147.2 ps.
ECO_CELLS    ?= hold
# ECO rounds at most. A round's reroute can move a path it did not touch: full run 05's
# round left hold at -0.1 ps at FF on one scan hop, and a second round, tried by hand on
# its result, met hold at every corner (+10.6 ps at FF in sign-off; runs/full-05.rst).
# Each further round starts from the previous one's extraction, and only while a figure
# of eco_after.txt is missed; the rounds before the last keep their figures in
# eco_roundN.txt.
ECO_ROUNDS   ?= 2

.PHONY: cts grt route eco final gds

$(STAMPS)/cts.md5: FORCE
	$(call content_stamp,flow/cts.tcl flow/balance_gates.tcl flow/feed_cells.tcl flow/wire_rc.tcl flow/read_libs.tcl $(PNR_SDC) constraints/common.sdc,SDC=$(PNR_SDC))

$(CTS_TREE_DB): $(STAMPS)/cts.md5 $(PLACED_DB)
	INPUT=$(PLACED_DB) OUTPUT=$@ SDC=$(PNR_SDC) $(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/cts.log

$(STAMPS)/cts_repair.md5: FORCE
	$(call content_stamp,flow/cts_repair.tcl flow/wire_rc.tcl flow/read_corners.tcl,$(REPAIR_ENV))

$(CTS_DB): $(STAMPS)/cts_repair.md5 $(CTS_TREE_DB)
	INPUT=$(CTS_TREE_DB) OUTPUT=$@ $(REPAIR_ENV) $(RUN_OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(PNR_DIR)/cts_repair.log

cts: $(CTS_DB)

$(STAMPS)/grt.md5: FORCE
	$(call content_stamp,flow/grt.tcl flow/wire_rc.tcl flow/read_corners.tcl,$(REPAIR_ENV))

$(GRT_DB): $(STAMPS)/grt.md5 $(CTS_DB)
	INPUT=$(CTS_DB) OUTPUT=$@ $(REPAIR_ENV) $(RUN_OPENROAD) flow/grt.tcl 2>&1 | tee $(PNR_DIR)/grt.log

$(STAMPS)/drt.md5: FORCE
	$(call content_stamp,flow/drt.tcl flow/read_libs.tcl,)

$(ROUTED_DB): $(STAMPS)/drt.md5 $(GRT_DB)
	INPUT=$(GRT_DB) OUTPUT=$@ $(RUN_OPENROAD) flow/drt.tcl 2>&1 | tee $(PNR_DIR)/drt.log

grt: $(GRT_DB)
route: $(ROUTED_DB)

$(STAMPS)/eco.md5: FORCE
	$(call content_stamp,flow/eco.tcl flow/balance_gates.tcl flow/eco_leaves.tcl flow/eco_swap.tcl flow/eco_time.tcl flow/read_corners.tcl,$(REPAIR_ENV) ECO_CELLS=$(ECO_CELLS) ECO_ROUNDS=$(ECO_ROUNDS))

# Extracted timing before and after the ECO, each in a session of its own
$(ECO_DB): $(STAMPS)/eco.md5 $(ROUTED_DB)
	INPUT=$(ROUTED_DB) SPEF=$(PNR_DIR)/eco_before.spef SUMMARY=$(PNR_DIR)/eco_before.txt SDC=$(PNR_SDC) \
	  $(RUN_OPENROAD) flow/eco_time.tcl 2>&1 | tee $(PNR_DIR)/eco_before.log
	INPUT=$(ROUTED_DB) OUTPUT=$@ SPEF=$(PNR_DIR)/eco_before.spef SUMMARY=$(PNR_DIR)/eco_before.txt \
	  SWAPS=$(PNR_DIR)/eco_swaps.txt ECO_CELLS=$(ECO_CELLS) $(REPAIR_ENV) $(RUN_OPENROAD) flow/eco.tcl 2>&1 \
	  | tee $(PNR_DIR)/eco.log
	if [ "$(ECO_CELLS)" = 0 ]; then \
	  INPUT=$(ROUTED_DB) OUTPUT=$@ SWAPS=$(PNR_DIR)/eco_swaps.txt $(RUN_OPENROAD) flow/eco_swap.tcl 2>&1 \
	    | tee $(PNR_DIR)/eco_swap.log; fi
	INPUT=$@ SPEF=$(PNR_DIR)/eco_after.spef SUMMARY=$(PNR_DIR)/eco_after.txt SDC=$(PNR_SDC) \
	  $(RUN_OPENROAD) flow/eco_time.tcl 2>&1 | tee $(PNR_DIR)/eco_after.log
	@round=2; while [ "$(ECO_CELLS)" != 0 ] && [ $$round -le $(ECO_ROUNDS) ]; do \
	  if grep -Eq '^setup [0-9.]+ hold [0-9.]+ free_setup [0-9.]+ free_hold [0-9.]+ slew 0 capacitance 0$$' \
	      $(PNR_DIR)/eco_after.txt; then \
	    echo "eco: every figure met after round $$((round - 1)): $$(cat $(PNR_DIR)/eco_after.txt)"; break; fi; \
	  previous=$(PNR_DIR)/eco_round$$((round - 1)); \
	  for kind in spef txt log; do cp $(PNR_DIR)/eco_after.$$kind $$previous.$$kind; done; \
	  echo "eco: round $$round on $$(cat $$previous.txt)"; \
	  INPUT=$@ OUTPUT=$(PNR_DIR)/eco_round$$round.odb SPEF=$$previous.spef SUMMARY=$$previous.txt \
	    SWAPS=$(PNR_DIR)/eco_swaps$$round.txt ECO_CELLS=$(ECO_CELLS) $(REPAIR_ENV) $(RUN_OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(PNR_DIR)/eco_round$$round.log || exit 1; \
	  mv $(PNR_DIR)/eco_round$$round.odb $@; \
	  INPUT=$@ SPEF=$(PNR_DIR)/eco_after.spef SUMMARY=$(PNR_DIR)/eco_after.txt SDC=$(PNR_SDC) \
	    $(RUN_OPENROAD) flow/eco_time.tcl 2>&1 | tee $(PNR_DIR)/eco_after.log || exit 1; \
	  round=$$((round + 1)); done

eco: $(ECO_DB)

# Setup in the sign-off constraints, timed on the ECO's last extraction read before them as
# sign-off reads them, and mended by threshold-voltage swaps alone, which keep every route.
# Full run 10's ECO read +2.5 ps at SS and sign-off -5.6 ps on a usb_in_tready path: the
# ECO's timing reads its constraints before the parasitics.
SIGNOFF_SDC  := constraints/func.sdc
SWAP_MARGIN  ?= 5
ECO_SWAP_DB  := $(PNR_DIR)/$(DESIGN).eco_swap.odb

$(STAMPS)/eco_swap.md5: FORCE
	$(call content_stamp,flow/eco_signoff.tcl flow/eco_swap.tcl flow/read_corners.tcl $(SIGNOFF_SDC) constraints/common.sdc,SWAP_MARGIN=$(SWAP_MARGIN))

$(ECO_SWAP_DB): $(STAMPS)/eco_swap.md5 $(ECO_DB)
	INPUT=$(ECO_DB) SPEF=$(PNR_DIR)/eco_after.spef SDC=$(SIGNOFF_SDC) SWAP_MARGIN=$(SWAP_MARGIN) \
	  SWAPS=$(PNR_DIR)/eco_signoff_swaps.txt $(RUN_OPENROAD) flow/eco_signoff.tcl 2>&1 | tee $(PNR_DIR)/eco_signoff.log
	INPUT=$(ECO_DB) OUTPUT=$@ SWAPS=$(PNR_DIR)/eco_signoff_swaps.txt $(RUN_OPENROAD) flow/eco_swap.tcl 2>&1 \
	  | tee $(PNR_DIR)/eco_signoff_swap.log

$(STAMPS)/final.md5: FORCE
	$(call content_stamp,flow/finish.tcl flow/stream_gds.py,)

$(FINAL_DB): $(STAMPS)/final.md5 $(ECO_SWAP_DB)
	INPUT=$(ECO_SWAP_DB) OUTPUT=$@ $(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/finish.log

# Stream the GDS from the final DEF with the seven-layer map; the macros have no GDS
$(FINAL_GDS): $(FINAL_DB) $(PLATFORM_DONE)
	$(PYTHON) flow/stream_gds.py --def $(FINAL_DEF) --top $(DESIGN) --out $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PICTURE_LEFS) \
	  --gds $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake(ram|regfile)_.*' 2>&1 | tee $(PNR_DIR)/gds.log

$(PNR_DIR)/final.png: $(FINAL_DB)
	$(PICTURE) $(FINAL_DEF) $@ $(PICTURE_LEFS) --layers M7 | grep -v '^Warning'

final: $(FINAL_DB) $(FINAL_GDS) $(PNR_DIR)/final.png
gds: $(FINAL_GDS)
