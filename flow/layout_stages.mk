# Layout stages after placement, for either level: clock tree, global route, detailed route, final
# $(call layout_stages,LEVEL,BUILD,NETLIST,LEFS,SHORT): targets cts-SHORT, grt-SHORT, route-SHORT and final-SHORT.
# Each stage starts from the saved database of the one before, and reruns only when that one's content changed.

LAYOUT_CTS_HOOKS := flow/scripts/cts_detach_srams.tcl flow/scripts/cts_post.tcl

define layout_stages
$(1)_RESULTS := $(2)/orfs/results/asap7/$(1)/base
$(1)_LOGS := $(2)/orfs/logs/asap7/$(1)/base

.PHONY: cts-$(5) grt-$(5) route-$(5) final-$(5)

$$(eval $$(call content_sum,$(2)/cts.sum,$(2)/place.odb $(LAYOUT_CTS_HOOKS) flow/$(1)/config.mk constraints/$(1).func.sdc))
$$(eval $$(call content_sum,$(2)/grt.sum,$(2)/cts.odb flow/$(1)/config.mk))
$$(eval $$(call content_sum,$(2)/droute.sum,$(2)/grt.odb flow/$(1)/config.mk))
$$(eval $$(call content_sum,$(2)/route.sum,$(2)/droute.odb flow/scripts/eco.tcl flow/scripts/eco_scan_enable.tcl $(wildcard flow/scripts/$(1)_eco_*.tcl) flow/$(1)/config.mk))
$$(eval $$(call content_sum,$(2)/final.sum,$(2)/route.odb flow/$(1)/config.mk))

cts-$(5): $(2)/cts.odb
$(2)/cts.odb: $(2)/cts.sum
	cp $(2)/place.odb $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(1),$(3),do-cts)
	cp $$($(1)_RESULTS)/4_cts.odb $$@
	grep -h "CTS-0901\|clock beside\|^worst slack" $$($(1)_LOGS)/4_1_cts.log | tee $(2)/cts.rpt

grt-$(5): $(2)/grt.odb
$(2)/grt.odb: $(2)/grt.sum
	cp $(2)/cts.odb $$($(1)_RESULTS)/4_cts.odb
	$$(call orfs,$(1),$(3),do-5_1_grt)
	cp $$($(1)_RESULTS)/5_1_grt.odb $$@
	grep -h "^Total  \|    final |\|antenna violations" $$($(1)_LOGS)/5_1_grt.log | tee $(2)/grt.rpt

route-$(5): $(2)/route.odb
$(2)/droute.odb: $(2)/droute.sum
	cp $(2)/grt.odb $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1),$(3),do-5_2_route)
	cp $$($(1)_RESULTS)/5_2_route.odb $$@
	grep -h "Number of violations\|net violations\|pin violations" $$($(1)_LOGS)/5_2_route.log | tail -4 | tee $(2)/droute.rpt

# Timing ECO on the routed database, then fill
$(2)/route.odb: $(2)/route.sum
	cp $(2)/droute.odb $$($(1)_RESULTS)/5_2_route.odb
	$$(call orfs,$(1),$(3),run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco)
	cp $$($(1)_RESULTS)/5_2_eco.odb $$($(1)_RESULTS)/5_2_route.odb
	$$(call orfs,$(1),$(3),do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $$($(1)_RESULTS)/5_route.odb $$@
	grep -h "^worst slack\|Number of violations" $$($(1)_LOGS)/5_2_eco.log | tail -6 | tee $(2)/route.rpt

# Final database, netlist, extracted wires, GDS and picture
final-$(5): $(2)/final.def
$(2)/final.def: $(2)/final.sum
	cp $(2)/route.odb $$($(1)_RESULTS)/5_route.odb
	$$(call orfs,$(1),$(3),do-finish do-gds)
	for kind in odb v spef gds; do cp $$($(1)_RESULTS)/6_final.$$$$kind $(2)/final.$$$$kind || exit 1; done
	cp $$($(1)_RESULTS)/6_final.def $$@
	$$(call picture,$$@,$(4),$(2)/final.png)
endef
