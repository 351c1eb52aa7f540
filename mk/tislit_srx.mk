# TOP STAGES
# The top reads the partition as a block through its views. PORT_VIEWS points
# at the partition's results of this build unless it is given on the command line.
PORT_VIEWS ?= $(call results,srx_port)
top_views = $(addprefix $(PORT_VIEWS)/,srx_port.lef srx_port_slow.lib srx_port_fast.lib)
top_orfs = $(call orfs,tislit_srx) PORT_VIEWS=$(abspath $(PORT_VIEWS))
top_results = $(call results,tislit_srx)
top_sdc = constraints/tislit_srx_func.sdc
# A list of named swaps for the ECO stage, given on the command line for the
# layout that it was read off; its content enters the stage's key.
ECO_NAMED_SWAPS ?=

.PHONY: floorplan-tislit_srx global-place-tislit_srx place-tislit_srx clock-tree-tislit_srx
.PHONY: global-route-tislit_srx detail-route-tislit_srx eco-tislit_srx final-tislit_srx

$(KEYS)/tislit_srx.views: $(KEYS)/tislit_srx.synth FORCE
	@$(call update_key,$@,$< $(top_views))

$(top_results)/1_synth.odb: $(KEYS)/tislit_srx.views $(top_results)/1_2_yosys.v
	$(top_orfs) do-1_synth

# Each stage reads the database of the stage before it. A stage without a
# script passes that database on unchanged.
define top_stage
$(KEYS)/tislit_srx.$(1): $(KEYS)/tislit_srx.$(2) FORCE
	@$$(call update_key,$$@,$$< $(3) flow/scripts/load.tcl flow/scripts/tislit_srx_load.tcl $(top_sdc) flow/tislit_srx/config.mk)

$(top_results)/$(4): $(KEYS)/tislit_srx.$(1) $(top_results)/$(5)
	$(if $(3),$$(top_orfs) run RUN_SCRIPT=$(PROJECT)/$(firstword $(3)) \
		STAGE_SDC=$(PROJECT)/$(top_sdc) RUN_LOG_NAME_STEM=$(basename $(4)),cp $(top_results)/$(5) $$@)
endef

# Scan insertion and stitching are written separately and join the flow once
# their scripts exist.
top_scan = $(wildcard flow/scripts/tislit_srx_scan.tcl)
top_stitch = $(wildcard flow/scripts/tislit_srx_scan_stitch.tcl)

$(eval $(call top_stage,floorplan,views,flow/scripts/tislit_srx_floorplan.tcl,2_floorplan.odb,1_synth.odb))
$(eval $(call top_stage,pdn,floorplan,flow/scripts/tislit_srx_pdn.tcl,3_pdn.odb,2_floorplan.odb))
$(eval $(call top_stage,scan,pdn,$(top_scan),4_scan.odb,3_pdn.odb))
$(eval $(call top_stage,global_place,scan,flow/scripts/tislit_srx_global_place.tcl $(top_stitch) $(if $(top_stitch),flow/scripts/scan_chains.tcl),5_global_place.odb,4_scan.odb))
$(eval $(call top_stage,detail_place,global_place,flow/scripts/tislit_srx_detail_place.tcl,6_place.odb,5_global_place.odb))
$(eval $(call top_stage,clock_tree,detail_place,flow/scripts/tislit_srx_clock_tree.tcl,7_clock_tree.odb,6_place.odb))
$(eval $(call top_stage,hold_fast,clock_tree,flow/scripts/tislit_srx_hold_fast.tcl flow/scripts/tislit_srx_hold.tcl,7_1_hold_fast.odb,7_clock_tree.odb))
$(eval $(call top_stage,hold_slow,hold_fast,flow/scripts/tislit_srx_hold_slow.tcl flow/scripts/tislit_srx_hold.tcl,7_2_hold.odb,7_1_hold_fast.odb))
$(eval $(call top_stage,hold_shift,hold_slow,flow/scripts/tislit_srx_hold_shift.tcl flow/scripts/tislit_srx_hold.tcl constraints/tislit_srx_shift.sdc,7_3_hold_shift.odb,7_2_hold.odb))
$(eval $(call top_stage,global_route,hold_shift,flow/scripts/tislit_srx_global_route.tcl,8_0_global_route.odb,7_3_hold_shift.odb))
$(eval $(call top_stage,route_slew,global_route,flow/scripts/tislit_srx_route_slew.tcl,8_1_slew.odb,8_0_global_route.odb))
$(eval $(call top_stage,route_hold,route_slew,flow/scripts/tislit_srx_route_hold.tcl,8_global_route.odb,8_1_slew.odb))
$(eval $(call top_stage,detail_route,route_hold,flow/scripts/detail_route.tcl,9_detail_route.odb,8_global_route.odb))
$(eval $(call top_stage,eco,detail_route,flow/scripts/tislit_srx_eco.tcl flow/scripts/tislit_srx_eco_apply.tcl flow/scripts/tislit_srx_eco_vt.tcl flow/scripts/tislit_srx_eco_hold.tcl constraints/tislit_srx_shift.sdc $(ECO_NAMED_SWAPS),9_eco.odb,9_detail_route.odb))
$(eval $(call top_stage,final,eco,flow/scripts/tislit_srx_final.tcl,6_final.odb,9_eco.odb))

# The partition's GDS is merged into the top's by the flow's own stream step.
$(top_results)/6_final.gds: $(top_results)/6_final.odb $(PORT_VIEWS)/6_final.gds
	$(top_orfs) do-gds

floorplan-tislit_srx: $(top_results)/3_pdn.odb
global-place-tislit_srx: $(top_results)/5_global_place.odb
place-tislit_srx: $(top_results)/6_place.odb
clock-tree-tislit_srx: $(top_results)/7_clock_tree.odb
global-route-tislit_srx: $(top_results)/8_global_route.odb
detail-route-tislit_srx: $(top_results)/9_detail_route.odb
eco-tislit_srx: $(top_results)/9_eco.odb
final-tislit_srx: $(top_results)/6_final.gds

# GRID TRIAL
# The grid script run again on this build's placed top, with the partitions'
# power (TRIAL_PORT_MW, mW each) or without it. Prints the static drop per rail.
# The placed database is taken as it stands, since a grid change would
# otherwise rebuild it first.
TRIAL_PORT_MW ?= 0
.PHONY: pdn-trial-tislit_srx
pdn-trial-tislit_srx:
	test -f $(top_results)/6_place.odb
	$(top_orfs) run RUN_SCRIPT=$(PROJECT)/flow/scripts/tislit_srx_pdn_trial.tcl STAGE_SDC=$(PROJECT)/$(top_sdc) \
		RUN_LOG_NAME_STEM=pdn_trial_$(TRIAL_PORT_MW) TRIAL_PORT_MW=$(TRIAL_PORT_MW)
