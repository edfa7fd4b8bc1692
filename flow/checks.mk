# Own sign-off checks of a level, for what the signoff command does not measure
# Run with DESIGN set, after the level's final database and its signoff run exist:
#   make DESIGN=rsc_slice checks    (or one of the check-* targets)

.PHONY: checks check-scan-shift check-reset-x check-flat-timing check-clock-tree check-outline \
        check-floorplan-final

# Targets from the requirements
rsc_slice_INSERTION_LIMIT = 350
rsc_slice_SKEW_LIMIT = 80
rsc_top_INSERTION_LIMIT = 595
rsc_top_SKEW_LIMIT = 100
rsc_slice_ASPECT = 1.6
rsc_top_ASPECT = 1.0
rsc_slice_STARTING_UTILIZATION = 45
CHANNEL_LIMIT = 12

# "Near" an aspect is read as within 5% of it, and the starting utilization as within one
# point, which leaves room for snapping the core to the rows and the macro grid.
ASPECT_TOLERANCE = 5
UTILIZATION_TOLERANCE = 1

# Inputs
# The signoff run of a level leaves its final netlist and the parasitics of each corner in
# its output folder. Its ASAP7 corners are SS, TT and FF.
SIGNOFF_DIR ?= build/signoff
FINAL_DB = build/$(DESIGN)/final/final.odb
BLOCK_FINAL_DB = $(foreach block,$(HARDENED_BLOCKS),build/$(block)/final/final.odb)
BLOCK_SYNTH_V = $(foreach block,$(HARDENED_BLOCKS),build/$(block)/synth/1_synth.v)
final_netlist = $(SIGNOFF_DIR)/$(1)/layout/final.v
parasitics = $(SIGNOFF_DIR)/$(1)/parasitics/$(CORNER_NAME_$(2)).spef
CORNER_NAME_slow = SS
CORNER_NAME_typical = TT
CORNER_NAME_fast = FF
CHECKS_DIR = build/$(DESIGN)/checks

checks:
	$(MAKE) -k check-scan-shift check-reset-x check-clock-tree check-outline check-floorplan-final \
	  $(if $(HARDENED_BLOCKS),check-flat-timing)

# Scan shift through every chain of the final netlist
# At the top, each slice is simulated from its own final netlist.
rsc_slice_SCAN_CLOCKS = clk
rsc_top_SCAN_CLOCKS = clk reg_clk

check-scan-shift:
	scripts/check_scan_shift --top $(DESIGN) --clocks "$($(DESIGN)_SCAN_CLOCKS)" --threads $(FLOW_THREADS) \
	  --work $(CHECKS_DIR)/scan_shift $(FINAL_DB) $(BLOCK_FINAL_DB)

# Four-state reset of the synthesized netlist
# Register files are black boxes whose read data is X. At the top, each slice is simulated
# from its own synthesized netlist.
rsc_slice_RESET_CLOCKS = clk=909
rsc_slice_RESETS = rst_n=clk
rsc_slice_DATA_OUTPUTS = cd0_data cd1_data cfg_rdata scan_out
rsc_top_RESET_CLOCKS = clk=909 reg_clk=4000
rsc_top_RESETS = rst_n=clk reg_rst_n=reg_clk
rsc_top_DATA_OUTPUTS = cd0_data cd1_data csr_rdata scan_out
RESET_NETLISTS ?= $(SYNTH_V) $(BLOCK_SYNTH_V)

check-reset-x:
	scripts/check_reset_x --top $(DESIGN) --clocks "$($(DESIGN)_RESET_CLOCKS)" --resets "$($(DESIGN)_RESETS)" \
	  --data "$($(DESIGN)_DATA_OUTPUTS)" --idle-high "cd0_ready cd1_ready" --work $(CHECKS_DIR)/reset_x \
	  $(RESET_NETLISTS)

# Flat setup and hold of the top through the slices' netlists, at each corner
check-flat-timing:
	@[ -n "$(HARDENED_BLOCKS)" ] || { echo "check_flat_timing: FAIL $(DESIGN) holds no hardened block"; exit 1; }
	failed=0; \
	$(foreach corner,slow typical fast, \
	  scripts/check_flat_timing corner=$(corner) sdc=$(SDC_FUNC) top=$(DESIGN) block=$(HARDENED_BLOCKS) \
	    netlists="$(call final_netlist,$(DESIGN)) $(call final_netlist,$(HARDENED_BLOCKS))" \
	    top_spef=$(call parasitics,$(DESIGN),$(corner)) block_spef=$(call parasitics,$(HARDENED_BLOCKS),$(corner)) \
	    work=$(CHECKS_DIR)/flat_timing || failed=1;) \
	exit $$failed

# Clock insertion and skew at every corner, flat through the slices at the top
check-clock-tree:
	failed=0; \
	$(foreach corner,slow typical fast, \
	  scripts/check_clock_tree corner=$(corner) sdc=$(SDC_FUNC) insertion=$($(DESIGN)_INSERTION_LIMIT) \
	    skew=$($(DESIGN)_SKEW_LIMIT) work=$(CHECKS_DIR)/clock_tree \
	    $(if $(HARDENED_BLOCKS),top=$(DESIGN) block=$(HARDENED_BLOCKS) \
	      netlists="$(call final_netlist,$(DESIGN)) $(call final_netlist,$(HARDENED_BLOCKS))" \
	      top_spef=$(call parasitics,$(DESIGN),$(corner)) block_spef=$(call parasitics,$(HARDENED_BLOCKS),$(corner)), \
	      database=$(FINAL_DB) spef=$(call parasitics,$(DESIGN),$(corner))) || failed=1;) \
	exit $$failed

# Outline, starting utilization of the slice and channels between the slices at the top
check-outline:
	scripts/check_outline database=$(FINAL_DB) aspect=$($(DESIGN)_ASPECT) tolerance=$(ASPECT_TOLERANCE) \
	  $(if $($(DESIGN)_STARTING_UTILIZATION),utilization=$($(DESIGN)_STARTING_UTILIZATION) \
	    utilization_tolerance=$(UTILIZATION_TOLERANCE) area=build/$(DESIGN)/scan/area.rpt) \
	  $(if $(HARDENED_BLOCKS),block=$(HARDENED_BLOCKS) channel=$(CHANNEL_LIMIT)) \
	  work=$(CHECKS_DIR)/outline

# Floorplan, SLVT share and scan targets of the routed database
# The check reads the database ahead of fill, whose cells it would count into utilization.
check-floorplan-final:
	scripts/check_floorplan flow/$(DESIGN).mk $(ROUTE_CHECK_DB)
